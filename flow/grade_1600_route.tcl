# Late settings of the 1.6 GHz grade

# Repair slew on the scan enable tree after the clock tree and on the global routes too. scan_en
# is held at 0 by case analysis in this mode, so the timer sees no transition on the tree below
# its port buffer. Repair lifts the case analysis for that step and keeps a tenth of each slew
# limit in hand, since the sign-off's extraction read the tree's slew 6% over the limit.
set repair_design_options {-case_ports -slew_margin 10}
set repair_timed_ports {scan_en}
