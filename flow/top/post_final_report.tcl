# After the final report

# End the session before the flow saves its images of the final database
# The images come last in the final report, after the database, the netlist and the metrics are written. In run T40
# the clock tree image stopped on GUI-0111 (a register's unused Q_N output, u_ring_reset.rst_n, has no net) and the
# session then hung for 45 minutes without ending, so the merged GDS was never made. The top's picture comes from the
# final DEF (make top-picture-routed).
exit
