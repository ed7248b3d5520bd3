include = ["signoff/fec_partition.limits.toml", "signoff/fec_partition_$revision.toml"]
design = "designs/fec_partition.json"

# The revision file holds the layout, the core period and, for the ECO, its frozen start and target.
[vars]
revision = "base"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fec_partition.sdc", "constraints/fec_partition_scan.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/fec_partition.sdc", "constraints/fec_partition_scan.sdc"]
vars = { SDC_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains by location after the first placement; the RTL leaves the chains open"

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.request_write$*", "u_ring.u_bridge.request_address*", "u_ring.u_bridge.request_data*", "u_ring.u_bridge.acknowledge_data*"]
reason = "held still from before the request (or acknowledge) rises until the other side has seen it fall, so the core side loads them behind u_request_sync and the ring side behind u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.request$*", "u_ring.u_bridge.acknowledge$*", "u_ring.u_bridge.core_in_reset$*", "rst_ring_q$*"]
reason = "the levels of the four-phase handshake and each side's reset, each into a two-stage synchronizer of the other clock"

# PORT BUDGETS
# Every functional port is registered on both sides of the boundary, and each
# level takes half the period of the port's clock, in both modes. Scan chain
# ends take half the period of their chain's clock, and the enable 30%.
[[timing.port]]
name = "frame_in_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "result_out_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "rst_*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
