# Overflow of incremental global routes

# Leave the overflow of every incremental global route to the detailed router
# ORFS passes GLOBAL_ROUTE_ARGS, and with it -allow_congestion, to the first route of the stage alone. In runs T33
# and T34 the incremental route after the stage's own repair ended three to six gcells one track over, where the write
# channel between FIFO 1 and 2 meets the channel between the SRAM columns, and stopped on GRT-0116. The detailed router
# clears an overflow of that size, and each route's log still reports what it left.
# The flag goes on -start_incremental too: the timer's parasitic update reroutes the nets that an edit made dirty with
# the setting of the last -start_incremental, and in run T47a, whose first route left 18 gcells one track over at the
# east strip's mouth at mid-height, that update stopped the stage on GRT-0232 after the far registers' clock buffers.
if {[info commands tpg_global_route] eq ""} {
    rename global_route tpg_global_route
    proc global_route {args} {
        if {("-end_incremental" in $args || "-start_incremental" in $args) && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list tpg_global_route {*}$args]
    }
}
