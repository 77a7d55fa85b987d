# ----------------------------------------------------------------------------
# mtu_slice.toml  sign-off configuration of the slice partition
# ----------------------------------------------------------------------------
include = "signoff/mtu_slice.limits.toml"
design  = "designs/mtu_slice.json"
patience = 3

# The layout folder may be pointed elsewhere with -D layout=FOLDER.
[vars]
layout = "build/mtu_slice/layout"

[files]
synth = "build/mtu_slice/synth/synth.v"
def   = "$layout/mtu_slice.final.def"
gds   = "$layout/mtu_slice.final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/mtu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mtu_slice.sdc"]

# ============================================================================
# Port budgets derived in the specification, section 9.3
# ============================================================================
[[timing.port]]
name      = "obs_*"
modes     = ["func"]
input_ns  = [0.0, 0.465]

[[timing.port]]
name      = "chunk_ready"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "chunk_restart"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "chunk_*"
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.465]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped and stitched in the layout flow"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_ring_reset_sync.stage1"]
modes  = ["func"]
reason = "raw resets enter only their two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2"]
reason = "the synchronized core reset enters the ring domain through a two-flop synchronizer, so that the node answers with status 1"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slice_control.u_core_bridge.request", "u_slice_control.u_core_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the ring-to-core register bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_slice_control.u_hold.held_flit"]
to     = ["u_slice_control.u_core_bridge.response_data", "u_slice_control.u_core_bridge.response_error", "u_slice_control.u_registers.field[*].value"]
reason = "request index, write flag and data are held from before the request rises until the access, which the target side makes once for each request"

[[crossing]]
scheme = "qualified"
from   = ["u_slice_control.u_core_bridge.response_data", "u_slice_control.u_core_bridge.response_error"]
to     = ["u_slice_control.u_hold.held_flit"]
reason = "read data and status are loaded only by the access, once for each request, and held until the next request, so they are stable while the synchronized acknowledge is up"
