Spare groups held inside their windows, and supply taps at the die edge
=======================================================================

Run 13 took the top from its power grid to the filled GDS and its views
(``make fail_merger-gds fail_merger-views``, 6 threads, flow of commit
91b818f) on the incremental build. Synthesis and floorplan did not rerun; the
slice was unchanged. It took 1 hour 58 minutes beside other runs on the same
machine.

Causes
------

- **Spare grid.** 12 of the 120 windows with rows lacked a group in run 12.
  Each lies beside an inner fifo macro, where the window holds a single row,
  the first one past the macro's row cut. The fifo read registers are placed
  into that same row, and the detailed placer pushed part of the window's
  group into the next row, which belongs to the next window. One window then
  held only gates and the other only flops.
- **Supply taps.** The VSS taps sat on the inner TopMetal2 ring bar, behind
  the VDD bar as seen from the edge, and both rails' taps stood 7.58 um inside
  the outline. TopMetal2 is the top metal, so the chip could join neither
  rail from outside.

Changes
-------

- Placement (commit 2c3177d): after the groups are inserted, each is put on
  free sites of a row inside its own window, nearest its first place, and
  made FIRM before legalization (``flow/common/spare_sites.tcl``). Soft
  placement blockages, which keep global placement out of the channels, do not
  count as taken. A group that finds no free span stops the stage.
- Power grid (commit 91b818f): each tap runs from the die edge to its own bar,
  VDD 30 x 19.58 um and VSS 30 x 37.58 um, 45 um east of the VDD tap. The VDD
  bar is cut 6 um clear of each VSS tap, and the VDD vias under each cut are
  removed. ``PSM-0040`` finds all shapes of both nets connected, and the
  wide-line check finds no TopMetal2 pair closer than 5 um.
- Final stage: the top's slow and fast parasitics are written beside the
  nominal ones, as for the slice.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - worst hold (ns)
     - note
   * - placement
     - +0.017
     - -0.481 (repaired at the tree)
     - 120 groups held, 120 of 120 windows served
   * - clock tree, placement estimate
     - -0.055
     - +0.050
     -
   * - global route, before and after repair
     - -0.331, +0.053
     - -0.053, +0.050
     - no overflow
   * - detailed route and antenna rounds
     -
     -
     - 18,576 to 0 violations in 6 passes; 30, 2, 1 and 1 nets over the ratio
   * - repair on extracted wires, round 1
     - +0.092 before, +0.178 after
     - +0.008 before, +0.002 after
     - 33 buffers in 68 nets, 18 at loads, 1 for a clock pin; last antenna net repaired
   * - final, every mode, nominal extraction at both corners
     - +0.304
     - +0.023
     - ``clk`` registers 3.198 to 3.712 ns, skew 0.514 ns

Placement, tree and global route give the same figures as run 10 to 12 within
a few picoseconds, so holding the groups cost the fifo read registers nothing
measurable. The repair round left no pin over a limit and no clock pin over
140 ps, so no second round ran.

The spare-cell check on the final database::

    PASS windows        120 of 288 windows of 142.7 x 141.8 um hold a group, 154 covered by macros, 14 without rows, 0 lack one

With group 0 removed (``make fault-spare_group``) it fails as it must::

    FAIL windows        119 of 288 windows of 142.7 x 141.8 um hold a group, 154 covered by macros, 14 without rows, 1 lack one

The abstract now obstructs every layer over the whole outline (the taps reach
the north edge), and its VDD and VSS pins touch the die edge.

Fill (``reports/fill.rpt``), density over the die after fill: Metal1 48.2%,
Metal2 36.8%, Metal3 38.7%, Metal4 39.4%, Metal5 45.5%, TopMetal1 53.4%,
TopMetal2 49.3%; lowest 800 um window 27.9% (Metal2).

Hold at the fast corner is 12 ps lower than in run 12 (+0.023 against
+0.035 ns in the final stage's own timing). Sign-off's figure is in
signoff-4.

Failing cases
-------------

``make -k check-faults TOP_SIGNOFF=build/signoff/fail_merger_13`` on this
layout ended with rc 0: each of the 10 failing cases failed as it must (flat
timing with a setup uncertainty above the period, flat timing with parasitics
missing, the clock tree with a clock slew limit of 1 ps, outline, decap, the slice's
spares all removed, one top group removed, current density, TopMetal2 spacing
and the SDC read-back with one moved port delay).
