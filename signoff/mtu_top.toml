# ----------------------------------------------------------------------------
# mtu_top.toml  sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/mtu_top.limits.toml"
design  = "designs/mtu_top.json"
patience = 3

[files]
synth = "build/mtu_top/synth/synth.v"
def   = "build/mtu_top/layout/mtu_top.final.def"
gds   = "build/mtu_top/layout/mtu_top.final.gds"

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
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped and stitched in the layout flow"
