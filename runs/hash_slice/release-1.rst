Release run of the slice
========================

``signoff run signoff/hash_slice.toml --release -j 3`` ran on the slice of
signoff-7 (flow of commit 6871be7, limits of commit 2c3177d) in 17 minutes 30
seconds, into build/signoff/hash_slice_release.

Verdict::

    SIGNOFF PASS hash_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release ran the same 30 checks as signoff-7, with the same figures. It
added one note to ``drc``: the kit's extra rule decks are not run for a
release of over 10,000 cells. Nothing is pending for the slice, so no bar of
the release was missed.
