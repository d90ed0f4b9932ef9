Fail-signature merger interface
===============================

The fail-signature merger (``fail_merger``) takes fail records from the compare
units on a 40-bit valid/ready stream, folds them into a fail map held in four
hash slices, and at the end of each test window sends the map's entries on a
64-bit valid/ready stream. Control, seeds and counters are reached over APB on
their own clock. This document gives what is seen at the ports and registers.
The internal plan is in the specification.

Ports
-----

.. list-table:: Top-level ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a record is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the record is taken in this cycle if ``in_valid`` is high
   * - ``in_data``
     - in
     - 40
     - ``clk``
     - fail record
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a drain word is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the word is taken in this cycle if ``out_valid`` is high
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - drain word
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB4 transfer control
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle where ``apb_ready`` is high
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - transfer error, valid with ``apb_ready``
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; holds both resets inactive
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 14
     - ``clk``, ``pclk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 14
     - ``clk``, ``pclk``
     - scan chain outputs
   * - ``mbist_en``
     - in
     - 1
     - async
     - memory BIST request
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST finished
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - BIST found a fault, valid while ``mbist_done`` is high. ``STATUS``
       keeps the outcome after both pins fall.

Chains 0 to 7 run through the slices (slice ``s`` holds chains ``2s`` and
``2s+1``). Chains 8 to 12 hold the top's ``clk`` registers and chain 13 its
``pclk`` registers. The two reset synchronisers are reset straight from
``rst_n`` and ``presetn``, so both must be held high while chains shift. All
inputs other than clocks and resets are sampled on the rising edge of their
clock.

Streams
-------

Both streams follow the usual valid/ready rules. A transfer happens in a cycle
where valid and ready are both high. A source that raises valid keeps it high,
with its data unchanged, until the transfer. Ready may rise and fall freely and
is never a function of valid in the same cycle.

The record on ``in_data`` is:

.. list-table:: Fail record
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - DRAM address
   * - 35:32
     - step index
   * - 36
     - window end
   * - 39:37
     - reserved, ignored

A record with the window-end bit set is a marker. Its address and step are
ignored. Every other record is a fail record.

The drain word on ``out_data`` is either an entry word or a window-end word.

.. list-table:: Drain word
   :header-rows: 1

   * - bits
     - entry word
     - window-end word
   * - 31:0
     - address
     - number of entry words in the window
   * - 47:32
     - step mask (bit ``s`` set if the address failed at step ``s``)
     - window number, modulo 65,536
   * - 55:48
     - fail count, saturating at 255
     - 0
   * - 56
     - 1 if new in this window, 0 if recurring
     - 0
   * - 61:57
     - 0
     - 0
   * - 62
     - 0
     - 1
   * - 63
     - 1
     - 0

The window number counts window-end words since the last clear or core reset,
starting at 0.

Fail map
--------

The fail map holds one entry for each address that has failed since the last
clear. A fail record for an address that is not in the map adds an entry with
count 1, the step's bit set in the mask, and the new tag set. A fail record for
an address already in the map adds 1 to its count (the count stays at 255 once
it gets there) and sets the step's bit in its mask. Records of one address are
folded in the order in which they were taken, whatever their spacing, so
back-to-back records of one address give one entry whose count is the number of
records.

A marker closes the window. All fail records taken before the marker are folded
before the window's entries are sent, and no record taken after it is seen in
that window. Every entry of the map is then sent once as an entry word. Its
new bit is set if the entry was added during the closing window, and clear if
it was added in an earlier one. The order of entry words within a window is
free. The window ends with exactly one window-end word, after the last entry
word of the window, so an empty window gives the window-end word alone. The
entries stay in the map, with their new bit cleared, until the next clear.

Records taken after a marker wait until every slice has finished sending the
window, so ``in_ready`` can fall for some time after a marker once the ingress
buffering (512 records in the FIFO and 32 in each slice queue) is full. When
the marker is taken with no record waiting ahead of it in the FIFO or the
queues, and ``out_ready`` is held high, the window-end word leaves within
``1040 + 3N/4 + 100`` cycles of the marker's transfer on ``in_*``, where ``N``
is the number of entries in the map. Records waiting ahead of the marker add
the time they take to be folded.

Overflow
--------

Each slice holds 1,024 bank slots and a stash of 16 entries (the slice's
``STASH_DEPTH``). An address can stand only in one of its two bank slots or in
the stash. A fail record for a new address whose two slots are occupied starts
a displacement only when a stash entry is free, and that entry is reserved for
the displacement's last victim. With no free stash entry the record is
dropped. A dropped record changes no entry. It sets the overflow bit in
``STATUS`` and adds 1 to ``DROPS``. No stored entry is ever lost to make room.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ingress rate, records spread by the hash, map below 40% full,
       within a window that starts with the FIFO and queues not full
     - one record per cycle (``in_ready`` stays high)
   * - rate of one slice, every record to that slice
     - one record every two cycles
   * - acceptance on ``in_*`` to the bank write, idle block
     - 12 cycles at most
   * - marker to window-end word, ``out_ready`` high, nothing waiting ahead
       of the marker
     - ``1040 + 3N/4 + 100`` cycles at most

When words wait in the drain FIFO and ``out_ready`` is high, ``out_valid``
stays high and one word leaves per cycle, except that after a stall with more
than two words waiting ``out_valid`` can be low in one cycle, the third or the
fourth in which ``out_ready`` is high again.

The longest acceptance-to-write time seen since the last clear is kept in the
``LATENCY`` register. A record is measured only if it is taken in a cycle in
which the FIFO, the queues and all slices are empty and the FIFO head is not
held. The head is held during the initialisation and during a clear, from the
start of its wait for the current work until eight cycles after its bank clear
has finished. A record taken while the head is held is folded as usual but is
not measured, because its wait for the release is no part of the pipeline's
latency. A record taken in the first cycle after the release, with the block
empty, is measured.

Registers
---------

All registers are 32 bits wide. Addresses not listed, and writes to read-only
registers, complete with ``apb_slverr`` high and change nothing. Registers held
on ``pclk`` complete with no wait state. Registers held on ``clk`` are read
through a request and acknowledge handshake and complete after wait states
(typically 6 to 9 wait states). A read of a ``clk`` register while the core
is in reset, in MBIST or initialising completes with ``apb_slverr`` high and
``apb_rdata`` zero.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - content
   * - 0x000
     - ``CTRL``
     - RW
     - ``pclk``
     - bit 0 ``CLEAR``: writing 1 requests a clear. Reads 1 until the clear has
       finished. Writing 0 does nothing. Bits 31:1 read 0.
   * - 0x004
     - ``STATUS``
     - RO
     - ``pclk``
     - bit 0 clear pending, bit 1 core not ready (in reset, in MBIST or
       initialising), bit 2 overflow (sticky since the last clear), bit 3
       ``MBIST_DONE`` (the last MBIST run has completed, cleared at edge 4 of
       the next run's entry and by a core reset),
       bit 4 ``MBIST_FAIL`` (that run found a fault, 0 while bit 3 is 0).
       Bits 5 to 31 read 0.
   * - 0x008
     - ``DROPS``
     - RO
     - ``clk``
     - fail records dropped since the last clear
   * - 0x00C
     - ``RECORDS``
     - RO
     - ``clk``
     - fail records passed from the ingress FIFO to the slices since the last
       clear (markers not counted)
   * - 0x010
     - ``WINDOWS``
     - RO
     - ``clk``
     - window-end words since the last clear, each counted when it is
       written into the drain FIFO, before it leaves on ``out_*``
   * - 0x014
     - ``OCCUPANCY``
     - RO
     - ``clk``
     - entries in the map
   * - 0x018
     - ``LATENCY``
     - RO
     - ``clk``
     - longest acceptance-to-write time in cycles, see Performance
   * - 0x100, 0x104
     - ``SEED_SEL0``, ``SEED_SEL1``
     - RW
     - ``pclk``
     - slice-select seed rows
   * - 0x140 to 0x160
     - ``SEED_H0_0`` to ``SEED_H0_8``
     - RW
     - ``pclk``
     - bank-0 hash seed rows, at ``0x140 + 4i``
   * - 0x180 to 0x1A0
     - ``SEED_H1_0`` to ``SEED_H1_8``
     - RW
     - ``pclk``
     - bank-1 hash seed rows, at ``0x180 + 4i``

The counters saturate at their all-ones value and are cleared by a clear and by
a core reset. The overflow bit is cleared likewise.

``STATUS`` bit 1 is the inverse of the core's ready flag, taken through a
two-flop synchroniser on ``pclk``. At the end of each initialisation, after a
core reset or an MBIST run, the flag rises one ``clk`` cycle before
``in_ready``. Counting as edge 1 the first rising edge of ``pclk`` after the
``clk`` edge that precedes the rise of ``in_ready``, bit 1 reads 0 from edge 2,
or from edge 3 when that ``clk`` edge falls close to edge 1. Here and below, a
change is close to an edge when it falls within the setup and hold window of
the synchroniser's first flop, where either that edge or the next may be the
one that takes it. A read whose setup phase ends at edge 2 or earlier returns 1
in bit 1, and every read whose setup phase ends at edge 4 or later returns 0.
Bit 1 therefore reads 0 only once ``in_ready`` is high, and it changes at the
first or the second rising edge of ``pclk`` after the ``clk`` edge at which
``in_ready`` rises. When bit 1 returns to 1 is given in Resets and MBIST.

Seeds and hashes
----------------

Let ``par(x)`` be the XOR of the bits of ``x``, and ``a`` the address. The
slice is ``{par(a & SEL1), par(a & SEL0)}``. Within the slice, with
``p0[i] = par(a & H0_i)`` and ``p1[i] = par(a & H1_i)`` for ``i`` from 0 to 8,
the bank indices are::

   h0[i] = p0[i] ^ (p1[i] & p1[(i+1) mod 9])
   h1[i] = p1[i] ^ (p0[i] & p0[(i+1) mod 9])

The AND terms keep an aligned block of addresses, on which one row set is
rank-deficient, from folding onto too few slots.

The seed registers are shadows. A write changes only the shadow. The active
seeds in the distributor and the slices are loaded from the shadows at the
start of every clear and during the initialisation after every core reset and
every MBIST run. A seed write while a load is under way waits (``apb_ready``
low) until the load has finished. The reset values of the shadows have full
rank and are:

.. list-table:: Seed reset values
   :header-rows: 1

   * - row
     - SEL
     - H0
     - H1
   * - 0
     - 0x90A1542F
     - 0xBB10BDDB
     - 0xD4F039D9
   * - 1
     - 0x0E055E71
     - 0xCB89125F
     - 0xF8139AD8
   * - 2
     -
     - 0xD6B372F9
     - 0xFF815DC7
   * - 3
     -
     - 0xBEC9C794
     - 0x65210432
   * - 4
     -
     - 0xB9B61980
     - 0x7C1E4130
   * - 5
     -
     - 0xBA38C7CA
     - 0x8F2F04B6
   * - 6
     -
     - 0xFA9B7EC3
     - 0x29B72F90
   * - 7
     -
     - 0x29ABCA8C
     - 0x12E9DF3C
   * - 8
     -
     - 0xC66436CA
     - 0xA851525E

On each of the 23 windows of ten adjacent address bits the 20 rows have rank
10 and the two ``SEL`` rows rank 2, so the addresses of an aligned block of up
to 1,024 addresses have distinct parities and split evenly over the four
slices, 256 to each.

Clear
-----

Writing 1 to ``CTRL.CLEAR`` requests a clear. The clear waits for the current
work to finish: records already in the slice queues are folded, and a window
that is being sent is sent in full. The clear waits until that window's
window-end word is in the drain FIFO, and the window's words leave on
``out_*`` as usual, also after the clear has finished. Records still in
the ingress FIFO wait and are folded after the clear, and the FIFO keeps
taking records while it has room. The clear then loads the
seeds, empties every bank and stash (512 cycles), and sets the counters, the
overflow bit and the window number to zero. ``CTRL.CLEAR`` reads 0 again once
the slices take records. A clear discards the entries of an open window, so
software writes it after a window-end word to keep them. A second request
while one is pending is merged with it. A write of 1 to ``CLEAR`` while
``STATUS`` bit 1 reads 1 is ignored and ``CTRL`` reads 0, so seeds written
after the initialisation has copied them take effect at the next clear.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. Each must be held low for at least 100 ns,
which covers two cycles of the other domain's synchroniser and the handshakes
between the domains. With ``test_mode`` high both resets are held inactive.

``rst_n`` alone clears the core: the FIFOs, queues, slices, counters, window
number and ``LATENCY``. ``in_ready`` and ``out_valid`` are low during the reset
and until the initialisation after it (seed load and 512-cycle bank clear) has
finished. Words in the drain FIFO are lost. The shadow seeds are kept and are
loaded into the core during the initialisation, so traffic resumes with the
programmed seeds. A clear request that was pending is taken as done. A pending
read of a ``clk`` register completes with ``apb_slverr``.

``in_ready`` falls as ``rst_n`` is asserted, and ``STATUS`` bit 1 reads 1 from
the second rising edge of ``pclk`` after the assertion, or from the third when
the assertion falls close to an edge. A read whose setup phase ends at the
second edge or earlier returns bit 1 as it was before the reset, and every read
whose setup phase ends at the fourth edge or later returns 1. Bit 1 stays 1
until the initialisation after the reset has finished (see Registers).

``presetn`` alone returns the shadow seeds and ``CTRL`` to their reset values
and ends any handshake with the core. The active seeds, the map and the
counters are kept. ``apb_ready`` is low during the reset and until edge 6,
counting as edge 1 the first rising edge of ``pclk`` at which ``presetn`` is
high, so the first transfer completes at edge 7 at the earliest (one edge
later when ``presetn`` rises close to edge 1). If the core was loading seeds,
it loads them again after the reset, so it never keeps a mixture of old and
reset seeds. A clear whose ``CTRL`` write is followed by ``presetn`` within
about one ``pclk`` cycle and three ``clk`` cycles may be withdrawn. A clear
that the core has taken runs to its end, also when it still waits for a
window, and loads the shadow seeds as they are then, their reset values.
``CTRL`` reads 0 after ``presetn`` in both cases.

The MBIST outcome in ``STATUS`` bits 3 and 4 is held in the ``clk`` domain, so
``rst_n`` clears it and ``presetn`` does not. ``rst_n`` clears both bits at the
second rising edge of ``pclk`` after it is asserted, or the third when the
assertion falls close to an edge. A read in the first ``pclk`` cycle after
``rst_n`` rises again therefore returns 0 in both bits. ``presetn`` clears the
bits only while it is low. Counting as edge 1 the first rising edge of ``pclk``
at which ``presetn`` is high, the bits show the held outcome again from edge 7.
A transfer that starts at once after ``presetn`` waits for ``apb_ready`` and
returns 0 in both bits, and every transfer whose setup phase ends at edge 8 or
later returns the outcome. When both resets are asserted together, both bits
read 0 after them.

MBIST
-----

Raising ``mbist_en`` acts on the functional logic as a core reset does, a few
cycles later. ``mbist_en`` passes a two-flop synchroniser. The table counts as
edge 1 the first rising edge of ``clk`` at which ``mbist_en`` is high. An
``mbist_en`` that changes close to an edge may be seen one edge later, which
delays every step by one cycle.

.. list-table:: MBIST entry
   :header-rows: 1

   * - edge
     - event
   * - 1 to 4
     - both streams work as usual. A word waiting on ``out_data`` stays
       unchanged, and a transfer on ``in_*`` or ``out_*`` at these edges
       carries a whole record or word.
   * - 4
     - ``in_ready`` and ``out_valid`` fall just after this edge and stay low,
       so no transfer happens at a later edge
   * - 5
     - the functional logic is reset. Records taken up to edge 4 and words
       not taken by then are lost.
   * - 7
     - the memories' BIST enable rises
   * - 9
     - March C- starts
   * - 5,133
     - ``mbist_done`` rises just after this edge, with ``mbist_fail`` valid

``STATUS`` bit 1 reads 1 from the second rising edge of ``pclk`` after
``clk`` edge 5, or from the third when edge 5 falls close to a ``pclk`` edge.
A read whose setup phase ends at the second edge or earlier returns 0 in bit 1
if the core was ready, and every read whose setup phase ends at the fourth
edge or later returns 1. Because ``in_ready`` falls one cycle earlier, bit 1
changes at the second or the third rising edge of ``pclk`` after ``in_ready``
falls.

The memories' functional enables are held low from at least one cycle before
their BIST enable rises until one cycle after it falls. March C- runs on all 12 SRAMs in parallel.
``mbist_done`` rises when it has finished, with ``mbist_fail`` high if any
read differed from its expected value. Both fall just after the fourth rising
edge of ``clk`` at which ``mbist_en`` is low, or the fifth when it falls close
to an edge. The FIFOs, queues, stashes and counters are then reset and
the initialisation runs as after a core reset, with ``in_ready`` and
``out_valid`` low until it has finished. The map is empty and the window
number starts again at 0. The banks' contents after MBIST are never used.

The outcome of the last run stays readable in ``STATUS``: bit 3
``MBIST_DONE`` and bit 4 ``MBIST_FAIL``. The controller takes it from
``mbist_done`` and ``mbist_fail`` in the first ``clk`` cycle in which
``mbist_done`` is high, and keeps it after ``mbist_en`` falls and through the
reset that ends MBIST. ``mbist_en`` may therefore fall at any time after
``mbist_done`` has been seen high, even in the same cycle. A run that
``mbist_en`` ends before ``mbist_done`` rises leaves both bits 0. Edge 4 of
the next run's entry clears the outcome, and a core reset clears it (see
Resets).

An ``mbist_en`` raised again within three cycles of its fall waits for the
exit to finish, so the entry table and the clear of the outcome come up to
three edges late: 3, 2 and 1 edges after a low of 1, 2 and 3 cycles. After a
low of four cycles or more they are on time.

.. list-table:: MBIST outcome in ``STATUS``
   :header-rows: 1

   * - event
     - bits 3 and 4
   * - ``mbist_done`` rises at a ``clk`` edge
     - the outcome is held at the next ``clk`` edge. Counting as ``pclk``
       edge 1 the first rising edge of ``pclk`` after that ``clk`` edge,
       the bits show the outcome from edge 5, or from edge 6 when the held
       outcome changes close to edge 1. A read whose setup phase ends at
       edge 5 or earlier returns 0 in both bits, including a read in the
       cycle in which ``mbist_done`` rises.
   * - ``mbist_en`` falls, MBIST exit
     - unchanged
   * - next run, edge 4 of the entry
     - both 0 at the second ``pclk`` edge after the ``clk`` edge, or the
       third
   * - ``rst_n`` or ``presetn``
     - see Resets

A read returns either 0 in both bits or the run's whole outcome, never bit 3
without the bit 4 of the same run. This holds also when ``rst_n`` or the next
run clears the outcome within a few cycles of ``mbist_done``, since the
``pclk`` side shows the outcome only after it has seen it stable on four
consecutive ``pclk`` edges.

A core reset ends a run at once. As ``rst_n`` is asserted, ``mbist_done``,
``mbist_fail`` and the memories' BIST enable fall, and ``STATUS`` bits 3 and 4
are cleared as stated in Resets, also when ``mbist_done`` has already risen.
The controller samples ``mbist_en`` again from the third rising edge of ``clk``
at which ``rst_n`` is high, or from the fourth when ``rst_n`` rises close to an
edge. If ``mbist_en`` is still high, the run starts again from the beginning,
with that edge as edge 1 of the MBIST entry. ``mbist_done`` then rises after a
whole March C- run, as many cycles after edge 1 as in a run that ``mbist_en``
starts (just after edge 5,133), and ``STATUS`` shows the outcome of the new
run. ``in_ready`` and
``out_valid`` stay low from the assertion of ``rst_n`` until the initialisation
after ``mbist_en`` falls has finished. Bit 1, once set by the entry or by
``rst_n``, reads 1 until then.

If ``mbist_en`` falls while ``rst_n`` is low, no run starts after the reset.
The block initialises as after a core reset alone, ``mbist_done`` stays low,
and bits 3 and 4 read 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fail records of one address in adjacent cycles
     - folded into one entry, count and mask as for records far apart
   * - a record that reads a slot whose write is still pending
     - it sees the pending write's data
   * - a displacement that moves a victim into a slot being written
     - no entry is lost or repeated
   * - a seed write during traffic
     - changes the shadow only, no effect until the next clear
   * - a clear during traffic or during a window's drain
     - waits until queued records are folded and the window is sent
   * - a marker during a drain
     - waits in its queue, and its window starts after the drain
   * - a marker during an initialisation
     - waits, and gives a window of the records after the initialisation
   * - a marker with no records since the last one
     - every entry of the map again, new bits clear, then the window-end word
   * - ``mbist_en`` during traffic
     - records taken up to edge 4 of the MBIST entry, and words not taken by
       then, are discarded, see MBIST
   * - ``rst_n`` during MBIST, ``mbist_en`` high
     - the run is cut off and starts again from its entry after the reset,
       see MBIST
   * - ``mbist_en`` falling while ``rst_n`` is low
     - no run, the block initialises as after a core reset
   * - a full slice
     - the new address is dropped, see Overflow

Slice interface
---------------

``hash_slice`` is hardened once and placed four times. Its ports are:

.. list-table:: Slice ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and reset already synchronised at the top
   * - ``rec_valid``, ``rec_ready``
     - in, out
     - 1
     - record handshake
   * - ``rec_addr``, ``rec_step``, ``rec_end``
     - in
     - 32, 4, 1
     - record fields (``rec_end`` marks a marker)
   * - ``drn_valid``, ``drn_ready``
     - out, in
     - 1
     - drain handshake
   * - ``drn_data``
     - out
     - 64
     - entry word as on ``out_data``; bit 63 clear on a ``drn_last`` beat that
       carries no entry
   * - ``drn_last``
     - out
     - 1
     - last beat of the slice's window
   * - ``cfg_seed_we``
     - in
     - 1
     - load one seed row
   * - ``cfg_seed_sel``
     - in
     - 5
     - row: 0 to 8 for H0, 9 to 17 for H1
   * - ``cfg_seed_data``
     - in
     - 32
     - row value
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle pulse: empty the banks and the stash
   * - ``sta_occupancy``
     - out
     - 11
     - entries in the slice
   * - ``sta_overflow``
     - out
     - 1
     - sticky drop flag, cleared by ``cfg_clear``
   * - ``sta_drop``
     - out
     - 1
     - one-cycle pulse for each dropped record
   * - ``sta_retire``
     - out
     - 1
     - one-cycle pulse when a record's bank or stash write is issued, or it is
       dropped
   * - ``sta_busy``
     - out
     - 1
     - the slice holds a record, runs a displacement, holds stash entries
       that it has not yet tried to move back into the banks, scans or
       clears. It can already be low in the cycle in which ``sta_retire``
       pulses for the last record that the slice holds.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the slice's two chains
   * - ``bist_hold``
     - in
     - 1
     - holds the functional logic idle and resets its queue, stash and
       engine state; rises at least one cycle before ``bist_en`` and falls at
       least one cycle after it
   * - ``bist_en``
     - in
     - 1
     - drives the banks' BIST enable
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1
     - BIST memory, write and read enables
   * - ``bist_addr``
     - in
     - 9
     - BIST address
   * - ``bist_data``
     - in
     - 1
     - BIST data bit, written to every bit, and the expected value of a read
   * - ``bist_fail``
     - out
     - 1
     - sticky: a BIST read of either bank differed; cleared on the first
       edge at which ``bist_hold`` is low

After a reset, and from the first edge at which ``bist_hold`` is high until it
falls, the slice holds ``rec_ready`` and ``drn_valid`` low and waits for ``cfg_clear``. It raises ``rec_ready`` once the
512-cycle bank clear has finished. The seed rows taken on ``cfg_seed_we`` are
used from the next record on. A slice that takes a marker sends its window
(every valid entry of both banks and the stash, the last beat with
``drn_last``) and takes no record until that beat's transfer.
