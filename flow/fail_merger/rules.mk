TOP_BUILD := build/fail_merger
TOP_FLOW := flow/fail_merger
TOP_SDC := constraints/fail_merger
TOP_SLICE_DIR ?= build/hash_slice/views

# Change 1 is a metal-only fix on release 1.0's layout, so the top's flow lays out release 1.0's RTL, which the
# committed patch of the change gives back from rtl/. The patch must apply exactly, with no fuzz.
RELEASE_RTL := build/release_1.0/rtl
CHANGE_PATCH := eco/change1.patch
TOP_RTL_SOURCES := $(filter-out rtl/hash_slice.sv rtl/sram_sp_512x64.sv,$(sort $(wildcard rtl/*.sv)))
TOP_RTL := $(patsubst rtl/%,$(RELEASE_RTL)/%,$(TOP_RTL_SOURCES))

$(TOP_RTL) &: $(TOP_RTL_SOURCES) $(CHANGE_PATCH)
	rm -rf $(RELEASE_RTL)
	mkdir -p $(RELEASE_RTL)
	cp $(TOP_RTL_SOURCES) $(RELEASE_RTL)/
	patch --reverse --fuzz=0 --no-backup-if-mismatch -p2 -d $(RELEASE_RTL) < $(CHANGE_PATCH)

TOP_CONSTRAINTS := $(TOP_SDC)/common.sdc $(TOP_SDC)/func.sdc $(TOP_SDC)/mbist.sdc $(TOP_SDC)/shift.sdc
TOP_SLICE_VIEWS := $(addprefix $(TOP_SLICE_DIR)/,hash_slice.lef hash_slice_slow.lib hash_slice_fast.lib)
TOP_SCRIPTS := flow/common/platform.tcl flow/common/report.tcl flow/common/scan_stitch.tcl \
               flow/common/spare_cells.tcl $(TOP_FLOW)/checks.tcl
TOP_ORFS := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_ORFS_NETLIST := $(TOP_ORFS)/results/$(PLATFORM)/fail_merger/base/1_2_yosys.v

# Placement and repair repeat exactly only at one thread count, so the top's
# stages keep theirs whatever the slice runs with.
TOP_THREADS := 6
TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

# every stage reads its inputs from these
TOP_ENV := PROJECT_ROOT=$(CURDIR) SLICE_VIEWS=$(abspath $(TOP_SLICE_DIR)) SDC=$(TOP_SDC)/func.sdc \
           REPORTS=$(TOP_BUILD)/reports THREADS=$(TOP_THREADS)

.PHONY: fail_merger-synth fail_merger-floorplan fail_merger-pdn fail_merger-place fail_merger-modes \
        fail_merger-ci fail_merger-cts fail_merger-route fail_merger-eco fail_merger-final fail_merger-gds \
        fail_merger-views

TOP_VIEW_FILES := $(TOP_BUILD)/views/fail_merger.lef $(TOP_BUILD)/views/fail_merger.cdl \
                  $(TOP_BUILD)/views/fail_merger_slow.lib $(TOP_BUILD)/views/fail_merger_fast.lib \
                  $(TOP_BUILD)/views/fail_merger_typ.lib

# A stamp is rewritten only when the content of its inputs changes, so the
# stage behind it reruns only then.
.PHONY: fail_merger-always
fail_merger-always:

# top synthesis with the slice as a black box
fail_merger-synth: $(TOP_BUILD)/1_synth.v

# top floorplan: outline, slices, fifo macros, pins and scan flops
fail_merger-floorplan: $(TOP_BUILD)/2_floorplan.odb

# top power grid and taps
fail_merger-pdn: $(TOP_BUILD)/3_pdn.odb

# top placement with slow-corner timing and a layout picture
fail_merger-place: $(TOP_BUILD)/4_place.odb

# the placed top read in every mode
fail_merger-modes: $(TOP_BUILD)/reports/modes.rpt

# the top through placement with all its checks
fail_merger-ci: fail_merger-place fail_merger-modes

# clock trees of clk and pclk, then setup and hold repair at both corners
fail_merger-cts: $(TOP_BUILD)/4_cts.odb

# slice-boundary diodes, global route, repair and decap, then detailed route, antenna repair and filler cells
fail_merger-route: $(TOP_BUILD)/5_route.odb

# electrical repair on the extracted wires of the routed top, rerouted incrementally, with antenna repair,
# new decap and filler
fail_merger-eco: $(TOP_BUILD)/5_eco.odb

# routed database, netlist, parasitics, timing in every mode, the filled GDS and a layout picture
fail_merger-final: $(TOP_BUILD)/6_final.gds

# hand-off views of the routed top: LEF abstract, a timing model for each corner, CDL netlist
fail_merger-views: $(TOP_VIEW_FILES)

# the whole top from its sources to the filled GDS, with the routed slice behind it
fail_merger-gds: hash_slice-gds fail_merger-final

$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SLICE_VIEWS) fail_merger-always
	@$(STAMP) $@ $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_SDC)/func.sdc $(TOP_SDC)/common.sdc $(TOP_SLICE_VIEWS)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_ORFS) TOP_RTL_DIR=$(CURDIR)/$(RELEASE_RTL) \
	    PROJECT_ROOT=$(CURDIR) SLICE_VIEWS=$(abspath $(TOP_SLICE_DIR)) $(TOP_ORFS_NETLIST) \
	    > $(TOP_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1)
	cp $(TOP_ORFS)/reports/$(PLATFORM)/fail_merger/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	awk '/^ +[0-9]+ .* sg13g2_/ && !/sg13g2_(buf|tie)/ {cells += $$1} \
	    END {printf "top cells without buffers and ties: %d (estimate 14000)\n", cells}' \
	    $(TOP_BUILD)/reports/synth_stat.txt | tee $(TOP_BUILD)/reports/synth_cells.rpt
	cp $(TOP_ORFS_NETLIST) $@

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v fail_merger-always
	@$(STAMP) $@ $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS) \
	    $(TOP_SLICE_VIEWS) THREADS=$(TOP_THREADS)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TOP_ENV) NETLIST=$(TOP_BUILD)/1_synth.v RESULT=$@ \
	    $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/logs/2_floorplan.log; rm -f $@; exit 1)

$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/2_floorplan.odb fail_merger-always
	@$(STAMP) $@ $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SCRIPTS) THREADS=$(TOP_THREADS)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(TOP_ENV) FLOORPLAN=$(TOP_BUILD)/2_floorplan.odb RESULT=$@ \
	    $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_BUILD)/logs/3_pdn.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/logs/3_pdn.log; rm -f $@; exit 1)

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/3_pdn.odb fail_merger-always
	@$(STAMP) $@ $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/place.tcl flow/common/spare_sites.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS) \
	    $(TOP_SLICE_VIEWS) THREADS=$(TOP_THREADS)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/place.stamp
	$(TOP_ENV) PDN=$(TOP_BUILD)/3_pdn.odb RESULT=$@ IMAGE=$(TOP_BUILD)/place.png \
	    $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/logs/4_place.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/logs/4_place.log; rm -f $@; exit 1)
	cat $(TOP_BUILD)/reports/place_slack.rpt

$(TOP_BUILD)/reports/modes.rpt: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/modes.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS) \
                                  flow/common/clock_tree.tcl
	rm -f $@
	for mode in func mbist shift; do \
	    $(TOP_ENV) DATABASE=$< MODE=$$mode $(TOP_OPENROAD) $(TOP_FLOW)/modes.tcl \
	        > $(TOP_BUILD)/logs/modes_$$mode.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/modes_$$mode.log; exit 1; }; \
	    sed "s/^/$$mode /" $(TOP_BUILD)/reports/slack_$$mode.rpt >> $@; \
	done
	cat $@

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/4_place.odb fail_merger-always
	@$(STAMP) $@ $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_fanout.tcl $(TOP_SCRIPTS) flow/common/clock_tree.tcl \
	    $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS) THREADS=$(TOP_THREADS)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	$(TOP_ENV) PLACED=$(TOP_BUILD)/4_place.odb RESULT=$@ \
	    $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/logs/4_cts.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/logs/4_cts.log; rm -f $@; exit 1)
	cat $(TOP_BUILD)/reports/cts_tree.rpt $(TOP_BUILD)/reports/cts_slack.rpt

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/4_cts.odb fail_merger-always
	@$(STAMP) $@ $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/resources.tcl $(TOP_SCRIPTS) flow/common/decap.tcl \
	    $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS) THREADS=$(TOP_THREADS)

$(TOP_BUILD)/5_route_grt.odb: $(TOP_BUILD)/route.stamp
	$(TOP_ENV) CTS=$(TOP_BUILD)/4_cts.odb RESULT=$@ \
	    $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl > $(TOP_BUILD)/logs/5_route.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/logs/5_route.log; rm -f $@; exit 1)
	cat $(TOP_BUILD)/reports/grt_slack.rpt

$(TOP_BUILD)/detail_route.stamp: $(TOP_BUILD)/5_route_grt.odb fail_merger-always
	@$(STAMP) $@ $(TOP_BUILD)/5_route_grt.odb $(TOP_FLOW)/detail_route.tcl $(TOP_SCRIPTS) flow/common/decap.tcl $(TOP_SLICE_VIEWS) \
	    THREADS=$(TOP_THREADS)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/detail_route.stamp
	$(TOP_ENV) GLOBAL_ROUTE=$(TOP_BUILD)/5_route_grt.odb RESULT=$@ \
	    $(TOP_OPENROAD) $(TOP_FLOW)/detail_route.tcl > $(TOP_BUILD)/logs/5_detail_route.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/logs/5_detail_route.log; rm -f $@; exit 1)
	grep -E "DRT-0199|ANT-0002" $(TOP_BUILD)/logs/5_detail_route.log | tail -4

TOP_FIFO_GDS := $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
TOP_FIFO_LEF := $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TOP_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
TOP_SLICE_GDS := build/hash_slice/6_final.gds

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_route.odb fail_merger-always
	@$(STAMP) $@ $(TOP_BUILD)/5_route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_buffers.tcl $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/resources.tcl \
	    $(TOP_SCRIPTS) flow/common/decap.tcl flow/common/parasitics.tcl flow/common/clock_tree.tcl $(TOP_CONSTRAINTS) \
	    $(TOP_SLICE_VIEWS) $(TOP_SLICE_DIR)/hash_slice_typ.lib THREADS=$(TOP_THREADS)

# A second round runs on the first's result only if the first left a net over a slew or load limit, or a clock
# pin over 140 ps at the typical corner, on its extracted wires. Rerouting after the first round's buffers made
# two nets of the drain macro's write data slower than before.
$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/eco.stamp
	$(TOP_ENV) DATABASE=$(TOP_BUILD)/5_route.odb \
	    $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl > $(TOP_BUILD)/logs/5_extract.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/logs/5_extract.log; exit 1)
	rm -f $(TOP_BUILD)/5_eco_*.odb $(TOP_BUILD)/reports/eco_*
	last=; for round in 1 2; do \
	    if [ -n "$$last" ] && [ ! -s $(TOP_BUILD)/reports/eco_$${last}_electrical.rpt ] \
	        && [ ! -s $(TOP_BUILD)/reports/eco_$${last}_clock_slew.rpt ]; then break; fi; \
	    input=$(TOP_BUILD)/5_route.odb; [ -z "$$last" ] || input=$(TOP_BUILD)/5_eco_$$last.odb; \
	    $(TOP_ENV) ROUND=$$round ROUTED=$$input RESULT=$(TOP_BUILD)/5_eco_$$round.odb \
	        $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/logs/5_eco_$$round.log 2>&1 \
	        || { tail -20 $(TOP_BUILD)/logs/5_eco_$$round.log; rm -f $@; exit 1; }; \
	    cat $(TOP_BUILD)/reports/eco_$${round}_slack.rpt $(TOP_BUILD)/reports/eco_$${round}_electrical.rpt \
	        $(TOP_BUILD)/reports/eco_$${round}_clock_slew.rpt; \
	    last=$$round; \
	done; cp $(TOP_BUILD)/5_eco_$$last.odb $@

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/5_eco.odb fail_merger-always
	@$(STAMP) $@ $(TOP_BUILD)/5_eco.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/modes.tcl $(TOP_FLOW)/stream.py \
	    $(TOP_SCRIPTS) flow/common/clock_tree.tcl flow/common/parasitics.tcl flow/common/fill.py $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS) \
	    $(TOP_SLICE_GDS) THREADS=$(TOP_THREADS)

# database, netlist and parasitics, then timing in every mode, then the GDS
# with the slice's and the macros' layouts merged, filled last
# arguments: build folder, routed database, layout picture
define top_final
	$$(TOP_ENV) REPORTS=$(1)/reports ROUTED=$(2) RESULT=$(1)/6_final.odb IMAGE=$(3) \
	    $$(TOP_OPENROAD) $$(TOP_FLOW)/final.tcl > $(1)/logs/6_final.log 2>&1 \
	    || (tail -20 $(1)/logs/6_final.log; rm -f $(1)/6_final.odb; exit 1)
	rm -f $(1)/reports/final_modes.rpt
	for mode in func mbist shift; do \
	    $$(TOP_ENV) REPORTS=$(1)/reports DATABASE=$(1)/6_final.odb PARASITICS=$(1)/6_final PREFIX=final_ MODE=$$$$mode \
	        $$(TOP_OPENROAD) $$(TOP_FLOW)/modes.tcl > $(1)/logs/6_final_$$$$mode.log 2>&1 \
	        || { tail -20 $(1)/logs/6_final_$$$$mode.log; exit 1; }; \
	    sed "s/^/$$$$mode /" $(1)/reports/final_slack_$$$$mode.rpt >> $(1)/reports/final_modes.rpt; \
	done
	cat $(1)/reports/final_modes.rpt $(1)/reports/final_clock_tree_func.rpt
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(1)/klayout.lyt --reference-dir $(1) --map-files $$(PLATFORM_DIR)/sg13g2.map \
	    --lef-files $$(PLATFORM_DIR)/lef/sg13g2_tech.lef $$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(TOP_FIFO_LEF) \
	    $$(TOP_SLICE_DIR)/hash_slice.lef
	klayout -zz -rd def_file=$(1)/6_final.def -rd tech_file=$(1)/klayout.lyt \
	    -rd cell_files="$$(TOP_CELL_GDS) $$(TOP_FIFO_GDS)" -rd block_files=$$(TOP_SLICE_GDS) \
	    -rd allow_empty='RM_IHPSG13_(1P|2P)_BITKIT_16x2_.*' -rd design=fail_merger \
	    -rd output=$(1)/6_final_unfilled.gds -r $$(TOP_FLOW)/stream.py \
	    > $(1)/logs/6_stream.log 2>&1 || (tail -20 $(1)/logs/6_stream.log; exit 1)
	klayout -zz -rd input=$(1)/6_final_unfilled.gds -rd output=$(1)/6_final_filled.gds \
	    -rd report=$(1)/reports/fill.rpt \
	    -rd filled_cells=hash_slice -rd top_metal2=1 -rd dense_layers="10 30 50" \
	    -r flow/common/fill.py > $(1)/logs/6_fill.log 2>&1 \
	    || (tail -20 $(1)/logs/6_fill.log; exit 1)
	mv $(1)/6_final_filled.gds $(1)/6_final.gds
	cat $(1)/reports/fill.rpt
	$$(PYTHON_EXE) scripts/tm2_spacing.py $(1)/6_final.gds --report $(1)/reports/tm2_spacing.rpt
endef

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/final.stamp
$(eval $(TOP_BUILD)/6_final.gds: ; $(call top_final,$(TOP_BUILD),$(TOP_BUILD)/5_eco.odb,runs/fail_merger/final.png))

# hand-off views of a routed top, one corner a session
# arguments: build folder, its view files
define top_views
$(1)/views.stamp: $(1)/6_final.gds build/hash_slice/6_final.cdl fail_merger-always
	@$$(STAMP) $$@ $(1)/6_final.odb $(1)/6_final.spef $(1)/6_final_slow.spef $(1)/6_final_fast.spef \
	    $$(TOP_FLOW)/views.tcl flow/common/platform.tcl $$(TOP_SLICE_VIEWS) \
	    $$(TOP_SLICE_DIR)/hash_slice_typ.lib build/hash_slice/6_final.cdl

$(2) &: $(1)/views.stamp
	for corner in slow fast typ; do \
	    $$(TOP_ENV) DATABASE=$(1)/6_final.odb VIEWS=$(1)/views SLICE_CDL=build/hash_slice/6_final.cdl \
	        CORNER=$$$$corner $$(TOP_OPENROAD) $$(TOP_FLOW)/views.tcl > $(1)/logs/7_views_$$$$corner.log 2>&1 \
	        || { tail -20 $(1)/logs/7_views_$$$$corner.log; exit 1; }; \
	done
endef

$(eval $(call top_views,$(TOP_BUILD),$(TOP_VIEW_FILES)))

# change 1: the MBIST outcome in STATUS, made on release 1.0's routed and filled top with spare cells, on metal
# and via layers only

CHANGE_BUILD := build/fail_merger_1.1
CHANGE_ORFS := $(CURDIR)/$(CHANGE_BUILD)/orfs
CHANGE_ORFS_NETLIST := $(CHANGE_ORFS)/results/$(PLATFORM)/fail_merger/base/1_2_yosys.v
CHANGE_VIEW_FILES := $(subst $(TOP_BUILD)/,$(CHANGE_BUILD)/,$(TOP_VIEW_FILES))

.PHONY: change1-synth change1-route change1-final change1-views change1-masks

# release 1.1's RTL synthesised as release 1.0's was, the netlist that the change is proved against
change1-synth: $(CHANGE_BUILD)/1_synth.v

# the change on the routed database: spare cells joined, changed nets routed again
change1-route: $(CHANGE_BUILD)/5_change.odb

# release 1.1's database, netlist, parasitics, timing in every mode and filled GDS
change1-final: $(CHANGE_BUILD)/6_final.gds

# release 1.1's hand-off views
change1-views: $(CHANGE_VIEW_FILES)

# the masks that differ between release 1.0 and release 1.1, layer by layer
change1-masks: runs/fail_merger/change1_masks.txt

$(CHANGE_BUILD)/synth.stamp: $(TOP_SLICE_VIEWS) fail_merger-always
	@$(STAMP) $@ $(TOP_RTL_SOURCES) $(TOP_FLOW)/config.mk $(TOP_SDC)/func.sdc $(TOP_SDC)/common.sdc $(TOP_SLICE_VIEWS)

$(CHANGE_BUILD)/1_synth.v: $(CHANGE_BUILD)/synth.stamp
	rm -rf $(CHANGE_ORFS)
	mkdir -p $(CHANGE_BUILD)/logs $(CHANGE_BUILD)/reports
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(CHANGE_ORFS) TOP_RTL_DIR=$(CURDIR)/rtl \
	    PROJECT_ROOT=$(CURDIR) SLICE_VIEWS=$(abspath $(TOP_SLICE_DIR)) $(CHANGE_ORFS_NETLIST) \
	    > $(CHANGE_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(CHANGE_BUILD)/logs/1_synth.log; exit 1)
	cp $(CHANGE_ORFS_NETLIST) $@

$(CHANGE_BUILD)/change.stamp: $(TOP_BUILD)/6_final.gds $(SLICE_ANTENNA_LEF) fail_merger-always
	@$(STAMP) $@ $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final_slow.spef \
	    $(TOP_BUILD)/6_final_fast.spef $(TOP_FLOW)/change1.tcl $(TOP_FLOW)/eco_buffers.tcl $(TOP_FLOW)/resources.tcl \
	    $(TOP_FLOW)/slice_antenna.py $(SLICE_ANTENNA_LEF) \
	    $(TOP_SCRIPTS) flow/common/clock_tree.tcl flow/common/parasitics.tcl $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS) \
	    $(TOP_SLICE_DIR)/hash_slice_typ.lib THREADS=$(TOP_THREADS)

$(CHANGE_BUILD)/5_change.odb: $(CHANGE_BUILD)/change.stamp
	mkdir -p $(CHANGE_BUILD)/logs $(CHANGE_BUILD)/reports
	openroad -python -no_splash -exit $(TOP_FLOW)/slice_antenna.py --database $(TOP_BUILD)/6_final.odb \
	    --lef $(SLICE_ANTENNA_LEF) --output $(CHANGE_BUILD)/5_start.odb > $(CHANGE_BUILD)/logs/5_start.log 2>&1 \
	    || (tail -20 $(CHANGE_BUILD)/logs/5_start.log; exit 1)
	$(TOP_ENV) REPORTS=$(CHANGE_BUILD)/reports START=$(CHANGE_BUILD)/5_start.odb START_PARASITICS=$(TOP_BUILD)/6_final \
	    RESULT=$@ \
	    $(TOP_OPENROAD) $(TOP_FLOW)/change1.tcl > $(CHANGE_BUILD)/logs/5_change.log 2>&1 \
	    || (tail -20 $(CHANGE_BUILD)/logs/5_change.log; rm -f $@; exit 1)
	cp $(TOP_BUILD)/scan_chains.txt $(CHANGE_BUILD)/scan_chains.txt
	cat $(CHANGE_BUILD)/reports/change1_slack_before.rpt $(CHANGE_BUILD)/reports/change1_slack.rpt \
	    $(CHANGE_BUILD)/reports/change1_electrical.rpt $(CHANGE_BUILD)/reports/change1_clock_slew.rpt

$(CHANGE_BUILD)/final.stamp: $(CHANGE_BUILD)/5_change.odb fail_merger-always
	@$(STAMP) $@ $(CHANGE_BUILD)/5_change.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/modes.tcl $(TOP_FLOW)/stream.py \
	    $(TOP_SCRIPTS) flow/common/clock_tree.tcl flow/common/parasitics.tcl flow/common/fill.py $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS) \
	    $(TOP_SLICE_GDS) THREADS=$(TOP_THREADS)

$(CHANGE_BUILD)/6_final.gds: $(CHANGE_BUILD)/final.stamp
$(eval $(CHANGE_BUILD)/6_final.gds: ; $(call top_final,$(CHANGE_BUILD),$(CHANGE_BUILD)/5_change.odb,runs/fail_merger/final_1.1.png))

$(eval $(call top_views,$(CHANGE_BUILD),$(CHANGE_VIEW_FILES)))

# generated, with its generator, and committed
runs/fail_merger/change1_masks.txt: $(TOP_BUILD)/6_final.gds $(CHANGE_BUILD)/6_final.gds scripts/mask_list.py
	$(PYTHON_EXE) scripts/mask_list.py $(TOP_BUILD)/6_final.gds $(CHANGE_BUILD)/6_final.gds --output $@

# The start of change 1 must be release 1.0's layout. Its database, DEF, netlist and GDS are held to the
# fingerprint of release 1.0 built from its own commit.
RELEASE_FINGERPRINT := runs/fail_merger/release-1.0.sha256

.PHONY: change1-start

change1-start: $(TOP_BUILD)/6_final.gds
	@mkdir -p $(TOP_BUILD)/reports
	python3 scripts/layout_fingerprint.py $(TOP_BUILD) --expect $(RELEASE_FINGERPRINT) \
	    --output $(TOP_BUILD)/reports/start_fingerprint.txt
