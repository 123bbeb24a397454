# signals on M2 to M7; clock nets above the last buffer-to-register level only on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
# M6 and M7 keep less in hand: the last global route of r15 left 403 gcell edges over their adjusted
# capacity, 316 of them on M6, with 21% of M6 in use and free tracks on every edge over; the double-spaced
# clock trunks, held to M6 and M7, take most of their demand
set_global_routing_layer_adjustment M6-M7 0.15
