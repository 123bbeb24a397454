# signals on M2 to M7; clock nets above the last buffer-to-register level only on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
