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

![top, routed: four slices around the spine with the FIFO SRAMs](runs/fail_merger/final.png)

## Status

Both levels are routed, repaired, filled and signed off. The slice's full
`signoff` run gives SIGNOFF PASS under the specification's limits, in which
the slice runs no density deck (runs/hash_slice/signoff-7.rst). The top's
release run gives SIGNOFF PASS on run 13's layout, with the slice as a black
box and density judged over the merged GDS (runs/fail_merger/release-1.rst);
its full run without `drc` passed the same checks (runs/fail_merger/signoff-4.rst).
The project's own checks pass on that layout: flat timing over both levels,
the clock tree across the block, decap, spare groups in 120 of 120 windows of
the top, current density, TopMetal2 spacing, scan shift through all 14 chains
and the four-state runs. A clean `make signoff` from an empty `build/` on
commit 91b818f reproduced the slice and the top's routed database bit for bit
up to the fill; its sign-off of the top was still running at this commit. The
one target that stays unmet is the slice's SRAM placement on one long edge,
which the specification's floorplan section explains.

| target | specification | measured | run, commit |
|---|---|---|---|
| ingress rate, load rising to 40% | 1,000 per 1,000 cycles | 1,000 | bench `test=workload`, runs/fail_merger/signoff-4.rst, 91b818f |
| one slice saturated | 500 per 1,000 cycles | 500 | bench `test=slice_rate`, runs/fail_merger/signoff-4.rst, 91b818f |
| acceptance to bank write | 12 cycles at most | 9 | bench `test=latency`, runs/fail_merger/signoff-4.rst, 91b818f |
| marker to window-end word at 40% load | 1,738 cycles at most | 1,675 | bench `test=workload`, runs/fail_merger/signoff-4.rst, 91b818f |
| MBIST on the final netlist | March C- passes, an injected SRAM fault is flagged | passes at both levels | gatesim `final/test=mbist`, runs/fail_merger/signoff-4.rst, runs/hash_slice/signoff-7.rst |
| mutants caught, top (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | runs/fail_merger/signoff-4.rst, 91b818f |
| mutants caught, slice (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | runs/hash_slice/signoff-7.rst, 2c3177d |
| coverage, lines and branches | 90% | slice 99.6%, 99.5%; top 98.9%, 98.5% | runs/hash_slice/signoff-7.rst, runs/fail_merger/signoff-4.rst |
| slice cells (estimate) | 16,000 | 13,512 at `STASH_DEPTH` 16 | runs/hash_slice/01-synthesis.rst |
| top cells (estimate) | 14,000 | 20,894 | runs/fail_merger/10-first-full-pass.rst |
| slice setup and hold, routed, every mode and corner | 0 ns | +0.019 ns, +0.048 ns | runs/hash_slice/signoff-7.rst, 2c3177d |
| slice insertion delay, skew | 2.7 ns, 0.6 ns | 2.032 ns, 0.437 ns | runs/hash_slice/signoff-7.rst, 2c3177d |
| slice static IR drop at workload power | 0.6% | 0.095% (8.46 mW) | runs/hash_slice/signoff-7.rst, 2c3177d |
| slice utilization, outline | 52%, 1.5:1 | 52.0%, 1.492:1 | runs/hash_slice/12-outline-and-ports.rst |
| slice die area | 1,214,000 um2 at most | 1,213,696 um2 | runs/hash_slice/signoff-7.rst, 2c3177d |
| top die area | 7,460,000 um2 at most | 7,450,173 um2 | runs/fail_merger/signoff-4.rst, 91b818f |
| decap share of free row area | at least 50% | 95.1% (slice), 93.7% (top) | runs/fail_merger/signoff-4.rst, 91b818f |
| spare groups, one per 150 um square | every square | 42 of 42 (slice), 120 of 120 (top) | runs/fail_merger/signoff-4.rst, 91b818f |
| top setup and hold, routed, every mode and corner | 0 ns | +0.178 ns, +0.014 ns | runs/fail_merger/signoff-4.rst, 91b818f |
| flat setup and hold over both levels, every mode, both corners | 0 ns | +0.058 ns, +0.014 ns | runs/fail_merger/signoff-4.rst, 91b818f |
| top insertion delay, from `clk` to the latest register | 5.1 ns | 3.844 ns | runs/fail_merger/signoff-4.rst, 91b818f |
| clock skew over both levels | 0.8 ns | 0.579 ns | runs/fail_merger/signoff-4.rst, 91b818f |
| top static IR drop at workload power | 1.0% | 0.279% (54.91 mW) | runs/fail_merger/signoff-4.rst, 91b818f |
| static drop of both levels at 1.25 times the workload's power | 2% per rail | 0.43% (VDD), 0.36% (VSS) | runs/fail_merger/signoff-4.rst, runs/hash_slice/signoff-7.rst |
| current density at 1.25 times the workload's power | 70% of the DC limit | 18.8% (top), 10.0% (slice) | runs/fail_merger/signoff-4.rst, 91b818f |
| stand-alone SDC against the project's, every mode, slow and fast | same worst setup and hold | within 0.1 ps, 12 of 12 | `make sdc-readback`, runs/fail_merger/sdc-readback-1.rst, 14991c9 |
| top global route | no overflow | 0 overflows | runs/fail_merger/13-spare-sites-and-taps.rst |
| SRAMs on one long edge of the slice | one long edge | the two short edges (not met, see the specification, section Floorplan) | `signoff/pending` |

The top's own logic is above its estimate because each slice queue holds 32
records, which the window-end backlog needs (see the design review table).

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
bench, its coverage and its mutants, takes the slice through global placement with the flow's
own checks and the floorplan check, and runs `signoff run --early` on the
placed slice and the synthesised top.

Other targets:

| target | what it builds |
|---|---|
| `make hash_slice-place`, `make fail_merger-place` | a level through placement |
| `make fail_merger-eco` | the top routed and repaired on its extracted wires |
| `make check-hash_slice`, `make check-fail_merger` | the project's own sign-off checks on the final layouts |
| `make check-faults` | each own check run once on a bad input, where it must fail |
| `make dft` | the scan shift simulation through every chain and the four-state reset simulation |
| `make signoff` | every level from a clean checkout to a filled GDS, `signoff` on each, then the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics, SDC, spare-cell maps and supply figures in `build/handoff` |
| `make sdc-readback` | the stand-alone SDC of each level, mode and corner timed against the project's SDC |
| `make integration-tables RUN=... COMMIT=...` | the figure tables of the integration notes from the last sign-off runs and own checks |

`build/` holds every result and is never committed.

The top's `drc` runs the kit's decks side by side, one of them at up to 15 GB:
with `SIGNOFF_JOBS=10` a 47 GB machine ran out of memory and the command
stopped that deck (runs/fail_merger/signoff-3.rst). A rerun at 8 jobs with
16 GB of swap added finished; `SIGNOFF_JOBS` defaults to 6.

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
  arrival through a helper of the sign-off command, which an integrator does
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
  level off. Two items stand open as faults of the command (`tool:` rows in
  `signoff/pending`). It holds the slice alone to the kit's global TopMetal2
  density, although TopMetal2 is the top's layer; the top's own DRC run, which
  covers TopMetal2 over the whole die, stands in for it. And at the top it
  checks inside the kit's single-port SRAM where that sits in the slice's GDS,
  whose cell the kit draws off the 5 nm grid, while the slice's own run takes
  the same SRAM as a black box; that run stands in for it.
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
