THREADS ?= 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_FLAGS :=

ROUTER := laypnr
ROUTER_FLAGS := -exit -no_init -no_splash -threads $(THREADS)

# The router's tree builder spends clock skew on data paths unless a bound is
# given; the flow passes CLOCK_MAX_SKEW with this option.
export CTS_SKEW_OPTION := -max_skew

# laypnr's hold repair pads every end that is near the margin, not only
# those under it: on the routed top that took over 5,000 buffers to lift six
# ends. The ECO stage passes this option to repair only the ends that miss.
export HOLD_REPAIR_OPTIONS := -hold_missed_only
