set block [ord::get_db_block]
set db [ord::get_db]

# SWAP FLOPS FOR THEIR SCAN TWINS
# ASAP7's scan_replace crashes, so each flop is rebuilt under its own name
# with the same nets. SE and SI stay open until the chains are stitched.
set twins {
  {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} SDFHx%s_ASAP7_75t_%s
  {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} SDFLx%s_ASAP7_75t_%s
}
set flops {}
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin ""
  foreach {pattern format} $twins {
    if {[regexp $pattern $master -> drive flavor]} {
      set twin [format $format $drive $flavor]
    }
  }
  if {$twin ne ""} {
    lappend flops [list $inst $twin]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}

foreach entry $flops {
  lassign $entry inst twin
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "scan_swap: no master $twin"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set swapped [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$swapped findITerm $pin] connect $net
  }
}
puts "scan_swap: [llength $flops] flops swapped for scan flops"
if {[llength $left] > 0} {
  error "scan_swap: [llength $left] registers have no scan twin, such as [lrange $left 0 4]"
}
