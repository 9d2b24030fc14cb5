tb/models/fakeram_256x128.v
tb/models/fakeram7_256x34.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/AO22x2_ASAP7_75t_R.v
tb/lmr_tb_pkg.sv
tb/lmr_tb.sv
