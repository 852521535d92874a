include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top_sources.toml"]
design = "design.json"

[vars]
variant = "guard"

# MACROS
# The register file's Liberty view is the run-time copy without clock-pin energy, as at the partition
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# The row-group partition, hardened at its own level; the bench simulates its RTL
[[macro]]
name = "xbar_rowgroup"
lef = "build/xbar_rowgroup/views/xbar_rowgroup.lef"
gds = "build/xbar_rowgroup/views/xbar_rowgroup.gds"
lib = { SS = "build/xbar_rowgroup/views/xbar_rowgroup_SS.lib", TT = "build/xbar_rowgroup/views/xbar_rowgroup_TT.lib", FF = "build/xbar_rowgroup/views/xbar_rowgroup_FF.lib" }
# The partition's recorded whole run, which make signoff writes there
report = "build/signoff/xbar_rowgroup/report.json"
model = ["rtl/xbar_clock_gate.sv", "rtl/xbar_sram.sv", "rtl/xbar_mbist.sv", "rtl/xbar_desc_fifo.sv", "rtl/xbar_ingress.sv",
         "rtl/xbar_credit_return.sv", "rtl/xbar_link_scheduler.sv", "rtl/xbar_rowgroup.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for an SDFH scan flop before placement and stitches the 12 chains after it; the RTL leaves scan_in unread and ties scan_out low"

# LAYOUT
[files]
synth = "build/xbar_top/results/asap7/xbar_top/base/1_2_yosys.v"
# The routed database after the ECO's third round (make top-guard); -D variant=trim, eco or base reads the ones before it
odb = "build/xbar_top/results/asap7/xbar_top/$variant/6_final.odb"
gds = "build/xbar_top/results/asap7/xbar_top/$variant/6_final.gds"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MODES
# One SDC, which reads SIGNOFF_MODE for its case analysis and the shift period
[[mode]]
name = "func"
sdc = ["flow/xbar_top/xbar_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xbar_top/xbar_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/xbar_top/xbar_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/xbar_top/xbar_top.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Status, scan and test ports, and the data ports while scan shifts at 10 ns
[[timing.port]]
name = ["fabric_ready"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["in*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["out*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

# CROSSINGS
# Test modes first: test_mode hands rst_n straight to the core, past its synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer; the tester holds rst_n steady through shift and capture"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_rowgroup*.scan_in"]
modes = ["func", "capture", "mbist"]
reason = "the tester drives scan_in only while shifting at 10 ns; outside shift scan_en is 0, so no flop behind the partitions' scan_in pins takes it, and their Liberty view cannot show that mux"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through xbar_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, asynchronous by IEEE 1149.1; the tester releases it while tck is low and tms is high, so no TAP register changes on the first edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_select", "u_tap.bist_start"]
to = ["u_bist_control_sync.first_stage*"]
reason = "BIST select and start, tck to clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*", "u_rowgroup*"]
to = ["u_bist_status_sync.first_stage*"]
reason = "BIST done and fail bits of the five engines, clk to tck through two flops; each holds until the next start"

# POWER
# Feed points: the top's M9 straps under the bumps (signoff/xbar_top_sources.toml)
[power]
mode = "func"
