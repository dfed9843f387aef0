# Partition power grid

# Connect cell supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1 and straps on met4, with the straps as the partition's supply pins
# The top crosses the met4 straps with its met5 straps, so no partition wire goes above met4.
define_pdn_grid -name partition -voltage_domains CORE -pins met4
add_pdn_stripe -grid partition -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid partition -layer met4 -width 1.6 -spacing 21.4 -pitch 46.0 -offset 11.5
add_pdn_connect -grid partition -layers {met1 met4}
