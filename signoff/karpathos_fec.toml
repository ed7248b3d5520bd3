include = ["signoff/karpathos_fec.limits.toml", "signoff/karpathos_fec_$revision.toml"]
design = "designs/karpathos_fec.json"

# The revision file holds the layout, the core period, the partition's views and, for the ECO, its
# frozen start and target.
[vars]
revision = "base"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/karpathos_fec.sdc", "constraints/karpathos_fec_scan.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/karpathos_fec.sdc", "constraints/karpathos_fec_scan.sdc"]
vars = { SDC_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_partition_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's own segment ahead of the partitions, so the scan inputs of u_partition_0 come from the end of that segment, where the RTL gives them scan_in; with scan off their value is never used"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
stages = 3
reason = "raw resets are asynchronous at the pins and enter only the three-stage synchronizers of u_reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_hub.u_bridge.request_address*", "u_ring_hub.u_bridge.acknowledge_data*"]
reason = "held still from before the request (or acknowledge) rises until the other side has seen it fall, so the core side loads them behind u_request_sync and the ring side behind u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_hub.u_bridge.request$*", "u_ring_hub.u_bridge.acknowledge$*", "u_ring_hub.u_bridge.core_in_reset$*", "u_reset.ring_pipeline_n[2]*"]
reason = "the levels of the four-phase handshake and each side's reset, each into a two-stage synchronizer of the other clock"

# PORT BUDGETS IN SHIFT
# The functional budgets hold in shift as the same shares of the 10 ns clocks.
[[timing.port]]
name = "llr_in_*"
modes = ["shift"]
input_pct = [0.0, 39.96]
output_pct = [0.0, 39.96]

[[timing.port]]
name = "dec_out_*"
modes = ["shift"]
input_pct = [0.0, 50.04]
output_pct = [0.0, 50.04]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Scan chain ends take half the period of their chain's clock, and the enable 30%.
[[timing.port]]
name = "scan_en"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
