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

# Each memory clock pin gets a buffer of its own beside it, driven from the level above the
# leaf of its own branch nearest to it, so that it sits as deep in the tree as the registers
# and no leaf drives a long wire to a memory.
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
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
  set driver [$best getFirstOutput]
  if { $driver != "NULL" && [[[$driver getInst] getMaster] getName] == $buffer_cell } {
    set best [[[$driver getInst] findITerm A] getNet]
  }
  $iterm connect $best
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins "$inst_name/$pin_name"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_macro -net_name clknet_macro
}
utl::info FLW 952 "[llength $sram_clock_pins] memory clock pins joined the register tree, each behind a buffer of its own."

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup

# The HB delay cells give hold repair three times a BUFx2's delay at the fast corner for
# fewer cells, but as repeaters they are slow, so the dont-use list keeps them out of every
# other repair.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
