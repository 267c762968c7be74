# TOA refinement engine, ECO revision of the next stepping: the specification's limits
# Targets apply at ss, 1.60 V, 100 C with 5% OCV; hold is also timed at ff.
# The stepping is qualified only with 60 ps of hold uncertainty and a 1.0 ns transition
# limit; every other limit is the base revision's.

kind = "block"
kit = "sky130hd"

# Planned size corrected at RTL freeze to about 175,000 cells: each of the four fit lanes
# takes eight multiplies a point at one point a cycle. This ceiling is twice that estimate.
cells = 350000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

[timing]
max_slew_ns = 1.0
max_delay_ns = 12.195

# Clocks: core at 82 MHz and configuration ring at 10 MHz in func; both at 25 MHz in shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.195
uncertainty_ns = [0.06, 0.37]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.06, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.37]

# Detector links, west edge, adjacent neighbour
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Result link, east edge, across the die to the host interface
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Configuration ring, south edge, 45 ns of the 100 ns ring period
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Other ports in func: scan, test, clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Every port in shift, 18 ns of the 40 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Sustained throughput: one reply per 400 cycles with four fit lanes
[[goal]]
figure = "bench_cycles_per_reply"
max = 400

# Outline at RTL freeze: 3,210 x 2,140 um, the 3:2 die that gives 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6869400
