Release run of the top
======================

``signoff run signoff/fail_merger.toml --release -j 6`` ran on run 13's
layout (flow of commit 91b818f, pending list of commit 14991c9) in 25 minutes,
into build/signoff/fail_merger_release. The slice's release run had passed on
the same GDS.

Verdict::

    PASS  drc          3 of 3 items passed, 1519 s
            note: black boxes, not checked inside: hash_slice (passed in /var/cache/fsm-build/signoff/hash_slice/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 789 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fail_merger: 31 passed; not applicable: frozen, rebuilt, faults

Figures equal signoff-4's: setup +0.178 ns, hold +0.014 ns, power
54.91 mW, die area 7,450,173 um2. Nothing is pending at the top, so no bar of
the release was missed.

A release runs the kit's main and density decks but not its extra rule decks,
which are the ones that need up to 15 GB each. Those ran in the clean
``make signoff`` (runs/make-signoff-1.rst).
