include = "signoff/ffm_top.limits.toml"
design = "designs/ffm_top.json"

[files]
synth = "build/ffm_top/synth.v"
odb = "build/ffm_top/final.odb"
gds = "build/ffm_top/final.gds"

# slice banks
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# landing buffer; the kit ships no usable behavioural view of this size
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis; the RTL ties scan_out low"
