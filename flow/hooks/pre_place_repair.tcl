# The flow's repair step after placement sets no dont-use list of its own
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] channels_hold.tcl]
