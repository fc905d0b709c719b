include = ["signoff/rfp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The constraint audit of one mode and corner took 55 minutes in run 7 and ran past the 60 minutes that a
# patience of 3 allows in run 9, on a busier machine.
patience = 6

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

# goals of release 1.1, from the 1.0 layout of run 17: 64.92 mW, 15,661 um2, 109,060 placed cells,
# setup +57.2 ps at SS in func and hold +7.4 ps at FF
[[goal]]
figure = "power_mw"
max = 61.5

[[goal]]
figure = "cell_area_um2"
max = 15000.0

[[goal]]
figure = "placed_cells"
max = 102000.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.045

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.007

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

# the lock-up latch where the register-port flops join their scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch between the core-clock and register-clock parts of one scan chain, inserted by the flow"

# constant bits of each lane's tag {2'b00, row[3:0], bank}
[[allow]]
what = "constant_output"
names = ["probe_tag[0]", "probe_tag[5]", "probe_tag[6]", "probe_tag[7]", "probe_tag[12]", "probe_tag[13]"]
reason = "bits 0 and 7 are the bank of lanes 0 and 1, since probe lane k carries only bank k entries, and bits 5, 6, 12 and 13 lie above the 4-bit entry row at 32 entries"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_ack", "u_regport.reg_state[0]"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg_sync.meta"]
modes = ["func"]
reason = "register-port reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_addr", "u_regport.hold_wdata", "u_regport.hold_write"]
reason = "request fields held in the register-port domain from request to acknowledge, loaded in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_hold"]
to = ["u_regport.reg_rdata"]
reason = "read data held in the core domain until the request falls, loaded in the register-port domain on the synchronized acknowledge"
