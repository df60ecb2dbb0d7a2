# rANS latent decoder: sign-off settings shared by every release after 1.1, whatever its clock

# Port drivers and loads, derived in the plan
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# SRAMs with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Scan added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Functional ports in scan shift, at the shift mode's budget of 4 ns of 10 ns
[[timing.port]]
name = ["stream_*", "param_*", "latent_*", "ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Clock-domain crossings between the ring node and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_request"]
reason = "the ring's write request is a four-phase level, held until the core's acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.cfg_acknowledge"]
reason = "the core's acknowledge is a four-phase level, held until the ring drops its request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.status"]
reason = "IDLE, FRAME_ERROR and COMMIT_READY are registered in the core, and each crosses on a two-flop synchroniser of its own, so a STATUS read can return them from different core cycles for one ring cycle after a change, as the interface specification states under STATUS; the only decision the ring takes on them, the refusal of a commit, reads COMMIT_READY alone"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_kind", "u_ring_node.cfg_address", "u_ring_node.cfg_data"]
to = ["u_config_regs.request_kind", "u_config_regs.request_address", "u_config_regs.request_data"]
reason = "kind, address and data are held stable by the ring while its request is high, and the core captures them only after its synchronised request rises"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_stages.stages", "u_ring_node.u_core_reset_sync.stages"]
modes = ["func"]
reason = "the cluster asserts the core reset at any time; it is synchronised in the core and, to refuse writes, in the ring domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_stages.stages"]
modes = ["func"]
reason = "the cluster asserts the ring reset at any time; it is synchronised in the ring domain"
