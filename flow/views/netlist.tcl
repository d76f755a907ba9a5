# NETLIST OF THE FINAL DEF
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
read_def $::env(VIEWS_DEF)

# Tap, fill and decap cells have no signal pin and no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
