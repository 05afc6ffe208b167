# Routing layers
# Signals use met1 to met4 and clocks met3 and met4; met5 carries only the
# grid. The reductions keep the lower layers' pin access free, as the
# detailed router needs most of met1 and met2 around the cells. A wire on
# met1 has 5.6 times the resistance of one on met3, but cutting met1 by 0.8
# overflowed the bands, and 0.55 with the critical nets steered up left the
# incremental route after repair congested.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_placement_padding -masters $tie_cell -left 1 -right 1
set route_options [list -droute_end_iter 64 -or_seed 42 -verbose 1]
