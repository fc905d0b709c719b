include = "signoff/rfp.limits.toml"
design = "design.json"

[files]
synth = "build/rfp/1_synth.v"
def = "build/rfp/6_final.def"
gds = "build/rfp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's register files, read through copies without internal power
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/rfp/tech/fakeregfile_128x64.lib", typical = "build/rfp/tech/fakeregfile_128x64.lib", fast = "build/rfp/tech/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/rfp/tech/fakeregfile_64x64.lib", typical = "build/rfp/tech/fakeregfile_64x64.lib", fast = "build/rfp/tech/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan-out gates are added by the flow after synthesis"

# scan ports, the project's own budgets: 40% of the period, as for the register port
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
