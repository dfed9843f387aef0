# Rows and tap cells

# Cut the rows under the partitions and SRAMs, with a halo that keeps cells
# off their pin edges. Rows narrower than the tap pitch are dropped, since
# they would get no tap.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14.0

# Place taps, each cell within 15 um of one along both wells
place_tapcells -master $::env(TAP_CELL_NAME) -distance 14
