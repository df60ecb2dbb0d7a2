# Settings of the 1.6 GHz grade

# Constraints
set func_sdc $constraints_dir/func_1600.sdc

# Floorplan: the outline and pins of release 1.1, so that the grade drops into its place
set die_size {281.34 140.67}
set pin_def $::env(GRADE_PIN_DEF)
