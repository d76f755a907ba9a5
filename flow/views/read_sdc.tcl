# SDC OF ONE MODE ON THE FINAL NETLIST
foreach lib $::env(VIEWS_READ_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_READ_NETLIST)
link_design pothole_mcs
read_sdc -echo $::env(VIEWS_READ_SDC)

# WHAT WAS APPLIED
puts "clocks: [join [lmap clock [all_clocks] { format "%s %.1f" [get_name $clock] [get_property $clock period] }] {, }]"
foreach kind {inputs outputs} {
  puts "$kind: [llength [all_$kind]]"
}
report_clock_properties
