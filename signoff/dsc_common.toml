# Die-shift compensator sign-off, the part that both grades share

design = "design.json"

# The ECO stage writes the last layout; the GDS is streamed from it
[files]
synth = "$build/synth.v"
def = "$build/eco.def"
gds = "$build/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]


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
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2",
      "u_cmd_in.u_ready_reset.stage1", "u_cmd_in.u_ready_reset.stage2", "u_tile_writer.u_ready_reset.stage1", "u_tile_writer.u_ready_reset.stage2"]
modes = ["func"]
reason = "rst_n clears the core's reset synchronizer and the ready outputs' own copies of it at once, and is released through two stages of each"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
to = ["u_apb_bridge.u_core_reset_flag.stage1", "u_apb_bridge.u_core_reset_flag.stage2"]
modes = ["func"]
reason = "the core's synchronized reset sets the bridge's core-reset flag at once and is released through the flag's two stages on pclk, so the flag stays set until the core has left reset; the bridge reads the flag through a further two-stage synchronizer"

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
