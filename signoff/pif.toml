include = "signoff/pif.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pif/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# SRAM macros
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["macros/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/pif.sdc"]
vars = { PIF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/pif.sdc"]
vars = { PIF_MODE = "shift" }

# Port budgets in shift
# The neighbours shift on the same test clock, so the functional figures are kept.
[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "psh_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports
# They are timed against core_clk in func and against the test clock in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_control.acknowledge", "core_reset"]
reason = "request and acknowledge levels of the APB handshake, and the core-in-reset level read by the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_wdata", "u_apb_slave.request_strobe"]
gated_by = ["u_control.u_request_sync.data_out"]
reason = "loaded only at a pclk edge that starts an access or is in APB reset, and copied by the core within three core cycles of the request rising"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_rdata", "u_control.response_error"]
gated_by = ["u_apb_slave.u_acknowledge_sync.data_out", "u_apb_slave.u_core_reset_sync.data_out"]
reason = "loaded only when the core answers an accepted request and never reset, so it holds through a core reset that clears the acknowledge; captured on pclk once the synchronized acknowledge or core reset is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion at the pins, released through two-flop reset synchronizers"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "accesses are word aligned, so the two low address bits are ignored, and the slave does not use the protection attributes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core_clk and pclk trees"

[power]
workload = "test=workload"

# Committed release views
[[rebuilt]]
committed = "release/pif.lef"
built = "build/flow/views/pif.lef"

[[rebuilt]]
committed = "release/pif.v"
built = "build/flow/views/pif.v"

[[rebuilt]]
committed = "release/pif_slow.lib"
built = "build/flow/views/pif_slow.lib"

[[rebuilt]]
committed = "release/pif_fast.lib"
built = "build/flow/views/pif_fast.lib"

[[rebuilt]]
committed = "release/pif_func.sdc"
built = "build/flow/views/pif_func.sdc"

[[rebuilt]]
committed = "release/pif_shift.sdc"
built = "build/flow/views/pif_shift.sdc"
