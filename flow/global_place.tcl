# ----------------------------------------------------------------------
# global_place.tcl
# Port buffers and timing-driven global placement
# ----------------------------------------------------------------------

set previous_stage 6_scan_swap
source flow/open.tcl

set_routing_layers -signal $min_layer-$max_layer

# Port buffers, also on scan_en, which the mode holds constant.
buffer_ports -inputs -outputs
set scan_enable [get_nets -of_objects [get_ports scan_en]]
if {[llength [get_pins -of_objects $scan_enable -filter "direction == input"]] > 1} {
  insert_buffer -net [get_full_name $scan_enable] -buffer_cell BUFx2_ASAP7_75t_R
}
global_connect

global_placement -density $place_density -timing_driven -routability_driven

require_constrained
require_supplies 1

write_db $build_dir/7_global_place.odb
write_def $build_dir/7_global_place.def
