set timing_mode shift
source [file join [file dirname [info script]] pothole_mcs.sdc]
