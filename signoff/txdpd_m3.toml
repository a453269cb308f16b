# txdpd_m3: the derivative at M = 3, a layout of its own
include = "signoff/txdpd_m3.limits.toml"
design = "designs/txdpd_m3.json"

[files]
synth = "build/m3/synth/txdpd_m3.v"
def = "build/m3/pnr/6_final.def"
gds = "build/m3/pnr/6_final.gds"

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
defines = ["HOLD_DUT=txdpd_m3"]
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
