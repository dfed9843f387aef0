# Well taps

# Place taps in a checkerboard 14 um apart, so that no cell is more than 15 um from a tap along its wells.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -tap_prefix TAP_
