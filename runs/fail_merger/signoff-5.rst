Fifth sign-off run of the top: release 1.1
==========================================

Every check of the top ran on release 1.1's layout from run 14
(``signoff run signoff/fail_merger.toml --record -j 8``, into
build/signoff/fail_merger, flow of commits 62d4c6e to 18e2797) in 37 minutes
52 seconds. The slice's own run on the same build, from an empty build
folder on this machine, had passed 30 checks with no change to its figures.

Verdict::

    PASS  frozen       10 of 10 items passed, 347 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  crossings    13 of 13 items passed, 194 s
    PASS  antenna      1 of 1 items passed, 102 s
    PASS  lvs          11 of 11 items passed, 1009 s
    PASS  drc          3 of 3 items passed, 2168 s
    SIGNOFF PASS fail_merger: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS hash_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The antenna check now reads the slice's gate and diffusion areas from the
slice master of release 1.1's database, and no longer prints its note about
the slice's inputs. ``faults`` runs the seven mutants of the new logic, each
caught by the bench.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-4)
     - release 1.1 (signoff-5)
     - limit
   * - setup, every mode and corner
     - +0.178 ns
     - +0.180 ns
     - 0
   * - hold, every mode and corner
     - +0.014 ns
     - +0.014 ns
     - 0
   * - clock slew at the typical corner
     - 134.1 ps
     - 134.1 ps (``u_apb_reset.held``)
     - 150 ps
   * - static drop, VDD
     - 0.279%
     - 0.279%
     - 1%
   * - power at the workload
     - 54.91 mW
     - 54.96 mW
     -
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0 (goals)
   * - nets routed again
     -
     - 73
     -

The project's own checks on the same layout all passed: flat timing over
both levels setup +0.058 ns and hold +0.014 ns in every mode, block insertion
3.844 ns and skew 0.579 ns, current density worst 18.8% of the DC limit
(Metal1), decap 93.7%, TM2 spacing, spare windows 115 with an unused group
and 5 used by the change (0 lacking one), scan shift through all 14 chains
of release 1.1's netlist, four-state simulation of the RTL and the netlist,
the Liberty read-back of both levels' views at three corners, and the
stand-alone SDC read-back.

The mask list (``runs/fail_merger/change1_masks.txt``) finds Metal2 to
Metal5 and Via1 to Via4 changed, and Metal1 at 20 places, 0.255 um2 in
all. Each lies at a changed Via1 cut: 12 are the enclosures of new cuts on
cell pins, which reach 15 to 35 nm past the pin shape, and 8 are those of
the tie-net cuts that the used spare inputs gave up. The router drew no
Metal1 wire. The list names every other mask the same.
