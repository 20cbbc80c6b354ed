# ============================================================================
# msix_top.f : RTL files of the top, partitions included
# ============================================================================
# The partitions are read for their ports and kept as black boxes.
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
rtl/frontend/msix_regfile_64x64.sv
rtl/frontend/msix_event_buffer.sv
rtl/frontend/msix_arbiter.sv
rtl/frontend/msix_request.sv
rtl/frontend/msix_sweep.sv
rtl/frontend/msix_dispatch.sv
rtl/frontend/msix_completion_delay.sv
rtl/frontend/msix_frontend.sv
rtl/top/msix_saturating_counter.sv
rtl/top/msix_error_counters.sv
rtl/top/msix_core_reset.sv
rtl/top/msix_ring_reset.sv
rtl/top/msix_register_target.sv
rtl/top/msix_ring_client.sv
rtl/top/msix_merge.sv
rtl/top/msix_completion.sv
rtl/top/msix_top.sv
