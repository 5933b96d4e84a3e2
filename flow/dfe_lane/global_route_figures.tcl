# After global routing: figures on the routed estimate

source [file join [file dirname [info script]] figures.tcl]
tile_figures grt
set_mode func
