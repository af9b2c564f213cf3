# ----------------------------------------------------------------------
# views.tcl
# Timing view and parasitics of one corner
# ----------------------------------------------------------------------

# Each corner is written in a session of its own, since with several
# corners loaded every view takes the slow clock-to-output.
source flow/settings.tcl
set clock_tree_built 1
set stage_corners    $::env(VIEW_CORNER)
set previous_stage   17_final
source flow/open.tcl

# ----------------------------------------------------------------------
# Parasitics and timing view
# ----------------------------------------------------------------------

# The constraints are read again on the extracted wires, so that port
# budgets count from this corner's mean arrival.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$design.$stage_corners.spef
read_spef $view_dir/$design.$stage_corners.spef
read_sdc $sdc_file
report_stage_timing view

write_timing_model -library_name ${design}_$stage_corners $view_dir/$design.$stage_corners.lib
