set timing_mode func
source [file join [file dirname [info script]] pothole_mcs.sdc]
