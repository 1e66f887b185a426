# global route of a database with the route stage's settings, for its guides
source flow/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -guide_file $::env(GUIDES) -verbose
