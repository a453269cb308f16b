# txdpd base revision, with the HOLD register added to the frozen base's routed layout
include = "signoff/txdpd.limits.toml"
design = "designs/txdpd.json"

[files]
synth = "build/hold/synth/txdpd.v"
def = "build/hold/pnr/6_final.def"
gds = "build/hold/pnr/6_final.gds"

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

# reset enters through the two-stage synchronizer in reset_sync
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

# The frozen base's routed layout is the start: its clock tree, pins, pin order and outline stay as
# they are.
[frozen]
start = "build/pnr/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_regs.hold$_SDFFE_PP0P_"]
reason = "HOLD is a new register, so it is a new sink on an existing clock leaf"

# At most 2% of the frozen base's 52,533 placed cells and macros move (taps and fill not counted).
[[goal]]
figure = "cells_moved"
max = 1050

# HOLD takes 18 cells: the flop, its next-state gates, the gated LOOP, the two gated command bits and
# the STATUS bit's decode and select.
[[goal]]
figure = "cells_added"
max = 18
