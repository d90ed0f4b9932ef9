# the slice abstract with the antenna figures of the routed slice, for the top's antenna check

SLICE_ANTENNA_LEF := $(SLICE)/views/hash_slice_antenna.lef

.PHONY: hash_slice-antenna

hash_slice-antenna: $(SLICE_ANTENNA_LEF)

$(SLICE)/antenna_lef.stamp: $(SLICE)/views/hash_slice.lef always
	@$(STAMP) $@ $(SLICE)/6_final.odb $(SLICE)/views/hash_slice.lef $(SLICE_FLOW)/antenna_lef.py

$(SLICE_ANTENNA_LEF): $(SLICE)/antenna_lef.stamp
	mkdir -p $(SLICE)/reports $(SLICE)/logs
	openroad -python -no_splash -exit $(SLICE_FLOW)/antenna_lef.py --database $(SLICE)/6_final.odb \
	    --abstract $(SLICE)/views/hash_slice.lef --output $@ --report $(SLICE)/reports/antenna_lef.rpt \
	    > $(SLICE)/logs/7_antenna_lef.log 2>&1 || { tail -20 $(SLICE)/logs/7_antenna_lef.log; rm -f $@; exit 1; }
	tail -1 $(SLICE)/reports/antenna_lef.rpt
