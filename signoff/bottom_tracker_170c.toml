include = ["signoff/bottom_tracker_170c.limits.toml", "signoff/power_sources.toml"]

design = "grade_c/design.json"

name = "bottom_tracker_170c"

[vars]
layout = "build/grade_c/layout"

[files]
synth = "build/grade_c/synth/bottom_tracker.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bottom_tracker_170.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bottom_tracker_170.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Clock and reset ports, which the limits leave out
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Functional ports during shift keep their functional budgets
[[timing.port]]
name = "bf_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Crossings between clk and hclk, and the asynchronous core reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode holds the core reset synchronizer released during shift, so rst_n reaches only its two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.request", "u_settings.acknowledge", "u_events.g_event*.request", "u_events.g_event*.acknowledge"]
reason = "requests and acknowledges of the four-phase settings and event handshakes, each into a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_host.settings_copy", "u_host.clear_copy"]
reason = "the settings copy holds while its request is up, and the core loads it behind the clock gate that the synchronized request opens"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through reset_sync"

[[allow]]
what = "constant_output"
names = ["ahb_resp"]
reason = "the slave never answers with an error, so HRESP is tied to OKAY"

# Scan ports in functional mode: a quarter of each clock's period, as in shift
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.47]
output_ns = [0.0, 1.47]
driver = "sg13g2_buf_2"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size", "ahb_trans[0]"]
reason = "every access is a word access, and a sequential transfer is served like a non-sequential one"

# Threshold edges: a threshold one off in any lane changes the records only
# for cells at or just above it, which the locked bench seldom produces
[[extra_bench]]
top = "threshold_tb"
files = ["build/grade_c/src/model/tracker_model.sv", "tests/threshold_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# The revision drops in where release 2.2 sits, with its outline, pins and pin order
[frozen]
start = "build/grade_b/layout/final.def"
keep = ["pins", "pin_order", "outline"]

# Faults of the own checks on the revision's layout
[[fault]]
name = "scan_chain_order"
build = "python3 tests/faults/swap_chain_flops.py build/grade_c/layout/final.v build/grade_c/layout/chains.txt 3 200"
command = "make grade-c-check-scan"
says = "chain 3 has its flops in another order than the record"
needs = ["build/grade_c/layout/final.v", "build/grade_c/layout/chains.txt"]

[[fault]]
name = "control_flop_without_reset"
build = "python3 tests/faults/unreset_flop.py build/grade_c/layout/final.v u_output.rec_tlast"
command = "make grade-c-check-reset-x"
says = "rec_tlast is x after reset"
needs = ["build/grade_c/layout/final.v"]

[[fault]]
name = "gates_replaced_by_buffers"
build = "python3 tests/faults/ungate_clocks.py build/grade_c/layout/final.v 94.9"
command = "make grade-c-check-gated-flops"
says = "of flops are behind a clock gate, below 95"
needs = ["build/grade_c/layout/final.v"]

[[fault]]
name = "test_enable_on_tie_cell"
build = "python3 tests/faults/tie_test_enable.py build/grade_c/layout/final.v"
command = "make grade-c-check-gate-enables"
says = "SCE comes from cell fault_test_enable_tie (sg13g2_tielo)"
needs = ["build/grade_c/layout/final.v"]

[[fault]]
name = "slice_register_moved"
build = "python3 tests/faults/move_slot_register.py build/grade_c/layout/final.def build/grade_c/layout/slices.csv 6"
command = "make grade-c-check-slices"
says = "from its slot, more than 5 um"
needs = ["build/grade_c/layout/final.def", "build/grade_c/layout/slices.csv"]

[[fault]]
name = "macro_rotated"
build = "python3 tests/faults/rotate_macro.py build/grade_c/layout/placed.def"
command = "make grade-c-check-floorplan"
says = "orientation R180 (R0 or MX)"
needs = ["build/grade_c/layout/placed.def", "build/grade_c/layout/chains.txt"]

[[fault]]
name = "placed_chain_of_1001"
build = "python3 tests/faults/join_chains.py build/grade_c/layout/placed.def build/grade_c/layout/chains.txt 0 1001"
command = "make grade-c-check-floorplan"
says = "MISS: chain 0: 1001 flops from scan_in[0] to scan_out[0]"
needs = ["build/grade_c/layout/placed.def", "build/grade_c/layout/chains.txt"]

[[fault]]
name = "recorded_chain_of_1001"
build = "python3 tests/faults/join_record_chains.py build/grade_c/layout/chains.txt 0 1001"
command = "make grade-c-check-floorplan"
says = "chain 0 (1001 listed, 1001 lines"
needs = ["build/grade_c/layout/placed.def", "build/grade_c/layout/chains.txt"]

[[fault]]
name = "negative_setup_slack"
build = "python3 tests/faults/set_figure.py build/grade_c/layout/final_slack.txt setup_wns_ns slow -0.050"
command = "make grade-c-check-route"
says = "setup_wns_ns -0.050 ns and no pending row"
needs = ["build/grade_c/layout/final_slack.txt", "build/grade_c/layout/global_route_overflow.txt"]

[[fault]]
name = "overflow_above_pending"
build = "python3 tests/faults/set_figure.py build/grade_c/layout/global_route_overflow.txt overflow_tracks repaired 100"
command = "make grade-c-check-route"
says = "repaired global route 100 tracks over the adjusted capacity"
needs = ["build/grade_c/layout/final_slack.txt", "build/grade_c/layout/global_route_overflow.txt"]

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/move_lef_pin.py build/grade_c/handoff/bottom_tracker.lef rec_tvalid 0.48"
command = "make grade-c-lef-check"
says = "MISS: pin rec_tvalid shapes"
needs = ["build/grade_b/handoff/bottom_tracker.lef", "build/grade_c/handoff/bottom_tracker.lef"]

[[fault]]
name = "spare_input_untied"
build = "python3 tests/faults/move_def_pin.py build/grade_c/layout/final.def spare_4_3_nand2_0 A"
command = "make grade-c-check-spares"
says = "spare logic inputs not on a tie cell: spare_4_3_nand2_0/A"
needs = ["build/grade_c/layout/final.def", "build/grade_c/layout/spares.txt", "build/grade_c/layout/chains.txt"]

[[fault]]
name = "spare_flop_on_ungated_clock"
build = "python3 tests/faults/move_def_pin.py build/grade_c/layout/final.def spare_4_3_flop CLK clk"
command = "make grade-c-check-spares"
says = "spare_4_3_flop/CLK from port clk"
needs = ["build/grade_c/layout/final.def", "build/grade_c/layout/spares.txt", "build/grade_c/layout/chains.txt"]

[[fault]]
name = "input_antenna_above_limit"
build = "python3 tests/faults/set_antenna_ratio.py build/grade_c/handoff/bottom_tracker_antenna.txt scan_in[13] 55.17"
command = "make grade-c-antenna"
says = "MISS: scan_in[13] CAR 55.17 in the revision, above 50"
needs = ["build/grade_b/handoff/bottom_tracker_antenna.txt", "build/grade_c/handoff/bottom_tracker_antenna.txt"]

[[fault]]
name = "macro_clock_late"
build = "make grade-c-plant-macro-clock-fault"
command = "make grade-c-check-macro-clock"
says = "MISS g_bank[0].u_bank.g_half[0].u_sram.u_macro:"
needs = ["build/grade_c/route/cts.odb"]

[[fault]]
name = "idle_toggle_flops"
build = "python3 tests/faults/toggle_flops.py build/grade_c/layout/final.v build/grade_c/layout/final.def 1400"
command = "make grade-c-check-idle-power"
says = "of the busy figure, above 15%"
needs = ["build/grade_c/layout/final.v", "build/grade_c/layout/final.def", "build/grade_c/layout/final.spef"]
release = true
