Read-back of the stand-alone constraints
=========================================

``make -j 3 sdc-readback`` wrote the stand-alone SDC of both levels for every
mode at the slow and fast corners (``scripts/standalone_sdc.tcl``, commit
ed7def1) from the final netlists and parasitics of run 13 (top) and of the
slice's run 12, and timed each against the project's SDC, each in a session of
its own, in 3 minutes 17 seconds. Every pair agrees, in worst setup, worst hold,
endpoint count and the slack at every port::

    PASS hash_slice func slow   setup wns 0.0191 ns (stand-alone 0.0191)  hold wns 0.1552 ns (stand-alone 0.1552)  endpoints 7421 (7421)  184 ports at most 0.1 ps apart
    PASS hash_slice func fast   setup wns 3.3694 ns (stand-alone 3.3694)  hold wns 0.0471 ns (stand-alone 0.0471)  endpoints 7421 (7421)  184 ports at most 0.1 ps apart
    PASS hash_slice mbist slow  setup wns 0.0191 ns (stand-alone 0.0191)  hold wns 0.1552 ns (stand-alone 0.1552)  endpoints 7423 (7423)  184 ports at most 0.1 ps apart
    PASS hash_slice shift slow  setup wns 18.8836 ns (stand-alone 18.8836)  hold wns 0.1552 ns (stand-alone 0.1552)  endpoints 7423 (7423)  184 ports at most 0.1 ps apart
    PASS hash_slice shift fast  setup wns 22.1221 ns (stand-alone 22.1221)  hold wns 0.0471 ns (stand-alone 0.0471)  endpoints 7423 (7423)  184 ports at most 0.1 ps apart
    PASS hash_slice mbist fast  setup wns 3.3391 ns (stand-alone 3.3391)  hold wns 0.0471 ns (stand-alone 0.0471)  endpoints 7423 (7423)  184 ports at most 0.1 ps apart
    PASS fail_merger func slow  setup wns 0.1789 ns (stand-alone 0.1789)  hold wns 0.1406 ns (stand-alone 0.1406)  endpoints 20250 (20250)  226 ports at most 0.1 ps apart
    PASS fail_merger func fast  setup wns 2.5891 ns (stand-alone 2.5890)  hold wns 0.0022 ns (stand-alone 0.0022)  endpoints 20250 (20250)  226 ports at most 0.1 ps apart
    PASS fail_merger mbist slow setup wns 0.1789 ns (stand-alone 0.1789)  hold wns 0.1406 ns (stand-alone 0.1406)  endpoints 20250 (20250)  226 ports at most 0.1 ps apart
    PASS fail_merger mbist fast setup wns 2.5891 ns (stand-alone 2.5890)  hold wns 0.0022 ns (stand-alone 0.0022)  endpoints 20250 (20250)  226 ports at most 0.1 ps apart
    PASS fail_merger shift slow setup wns 21.3175 ns (stand-alone 21.3175)  hold wns 0.1407 ns (stand-alone 0.1407)  endpoints 13846 (13846)  226 ports at most 0.1 ps apart
    PASS fail_merger shift fast setup wns 22.7639 ns (stand-alone 22.7639)  hold wns 0.0022 ns (stand-alone 0.0022)  endpoints 13846 (13846)  226 ports at most 0.1 ps apart
    PASS hash_slice func slow   setup wns 0.0191 ns (stand-alone 0.0191)  hold wns 0.1552 ns (stand-alone 0.1552)  endpoints 7421 (7421)  184 ports at most 0.1 ps apart
    PASS hash_slice func fast   setup wns 3.3694 ns (stand-alone 3.3694)  hold wns 0.0471 ns (stand-alone 0.0471)  endpoints 7421 (7421)  184 ports at most 0.1 ps apart
    PASS hash_slice mbist slow  setup wns 0.0191 ns (stand-alone 0.0191)  hold wns 0.1552 ns (stand-alone 0.1552)  endpoints 7423 (7423)  184 ports at most 0.1 ps apart
    PASS hash_slice mbist fast  setup wns 3.3391 ns (stand-alone 3.3391)  hold wns 0.0471 ns (stand-alone 0.0471)  endpoints 7423 (7423)  184 ports at most 0.1 ps apart
    PASS hash_slice shift slow  setup wns 18.8836 ns (stand-alone 18.8836)  hold wns 0.1552 ns (stand-alone 0.1552)  endpoints 7423 (7423)  184 ports at most 0.1 ps apart
    PASS hash_slice shift fast  setup wns 22.1221 ns (stand-alone 22.1221)  hold wns 0.0471 ns (stand-alone 0.0471)  endpoints 7423 (7423)  184 ports at most 0.1 ps apart
    PASS fail_merger func slow  setup wns 0.1789 ns (stand-alone 0.1789)  hold wns 0.1406 ns (stand-alone 0.1406)  endpoints 20250 (20250)  226 ports at most 0.1 ps apart
    PASS fail_merger func fast  setup wns 2.5891 ns (stand-alone 2.5890)  hold wns 0.0022 ns (stand-alone 0.0022)  endpoints 20250 (20250)  226 ports at most 0.1 ps apart
    PASS fail_merger mbist slow setup wns 0.1789 ns (stand-alone 0.1789)  hold wns 0.1406 ns (stand-alone 0.1406)  endpoints 20250 (20250)  226 ports at most 0.1 ps apart
    PASS fail_merger mbist fast setup wns 2.5891 ns (stand-alone 2.5890)  hold wns 0.0022 ns (stand-alone 0.0022)  endpoints 20250 (20250)  226 ports at most 0.1 ps apart
    PASS fail_merger shift slow setup wns 21.3175 ns (stand-alone 21.3175)  hold wns 0.1407 ns (stand-alone 0.1407)  endpoints 13846 (13846)  226 ports at most 0.1 ps apart
    PASS fail_merger shift fast setup wns 22.7639 ns (stand-alone 22.7639)  hold wns 0.0022 ns (stand-alone 0.0022)  endpoints 13846 (13846)  226 ports at most 0.1 ps apart

The figures are the project's own extraction (the flow's SPEF, scaled by 1.12
and 0.88), so they differ from sign-off's by a few picoseconds: the top's fast
hold reads +0.002 ns here against +0.014 ns in signoff-4, whose extraction is
its own. A port delay is the project's budget moved by the clock arrival at
the register that the project's constraints measure from, at that corner, so
the files hold for this layout only.

The failing case (``make fault-sdc_readback``) moves the reset's input delay
in a copy of the slice's func/slow file by 0.2 ns. Worst setup, hold and the
endpoint count stay the same, and the port comparison fails it::

    FAIL hash_slice func slow   ... 184 ports at most 200.0 ps apart  mismatches 1
    port rst_n setup slack 1.3735 against 1.1735 ns
