set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# SYNTH_LIBERTY lists the slow corner, LVT first since the first file sets
# the units, and the macros last.
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# The platform's bars stay: thin cells that crowd the rows, and the scan
# flops and clock gates, which only the flow and the RTL place. Flops that no
# scan flop can replace are barred (DFFHQx4 and DFFLQx4 have Q, DFFASRHQNx1
# has an asynchronous reset), latches because none is wanted from synthesis,
# and RVT, which the flow does not load.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* *_ASAP7_75t_R}

# REGISTERS
# Registers keep their names, their stored polarity and their constant or
# equal twins, so that scan insertion and the equivalence check find every
# register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# RTL
set read_args {}
if {[info exists ::env(RTL_INCLUDES)]} {
    foreach folder $::env(RTL_INCLUDES) {
        lappend read_args -include $folder
    }
}
if {[info exists ::env(RTL_PARAMETERS)]} {
    foreach word $::env(RTL_PARAMETERS) {
        lappend read_args -parameter $word
    }
}
foreach macro $::env(SYNTH_MACROS) {
    lappend read_args -blackbox $macro
}
read_rtl -top pothole_mcs -ignore_assertions {*}$read_args $rtl_files
link_design

# Instantiated clock gates stay, also those that the RTL holds enabled.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell ne "" && [string match ICG* [get_name $lib_cell]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# Both terms of the ck_mc reset bypass stay nets, each from one gate, so that
# test_mode = 0 cuts the raw reset off at the first gate. Otherwise the
# reset chooses last and passes the bypass in functional mode too.
set reset_terms [get_nets -quiet {u_reset_sync.test_term u_reset_sync.func_term}]
if {[llength $reset_terms] != 2} {
    error "the two terms of the reset bypass are not both found"
}
set_dont_touch $reset_terms

read_sdc -read_dir /opt/signoff constraints/pothole_mcs.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/pothole_mcs.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

# THRESHOLD SHARE
# Counted over every cell but the macros.
set counts [dict create total 0 slvt 0 flops 0 gates 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $::env(SYNTH_MACROS)} continue
    dict incr counts total
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    }
    if {[string match ICG* $master]} {
        dict incr counts gates
    }
}
set share [expr {100.0 * [dict get $counts slvt] / max([dict get $counts total], 1)}]
set summary [open $out_dir/vt_share.txt w]
puts $summary [format "cells %d flops %d clock_gates %d slvt %d slvt_pct %.1f" [dict get $counts total] \
    [dict get $counts flops] [dict get $counts gates] [dict get $counts slvt] $share]
close $summary
puts [format "SLVT share %.1f%% of %d cells" $share [dict get $counts total]]
if {$share > 35.0} {
    error "SLVT share $share% is over the 35% limit"
}
