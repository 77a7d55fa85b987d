# ----------------------------------------------------------------------------
# mtu_top.toml  sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/mtu_top.limits.toml"
design  = "designs/mtu_top.json"
patience = 3

# The layout folder may be pointed elsewhere with -D layout=FOLDER.
[vars]
layout = "build/mtu_top/layout"

[files]
synth = "build/mtu_top/synth/synth.v"
def   = "$layout/mtu_top.final.def"
gds   = "$layout/mtu_top.final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/mtu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mtu_top.sdc"]

# ============================================================================
# Port budgets beyond the specification's limits
# ============================================================================
# trace_rst_n is the AXI4-Stream ARESETn, released synchronously, and takes
# the budget of trace_tready. Scan ports carry no data in func, so the core
# and trace chains get 100 ps outside the top there; ring chains keep the
# ring's budget.
[[timing.port]]
name      = "trace_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.100]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.100]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "mtu_slice"
lef  = "build/mtu_slice/layout/abstract/mtu_slice.lef"
gds  = "build/mtu_slice/layout/mtu_slice.final.gds"
lib  = { slow = "build/mtu_slice/layout/abstract/mtu_slice_slow.lib", typical = "build/mtu_slice/layout/abstract/mtu_slice_typical.lib", fast = "build/mtu_slice/layout/abstract/mtu_slice_fast.lib" }

# ============================================================================
# Feed points of the drop analysis
# ============================================================================
# The middles of the 10 um M9 patches that stand in for the bumps, one of
# each rail every 40 um, as flow/mtu_top/bumps.tcl writes them to
# reports/power_sources.txt in the top's layout folder.
[power]
sources.VDD = [
  ["M9", 20.280, 21.080], ["M9", 20.280, 61.080], ["M9", 20.280, 101.080], ["M9", 20.280, 141.080],
  ["M9", 20.280, 181.080], ["M9", 20.280, 221.080], ["M9", 20.280, 261.080], ["M9", 60.280, 21.080],
  ["M9", 60.280, 61.080], ["M9", 60.280, 101.080], ["M9", 60.280, 141.080], ["M9", 60.280, 181.080],
  ["M9", 60.280, 221.080], ["M9", 60.280, 261.080], ["M9", 100.280, 21.080], ["M9", 100.280, 61.080],
  ["M9", 100.280, 101.080], ["M9", 100.280, 141.080], ["M9", 100.280, 181.080], ["M9", 100.280, 221.080],
  ["M9", 100.280, 261.080], ["M9", 140.280, 21.080], ["M9", 140.280, 61.080], ["M9", 140.280, 101.080],
  ["M9", 140.280, 141.080], ["M9", 140.280, 181.080], ["M9", 140.280, 221.080], ["M9", 140.280, 261.080],
  ["M9", 180.280, 21.080], ["M9", 180.280, 61.080], ["M9", 180.280, 101.080], ["M9", 180.280, 141.080],
  ["M9", 180.280, 181.080], ["M9", 180.280, 221.080], ["M9", 180.280, 261.080], ["M9", 220.280, 21.080],
  ["M9", 220.280, 61.080], ["M9", 220.280, 101.080], ["M9", 220.280, 141.080], ["M9", 220.280, 181.080],
  ["M9", 220.280, 221.080], ["M9", 220.280, 261.080], ["M9", 260.280, 21.080], ["M9", 260.280, 61.080],
  ["M9", 260.280, 101.080], ["M9", 260.280, 141.080], ["M9", 260.280, 181.080], ["M9", 260.280, 221.080],
  ["M9", 260.280, 261.080], ["M9", 300.280, 21.080], ["M9", 300.280, 61.080], ["M9", 300.280, 101.080],
  ["M9", 300.280, 141.080], ["M9", 300.280, 181.080], ["M9", 300.280, 221.080], ["M9", 300.280, 261.080],
  ["M9", 340.280, 21.080], ["M9", 340.280, 61.080], ["M9", 340.280, 101.080], ["M9", 340.280, 141.080],
  ["M9", 340.280, 181.080], ["M9", 340.280, 221.080], ["M9", 340.280, 261.080], ["M9", 380.280, 21.080],
  ["M9", 380.280, 61.080], ["M9", 380.280, 101.080], ["M9", 380.280, 141.080], ["M9", 380.280, 181.080],
  ["M9", 380.280, 221.080], ["M9", 380.280, 261.080], ["M9", 420.280, 21.080], ["M9", 420.280, 61.080],
  ["M9", 420.280, 101.080], ["M9", 420.280, 141.080], ["M9", 420.280, 181.080], ["M9", 420.280, 221.080],
  ["M9", 420.280, 261.080], ["M9", 460.280, 21.080], ["M9", 460.280, 61.080], ["M9", 460.280, 101.080],
  ["M9", 460.280, 141.080], ["M9", 460.280, 181.080], ["M9", 460.280, 221.080], ["M9", 460.280, 261.080],
  ["M9", 500.280, 21.080], ["M9", 500.280, 61.080], ["M9", 500.280, 101.080], ["M9", 500.280, 141.080],
  ["M9", 500.280, 181.080], ["M9", 500.280, 221.080], ["M9", 500.280, 261.080]
]
sources.VSS = [
  ["M9", 10.280, 41.080], ["M9", 10.280, 81.080], ["M9", 10.280, 121.080], ["M9", 10.280, 161.080],
  ["M9", 10.280, 201.080], ["M9", 10.280, 241.080], ["M9", 50.280, 41.080], ["M9", 50.280, 81.080],
  ["M9", 50.280, 121.080], ["M9", 50.280, 161.080], ["M9", 50.280, 201.080], ["M9", 50.280, 241.080],
  ["M9", 90.280, 41.080], ["M9", 90.280, 81.080], ["M9", 90.280, 121.080], ["M9", 90.280, 161.080],
  ["M9", 90.280, 201.080], ["M9", 90.280, 241.080], ["M9", 130.280, 41.080], ["M9", 130.280, 81.080],
  ["M9", 130.280, 121.080], ["M9", 130.280, 161.080], ["M9", 130.280, 201.080], ["M9", 130.280, 241.080],
  ["M9", 170.280, 41.080], ["M9", 170.280, 81.080], ["M9", 170.280, 121.080], ["M9", 170.280, 161.080],
  ["M9", 170.280, 201.080], ["M9", 170.280, 241.080], ["M9", 210.280, 41.080], ["M9", 210.280, 81.080],
  ["M9", 210.280, 121.080], ["M9", 210.280, 161.080], ["M9", 210.280, 201.080], ["M9", 210.280, 241.080],
  ["M9", 250.280, 41.080], ["M9", 250.280, 81.080], ["M9", 250.280, 121.080], ["M9", 250.280, 161.080],
  ["M9", 250.280, 201.080], ["M9", 250.280, 241.080], ["M9", 330.280, 41.080], ["M9", 330.280, 81.080],
  ["M9", 330.280, 121.080], ["M9", 330.280, 161.080], ["M9", 330.280, 201.080], ["M9", 330.280, 241.080],
  ["M9", 370.280, 41.080], ["M9", 370.280, 81.080], ["M9", 370.280, 121.080], ["M9", 370.280, 161.080],
  ["M9", 370.280, 201.080], ["M9", 370.280, 241.080], ["M9", 410.280, 41.080], ["M9", 410.280, 81.080],
  ["M9", 410.280, 121.080], ["M9", 410.280, 161.080], ["M9", 410.280, 201.080], ["M9", 410.280, 241.080],
  ["M9", 450.280, 41.080], ["M9", 450.280, 81.080], ["M9", 450.280, 121.080], ["M9", 450.280, 161.080],
  ["M9", 450.280, 201.080], ["M9", 450.280, 241.080], ["M9", 490.280, 41.080], ["M9", 490.280, 81.080],
  ["M9", 490.280, 121.080], ["M9", 490.280, 161.080], ["M9", 490.280, 201.080], ["M9", 490.280, 241.080]
]

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_ring_reset_sync.stage1", "u_slice*.core_rst_n", "u_slice*.ring_rst_n"]
modes  = ["func"]
reason = "raw resets enter only the top's two-flop reset synchronizers and the slices' own"

[[crossing]]
scheme = "reset"
from   = ["core_reset_hub", "u_trace_reset_sync.stage2"]
reason = "the synchronized core and trace resets enter the ring domain through two-flop synchronizers, so that the hub answers with status 1"

[[crossing]]
scheme = "synchroniser"
from   = ["u_drain_buffer.write_pointer_gray", "u_drain_buffer.read_pointer_gray",
          "u_drain_buffer.core_flush_request", "u_drain_buffer.core_flush_answer",
          "u_drain_buffer.trace_flush_request", "u_drain_buffer.trace_flush_answer",
          "u_hub_control.u_core_bridge.request", "u_hub_control.u_core_bridge.acknowledge",
          "u_hub_control.u_trace_bridge.request", "u_hub_control.u_trace_bridge.acknowledge"]
reason = "Gray-coded pointers and four-phase flush handshakes of the drain buffer, and the request and acknowledge of the register bridges"

[[crossing]]
scheme = "qualified"
from   = ["u_hub_control.u_hold.held_flit"]
to     = ["u_hub_control.u_core_bridge.response_data", "u_hub_control.u_core_bridge.response_error",
          "u_hub_control.u_core_registers.field[*].value", "u_hub_control.u_trace_bridge.response_data",
          "u_hub_control.u_trace_bridge.response_error", "u_hub_control.u_trace_registers.field[*].value"]
reason = "request index, write flag and data are held stable while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_hub_control.u_core_bridge.response_data", "u_hub_control.u_core_bridge.response_error",
          "u_hub_control.u_trace_bridge.response_data", "u_hub_control.u_trace_bridge.response_error"]
to     = ["u_hub_control.u_hold.held_flit"]
reason = "read data and status are held stable while the synchronized acknowledge is up"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped and stitched in the layout flow"
