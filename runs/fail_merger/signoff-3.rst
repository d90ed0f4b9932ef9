Third sign-off run of the top
=============================

Two ``signoff`` runs judged run 12's filled GDS and database (flow of commit
6871be7), both with ``--record``; their figures are in runs/signoff.csv.

- The whole configuration, from ``make -j2 signoff SIGNOFF_FLAGS=--record
  SIGNOFF_JOBS=10`` (build/signoff/fail_merger, signoff 1.6d). It said
  **SIGNOFF FAIL**, for three reasons that are not faults of the layout:
  ``electrical`` and ``clocks`` now pass, so their pending rows were stale
  ("nothing fails under the pending row ...: remove the row"), and ``drc``
  could not finish: the machine ran out of memory and killed one of the
  kit's extra rule decks (``klayout exited with -9``, 4,518 s). The rows were
  removed; ``make signoff`` stopped there, before the project's own checks.
- ``--only drc,electrical,clocks`` on the same files with the rows removed
  (build/signoff/fail_merger_drc, 8 jobs, 1 hour 52 minutes, with swap added so
  that no deck is killed): electrical and clocks pass, drc is open on its
  ``tool:`` row alone. Its ``record`` check reports an error ("the checks that
  ran gave no figure"), since none of the three checks gives a main figure to
  renew; the file was not changed by it.

Verdict: the checks of both runs together leave **open** only items that
stand in ``signoff/pending``; nothing fails outside it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - slack
     - 60 of 60 items, setup +0.182 ns, hold +0.033 ns (fast corner) over
       every mode and corner
   * - electrical
     - passes; worst slew ``u_ingress_fifo.u_ram_hi`` ``B_ADDR[1]`` 0.504 ns
       against 0.595 ns at the slow corner, worst load 271.9 fF against
       300 fF, fanout at most 8; the drain macro's ``A_DIN[6]`` (0.658 ns in
       signoff-2) is therefore under 0.505 ns
   * - clocks
     - passes; clock slew 113.7 ps against 150 ps at the typical corner
       (``u_apb_reset.held`` was 158 ps); port skew 0.312 ns (``clk``) and
       0.130 ns (``pclk``) at the slow corner
   * - antenna, parasitics
     - 0 nets over the ratio; 0 of 30,781 loaded nets without complete
       parasitics at each corner
   * - power, ir
     - 54.91 mW on ``test=workload`` at the typical corner, 100% of 113,358
       pins annotated; static drop 0.221% on VDD and 0.196% on VSS against
       1.0%
   * - bench, gatesim, coverage, mutants
     - 16 of 16; 24 of 24; 98.9% of lines, 98.5% of branches; 29 of 30 and
       19 of 20 caught (the survivors are those listed in the specification)
   * - routing, grid, macros, placement, rtl, equiv, crossings, sdc
     - pass
   * - drc
     - open on its ``tool:`` row alone: 3 of 4 items pass (the GDS holds
       every wire and cell of the database; 862 KLayout rules and density
       ran), and ``metal1_pin_Offgrid`` has 8,192 markers inside the kit's
       single-port SRAM within the slice. The 550 ``M2Fil.c`` to ``M5Fil.c``
       markers of signoff-2 are gone, and so are those rows.
   * - lvs (open)
     - 11 of 12 items; ``inside/hash_slice``: "nothing shows that this macro
       is clean", since the slice's own run is OPEN
   * - levels (open)
     - the slice's run (runs/hash_slice/signoff-6.rst) says OPEN on its
       ``TM2.c`` row

LVS inside the slice
--------------------

The command offers a second way to judge a block: its SPICE netlist. The
slice's CDL (``build/hash_slice/6_final.cdl``, written by ``write_cdl`` from
its final database) was tried as the slice's ``netlist`` in a scratch copy of
the configuration, ``--only lvs``:

- with the CDL alone: "Xu_bank0.u_macro uses rm_ihpsg13_1p_512x64_c2_bm_bist,
  which is neither a defined subcircuit nor a device of the kit";
- with the kit's CDL of that SRAM added: "Xu_bank0.u_macro/XRAM<1>/.../R1 is
  an ideal element or a directive, which no layout can match" (the bit cells'
  resistors);
- with the SRAM as a subcircuit of its ports alone: the command flattened the
  slice with its SRAMs' layout into one 930 MB GDS for Magic, whose
  extraction had not ended after 23 minutes and was stopped.

The configuration was left as it was. The CDLs of both levels go to the
hand-off.

Own checks on run 12
--------------------

``make -k check-hash_slice check-fail_merger dft``, on run 12's layout and
this run's parasitics and drop maps:

- flat timing passes in every mode at both corners: setup +0.058 ns, hold
  +0.170 ns slow and +0.033 ns fast;
- clock tree over both levels: 3.981 ns from ``clk`` to the latest flop
  (5.1), 0.586 ns of skew (0.8), flops from 3.395 to 3.981 ns; each slice
  2.078 to 2.086 ns behind its port, 0.459 ns of skew within (2.7, 0.6);
- current density: no segment over 70% of the DC limit at 1.25 times the
  power, worst Metal1 at 17.0% (top) and 10.0% (slice);
- decap 93.7% (top) and 95.1% (slice) of the free row area; TopMetal2
  spacing passes;
- spare cells: 42 of 42 windows in the slice; at the top 12 of 120 windows
  with rows still lack a group (pending). Each lies beside an inner fifo
  macro where a window edge falls at a row boundary, and the group placed
  there has its gates in one row and its flops in the other;
- scan shift flushes all 14 chains of the final netlists (and both chains of
  the slice alone); the four-state simulation finds no unknown control output
  after reset, on the RTL and on the final netlists; both failing cases fail.

``make handoff`` then ran (rc 0) and wrote build/handoff for both levels.

What follows
------------

- Spare windows: place the top's spare groups on the check's own windows, so
  that each window with rows gets a gate and a flop of its own.
- LVS inside the slice and levels wait for the slice's ``TM2.c`` row.
