# Die-shift compensator, release 1.2: HALT_ON_ERROR as a metal-only ECO on release 1.1

include = ["signoff/dsc.limits.toml", "signoff/dsc.bumps.toml"]
design = "build/halt/src/design.json"

# The patched sources and the ECO's layout, both made by make halt
[vars]
build = "build/halt"

# files.synth is the patched RTL synthesized again; the DEF is the ECO's, the GDS is streamed from it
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
workload = "+test=workload +cases=build/halt/src/tests/cases"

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

# The release 1.1 final layout as make rebuilds it. No cell is added, removed, moved or resized: the
# change uses spare cells placed in release 1.1 and new wires alone. The touched nets are routed
# again on M2 to M4, with V1 onto the cells' M1 pins, so M1 to M4 and V1 to V3 change, and V4 and
# every layer above stay as they were.
[frozen]
start = "build/dsc/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 is a metal-only ECO on the base layers of release 1.1"

# Only the nets that the patch touches are routed again: 22, listed by make halt in touched_nets.txt
[[goal]]
figure = "nets_rerouted"
max = 22

# The ECO's views for chip integration, made by make halt-views from its final layout

[[rebuilt]]
committed = "views/halt/dsc.lef"
built = "build/halt/views/dsc.lef"

[[rebuilt]]
committed = "views/halt/dsc_SS.lib"
built = "build/halt/views/dsc_SS.lib"

[[rebuilt]]
committed = "views/halt/dsc_FF.lib"
built = "build/halt/views/dsc_FF.lib"

[[rebuilt]]
committed = "views/halt/dsc_shift_SS.lib"
built = "build/halt/views/dsc_shift_SS.lib"

[[rebuilt]]
committed = "views/halt/dsc_shift_FF.lib"
built = "build/halt/views/dsc_shift_FF.lib"

[[rebuilt]]
committed = "views/halt/dsc_func_SS.sdc"
built = "build/halt/views/dsc_func_SS.sdc"

[[rebuilt]]
committed = "views/halt/dsc_func_FF.sdc"
built = "build/halt/views/dsc_func_FF.sdc"

[[rebuilt]]
committed = "views/halt/dsc_shift_SS.sdc"
built = "build/halt/views/dsc_shift_SS.sdc"

[[rebuilt]]
committed = "views/halt/dsc_shift_FF.sdc"
built = "build/halt/views/dsc_shift_FF.sdc"

[[rebuilt]]
committed = "views/halt/dsc_spares.txt"
built = "build/halt/views/dsc_spares.txt"
