source [file join [file dirname [info script]] channels_release.tcl]
