First full pass of the top
==========================

``make fail_merger-gds`` took the top from synthesis against the routed
slice's views (run 12 of the slice) to a filled GDS, at 6 threads. The top
synthesised to 20,894 cells without buffers and ties, against the estimate of
14,000, because each slice queue holds 32 records.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - hold, worst corner (ns)
     - note
   * - placement
     - +0.015
     - -0.481 (repaired at the tree)
     - die 2,649.12 x 2,812.32 um, 500 strip rows removed
   * - clock tree, placement estimate
     - -0.066
     - +0.051
     - top registers 3.574 to 4.050 ns, slice ports 2.05 ns, 6 spine repeaters
   * - global route, before repair
     - -0.492
     - -0.146
     - no overflow
   * - global route, after repair
     - -0.036
     - +0.036
     -
   * - detailed route and three antenna rounds
     -
     -
     - 0 violations; 37, 4, 1 and 1 nets over the antenna ratio
   * - final, every mode, nominal extraction at both corners
     - +0.346
     - +0.027
     - top registers 3.039 to 3.526 ns, slice ports 1.83 to 1.84 ns

Detailed routing converged in five iterations (18,655, 7,257, 6,453, 225, 0
violations). The stage now runs on its own from the globally routed database,
which made a restart after a failed filler step cost 55 minutes instead of an
hour and more.

Antennas
--------

Global routing kept a 30% antenna margin and put 84 diodes in. After detailed
routing 37 nets were still over the ratio, and each round of diodes and
rerouting left fewer. After the third round one net remains::

    Net: net11006
      Pin: u_distributor.gen_queue\[3\].u_queue.gen_slot\[13\].data_q\[4\]$_DFF_PN0_/D
      Layer: Metal2
        Cumulative area ratio:  210.05
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

Clock balance over both levels
------------------------------

The tree step balanced the top's registers against the slices on placement
estimates. The routed wires are faster on the top's own branches than the
estimates: the top's registers moved from 3.574-4.050 ns to 3.039-3.526 ns,
while the slice ports moved from 2.05 ns to 1.84 ns. With the slice's own
registers 1.946 to 2.405 ns behind its port, the block's registers spread from
3.04 to 4.25 ns by these figures, about 1.2 ns against the 0.8 ns limit. The
own clock-tree check on sign-off's parasitics measured 1.024 ns
(signoff-1.rst).

A scripted repair on the routed database was tried. It measured the spread on
extracted wires (top 3.039 to 3.526 ns, slices 3.787 to 4.246 ns) and put four
delay stages at the top feed. Rerouting then needed the 2,060 wires with
extended end points at off-grid pins taken out (DRT-1010 otherwise), and
detailed routing of those without fresh guides started at 435,150 violations
and had not fallen below 432,000 after a full iteration. It was stopped, and
the final stage ran on the routed database without it.

Open
----

- The block's clock skew, measured over both levels, misses 0.8 ns. The tree
  step needs to balance against the slice's latest register rather than the
  earliest that its view gives, with a correction for the faster routed
  wires, or a repair on the routed database that takes the dropped wires into
  an incremental global route before detailed routing.
- One net stays over the antenna ratio.
- The spine nets have the same names as their repeaters (``clk_spine_N``),
  which makes the parasitics reader take internal nodes for instance pins
  (STA-1652 warnings). The nets need names of their own.
