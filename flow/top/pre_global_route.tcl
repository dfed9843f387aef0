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

# Take the non-default rules off the clock nets
# The tree builder gives its clock nets a non-default rule. Where such a net meets congestion, the global router takes
# the rule off that one net and starts its whole overflow loop again (OpenROAD issue 8466). With the write controls'
# decisions beside their checks, the first route of run T44 took 20 minutes, dropping the rule on two nets of the
# register tree, and the incremental route after the first round of leaf padding had not ended after 27 minutes
# (T43: 100 minutes); T40's first route took 5. Without the rules the clock nets route at the default width and
# spacing, as the tree's leaves already do.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Clock: non-default rules taken off $ndr_nets nets"
