include = ["signoff/bottom_tracker_170.limits.toml", "signoff/power_sources.toml"]

design = "grade/design.json"

name = "bottom_tracker_170"

[vars]
layout = "build/grade/layout"

[files]
synth = "build/grade/synth/bottom_tracker.v"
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
what = "constant_output"
names = ["rec_tdata[125]", "rec_tdata[126]", "rec_tdata[127]"]
reason = "the record format keeps bits 127 to 125 at zero"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size", "ahb_trans[0]"]
reason = "every access is a word access, and a sequential transfer is served like a non-sequential one"

# Threshold edges: a threshold one off in any lane changes the records only
# for cells at or just above it, which the locked bench seldom produces
[[extra_bench]]
top = "threshold_tb"
files = ["build/grade/src/model/tracker_model.sv", "tests/threshold_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# The grade keeps release 1.0's outline, pins and pin order
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
