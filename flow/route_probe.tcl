read_db $::env(PROBE_ODB)

# GLOBAL ROUTE
# Without PROBE_RESERVES the congestion report of the flow's own run is read.
set report $::env(PROBE_REPORT)
if {[info exists ::env(PROBE_RESERVES)]} {
  foreach {layer reserve} $::env(PROBE_RESERVES) {
    set_global_routing_layer_adjustment $layer $reserve
  }
  set_routing_layers -signal M2-M7
  global_route -congestion_iterations 30 -congestion_report_file $report -allow_congestion -verbose
  if {[info exists ::env(PROBE_GUIDES)]} {
    write_guides $::env(PROBE_GUIDES)
  }
}

# EDGES IN THE WINDOW
lassign $::env(PROBE_WINDOW) wx1 wy1 wx2 wy2
set text ""
if {[file exists $report]} {
  set file [open $report]
  set text [read $file]
  close $file
}
set edges {}
set nets {}
foreach {all sources capacity usage x1 y1 x2 y2} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*comment: capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  if {$x1 < $wx1 || $x1 > $wx2 || $y1 < $wy1 || $y1 > $wy2} {
    continue
  }
  lappend edges [list $x1 $y1 $capacity $usage]
  foreach source $sources {
    dict incr nets [string range $source 4 end]
  }
}
puts "probe: [llength $edges] congested edges in the window"
foreach edge [lsort -real -index 1 [lsort -real -index 0 $edges]] {
  puts [format "probe edge %.2f %.2f capacity %d usage %d" {*}$edge]
}

# NETS THAT CROSS THEM
# The span is the box of the net's pins, and the driver tells clock, repair
# and logic nets apart.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(PROBE_NETS) w]
puts $out "net,edges,pins,x1,y1,x2,y2,driver,driver_master"
dict for {name count} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set driver ""
  set driver_master ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set driver_master [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set driver_master port
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts $out [format "%s,%d,%d,%.2f,%.2f,%.2f,%.2f,%s,%s" $name $count [llength $xs] \
    [expr {[lindex $xs 0] / double($micron)}] [expr {[lindex $ys 0] / double($micron)}] \
    [expr {[lindex $xs end] / double($micron)}] [expr {[lindex $ys end] / double($micron)}] $driver $driver_master]
}
close $out
