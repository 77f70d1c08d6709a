# lns_engine as built: files, modes, macros, scan ports and crossings

# The supply feeds follow the chip grid that the specification assumes.
include = ["signoff/lns_engine.limits.toml", "signoff/lns_engine.feeds.toml"]
design = "designs/lns_engine.json"
# The top holds four slices and 170,000 cells of its own, so every tool gets
# three times its usual time.
patience = 3

[files]
synth = "build/lns_engine/synth.v"
def = "build/lns_engine/final.def"
gds = "build/lns_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lns_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lns_engine.shift.sdc"]

# pool SRAMs; the kit ships no working model
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# SRAMs inside the slices
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# hardened slice, placed four times
[[macro]]
name = "lns_slice"
lef = "build/lns_slice/lns_slice.lef"
gds = "build/lns_slice/final.gds"
lib = { slow = "build/lns_slice/lns_slice_slow.lib", typical = "build/lns_slice/lns_slice_typical.lib", fast = "build/lns_slice/lns_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each raw reset passes a three-flop synchronizer in its own clock and reaches nothing else"

# scan inputs in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "functional mode holds scan_en low, so no scan flop captures its scan input, and the functional SDC cuts the paths from scan_in for that reason"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.access_request*"]
reason = "the request level enters clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.access_write*", "u_regport.access_addr*", "u_regport.access_wdata*"]
reason = "the access is held from the request on, and the core loads it only once the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regmaster.access_acknowledge*", "u_regmaster.access_busy*"]
reason = "the acknowledge and busy levels enter clk_reg through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regmaster.access_rdata*"]
reason = "the read data is held while the acknowledge is high, and clk_reg loads it only once the synchronized acknowledge is high"

# Port budgets beside the specification's: the scan ports in both modes, and
# the functional ports kept at their functional budgets in shift.
[[timing.port]]
name = ["ing*"]
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["egr*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["reg_*", "scan_in[19]", "scan_out[19]"]
modes = ["func", "shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
