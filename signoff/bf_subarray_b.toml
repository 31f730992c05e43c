# ----------------------------------------------------------------------------
# bf_subarray_b.toml : sign-off configuration of the B stepping partition
# ----------------------------------------------------------------------------
include = "signoff/bf_subarray.limits.toml"
design  = "build/respin/src/designs/bf_subarray.json"

[files]
synth = "build/respin/bf_subarray/1_synth.v"
odb   = "build/respin/bf_subarray/6_final.odb"
gds   = "build/respin/bf_subarray/6_final.gds"

# ---------------------------------------------------------------- frozen base
# The respin may add no cell, move none and leave the clock tree alone, so
# every layer up to M1 stays that of the base. The command counts each new
# V1 via as a change of M1, also one whose M1 enclosure lies inside the
# cell's pin, where the GDS of M1 is unchanged (make respin-xor).
[frozen]
start  = "build/bf_subarray/6_final.odb"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]
layers = ["M1"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["build/respin/src/constraints/bf_subarray.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/respin/src/constraints/bf_subarray.shift.sdc"]

# ---------------------------------------------------------------- scan
# Scan flops and chains are stitched by the flow after placement. The RTL
# has the scan ports, with scan_out tied low, and functional mode holds the
# enable low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after placement"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["build/respin/src/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/respin/src/sim/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- port budgets
# Each level takes 45% of the period at a partition port; the top keeps the
# rest for its spine and strip registers.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
