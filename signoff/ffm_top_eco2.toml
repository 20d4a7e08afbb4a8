include = ["signoff/ffm_top.limits.toml", "signoff/ffm_top.sources.toml"]
name = "ffm_top_eco2"
design = "$eco_build/src_b/designs/ffm_top.json"
# The top reads four slices and their 64 banks flat in its decks: longer time-outs
patience = 3

[vars]
base = "build/ffm_top"
eco_build = "build/eco"
slice_views = "build/eco/ffm_slice/results"

[files]
synth = "$eco_build/ffm_top/synth.v"
odb = "$eco_build/ffm_top/final.odb"
gds = "$eco_build/ffm_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ffm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffm_top/shift.sdc"]

# Functional ports keep their functional budgets in shift
[[timing.port]]
name = ["in_valid", "in_ready", "in_data"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["out_valid", "out_ready", "out_data"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports are also timed at speed, like the ingress
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.30]

# Scan enable, switched by the tester between shift and capture
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

# Core reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "asynchronous core reset at the port, taken by the two-flop synchronizer in u_core_reset before the distribution registers"

# Handshake request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_status_receive.request", "u_status_send.acknowledge", "u_control_receive.request", "u_control_send.acknowledge"]
reason = "request and acknowledge of the CONTROL and status handshakes, each into a two-flop synchronizer of the other clock"

# Handshake copy words
[[crossing]]
scheme = "qualified"
from = ["u_status_send.copy", "u_control_send.copy"]
reason = "the sender holds its copy while the request is up, and the receiver captures it only once it sees the acknowledge through its synchronizer"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave has zero wait states and always answers OKAY, in reset too"

[[allow]]
what = "constant_output"
names = ["out_data[63]", "out_data[62]", "out_data[61]", "out_data[60]", "out_data[59]", "out_data[58]", "out_data[57]", "out_data[56]"]
reason = "the top byte of a result is zero by its format"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY are both ignored, so only htrans[1] decides"

[[allow]]
what = "unread_input"
names = ["hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]",
         "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]",
         "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
         "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "CONTROL is the only writable register and holds bits 1:0, so the other write data bits are never read"

# Coverage
[[coverage.exclude]]
module = "ffm_dispatcher"
text = ["assign pick_offset = candidate_rotated[0] ? 2'd0"]
reason = "candidates take the slices in strict rotation and their results return in the same order, so the slice at the pointer always has the most candidate credits, and when it cannot take the group no slice can"

# Slice banks
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Landing buffer; the kit ships no usable behavioural view of this size
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Hardened slice of revision B, placed four times; its ECO writes one Liberty view for each corner
[[macro]]
name = "ffm_slice"
lef = "$slice_views/ffm_slice.lef"
gds = "$eco_build/ffm_slice/final.gds"
lib = { slow = "$slice_views/ffm_slice_slow.lib", typical = "$slice_views/ffm_slice_typ.lib", fast = "$slice_views/ffm_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the top's own scan flops after synthesis, chains 0 to 7 from u_slice3's scan_out and chain 8 from scan_in[8], each to its scan_out, which the RTL ties low; the ECO adds its register to them"

# ECO 2 on the routed revision A top. Its pins, outline, placement and clock tree stay as they
# were; the power grid is not compared here, because a layer comparison would also hold the
# signal wires that the ECO routes again, and the full run's grid and drop checks judge it.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the record of the last group sent, a new sink of the dispatcher's clock leaf
  "u_dispatcher.last_request$_SDFFE_PP0P_",
  # the base's candidate credit tests, round-robin pick and the low bits of the ID read word,
  # which the patch replaced and nothing reads after it
  "_06195_", "_06197_", "_06198_", "_06200_", "_06201_", "_06204_", "_06205_", "_06206_", "_06207_",
  "_06208_", "_06209_", "_06210_", "_06224_", "_06225_", "_06226_", "_06227_", "_06228_", "_06229_",
  "_06230_", "_06231_", "_10301_", "_10306_", "_10307_", "_10308_", "_10309_", "_10310_", "_10311_",
  "_10312_", "_10313_", "_10314_", "_10315_", "_10316_", "_10317_", "_10318_", "_10319_", "_10736_",
  "_10737_", "_10738_", "_10739_", "_10740_", "_10741_", "_10742_", "_10743_", "_10744_", "_10745_",
  "_11594_", "_11601_", "_11604_", "_11605_", "_11608_", "_11609_",
]
reason = "ECO 2 adds one register on the clock leaf of its placement neighbours, which the clock tree may gain; and it removes the 51 gates of the dispatcher's credit test and pick and of the ID word that its own logic replaces and that nothing reads after it"

# At most 1 % of the 8,239 cells of the first synthesis added or moved, hold and slew buffers included
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 82
