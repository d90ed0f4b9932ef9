Design review
=============

The plan was reviewed against the requirements, independently of its writing,
by working concrete cases through it, and each finding below changed the plan
as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R1
     - A window with only its marker, or with one record, gives some slices no
       entry to carry the last mark, so the window is never closed on
       ``out_*``.
     - high
     - Each slice ends its scan with a ``drn_last`` beat that may carry no
       entry, and the merger closes every window with one window-end word.
     - ``windows``
   * - R2
     - At 40% load the window-end drain of 1,638 entries outlasts the ingress
       buffering by up to about 1,730 cycles. Inserting during the scan instead
       lets a displacement move an unsent entry behind the scan position.
     - high
     - Slices take no record from the marker until their scan ends. The
       hold-off is bounded in the specification and the sustained rate is
       stated within a window.
     - ``workload``, ``backlog``
   * - R3
     - A displacement that finds the stash full after 16 moves loses an entry
       stored in an earlier window, which later returns tagged new.
     - high
     - A displacement starts only with a stash entry reserved for its last
       victim. With both slots and the stash full, the incoming record is
       dropped before any write.
     - ``overflow``
   * - R4
     - A record that arrives between the 20 writes of a reseed reads other
       indices and inserts a second copy of its address.
     - medium
     - Seed writes go to shadow registers, which are copied into the core
       only at a clear that starts with the queues empty.
     - ``apb``
   * - R5
     - After MBIST the FIFO pointers still count records, which come out as
       address 0. ``in_ready`` stays high during MBIST, and a functional
       access next to a BIST_EN edge breaks the macro's idle-cycle rule.
     - medium
     - ``mbist_en`` acts as a reset of the functional logic. Functional
       enables and handshakes are held low one cycle either side of BIST_EN,
       and pointers, queues and stashes are reset before the initialisation
       on exit.
     - ``mbist``
   * - R6
     - A slice that finishes early is granted again for the next window while
       others still send the current one, so entries land in the wrong
       window.
     - medium
     - A done mask in the merger keeps a slice that has given ``drn_last``
       from being granted until all four have.
     - ``windows``
   * - R7
     - A victim left in the stash by a chain just before a marker is drained
       back behind the scan position, and is lost or sent twice.
     - medium
     - No stash drain runs from the marker until the slice's ``drn_last``.
     - ``overflow``
   * - R8
     - FIFO read data used without a register misses timing, with about
       6.9 ns of derated clock-to-output against 4.14 ns to ``out_*`` and
       8.435 ns to the distributor's hash.
     - medium
     - Read data is registered at every macro's pins and each FIFO has a
       two-entry output stage. The latency budget counts the extra cycle.
     - placed timing at the slow corner in ``func``, runs/fail_merger, and
       ``latency``
   * - R9
     - A 780 um spine leaves 47 um strips beside the FIFO macros, over the
       40 um channel limit, and two FIFO macros side by side need 1,371 um.
     - medium
     - The spine is 765 um wide, the FIFO pairs are stacked, and the outer
       macro's logic reaches the centre through 40 um strips.
     - the floorplan check and the top's global route
   * - S1
     - An aligned block of 1,024 failing addresses at 25% load, hashed with
       purely linear rows of rank 7 (h0) and 6 (h1) on that block, finds 192
       slots for the 256 keys of a slice. About 3% of random seed sets do
       this.
     - high
     - Each index bit of one bank XORs in the AND of two parity bits of the
       other bank's rows, so both row sets must be deficient together to
       fold a block. The reset seeds have full rank on every 10-bit window of
       address bits.
     - ``blocks``
   * - S2
     - A clear during the window-end scan destroys entries not yet sent and
       can leave ``drn_last`` missing.
     - high
     - A clear waits until the queued records are folded and any window
       being sent is complete. Records still in the FIFO are folded after
       the clear.
     - ``apb``
   * - S3
     - After a core reset alone the active seeds return to their reset
       values while the shadows keep the programmed ones.
     - medium
     - The initialisation after every core reset and MBIST run copies the
       shadow seeds into the core. The shadows reset to non-zero values of
       full rank.
     - ``reset_core``
   * - S4
     - After a window-end hold-off at the full input rate the FIFO stays
       full, so a later displacement stall reaches ``in_ready``.
     - medium
     - The slice queues hold 32 entries, which absorb a 16-move
       displacement. The rate target is stated within a window, and the
       remaining exposure is listed in the specification.
     - ``backlog``
   * - S5
     - A stash entry whose two slots are full restarts a 16-move
       displacement whenever the banks are idle.
     - medium
     - The stash drains only into a free slot and never starts a
       displacement, and an arriving record goes ahead of a drain attempt.
     - ``overflow``

Changes after the first review
------------------------------

Six changes made after the first review had a review of their own, on the
same terms: the ``LATENCY`` register and the slice's ``sta_retire`` output;
the slice's ``bist_hold`` input; 14 scan ports in place of 10; ``RECORDS``
counted at the FIFO head; the slice outline sized from the routed slice and
its ports held to the southern half of its east edge; and the top's ``clk``
pin at the foot of the western strip with repeaters up the spine and no rows
in the strips.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - case
     - severity
     - fix
     - covered by
   * - T1
     - A record taken in the eight quiet cycles at the end of a clear finds
       the block empty and is measured, then waits for the FIFO head's release
       and reads 14 to 16 cycles in ``LATENCY`` with no fault.
     - medium
     - A measurement starts only while the sequencer does not hold the FIFO
       head.
     - ``latency``
   * - T2
     - At MBIST entry ``in_ready``, ``out_valid`` and ``out_data`` fell only
       through the port registers' reset-to-output arcs, which static timing
       does not check, at an estimated 4.4 to 5.1 ns against 4.135 ns. A late
       fall lets the receiver take a partly reset word.
     - medium
     - The MBIST controller raises ``quiesce`` one cycle ahead of
       ``bist_hold``, and the port registers load 0 through their D inputs.
     - ``mbist``, setup in ``func`` and ``mbist``
   * - T3
     - The south edge carries 118 pins, not the 110 in the pin table.
     - low
     - The table gives 118.
     - floorplan
   * - T4
     - 184 ports four tracks apart seem not to fit between 239 and 577 um at
       a 0.48 um pitch.
     - low
     - None needed. The east edge's Metal3 tracks are 0.42 um apart, so four
       tracks are 1.68 um and the cluster spans 337.7 um. The specification
       gives the pitch.
     - floorplan check (``port-span``)
   * - T5
     - The top's height did not add up with 40 um margins, and at 2,812 um the
       channel would exceed 40 um.
     - low
     - The specification gives the margins of whole rows (41.58 um) and the
       measured channel of 37.38 um.
     - floorplan (channel widths)
   * - T6
     - The root and repeaters cannot stand "up the strip" when the strips keep
       no rows.
     - low
     - The specification names the sites: the root at the western end of the
       drain band, repeaters in the band, above the inner drain macro and on
       the line to the centre.
     - ``clocks`` in sign-off, the top's clock-tree report

The review found the ``RECORDS`` counting, the scan ports and chain lengths,
the slice outline and the routing use of the strips sound in the cases it
worked.

MBIST outcome in STATUS
-----------------------

The change that keeps the outcome of the last MBIST run in ``STATUS`` bits 3
and 4 had a review of its own, on the same terms, with the released design as
its starting point.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - case
     - severity
     - fix
     - covered by
   * - C1
     - When ``mbist_en`` falls one cycle after done, ``mbist_done`` and
       ``mbist_fail`` are high for only about 43 ns. The synchronised done is
       caught, but at about four ``pclk`` phases in five the fail bit is
       registered after ``mbist_fail`` has fallen, so a failing run reads as
       passed. A core reset a few nanoseconds after done does the same.
     - high
     - The outcome is held in the ``clk`` domain until the next run or a core
       reset. Bit 3 shows only after the synchronised valid has been high on
       four ``pclk`` edges, by which time bit 4 has settled, and a shorter
       valid reads as no outcome.
     - ``race_fall_a``, ``race_fall_b``, ``race_reset_a``, ``race_reset_b``,
       ``race_pulse_a``, ``race_pulse_b`` and ``mbist``
   * - C2
     - A test controller that ends the run as soon as it sees done clears
       both bits about 100 ns later, so the outcome reads the same as no run
       at all.
     - high
     - The outcome is kept when ``mbist_en`` falls and through the reset that
       ends MBIST, and the next run replaces it.
     - ``mbist``
   * - C3
     - With the new RTL in place, ``make`` synthesises the new logic, so the
       starting database that it rebuilds for the change is not that of
       release 1.0.
     - high
     - The 1.0 RTL is recovered from a committed patch of the change, and the
       start is rebuilt from it and shown equal to release 1.0.
     - ``make change1-start``, which every ``make signoff`` of release 1.1
       runs, against the fingerprint of release 1.0 built from its own commit
       (runs/fail_merger/14-change1.rst). A clean ``make signoff`` of one
       commit has not yet run for release 1.1.
   * - C4
     - The clock-leaf budget covered fanout but not slew. Four more flops on
       one ``buf_4`` leaf add about 32 fF and 30 ps of slew at typical, while
       the worst ``pclk`` clock pin is already at 134 ps against 150 ps, and a
       metal-only fix cannot add a buffer. Splitting the flops over two leaves
       puts a flop-to-flop path across up to 123 ps of fast-corner skew with
       no hold buffer.
     - medium
     - Leaves are chosen by slew and load after the join, measured on the
       extraction of the fix. A path between leaves whose hold fails goes
       through a spare inverter pair, and reset pins take nets with room
       under the fanout of 8.
     - ``clocks``, ``electrical`` and ``slack`` in sign-off of the changed top
