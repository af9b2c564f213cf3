# ----------------------------------------------------------------------
# layout_hooks.tcl
# Options and checks that only laypnr has
# ----------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# -max_slew aims the register clock pins, and -no_inverters keeps the
# tree to the buffers given.
proc clock_tree_bounds {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew -no_inverters]
}

# The router's rule check on the wires as they stand, with its report.
proc count_router_faults {report} {
  detailed_route -check_only -output_drc $report
  return [detailed_route_num_drvs]
}

# Opens, dead ends and loops by metal alone.
proc count_wiring_faults {} {
  return [check_wiring]
}

# laypnr times the inputs of a gate that carry one signal as switching
# together, which adds about 5 ps where one net reaches several pins of
# a gate. Sign-off times each arc alone, so the sessions that stand for
# its own turn this off.
proc time_inputs_apart {} {
  set_joint_inputs 0
}

# laypnr's setup repair stops early where its first steps promise little,
# and weighs cell area against slack at its own rate. A layout that
# closes with little margin runs it at high effort, with more area given
# for each per cent of the period.
proc repair_reach {area_per_period} {
  set_opt_config -effort high -area_per_period $area_per_period
}
