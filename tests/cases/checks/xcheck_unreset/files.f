tests/cases/checks/xcheck_unreset/lmr_top.sv
