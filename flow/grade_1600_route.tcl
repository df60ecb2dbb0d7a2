# Late settings of the 1.6 GHz grade

# Repair slew on the scan enable tree after the clock tree and on the global routes too. scan_en
# is held by case analysis in this mode, which repair passes over unless told.
set repair_design_options {-case_ports}
