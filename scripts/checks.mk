# the project's own sign-off checks, beside the signoff command

CHECKS := build/checks
STA := sta -no_init -no_splash -exit
PYTHON_EXE ?= python3

# inputs: final databases and GDS from the flows, netlists, parasitics and ir results from signoff's runs
SLICE_FINAL ?= build/hash_slice/6_final.odb
TOP_FINAL ?= build/fail_merger_1.1/6_final.odb
TOP_GDS ?= build/fail_merger_1.1/6_final.gds
TOP_USED_SPARES ?= build/fail_merger_1.1/spare_cells.csv
SLICE_SIGNOFF ?= build/signoff/hash_slice
TOP_SIGNOFF ?= build/signoff/fail_merger
TOP_SDC_DIR ?= constraints/fail_merger
FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= slow fast

FLAT_ENV = TOP_SIGNOFF=$(TOP_SIGNOFF) SLICE_SIGNOFF=$(SLICE_SIGNOFF) TOP_SDC_DIR=$(TOP_SDC_DIR)

.PHONY: check-hash_slice check-fail_merger check-faults

# every check of a level runs, and the target fails if any of them fails
check-hash_slice:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k check-hash_slice-outline check-hash_slice-decap check-hash_slice-spare_cells \
	    check-hash_slice-current_density

check-fail_merger:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k check-fail_merger-flat_timing check-fail_merger-clock_tree \
	    check-fail_merger-decap check-fail_merger-spare_cells check-fail_merger-current_density \
	    check-fail_merger-tm2_spacing

# layout checks on a level's final database
define layout_checks
.PHONY: check-$(1)-outline check-$(1)-decap check-$(1)-spare_cells check-$(1)-current_density

check-$(1)-outline check-$(1)-decap check-$(1)-spare_cells: check-$(1)-%:
	@mkdir -p $(CHECKS)/$(1)/logs
	@rm -f $(CHECKS)/$(1)/$$*.rpt
	$(4) CHECK_ODB=$(2) CHECK_DIR=$(CHECKS)/$(1) $(OPENROAD) scripts/$$*.tcl > $(CHECKS)/$(1)/logs/$$*.log 2>&1 \
	    || { cat $(CHECKS)/$(1)/$$*.rpt 2>/dev/null || tail -n 5 $(CHECKS)/$(1)/logs/$$*.log; exit 1; }
	@cat $(CHECKS)/$(1)/$$*.rpt

check-$(1)-current_density:
	@mkdir -p $(CHECKS)/$(1)/logs
	@rm -f $(CHECKS)/$(1)/current_density.rpt
	CHECK_ODB=$(2) IR_DIR=$(3)/ir CHECK_DIR=$(CHECKS)/$(1) $(OPENROAD) scripts/current_density.tcl \
	    > $(CHECKS)/$(1)/logs/current_density.log 2>&1 \
	    || { cat $(CHECKS)/$(1)/current_density.rpt 2>/dev/null || tail -n 5 $(CHECKS)/$(1)/logs/current_density.log; exit 1; }
	@cat $(CHECKS)/$(1)/current_density.rpt
endef

$(eval $(call layout_checks,hash_slice,$(SLICE_FINAL),$(SLICE_SIGNOFF)))
$(eval $(call layout_checks,fail_merger,$(TOP_FINAL),$(TOP_SIGNOFF),USED_MAP=$(TOP_USED_SPARES)))

# flat timing and the clock tree over the hierarchy, one sta session for each mode and corner
.PHONY: check-fail_merger-flat_timing check-fail_merger-clock_tree check-fail_merger-tm2_spacing

check-fail_merger-flat_timing check-fail_merger-clock_tree: check-fail_merger-%:
	@mkdir -p $(CHECKS)/fail_merger/logs
	@rm -f $(CHECKS)/fail_merger/$*_*.rpt
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(CHECKS)/fail_merger/logs/$*_$${mode}_$$corner.log; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner CHECK_DIR=$(CHECKS)/fail_merger $(FLAT_ENV) \
	            $(STA) scripts/$*.tcl > $$log 2>&1 || status=1; \
	        cat $(CHECKS)/fail_merger/$*_$${mode}_$$corner.rpt 2>/dev/null \
	            || echo "FAIL $$mode $$corner: `grep -m 1 Error $$log`"; \
	    done; \
	done; \
	exit $$status

check-fail_merger-tm2_spacing:
	@mkdir -p $(CHECKS)/fail_merger
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TOP_GDS) --report $(CHECKS)/fail_merger/tm2_spacing.rpt

# Each check must fail once on a bad input. The bad inputs are made here from the good ones, so a check
# that passes them, or stops on something else, fails this target.
FAULTS := $(CHECKS)/faults

.PHONY: fault-flat_timing fault-flat_parasitics fault-clock_tree fault-outline fault-decap fault-spare_cells fault-spare_group \
        fault-spare_map fault-current_density fault-tm2_spacing fault-mask_list fault-start_fingerprint

check-faults:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k fault-flat_timing fault-flat_parasitics fault-clock_tree \
	    fault-outline fault-decap fault-spare_cells fault-spare_group fault-spare_map fault-current_density fault-tm2_spacing \
	    fault-sdc_readback fault-mask_list fault-start_fingerprint fault-liberty_readback

# setup uncertainty above the period
fault-flat_timing:
	@mkdir -p $(FAULTS)/flat_timing/sdc
	echo "source $(abspath $(TOP_SDC_DIR))/func.sdc" > $(FAULTS)/flat_timing/sdc/func.sdc
	echo "set_clock_uncertainty -setup 9.0 [get_clocks clk]" >> $(FAULTS)/flat_timing/sdc/func.sdc
	! FLAT_MODE=func FLAT_CORNER=slow CHECK_DIR=$(FAULTS)/flat_timing $(FLAT_ENV) TOP_SDC_DIR=$(FAULTS)/flat_timing/sdc \
	    $(STA) scripts/flat_timing.tcl > $(FAULTS)/flat_timing/check.log 2>&1
	grep "^FAIL func" $(FAULTS)/flat_timing/flat_timing_func_slow.rpt

# the slice's parasitics with all but their first 20 nets left out
fault-flat_parasitics:
	@mkdir -p $(FAULTS)/flat_parasitics/slice
	awk '/^\*D_NET/ {nets++} nets <= 20' $(SLICE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    > $(FAULTS)/flat_parasitics/slice/slow_1p08V_125C.spef
	! FLAT_MODE=func FLAT_CORNER=slow CHECK_DIR=$(FAULTS)/flat_parasitics $(FLAT_ENV) \
	    SLICE_PARASITICS=$(FAULTS)/flat_parasitics/slice $(STA) scripts/flat_timing.tcl > $(FAULTS)/flat_parasitics/check.log 2>&1
	grep "connected drivers have no parasitics or partial ones" $(FAULTS)/flat_parasitics/check.log

# a clock-path slew limit that no tree meets
fault-clock_tree:
	@mkdir -p $(FAULTS)/clock_tree/sdc
	echo "source $(abspath $(TOP_SDC_DIR))/func.sdc" > $(FAULTS)/clock_tree/sdc/func.sdc
	echo "set_max_transition -clock_path 0.001 [get_clocks clk]" >> $(FAULTS)/clock_tree/sdc/func.sdc
	! FLAT_MODE=func FLAT_CORNER=slow CHECK_DIR=$(FAULTS)/clock_tree $(FLAT_ENV) TOP_SDC_DIR=$(FAULTS)/clock_tree/sdc \
	    $(STA) scripts/clock_tree.tcl > $(FAULTS)/clock_tree/check.log 2>&1
	grep "^FAIL .* clock-slew" $(FAULTS)/clock_tree/clock_tree_func_slow.rpt

# the slice's die made square
fault-outline:
	@mkdir -p $(FAULTS)/outline
	echo 'read_db $(SLICE_FINAL); set die [[ord::get_db_block] getDieArea]; set square [odb::Rect];' \
	    '$$square init [$$die xMin] [$$die yMin] [expr {[$$die xMin] + [$$die dx]}] [expr {[$$die yMin] + [$$die dx]}];' \
	    '[ord::get_db_block] setDieArea $$square; write_db $(FAULTS)/outline/square.odb' > $(FAULTS)/outline/make.tcl
	$(OPENROAD) $(FAULTS)/outline/make.tcl > $(FAULTS)/outline/make.log 2>&1
	! CHECK_ODB=$(FAULTS)/outline/square.odb CHECK_DIR=$(FAULTS)/outline $(OPENROAD) scripts/outline.tcl \
	    > $(FAULTS)/outline/check.log 2>&1
	grep "^FAIL outline" $(FAULTS)/outline/outline.rpt

# every decap cell removed from the slice
fault-decap:
	@mkdir -p $(FAULTS)/decap
	echo 'read_db $(SLICE_FINAL); foreach inst [[ord::get_db_block] getInsts] {' \
	    'if {[string match sg13g2_decap_* [[$$inst getMaster] getName]]} {odb::dbInst_destroy $$inst}};' \
	    'write_db $(FAULTS)/decap/bare.odb' > $(FAULTS)/decap/make.tcl
	$(OPENROAD) $(FAULTS)/decap/make.tcl > $(FAULTS)/decap/make.log 2>&1
	! CHECK_ODB=$(FAULTS)/decap/bare.odb CHECK_DIR=$(FAULTS)/decap $(OPENROAD) scripts/decap.tcl \
	    > $(FAULTS)/decap/check.log 2>&1
	grep "^FAIL decap" $(FAULTS)/decap/decap.rpt

# spares removed from a final layout, after which the window check must fail
# arguments: case, database, instance pattern, the failing line expected
define spare_fault
fault-$(1):
	@mkdir -p $(FAULTS)/$(1)
	rm -f $(FAULTS)/$(1)/bare.odb
	echo 'read_db $(2); foreach net [[ord::get_db_block] getNets] {$$$$net setDoNotTouch 0};' \
	    'foreach inst [[ord::get_db_block] getInsts] {' \
	    'if {[string match $(3) [$$$$inst getName]]} {$$$$inst setDoNotTouch 0; odb::dbInst_destroy $$$$inst}};' \
	    'write_db $(FAULTS)/$(1)/bare.odb' > $(FAULTS)/$(1)/make.tcl
	$(OPENROAD) $(FAULTS)/$(1)/make.tcl > $(FAULTS)/$(1)/make.log 2>&1
	! $(5) CHECK_ODB=$(FAULTS)/$(1)/bare.odb CHECK_DIR=$(FAULTS)/$(1) $(OPENROAD) scripts/spare_cells.tcl \
	    > $(FAULTS)/$(1)/check.log 2>&1
	grep "$(4)" $(FAULTS)/$(1)/spare_cells.rpt
endef

# every spare of the slice, and one group of the top, whose window must be the only one left without a group
$(eval $(call spare_fault,spare_cells,$(SLICE_FINAL),spare_*,^FAIL windows))
$(eval $(call spare_fault,spare_group,$(TOP_FINAL),spare_0_*,^FAIL windows .* 1 lack one$$$$,USED_MAP=$(TOP_USED_SPARES)))

# the change's map with its first used cell left out, so that the cell reads as a spare that lost its ties
fault-spare_map:
	@mkdir -p $(FAULTS)/spare_map
	awk -F, -v OFS=, 'NR > 1 && $$NF != "" && !done {$$NF = ""; done = 1} {print}' $(TOP_USED_SPARES) \
	    > $(FAULTS)/spare_map/spare_cells.csv
	! USED_MAP=$(FAULTS)/spare_map/spare_cells.csv CHECK_ODB=$(TOP_FINAL) CHECK_DIR=$(FAULTS)/spare_map \
	    $(OPENROAD) scripts/spare_cells.tcl > $(FAULTS)/spare_map/check.log 2>&1
	grep "^FAIL tied" $(FAULTS)/spare_map/spare_cells.rpt

# one segment of the slice's grid carrying an ampere
fault-current_density:
	@mkdir -p $(FAULTS)/current_density/ir
	rm -f $(FAULTS)/current_density/ir/*.csv
	awk -F, -v OFS=, 'NR == 1 {print; next} !done && $$1 == $$4 {$$7 = "1.0"; done = 1} {print}' \
	    $(SLICE_SIGNOFF)/ir/VDD.current.csv > $(FAULTS)/current_density/ir/VDD.current.csv
	! CHECK_ODB=$(SLICE_FINAL) IR_DIR=$(FAULTS)/current_density/ir CHECK_DIR=$(FAULTS)/current_density \
	    $(OPENROAD) scripts/current_density.tcl > $(FAULTS)/current_density/check.log 2>&1
	grep "^FAIL current-density [1-9]" $(FAULTS)/current_density/current_density.rpt

# a 10 um line and a 2 um line 3 um apart over 100 um, below the top's layout
fault-tm2_spacing:
	@mkdir -p $(FAULTS)/tm2_spacing
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]);'\
	' top = layout.top_cell(); box = top.dbbox(); shapes = top.shapes(layout.layer(134, 0));'\
	' shapes.insert(db.DBox(box.left, box.bottom - 40, box.left + 100, box.bottom - 30));'\
	' shapes.insert(db.DBox(box.left, box.bottom - 27, box.left + 100, box.bottom - 25));'\
	' layout.write(sys.argv[2])' $(TOP_GDS) $(FAULTS)/tm2_spacing/close.gds
	! $(PYTHON_EXE) scripts/tm2_spacing.py $(FAULTS)/tm2_spacing/close.gds \
	    --report $(FAULTS)/tm2_spacing/tm2_spacing.rpt > $(FAULTS)/tm2_spacing/check.log 2>&1
	grep "^FAIL tm2-spacing *1 places" $(FAULTS)/tm2_spacing/tm2_spacing.rpt

# The integration notes' figure tables, from the last sign-off runs and own checks, with the clock arrival at the
# register and SRAM clock pins measured over both levels. RUN names the runs and COMMIT their flow's commit, for
# example: make integration-tables RUN="run 12 and sign-off signoff-3" COMMIT=6871be7
INSERTION_DIR ?= $(CHECKS)/fail_merger

.PHONY: integration-tables

integration-tables:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "name the runs and their commit: RUN=... COMMIT=..."; exit 1; }
	@mkdir -p $(INSERTION_DIR)/logs
	for corner in $(FLAT_CORNERS); do \
	    log=$(INSERTION_DIR)/logs/clock_insertion_$$corner.log; \
	    FLAT_MODE=func FLAT_CORNER=$$corner CHECK_DIR=$(INSERTION_DIR) $(FLAT_ENV) $(STA) scripts/clock_insertion.tcl \
	        > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/integration_tables.py --run "$(RUN)" --commit "$(COMMIT)" --signoff $(dir $(TOP_SIGNOFF)) \
	    --checks $(CHECKS) --clock-insertion $(INSERTION_DIR) \
	    --top-lef $(CHANGE_BUILD)/views/fail_merger.lef --top-chains $(CHANGE_BUILD)/scan_chains.txt \
	    --top-spares $(CHANGE_BUILD)/spare_cells.csv

# release 1.0's GDS against a copy with one Metal1 box added, a mask the change may not touch
fault-mask_list:
	@mkdir -p $(FAULTS)/mask_list
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    top = layout.top_cell(); top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write(sys.argv[2])' \
	    build/fail_merger/6_final.gds $(FAULTS)/mask_list/metal1.gds
	! $(PYTHON_EXE) scripts/mask_list.py build/fail_merger/6_final.gds $(FAULTS)/mask_list/metal1.gds \
	    --output $(FAULTS)/mask_list/masks.txt > $(FAULTS)/mask_list/check.log 2>&1
	grep "^8/0 .*elsewhere" $(FAULTS)/mask_list/masks.txt

# release 1.0's fingerprint with the netlist's hash changed
fault-start_fingerprint:
	@mkdir -p $(FAULTS)/start_fingerprint
	sed '/6_final.v$$/s/^./x/' $(RELEASE_FINGERPRINT) > $(FAULTS)/start_fingerprint/release.sha256
	! python3 scripts/layout_fingerprint.py $(TOP_BUILD) --expect $(FAULTS)/start_fingerprint/release.sha256 \
	    > $(FAULTS)/start_fingerprint/check.log 2>&1
	grep "^DIFFERS 6_final.v" $(FAULTS)/start_fingerprint/check.log
