include = "signoff/ffm_slice.limits.toml"
design = "designs/ffm_slice.json"

[files]
synth = "build/ffm_slice/synth.v"
odb = "build/ffm_slice/final.odb"
gds = "build/ffm_slice/final.gds"

# slice banks
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis; the RTL ties scan_out low"
