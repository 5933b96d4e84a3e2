# Before global routing: both modes for the repairs on routed wires

source [file join [file dirname [info script]] modes.tcl]
tile_modes
