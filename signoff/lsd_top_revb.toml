include = "signoff/lsd_top.limits.toml"
design = "designs/lsd_top.json"
patience = 3

# revision B keeps revision A's synthesized netlist, placed and routed again in the smaller outline
[files]
synth = "build/flow/lsd_top/synth.v"
def = "build/flow/lsd_top/revb/final.def"
gds = "build/flow/lsd_top/revb/final.gds"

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

# scan inputs into the partitions, false in func like the top's own scan inputs
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_stripe*.scan_in"]
modes = ["func"]
reason = "in func scan_en is 0 in every partition, so no flop takes its scan input; the chains are timed in shift"

# output FIFO between clk_core and clk_noc
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.write_gray", "u_egress.read_gray", "u_egress.flush_request", "u_egress.flush_need", "u_egress.flush_ack"]
reason = "Gray pointers of the output FIFO and the flush request and acknowledge, each through a two-stage lsd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_egress.storage"]
reason = "FIFO words, read on clk_noc only at entries that the synchronized write pointer has passed"

# bits that the record and status formats fix at 0 (Interface specification, Segment records and Status)
[[allow]]
what = "constant_output"
names = ["seg_tdata[81]", "seg_tdata[82]", "seg_tdata[83]", "seg_tdata[84]", "seg_tdata[85]", "seg_tdata[86]", "seg_tdata[87]", "seg_tdata[88]", "seg_tdata[89]", "seg_tdata[90]", "seg_tdata[91]", "seg_tdata[92]", "seg_tdata[93]", "seg_tdata[94]", "seg_tdata[95]", "seg_tdata[96]", "seg_tdata[97]", "seg_tdata[98]", "seg_tdata[99]", "seg_tdata[100]", "seg_tdata[101]", "seg_tdata[102]", "seg_tdata[103]", "seg_tdata[104]", "seg_tdata[105]", "seg_tdata[106]", "seg_tdata[107]", "seg_tdata[108]", "seg_tdata[109]", "seg_tdata[110]", "seg_tdata[111]", "seg_tdata[112]", "seg_tdata[113]", "seg_tdata[114]", "seg_tdata[115]", "seg_tdata[116]", "seg_tdata[117]", "seg_tdata[118]", "seg_tdata[119]", "seg_tdata[120]", "seg_tdata[121]", "seg_tdata[122]", "seg_tdata[123]", "seg_tdata[124]", "seg_tdata[125]", "seg_tdata[126]", "seg_tdata[127]"]
reason = "record bits 127 to 81 are 0 in every record; the 128-bit beat is the NoC's width"

[[allow]]
what = "constant_output"
names = ["vc_status[2]", "vc_status[3]", "vc_status[4]", "vc_status[5]", "vc_status[6]", "vc_status[7]"]
reason = "status bits 7 to 2 are reserved and read 0"

# revision A's routed top; the strip change freezes the top's RTL, netlist and pins
[frozen]
start = "build/flow/lsd_top/final.def"
keep = ["ports", "logic", "pin_order"]
reason = "revision B is placed and routed again from revision A's netlist, so only sizing, buffering and the clock tree may change, and the north pins move down with the north edge in the same order; exact pin positions are compared by make compare-pins"

# outline of revision B: the north 0.06 H (31.59 um) given away, 669.520 x 494.910 um or 331,352.1 um²
[[goal]]
figure = "die_area_um2"
max = 331353

[[goal]]
figure = "die_height_um"
max = 494.91

[[goal]]
figure = "die_width_um"
min = 669.52
max = 669.52
