Repair stage, clock balance and a flat check that reads every file
=================================================================

Run 11 took the top from placement to a filled GDS again (``make
fail_merger-eco`` then ``make fail_merger-final``, 6 threads, flow of commit
e69d771), after the readings of run 10 and its sign-off below. Synthesis and
floorplan were unchanged and not rerun.

What run 10 showed
------------------

- **Flat check.** ``read_spef -corner`` replaces the parasitics that an
  earlier call read, so only the last of the five files (the fourth slice copy)
  was annotated: 87,068 drivers had no parasitics, and the flat figures of run
  10 (hold -0.466 ns, skew 1.024 ns) were not measurements. The check now reads
  every file under one name (``read_spef -name flat``), defines its scene on
  it, reads the SDC after that, since the port budgets count from the
  registers' mean clock arrival, and fails when a driver with a load has no or
  partial parasitics (``make fault-flat_parasitics`` cuts the slice's file to
  20 nets and sees it fail: 71,817 drivers). On run 10's layout: setup
  +0.058 ns, hold +0.146 ns slow and +0.027 ns fast, skew over both levels
  0.842 ns (flops from 3.297 to 4.139 ns; slice ports at 2.05 ns).
- **Parasitics, power, IR.** The 33 port buffers made in the database were
  named ``port_buffer_apb_wdata[10]`` and so on. An instance name ending in a
  bus index is read back from SPEF as a bus bit and not found
  (``STA-1648 instance port_buffer_apb_wdata\[10\]:A not found``), which left
  58 nets partly annotated and stopped power and IR. Renaming them in a copy
  of run 10's database took the warnings to none. They are now named
  ``port_buffer_apb_wdata_10``.
- **Clock balance.** On run 10's routed layout the placement estimate with the
  platform's clock wire values read the top's registers at 3.574 to 4.050 ns
  and the slice port at 2.049 ns; the extracted wires gave 3.039 to 3.526 ns
  and 1.836 ns. Metal4's values read 3.181 to 3.650 ns and 1.935 ns (Metal3:
  3.520-3.993 and 2.071; Metal5: 2.857-3.327 and 1.723), so both branches come
  out 0.10 to 0.14 ns slow. The balance now estimates clock wires as Metal4.
- **Electrical.** The roots of the drain FIFO's two small gated trees drove all
  16 leaf buffers. The BIST enable of the outer drain macro, a ``buf_2``
  driving 290 um, read 119 fF at global route and 217 fF extracted (0.97 ns of
  slew against 0.595 ns): global-route estimates do not show it.
- **Fill.** The kit's 800 um density windows at the die centre read 23.2 to
  24.4% on Metal2 to Metal4 against 25% (see DRC below).

Changes
-------

- Tree step: clock nets over the fanout limit of 8 are split behind new
  buffers (4 added, two per gated root); branch balance on Metal4 clock wires;
  spine nets named apart from their repeaters.
- Global route repairs with 20% slew and capacitance margin.
- New stage ``fail_merger-eco``: extraction in its own session, repair on the
  extracted wires with locked legalization, incremental global and detailed
  route, antenna rounds, decap and filler. Tried first on run 10's routed
  database: 40 buffers, detailed route at 0 violations after four passes, no
  antenna net after two rounds, but the drain macro's BIST enables still at
  1.08 ns, since repair judges nets by its own placement estimate. The stage
  then got a ``buf_8`` beside the driver of each net still over a slew or load
  limit on its extracted wires.
- Top fill: dense tiles on Metal2 to Metal4. Tried on run 10's unfilled GDS:
  lowest windows 28.1, 29.1 and 29.0% (50 minutes of KLayout).

Run 11
------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - hold, worst corner (ns)
     - note
   * - placement
     - +0.015
     - -0.481 (repaired at the tree)
     - as run 10
   * - clock tree, placement estimate
     - -0.055
     - +0.050
     - registers 3.320 to 3.789 ns; branches gated 3.774, ungated 3.789,
       slices 3.735 ns; 7 delay stages
   * - global route, after repair
     - -0.021
     - +0.037
     - no overflow
   * - detailed route, two antenna rounds
     -
     -
     - 18,215, 7,570, 6,300, 169, 0 violations; 35, 2, 0 antenna nets
   * - repair stage, before (extracted)
     - +0.128
     - +0.029
     - 28 buffers by repair, 11 by the extracted-wire rule; 2,075 nets
       rerouted; 0 violations after four passes; 9, 0 antenna nets
   * - final, every mode, nominal extraction at both corners
     - +0.326
     - +0.034
     - registers 3.311 to 3.806 ns, slice ports 1.85 ns

The fill of run 11 reached lowest 800 um windows of 28.2% (Metal2), 29.1%
(Metal3) and 28.5% (Metal4); the TopMetal2 spacing check passed (16,146
shapes, none closer than 5 um beside a wide line). The layout picture is
runs/fail_merger/final.png.

Sign-off without ``drc`` and ``lvs`` (``--only``, build/signoff/fail_merger_nodrc,
not recorded): antenna (0 nets), parasitics (0 of 30,771 nets incomplete),
power (54.91 mW, 100% of 113,349 pins annotated) and IR (0.221% VDD, 0.196% VSS
against 1%) pass, and failed only for their pending rows, which are removed.
Setup +0.177 ns, hold +0.036 ns. Still failing: electrical, one pin
(``u_drain_fifo.u_ram_hi`` ``A_DIN[6]``, 0.658 ns against 0.595 ns at the slow
corner), and clocks, one pin (``u_apb_reset.held`` at 158 ps against 150 ps at
the typical corner); levels stays open on the slice.

Own checks on run 11 (``make check-fail_merger`` parts, on that run's
parasitics): flat timing passes in every mode at both corners (setup
+0.058 ns, hold +0.174 ns slow and +0.036 ns fast); the clock tree over both
levels passes, 3.985 ns from ``clk`` to the latest flop and 0.594 ns of skew
(flops from 3.392 to 3.985 ns; slices 2.078 to 2.086 ns behind their ports at
1.89 to 1.90 ns, 0.459 ns within each); current density passes, worst
Metal1 at 17.0% of the DC limit at 1.25 times the workload's power (after the
via look-up fix of commit 7443500, which had left 22 segments unjudged);
decap 93.7%; the spare grid still lacks a group in 12 of 120 windows.

Spare windows
-------------

A repair step was written that adds a group to each window lacking one, in
the free sites left once decap and filler are taken out. On run 10's routed
database it found no room in any of the 12 windows: each holds one whole row,
the one that the fifo read registers fill beside the inner macros, and the
legalizer had moved the groups placed there into the next window. The step
was not kept, and the item stays pending.

DRC on run 10's GDS
-------------------

``signoff run --only drc`` on run 10's filled GDS (build/signoff/top_drc16,
signoff 1.6d, 7,381 s) passed 3 of 11 items:

- ``M2Fil.h``, ``M3Fil.h``, ``M4Fil.h``: the two centre windows, 23.2 to
  24.4% against 25%; run 11's fill answers them.
- ``M2Fil.c`` (10), ``M3Fil.c`` (352), ``M4Fil.c`` (9), ``M5Fil.c`` (179):
  top-level wires within the slices' outlines, in the edge bands (7.34 um at
  top and bottom, 7.68 um at the west edge) that the slice's abstract leaves
  free, stand closer than 0.42 um to the slice's own fill, which reaches to
  1 um from its edge. The slice's fill has to keep to its abstract's
  obstruction; that changes the slice's GDS and was not done in this run.
- ``metal1_pin_Offgrid`` (8,192): shapes inside the kit's single-port SRAM
  (``RM_IHPSG13_1P_BLDRV`` at -0.601 um from its origin), which the slice's own
  run takes as a black box; at the top, inside the slice's GDS, the command
  checks it. A ``tool:`` row.

The slice's own DRC was rerun with signoff 1.6d (build/signoff/slice_drc16,
654 s): 3 of 4 items pass and ``TM2.c`` still fails, so its ``tool:`` row
stays.
