# Top power grid

# Join cell, SRAM and partition supplies to VDD and VSS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: met1 rails, met4 straps between the macros, and met5
# straps across the whole die, which are also the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Partitions: the met5 straps land on their met4 supply pins
define_pdn_grid -name partition -macro -cells tpg_partition -voltage_domains CORE -halo {5 5 5 5} -grid_over_pg_pins
add_pdn_connect -grid partition -layers {met4 met5}

# SRAMs: the met5 straps land on the vccd1 and vssd1 straps along their
# west and east edges, in both orientations
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -voltage_domains CORE \
    -orient {R0 MX} -halo {5 5 5 5} -grid_over_pg_pins
add_pdn_connect -grid sram -layers {met4 met5}
