# The top's functional constraints with 40 ps more setup and 30 ps more hold
# uncertainty on the core clock, so that the routed unit misses both at SS
# (Makefile target flat-timing-fails).
source constraints/rov_top/func.sdc
set_clock_uncertainty -setup 73 [get_clocks clk_core]
set_clock_uncertainty -hold 38 [get_clocks clk_core]
