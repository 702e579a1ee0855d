# Functional mode, ECO revision

source [file join [file dirname [info script]] .. constraints func.sdc]

# Hold uncertainty 0.06 ns, for the revised correlation of the fast corner
set_clock_uncertainty -hold 0.06 [all_clocks]

# Transition limit 1.0 ns, which the revised correlation sets for data nets and the frozen clock tree already meets
set_max_transition 1.0 [current_design]
