# ======================================================================
#  fpr_tile.toml
#  Sign-off configuration of the resolver tile
# ======================================================================

include = "signoff/fpr_tile.limits.toml"
design  = "designs/fpr_tile.json"

[files]
synth = "build/fpr_tile/synth.v"
def   = "build/fpr_tile/final.def"
gds   = "build/fpr_tile/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fpr_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpr_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fpr_tile/capture.sdc"]

# ----------------------------------------------------------------------
# Port budgets, derived from the top's timing in doc/plan.rst
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["win_*", "cfg_*", "rst_n", "tile_index*"]
input_ns  = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "res_*"
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"
