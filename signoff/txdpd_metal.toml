# txdpd metal revision: the FLOOR status bit and the revision number, metal-only on the ECO revision
include = "signoff/txdpd.limits.toml"
design = "designs/txdpd_metal.json"

[files]
synth = "build/metal/synth/txdpd.v"
def = "build/metal/pnr/6_final.def"
gds = "build/metal/pnr/6_final.gds"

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

# The ECO revision's routed layout is the start: a metal-only change keeps every cell in its place and
# the layers that it does not need.
[frozen]
start = "build/eco/pnr/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change from the spare gates on the ECO revision"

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
