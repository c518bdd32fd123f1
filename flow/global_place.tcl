source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $flow_dir/pdn.odb
read_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# Timing-driven placement stays off for the scan flow on this kit. Timing is repaired once
# the chains are stitched.
global_placement -density $placement_density -routability_driven

# A derivative's spare cells go where the placed logic is dense.
if {$spare_group_count > 0} {
  source [file dirname [info script]]/spare_cells.tcl
}

write_stage global_place
