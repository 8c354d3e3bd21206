# The flow's script runs unchanged with the stages added. They leave the
# netlist as it was, which the caller checks against the flow's netlist.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(EQUIV_STAGES)
}
source $::env(EQUIV_SCRIPT)
