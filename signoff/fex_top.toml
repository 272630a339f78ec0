# ============================================================================
# fex_top.toml : sign-off configuration of the feature extractor top
# ============================================================================

include = "signoff/fex_top.limits.toml"
# Each tool's time-out, three times the default: the gate-level workload
# of the power check ran past its own after 40 minutes on a loaded machine
# (run 028).
patience = 3
design  = "design.json"

[files]
synth = "build/synth/fex_top.v"
odb   = "build/top/pnr/6_final.odb"
gds   = "build/top/pnr/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/fex_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fex_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fex_stripe"
lef  = "build/stripe/fex_stripe.lef"
gds  = "build/stripe/6_final.gds"
lib  = { slow = "build/stripe/fex_stripe_SS.lib", typical = "build/stripe/fex_stripe_TT.lib", fast = "build/stripe/fex_stripe_FF.lib" }

# ============================================================================
# Port budgets
# ============================================================================

# Clocks, resets and the functional ports in shift mode take the tester's
# driver and load, and the functional budgets of the specification.

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 1.8]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained by the layout stages"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_crossing.acknowledge", "u_cfg_crossing.refresh", "u_cfg_crossing.request",
          "u_desc_count_crossing.acknowledge", "u_desc_count_crossing.request"]
reason = "request, acknowledge and refresh of the configuration and descriptor-count handshakes, each into a two-flip-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_crossing.held_vector"]
to     = ["u_cfg_crossing.captured_vector"]
reason = "held configuration vector, captured only on the synchronized request while the acknowledge is low"

[[crossing]]
scheme = "qualified"
from   = ["u_desc_count_crossing.held_vector"]
to     = ["u_desc_count_crossing.copy"]
reason = "held descriptor count, copied only on the rising synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.stage1"]
modes  = ["func"]
reason = "core reset pin into its two-flip-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.stage1"]
modes  = ["func"]
reason = "ring reset pin into its two-flip-flop reset synchronizer"
