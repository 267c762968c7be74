# Well taps
source [file join [file dirname [info script]] setup.tcl]
load_stage pins

# Tap every row
# A tap every 14 um keeps each cell within the kit's 15 um of a tap.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

save_stage taps
