rtl/top/lmr_top_pkg.sv
rtl/top/lmr_count_ram.sv
rtl/top/lmr_hist_ram.sv
rtl/top/lmr_root_gate.sv
rtl/top/lmr_remap_select.sv
rtl/top/lmr_cfg_slice.sv
rtl/top/lmr_status_slice.sv
rtl/top/lmr_hist_slice.sv
rtl/top/lmr_count_engine.sv
rtl/top/lmr_history.sv
rtl/top/lmr_flit_out.sv
rtl/top/lmr_link.sv
rtl/top/lmr_scheduler.sv
rtl/top/lmr_repair.sv
rtl/top/lmr_idle.sv
rtl/top/lmr_sb_rx.sv
rtl/top/lmr_sb_tx.sv
rtl/top/lmr_ring_node.sv
rtl/top/lmr_regs.sv
rtl/top/lmr_top.sv
