# ----------------------------------------------------------------------------
# treherne_bf_b.toml : sign-off configuration of the B stepping top
# ----------------------------------------------------------------------------
include = "signoff/treherne_bf.limits.toml"
name    = "treherne_bf_b$stage"
design  = "$source/designs/treherne_bf.json"

# Both changes by default. The top after the commit-rule stage alone takes
# the copy with that patch alone and the base partition, which the stage
# leaves as it is:
#   -D stage=_commit_rule -D source=build/respin/commit_rule/src
#   -D top=build/respin/commit_rule/treherne_bf -D partition=build/bf_subarray
#   -D partition_run=build/signoff/bf_subarray
[vars]
stage         = ""
source        = "build/respin/src"
top           = "build/respin/treherne_bf"
partition     = "build/respin/bf_subarray"
partition_run = "build/signoff/bf_subarray_b"

[files]
synth = "$top/1_synth.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ---------------------------------------------------------------- frozen base
# The respin may add no cell, move none and leave the clock tree alone, so
# every layer up to M1 stays that of the base. The command counts each new
# V1 via as a change of M1, also one whose M1 enclosure lies inside the
# cell's pin, where the GDS of M1 is unchanged (make respin-xor).
[frozen]
start  = "build/treherne_bf/6_final.odb"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]
layers = ["M1"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["$source/constraints/treherne_bf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$source/constraints/treherne_bf.shift.sdc"]

# ---------------------------------------------------------------- scan
# Scan flops and chains are stitched by the flow after placement. The RTL
# has the scan ports, with scan_out tied low, and functional mode holds the
# enable low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after placement"

# ---------------------------------------------------------------- crossings
# The strobe level captured on tref_clk enters the scheduler's three-stage
# synchronizer, and each reset port its own two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["capture"]
stages = 3
reason = "slot strobe level from tref_clk into the scheduler's synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_rst_sync.stage"]
reason = "core reset port into its synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["tref_rst_n"]
to     = ["u_strobe_capture.u_tref_rst_sync.stage", "u_strobe_capture.tref_rst_n_sync"]
reason = "timing reference reset port into its synchronizer on tref_clk, which it also clears"

# The pin clears the arming and capture registers at the first tref_clk
# edge that samples it low, so that neither acts on its power-up value. An
# edge that catches the pin changing can leave them unresolved, and the
# next edge, with the pin still low through its minimum length, clears them
# again. Their release comes from the synchronizer alone.
[[crossing]]
scheme = "other"
from   = ["tref_rst_n"]
to     = ["u_strobe_capture.armed", "capture"]
reason = "synchronous clear from the timing reference reset pin, released through the two-stage synchronizer (test=both_resets, test=tref_reset)"

# ---------------------------------------------------------------- structure
# Bits 15:14 of every response word are the reserved top bits of its result
# field, which the specification defines as 0.
[[allow]]
what   = "constant_output"
names  = ["status_data[14]", "status_data[15]"]
reason = "reserved bits of the response result field, 0 by definition"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["$source/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["$source/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "bf_subarray"
lef  = "$partition/bf_subarray.lef"
gds  = "$partition/6_final.gds"
lib  = { slow = "$partition/bf_subarray_slow.lib", typical = "$partition/bf_subarray_typical.lib", fast = "$partition/bf_subarray_fast.lib" }
report = "$partition_run/report.json"

# ---------------------------------------------------------------- port budgets
# Budgets of the ports that the specification does not give. The timing unit
# and the scan tester each take 45% of their clock's period.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name     = "tref_strobe"
modes    = ["func"]
input_ns = [0.0, 3.662]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
