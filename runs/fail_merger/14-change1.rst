Change 1: the MBIST outcome in STATUS, metal-only on release 1.0
================================================================

Run 14 built release 1.0's top again from the RTL recovered by the committed
patch of change 1, made the change on its routed and filled database, and
finished release 1.1's database, GDS and views (flow of commits 62d4c6e and
e9a9d17, 6 threads for the top's stages). The build folder started empty on
a new machine. Beside it, release 1.0 was built from its own commit 14991c9
in a clone, for the comparison below. The slice is unchanged and was built
once, and the clone's top took a copy of it.

Start of the change
-------------------

Synthesis of the recovered RTL differs from release 1.0's only in the source
paths of the ``src`` attributes. From the floorplan on, every database of the
two builds is byte-identical (2_floorplan to 6_final). The parasitics differ
only in their ``*DATE`` line, and the GDS files only in the dates of their
library and cell records. ``scripts/layout_fingerprint.py`` hashes the final
database, DEF, netlist and GDS (with those dates as zeros), and
``runs/fail_merger/release-1.0.sha256`` holds the hashes of release 1.0's
build. ``make change1-start`` compares the rebuilt start with them::

    same    6_final.odb
    same    6_final.def
    same    6_final.v
    same    6_final.gds (dates as zeros)

The failing case (``make fault-start_fingerprint``, the netlist's hash
changed) prints ``DIFFERS 6_final.v`` and fails.

The change
----------

The slice master of a copy of the start database takes the gate and
diffusion areas of the slice's antenna view (184 pins). The change stage then
finds its nets and groups by query::

    STATUS read: read condition _11417_, address decode _09379_, hold _11424_
    reset roots: core crst_n, APB prst_n
    spare group 64 at (1390.8, 909.1) um
    spare group 80 at (1533.4, 909.1) um
    spare group 47 at (1248.2, 769.2) um
    spare group 63 at (1390.8, 769.2) um
    spare group 46 at (1248.2, 625.6) um
    clock leaf clknet_leaf_62_clk_regs (clk): spare_64_flop_0 spare_80_flop_0, 24.2 ps before the join, 5 sinks after
    clock leaf clknet_leaf_39_pclk (pclk): spare_47_flop_0 spare_47_flop_1 spare_63_flop_0, 22.7 ps before the join, 7 sinks after
    clock leaf clknet_leaf_85_pclk (pclk): spare_63_flop_1 spare_46_flop_0 spare_46_flop_1, 22.8 ps before the join, 7 sinks after
    spare cells used: 22 in 5 groups
    nets to route again: 59

The router started from 109 violations and ended with none after four
passes. It drew no Metal1 wire (``Total wire length on LAYER Metal1 = 0
um``), and ``check_antennas`` found no violation, the nets into the slices
included. The stage took 11 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (start)
     - release 1.1
   * - flow's slow setup, extracted (ns)
     - +0.135
     - +0.180
   * - flow's fast hold, extracted (ns)
     - +0.002
     - +0.002
   * - sign-off setup, hold (ns)
     - +0.178, +0.014
     - +0.180, +0.014
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again (sign-off ``frozen``)
     -
     - 73, of which 59 changed their pins
   * - new clock pins, slew at typical (ps)
     -
     - 35.1 to 46.6
   * - worst clock pin at typical (ps)
     - 134.1 (``u_apb_reset.held``)
     - 134.1 (the same)
   * - power at the workload (mW)
     - 54.91
     - 54.96

The 14 nets that the router moved besides the 59 changed ones are
neighbours of the new wires. The flow's electrical report lists one net at
fanout 9 (``fanout16224``), whose ninth load is an antenna diode. The net is
untouched by the change, and sign-off counts diodes as capacitance and not
as fanout, so its ``electrical`` check passes.

Sign-off
--------

A run of every check but ``drc``, ``lvs`` and ``record`` on release 1.1's
database (``build/signoff/trial_11``) passed 29 checks and failed
``frozen``, because the table froze Metal2 to Metal5 instead of naming what
must stay. With ``layers`` naming TopVia1 to TopMetal2, ``frozen`` still
failed on Metal1: every new Via1 lands on a cell pin with a Metal1
enclosure, which the database counts as a Metal1 shape (48 of them). Metal1
was then left out of the table with that reason, and ``frozen`` passed
10 of 10 items. The mask list below compares the Metal1 mask of both GDS
files. ``equiv`` proved the changed netlist against release 1.1's
resynthesised RTL, register by register, including the eight spare flops
under their own names. ``crossings`` found the two new crossings and takes
them as listed.

Release 1.0 with the slice's antenna figures
--------------------------------------------

Sign-off's ``antenna`` check reads the top's database, whose slice master is
the plain abstract, so it had printed "not checked, for want of
ANTENNAGATEAREA in the LEF: the inputs of hash_slice" at release 1.0. On a
copy of release 1.0's database with the figures on the slice master
(``build/signoff/trial_antenna2``) it passes with no such note. OpenROAD's
own ``check_antennas -verbose`` on release 1.0's DEF with the annotated LEF
judged 392 slice input pins on 296 nets. The worst ratio was 24.0 against
200 (``u_slice0/bist_men``, Metal3). None needs a fix, so the base layers
of release 1.0 stay as they are.

Not done
--------

- No ``make signoff`` from one commit on a fresh clone has run for release
  1.1. The runs here are the stages of one build, with the change stage and
  the final stage started by hand while release 1.0's fill was still
  running, and then taken up by make through their stamps.
- The top's fill takes about 50 minutes, single-threaded, for each of
  release 1.0 and 1.1.
