# Before global routing

source [file join [file dirname [info script]] padding.tcl]

# Lower the routing reserve on the horizontal layers and met4
# The platform keeps 20% of every layer free. In run T32 the first global route left 30 gcells over by one track,
# 19 of them on met5, in the write channel between FIFO 1 and FIFO 2 at the west pins of the bank 1 macros, and the
# incremental route after the stage's repair stopped on GRT-0116. With met3 to met5 lowered (run T33) the first route
# was clean, but after the repair three gcells of the same channel, where it meets the channel between the SRAM
# columns, were still one horizontal track over, on scan hops between the east strip and the logic channel and on
# bank 1 write data. met1 and met3 to met5 carry 23%, 17%, 10% and 8% of their capacity over the die, so they keep
# less in reserve here; met2, the vertical layer of the pin access, keeps the platform's 20%.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.10
