Sixth sign-off run of the slice
===============================

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran every check of
the slice on its refilled GDS (flow of commit 6871be7: the metals filled only
inside the extent of the drawn layout, which the abstract obstructs) in 9
minutes 15 seconds, 555 s of it to the end of ``drc``. Its figures are in
runs/signoff.csv.

Verdict: **SIGNOFF OPEN**, 27 checks pass, and only the kit's global
TopMetal2 density stands open, as in signoff-5::

    OPEN  drc          3 of 4 items passed, 555 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

That item is a ``tool:`` row in ``signoff/pending``: a slice draws no
TopMetal2, since the top runs its supply straps on it across the slices. It
was tried again with signoff 1.6d and still applies the rule to the slice
alone. No fill-width or fill-spacing marker came back with the smaller fill.

Every other figure equals signoff-5: setup +0.019 ns and hold +0.048 ns over
every mode and corner, clock latency 2.032 ns and skew 0.437 ns, clock slew
71 ps, static drop 0.095% at 8.46 mW, utilization 52.0%, coverage 99.6% of
lines and 99.5% of branches, mutants 28 of 30 and 18 of 20, gatesim 24 of 24,
LVS 10 of 10.

Own checks on the same layout (``make check-hash_slice``, run on its own
after ``make signoff`` stopped on the top's ``drc``; see
runs/fail_merger/signoff-3.rst): outline 1.492:1, utilization 52.0%, decap 95.1%, 42 of 42
spare windows, no supply segment over 70% of the DC limit at 1.25 times the
power.
