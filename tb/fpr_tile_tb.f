rtl/fpr_clock_gate.sv
rtl/fpr_tile_lane.sv
rtl/fpr_tile_bank.sv
rtl/fpr_tile.sv
model/fpr_model_pkg.sv
tb/fpr_tb_pkg.sv
tb/fpr_tile_tb.sv
