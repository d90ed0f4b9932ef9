DFT := build/dft
DFT_STAGES := 6_final 5_route 4_cts 4_place

# the latest stitched database of a level, or its placed one to report as missing
dft_db = $(or $(firstword $(wildcard $(foreach stage,$(DFT_STAGES),build/$(1)/$(stage).odb))),build/$(1)/4_place.odb)

.PHONY: dft scan-sim-hash_slice scan-sim-fail_merger four-state-sim four-state-sim-netlist dft-check-bad

# every scan and four-state check, with the failing cases
dft: scan-sim-hash_slice scan-sim-fail_merger four-state-sim four-state-sim-netlist dft-check-bad

# every chain flushed end to end at the shift period, the slice alone and the top with its four slices
scan-sim-hash_slice:
	tclsh scripts/scan_shift_sim.tcl -level hash_slice -netlist $(call dft_db,hash_slice) -work $(DFT)/scan_hash_slice

scan-sim-fail_merger:
	tclsh scripts/scan_shift_sim.tcl -level fail_merger -netlist $(call dft_db,fail_merger_1.1) \
	    -slice-netlist $(call dft_db,hash_slice) -work $(DFT)/scan_fail_merger

# no control output unknown after reset, on the RTL and on the top's latest netlist
four-state-sim:
	tclsh scripts/four_state_sim.tcl -work $(DFT)/four_state_rtl

four-state-sim-netlist:
	tclsh scripts/four_state_sim.tcl -netlist $(call dft_db,fail_merger_1.1) -slice-netlist $(call dft_db,hash_slice) \
	    -work $(DFT)/four_state_netlist

# Both checks must fail on a bad input made here from the good one: the slice netlist with the scan input of
# one flop in the middle of chain 0 left open, and a copy of the RTL in which mbist_done has no reset value.
dft-check-bad: scan-sim-hash_slice
	@mkdir -p $(DFT)/bad
	flop=$$(awk '/^chain 0 / {on = 1; next} /^chain/ {on = 0} on && ++n == 500 {gsub(/\\/, ""); print $$1; exit}' \
	    $(dir $(call dft_db,hash_slice))scan_chains.txt); \
	awk -v flop="$$flop" '$$2 == flop || $$2 == "\\" flop {cut = 1} cut && sub(/\.SCD\([^)]*\)/, ".SCD()") {cut = 0; cuts++} \
	    {print} END {exit cuts != 1}' $(DFT)/scan_hash_slice/hash_slice.v > $(DFT)/bad/hash_slice_cut.v
	if tclsh scripts/scan_shift_sim.tcl -level hash_slice -netlist $(DFT)/bad/hash_slice_cut.v \
	    -chains $(dir $(call dft_db,hash_slice))scan_chains.txt -work $(DFT)/bad/scan > $(DFT)/bad/scan.log 2>&1; then \
	    echo "the scan shift simulation passed a cut chain"; exit 1; fi
	grep "^SCAN FAIL chain 0: expected length" $(DFT)/bad/scan.log
	rm -rf $(DFT)/bad/rtl
	cp -r rtl $(DFT)/bad/rtl
	sed -i "0,/mbist_done <= 1'b0;/{//d}" $(DFT)/bad/rtl/mbist_ctrl.sv
	! cmp -s rtl/mbist_ctrl.sv $(DFT)/bad/rtl/mbist_ctrl.sv
	if tclsh scripts/four_state_sim.tcl -rtl $(DFT)/bad/rtl -work $(DFT)/bad/four_state > $(DFT)/bad/four_state.log 2>&1; then \
	    echo "the four-state simulation passed an unreset mbist_done"; exit 1; fi
	grep -m 1 "^FOUR-STATE FAIL mbist_done is x" $(DFT)/bad/four_state.log
