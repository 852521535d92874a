include = ["signoff/xbar_rowgroup.limits.toml", "signoff/xbar_rowgroup_sources.toml"]
design = "designs/xbar_rowgroup.json"

# LAYOUT
[files]
synth = "build/xbar_rowgroup/results/asap7/xbar_rowgroup/base/1_2_yosys.v"
odb = "build/xbar_rowgroup/results/asap7/xbar_rowgroup/base/6_final.odb"
gds = "build/xbar_rowgroup/results/asap7/xbar_rowgroup/base/6_final.gds"

# MODES
# One SDC, which reads SIGNOFF_MODE for its case analysis and the shift period
[[mode]]
name = "func"
sdc = ["flow/xbar_rowgroup/xbar_rowgroup.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xbar_rowgroup/xbar_rowgroup.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/xbar_rowgroup/xbar_rowgroup.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/xbar_rowgroup/xbar_rowgroup.sdc"]

# REGISTER FILE
# The Liberty view is a run-time copy of the kit's without clock-pin energy, because
# sign-off counts 2.5 mW for each macro; the kit's model has the wrong ports.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for an SDFH scan flop before placement and stitches the 12 chains after it; the RTL leaves scan_in unread and ties scan_out low"
