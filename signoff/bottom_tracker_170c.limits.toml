# Bottom and obstacle tracker, 170 MHz grade, revision C: the specification's limits for the revision's only level.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 58,500 cells (release 2.2's 54,546 with the delay lines' read multiplexers, their clock gates and index registers); the grade's ceiling of 112,000 stands, about twice that.
cells = 112000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional, 170 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.88
uncertainty_ns = [0.05, 0.19]

# Fabric clock, functional
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz in both domains
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Beamformer stream
[[timing.port]]
name = "bf_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

# Record stream
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 20

# Host bus
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports during shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Ping throughput: 1,024 beams of 256 samples, first beat accepted to last record accepted
[[goal]]
figure = "bench_ping_cycles"
max = 34000

# Release 1.0's outline, so that the revision drops into the same place: 2,116.80 x 1,587.60 um
[[goal]]
figure = "die_area_um2"
max = 3361000

# Setup margin at slow, kept for the chip's own timing of the block
[[goal]]
figure = "setup_slack_ns"
min = 0.100

# Power for the sustained workload at the typical corner: about a ninth below release 2.2's 90.1 mW
[[goal]]
figure = "power_mw"
max = 80.0
