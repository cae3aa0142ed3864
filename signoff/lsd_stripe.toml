include = "signoff/lsd_stripe.limits.toml"
design = "designs/lsd_stripe.json"
patience = 3

[files]
synth = "build/flow/lsd_stripe/synth.v"
def = "build/flow/lsd_stripe/final.def"
gds = "build/flow/lsd_stripe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsd_stripe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsd_stripe.shift.sdc"]

# every data port has its register at the partition edge on both levels
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

# the configuration registers hold no bit above 26 (Interface specification, Configuration registers)
[[allow]]
what = "unread_input"
names = ["cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "no configuration register has a bit above 26, and bits not listed are ignored"

# test mode selects nothing in this design: no flop has an asynchronous reset and no clock has a test mux
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "declared for the test controller and held by case analysis; every flop resets synchronously and scan_en drives the clock gates' test enables, so there is nothing for it to bypass"
