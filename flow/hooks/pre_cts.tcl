# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at a lower layer's resistance, while the
# tree is routed on M4 and above.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock net here
# and hung on the nearest leaf of the register tree after it is built. A macro
# behind its own clock gate stays on the tree: the builder balances the branch
# behind a gate with the registers, and buffers the gate's output to the pin.
set ::flow_sram_clocks {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set gate NULL
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }
  }
  if {$gate ne "NULL"} {
    incr gated
    continue
  }
  lappend ::flow_sram_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "Took [llength $::flow_sram_clocks] SRAM clock pins off their clock nets, and left $gated behind their own gates"
