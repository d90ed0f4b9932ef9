Final stage timed on the slow and fast extractions
==================================================

The top's final stage (``top_final`` in flow/fail_merger/rules.mk, behind
``make fail_merger-final`` and ``make change1-final``) timed every mode with
the nominal ``6_final.spef`` read for both corners. Its report,
``reports/final_modes.rpt``, therefore printed its "slow" setup and "fast"
hold slacks on nominal wires, where sign-off scales the capacitance by 1.12 at
the slow corner and by 0.88 at the fast corner. flow/fail_merger/modes.tcl now
reads ``6_final_slow.spef`` and ``6_final_fast.spef``, which the same stage
writes at 1.12 and 0.88 times the nominal capacitance, through the proc that
the slice's final stage and the top's repair stage use. The stage writes the
same database, netlist, parasitics and GDS as before, since modes.tcl writes
reports only.

Run 15 rebuilt everything from an empty ``build/`` (a new folder under
/var/cache) on a new machine, with the flow of commit 50918f3 and 6 threads
for the top's stages. ``make -j2 fail_merger-eco hash_slice-gds
hash_slice-antenna`` ran from 10:29 to 13:30 (its stages have the same inputs
at d8c6197, where it started, and at 50918f3). ``make fail_merger-final`` then
finished release 1.0's top, and as soon as its database and parasitics were
written, ``make -o build/fail_merger/6_final.gds change1-final change1-synth``
made change 1 beside release 1.0's fill, since the change stage reads the
database and parasitics and not the GDS.

Results
-------

Worst slacks of the ``func`` mode, the worst of all modes at each corner.
"Nominal at both corners" is the old reading, repeated on the same database
by pointing both corner files at ``6_final.spef``.

.. list-table::
   :header-rows: 1

   * - layout
     - extraction read
     - slow setup (ns)
     - fast hold (ns)
   * - release 1.0
     - nominal at both corners
     - +0.304
     - +0.023
   * - release 1.0
     - slow and fast (``final_modes.rpt`` now)
     - +0.179
     - +0.002
   * - release 1.0
     - sign-off (signoff-4)
     - +0.178
     - +0.014
   * - release 1.1
     - nominal at both corners
     - +0.306
     - +0.023
   * - release 1.1
     - slow and fast (``final_modes.rpt`` now)
     - +0.180
     - +0.002
   * - release 1.1
     - sign-off (signoff-6)
     - +0.180
     - +0.014

The nominal reading of release 1.0 gives exactly run 13's final row (+0.304,
+0.023), so the final rows of runs 10 to 13 were nominal figures, and their
records now say so. With the corner extractions the stage's setup slack
agrees with sign-off's within 1 ps. Its fast hold slack is 12 ps below
sign-off's, the same gap as the repair stage's +0.002 against +0.014 in run
13, so the flow's report stays on the pessimistic side for hold.

release 1.1's ``final_modes.rpt``::

    func slow  setup wns    0.180 ns  tns      0.000 ns  hold wns    0.141 ns
    func fast  setup wns    2.590 ns  tns      0.000 ns  hold wns    0.002 ns
    mbist slow  setup wns    0.180 ns  tns      0.000 ns  hold wns    0.141 ns
    mbist fast  setup wns    2.590 ns  tns      0.000 ns  hold wns    0.002 ns
    shift slow  setup wns   20.868 ns  tns      0.000 ns  hold wns    0.141 ns
    shift fast  setup wns   22.765 ns  tns      0.000 ns  hold wns    0.002 ns

The same layout
---------------

``make change1-start`` held the rebuilt release 1.0 to its fingerprint::

    same    6_final.odb
    same    6_final.def
    same    6_final.v
    same    6_final.gds (dates as zeros)

The change stage found the same nets, groups and clock leaves as runs 14 and
make-signoff-2 (22 spare cells in 5 groups, 59 nets routed again, flow slack
+0.135 before and +0.180 ns after), and ``make change1-masks`` wrote
``runs/fail_merger/change1_masks.txt`` byte for byte as committed. The layout
pictures came out the same pixel for pixel. The slice's sign-off on this
build passed with its figures as recorded ("SIGNOFF PASS hash_slice: 30
passed"), and the top's is runs/fail_merger/signoff-6.rst.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - slice, synthesis to filled GDS and views
     - 10:28
     - 11:36
   * - release 1.0's top, synthesis to repaired database
     - 11:36
     - 13:30
   * - release 1.0's final stage, then its fill
     - 13:30
     - 13:34, 14:32
   * - change 1 (start check, slice antenna view, change stage)
     - 13:34
     - 13:46
   * - release 1.1's final stage, then its fill
     - 13:46
     - 13:49, 14:45
   * - synthesis of the 1.1 RTL for ``equiv``
     - 14:45
     - 14:49

Each fill ran single-threaded, 58 and 56 minutes, side by side.

The project's own checks then ran on the same build
(``make -k check-hash_slice check-fail_merger dft liberty-readback``, 15:15 to
15:32, rc 0) and gave the figures of make-signoff-2: flat timing setup
+0.058 ns and hold +0.014 ns in every mode, block insertion 3.844 ns and skew
0.579 ns, current density 0 segments over 70% at both levels, decap 95.1% and
93.7%, spare windows 42 of 42 and 115 unused with 5 used by the change (0
lacking one), TM2 spacing, scan shift through all 14 chains, four-state
simulation of the RTL and the netlist with 0 unknown values, and the Liberty
read-back with every pair within 5 ps. The cut-chain and ``mbist_done``
failing cases failed as they must.
