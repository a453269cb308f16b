# txdpd ECO revision: the denominator floor and the sticky clip flag on the routed base
include = "signoff/txdpd.limits.toml"
design = "designs/txdpd_eco.json"

[files]
synth = "build/eco/synth/txdpd.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txdpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txdpd_shift.sdc"]

# HOLD from a shadow write to firmware's swap, in both modes
[[extra_bench]]
top = "hold_tb"
files = ["tb/hold_tb.sv"]
plusargs = ["+test=manual", "+test=loop"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk; u_reset_sync releases it after two stages"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is asynchronous to clk in shift mode too; the synchronizer is not bypassed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["tx_in_tlast"]
reason = "TX in carries no frames, so tlast is accepted with every beat and has no use in the block"

# The routed base is the start: its clock tree, pins, pin order and outline stay as they are.
[frozen]
start = "build/pnr/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_regs.clip_flag$_SDFF_PP0_", "u_regs.hold$_SDFFE_PP0P_"]
reason = "the sticky clip flag and HOLD are new registers, so each is a new sink on an existing clock leaf"

# At most 2% of the base's 52,533 placed cells and macros move (taps and fill not counted).
[[goal]]
figure = "cells_moved"
max = 1050

# The floor takes at most 78 cells (a gate for each bit of d in each polarity that the first stage
# reads, eight for the compare and its select, six select buffers), the flag 18 (the flop and 17
# gates) and HOLD 18 (the flop and 17 gates).
[[goal]]
figure = "cells_added"
max = 114
