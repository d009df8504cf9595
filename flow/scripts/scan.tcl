proc scan_swap_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt] } {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
  }
  utl::info FLW 901 "Swapped $swapped flip-flops for scan flip-flops."
}

# clock root of a net: through clock gates, buffers and inverters up to a port
proc scan_clock_root { net } {
  global scan_root_of
  set key [$net getName]
  if { [info exists scan_root_of($key)] } {
    return $scan_root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set root [$bterm getName]
    }
  }
  if { $root == "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set upstream ""
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if { $input != "NULL" && [$input getNet] != "NULL" } {
          set upstream [$input getNet]
          break
        }
      }
      if { $upstream != "" } {
        set root [scan_clock_root $upstream]
      } else {
        set root "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set scan_root_of($key) $root
  return $root
}

# position of a point on a Hilbert curve over a 2^order grid
proc scan_hilbert_index { x y order } {
  set n [expr { 1 << $order }]
  set index 0
  for { set s [expr { $n >> 1 }] } { $s > 0 } { set s [expr { $s >> 1 }] } {
    set rx [expr { ($x & $s) > 0 }]
    set ry [expr { ($y & $s) > 0 }]
    set index [expr { $index + $s * $s * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $s - 1 - $x }]
        set y [expr { $s - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_is_sync_first_stage { inst } {
  return [string match "*sync_meta*" [$inst getName]]
}

# the tied scan output's constant goes once nothing else reads it
proc scan_drop_tie { net } {
  set iterms [$net getITerms]
  if { [llength [$net getBTerms]] > 0 || [llength $iterms] > 1 } {
    return
  }
  foreach iterm $iterms {
    if { [string match "TIE*" [[[$iterm getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 902 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_stitch_chains { chain_count chain_max first_port } {
  global scan_root_of
  array unset scan_root_of
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set span [expr { max([$die dx], [$die dy]) }]

  # scan flops by clock domain, in curve order
  set domains {}
  foreach inst [$block getInsts] {
    if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [scan_clock_root $clock_net]
    lassign [$inst getLocation] x y
    set index [scan_hilbert_index [expr { int(1023.0 * $x / $span) }] \
      [expr { int(1023.0 * $y / $span) }] 10]
    dict lappend domains $root [list $index $inst]
  }
  set total 0
  set sizes {}
  dict for {root flops} $domains {
    incr total [llength $flops]
    lappend sizes [list $root [llength $flops]]
  }
  # the largest domain takes the first chains, so a small one like ctrl_clk ends the list
  set ordered {}
  foreach item [lsort -integer -decreasing -index 1 $sizes] {
    dict set ordered [lindex $item 0] [dict get $domains [lindex $item 0]]
  }
  set domains $ordered
  if { $total == 0 } {
    utl::error FLW 903 "No scan flip-flops found."
  }

  # chains per domain, by share of the flops and at most chain_max long
  set shares {}
  set assigned 0
  dict for {root flops} $domains {
    set count [llength $flops]
    set chains [expr { max(int(ceil(double($count) / $chain_max)), \
      int(round(double($chain_count) * $count / $total))) }]
    dict set shares $root $chains
    incr assigned $chains
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict set shares $largest [expr { [dict get $shares $largest] + $chain_count - $assigned }]
  dict for {root chains} $shares {
    set count [llength [dict get $domains $root]]
    if { $chains < 1 || $count > $chains * $chain_max } {
      utl::error FLW 904 "Domain $root has $count scan flip-flops for $chains chains."
    }
  }

  # cut each domain's curve into chains and wire them
  set scan_in_index $first_port
  dict for {root flops} $domains {
    set flops [lsort -integer -index 0 $flops]
    set chains [dict get $shares $root]

    # Each chain starts and ends on pin registers of its domain, the free ones nearest its scan
    # ports, so that the scan ports meet registers at their pins like every other port.
    set spare {}
    foreach item $flops {
      set inst [lindex $item 1]
      if { [$inst getPlacementStatus] == "FIRM" && ![scan_is_sync_first_stage $inst] } {
        lappend spare $inst
      }
    }
    set heads {}
    set tails {}
    for { set chain 0 } { $chain < $chains } { incr chain } {
      foreach kind {scan_in scan_out} ends {heads tails} {
        set port [$block findBTerm "$kind\[[expr { $scan_in_index + $chain }]\]"]
        lassign [$port getFirstPinLocation] found pin_x pin_y
        if { $found != 1 || [llength $spare] == 0 } {
          continue
        }
        set best -1
        foreach inst $spare {
          lassign [$inst getLocation] x y
          set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
          if { $best < 0 || $distance < $best } {
            set best $distance
            set end $inst
          }
        }
        dict set $ends $chain $end
        set spare [lsearch -all -inline -not -exact $spare $end]
      }
    }
    set taken [concat [dict values $heads] [dict values $tails]]
    set rest {}
    foreach item $flops {
      if { [lindex $item 1] ni $taken } {
        lappend rest $item
      }
    }
    set flops $rest

    set count [llength $flops]
    for { set chain 0 } { $chain < $chains } { incr chain } {
      set first [expr { $chain * $count / $chains }]
      set last [expr { ($chain + 1) * $count / $chains - 1 }]
      set members {}
      foreach item [lrange $flops $first $last] {
        lappend members [lindex $item 1]
      }

      # Turn the chain on its curve so that it ends at its flop nearest the scan pins and
      # starts at the next one; the jump between the curve's two ends lies inside the chain.
      set out_port [$block findBTerm "scan_out\[$scan_in_index\]"]
      lassign [$out_port getFirstPinLocation] found pin_x pin_y
      if { $found == 1 } {
        set nearest 0
        set best -1
        set index 0
        foreach inst $members {
          lassign [$inst getLocation] x y
          set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
          if { $best < 0 || $distance < $best } {
            set best $distance
            set nearest $index
          }
          incr index
        }
        set members [concat [lrange $members [expr { $nearest + 1 }] end] [lrange $members 0 $nearest]]
      }
      if { [dict exists $heads $chain] } {
        set members [concat [list [dict get $heads $chain]] $members]
      }
      if { [dict exists $tails $chain] } {
        lappend members [dict get $tails $chain]
      }

      # a synchronizer's first stage never ends a chain
      set end [expr { [llength $members] - 1 }]
      set pick $end
      while { $pick >= 0 && [scan_is_sync_first_stage [lindex $members $pick]] } {
        incr pick -1
      }
      if { $pick < 0 } {
        utl::error FLW 905 "Chain $scan_in_index holds only synchronizer first stages."
      }
      if { $pick != $end } {
        set moved [lindex $members $pick]
        set members [concat [lreplace $members $pick $pick] [list $moved]]
      }

      set previous [scan_port_net $block "scan_in\[$scan_in_index\]"]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if { $previous == "NULL" } {
          set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
          [$inst findITerm QN] connect $previous
        }
      }
      set tie_net [$out_port getNet]
      if { $tie_net != "NULL" } {
        $out_port disconnect
        scan_drop_tie $tie_net
      }
      $out_port connect $previous
      utl::info FLW 906 "Chain $scan_in_index: $root, [llength $members] flip-flops."
      incr scan_in_index
    }
  }
}
