# PARASITICS OF THE FINAL LAYOUT
# The sign-off's own extraction: the final DEF on the kit's LEFs, one rules
# model, and the cut resistances of the platform's wire values.
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
read_def $::env(VIEWS_DEF)

# The platform's wire values give cuts in kOhm and stop at V8. The
# extraction wants ohms on every cut, so V9 takes the V8 value and V0 none.
set cuts {V0 0.0}
set values [open $::env(VIEWS_SETRC)]
foreach line [split [read $values] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    dict set cuts $cut [expr {$kohm * 1000.0}]
  }
}
close $values
if {![dict exists $cuts V8]} { error "no V8 resistance in $::env(VIEWS_SETRC)" }
dict set cuts V9 [dict get $cuts V8]
dict for {layer ohms} $cuts {
  puts "cut $layer $ohms ohm"
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
