Fail-signature merger integration notes
=======================================

The fail-signature merger (``fail_merger``) is delivered as one hard block in
IHP SG13G2 for the chip to place. It holds four placed copies of the hardened
hash slice (``hash_slice``) around a central spine with the four FIFO SRAMs
and the top's own logic. The block runs on ``clk`` at 115 MHz and on ``pclk``
at 50 MHz, asynchronous to each other, and draws its supply from twelve
TopMetal2 taps. What is seen at its ports and registers is given in the
*Fail-signature merger interface*, and its implementation in the
*Fail-signature merger specification*.

Each table of figures names the runs that made it and the commit of their
flow. The tables are generated from the results of those runs, so they are
renewed together after a later run.

Outline and pins
----------------

The block is a rectangle with its origin at the south-west corner. The slice
outline is given as well, because the slice's views are handed over with the
block's.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The records enter on the west edge and the drain words leave on the east
edge, both at the height of the channel between the northern and southern
slices. APB, test, clocks and resets stand on the south edge at the foot of
the spine. The north edge has no signal pin. Positions in the pin table are
the centres of the pin shapes, measured along the edge from the die's
south-west corner (x on the south edge, y on the west and east edges). Pins
on the west and east edges are on Metal3 and those on the south edge on
Metal2, each on a routing track of its layer.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

.. include:: integration_tables.rst
   :start-after: .. begin edges
   :end-before: .. end edges

The supply pins are given under Power.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

Both levels route signals on Metal2 to Metal5. Metal1 carries the cells' own
pins and the row rails. The slice's grid uses Metal5 and TopMetal1, and the
top's grid uses TopMetal1 and TopMetal2, whose stripes cross the slices. The
LEF abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline. TopMetal2 is the kit's top metal, so no chip wire can pass over the
block and the chip routes around it.

The block needs no halo of its own. Inside its outline it keeps a margin
without rows, 40.32 um at the west and east edges and 41.58 um at the north
and south edges, which holds its supply ring. The chip keeps its own cells off
the outline and leaves room in front of each pin group, whose pins stand on
adjacent tracks. Where a chip TopMetal2 line wider than 5 um runs beside the
block's north or south ring bars for more than 50 um, it must stay 5 um from
them (the kit's TM2.bR). The bars lie 7.58 um or more inside the outline, so a
line outside the outline always meets that rule.

The GDS of both levels is filled, the slice on Metal1 to TopMetal1 and the top
on Activ and every metal up to TopMetal2, up to the outline. The chip's own
fill keeps off the outline.

Clocks
------

``clk`` and ``pclk`` enter on the south edge on Metal2. ``clk`` stands at the
foot of the western strip beside the drain FIFO, from where the block's tree
runs up the spine to the centre and out to the four slices. ``pclk`` stands on
the spine's centre line and feeds the APB register file.

.. include:: integration_tables.rst
   :start-after: .. begin clock_pins
   :end-before: .. end clock_pins

The arrival of the rising edge at every register clock pin is measured over
both levels at once, on the routed netlists with their extracted parasitics
and the sign-off constraints of the functional mode. The figures carry the 5%
late derate of those constraints, as the project's clock-tree check counts
them. The SRAM clock pins are those of the four FIFO macros (both ports) and
of the eight banks in the slices.

.. include:: integration_tables.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

The specification holds the insertion delay from ``clk`` to 5.1 ns and the
skew to 0.8 ns over the block, and to 2.7 ns and 0.6 ns within a slice, behind
its clock port.

.. include:: integration_tables.rst
   :start-after: .. begin slice_clocks
   :end-before: .. end slice_clocks

Balancing the chip's tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The compare units and the pattern generator sample the same ``clk`` as the
block. The port budgets of the *Fail-signature merger specification*, section
"Timing budgets" (3.5 ns on ``in_*``, 4.3 ns on ``out_*``), count from the
mean clock arrival at the block's port registers, which the table below gives
for each corner. The chip's tree must therefore reach the block's ``clk`` pin
earlier than the registers that drive and take the two streams, by that mean
arrival. Any difference left by the chip's tree at a corner, and the
deviation of single port registers from the mean, is spent from the port
budgets. The same holds for ``pclk`` and the APB master against the 9 ns
budget.

.. include:: integration_tables.rst
   :start-after: .. begin port_registers
   :end-before: .. end port_registers

Note that the mean arrival differs widely between the corners. A chip tree
built from the kit's cells follows the same trend, but the match is to be
checked at both corners. The block's timing models carry the
built trees, so a chip-level timing run that reads them propagates the chip's
clock to the block's pins and sees the difference directly.

Paths between ``clk`` and ``pclk`` are closed inside the block. The chip
needs no relation between the two clocks.

Resets, start-up and test
-------------------------

.. list-table:: Resets
   :header-rows: 1

   * - port
     - domain
     - asserted
     - released
     - minimum length
   * - ``rst_n``
     - ``clk``
     - asynchronously, active low
     - through a two-flop synchroniser on ``clk``
     - 100 ns, with both clocks running
   * - ``presetn``
     - ``pclk``
     - asynchronously, active low
     - through a two-flop synchroniser on ``pclk``
     - 100 ns, with both clocks running

The 100 ns let the other domain see the reset through its own synchroniser and
return the handshake between the domains to idle before the release, so both
clocks must run while either reset is low. With ``test_mode`` high both resets
are held inactive. What a reset of one domain alone does is given in the
*Fail-signature merger interface*, section "Resets".

After power-up the block is started as follows.

#. Hold ``test_mode``, ``scan_en`` and ``mbist_en`` low, and ``rst_n`` and
   ``presetn`` low.
#. Start ``clk`` and ``pclk``. Keep both resets low for at least 100 ns after
   both clocks run.
#. Release ``presetn``. ``apb_ready`` is low during the reset and until
   edge 6, counting as edge 1 the first rising edge of ``pclk`` at which
   ``presetn`` is high, so the first transfer completes at edge 7 at the
   earliest (one edge later when ``presetn`` rises close to edge 1).
#. Write the seed registers over APB if other seeds than the reset values are
   wanted. They are shadows, which the core loads during its initialisation.
#. Release ``rst_n``. The block loads the seeds and clears its banks, which
   takes about 540 ``clk`` cycles. ``in_ready`` and ``out_valid`` stay low
   until then, and ``STATUS`` bit 1 reads 1.

Both resets may also be released together. Seeds written later take effect at
the next clear.

MBIST
~~~~~

MBIST runs March C- on all 12 SRAMs in parallel at the functional clock rate.
It needs ``rst_n`` high, ``clk`` running at up to 115 MHz, and ``test_mode``
and ``scan_en`` low. ``mbist_en`` is asynchronous and passes a two-flop
synchroniser, so each step below may come one edge later.

.. list-table:: MBIST entry and run
   :header-rows: 1
   :widths: 20 80

   * - ``clk`` edge
     - event
   * - 1
     - the first edge at which ``mbist_en`` is high
   * - 4
     - ``in_ready`` and ``out_valid`` fall after this edge. Transfers up to
       this edge complete as usual.
   * - 5
     - the functional logic is reset. Records and words still inside the
       block are lost.
   * - 7
     - the SRAMs' BIST enable rises
   * - 9
     - March C- starts, 10 operations on each of 512 addresses, 5,120 cycles
       (about 45 us at 115 MHz)
   * - end
     - ``mbist_done`` rises just after edge 5,133, with ``mbist_fail``
       valid, also in a run that a core reset restarts

``mbist_fail`` high with ``mbist_done`` means that at least one read of at
least one SRAM differed from its expected value. From release 1.1 the outcome
of the last run also stays readable in ``STATUS`` (bits 3 and 4) after
``mbist_en`` falls, so software can read it after a test controller has ended
the run. The bits show it about 110 ns after ``mbist_done`` rises and keep
it until the next run or a core reset. The ports give no indication
of which memory failed. Both outputs belong to the ``clk`` domain. They fall
with the BIST enable just after the fourth rising edge of ``clk`` at which
``mbist_en`` is low, or the fifth when it falls close to an edge, and the
block then runs its initialisation as after a core reset,
with ``in_ready`` and ``out_valid`` low until it has finished. The map is then
empty and the window number starts again at 0.

Scan
~~~~

Scan uses mux-D flops on 14 chains, each within one clock domain. Chains 0 to
7 pass through the slices, chains 8 to 12 hold the top's ``clk`` flops and
chain 13 its ``pclk`` flops. The order of the flops along each chain is in the
scan chain lists of the hand-off. Spare flops are on no chain.

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

.. list-table:: Scan shift settings
   :header-rows: 1

   * - port
     - value in shift
   * - ``test_mode``
     - 1
   * - ``scan_en``
     - 1
   * - ``mbist_en``
     - 0
   * - ``rst_n``, ``presetn``
     - 1, because the reset synchronisers are reset straight from these ports
   * - ``clk``, ``pclk``
     - 25 MHz (40 ns) each

The tester side of ``scan_in`` and ``scan_out`` gets 40% of the period of the
chain's clock, 16 ns at 25 MHz. ``scan_en`` also opens every clock gate, so
the gated registers shift. Of the scan settings, the block is constrained for
shift alone. A capture cycle with ``scan_en`` low and ``test_mode`` high is
not one of its timed modes.

Power
-----

The top's grid has a ring in the die margin, 12 um wide with 6 um between
the rails, on TopMetal2 along the north and south edges and on TopMetal1 along
the west and east edges. VDD is the outer rail and VSS the inner one.
TopMetal2 stripes 10 um wide at a 60 um pitch cross the whole die, slices
included, and drop vias onto the slices' TopMetal1 supply pins. TopMetal1
straps 10 um wide at a 30 um pitch cover the spine and carry current between
the north and south bars. The FIFO macros are joined through Metal5 stripes
over their Metal4 supply pins, and the rows through their Metal1 rails.

Each rail has six taps on TopMetal2, three at the north edge and three at the
south edge, near a sixth, a half and five sixths of the die width. Every tap
runs from the die edge to its own ring bar, so the chip's TopMetal2 wires join
the taps at the outline. The VSS taps stand 45 um east of the VDD taps and
reach the inner bar through gaps cut into the VDD bar, 6 um clear of the tap on
either side. The static drop analysis feeds each rail at all six taps, so the
chip's grid must join every one of the twelve taps and hold each at the
supply.

.. include:: integration_tables.rst
   :start-after: .. begin taps
   :end-before: .. end taps

The power figures are those of the sign-off run, at the typical corner, on the
activity of the bench's sustained workload (one record per cycle, table load
rising to 40%). The top's figure covers the whole block, with each slice
counted at the figure of its own run. The activity comes from a simulation
without cell delays, so glitch power is left out. The specification sets its
supply targets at 1.25 times the workload's power, which the table also gives.

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

IR drop and current density
---------------------------

Static drop is computed by the sign-off command for each level with ideal
supplies at the level's own supply pins: the TopMetal2 taps of the top, and
the TopMetal1 straps of the slice, which the top joins. Static drop is linear
in current, so the drop at 1.25 times the workload's power is the measured
drop times 1.25. The specification shares its limit between the levels as
1.0% at the top and 0.6% in a slice at the workload's power.

.. include:: integration_tables.rst
   :start-after: .. begin drop_levels
   :end-before: .. end drop_levels

The drops of the two levels add, since the slice's pins sit on the top's grid.
Their sum at 1.25 times the workload's power is held to the specification's 2%
per rail.

.. include:: integration_tables.rst
   :start-after: .. begin drop_total
   :end-before: .. end drop_total

Supply current density is checked by the project's own script on each level's
final layout, with the currents of the sign-off drop analysis scaled to 1.25
times the workload's power. Every supply segment is held to 70% of the DC
limit of the kit's technology LEF. Segments inside the supply pins of cells
and macros are not judged. The table gives the worst segment of each layer.

.. include:: integration_tables.rst
   :start-after: .. begin density
   :end-before: .. end density

Metal-only fixes
----------------

Spare cells are placed at both levels for fixes that change metal layers only.
They stand in groups, one in each window of at most 150 um square over the
rows. In the slice a group goes into the row nearest its window's centre. At
the top it is held on free sites of a row inside its window before the rest
of the cells are legalized, so that the gates and flops of a group stay in one
window. Every input is tied off, and the flops are on no scan chain.

.. list-table:: One spare group
   :header-rows: 1

   * - instance
     - cell
     - inputs tied to
   * - ``spare_N_inv_2``
     - ``sg13g2_inv_2``
     - ``spare_N_tie_gates``
   * - ``spare_N_nand2_2``
     - ``sg13g2_nand2_2``
     - ``spare_N_tie_gates``
   * - ``spare_N_nor2_2``
     - ``sg13g2_nor2_2``
     - ``spare_N_tie_gates``
   * - ``spare_N_mux2_1``
     - ``sg13g2_mux2_1``
     - ``spare_N_tie_gates``
   * - ``spare_N_flop_0``, ``spare_N_flop_1``
     - ``sg13g2_dfrbp_1``
     - D and CLK to ``spare_N_tie_flops``, RESET_B to ``spare_N_tie_reset``
   * - ``spare_N_tie_gates``, ``spare_N_tie_flops``
     - ``sg13g2_tielo``
     -
   * - ``spare_N_tie_reset``
     - ``sg13g2_tiehi``
     -

.. include:: integration_tables.rst
   :start-after: .. begin spares
   :end-before: .. end spares

The spare-cell map of each level (``spare_cells.csv``) has one line for each
spare cell: its instance name, its cell, and the lower-left corner of its
placement (x, y) in um, in the level's own coordinates. The number ``N`` in
the name identifies the group. In the chip's netlist a slice's spares stand
under the slice instance, for example ``u_slice2/spare_7_nand2_2``. A point
(x, y) of the slice's map lies in the top at (X + x, Y + y) for R0,
(X + W - x, Y + y) for MY, (X + x, Y + H - y) for MX and
(X + W - x, Y + H - y) for R180, where (X, Y) is the instance's lower-left
corner below and W and H are the slice's width and height. A cell's box in
the top is found from two opposite corners.

.. include:: integration_tables.rst
   :start-after: .. begin slices
   :end-before: .. end slices

A fix takes its cells from the group nearest the logic that it changes,
measured from the map's positions, and moves only the inputs of the cells it
uses from the group's tie nets to the new nets. The group's tie cells stay,
so every cell that the fix leaves unused keeps its inputs tied off and its
output open. A spare flop that is used keeps its reset on
``spare_N_tie_reset`` unless the fix needs a reset. The gates, the tie cells
and the tie nets are marked ``dont_touch`` in the databases, so the ECO
clears that mark on what it changes.

A metal-only fix changes the signal wiring, Metal2 to Metal5 and the vias
Via1 to Via4, through which it reaches the Metal1 pins of the cells. Metal1
holds only the cells' pins and the row rails at both levels. It stays as it
is apart from the enclosures of changed Via1 cuts, which can reach a few tens
of nanometres past a pin (20 places in change 1), as do the device layers, the contacts, and TopVia1 to TopMetal2, which
carry the supply grid. A fix inside a slice changes
the one ``hash_slice`` cell and so all four copies. The fill of each level is
drawn on its final layout, so the fill of the changed layers is drawn again
before the level's DRC and LVS are rerun.

Release 1.1
-----------

Release 1.1 (change 1) adds ``STATUS`` bits 3 and 4, the MBIST outcome, and
changes nothing else at the ports or in the register map. It is a metal-only
fix of release 1.0's top. ``hash_slice`` and its views are unchanged.

For the chip, release 1.1 replaces the top's GDS, Verilog and CDL netlists,
parasitics and timing models. The LEF abstract, the pins, the outline, the
placement and every base layer are those of release 1.0, and sign-off's
``frozen`` check holds them to it. Only the masks that the mask list
(``change1_masks.txt`` in the hand-off) names differ from release 1.0. A chip
that has taped out release 1.0 can take release 1.1 as a new set of those
masks.

The new logic uses 22 cells of five spare groups: the two groups nearest the
MBIST controller and the three nearest the APB read data register. The top's
spare-cell map of release 1.1 has a ``used_by`` column, which names the
register or logic that each used cell now holds. The eight new flops are on
no scan chain. Every other spare group stays whole and tied off.

The slice's LEF view in the hand-off now carries antenna figures for every
signal pin (gate area behind each input, diffusion area behind each output,
and the partial metal and cut areas of the slice's own wiring), written from
the routed slice. The chip's antenna check of the wires into the slices
needs them. Release 1.0's top was checked against them, and none of the
nets into the slices was over the limit.

Release 1.0's timing models of the top were written without the wires'
parasitics, and their clock-tree paths were those of the wrong sinks, so
their ``max_clock_tree_path`` lay below ``min_clock_tree_path``. Release
1.1's models are timed on the routed parasitics of each corner, and a
read-back compares their clock-tree paths with the clock latencies of the
routed database.

Hand-off views
--------------

``make handoff`` gathers the views of both levels, one folder for each level.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 24 24 36

   * - view
     - ``hash_slice``
     - ``fail_merger``
     - use
   * - layout
     - ``6_final.gds``
     - ``6_final.gds``
     - the filled layout. The top's holds the slices' and the SRAMs' layouts.
   * - abstract
     - ``hash_slice.lef``
     - ``fail_merger.lef``
     - placement and routing of the chip
   * - Verilog netlist
     - ``6_final.v``
     - ``6_final.v``
     - chip netlist and simulation. The top's instantiates ``hash_slice``,
       which the slice's netlist defines.
   * - CDL netlist
     - ``6_final.cdl``
     - ``fail_merger.cdl``
     - LVS of the chip
   * - timing models
     - ``hash_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``fail_merger_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - chip-level timing
   * - parasitics
     - ``6_final_slow.spef``, ``6_final_fast.spef``
     - ``6_final_slow.spef``, ``6_final_fast.spef``, and ``6_final.spef``
       (nominal)
     - flat timing of the chip over the block's netlists
   * - constraints
     - ``sdc/MODE_CORNER.sdc``, and the project's SDC of each mode
     - ``sdc/MODE_CORNER.sdc``, and the project's SDC of each mode
     - timing of the block in the chip's own runs. The project's SDC reads a
       Tcl procedure of the sign-off command and serves as a reference only.
   * - test
     - ``scan_chains.txt``
     - ``scan_chains.txt``
     - chain order and lengths for pattern generation
   * - spare cells
     - ``spare_cells.csv``
     - ``spare_cells.csv``
     - metal-only fixes
   * - supply
     - ``VDD.voltage.csv``, ``VSS.voltage.csv``, ``current_density.rpt``,
       ``supply.txt``
     - ``VDD.voltage.csv``, ``VSS.voltage.csv``, ``current_density.rpt``,
       ``supply.txt``
     - the static drop maps, the current density check and the power and
       drop figures of the last sign-off run

The timing models are written one corner a session: slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C), with the kit's SRAM views of
the fast corner at -55 C. Each is computed on the routed database, with the
nominal extraction scaled by 1.12 at the slow corner and 0.88 at the fast
one. The top's models are of the functional mode, with ``test_mode``,
``scan_en`` and ``mbist_en`` held at 0. Their clocks are propagated through
the built trees, so every arc counts from the ``clk`` or ``pclk`` port and
carries the tree's insertion delay. The slice's models count from its ``clk``
port and set no mode, which the top's constraints set. Drivers, loads,
derates and clock uncertainty are left out of every model, for the level
that reads it to apply.

Each model's ``min_clock_tree_path`` and ``max_clock_tree_path`` on a clock
pin are the earliest and latest clock latencies from that pin to a register
or macro clock pin of the routed database at the model's corner, a slice's
own tree included. ``make liberty-readback`` times each model's database
and compares them within 5 ps.

The parasitics of each level come from one nominal extraction, scaled by
1.12 for the slow corner and 0.88 for the fast one, as sign-off times them.
The top's file holds the top's own nets, and the slice's file is read once
under each of the four slice instances.

The stand-alone SDC files are generated from the project's constraints, one
for each mode (``func``, ``mbist``, ``shift``) at the slow and at the fast
corner. The project's
constraints count the port delays from the mean clock arrival at the port
registers, which differs by corner, so each stand-alone file writes every
port delay as a number for its own corner.

The Verilog netlists leave out filler and decap cells and carry no supply
pins. The CDL netlists hold every cell, fillers and decaps included, and name
the kit's standard cells and SRAMs without defining them. The kit's CDL files
define those, and the top's netlist also needs the slice's.
