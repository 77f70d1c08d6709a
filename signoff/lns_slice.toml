# lns_slice as built: files, modes, macros and the slice's own port budgets

include = "signoff/lns_slice.limits.toml"
design = "designs/lns_slice.json"

[files]
synth = "build/lns_slice/synth.v"
def = "build/lns_slice/final.def"
gds = "build/lns_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lns_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lns_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Both sides of every slice port are registered. The top gets 400 ps of each
# cycle for its flop and the wire along the spine, and the slice the rest, but
# for the reset (350 ps) and for the result port's ready and the pool credit
# (300 ps), which reach the slice pins with time to spare. The top delivers
# every input but the scan chains at least 50 ps after the slice's mean clock
# arrival, which it checks through the slice's views. The same budgets stand
# in shift, where they are easily met.
[[timing.port]]
name = ["rst_n", "dsc_*", "res_*", "pool_credit", "rbus_*"]
modes = ["func", "shift"]
input_ns = [0.05, 0.3]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The result register, which drives res_* and takes res_ready, is clocked a
# delay stage or two after the registers' mean, for the lanes' merge and
# res_ready that reach it late in the cycle.
[[timing.offset]]
name = ["u_result.*"]
reason = "the result port's register is clocked later, by delay stages ahead of its clock leaves, because the lanes' merge and res_ready reach it late in the cycle while its outputs to the port have room"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["dsc_meta[42]", "dsc_meta[43]", "dsc_meta[44]", "dsc_meta[45]", "dsc_meta[46]", "dsc_meta[47]"]
reason = "bits 47:42 of the ingress metadata are reserved and ignored, as the interface specification states"
