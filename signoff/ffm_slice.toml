include = "signoff/ffm_slice.limits.toml"
design = "designs/ffm_slice.json"

[files]
synth = "build/ffm_slice/synth.v"
odb = "build/ffm_slice/final.odb"
gds = "build/ffm_slice/final.gds"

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
names = ["bus_data[484]"]
reason = "tag bit 4 marks an absent request field, which the base design ignores until its late change"

[[allow]]
what = "unread_input"
names = ["bus_data[485]", "bus_data[486]", "bus_data[487]"]
reason = "tag bits 7:5 are reserved and ignored"

# Coverage
[[coverage.exclude]]
module = "ffm_lane"
text = ["accumulator_q <= dot_valid_q ? 32'(dot_q) : '0;"]
reason = "at four lanes every step of the schedule gives every lane a pair (7 x 4 = 28 and 23 x 4 = 92), so a group's first step never has a lane without one. The zero load serves other lane counts and the absent-field change"

# Slice banks
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis; the RTL ties scan_out low"
