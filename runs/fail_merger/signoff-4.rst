Fourth sign-off run of the top
==============================

Every check of the top but ``drc`` ran on run 13's layout (flow of commit
91b818f), 8 jobs, in 10 minutes (``signoff run signoff/fail_merger.toml
--only`` all checks but ``drc``, into build/signoff/fail_merger_13). ``drc`` was
left to the clean ``make signoff`` that followed, because two of the top's
decks side by side need more memory than the machine has. The slice's own
run, signoff-7, had passed on the same GDS.

Verdict: **SIGNOFF FAIL**, 28 checks pass, and lvs and levels fail only on
their pending rows::

    FAIL  lvs          11 of 12 items passed, 522 s
            fail pending/*: nothing fails under the pending row fail_merger:lvs: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row fail_merger:levels: remove the row
    PASS  goals        4 of 4 items passed, 0 s

LVS now matches inside ``hash_slice`` too, and the levels check reads the
slice's passing run. Both rows were removed, with ``top_spare_grid`` and the
``metal1_pin_Offgrid`` row (see below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (run 12)
     - signoff-4 (run 13)
     - limit
   * - setup, every mode and corner
     - +0.182 ns
     - +0.178 ns
     - 0
   * - hold, every mode and corner
     - +0.033 ns
     - +0.014 ns
     - 0
   * - clock slew at the typical corner
     - 113.7 ps
     - 134.1 ps (``u_apb_reset.held``)
     - 150 ps
   * - port register skew, ``clk``, slow
     -
     - 0.326 ns
     - 0.5 ns
   * - static drop, VDD and VSS
     - 0.221%, 0.196%
     - 0.279%, 0.195%
     - 1%
   * - power at the workload
     - 54.91 mW
     - 54.91 mW
     -
   * - die area
     -
     - 7,450,173 um2
     - 7,460,000 um2

The VDD drop rose by 0.06 points: its worst point is the port buffer of
``in_data[27]`` on the west edge, in the channel between the slices and
farthest from the taps, and the VDD ring bar now has a gap beside each VSS
tap. The hold figure is the fast corner, from ``u_ingress_fifo.in_data_q[38]``
into the write data of the ingress fifo's upper macro (``u_ram_hi``), 19 ps
below run 12's and still positive; the next paths are queue slot registers of
the distributor at +0.024 ns and +0.031 ns.

DRC inside the slice
--------------------

A probe of the ``drc`` check on this layout was stopped once it had written
the GDS that its decks read. Unlike signoff-3's, that GDS holds neither
``hash_slice`` nor the kit's single-port SRAM: with the slice signed off on the
same GDS, the top takes it as a black box, so the 8,192 ``metal1_pin_Offgrid``
markers inside the SRAM are no longer checked at the top. The density deck
still reads the whole merged GDS. The ``drc`` result itself is the clean
``make signoff``'s.

Own checks on the same layout
-----------------------------

``make -k check-hash_slice check-fail_merger dft TOP_SIGNOFF=build/signoff/fail_merger_13``
passed (rc 0): flat timing over both levels setup +0.058 ns and hold
+0.014 ns in every mode at both corners; clock over both levels 3.844 ns
insertion and 0.579 ns skew; decap 93.7% (top) and 95.1% (slice); spare
windows 120 of 120 (top) and 42 of 42 (slice); current density worst 18.8%
of the DC limit (top, Metal1) and 10.0% (slice); TopMetal2 spacing pass; scan
shift through all 14 chains; four-state runs clean, and both failing cases
fail.
