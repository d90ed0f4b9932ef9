# the clock-tree paths of each level's Liberty views read back against the clock latencies of its routed database

LIBERTY_READBACK := $(CHECKS)/liberty_readback
LIBERTY_CORNERS := slow fast typ

# the top whose views are handed off: the latest change when there is one, else the release's own
LIBERTY_TOP_BUILD ?= $(or $(CHANGE_BUILD),$(TOP_BUILD))
LIBERTY_TOP_VIEWS ?= $(or $(CHANGE_VIEW_FILES),$(TOP_VIEW_FILES))

.PHONY: liberty-readback fault-liberty_readback

# arguments: level, its build folder, corner, the slice's view at the top, the views' own target
define liberty_readback
$(LIBERTY_READBACK)/$(1)_$(3).stamp: always | $(5)
	@$(STAMP) $$@ $(2)/views/$(1)_$(3).lib $(2)/6_final.odb $(2)/6_final$(if $(filter typ,$(3)),,_$(3)).spef $(4) \
	    scripts/liberty_readback.tcl flow/common/platform.tcl

$(LIBERTY_READBACK)/$(1)_$(3).rpt: $(LIBERTY_READBACK)/$(1)_$(3).stamp
	@mkdir -p $(LIBERTY_READBACK)/logs
	LEVEL=$(1) CORNER=$(3) VIEW=$(2)/views/$(1)_$(3).lib DATABASE=$(2)/6_final.odb \
	    SPEF=$(2)/6_final$(if $(filter typ,$(3)),,_$(3)).spef SLICE_VIEW=$(4) REPORT=$$@.new \
	    $(OPENROAD) scripts/liberty_readback.tcl > $(LIBERTY_READBACK)/logs/$(1)_$(3).log 2>&1 \
	    || { cat $$@.new 2>/dev/null || tail -n 5 $(LIBERTY_READBACK)/logs/$(1)_$(3).log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef

$(foreach corner,$(LIBERTY_CORNERS),$(eval $(call liberty_readback,hash_slice,$(SLICE),$(corner),,$(SLICE_VIEW_FILES))))
$(foreach corner,$(LIBERTY_CORNERS),$(eval $(call liberty_readback,fail_merger,$(LIBERTY_TOP_BUILD),$(corner),$(TOP_SLICE_DIR)/hash_slice_$(corner).lib,$(LIBERTY_TOP_VIEWS))))

LIBERTY_REPORTS := $(foreach level,hash_slice fail_merger,$(foreach corner,$(LIBERTY_CORNERS),\
    $(LIBERTY_READBACK)/$(level)_$(corner).rpt))

# every view of both levels, each corner in a session of its own
liberty-readback: $(LIBERTY_REPORTS)
	@cat $(LIBERTY_REPORTS)

# the top's slow view with its min and max clock-tree paths exchanged, which the read-back must reject
LIBERTY_FAULT := $(FAULTS)/liberty_readback

fault-liberty_readback: $(LIBERTY_TOP_BUILD)/views/fail_merger_slow.lib
	@mkdir -p $(LIBERTY_FAULT)
	sed -e 's/min_clock_tree_path/exchanged_clock_tree_path/; s/max_clock_tree_path/min_clock_tree_path/' \
	    -e 's/exchanged_clock_tree_path/max_clock_tree_path/' $< > $(LIBERTY_FAULT)/fail_merger_slow.lib
	! cmp -s $< $(LIBERTY_FAULT)/fail_merger_slow.lib
	! LEVEL=fail_merger CORNER=slow VIEW=$(LIBERTY_FAULT)/fail_merger_slow.lib DATABASE=$(LIBERTY_TOP_BUILD)/6_final.odb \
	    SPEF=$(LIBERTY_TOP_BUILD)/6_final_slow.spef SLICE_VIEW=$(TOP_SLICE_DIR)/hash_slice_slow.lib \
	    REPORT=$(LIBERTY_FAULT)/fail_merger_slow.rpt $(OPENROAD) scripts/liberty_readback.tcl \
	    > $(LIBERTY_FAULT)/readback.log 2>&1
	grep "^slow  clk  max_rise .* FAIL$$" $(LIBERTY_FAULT)/fail_merger_slow.rpt
