include flow/common/platform.mk
include flow/hash_slice/sources.mk

.DEFAULT_GOAL := ci

# stamps are rewritten only when the content of their inputs changes, and the stages behind them rerun only then
.PHONY: always
always:

# continuous integration

SIGNOFF_JOBS ?= 6

.PHONY: ci ci-flow ci-function ci-early

# every check that runs on each landing
ci: ci-function ci-flow ci-early

# lock, design description, the bench on RTL, its coverage and its mutants, at both levels, and the top's planted faults
ci-function:
	signoff run signoff/fail_merger.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out build/signoff/ci_fail_merger
	signoff run signoff/hash_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_hash_slice

# constraints of every level before routing: the placed slice, and the top synthesised against the placed slice's views
ci-early: hash_slice-place $(SLICE_PLACED_VIEW_FILES)
	$(MAKE) --no-print-directory TOP_SLICE_DIR=$(SLICE)/views_placed change1-synth
	signoff run signoff/hash_slice.toml --early $(SLICE)/4_place.odb -j $(THREADS) --out build/signoff/early_hash_slice
	signoff run signoff/fail_merger.toml --early build/fail_merger_1.1/1_synth.v -D slice_views=$(SLICE)/views_placed \
	    -D slice_lef=$(SLICE)/views_placed/hash_slice.lef -j $(THREADS) --out build/signoff/early_fail_merger

# the slice through placement with the flow's checks, the floorplan check and its failing case
ci-flow: hash_slice-place hash_slice-modes hash_slice-check hash_slice-check-bad

# hash slice flow

SLICE := build/hash_slice
SLICE_FLOW := flow/hash_slice
SLICE_SDC := constraints/hash_slice
SLICE_ORFS := $(CURDIR)/$(SLICE)/orfs
SLICE_NETLIST := $(SLICE_ORFS)/results/$(PLATFORM)/hash_slice/base/1_2_yosys.v
SLICE_CONSTRAINTS := $(SLICE_SDC)/func.sdc $(SLICE_SDC)/mbist.sdc $(SLICE_SDC)/shift.sdc \
                     $(SLICE_SDC)/clocks.sdc $(SLICE_SDC)/ports.sdc
SLICE_SCRIPTS := flow/common/platform.tcl flow/common/report.tcl flow/common/image.tcl
SLICE_VIEW_FILES := $(SLICE)/views/hash_slice.lef $(SLICE)/views/hash_slice_slow.lib $(SLICE)/views/hash_slice_fast.lib \
                    $(SLICE)/views/hash_slice_typ.lib
SLICE_BANK_GDS := $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
SLICE_BANK_LEF := $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

.PHONY: hash_slice-synth hash_slice-floorplan hash_slice-pdn hash_slice-place hash_slice-modes \
        hash_slice-cts hash_slice-route hash_slice-eco hash_slice-final hash_slice-views hash_slice-gds hash_slice-check \
        hash_slice-check-bad

# slice synthesis in ORFS, with the cell count against the estimate
hash_slice-synth: $(SLICE)/1_synth.v

# slice floorplan: outline, banks and keep-outs, ports, scan flops
hash_slice-floorplan: $(SLICE)/2_floorplan.odb

# slice power grid
hash_slice-pdn: $(SLICE)/3_pdn.odb

# slice placement with the flow's checks, timing at the slow corner and a layout picture
hash_slice-place: $(SLICE)/4_place.odb

# the placed slice read in every mode: constraints, unconstrained endpoints and slack
hash_slice-modes: $(SLICE)/reports/modes.rpt

# clock tree with the banks on the register tree, then setup and hold repair at both corners
hash_slice-cts: $(SLICE)/4_cts.odb

# global route, decap, detailed route with antenna repair, and filler cells
hash_slice-route: $(SLICE)/5_route.odb

# setup, hold and electrical repair on the extracted wires, rerouted incrementally, with new decap and filler
hash_slice-eco: $(SLICE)/5_eco.odb

# routed database, netlist, parasitics, timing in every mode, the filled GDS and a layout picture
hash_slice-final: $(SLICE)/6_final.gds

# LEF abstract and timing models of the routed slice, for the top
hash_slice-views: $(SLICE_VIEW_FILES)

# the whole slice flow to the filled GDS, the views and the transistor-level netlist
hash_slice-gds: hash_slice-final hash_slice-views $(SLICE)/6_final.cdl

# the placed slice held to the floorplan and scan targets
hash_slice-check: $(SLICE)/reports/check_floorplan.rpt

# the floorplan check must reject a bank turned on its side, and ports that reach the edge's northern half
hash_slice-check-bad:
	mkdir -p $(SLICE)/reports $(SLICE)/logs
	if CHECK_INPUT=tests/cases/check_floorplan/rotated_bank.def CHECK_REPORT=$(SLICE)/reports/check_rotated.rpt \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/logs/check_rotated.log 2>&1; then \
	    echo "check_floorplan passed a rotated bank"; exit 1; fi
	grep "^FAIL orientation .* R90" $(SLICE)/reports/check_rotated.rpt
	if CHECK_INPUT=tests/cases/check_floorplan/centred_ports.def CHECK_REPORT=$(SLICE)/reports/check_centred.rpt \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/logs/check_centred.log 2>&1; then \
	    echo "check_floorplan passed ports on the edge's northern half"; exit 1; fi
	grep "^FAIL port-span" $(SLICE)/reports/check_centred.rpt

$(SLICE)/synth.stamp: always
	@$(STAMP) $@ $(HASH_SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/sources.mk $(SLICE_SDC)/func.sdc

$(SLICE)/1_synth.v: $(SLICE)/synth.stamp
	rm -rf $(SLICE_ORFS)
	mkdir -p $(SLICE)/logs $(SLICE)/reports
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk WORK_HOME=$(SLICE_ORFS) $(SLICE_NETLIST) \
	    > $(SLICE)/logs/1_synth.log 2>&1 || (tail -20 $(SLICE)/logs/1_synth.log; exit 1)
	cp $(SLICE_ORFS)/reports/$(PLATFORM)/hash_slice/base/synth_stat.txt $(SLICE)/reports/synth_stat.txt
	awk '/^ +[0-9]+ .* sg13g2_/ && !/sg13g2_(buf|tie)/ {cells += $$1} \
	    END {printf "cells without buffers and ties: %d (estimate 16000)\n", cells}' \
	    $(SLICE)/reports/synth_stat.txt | tee $(SLICE)/reports/synth_cells.rpt
	cp $(SLICE_NETLIST) $@

$(SLICE)/floorplan.stamp: $(SLICE)/1_synth.v always
	@$(STAMP) $@ $< $(SLICE_FLOW)/floorplan.tcl $(SLICE_SCRIPTS) $(SLICE_CONSTRAINTS) THREADS=$(THREADS)

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.stamp
	$(OPENROAD) $(SLICE_FLOW)/floorplan.tcl > $(SLICE)/logs/2_floorplan.log 2>&1 \
	    || (tail -20 $(SLICE)/logs/2_floorplan.log; rm -f $@; exit 1)

$(SLICE)/pdn.stamp: $(SLICE)/2_floorplan.odb always
	@$(STAMP) $@ $< $(SLICE_FLOW)/pdn.tcl $(SLICE_SCRIPTS) THREADS=$(THREADS)

$(SLICE)/3_pdn.odb: $(SLICE)/pdn.stamp
	$(OPENROAD) $(SLICE_FLOW)/pdn.tcl > $(SLICE)/logs/3_pdn.log 2>&1 \
	    || (tail -20 $(SLICE)/logs/3_pdn.log; rm -f $@; exit 1)

$(SLICE)/place.stamp: $(SLICE)/3_pdn.odb always
	@$(STAMP) $@ $< $(SLICE_FLOW)/place.tcl $(SLICE_SCRIPTS) $(SLICE_CONSTRAINTS) flow/common/scan_stitch.tcl \
	    flow/common/spare_cells.tcl THREADS=$(THREADS)

$(SLICE)/4_place.odb: $(SLICE)/place.stamp
	$(OPENROAD) $(SLICE_FLOW)/place.tcl > $(SLICE)/logs/4_place.log 2>&1 \
	    || (tail -20 $(SLICE)/logs/4_place.log; rm -f $@; exit 1)
	cat $(SLICE)/reports/place_slack.rpt

$(SLICE)/modes.stamp: $(SLICE)/4_place.odb always
	@$(STAMP) $@ $< $(SLICE_FLOW)/modes.tcl $(SLICE_SCRIPTS) $(SLICE_CONSTRAINTS) flow/common/clock_tree.tcl \
	    THREADS=$(THREADS)

$(SLICE)/reports/modes.rpt: $(SLICE)/modes.stamp
	rm -f $@
	for mode in func mbist shift; do \
	    MODE=$$mode $(OPENROAD) $(SLICE_FLOW)/modes.tcl > $(SLICE)/logs/modes_$$mode.log 2>&1 \
	        || { tail -20 $(SLICE)/logs/modes_$$mode.log; exit 1; }; \
	    sed "s/^/$$mode /" $(SLICE)/reports/slack_$$mode.rpt >> $@; \
	done
	cat $@

$(SLICE)/cts.stamp: $(SLICE)/4_place.odb always
	@$(STAMP) $@ $< $(SLICE_FLOW)/cts.tcl $(SLICE_SCRIPTS) $(SLICE_CONSTRAINTS) flow/common/clock_tree.tcl \
	    THREADS=$(THREADS)

$(SLICE)/4_cts.odb: $(SLICE)/cts.stamp
	$(OPENROAD) $(SLICE_FLOW)/cts.tcl > $(SLICE)/logs/4_cts.log 2>&1 \
	    || (tail -20 $(SLICE)/logs/4_cts.log; rm -f $@; exit 1)
	cat $(SLICE)/reports/cts_tree.rpt $(SLICE)/reports/cts_slack.rpt

$(SLICE)/route.stamp: $(SLICE)/4_cts.odb always
	@$(STAMP) $@ $< $(SLICE_FLOW)/route.tcl $(SLICE_SCRIPTS) $(SLICE_CONSTRAINTS) flow/common/spare_cells.tcl \
	    flow/common/decap.tcl \
	    THREADS=$(THREADS)

$(SLICE)/5_route.odb: $(SLICE)/route.stamp
	$(OPENROAD) $(SLICE_FLOW)/route.tcl > $(SLICE)/logs/5_route.log 2>&1 \
	    || (tail -20 $(SLICE)/logs/5_route.log; rm -f $@; exit 1)
	cat $(SLICE)/reports/grt_slack.rpt

$(SLICE)/eco.stamp: $(SLICE)/5_route.odb always
	@$(STAMP) $@ $< $(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/extract.tcl $(SLICE_SCRIPTS) $(SLICE_CONSTRAINTS) \
	    flow/common/decap.tcl flow/common/parasitics.tcl THREADS=$(THREADS)

# The first round repairs the nets that it changes against placement estimates, which miss their routed
# detours, so a second round repairs what the routed result of the first still misses. The second round runs
# only if the first left a negative slack or an electrical violation on its extracted wires.
$(SLICE)/5_eco.odb: $(SLICE)/eco.stamp
	STAGE=5_route $(OPENROAD) $(SLICE_FLOW)/extract.tcl > $(SLICE)/logs/5_extract.log 2>&1 \
	    || (tail -20 $(SLICE)/logs/5_extract.log; exit 1)
	rm -f $(SLICE)/5_eco_*.odb $(SLICE)/reports/5_eco_*
	last=; for round in 1 2; do \
	    if [ -n "$$last" ] && ! awk '$$4 < 0 || $$11 < 0 {bad = 1} END {exit !bad}' $(SLICE)/reports/5_eco_$${last}_slack.rpt \
	        && [ ! -s $(SLICE)/reports/5_eco_$${last}_electrical.rpt ]; then \
	        echo "round $$round skipped: round $$last left no negative slack and no electrical violation"; break; fi; \
	    ROUND=$$round $(OPENROAD) $(SLICE_FLOW)/eco.tcl > $(SLICE)/logs/5_eco_$$round.log 2>&1 \
	        || { tail -20 $(SLICE)/logs/5_eco_$$round.log; rm -f $@; exit 1; }; \
	    cat $(SLICE)/reports/5_eco_$${round}_slack.rpt $(SLICE)/reports/5_eco_$${round}_electrical.rpt; \
	    last=$$round; \
	done; cp $(SLICE)/5_eco_$$last.odb $@

$(SLICE)/final.stamp: $(SLICE)/5_eco.odb always
	@$(STAMP) $@ $< $(SLICE_FLOW)/final.tcl $(SLICE_FLOW)/modes.tcl $(SLICE_SCRIPTS) $(SLICE_CONSTRAINTS) \
	    flow/common/clock_tree.tcl flow/common/parasitics.tcl THREADS=$(THREADS)

# The SRAM's GDS holds empty placeholder cells, which the merge must let pass.
$(SLICE)/6_final_unfilled.gds: $(SLICE)/final.stamp
	$(OPENROAD) $(SLICE_FLOW)/final.tcl > $(SLICE)/logs/6_final.log 2>&1 \
	    || (tail -20 $(SLICE)/logs/6_final.log; rm -f $(SLICE)/6_final.odb; exit 1)
	rm -f $(SLICE)/reports/final_modes.rpt
	for mode in func mbist shift; do \
	    STAGE=6_final MODE=$$mode $(OPENROAD) $(SLICE_FLOW)/modes.tcl > $(SLICE)/logs/6_final_$$mode.log 2>&1 \
	        || { tail -20 $(SLICE)/logs/6_final_$$mode.log; exit 1; }; \
	    sed "s/^/$$mode /" $(SLICE)/reports/final_slack_$$mode.rpt >> $(SLICE)/reports/final_modes.rpt; \
	done
	cat $(SLICE)/reports/final_modes.rpt $(SLICE)/reports/final_clock_tree_func.rpt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(SLICE)/klayout.lyt --reference-dir $(SLICE) --map-files $(PLATFORM_DIR)/sg13g2.map \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SLICE_BANK_LEF)
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' klayout -zz -rd design_name=hash_slice \
	    -rd in_def=$(SLICE)/6_final.def -rd in_files="$(CELL_GDS) $(SLICE_BANK_GDS)" -rd seal_file= \
	    -rd out_file=$(SLICE)/6_final_unfilled.gds -rd tech_file=$(SLICE)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	    > $(SLICE)/logs/6_stream.log 2>&1 || (tail -20 $(SLICE)/logs/6_stream.log; exit 1)

# density fill of the streamed slice, a stage of its own
$(SLICE)/fill.stamp: $(SLICE)/6_final_unfilled.gds always
	@$(STAMP) $@ $< flow/common/fill.py

# The metals are filled only inside the extent of the drawn layout, which the abstract obstructs, since the top
# routes in the margin around it.
$(SLICE)/6_final.gds: $(SLICE)/fill.stamp
	klayout -zz -rd input=$(SLICE)/6_final_unfilled.gds -rd output=$(SLICE)/6_final_filled.gds -rd report=$(SLICE)/reports/fill.rpt \
	    -rd dense_layers="10 30" -rd keep_to_drawn=1 -r flow/common/fill.py > $(SLICE)/logs/6_fill.log 2>&1 || (tail -20 $(SLICE)/logs/6_fill.log; exit 1)
	mv $(SLICE)/6_final_filled.gds $@
	cat $(SLICE)/reports/fill.rpt

$(SLICE)/views.stamp: $(SLICE)/6_final.gds always
	@$(STAMP) $@ $(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE)/6_final_slow.spef $(SLICE)/6_final_fast.spef \
	    $(SLICE_FLOW)/views.tcl flow/common/platform.tcl

$(SLICE_VIEW_FILES) &: $(SLICE)/views.stamp
	for corner in slow fast typ; do \
	    CORNER=$$corner $(OPENROAD) $(SLICE_FLOW)/views.tcl > $(SLICE)/logs/7_views_$$corner.log 2>&1 \
	        || { tail -20 $(SLICE)/logs/7_views_$$corner.log; exit 1; }; \
	done

# the routed slice's transistor-level netlist, for the top's LVS inside the slice
$(SLICE)/cdl.stamp: $(SLICE)/6_final.gds always
	@$(STAMP) $@ $(SLICE)/6_final.odb $(SLICE_FLOW)/cdl.tcl

$(SLICE)/6_final.cdl: $(SLICE)/cdl.stamp
	$(OPENROAD) $(SLICE_FLOW)/cdl.tcl > $(SLICE)/logs/7_cdl.log 2>&1 || { tail -20 $(SLICE)/logs/7_cdl.log; exit 1; }

# views of the placed slice, so that CI can synthesise and check the top without routing the slice
SLICE_PLACED_VIEW_FILES := $(SLICE)/views_placed/hash_slice.lef $(SLICE)/views_placed/hash_slice_slow.lib \
                           $(SLICE)/views_placed/hash_slice_fast.lib $(SLICE)/views_placed/hash_slice_typ.lib

$(SLICE)/views_placed.stamp: $(SLICE)/4_place.odb always
	@$(STAMP) $@ $(SLICE)/4_place.odb $(SLICE_FLOW)/views.tcl flow/common/platform.tcl

$(SLICE_PLACED_VIEW_FILES) &: $(SLICE)/views_placed.stamp
	for corner in slow fast typ; do \
	    VIEW_SOURCE=placed CORNER=$$corner $(OPENROAD) $(SLICE_FLOW)/views.tcl > $(SLICE)/logs/4_views_$$corner.log 2>&1 \
	        || { tail -20 $(SLICE)/logs/4_views_$$corner.log; exit 1; }; \
	done

$(SLICE)/check.stamp: $(SLICE)/4_place.odb always
	@$(STAMP) $@ $< scripts/check_floorplan.tcl flow/common/platform.tcl

$(SLICE)/reports/check_floorplan.rpt: $(SLICE)/check.stamp
	CHECK_INPUT=$(SLICE)/4_place.odb CHECK_REPORT=$@.new $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(SLICE)/logs/check_floorplan.log 2>&1 || (cat $@.new; exit 1)
	mv $@.new $@

# top level

include flow/hash_slice/antenna.mk
include flow/fail_merger/rules.mk

# the project's own checks

include scripts/checks.mk
include scripts/liberty.mk
include scripts/dft.mk
include scripts/sdc.mk

# sign-off

.PHONY: signoff signoff-hash_slice signoff-fail_merger

# SIGNOFF_FLAGS=--record renews the recorded figures in runs/signoff.csv after a change that moves them
SIGNOFF_FLAGS ?=

# every level from its sources to a filled GDS, the signoff command on each, then the project's own checks
signoff: signoff-hash_slice signoff-fail_merger
	$(MAKE) --no-print-directory -k check-hash_slice check-fail_merger dft liberty-readback

signoff-hash_slice: hash_slice-gds
	signoff run signoff/hash_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/hash_slice

signoff-fail_merger: change1-start change1-final change1-synth change1-masks hash_slice-antenna signoff-hash_slice
	signoff run signoff/fail_merger.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/fail_merger

# hand-off views for chip integration: GDS, LEF, Liberty, netlists (in CDL too), parasitics, constraints,
# the spare-cell maps and the supply figures of the last sign-off runs
HANDOFF := build/handoff

.PHONY: handoff

handoff: hash_slice-gds hash_slice-antenna change1-final change1-views change1-masks sdc-standalone
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/hash_slice $(HANDOFF)/fail_merger
	cp $(SLICE)/6_final.gds $(SLICE)/6_final.v $(SLICE)/6_final_slow.spef $(SLICE)/6_final_fast.spef \
	    $(SLICE)/views/hash_slice_slow.lib $(SLICE)/views/hash_slice_fast.lib \
	    $(SLICE)/views/hash_slice_typ.lib $(SLICE)/6_final.cdl $(SLICE)/spare_cells.csv $(SLICE)/scan_chains.txt \
	    $(HANDOFF)/hash_slice/
	cp constraints/hash_slice/*.sdc $(HANDOFF)/hash_slice/
	cp $(SLICE)/views/hash_slice_antenna.lef $(HANDOFF)/hash_slice/hash_slice.lef
	cp $(CHANGE_BUILD)/6_final.gds $(CHANGE_BUILD)/6_final.v $(CHANGE_BUILD)/6_final.spef \
	    $(CHANGE_BUILD)/6_final_slow.spef $(CHANGE_BUILD)/6_final_fast.spef \
	    $(CHANGE_VIEW_FILES) $(CHANGE_BUILD)/spare_cells.csv $(CHANGE_BUILD)/scan_chains.txt \
	    runs/fail_merger/change1_masks.txt $(HANDOFF)/fail_merger/
	cp constraints/fail_merger/*.sdc $(HANDOFF)/fail_merger/
	for level in hash_slice fail_merger; do \
	    mkdir -p $(HANDOFF)/$$level/sdc && cp $(HANDOFF_SDC)/$$level/*.sdc $(HANDOFF)/$$level/sdc/ || exit 1; \
	done
	for level in hash_slice fail_merger; do \
	    cp build/signoff/$$level/ir/VDD.voltage.csv build/signoff/$$level/ir/VSS.voltage.csv \
	        build/checks/$$level/current_density.rpt $(HANDOFF)/$$level/ || exit 1; \
	    python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); f = r["figures"]; \
	        print("ir_drop_pct", f["ir_drop_pct"]); print("power_mw", f["power_mw"])' \
	        build/signoff/$$level/report.json > $(HANDOFF)/$$level/supply.txt || exit 1; \
	done
	ls -R $(HANDOFF)
