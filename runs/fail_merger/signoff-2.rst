Second sign-off run of the top
==============================

``signoff run signoff/fail_merger.toml --record`` (signoff 1.6d, 11 jobs) ran
every check on run 11's filled GDS and database (flow of commit e69d771), in
1 hour 33 minutes, 86 of them in ``drc``. Its figures are in runs/signoff.csv.

Verdict: **SIGNOFF OPEN**. 25 checks pass; every failing item stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - slack
     - 60 of 60 items, setup +0.177 ns (``out_ready`` to a drain fifo count
       register), hold +0.036 ns over every mode and corner
   * - antenna, parasitics
     - 0 nets over the ratio; 0 of 30,771 loaded nets without complete
       parasitics at each corner
   * - power, ir
     - 54.91 mW on ``test=workload`` at the typical corner, 100% of 113,349
       pins annotated; static drop 0.221% on VDD and 0.196% on VSS against
       1.0%
   * - bench, gatesim, coverage, mutants
     - 16 of 16; 24 of 24; 98.9% of lines, 98.5% of branches; 29 of 30 and
       19 of 20 caught
   * - routing, grid, macros, placement
     - 0 violations, opens or shorts; pass
   * - clocks (open)
     - ``slew/*/typ_1p20V_25C``: 158 ps against 150 ps at
       ``u_apb_reset.held``, 1 of 6,404 pins; port skew 0.314 ns (``clk``) and
       0.130 ns (``pclk``) at the slow corner
   * - electrical (open)
     - ``slew/*/slow_1p08V_125C``: ``u_drain_fifo.u_ram_hi`` ``A_DIN[6]``
       0.658 ns against 0.595 ns, 1 pin; capacitance and fanout pass
   * - drc (open)
     - 3 of 8 items pass; density passes on every layer, 800 um windows
       included (Metal2 36.96%, Metal3 39.24%, Metal4 40.10% over the die).
       ``M2Fil.c`` 9, ``M3Fil.c`` 352, ``M4Fil.c`` 9 and ``M5Fil.c`` 180
       markers: top-level wires in the slices' edge bands beside the slice's
       own fill. ``metal1_pin_Offgrid`` 8,192 markers inside the kit's
       single-port SRAM within the slice (a ``tool:`` row)
   * - lvs (open)
     - 11 of 12 items; ``inside/hash_slice``: "nothing shows that this macro
       is clean", since the slice's own run is OPEN
   * - levels (open)
     - the slice's run says OPEN (its ``TM2.c`` row)

What follows
------------

- Electrical and clock slew: the repair stage now buffers at the loads,
  gives slow clock pins a buffer of their own and runs a second round when the
  first leaves a miss (commit 2e96ba2). On a copy of run 11's routed database
  two rounds left one macro input at 0.61 ns; fifo macro inputs over 0.50 ns
  now count too, which selects 5 nets there. Not yet routed.
- DRC fill spacing: the slice's fill must keep to its abstract's obstruction
  (7.34 um from its top and bottom edges, 7.68 um from its west edge), or the
  top must keep its wires out of those bands. Either needs the slice's GDS or
  the top's routing redone.
