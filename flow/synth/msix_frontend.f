# ============================================================================
# msix_frontend.f : RTL files of the front-end partition
# ============================================================================
rtl/common/msix_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sync_2ff.sv
rtl/frontend/msix_regfile_64x64.sv
rtl/frontend/msix_event_buffer.sv
rtl/frontend/msix_arbiter.sv
rtl/frontend/msix_request.sv
rtl/frontend/msix_sweep.sv
rtl/frontend/msix_dispatch.sv
rtl/frontend/msix_completion_delay.sv
rtl/frontend/msix_frontend.sv
