rtl/common/lmr_pkg.sv
rtl/common/lmr_sync.sv
rtl/common/lmr_sync_areset.sv
rtl/common/lmr_reset_sync.sv
rtl/common/lmr_clock_gate.sv
rtl/common/lmr_clock_mux.sv
