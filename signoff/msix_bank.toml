# ============================================================================
# msix_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/msix_bank.limits.toml"
design  = "designs/msix_bank.json"

[files]
synth = "build/msix_bank/1_synth.v"
odb   = "build/msix_bank/6_final.odb"
gds   = "build/msix_bank/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/msix_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msix_bank/shift.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# Every partition port is budgeted at 70% of the period outside the partition.
[[timing.port]]
name       = "*"
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.v"]

# The front end's SRAM, for the testbench at the top that tests this level
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by the placement flow"
