tb/models/ICGx1_ASAP7_75t_R.v
tb/models/AO22x2_ASAP7_75t_R.v
tb/lmr_entry_delay.sv
tb/lmr_mod_tb.sv
