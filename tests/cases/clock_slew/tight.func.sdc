# The top's functional constraints with a clock slew limit that no clock pin meets.
source constraints/mca_top.func.sdc
set_max_transition -clock_path 0.01 [all_clocks]
