# ============================================================================
# msix_bank.f : RTL files of the bank partition
# ============================================================================
rtl/common/msix_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sync_2ff.sv
rtl/bank/msix_sram_256x64.sv
rtl/bank/msix_sram_256x34.sv
rtl/bank/msix_bank_memory.sv
rtl/bank/msix_bank_pipeline.sv
rtl/bank/msix_bank_pba.sv
rtl/bank/msix_bank_decide.sv
rtl/bank/msix_bank_queue.sv
rtl/bank/msix_bank.sv
