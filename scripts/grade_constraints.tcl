# Reads a mode's constraints with every timing command stubbed, and prints
# the ck_mc period and port budgets that they set for SPEED_GRADE.
set constraints [lindex $argv 0]
proc unknown {args} { return {} }
proc at_mean_arrival {clock} { return [list -clock $clock] }
rename source tcl_source
proc source {file} {
  if {[string match /opt/signoff/* $file]} {
    return
  }
  uplevel 1 [list tcl_source $file]
}
source $constraints
puts "SPEED_GRADE $SPEED_GRADE: ck_mc $ck_mc_period ps, mesh $mesh_budget ps, sequencer $seq_budget ps"
