# Before global routing

source [file join [file dirname [info script]] padding.tcl]

# Lower the routing reserve on met3 to met5
# The platform keeps 20% of every layer free. In run T32 the first global route left 30 gcells over by one track,
# 19 of them on met5, in the write channel between FIFO 1 and FIFO 2 at the west pins of the bank 1 macros. met3 to met5
# carry 17%, 10% and 8% of their capacity over the die, so they keep less in reserve here, and the first route was then
# clean (run T33); met1 and met2 keep the platform's 20% for pin access, since met1 at 15% left six gcells over (T34).
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.10

source [file join [file dirname [info script]] route_overflow.tcl]

