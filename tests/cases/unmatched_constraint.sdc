# ======================================================================
#  unmatched_constraint.sdc
#  Tile constraints with an exception that matches nothing
# ======================================================================

source constraints/fpr_tile/func.sdc

# Names a register that the tile does not have
set_false_path -to [get_pins u_missing_register/D]
