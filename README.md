# Adhafera fail-signature merger

The fail-signature merger (`fail_merger`) folds every failing DRAM address that
a memory tester's compare units report into a fail map, and sends the map to
repair analysis at the end of each test window. Records enter on a 40-bit
valid/ready stream at up to one per cycle, pass an SRAM ingress FIFO and are
spread by a seeded hash over four hash slices. Each slice (`hash_slice`) keeps
its part of the map in a two-choice cuckoo table of two 512x64 SRAM banks and a
16-entry stash. At a window end the slices scan their tables and a drain merger
sends every entry, tagged new or recurring, through an SRAM drain FIFO onto a
64-bit valid/ready stream. Seeds, control and counters sit behind APB on their
own clock, and a March C- controller tests all 12 SRAMs. The block is built in
IHP SG13G2 for 115 MHz at the slow corner, as four placed copies of one
hardened slice around a central spine.

![top, routed, release 1.1: four slices around the spine with the FIFO SRAMs](runs/fail_merger/final_1.1.png)

## Status

Release 1.1 adds the MBIST outcome to `STATUS` (bits 3 and 4), made as a
metal-only fix on release 1.0's routed and filled top (change 1). The top's
flow lays out release 1.0's RTL, recovered from the committed patch of the
change (`eco/change1.patch`), and the rebuilt layout matches release 1.0
built from its own commit: database, DEF, netlist and GDS
(`make change1-start`, runs/fail_merger/14-change1.rst). The change stage
(`make change1-final`) maps the new logic onto 22 cells of five spare groups
and routes 59 nets again. No cell is added, moved or resized. Metal2 to
Metal5 and Via1 to Via4 change, and Metal1 only at the enclosures of changed
Via1 cuts, 20 places of 0.255 um2 in all (`runs/fail_merger/change1_masks.txt`).
`hash_slice` does not change.

Release 1.1 is signed off by one `make signoff SIGNOFF_FLAGS=--record` on a
fresh clone of commit 5978ba7, from an empty `build/` and with an empty `HOME`:
SIGNOFF PASS on `hash_slice` and on `fail_merger`, with `frozen` passed at the
top, and every own check passing, in 6 hours 56 minutes
(runs/make-signoff-2.rst). The one target that stays unmet is the slices'
SRAMs on one long edge, which would take the slice to 34% utilization (see the specification, section Floorplan, and
`signoff/pending`). Worst slacks are thin but positive: hold +0.014 ns at
the top's fast corner, setup +0.019 ns on the slice's read-index path.

| target | specification | measured | run, commit |
|---|---|---|---|
| change 1 made metal-only on release 1.0 | no cell added, moved, resized or removed; only Metal2 to Metal5 and Via1 to Via4 change | 0, 0, 0, 0; 22 spare cells in 5 groups, 73 nets routed again; masks in `runs/fail_merger/change1_masks.txt` | runs/fail_merger/signoff-5.rst, runs/fail_merger/14-change1.rst, runs/make-signoff-2.rst, 5978ba7 |
| start of change 1 equal to release 1.0 | same database, DEF, netlist and GDS | same (GDS with its dates as zeros) | `make change1-start`, runs/fail_merger/14-change1.rst, runs/make-signoff-2.rst, 5978ba7 |
| MBIST outcome in `STATUS` after `mbist_en` falls | passing and failing runs, every `pclk` phase, resets | every read 0/0 or the run's outcome | bench `test=mbist`, `race_*` extra benches, gatesim, runs/fail_merger/signoff-5.rst, runs/make-signoff-2.rst, 5978ba7 |
| `STATUS` bit 1 against `in_ready`, `rst_n` during MBIST | exact reads over every `pclk` phase bin that the fall reaches; resets at each entry step, in March C- and after done | every read as the interface states | extra benches `ready_reset`, `ready_mbist`, `mbist_reset`, CI of 686a6e6 |
| new clock pins, slew at typical | 150 ps | 35.1 to 46.6 ps; worst pin of the top 134.1 ps | runs/fail_merger/14-change1.rst, runs/fail_merger/signoff-5.rst |
| ingress rate, load rising to 40% | 1,000 per 1,000 cycles | 1,000 | bench `test=workload`, runs/make-signoff-2.rst, 5978ba7 |
| one slice saturated | 500 per 1,000 cycles | 500 | bench `test=slice_rate`, runs/make-signoff-2.rst, 5978ba7 |
| acceptance to bank write | 12 cycles at most | 9 | bench `test=latency`, runs/make-signoff-2.rst, 5978ba7 |
| marker to window-end word at 40% load | 2,369 cycles at most (1,040 + 3N/4 + 100 at N = 1,638) | 1,675 with hashed addresses | bench `test=workload`, runs/make-signoff-2.rst, 5978ba7 |
| MBIST on the final netlist | March C- passes, an injected SRAM fault is flagged | passes at both levels | gatesim `final/test=mbist`, runs/make-signoff-2.rst, 5978ba7 |
| mutants caught, top (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | runs/make-signoff-2.rst, 5978ba7 |
| mutants caught, slice (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | runs/make-signoff-2.rst, 5978ba7 |
| coverage, lines and branches | 90% | slice 99.6%, 99.5%; top 98.9%, 98.5% | runs/make-signoff-2.rst, 5978ba7 |
| slice cells (estimate) | 16,000 | 13,512 at `STASH_DEPTH` 16 | runs/hash_slice/01-synthesis.rst |
| top cells (estimate) | 14,000 | 20,894 | runs/fail_merger/10-first-full-pass.rst |
| slice setup and hold, routed, every mode and corner | 0 ns | +0.019 ns, +0.048 ns | runs/make-signoff-2.rst, 5978ba7 |
| slice insertion delay, skew | 2.7 ns, 0.6 ns | 2.032 ns, 0.437 ns | runs/make-signoff-1.rst, 14991c9 |
| slice static IR drop at workload power | 0.6% | 0.095% (8.46 mW) | runs/make-signoff-2.rst, 5978ba7 |
| slice utilization, outline | 52%, 1.5:1 | 52.0%, 1.492:1 | runs/hash_slice/12-outline-and-ports.rst |
| slice die area | 1,214,000 um2 at most | 1,213,696 um2 | runs/make-signoff-2.rst, 5978ba7 |
| top die area | 7,460,000 um2 at most | 7,450,173 um2 | runs/make-signoff-2.rst, 5978ba7 |
| decap share of free row area | at least 50% | 95.1% (slice), 93.7% (top) | runs/make-signoff-2.rst, 5978ba7 |
| spare groups, one per 150 um square | every square | 42 of 42 (slice); top 115 unused and 5 used by change 1, of 120 | runs/fail_merger/signoff-5.rst, runs/make-signoff-2.rst, 5978ba7 |
| top setup and hold, routed, every mode and corner | 0 ns | +0.180 ns, +0.014 ns | runs/fail_merger/signoff-5.rst, runs/make-signoff-2.rst, 5978ba7; runs/fail_merger/signoff-6.rst, 50918f3 |
| flat setup and hold over both levels, every mode, both corners | 0 ns | +0.058 ns, +0.014 ns | runs/fail_merger/signoff-5.rst, runs/make-signoff-2.rst, 5978ba7 |
| top insertion delay, from `clk` to the latest register | 5.1 ns | 3.844 ns | runs/make-signoff-2.rst, 5978ba7 |
| clock skew over both levels | 0.8 ns | 0.579 ns | runs/make-signoff-2.rst, 5978ba7 |
| top static IR drop at workload power | 1.0% | 0.279% (54.96 mW) | runs/fail_merger/signoff-5.rst, runs/make-signoff-2.rst, 5978ba7 |
| static drop of both levels at 1.25 times the workload's power | 2% per rail | 0.43% (VDD), 0.36% (VSS) | runs/make-signoff-1.rst, 14991c9 |
| current density at 1.25 times the workload's power | 70% of the DC limit | 18.8% (top), 10.0% (slice) | runs/make-signoff-2.rst, 5978ba7 |
| stand-alone SDC against the project's, every mode, slow and fast | same worst setup and hold | within 0.1 ps, 12 of 12 | `make sdc-readback` after the clean build, runs/make-signoff-2.rst, 5978ba7 |
| top global route | no overflow | 0 overflows | runs/fail_merger/13-spare-sites-and-taps.rst, 91b818f |
| SRAMs on one long edge of the slice | one long edge | the two short edges (not met, see the specification, section Floorplan) | `signoff/pending` |

The top's own logic is above its estimate because each slice queue holds 32
records, which the window-end backlog needs (see the design review table).

## Release

Release 1.1 is the design, constraints and flow of commit 5978ba7, which the
clean `make signoff` of runs/make-signoff-2.rst signed off (change 1 on
release 1.0's top, runs/fail_merger/14-change1.rst). Later commits add
three bench tests to the top's sign-off configuration, documents, and a fix
to the generator of the integration tables. They also narrow the top's
static crossing waiver on the slices' drain bus to the 24 bits that its
reason names, and make the top's final stage time its slow and fast corners
on their own extractions (flow/fail_merger/modes.tcl). That file is an input
of the final stage, which writes the same layout with it and only its timing
reports change: run 15 rebuilt both levels from an empty build with it,
release 1.0's start matched its fingerprint, release 1.1's mask list came out
as committed, and the top's sign-off passed with the narrowed waiver
(runs/fail_merger/15-final-corner-parasitics.rst,
runs/fail_merger/signoff-6.rst).

Release 1.0 is the design, constraints and flow of commit 14991c9, which the
clean `make signoff` and both release runs signed off. It stays buildable
from that commit, and the top's flow here rebuilds its layout as the start
of change 1.

## RTL freeze

The RTL is frozen at commit 5f6e135. Later RTL changes need a reason from a
report, a review or a failing test. At the freeze the routed slice measures
313,345 um2 of cells and 300,205 um2 of banks. 52% utilization at 1.5:1 gives
its core of 886.56 x 1,330.56 um and a die of 901.92 x 1,345.68 um, which the
slice floorplan derives from the scan netlist and the measured growth of 23%
(runs/hash_slice/12-outline-and-ports.rst).

## Use

The test command, which CI runs:

    make -j 3 ci

It runs `signoff` on both levels for the lock, the design description, the
bench, its coverage and its mutants, plants each of the top's `[[fault]]` patches
(`tests/faults`) where the bench must fail, takes the slice through global placement with the flow's
own checks and the floorplan check, and runs `signoff run --early` on the
placed slice and the synthesised top.

Other targets:

| target | what it builds |
|---|---|
| `make hash_slice-place`, `make fail_merger-place` | a level through placement |
| `make fail_merger-eco` | release 1.0's top routed and repaired on its extracted wires |
| `make change1-start` | release 1.0's rebuilt top held to the fingerprint of release 1.0 built from its own commit |
| `make change1-final`, `make change1-views` | release 1.1: change 1 on release 1.0's routed top, its filled GDS and views |
| `make change1-masks` | the masks that differ between release 1.0 and 1.1 (`runs/fail_merger/change1_masks.txt`) |
| `make liberty-readback` | each level's timing models read back against the clock latencies of its database |
| `make check-hash_slice`, `make check-fail_merger` | the project's own sign-off checks on the final layouts |
| `make check-faults` | each own check run once on a bad input, where it must fail |
| `make dft` | the scan shift simulation through every chain and the four-state reset simulation |
| `make signoff` | every level from a clean checkout to a filled GDS, `signoff` on each, then the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics, SDC, spare-cell maps and supply figures in `build/handoff` |
| `make sdc-readback` | the stand-alone SDC of each level, mode and corner timed against the project's SDC |
| `make integration-tables RUN=... COMMIT=...` | the figure tables of the integration notes from the last sign-off runs and own checks |

`build/` holds every result and is never committed.

The top's `drc` runs the kit's decks side by side. With the slice checked
inside it, one deck needed up to 15 GB and 10 jobs ran out of memory on a
47 GB machine (runs/fail_merger/signoff-3.rst). With the signed-off slice as a
black box, `SIGNOFF_JOBS=8` left at least 31 GB free
(runs/make-signoff-1.rst). `SIGNOFF_JOBS` defaults to 6.

## Hand-off

`make handoff` gathers the views of both levels in `build/handoff/LEVEL`:

| view | `hash_slice` | `fail_merger` |
|---|---|---|
| layout | `6_final.gds`, filled | `6_final.gds`, filled, with the slices and SRAMs merged |
| abstract | `hash_slice.lef` | `fail_merger.lef` |
| timing models | `hash_slice_slow.lib`, `_typ.lib`, `_fast.lib` | `fail_merger_slow.lib`, `_typ.lib`, `_fast.lib` |
| netlists | `6_final.v`, `6_final.cdl` | `6_final.v`, `fail_merger.cdl` |
| parasitics | `6_final_slow.spef`, `6_final_fast.spef` | `6_final_slow.spef`, `6_final_fast.spef`, `6_final.spef` (nominal) |
| constraints | `sdc/MODE_CORNER.sdc`, and the project's SDC of each mode | `sdc/MODE_CORNER.sdc`, and the project's SDC of each mode |
| test | `scan_chains.txt`, `spare_cells.csv` | `scan_chains.txt`, `spare_cells.csv` |
| supply | static drop maps, current density, power | static drop maps, current density, power |

- Each timing model is written in a session that holds its corner alone.
  The top's models are of the functional mode (`test_mode`, `scan_en` and
  `mbist_en` at 0), with the clock trees built: their arcs count from the
  `clk` and `pclk` ports and carry the trees' insertion delay. Drivers, loads,
  derates and uncertainty are left to the level that reads them.
- The CDL netlists name the kit's standard cells and SRAMs without defining
  them; the kit's CDL files define them, and the top's netlist also needs the
  slice's.
- The stand-alone SDC files write every port delay as a number for their
  mode and corner. The project's own SDC counts them from the mean clock
  arrival through a Tcl procedure of the sign-off command, which an integrator does
  not have. `make sdc-readback` times both on the final netlists and
  parasitics and compares worst setup, hold and every port's slack.
- The top's supply pins, VDD and VSS, are six TopMetal2 taps each, three at the
  south edge and three at the north edge, each running from the die edge to
  its own ring bar (VDD 30 x 19.58 um, VSS 30 x 37.58 um through gaps in the
  VDD bar). The slice's are its TopMetal1 straps, which the top joins from
  TopMetal2. The integration notes give the pin table, clocks, resets, test,
  supply figures and metal-only fixes.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs a
  level off. No item stands open as a fault of the command. The slice runs
  no density deck, since the kit's density rules are global over a die and
  TopMetal2 is the top's; the top's density deck reads the merged GDS with
  the slices' fill. Once the slice's own run passes on the same GDS, the top
  takes the slice as a black box in `drc` and `lvs`.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`).
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/` | the self-checking bench, the reference model, the generated test cases |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | synthesis settings and the project's own OpenROAD stages by level |
| `scripts/` | the floorplan check and the project's own sign-off checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes and their generated tables |
| `runs/` | the run table and a record of each run that decided something |
