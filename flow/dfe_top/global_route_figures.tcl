# After global routing: figures on the routed estimate

source [file join [file dirname [info script]] figures.tcl]
top_figures grt
set_mode func
