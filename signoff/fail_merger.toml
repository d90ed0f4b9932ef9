include = "signoff/fail_merger.limits.toml"
design = "designs/fail_merger.json"

# Release 1.1: change 1 made on release 1.0's routed top with spare cells, on metal and via layers only.
# A trial run on an earlier stage names its database with -D odb=...
[vars]
odb = "build/fail_merger_1.1/6_final.odb"
slice_views = "build/hash_slice/views"
slice_lef = "build/hash_slice/views/hash_slice_antenna.lef"

[files]
synth = "build/fail_merger_1.1/1_synth.v"
odb = "$odb"
gds = "build/fail_merger_1.1/6_final.gds"

# release 1.0's routed and filled top, rebuilt from its own RTL
[frozen]
start = "build/fail_merger/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: spare cells take the new logic, and only Metal2 to Metal5 and Via1 to Via4 change. Metal1 is left out because every new Via1 lands on a cell pin and carries a Metal1 enclosure, which the database counts as a Metal1 shape; the router drew no Metal1 wire, and the mask list compares the Metal1 mask of both GDS files"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/fail_merger/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fail_merger/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fail_merger/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "hash_slice"
lef = "$slice_lef"
gds = "build/hash_slice/6_final.gds"
lib = { slow = "$slice_views/hash_slice_slow.lib", fast = "$slice_views/hash_slice_fast.lib", typical = "$slice_views/hash_slice_typ.lib" }

# port budgets in scan shift, and of the test and scan ports, which the
# specification leaves to the project: 40% of the period outside the block
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each reset is asserted at once and released through the reset synchroniser of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "while chains shift, test_mode holds the synchronised resets inactive and the tester holds both reset ports high"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.seed_freeze", "u_apb_regs.settle[2]", "u_apb_regs.u_clear_sync.clear_ack", "u_apb_regs.u_clear_sync.clear_request", "u_apb_regs.u_read_sync.read_ack", "u_apb_regs.u_read_sync.read_request", "u_core_ctrl.core_ready", "u_core_ctrl.seed_req", "u_stat_counters.overflow"]
reason = "request and acknowledge levels of the four-phase handshakes and quasi-static status levels, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.seed_shadow"]
to = ["u_core_ctrl.cfg_seed_data"]
reason = "the shadow seeds are frozen while seed_grant is high, and the core copies them only after seeing seed_grant through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_read_sync.request_index"]
to = ["u_apb_regs.u_read_sync.read_hold"]
reason = "the register index is held with the read request, and the core samples the counter only after the request's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_read_sync.read_hold"]
to = ["u_apb_regs.apb_rdata"]
reason = "the held counter value is stable until the acknowledge, and the APB side takes it only after the acknowledge's synchroniser"

[[crossing]]
scheme = "static"
from = ["u_slice0.drn_data[57]", "u_slice0.drn_data[58]", "u_slice0.drn_data[59]", "u_slice0.drn_data[60]", "u_slice0.drn_data[61]", "u_slice0.drn_data[62]", "u_slice1.drn_data[57]", "u_slice1.drn_data[58]", "u_slice1.drn_data[59]", "u_slice1.drn_data[60]", "u_slice1.drn_data[61]", "u_slice1.drn_data[62]", "u_slice2.drn_data[57]", "u_slice2.drn_data[58]", "u_slice2.drn_data[59]", "u_slice2.drn_data[60]", "u_slice2.drn_data[61]", "u_slice2.drn_data[62]", "u_slice3.drn_data[57]", "u_slice3.drn_data[58]", "u_slice3.drn_data[59]", "u_slice3.drn_data[60]", "u_slice3.drn_data[61]", "u_slice3.drn_data[62]"]
to = ["u_drain_fifo.in_data_q[57]", "u_drain_fifo.in_data_q[58]", "u_drain_fifo.in_data_q[59]", "u_drain_fifo.in_data_q[60]", "u_drain_fifo.in_data_q[61]", "u_drain_fifo.in_data_q[62]"]
reason = "bits 62 to 57 of a slice's entry word are tied to zero inside the slice, so its view gives them no clock"

# Release 1.1's MBIST outcome lies in spare flops, named here as its spare map names them.
[[crossing]]
scheme = "synchroniser"
from = ["spare_64_flop_0"]
reason = "the held MBIST valid (u_mbist_ctrl.result_valid in spare_64_flop_0) passes the two-flop synchroniser of spare_47_flop_0 and spare_47_flop_1"

[[crossing]]
scheme = "qualified"
from = ["spare_80_flop_0"]
to = ["spare_46_flop_1"]
reason = "the held MBIST fail (u_mbist_ctrl.result_fail in spare_80_flop_0) is loaded into u_apb_regs.mbist_fail_held (spare_46_flop_1) only while the first flop after the valid's synchroniser is low, and is stable from the valid's first sample to its fourth, after which STATUS shows it"

# MBIST outcome against its set and clear events, over every pclk phase
[[extra_bench]]
top = "fail_merger_tb"
files = ["tb/fail_merger_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=race_fall_a +sram_fault_ns=0 +sram_fault_stride=2",
    "+test=race_fall_b +sram_fault_ns=0 +sram_fault_stride=2",
    "+test=race_reset_a +sram_fault_ns=0 +sram_fault_stride=2",
    "+test=race_reset_b +sram_fault_ns=0 +sram_fault_stride=2",
    "+test=race_pulse_a +sram_fault_ns=0 +sram_fault_stride=2",
    "+test=race_pulse_b +sram_fault_ns=0 +sram_fault_stride=2",
]

# STATUS bit 1 against the core's ready flag over every pclk phase, and rst_n during MBIST
[[extra_bench]]
top = "fail_merger_tb"
files = ["tb/fail_merger_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=ready_reset",
    "+test=ready_mbist",
    "+test=mbist_reset +sram_fault_ns=0 +sram_fault_stride=2",
]

# mutants of release 1.1's MBIST outcome, each of which the bench must catch
[[fault]]
patch = "tests/faults/mbist_capture_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_done_one_sample.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_done_three_samples.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_fail_not_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_fail_unheld.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_no_entry_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_reset_kept.patch"
fails = "bench"

# a clear that presetn withdraws must release the ingress at its end, which the reset_apb case checks with records sent after it
[[fault]]
patch = "tests/faults/clear_withdrawn_held.patch"
fails = "bench"

# ports
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so bits 1:0 of the APB address are ignored, as the interface states"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flows swap every flop for a mux-D scan flop and stitch the chains after global placement"
