Clean make signoff
==================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran on a fresh clone
of main at commit 91b818f, with an empty ``build/`` and an empty ``HOME``. It
rebuilt both levels from the RTL, ran ``signoff`` on each and then the
project's own checks, and ended with rc 0 after 3 hours 35 minutes. The
machine also ran run 13, its sign-off and the release runs during the first
three hours.

Before the top's sign-off started, the clone was fast-forwarded to commit
14991c9, so that it read the pending list without the four rows that run 13's
sign-off had shown to be stale (``fail_merger:lvs``, ``fail_merger:levels``,
``top_spare_grid`` and ``metal1_pin_Offgrid``). The commits in between change
no file under ``flow/``, ``rtl/``, ``constraints/``, ``designs/``, ``tb/``,
``model/``, ``tests/`` or the sign-off configurations, so no stage input
changed; they add the hand-off scripts, failing cases, documents and records.

Verdicts
--------

::

    SIGNOFF PASS hash_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1475 s
            note: black boxes, not checked inside: hash_slice (passed in /var/cache/fsm-clean-build/signoff/hash_slice/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    SIGNOFF PASS fail_merger: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable because ``--record`` renewed runs/signoff.csv
with the figures of this run.

.. list-table:: Wall time
   :header-rows: 1

   * - step
     - from
     - to
     - time
   * - slice, synthesis to filled GDS
     - 02:15:50
     - 02:59:29
     - 44 min
   * - slice sign-off
     - 02:59:29
     - 03:11:55
     - 12 min
   * - top, synthesis to filled GDS
     - 03:12:10
     - 04:56:04
     - 1 h 44 min, 43 min of it detailed route and 27 min fill
   * - top sign-off
     - 04:56:04
     - 05:36:04
     - 40 min, 25 of them in ``drc``
   * - own checks
     - 05:36:04
     - 05:50:45
     - 15 min

At 8 jobs the top's sign-off left at least 31 GB of the machine's 47 GB free.
The decks need far less than in signoff-3, because the slice is now taken as a
black box.

Own checks
----------

All passed (``make -k check-hash_slice check-fail_merger dft``)::

    PASS outline      901.92 x 1345.68 um, 1.492:1 (1.5:1 within 2%)
    PASS utilization  52.0% (52% within 2 points): cells 313345 um2, macros 300205 um2, core 1179621 um2
    PASS decap        95.1% of the free row area (at least 50%)
    PASS windows        42 of 42 windows of 147.8 x 129.6 um hold a group, 0 covered by macros, 0 without rows, 0 lack one
    PASS current-density 0 of 591689 segments over 70% of the DC limit at 1.25 times the power, 0 on no supply shape
    PASS func   slow  setup wns    0.058 ns  tns     0.000 ns  hold wns    0.141 ns
    PASS func   fast  setup wns    2.594 ns  tns     0.000 ns  hold wns    0.014 ns
    PASS func   slow  insertion-block        3.844 ns from clk to the latest flop (5.1)
    PASS func   slow  skew-block             0.579 ns, flops from 3.265 to 3.844 ns (0.8)
    PASS decap        93.7% of the free row area (at least 50%)
    PASS windows        120 of 288 windows of 142.7 x 141.8 um hold a group, 154 covered by macros, 14 without rows, 0 lack one
    PASS current-density 0 of 1119259 segments over 70% of the DC limit at 1.25 times the power, 0 on no supply shape
    PASS tm2-spacing  0 places under 5 um beside a line wider than 5 um over more than 50 um
    SCAN PASS: 2 chains, 5876 shift cycles at 40 ns
    SCAN PASS: 14 chains, 5900 shift cycles at 40 ns
    FOUR-STATE PASS: 1739 clk and 756 pclk cycles checked, 7 drain words, 0 unknown values

The mbist and shift modes give the same flat timing as func within the
figures shown (worst hold +0.014 ns at the fast corner in every mode).

Hand-off from the same build
----------------------------

``make handoff`` then wrote every view of both levels in 6 minutes (rc 0),
the stand-alone SDC included, and ``make -j 3 sdc-readback`` matched all 12
level, mode and corner pairs within 0.1 ps. The integration notes' tables were
regenerated from this build (``make integration-tables``).

Against the incremental build
-----------------------------

Every stage result was compared with the incremental build's, byte for byte:

- slice: synthesis netlist, floorplan, grid, placement, tree, routing, repair
  and final databases, netlist, abstract and timing models are identical. The
  filled GDS files differ in their bytes, and KLayout's layout comparison finds
  the two layouts identical.
- top: floorplan, grid, placement, tree, routed, repaired and final databases,
  the netlist and the DEF are identical, and so is the filled GDS by KLayout's
  comparison. The synthesis netlist differs only in its source attributes,
  which name the checkout's path.
- The top's globally routed database (``5_route_grt.odb``) is 16 bytes longer
  in the clean build. Every instance, its place and orientation, and every net
  are the same; the difference is one internal table of the database with 172
  entries against 170 from 26,046,232 bytes on. The detailed-route stage reads
  it and writes identical databases in both builds, so the difference does not
  reach the layout.

Every figure of signoff-4 and release-1 of the top and of signoff-7 of the
slice is reproduced: top setup +0.178 ns and hold +0.014 ns, slice setup
+0.019 ns and hold +0.048 ns, power 54.91 mW and 8.46 mW, static drop 0.279%
(top VDD) and 0.095% (slice).
