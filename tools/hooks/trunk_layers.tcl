set_net_routing -layers $::clock_trunk_layers {*}$trunk_nets
