Repair on extracted wires at the loads, and the slice's fill kept off the top's wires
====================================================================================

Run 12 took the top from its routed database (run 11's, unchanged) through the
repair stage (``make fail_merger-eco``) and the final stage (within
``make -j2 signoff``), 6 threads for the top's stages, flow of commit 6871be7,
after the readings of run 11 and its sign-off run, signoff-2. Synthesis, floorplan, placement, tree and routing
were not rerun; their inputs had not changed.

What signoff-2 showed
---------------------

- **Electrical.** One data input of the outer drain macro,
  ``u_drain_fifo.u_ram_hi`` ``A_DIN[6]``, at 0.658 ns against 0.595 ns at the
  slow corner. The repair stage had put its buffers beside the drivers, so the
  long wire to the macro pin stayed behind them.
- **Clock slew.** ``u_apb_reset.held`` at 158 ps against 150 ps at the
  typical corner, on a leaf net 340 um long.
- **DRC, fill spacing.** 550 ``M2Fil.c`` to ``M5Fil.c`` markers, all in the
  slices' edge bands: the slice's abstract obstructs only the extent of its
  drawn layout (7.34 um in from its top and bottom edges, 7.68 um from its
  west edge), the top routes in that margin, and the slice's own fill reached
  to 1 um from its edge.

Changes
-------

- Repair stage (commit 2e96ba2): buffers at the loads of a net still over a
  limit on its extracted wires, an own ``buf_8`` for a clock pin over 140 ps at
  the typical corner, drain and ingress macro inputs over 0.50 ns count as over
  the limit, and a second round runs only when the first leaves such a pin.
- Slice fill (commit 6871be7): ``fill.py`` takes ``keep_to_drawn``, which fills
  the metals only inside the extent of the drawn layout, less each layer's
  keep-out; the fill is a make stage of its own, so only it reran on the
  slice. Slice density after the change (``reports/fill.rpt``): Metal2 35.9%
  (36.7% before), Metal3 38.5%, Metal4 38.2%, Metal5 45.1%; lowest 800 um
  window 32.6% (Metal4).

Run 12
------

Repair round 1 on run 11's routed database, with extraction in its own
session (3 minutes), took 17 minutes::

    before  slow  setup wns 0.128 ns  hold wns 0.174 ns
            fast  setup wns 2.568 ns  hold wns 0.029 ns
    after   slow  setup wns 0.183 ns  hold wns 0.170 ns
            fast  setup wns 2.590 ns  hold wns 0.027 ns

Before it, 15 macro pins were over the slew limit on the extracted wires (the
worst ``u_ram_hi`` ``A_DIN[12]`` at 0.89 ns) and 9 nets over the fanout limit.
Repair added 28 buffers in 60 nets; the extracted-wire rule added 20 buffers at
the loads and one for the slow clock pin; 49 cells were new, resized or moved.
Detailed route took 3,036, 287, 205, 1 and 0 violations; two antenna rounds
(3 nets, 6 diodes, then none). The round left no pin over a limit and no
clock pin over 140 ps, so no second round ran.

Final stage, every mode, with the nominal extraction (``6_final.spef``) read
for the slow and the fast corner (``reports/final_modes.rpt``)::

    func  slow  setup wns 0.330 ns  hold wns 0.158 ns
    func  fast  setup wns 2.496 ns  hold wns 0.035 ns
    shift slow  setup wns 21.305 ns hold wns 0.158 ns
    clk at slow: 5705 register clock pins, latency 3.314 to 3.809 ns, skew 0.495 ns

Sign-off, which times the corners on the slow and fast extractions, measured
setup +0.182 ns and hold +0.033 ns on the same layout (signoff-3).

The top's fill (with the refilled slice merged) reached Metal2 36.8%, Metal3
38.8%, Metal4 39.4% over the die, lowest 800 um windows 28.0%, 28.7% and
28.5%; the TopMetal2 spacing check passed. The layout picture is
runs/fail_merger/final.png.

Sign-off: runs/fail_merger/signoff-3.rst.
