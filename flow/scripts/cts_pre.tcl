# The tree builder would give the memories a macro tree of their own, clocked far from their
# flops, so their clock pins leave the net for the build and join the register tree after it.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match "fake*" [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $sram_clock_pins] memory clock pins held out of the tree."

# clock wires are priced on M5, where the tree is routed
set_wire_rc -clock -layer M5
