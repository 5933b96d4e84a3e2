# After extraction: figures of the final layout in both modes
#
# The stock report reads the SPEF before the modes are set up, so it is read
# again here for every scene of both modes.

source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] figures.tcl]
top_modes
read_spef $::env(RESULTS_DIR)/6_final.spef
top_figures final
set_mode func
