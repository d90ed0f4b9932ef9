Clean make signoff of release 1.1
=================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran on a fresh clone
of main at commit 5978ba7, with an empty ``build/`` (a new folder under
/var/cache) and an empty ``HOME``. The clone stayed at that one commit from
start to end. The run rebuilt the slice from its RTL, release 1.0's top from
the RTL recovered by ``eco/change1.patch``, held that top to release 1.0's
fingerprint, made change 1 on it, ran ``signoff`` on both levels and then the
project's own checks. It ended with rc 0 after 6 hours 56 minutes (21:49:41
to 04:45:15). In its first 40 minutes the machine also ran a bench run and a
CI run of a later commit.

Verdicts
--------

::

    SIGNOFF PASS hash_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  crossings    13 of 13 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  frozen       10 of 10 items passed, 298 s
    PASS  gatesim      24 of 24 items passed, 493 s
    PASS  lvs          11 of 11 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1636 s
    PASS  drc          3 of 3 items passed, 2330 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       7 of 7 items passed, 86 s
    SIGNOFF PASS fail_merger: 32 passed; not applicable: rebuilt, record

``record`` is not applicable because ``--record`` renewed runs/signoff.csv
with the figures of this run.

Change 1
--------

The start check passed on all four parts, and the change stage found the
same nets, groups and clock leaves as run 14::

    same    6_final.odb
    same    6_final.def
    same    6_final.v
    same    6_final.gds (dates as zeros)
    STATUS read: read condition _11417_, address decode _09379_, hold _11424_
    clock leaf clknet_leaf_62_clk_regs (clk): spare_64_flop_0 spare_80_flop_0, 24.2 ps before the join, 5 sinks after
    clock leaf clknet_leaf_39_pclk (pclk): spare_47_flop_0 spare_47_flop_1 spare_63_flop_0, 22.7 ps before the join, 7 sinks after
    clock leaf clknet_leaf_85_pclk (pclk): spare_63_flop_1 spare_46_flop_0 spare_46_flop_1, 22.8 ps before the join, 7 sinks after
    spare cells used: 22 in 5 groups
    nets to route again: 59

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (start)
     - release 1.1
   * - spare cells used
     -
     - 22 in groups 64, 80 (``clk``) and 47, 63, 46 (``pclk``)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (``goals``)
   * - nets routed again
     -
     - 59 by the stage, 73 by sign-off's ``frozen``
   * - layers changed
     -
     - Metal2 to Metal5, Via1 to Via4, and Metal1 at the enclosures of changed Via1 cuts (mask list)
   * - flow's slow setup, extracted (ns)
     - +0.135
     - +0.180
   * - flow's fast hold, extracted (ns)
     - +0.002
     - +0.002
   * - sign-off setup, hold (ns)
     - +0.178, +0.014 (signoff-4)
     - +0.180, +0.014
   * - new clock pins, slew at typical (ps)
     -
     - 35.1 to 46.6

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - time
   * - slice, synthesis to filled GDS, views and CDL
     - 21:49:41
     - 22:52:06
     - 62 min
   * - slice sign-off
     - 22:52:06
     - 23:07:18
     - 15 min
   * - release 1.0's top, synthesis to routed and repaired database
     - 23:07:21
     - 01:05:19
     - 1 h 58 min, 62 min of it detailed route
   * - release 1.0's top, fill
     - 01:05:19
     - 02:08:05
     - 63 min, single-threaded
   * - start check, slice antenna view, change stage and its reports
     - 02:08:05
     - 02:22:32
     - 14 min, 11 of them the change
   * - release 1.1's top, fill
     - 02:22:32
     - 03:36:45
     - 74 min, single-threaded
   * - synthesis of the 1.1 RTL for ``equiv``, mask list
     - 03:36:45
     - 03:41
     - 4 min
   * - top sign-off
     - 03:41
     - 04:21
     - 40 min, 39 of them in ``drc``
   * - own checks
     - 04:21
     - 04:45:15
     - 24 min

Own checks
----------

All passed (``make -k check-hash_slice check-fail_merger dft liberty-readback``)::

    PASS outline      901.92 x 1345.68 um, 1.492:1 (1.5:1 within 2%)
    PASS utilization  52.0% (52% within 2 points): cells 313345 um2, macros 300205 um2, core 1179621 um2
    PASS decap        95.1% of the free row area (at least 50%)
    PASS windows        42 of 42 windows of 147.8 x 129.6 um hold an unused group, 0 used by the change, 0 covered by macros, 0 without rows, 0 lack one
    PASS current-density 0 of 591689 segments over 70% of the DC limit at 1.25 times the power, 0 on no supply shape
    PASS func   slow  setup wns    0.058 ns  tns     0.000 ns  hold wns    0.141 ns
    PASS func   fast  setup wns    2.595 ns  tns     0.000 ns  hold wns    0.014 ns
    PASS func   slow  insertion-block        3.844 ns from clk to the latest flop (5.1)
    PASS func   slow  skew-block             0.579 ns, flops from 3.265 to 3.844 ns (0.8)
    PASS decap        93.7% of the free row area (at least 50%)
    PASS windows        115 of 288 windows of 142.7 x 141.8 um hold an unused group, 5 used by the change, 154 covered by macros, 14 without rows, 0 lack one
    PASS used           22 spare cells used by the change, in 5 windows that keep no whole group, 0 mapped cells missing
    PASS current-density 0 of 1119259 segments over 70% of the DC limit at 1.25 times the power, 0 on no supply shape
    PASS tm2-spacing  0 places under 5 um beside a line wider than 5 um over more than 50 um
    SCAN PASS: 2 chains, 5876 shift cycles at 40 ns
    SCAN PASS: 14 chains, 5900 shift cycles at 40 ns
    FOUR-STATE PASS: 1739 clk and 756 pclk cycles checked, 7 drain words, 0 unknown values

The mbist and shift modes give the same flat hold as func (+0.014 ns at the
fast corner). The Liberty read-back compared 36 clock-tree paths of both
levels' views at three corners with STA on the routed databases, and every
one passed within 5 ps. The bad-input cases of ``dft`` failed as they must
(``SCAN FAIL chain 0``, ``FOUR-STATE FAIL mbist_done is x``).

Against the incremental build
-----------------------------

Every stage result was compared with the incremental build of run 14 and
signoff-5, byte for byte:

- slice: synthesis netlist and every database from floorplan to 6_final, the
  netlist, DEF and timing models are identical. The GDS files differ only in
  their bytes.
- top, release 1.0: every database from floorplan to 6_final, the netlist and
  the DEF are identical, and ``make change1-start`` found the GDS equal to
  release 1.0's with its dates as zeros. The synthesis netlist differs only in
  its source attributes, which name the checkout's path.
- top, release 1.1: the change stage's DEF, netlist and spare map are
  identical. Its database differs in its bytes, as between two runs of the
  stage before.
- ``make change1-masks`` wrote runs/fail_merger/change1_masks.txt again, equal
  to the committed file (``masks that differ: Metal1 Metal2 Metal3 Metal4
  Metal5 Via1 Via2 Via3 Via4``). ``--record`` wrote runs/signoff.csv equal to
  the committed file, so every recorded figure of both levels repeats.
- ``scripts/layout_fingerprint.py`` gives release 1.1's DEF, netlist and GDS
  (dates as zeros) the same hashes in both builds.

Hand-off from the same build
----------------------------

``make change1-views sdc-standalone`` ran in the clone during the top's
sign-off, and ``make handoff`` then wrote every view of both levels (rc 0),
release 1.1's views and the mask list among them. ``make -j 3 sdc-readback``
matched all 12 level, mode and corner pairs. The integration notes' tables
were regenerated from this build (``make integration-tables
RUN=make-signoff-2 COMMIT=5978ba7``). At 5978ba7 that target still read
release 1.0's top LEF and stopped on the spare check's new window line
(``no window line``). The commit of this record makes it read release 1.1's
LEF, scan chains and spare map and the new line, and the tables were written
with those two files copied into the clone.

Not run here: the release 1.0 build from its own commit, which run 14 made,
and the bad-input cases of the own checks other than ``dft``'s, which
``make check-faults`` runs. The layout pictures that the run wrote differ
from the committed ones in their bytes, at the same size, and were not
committed again.
