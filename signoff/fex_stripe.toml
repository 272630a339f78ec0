# ============================================================================
# fex_stripe.toml : sign-off configuration of the stripe partition
# ============================================================================

include = "signoff/fex_stripe.limits.toml"
# Each tool's time-out, three times the default: the gate-level workload
# of the power check ran past its own after 40 minutes on a loaded machine
# (run 028).
patience = 3
design  = "designs/fex_stripe.json"

[files]
synth = "build/synth/fex_stripe.v"
odb   = "build/stripe/6_final.odb"
gds   = "build/stripe/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/fex_stripe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fex_stripe.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ============================================================================
# Port budgets
# ============================================================================

# Every functional port is registered on both sides of the boundary. The top
# gets 700 ps of each core period and 3700 ps of each ring period, and the
# partition keeps 270 ps. The top holds core inputs 40 ps or more after the
# mean arrival (specification, section 15.1).

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "pix_*"
input_ns  = [0.04, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name      = "kpt_*"
input_ns  = [0.04, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name     = "rst_n"
input_ns = [0.04, 0.7]

[[timing.port]]
name     = "ring_in_*"
input_ns = [0.0, 3.7]

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 3.7]

[[timing.port]]
name     = "ring_rst_n"
input_ns = [0.0, 3.7]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained by the layout stages"

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Status counters cross from clk to ring_clk by a four-phase handshake
# (specification, section 12.3): request and acknowledge each pass a
# two-flip-flop synchronizer, and the held vector changes only while no
# request is raised and is copied on the rising synchronized request.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_status_crossing.acknowledge", "u_ring_node.u_status_crossing.request"]
reason = "request and acknowledge of the status handshake, each into a two-flip-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_status_crossing.held_vector"]
to     = ["u_ring_node.u_status_crossing.copy"]
reason = "held status vector, copied only on the rising synchronized request"
