include = "signoff/lsd_top.limits.toml"
design = "designs/lsd_top.json"
patience = 3

[files]
synth = "build/flow/lsd_top/synth.v"
def = "build/flow/lsd_top/final.def"
gds = "build/flow/lsd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsd_top.shift.sdc"]

[[macro]]
name = "lsd_stripe"
lef = "build/flow/lsd_stripe/abstract/lsd_stripe.lef"
gds = "build/flow/lsd_stripe/final.gds"
lib = { slow = "build/flow/lsd_stripe/abstract/lsd_stripe_SS.lib", typical = "build/flow/lsd_stripe/abstract/lsd_stripe_TT.lib", fast = "build/flow/lsd_stripe/abstract/lsd_stripe_FF.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# resets: two-flop synchronizer in each domain, then registered fan-out
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_noc_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain by lsd_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_noc_n"]
modes = ["shift"]
reason = "in shift the synchronizer stages are scan flops; the reset is held inactive by the tester"

# output FIFO between clk_core and clk_noc
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.write_gray", "u_egress.read_gray", "u_egress.flush_request", "u_egress.flush_need", "u_egress.flush_ack"]
reason = "Gray pointers of the output FIFO and the flush request and acknowledge, each through a two-stage lsd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_egress.storage"]
reason = "FIFO words, read on clk_noc only at entries that the synchronized write pointer has passed"
