# Settings of the 1.6 GHz grade

# Core clock period of the functional constraints, in ps
set ::env(CLK_PERIOD_PS) 625

# Floorplan: the outline and pins of release 1.1, so that the grade drops into its place
set die_size {281.34 140.67}
set pin_def $::env(GRADE_PIN_DEF)
