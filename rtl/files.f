rtl/fpr_pkg.sv
rtl/fpr_clock_gate.sv
rtl/fpr_tile_bank.sv
rtl/fpr_tile_lane.sv
rtl/fpr_tile.sv
rtl/fpr_sync.sv
rtl/fpr_reset_sync.sv
rtl/fpr_tap.sv
rtl/fpr_mbist.sv
rtl/fpr_regfile_64x64.sv
rtl/fpr_ram_64x256.sv
rtl/fpr_ram_128x64.sv
rtl/fpr_host_input.sv
rtl/fpr_host_output.sv
rtl/fpr_scheduler.sv
rtl/fpr_value_store.sv
rtl/fpr_program_store.sv
rtl/fpr_collect.sv
rtl/fpr_result_engine.sv
rtl/fpr_status.sv
rtl/fpr.sv
