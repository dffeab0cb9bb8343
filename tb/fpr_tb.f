tb/fpr_sram_faults_pkg.sv
tb/fakeregfile_64x64.sv
tb/fakeram7_64x256.sv
tb/fakeram7_128x64.sv
-f rtl/files.f
model/fpr_model_pkg.sv
tb/fpr_tb_pkg.sv
tb/fpr_tb.sv
