rtl/mod/lmr_prbs_check.sv
rtl/mod/lmr_lane_check.sv
rtl/mod/lmr_accumulator.sv
rtl/mod/lmr_window.sv
rtl/mod/lmr_offset_codes.sv
rtl/mod/lmr_elastic_buffer.sv
rtl/mod/lmr_deskew.sv
rtl/mod/lmr_remap.sv
rtl/mod/lmr_drain.sv
rtl/mod/lmr_mod.sv
