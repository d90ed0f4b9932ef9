# stand-alone constraints for chip integration, and their read-back against the project's

HANDOFF_SDC ?= build/handoff_sdc
SDC_READBACK ?= $(CHECKS)/sdc_readback
SDC_MODES := func mbist shift
SDC_CORNERS := slow fast

# each level's final netlist and its parasitics, % standing for the corner
SLICE_FINAL_DIR ?= build/hash_slice
TOP_FINAL_DIR ?= build/fail_merger_1.1
SLICE_SPEF ?= $(SLICE_FINAL_DIR)/6_final_%.spef
TOP_SPEF ?= $(TOP_FINAL_DIR)/6_final_%.spef
TOP_SLICE_LIB ?= $(TOP_SLICE_DIR)/hash_slice_%.lib

# The flow's own outputs are brought up to date first. Copies elsewhere are taken as they are.
SLICE_SDC_AFTER := $(if $(filter build/hash_slice,$(SLICE_FINAL_DIR)),hash_slice-final)
TOP_SDC_AFTER := $(if $(filter build/fail_merger_1.1,$(TOP_FINAL_DIR)),change1-final)

.PHONY: sdc-standalone sdc-readback fault-sdc_readback

# one stand-alone sdc for each level, mode and corner, and a read-back of each
# arguments: level, mode, corner, netlist, parasitics, the slice's liberty at the top, the flow's target before
define standalone_sdc
$(HANDOFF_SDC)/$(1)/$(2)_$(3).stamp: always | $(7)
	@$(STAMP) $$@ $(4) $(subst %,$(3),$(5)) $(subst %,$(3),$(6)) $(wildcard constraints/$(1)/*.sdc) /opt/signoff/sdc.tcl \
	    scripts/standalone_sdc.tcl scripts/sdc_design.tcl

$(HANDOFF_SDC)/$(1)/$(2)_$(3).sdc: $(HANDOFF_SDC)/$(1)/$(2)_$(3).stamp
	@mkdir -p $(HANDOFF_SDC)/logs
	SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_NETLIST=$(4) SDC_PARASITICS=$(subst %,$(3),$(5)) \
	    SDC_SLICE_LIB=$(subst %,$(3),$(6)) SDC_INPUT=constraints/$(1)/$(2).sdc SDC_OUTPUT=$$@ $(STA) scripts/standalone_sdc.tcl \
	    > $(HANDOFF_SDC)/logs/$(1)_$(2)_$(3).log 2>&1 || { tail -n 20 $(HANDOFF_SDC)/logs/$(1)_$(2)_$(3).log; exit 1; }

.PHONY: sdc-readback-$(1)-$(2)-$(3)
sdc-readback-$(1)-$(2)-$(3): $(HANDOFF_SDC)/$(1)/$(2)_$(3).sdc
	@tclsh scripts/sdc_readback.tcl -level $(1) -mode $(2) -corner $(3) -netlist $(4) -parasitics $(subst %,$(3),$(5)) \
	    $(if $(6),-slice-lib $(subst %,$(3),$(6))) -project-sdc constraints/$(1)/$(2).sdc -standalone-sdc $$< \
	    -work $(SDC_READBACK)/$(1)
endef

$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
    $(eval $(call standalone_sdc,hash_slice,$(mode),$(corner),$(SLICE_FINAL_DIR)/6_final.v,$(SLICE_SPEF),,$(SLICE_SDC_AFTER)))))
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
    $(eval $(call standalone_sdc,fail_merger,$(mode),$(corner),$(TOP_FINAL_DIR)/6_final.v,$(TOP_SPEF),$(TOP_SLICE_LIB),$(TOP_SDC_AFTER)))))

SDC_RUNS := $(foreach level,hash_slice fail_merger,$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
    $(level)-$(mode)-$(corner))))
SDC_FILES := $(foreach level,hash_slice fail_merger,$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
    $(HANDOFF_SDC)/$(level)/$(mode)_$(corner).sdc)))
SDC_REPORTS := $(patsubst $(HANDOFF_SDC)/%.sdc,$(SDC_READBACK)/%.rpt,$(SDC_FILES))

# every level's stand-alone sdc in each mode at the slow and fast corners
sdc-standalone: $(SDC_FILES)

# Each run times the project's sdc and the stand-alone one in sessions of their own. Every run goes ahead
# whatever the others give, and the target fails if any of them fails or leaves no report.
sdc-readback:
	@mkdir -p $(SDC_READBACK)
	@rm -f $(SDC_REPORTS) $(SDC_READBACK)/readback.rpt
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(addprefix sdc-readback-,$(SDC_RUNS)) || status=1; \
	for report in $(SDC_REPORTS); do \
	    head -n 1 $$report 2>/dev/null || { echo "FAIL $$report is missing"; status=1; }; \
	done > $(SDC_READBACK)/readback.rpt; \
	cat $(SDC_READBACK)/readback.rpt; \
	exit $$status

# the reset's -max input delay in a copy of the slice's stand-alone sdc moved by 0.2 ns, which the read-back must reject
SDC_FAULT := $(SDC_READBACK)/fault

fault-sdc_readback: $(HANDOFF_SDC)/hash_slice/func_slow.sdc
	@mkdir -p $(SDC_FAULT)
	awk '!done && /^set_input_delay .* -max .*\[get_ports rst_n\]$$/ {for (i = 1; i < NF; i++) if ($$i == "-max") {$$(i + 1) += 0.2; done = 1}} \
	    {print} END {exit !done}' $< > $(SDC_FAULT)/func_slow.sdc
	! cmp -s $< $(SDC_FAULT)/func_slow.sdc
	grep "rst_n" $(SDC_FAULT)/func_slow.sdc
	! tclsh scripts/sdc_readback.tcl -level hash_slice -mode func -corner slow -netlist $(SLICE_FINAL_DIR)/6_final.v \
	    -parasitics $(subst %,slow,$(SLICE_SPEF)) -project-sdc constraints/hash_slice/func.sdc \
	    -standalone-sdc $(SDC_FAULT)/func_slow.sdc -work $(SDC_FAULT)
	grep "^port rst_n setup slack" $(SDC_FAULT)/func_slow.rpt
