# ABSTRACT AND NETLIST OF THE FINAL LAYOUT
read_db $::env(VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Tap, fill and decap cells have no signal pin and no Liberty view, and the
# sign-off's netlist of the layout leaves them out too.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
