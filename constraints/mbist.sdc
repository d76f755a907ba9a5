set timing_mode mbist
source [file join [file dirname [info script]] pothole_mcs.sdc]
