source $::env(FLOORPLAN_DIR)/pins.tcl
source [file join [file dirname [info script]] scan_swap.tcl]
