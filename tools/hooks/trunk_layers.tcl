# the router's clock layer range leaves out the nets behind the clock gates and gives way at
# crowded spots, so every trunk net is held to the trunk layers by name
set trunk_names [lmap net [level_trunk_nets] {$net getName}]
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $trunk_names]
puts "trunk held to $::env(CLOCK_TRUNK_LAYERS): [llength $trunk_names] nets"
