Fail-signature merger specification
===================================

Design
------

The fail-signature merger (``fail_merger``) folds the fail records of the
tester's compare units into a fail map that repair analysis reads after each
test window. Records arrive on a 40-bit valid/ready stream at up to one per
cycle and are buffered in an ingress FIFO. A distributor sends each record, by
a seeded hash of its address, to one of four hash slices. Each slice keeps its
part of the map in a two-choice cuckoo table of two single-port banks and a
small stash. When a window ends, each slice scans its table, and a drain
merger sends the valid entries one per cycle through a drain FIFO onto a 64-bit
valid/ready stream. Seeds, control, status and counters are reached over APB
on their own clock, and a memory BIST controller tests all 12 SRAMs. The block
is built in IHP SG13G2 for 115 MHz at the slow corner.

What is seen at the ports and registers is defined in the *Fail-signature
merger interface* and is not repeated here. This document describes the
implementation behind it, and its figures bind the RTL, the testbench and the
flow.

The block is hardened at two levels. The hash slice (``hash_slice``) is
hardened once and placed four times, as ``u_slice0`` (north-west), ``u_slice1``
(north-east), ``u_slice2`` (south-west) and ``u_slice3`` (south-east). The top
level (``fail_merger``) contains the spine logic, the four FIFO SRAMs and the
four slice instances. The estimates are 16,000 cells for a slice and 14,000
cells for the top's own logic.

A record passes the ingress FIFO, the distributor and one slice queue into its
slice, where it is folded into a bank entry. At a window end the entries leave
each slice on its drain port and pass the drain merger and the drain FIFO to
``out_*``. The APB register file and the MBIST controller sit beside this path
and reach the slices over the ``cfg_*``, ``sta_*`` and ``bist_*`` buses.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - level
     - function
   * - ingress FIFO
     - top
     - 512 x 64 bits in two 512x32 two-port SRAMs, with the record in bits 39:0
       and bits 63:40 written 0. The read data is registered at the macro pins
       and feeds a two-entry output stage. While the FIFO is empty, records
       pass through a bypass register instead of the SRAMs. One record per
       cycle can enter and leave.
   * - distributor
     - top
     - Slice select from the ``SEL0`` and ``SEL1`` rows, and one 32-entry flop
       queue per slice. The FIFO head is stalled while its target queue is
       full. A marker is copied into all four queues behind every earlier
       record and leaves the FIFO only when all four queues have room.
   * - hash slice (x4)
     - slice
     - Input register, 18 seed rows, bank hashes h0 and h1, two 512x64 banks
       with their read-data pin registers and BIST collars, the insert engine
       with a write buffer per bank, the stash, the scan engine and a drain
       buffer.
   * - drain merger
     - top
     - Round-robin grant over the four slice drain ports with a done mask. A
       slice that has given ``drn_last`` is not granted again until all four
       have. Entry words are passed on, empty ``drn_last`` beats are dropped,
       and the window-end word is written after the fourth ``drn_last``.
   * - drain FIFO
     - top
     - 512 x 64 bits in two 512x32 two-port SRAMs with the read data
       registered at the macro pins. The flops of its two-entry output stage
       drive ``out_*``.
   * - APB register file
     - top, ``pclk``
     - ``CTRL``, ``STATUS`` and the shadow seeds. The counter reads, the clear
       and the seed copy reach the core through request and acknowledge
       handshakes with held data.
   * - MBIST controller
     - top, ``clk``
     - March C- on all 12 SRAMs in parallel through their BIST ports, with a
       broadcast command bus and a sticky fail flag from each collar.
   * - init and clear sequencer
     - top, ``clk``
     - Seed load over ``cfg_*``, a ``cfg_clear`` pulse, the wait for the
       slices and the counters set to zero, after each core reset and MBIST
       run and for each clear.

The stash holds ``STASH_DEPTH`` = 16 entries per slice. The RTL accepts depths
from 4 to 16, and the *Fail-signature merger interface* fixes 16 (section
"Overflow").

.. note::

   The stash depth was chosen from the first synthesis of the slice. Mapped
   to the slow library before scan and buffering, the slice has 8,534 cells
   at depth 4, 9,906 at depth 8 and 11,314 at depth 16, so depth 16 comes
   nearest the 16,000-cell estimate.

Bank entries
------------

Each bank word holds one entry.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63
     - valid
   * - 62
     - fresh, set when the entry was inserted in the current window
   * - 61:56
     - zero
   * - 55:48
     - fail count, saturating at 255
   * - 47:16
     - key (the DRAM address)
   * - 15:0
     - step mask

The key is placed in bits 47:16 because those data pins lie in the middle of
the macro's pin edge, next to the address pins, which keeps the key compare of
the displacement step short.

The slice select and the bank indices are computed as in the *Fail-signature
merger interface*, section "Seeds and hashes". Each index bit is a 32-input parity followed by one
AND and one XOR, at most six XOR2 levels with no carry chain. Each slice holds
its own copy of the 18 bank seed rows, and the distributor holds the two
``SEL`` rows. The init and clear sequencer copies all 20 rows from the shadows
over the ``cfg_*`` bus, one row per cycle (``cfg_seed_sel`` 0 to 8 for H0, 9
to 17 for H1, 18 and 19 for ``SEL0`` and ``SEL1``, which only the distributor
takes).

Folding a record
----------------

Each bank is read in even cycles and written in odd cycles of a slot toggle
that runs freely after reset. A record reads both banks at its index pair
(h0 in bank 0, h1 in bank 1) in one even slot. The read data is registered at
the pins, the engine compares both keys and all stash entries with the
record's key and decides, and the write is issued in the next odd slot.

Because a write lands one cycle after its decision, each bank has a one-entry
write buffer. A read whose bank and index match the buffer takes the buffer's
data instead of the macro's. This covers records of one address in adjacent
slots and a displacement that reads a slot that is still being written.

The engine decides as follows.

* A hit (a valid entry with the record's key in either slot or in the stash)
  adds 1 to the count, unless it is already 255, and sets the step's bit in the
  mask. The fresh bit is left as it is.
* A miss with a free slot writes a new entry into the bank-0 slot if it is
  free, otherwise into the bank-1 slot, with valid, fresh, a count of 1 and the
  step's bit set.
* A miss with both slots full starts a displacement if a stash entry can be
  reserved, and is dropped otherwise (see Overflow).

A displacement first reserves a free stash entry. The record is then written
into its bank-0 slot and the entry it replaces becomes the victim. The victim's
alternate index is computed with the other bank's hash and that slot is read.
The victim is written there, and the entry found in the slot becomes the next
victim. The chain thus alternates between the banks. A chain that finds a free
slot ends there and releases its reservation. After 16 moves the last victim,
which always comes from bank 0, is written into the reserved stash entry. An
entry stands in bank 1 only while its bank-0 slot is taken, so only a bank-0
victim can find its other slot free when the stash drains. Each move takes two cycles,
and with the first read and the stash write a full chain holds the slice for
34 cycles.

The path of one move, from the registered bank data through the key compare,
the alternate hash and the address select to the bank's address pins, must
close in one cycle. It is the slice's critical path. Of the 8.435 ns left after
the setup uncertainty, about 1 ns is reserved for the hold delay cells at the
bank inputs (see Memories), which leaves about 7.4 ns for the pin register's
clock-to-output, the 32-bit compare, six XOR2 levels and one multiplexer.

Window end
----------

A slice that takes a marker finishes every earlier record and displacement,
then scans. It reads one index of both banks in each even slot, from 0 to 511,
writes each valid entry back with its fresh bit cleared in the following odd
slot, and hands the entry to its drain buffer, which sends it as an entry word
with the new bit taken from the fresh bit before the clear. The stash entries
are sent between the bank entries, in free slots of the drain buffer. The last beat carries ``drn_last`` and has bit 63 clear
when no entry is left for it. A low ``drn_ready`` holds the scan, and the drain
buffer holds a full pair so that no entry is lost. From the marker's transfer
until its ``drn_last`` transfer the slice takes no record, because a
displacement could move an unsent entry behind the scan position.

The stash drains back into the banks when the engine is idle. A drain attempt
reads the two slots of one stash entry and moves the entry only into a free
slot. When both slots are full the entry stays where it is, and a drain never
starts a displacement. A record that arrives takes the slot pair ahead of a
drain attempt. No drain runs from the acceptance of a marker until the slice's
``drn_last`` transfer, to avoid an entry being sent twice or not at all.

Overflow
--------

Overflow is decided before anything is written. A record that misses while its
two slots are full and no stash entry is free is dropped in the decide stage.
No write is issued, ``sta_drop`` pulses for one cycle and ``sta_overflow`` is
set until the next ``cfg_clear``. Because a displacement starts only with a
stash entry reserved for its last victim, no stored entry is ever lost to make
room. With all seed rows zero, any address maps to slice 0 and to index 0
of both banks. Exactly 18 addresses then fit (2 slots and 16 stash entries) and
the 19th new address is dropped.

Clear and initialisation
------------------------

The init and clear sequencer runs after each release of the core reset, after
each MBIST run and for each clear. For a clear it first holds the FIFO head
and waits until the slice queues are empty, all slices are idle (``sta_busy``
low) and any open window has been passed to the drain FIFO with its
window-end word. It then
copies the 20 seed rows, pulses ``cfg_clear``, sets the counters, the overflow
bit and the window number to zero, waits until all slices have finished their
512-cycle bank clear, and releases the FIFO head. After a reset or MBIST the
waiting is skipped. The whole sequence takes about 540 ``clk`` cycles, after
which ``in_ready`` may rise. A seed copy that sees the APB domain enter reset
starts again from row 0 once that reset has ended, because the core must not
keep a mixture of old and reset seeds.

Slice pipeline and latency
--------------------------

The latency of an uncontended record is counted in ``clk`` edges, from the edge
that transfers it on ``in_*`` (edge 0) to the edge at which its bank samples
the write. It may be at most 12. The top takes edges 0 to 4 and the slice at
most eight more edges after the ``rec_*`` transfer. The slice raises
``sta_retire`` in the cycle that ends with the edge at which the bank samples
the write, and the ``LATENCY`` register is measured from that pulse. A
measurement starts only for a record taken while the FIFO, the queues and the
slices are empty and the initialisation and clear sequencer does not hold the
FIFO head, because a record taken in the quiet cycles at the end of a clear
finds the block empty but waits for the head's release.

A record can reach its hash register just before a write slot, and its read
then waits one cycle for the next read slot. Both cases are shown. Stages marked planned
may move in the RTL as long as the total stays within 12.

.. list-table::
   :header-rows: 1
   :widths: 8 38 38 16

   * - edge
     - step, slot aligned
     - step, one cycle of alignment
     - status
   * - 0
     - transfer on ``in_*``
     - transfer on ``in_*``
     - fixed
   * - 1
     - bypass register
     - bypass register
     - planned
   * - 2
     - FIFO output stage, slice select
     - FIFO output stage, slice select
     - planned
   * - 3
     - slice queue
     - slice queue
     - planned
   * - 4
     - slice input register (transfer on ``rec_*``)
     - slice input register (transfer on ``rec_*``)
     - fixed
   * - 5
     - hash register (h0, h1)
     - hash register (h0, h1)
     - planned
   * - 6
     - read slot, both banks sample the read address
     - wait for the read slot
     - planned
   * - 7
     - read data in the pin registers
     - both banks sample the read address
     - planned
   * - 8
     - compare and decide, write buffer loaded
     - read data in the pin registers
     - planned
   * - 9
     - write slot, the bank samples the write
     - compare and decide, write buffer loaded
     - planned
   * - 10
     -
     - write slot, the bank samples the write
     - planned
   * - 11
     - reserve
     - reserve
     -
   * - 12
     - reserve, last edge allowed
     - reserve, last edge allowed
     - limit

Throughput
----------

A slice takes a new record every two cycles while no displacement runs. The
four slices together can take two records per cycle, twice the ingress rate.
The slice queues and the ingress FIFO absorb displacements and uneven hashing.
A full 16-move chain stalls its slice for 34 cycles, during which about 8.5
records arrive for that slice on average at the full ingress rate, well within
its 32-entry queue. The ingress therefore takes one record per cycle up to 40%
table load (1,638 of the 4,096 bank slots) within a window.

After a marker, the slices take no new record until all four have finished
their scans. The bound on this hold-off, ``1040 + 3N/4 + 100`` cycles from the
marker's transfer to the window-end word, is derived as follows.

* A slice scans 512 index pairs at one pair every two cycles (1,024 cycles)
  and sends its 16 stash entries in between, so its scan ends within 1,040
  cycles (1,028 for an empty slice). The four slices scan in parallel.
* The four scans together find up to four entries per cycle, and the merger
  sends one. An entry can leave only once its slice's scan has reached its
  index, about two cycles per index after the marker, so entries late in the
  index order are all found late and then leave one per cycle. One index
  holds at most eight entries over the four slices, so all N entries can lie
  in the last N/8 indices. They are then found from about 1,024 - N/4 cycles
  on, and the last leaves about 1,024 + 3N/4 cycles after the marker. The 64
  stash entries, which a scan may send as late as its end, add at most 16
  cycles, which gives ``1040 + 3N/4``.
* The 100 cycles cover the marker's path to the slices (4 edges), a
  displacement still running when the marker arrives (34 cycles), the drain
  buffer, merger and drain FIFO with its registered read and output stage
  (about 6 cycles), and the four ``drn_last`` beats and the window-end word.
  That is about 50 cycles, which leaves about 50 cycles for the few records
  that a window at up to one record per cycle leaves queued ahead of the
  marker.

The bound assumes that the ingress FIFO is not backed up when the marker
arrives. A marker queued behind a full FIFO also waits for the records ahead
of it, up to 640 cycles more.

At 40% load N = 1,638 and the hold-off lasts up to 2,369 cycles. The ingress
buffering holds 512 records in the FIFO and 4 x 32 in the queues, 640 records
in all. At the full input rate ``in_ready`` therefore falls after about 640
cycles and stays low for up to about 1,730 cycles.

Once the hold-off ends, the FIFO is full and the input still runs at one
record per cycle. The distributor reads the FIFO at the same rate, and the
FIFO stays full until the source leaves gaps. The queues empty, because the
slices take twice the input rate, and a 16-move displacement is still absorbed
by its queue. A queue that fills through uneven
hashing now stalls the FIFO head, and the full FIFO passes the stall straight
to ``in_ready``. This is a known limit of the throughput target: the rate of
one record per cycle is stated within a window that starts with the ingress
buffering not full.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``, ``mbist``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
   * - ``pclk``
     - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns (25 MHz)

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - use
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` = 0
     - normal operation
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` = 1
     - memory test through the BIST ports
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift

Each reset (``rst_n`` for ``clk``, ``presetn`` for ``pclk``) is asserted
asynchronously and released through a two-flop synchroniser in its own domain.
The slices take the synchronised core reset from the top. In ``shift`` both
resets are held inactive by ``test_mode``.

Every signal that crosses between ``clk`` and ``pclk`` passes exactly one
two-flop synchroniser, or is held data captured with an enable that comes from
a synchroniser in the capturing domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - crossing
     - direction
     - scheme
   * - counter read
     - ``pclk`` to ``clk`` and back
     - Four-phase request and acknowledge. The core samples the counter into a
       holding register, and ``pclk`` captures it once the acknowledge has
       passed its synchroniser.
   * - clear
     - ``pclk`` to ``clk`` and back
     - Four-phase request and done.
   * - seed copy
     - ``clk`` to ``pclk`` and back
     - Four-phase request and grant. The shadows are frozen while the grant is
       high, and a seed write waits with ``apb_ready`` low.
   * - core status
     - ``clk`` to ``pclk``
     - Core ready and overflow, levels through synchronisers.
   * - APB reset
     - ``pclk`` to ``clk``
     - APB domain in reset, a level through a synchroniser.
   * - ``mbist_en``
     - port to ``clk``
     - Synchroniser followed by a register.
   * - MBIST outcome
     - ``clk`` to ``pclk``
     - The held valid through a synchroniser, and the held fail captured
       while the synchronised valid is young, see MBIST.

Each reset must be held low for at least 100 ns. The other domain has to see
the reset through its own synchroniser, two cycles of the slower clock
(2 x 20 ns), plus one cycle for the unknown phase of its first sampling edge
(20 ns). The handshake that the reset interrupted must then return to idle in
the other domain, one more ``pclk`` cycle (20 ns), before the reset is
released, or a stale request would be seen after the release. The remaining
20 ns are margin.

A core reset alone clears the FIFOs, queues, slices, counters and the ``clk``
halves of the handshakes. The APB side sees the core as not ready after its
synchroniser, ends a counter read under way with an error, and takes a pending
clear as done. The shadow seeds are kept and the initialisation after the
reset copies them into the core. An APB reset alone returns the shadows and
``CTRL`` to their reset values and holds ``apb_ready`` low for three ``pclk``
cycles after its synchroniser has released it, to let the synchronised inputs
settle. The
core sees the APB reset through its synchroniser, and a seed copy under way is
repeated after it. What software sees in each case is given in the
*Fail-signature merger interface*, section "Resets".

The core's ready flag (``core_ready``) is a register of the init and clear
sequencer, and the ingress FIFO's ready register loads from it, so ``in_ready``
rises one cycle after the flag. The flag falls with the functional reset, as
``rst_n`` is asserted or at edge 5 of an MBIST entry, one cycle after the
quiesce step has cleared ``in_ready``. ``STATUS`` bit 1 is the flag inverted
after a ``sync_2ff`` on ``pclk``, so it changes at the second ``pclk`` edge
after the flag, and a read takes it at the end of its setup phase.

MBIST
~~~~~

``mbist_en`` acts on the functional logic as a core reset does, one cycle
after ``in_ready`` and ``out_valid`` have fallen. The MBIST
controller and the collars stay on the synchronised core reset alone. The
sequence is:

#. ``mbist_en`` passes its synchroniser and a register.
#. The controller raises ``quiesce`` for two cycles. Counting as edge 1 the
   first ``clk`` edge at which ``mbist_en`` is high, ``quiesce`` rises at
   edge 3.
#. At edge 4 the registers that drive ``in_ready`` and ``out_valid`` (the
   ingress FIFO's ready register and the drain FIFO's head valid) load 0
   through their D inputs, so both ports fall on clock-to-output paths that
   static timing checks against the port budgets.
#. At edge 5 ``bist_hold`` rises, the functional reset asserts and all
   functional memory enables go low. The ports are already low, so the
   reset-to-output arcs of the port registers, which static timing does not
   check, never change a port in a cycle in which a transfer can happen.
#. BIST_EN rises on all macros at edge 7, and March C- starts at edge 9.
   An ``mbist_en`` seen one edge later by its synchroniser moves every step
   by one cycle.
#. March C- runs over the 512 addresses with one operation per cycle:
   up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0).
   That is 10 operations per address, 5,120 cycles or about 45 us.
#. Each collar compares the read data two cycles after each read. At least
   three cycles after the last read, ``mbist_fail`` takes the OR of the eight
   fail flags (one per slice, one per FIFO macro) and ``mbist_done`` rises.
#. ``mbist_done``, ``mbist_fail`` and BIST_EN fall at the second ``clk``
   edge after the synchroniser's output falls, and one cycle or more later
   ``bist_hold`` falls.
#. The FIFO pointers, queues, stashes and counters are reset and the
   initialisation runs as after a core reset.

``bist_hold`` thus surrounds BIST_EN by at least one cycle on either side, as
the macro's datasheet requires. The banks' contents after MBIST are never
used.

The controller, its request synchroniser, the result pair and the collars are
reset by the synchronised core reset alone. A core reset during a run
therefore returns the controller to idle as ``rst_n`` is asserted, with
BIST_EN, ``mbist_done`` and ``mbist_fail`` low, while the core reset holds the
functional logic. The core reset is released at the second ``clk`` edge at
which ``rst_n`` is high, and the request synchroniser takes ``mbist_en`` at the
next edge. With ``mbist_en`` still high, that edge is edge 1 of a new entry and
the whole sequence above runs again. Between the release and edge 5 of that
entry the functional logic starts its initialisation, which ``bist_hold`` then
resets, and the core does not become ready in between. With ``mbist_en`` low
at that edge the controller stays idle, and the initialisation runs as after a
core reset alone.

The outcome of the last run is held for ``STATUS`` in a result pair beside
the controller (``result_valid``, ``result_fail``). The pair loads 1 and
``mbist_fail`` at every edge while ``mbist_done`` is high, first at the edge
that ends its first cycle, and ``mbist_fail`` does not change meanwhile. It
clears at the edge after ``quiesce`` rises, and is reset by the
synchronised core reset alone, so the functional reset of MBIST exit leaves
it. ``mbist_done`` falls only as in step 8, later than the one cycle that the
pair needs, so the test controller may lower ``mbist_en`` as soon as it sees
``mbist_done``.

On ``pclk`` the held valid passes a ``sync_2ff``, and its output is delayed
by three more flops (``mbist_valid_age``). The held fail is loaded into
``mbist_fail_held`` at every ``pclk`` edge while the first of those flops is
low, and kept from then on. ``STATUS`` bit 3 is the synchroniser's output
AND the third delayed copy, and bit 4 is bit 3 AND ``mbist_fail_held``.

The count of four samples follows from the pair's two changes, which fall at
the same ``clk`` edge for valid and fail. Let edge 1 be the first ``pclk``
edge at which the synchroniser's first flop takes the valid as 1. The pair
then changed before edge 1, or within the flop's resolution window of it, so
the fail was stable at edge 3, the last load of ``mbist_fail_held``. The
fail's next change, by a core reset or the next run's ``quiesce``, clears the
valid at the same edge. Bit 3 rises only once the first flop has also taken
the valid as 1 at edge 4, one whole ``pclk`` period after the load, so the
clearing edge came after edge 4 less the resolution window, and no clear can
have reached ``mbist_fail_held`` at edge 3. With three samples the valid
would be known only up to edge 3 itself, and a core reset within a few
hundred picoseconds of that edge could reach the fail register in the edge's
hold window, the case that would show done without its fail. The fail path
and the synchroniser path are therefore not related by timing constraints,
and the crossing rests on the sample count alone. A valid that lasts three
samples or fewer never sets bit 3, and both bits read 0.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan uses mux-D flops with reset. Each chain stays within one clock domain:
two chains in each slice of about 1,160 flops, five top chains on ``clk``
that split its 5,700 flops into lengths near the slices' own, and one on
``pclk`` of about 700 flops. That gives the 14 top scan ports listed in the
*Fail-signature merger interface*, section "Ports". No chain
ends on the first stage of a synchroniser. Clock gates are the PDK's
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``, which lets the gated registers shift. They gate register groups
that share a write enable, such as seed rows, stash entries, queue entries and
output stages. The eight flops that hold the MBIST outcome in release 1.1 are
spare flops on no chain (see Release 1.1).

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - wrapper
     - count
     - size (um)
   * - slice banks 0 and 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``sram_sp_512x64``
     - 8
     - 784.48 x 191.34
   * - ingress FIFO
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``sram_2p_512x32``
     - 2
     - 685.49 x 219.77
   * - drain FIFO
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``sram_2p_512x32``
     - 2
     - 685.49 x 219.77

The wrappers tie A_DLY and B_DLY to 1, tie the bit masks to all ones and carry
the BIST port. In the two-port wrapper port A writes and port B reads.

The read data of each macro is registered at its pins with no logic in
between. At the slow corner the clock-to-output of the 512x64 macro is 6.42 to
6.56 ns, or 6.9 ns with the 5% late derate. The period less the setup
uncertainty leaves 8.695 - 0.26 = 8.435 ns, so about 1.5 ns remain for the
route to the pin register, its setup time and the clock skew between macro and
flop. The macro's input hold time is 0.85 ns at the slow corner and 0.34 ns at
the fast one, more than a flop's clock-to-output plus a short route. Delay
cells are therefore placed on all macro inputs.

All signal pins of these macros lie on one long edge, on Metal2 at 0.51 um
pitch, and their supply pins run upright on Metal4. No macro is rotated,
because rotated Metal2 pins at that pitch would have to be reached against the
layer's preferred direction. Macros are mirrored where their pins must face
the other way.

Floorplan
---------

Slice
~~~~~

The slice is laid out portrait at 1.5:1 with one bank on each short edge. The
northern bank is placed R0 and the southern bank MX, with the pins of both
facing the logic between them. Its two banks take
2 x 784.48 x 191.34 um = 0.30 mm2. The first plan took about 0.28 mm2 of cells
after scan, clock tree and repair, which at 52% gave a core of about
865 x 1,295 um. The repaired routed slice (run record signoff-3 of the slice)
measured 0.313 mm2 of cells, 23% more than the scan netlist's 0.255 mm2,
because of the clock tree, the hold buffers, the buffers on ``scan_en`` and the
spare groups. The outline is therefore sized from the scan netlist with that
growth: (0.300 + 1.23 x 0.255) / 0.52 = 1.18 mm2, a core of
886.56 x 1,330.56 um and a die of 901.92 x 1,345.68 um. The bank leaves a
51 um strip on either side, which keeps no rows.

The slice's 184 ports stand on one long edge (east in the R0 view), four Metal3
tracks (1.68 um) apart and grouped by interface (``rec_*``, ``cfg_*``, ``sta_*``, clock
and reset, scan and test, ``bist_*``, ``drn_*``, in that order from the south).
The cluster runs from 239 um to 577 um, from 20 um above the southern bank's
keep-out to below the middle of the edge. Every orientation at the top turns
that part of the edge towards the die centre, so the slices' wires reach the
centre logic without passing the FIFO macros and the strips beside them.

The target "SRAMs on one long edge" is not met. Two banks side by side need a
long edge of at least 1,610 um, which at 1.5:1 gives 1.73 mm2, and the slice
would then be filled to only 34% against the specification's 52%.

Top
~~~

The four slices stand 2x2 around a vertical spine. Their orientations turn
the ports of each slice towards the spine.

.. list-table::
   :header-rows: 1

   * - instance
     - position
     - orientation
   * - ``u_slice0``
     - north-west
     - R0
   * - ``u_slice1``
     - north-east
     - MY
   * - ``u_slice2``
     - south-west
     - MX
   * - ``u_slice3``
     - south-east
     - R180

The spine is 765 um wide, which is the 685.49 um FIFO macro with a strip of
just under 40 um on each side, so that no strip exceeds the 40 um channel
limit. The four FIFO macros lie flat and stacked in the spine, 879 um in all,
with the ingress pair north of the die's centre and the drain pair south of
it. Each FIFO macro has its pins towards the centre (ingress pair R0, drain
pair MX). The outer macro of each pair faces a logic band between the two
macros, whose wires reach the centre through the strips beside the inner
macro. Those strips carry routes only. The distributor, the
drain merger, the APB register file and the MBIST controller sit at the
centre, next to the slices' port clusters. The plain channel between the
northern and southern slices is at most 40 um wide.

The margins are whole sites and rows just over 40 um (40.32 um across and
41.58 um up), so the die is 40.32 + 901.92 + 764.64 + 901.92 + 40.32 =
2,649.12 um wide and 41.58 + 1,345.68 + 37.80 + 1,345.68 + 41.58 = 2,812.32 um
high. The channel between the northern and southern slices is 37.38 um once
the northern slices are moved onto the routing grid. The strips keep no rows. No macro pin faces them, the power grid
cannot feed rows that short from its straps, and the via stacks onto such rows
would take upright tracks from the strips, which every wire between a band and
the centre has to pass.

.. list-table::
   :header-rows: 1

   * - die edge
     - pins
     - count
   * - west
     - ingress (``in_*``), entering through the channel
     - 42
   * - east
     - drain (``out_*``), leaving through the channel
     - 66
   * - south, at the foot of the spine
     - APB, test, scan, MBIST, clocks and resets
     - 118

Power
-----

The slice routes signals on Metal1 to Metal5. Its grid uses Metal5
horizontally, crossing the banks' Metal4 supply pins, and TopMetal1 vertically,
and its supply pins are on TopMetal1. The top routes signals up to Metal5 and
uses TopMetal1 and TopMetal2 for power. TopMetal2 crosses the slices'
TopMetal1 pins, and TopMetal1 straps in the spine and the die margins carry
current between the north and south edges. Each rail has six taps on
TopMetal2, three on the north edge and three on the south edge, which are the
sources of the top's IR analysis. Every tap reaches from the die edge to its
own ring bar. The VDD bar is the outer one, so it is cut where each VSS tap
passes it, because TopMetal2 is the top metal and the chip can join a tap only
from outside the outline on that layer.

The static drop limit is 2% per rail at 1.25 times the sustained workload's
power, at the full insertion rate. Static drop is linear in current, which
gives 2% / 1.25 = 1.6% at the workload's own power. Because the drops of the two
levels add, the budget is shared as 1.0% at the top and 0.6% inside a slice.
Supply current density must stay under 70% of the DC limit in the technology
LEF.

TopMetal2 lines keep 5 um apart where one of them is wider than 5 um and they
run side by side for more than 50 um (the PDK's TM2.bR), in straps and rings
alike. Decap fills at least half of the free row area. A group of tied-off
spare gates and unscanned spare flops stands in every 150 um square of rows,
and their positions are handed over as the spare-cell map for metal-only
fixes. The gates and flops of a group must share its square. At the top a
group is therefore held on free sites of a row inside its square before the
other cells are legalized, since a square beside an inner FIFO macro can hold
a single row that the FIFO's read registers also fill.

Timing budgets
--------------

Timing is closed at the slow corner (1.08 V, 125 C) for setup and hold, and
at the fast corner (1.32 V, -40 C) for hold, with 5% on-chip variation early
and late on cells and nets. The SRAM views of the fast corner are
characterised at 1.32 V and -55 C, and are used there as they are. Setup uncertainty is 0.26 ns and hold uncertainty
0.05 ns on both clocks in every mode.

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - ingress (``in_*``), input and output delay
     - 3.5 ns
   * - drain (``out_*``), input and output delay
     - 4.3 ns
   * - APB (``apb_*``), input and output delay against ``pclk``
     - 9 ns
   * - port driver and load
     - ``sg13g2_buf_2``, 20 fF
   * - insertion delay within a slice
     - 2.7 ns
   * - insertion delay from the block's root
     - 5.1 ns
   * - clock skew within a slice
     - 0.6 ns
   * - clock skew across the block
     - 0.8 ns

The top's tree runs from ``clk`` on the south edge up the spine to the centre
and out to the four slice clock ports. The ``clk`` pin stands at the foot of
the western strip, because the drain macros block Metal2 to Metal4 on the
spine's centre line. The root buffer stands at the western end of the drain
band, 230 um above the pin, since the strips keep no rows. Repeaters follow at
the band, just above the inner drain macro, and at most every 300 um on the
line from there to the die centre, where one buffer feeds the top's tree and
another the four slice branches. The strips keep the full capacity of Metal2
and Metal4 in global routing, so the spine runs straight through them. Since a slice takes up to 2.7 ns of the
5.1 ns, about 2.4 ns remain for the top's part. Paths between ``clk`` and
``pclk`` are bounded by a maximum delay with hold ignored, never cut by clock
groups. The slice's own port budgets are derived from the top's paths and
set in the slice's constraints. Each timing exception carries its written
reason.

Release 1.1
-----------

Release 1.1 adds the MBIST outcome to ``STATUS`` (change 1). It is made the
way a late fix to a taped-out block is made: on release 1.0's routed and
filled top, with the spare cells, on Metal2 to Metal5 and Via1 to Via4 only.
``hash_slice`` does not change. The RTL in ``rtl/`` is release 1.1. Release
1.0's RTL is recovered from the committed patch of the change
(``eco/change1.patch``), applied in reverse to a copy, and the top's flow lays
it out exactly as release 1.0 was laid out. That layout is the start of the
change.

The change starts from a copy of that database whose slice master carries
the gate and diffusion areas of the slice's antenna view
(``flow/fail_merger/slice_antenna.py``). Release 1.0 was laid out with the
plain abstract, so its own antenna check did not see the nets into the
slices. With the figures in place, the change's check and sign-off's see
them. The change stage (``flow/fail_merger/change1.tcl``) then finds
everything it uses by query and stops when the netlist has another shape
than it expects:

#. The nets that the new logic reads: the outputs of ``mbist_done``,
   ``mbist_fail`` and ``quiesce`` at the MBIST controller, and the three nets
   that release 1.0 uses to read ``STATUS`` bit 2 into the read data
   register. These are the address decode and the read condition, which
   meet the synchronised overflow in one AND-OR cell, and that cell's single
   input, under which the register holds its value.
#. The free spare groups, whose flops still have their clock pins on their
   tie net and whose gates have no output net. The two groups nearest the
   MBIST controller take the result pair, and the three nearest the read
   data register take the synchroniser, the age flops, the held fail and
   the read logic.
#. The gates are joined as below. Each input that is used leaves its tie
   net, and every other spare input stays tied.
#. Each new flop's clock pin joins a leaf of its own domain's tree, reached
   from the clock port through buffers only, so never behind a clock gate.
   Among the four leaves nearest the flops that keep the fanout of 8 after
   the join, the one with the lowest clock-pin slew at the typical corner is
   taken. The synchroniser's two flops and the first age flop share a leaf.
#. Each reset pin joins the nearest net of the synchronised reset's buffered
   tree (``crst_n`` on ``clk``, ``prst_n`` on ``pclk``) with room under the
   fanout of 8. The functional reset is never used, since MBIST exit asserts
   it.
#. The nets whose pins changed lose their wires, and the router routes them
   again incrementally on Metal2 to Metal5, as release 1.0's signals are
   routed. An antenna violation stops the stage, since a diode would be a
   change of the base layers.

.. list-table:: Logic of change 1 on spare cells
   :header-rows: 1
   :widths: 30 70

   * - net
     - function
   * - ``result_valid`` next
     - MUX2 (S ``mbist_done``: ``mbist_done``, else NOR2 of
       ``result_valid``'s Q_N and ``quiesce``)
   * - ``result_fail`` next
     - MUX2 (S ``mbist_done``: ``mbist_fail``, else NOR2 of ``result_fail``'s
       Q_N and ``quiesce``)
   * - ``mbist_fail_held`` next
     - MUX2 (S ``mbist_valid_age[0]``: itself, else ``result_fail``)
   * - read select
     - NOR2 (NAND2 of decode and read condition, hold condition)
   * - bit 3
     - NOR2 (INV of read select, NAND2 of synchroniser output and
       ``mbist_valid_age[2]``)
   * - bit 4
     - NOR2 (INV of bit 3, Q_N of ``mbist_fail_held``)
   * - read data bits 3 and 4 next
     - MUX2 (S bit: 1, else release 1.0's next state), an OR

The read data register loads ``STATUS`` in the cycle that the read select
marks, so ORing a bit into its next state under the select is the new
``STATUS`` read. Sign-off's ``equiv`` proves the changed netlist against
release 1.1's RTL synthesised as release 1.0's was, register by register.

The eight new flops are on no scan chain. Their D inputs cannot be observed
and their outputs cannot be set by scan, so the stuck-at faults on the pins
of the used spare cells are lost to scan test, apart from those that the
read data register, which stays on its chain, still observes. That is at
most 144 faults on the 72 connected pins of the 22 used cells, 0.07% of the
102,216 connected signal pins of the top's own cells, the slices not counted
(runs/fail_merger/14-change1.rst). The spares' pins were untestable before
the change too, since every input was tied.

Verification
------------

The reference model (``model/fail_map.py``) implements this specification at
the level of the interface. It takes the record stream and gives the drained
windows, the counters and the overflow, with the hashes of the interface and a
stash of 16 entries per slice. The self-checking top-level testbench
(``tb/fail_merger_tb.sv``) is written from the specification, compares each
word and register value with the model, and checks the outputs in each cycle
in which the interface defines them. Its runs are selected by ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - ``workload``
     - Sustained workload at one record per cycle with repeats, load rising to
       40%, then a marker. Gives the ingress rate, the window-end time and the
       activity for power analysis.
   * - ``slice_rate``
     - Every record to slice 0 with the FIFO kept full. Gives the slice rate.
   * - ``latency``
     - Single records on an idle block, then ``LATENCY`` is read. Then one
       record per clear, sent one cycle later each time across the release of
       the FIFO head. ``LATENCY`` must read 0 for a record taken while the head
       is held and at most the idle figure once a record is measured.
   * - ``windows``
     - Empty and one-record windows, back-to-back windows with unequal slice
       loads, new and recurring tags, ``out_ready`` back-pressure, records of
       one address at spacings from 1 to 6 cycles, a window with one slice
       full (1,024 entries), and the drain rate after a stall that filled the
       drain FIFO.
   * - ``overflow``
     - With the SEL rows steering addresses to each slice and the H rows all
       zero, then all ones, exactly 18 addresses fit in every slice and the
       next new one is dropped, and every stored address is hit again. Sparse
       H rows give long chains with every displaced key hit again. A built
       16-move chain whose parked victim can drain back shows the stash drain
       through the drop count. Also a marker right after a 16-move chain, and
       the latency of a lone record beside a stash entry that cannot move.
   * - ``apb``
     - Reset values, accesses and error responses of all registers, seed
       writes during traffic, a clear during a window's drain, and records
       sent during a clear, which are folded after it.
   * - ``mbist``
     - MBIST entered with records in both FIFOs and ``out_ready`` low, then
       traffic resumes with no phantom record. MBIST is entered again with a
       word waiting on ``out_*`` and records entering. The word must stay
       unchanged until edge 4, ``in_ready`` and ``out_valid`` must be low after
       it, and the block resumes with an empty map and window number 0. The bench's behavioural models
       of the two SRAM macros take a stuck bit switched on by
       ``+sram_fault_ns``, and each of the 12 memories is tested once with it,
       each time giving ``mbist_fail``. ``STATUS`` is read during and after
       each run for the exact outcome, after a passing and after a failing
       run, then after a clear, ``presetn`` alone, ``rst_n`` alone and both
       together at 100 ns, with a read in the first ``pclk`` cycle after each
       and back-to-back reads that check the edge at which bits 3 and 4
       change.
   * - ``race_fall_a``, ``race_fall_b``
     - ``mbist_en`` falls one cycle after ``mbist_done``. Each run aims
       ``mbist_done`` at one of twenty 1 ns bins of the ``pclk`` period, with
       a passing and a failing run in each bin and both read alignments
       (``_a``, ``_b``), and reads ``STATUS`` in every ``pclk`` cycle. Every
       read must be 0 in bits 3 and 4 or the run's whole outcome, at the
       edges that the interface gives. ``+sram_fault_stride`` makes every
       second run fail. These runs are extra benches, outside the release's
       bench check and gate-level simulation.
   * - ``race_reset_a``, ``race_reset_b``
     - The same sweep with ``rst_n`` asserted 1 ns after the ``clk`` edge that
       holds the outcome.
   * - ``race_pulse_a``, ``race_pulse_b``
     - The same sweep with ``rst_n`` asserted from 3 ns to 17 cycles after
       ``mbist_done``, so that the held outcome lasts from less than one to
       several ``pclk`` samples.
   * - ``ready_reset``, ``ready_mbist``
     - Forty falls of the core's ready flag, by ``rst_n`` (``ready_reset``) or
       by an MBIST entry that ``mbist_en`` ends at edge 10
       (``ready_mbist``), each aimed at one of twenty 1 ns bins of the
       ``pclk`` period at both read alignments, and the rise at the end of the
       initialisation after each. ``STATUS`` is read in every ``pclk`` cycle,
       and every read must give bit 1 exactly as the interface states, with
       either value only at the edge that a close edge moves. The rise follows
       a ``pclk`` edge of the seed copy's handshake by a nearly fixed number of
       ``clk`` cycles, so it meets only part of the bins (15 and 19 of the 40 in
       the two runs). Both run as extra benches, as the races do.
   * - ``mbist_reset``
     - ``rst_n`` asserted with ``mbist_en`` high at entry edges 2, 4, 6 and 8,
       2,500 cycles into March C-, and 100 cycles after ``mbist_done``.
       ``mbist_done`` and ``mbist_fail`` must be low with ``rst_n``, and the
       new run's ``mbist_done`` must rise exactly as long after the first
       ``clk`` edge at which ``rst_n`` is high as a first run's after its
       entry edge 1, plus two cycles. Then twice with ``mbist_en`` falling
       during the reset, after which
       ``mbist_done`` must stay low. ``STATUS`` is read in every ``pclk`` cycle
       and checked exactly in bits 1, 3 and 4, and traffic resumes with an
       empty map. Run with ``+sram_fault_ns=0 +sram_fault_stride=2`` as an
       extra bench.
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, during a counter read and a pending
       clear, an access in the first cycle after it, traffic resumed with the
       programmed seeds.
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic, during a seed write, a counter read
       and a pending clear that the core has taken. That clear runs to its
       end without an acknowledge, and records sent after it must be folded
       into an empty map under the reset seeds and counted from zero.
   * - ``reset_min``
     - Both resets at 100 ns, alone and together, from a random state and at
       every phase of a transfer between the clocks.
   * - ``blocks``
     - Aligned blocks of 1,024 addresses and row and column failures at 25%
       load with the reset seeds, with no drop.
   * - ``backlog``
     - One record per cycle across a window end at 40% load and on into the
       next window. Reports how long ``in_ready`` stays low.

The bench prints the following figures. Their measured values are kept in
the runs.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - limit
   * - ``FIGURE ingress_rate_permille``
     - records taken per 1,000 cycles within the window of ``workload``
     - at least 1,000
   * - ``FIGURE slice_rate_permille``
     - records taken per 1,000 cycles when every record targets one slice
     - at least 500
   * - ``FIGURE write_latency_cycles``
     - ``LATENCY`` after uncontended records
     - at most 12
   * - ``FIGURE window_end_cycles``
     - marker transfer to window-end word, ``out_ready`` high
     - ``1040 + 3N/4 + 100``

Mutation testing leaves these survivors, none of which any run has shown at
the ports:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no run catches it
   * - a slice's request inverted in the drain merger's round-robin grant
     - it changes which waiting slice is granted first, and the order of
       entry words is free. No window long enough to show a rate loss was
       found.
   * - the clear request to the core kept high while the acknowledge is high
     - the sequencer waits for the request to fall after its acknowledge in
       either case.
   * - a stash merge no longer holds off the start of a scan
     - the scan reads the stash entries later than the one cycle in which the
       merge is still pending. The ``overflow`` run sends a marker right behind
       a hit on every stashed address and sees no difference.
   * - the scan ends on its last push instead of the last beat's transfer
     - the last beat is already in the drain buffer, so the early return to
       taking records changes no word at the ports.
   * - the stash's valid bits lose their reset
     - every reset is followed by the initial clear, which empties the stash.
   * - a bank's read-data register loads in every cycle
     - the macro holds its read data until the next read, so the register
       loads the same value.

Six more one-line faults of the core's clear sequencer (``rtl/core_ctrl.sv``)
were run outside the mutant draw, each through the twelve bench runs. Two fail
runs: the hold left low at the start of a clear, and the dropped-request flag
never cleared. Four pass every run. By the reasons below, the first two of
them change no output, and the other two need a case that no run has yet:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - why no run catches it
   * - the dropped-request flag resets to 1
     - every path to the end of a clear passes the idle state, which clears
       the flag.
   * - the ingress hold resets to 0
     - the ingress FIFO takes no record until the core is ready, and the hold
       falls in the same cycle as the ready flag rises, so nothing waits
       behind it.
   * - a clear that ``presetn`` withdraws ends with an acknowledge (two
       faults: the flag never set, or the end ignoring it)
     - the acknowledge is seen only when a new request is already waiting, and
       then takes that request as done. No run writes ``CTRL`` again while a
       withdrawn clear still runs, so none sees the new clear lost, for example
       through seeds written before it that never become active.

Sign-off is the ``signoff`` command, run for ``hash_slice`` and for
``fail_merger`` on their final layouts. The project's own scripts cover a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy, the
floorplan and scan targets, and each target above that the command does not
measure.

The kit's density rules are global over a die, and TopMetal2 belongs to the
top, so a slice alone can never meet the TopMetal2 density rule. The slice's
sign-off therefore runs without the density deck. Density is judged by the
top's DRC, whose density deck reads the whole merged GDS, the slices' own fill
included. Each slice is filled on Metal1 to TopMetal1 inside the extent of its
drawn layout, and the top fills its own area on every layer.
