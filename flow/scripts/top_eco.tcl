set input_stage route
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl
set block [ord::get_db_block]

# extracted parasitics of the routed top, written in a session of its own
set spef $build_dir/route.spef
if {![file exists $spef]} {
  utl::error FLW 116 "$spef is missing: the extraction session writes it"
}

# the incremental global route keeps the layers and adjustments of the global route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment $corridor_layers $corridor_adjustment

# new cells over a tile go to the channel beside it before legalizing
set eco_placement_options [list -max_displacement $legalize_displacement]
proc before_legalize {} {
  move_into_channels
}
source flow/scripts/eco_round.tcl
