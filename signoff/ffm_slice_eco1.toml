include = "signoff/ffm_slice.limits.toml"
name = "ffm_slice_eco1"
design = "$eco_build/src_b/designs/ffm_slice.json"

[vars]
base = "build/ffm_slice"
eco_build = "build/eco"

[files]
synth = "$eco_build/ffm_slice/synth.v"
odb = "$eco_build/ffm_slice/final.odb"
gds = "$eco_build/ffm_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ffm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffm_slice/shift.sdc"]

# Port budgets: the top's side of each path, in both modes, as the specification sets them
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Unread inputs
[[allow]]
what = "unread_input"
names = ["bus_data[485]", "bus_data[486]", "bus_data[487]"]
reason = "tag bits 7:5 are reserved and ignored"

# Slice banks
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis, and the ECO adds its registers to them; the RTL ties scan_out low"

# ECO 1 on the routed revision A slice. Its pins, outline, placement and clock tree stay as they
# were; the power grid is not compared here, because a layer comparison would also hold the
# signal wires that the ECO routes again, and the full run's grid and drop checks judge it.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the 16 absent flags and the register of tag bit 4, new sinks of existing clock leaves
  "u_scheduler.absent_q*", "beat_q[484]$_DFF_P_",
  # each lane's issue-valid AND, which the patch replaced with one that also takes the flags
  "g_lane[0].u_lane._6646_", "g_lane[1].u_lane._6646_", "g_lane[2].u_lane._6771_", "g_lane[3].u_lane._6646_",
]
reason = "ECO 1 adds 17 registers, each on the clock leaf of its placement neighbours, which the clock tree may gain; and it removes the four gates of the lanes' issue valid that its own logic replaces and that nothing reads after it"

# At most 1 % of the 22,838 cells of the first synthesis added or moved, hold and slew buffers included
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 228
