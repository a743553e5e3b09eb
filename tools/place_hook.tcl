# laypnr: high effort in placement and repair, which closed most of the top's near misses for a few minutes more
set_effort high

# laypnr: nets of the ports that the settings send over the engines keep to the upper layers, so that
# estimates and repairs price them as routed there; their buffers take the layers over
if {[info exists upper_layer_ports] && [llength $upper_layer_ports]} {
  set upper_nets {}
  foreach port [get_ports $upper_layer_ports] {
    lappend upper_nets [get_name [get_nets -of_objects $port]]
  }
  set_net_routing -layers $upper_layers [get_nets $upper_nets]
  puts "upper layers $upper_layers for [llength $upper_nets] port nets"
}

# laypnr: the tree builder copies clock gates, so that each copy drives the registers near it; a gate of several
# hundred registers otherwise needed three levels of tree below it, and the whole tree was balanced to that depth
set clock_tree_options {-clone_clock_gates}

# laypnr: the last round of the engineering change mends the few ends left, where cell area counts for little
if {[info exists ::env(ECO_OUT)] && $::env(ECO_OUT) eq "final"} {
  set_opt_config -area_per_period 20
}
