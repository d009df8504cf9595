global sram_clock_pins
set block [ord::get_db_block]

# buffer outputs below a clock net, down to the nets that reach registers
proc clock_leaf_nets { net } {
  set leaves {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] || ![string match "*BUF*" [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend leaves {*}[clock_leaf_nets [$output getNet]]
        set buffered 1
      }
    }
  }
  if { !$buffered } {
    set leaves [list $net]
  }
  return $leaves
}

# each memory clock pin joins the nearest leaf of its own branch
foreach pin $sram_clock_pins {
  lassign $pin inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best [$block findNet $net_name]
  set best_distance -1
  foreach leaf [clock_leaf_nets $best] {
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
}
utl::info FLW 952 "[llength $sram_clock_pins] memory clock pins joined the register tree."

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
