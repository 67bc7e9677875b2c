# Die-shift compensator sign-off configuration

include = ["signoff/dsc.limits.toml", "signoff/dsc.bumps.toml"]
design = "design.json"

# The build folder, which a trial layout may replace
[vars]
build = "build/dsc"

# The ECO stage writes the last layout; the GDS is streamed from it
[files]
synth = "$build/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The bump sites come from the included file, the SRAMs' power from the limits
[power]
workload = "test=workload"

# Scan flops replace the plain ones after the floorplan, and the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted in the layout; scan_en and scan_mode are held low in functional operation"

# APB request into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
to = ["u_regs.u_request_sync.stage1"]
reason = "the request level crosses through the registers' two-stage synchronizer"

# Acknowledge and status into the APB domain
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
to = ["u_apb_bridge.u_acknowledge_sync.stage1"]
reason = "the acknowledge level crosses through the bridge's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq", "u_cmd_in.active"]
to = ["u_apb_bridge.u_status_sync.stage1"]
reason = "the interrupt and active levels cross through the bridge's two-stage status synchronizer"

# Access and read data, held by their source while the handshake is in flight
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_data"]
to = ["u_regs.access_address", "u_regs.access_write", "u_regs.access_data"]
reason = "the bridge holds the access while the request is high; the registers take it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data"]
to = ["u_apb_bridge.apb_prdata"]
reason = "the registers hold the read data while the acknowledge is high; the bridge takes it on the synchronized acknowledge"

# Resets, each into the synchronizers of its domains
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_bridge.u_core_reset_flag.stage1", "u_apb_bridge.u_core_reset_flag.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n clears the core's reset synchronizer and the bridge's core-reset flag at once and is released through two stages of each"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "presetn clears the APB reset synchronizer at once and is released through its two stages"

# APB inputs that the bridge has no use for
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "every transfer is 32 bits wide, so the byte offset is ignored; the bridge starts a transfer in its setup phase and answers only after the core's acknowledge, several cycles later, always in the access phase"

# Views for chip integration, made again by make views from the final layout, one entry a file
[[rebuilt]]
committed = "views/dsc.lef"
built = "build/dsc/views/dsc.lef"

[[rebuilt]]
committed = "views/dsc_SS.lib"
built = "build/dsc/views/dsc_SS.lib"

[[rebuilt]]
committed = "views/dsc_FF.lib"
built = "build/dsc/views/dsc_FF.lib"

[[rebuilt]]
committed = "views/dsc_shift_SS.lib"
built = "build/dsc/views/dsc_shift_SS.lib"

[[rebuilt]]
committed = "views/dsc_shift_FF.lib"
built = "build/dsc/views/dsc_shift_FF.lib"

[[rebuilt]]
committed = "views/dsc_func_SS.sdc"
built = "build/dsc/views/dsc_func_SS.sdc"

[[rebuilt]]
committed = "views/dsc_func_FF.sdc"
built = "build/dsc/views/dsc_func_FF.sdc"

[[rebuilt]]
committed = "views/dsc_shift_SS.sdc"
built = "build/dsc/views/dsc_shift_SS.sdc"

[[rebuilt]]
committed = "views/dsc_shift_FF.sdc"
built = "build/dsc/views/dsc_shift_FF.sdc"

[[rebuilt]]
committed = "views/dsc_spares.txt"
built = "build/dsc/views/dsc_spares.txt"

# Release 1.3 targets against release 1.2 (sign-off run 7): placed cells, datapath setup at SS and
# hold at FF in both modes, and standard-cell leakage at the power corner, which is the whole
# leakage less the nine SRAMs' 128.9 uW each from their Liberty
[[goal]]
figure = "placed_cells"
max = 53500

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 9 * 0.1289"
max = 0.603
