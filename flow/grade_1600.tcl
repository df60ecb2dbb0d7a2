# Settings of the 1.6 GHz grade

# Core clock period of the functional constraints, in ps. A report of a layout signed off at
# another clock too gives that clock in REPORT_CLK_PERIOD_PS.
set ::env(CLK_PERIOD_PS) 625
if {[info exists ::env(REPORT_CLK_PERIOD_PS)]} {
    set ::env(CLK_PERIOD_PS) $::env(REPORT_CLK_PERIOD_PS)
}

# Floorplan: the outline and pins of release 1.1, so that the grade drops into its place
set die_size {281.34 140.67}
set pin_def $::env(GRADE_PIN_DEF)
