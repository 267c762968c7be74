# TOA engine sign-off, ECO revision
# The stepping's limits (60 ps of hold uncertainty, 1.0 ns transition) come from its own
# limits file; the ECO constraints set the same figures on top of the base constraints.

include = ["signoff/toa_engine_eco.limits.toml", "signoff/toa_engine.power.toml", "signoff/toa_engine.coverage.toml"]
design = "design.json"

# Flat 170,000 cells with seven SRAMs: the tools need more time than at the default size
patience = 4

# The flow's stage folder, which -D stage=FOLDER moves
[vars]
stage = "build/flow"

[files]
synth = "$stage/synth.v"
odb = "$stage/eco.odb"
gds = "$stage/eco.gds"

# Changes against the routed base
# The ECO adds and resizes cells and moves them by 10 um at most, so placement is
# left out. It may touch 4% of the base's 205,055 instances (fill, decap and tap
# cells aside).
[frozen]
start = "$stage/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_touched"
value = "cells_added + cells_resized + cells_moved"
max = 8202

# The flow places the SRAM from a run-time copy of its LEF with antenna gate areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Power workload
# The power run keeps the ring at its specified 100 ns through the template load
# (+ring_spec), and the window starts after the load.
[power]
workload = "test=workload +ring_spec"
from_ns = "workload_start_ns"

# Modes
# The flow times the functional SDC with scan_en and test_mode free. Sign-off's
# functional mode holds both at 0 through test_controls, and shift holds both at 1.
[[mode]]
name = "func"
sdc = ["constraints/toa_engine_eco_func.sdc"]
vars = { test_controls = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/toa_engine_eco_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the flops after the floorplan and chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In test mode both reset synchronizers are bypassed, and the tester drives each reset as an input of its own clock"

# Register handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*req", "u_regs*core_ack", "u_regs*core_active"]
reason = "Four-phase request and acknowledge, and the core's out-of-reset flag, each through a toa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node*packet*", "u_regs*core_rdata*", "u_regs*core_status*"]
reason = "Address, write flag and data are held while the request is high; read data and status are held while the acknowledge is high"

# Reserved fields
[[allow]]
what = "drivers"
names = ["clock_trunk_1", "clock_branch_*"]
reason = "The trunk's last stage, the first two H-tree levels and the arms to nodes moved off an SRAM are each driven by two clkinv_16 in parallel, input to input and output to output"

[[allow]]
what = "constant_output"
names = ["res_data[62]"]
reason = "Bit 62 of both result beats is reserved and always 0"

[[allow]]
what = "unread_input"
names = ["desc_data[53]", "desc_data[54]", "desc_data[55]"]
reason = "Descriptor bits 55:53 are reserved and ignored"

# SRAM pins with a limit that no cell meets
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM's Liberty limits address and mask inputs to a 0.04 ns transition, which no sky130hd driver reaches; they are held to the SDC's 1.0 ns"
