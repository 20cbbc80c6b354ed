# ============================================================================
# msix_top-eco.toml : sign-off configuration of revision B's top
# ============================================================================

include = "signoff/msix_top.limits.toml"
design  = "$eco/design/msix_top.json"

# The patched RTL copy and its design file come from make eco-rtl
[vars]
eco = "build/eco"

[files]
synth = "build/msix_top-eco/1_synth.v"
odb   = "build/msix_top-eco/6_final.odb"
gds   = "build/msix_top-eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/msix_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msix_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Other ports
# ----------------------------------------------------------------------------
# Clocks, resets and scan ports, and every port in shift mode, take the
# transaction layer's budget, the tightest of the specification's.
[[timing.port]]
name      = "*"
input_ns  = [0, 0.45]
output_ns = [0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["tl_msg_addr[0]", "tl_msg_addr[1]"]
reason = "message addresses are dword-aligned, so the two low address bits are always 0 by the interface specification"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["core_acknowledge", "ring_request"]
reason = "four-phase handshake between the register target and the ring client"

[[crossing]]
scheme = "reset"
from   = ["ring_copy_rst_n"]
reason = "the ring domain's reset state, taken into the core only through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["core_response_error", "core_response_data"]
reason = "response held by the register target until the acknowledge, captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["ring_request_bit", "ring_request_write", "ring_request_address"]
reason = "request fields held by the ring client until the acknowledge, read on the synchronized request"

# ----------------------------------------------------------------------------
# Hardened blocks and macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "msix_bank"
lef   = "build/msix_bank-eco/views/msix_bank.lef"
gds   = "build/msix_bank-eco/6_final.gds"
lib   = { slow = "build/msix_bank-eco/views/msix_bank_SS.lib", fast = "build/msix_bank-eco/views/msix_bank_FF.lib", typical = "build/msix_bank-eco/views/msix_bank_TT.lib" }

[[macro]]
name  = "msix_frontend"
lef   = "build/msix_frontend/views/msix_frontend.lef"
gds   = "build/msix_frontend/6_final.gds"
lib   = { slow = "build/msix_frontend/views/msix_frontend_SS.lib", fast = "build/msix_frontend/views/msix_frontend_FF.lib", typical = "build/msix_frontend/views/msix_frontend_TT.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["$eco/rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["$eco/rtl/macros/fakeram7_256x34.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["$eco/rtl/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by the placement flow"
