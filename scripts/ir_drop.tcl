set out $::env(IR_OUT)
file mkdir $out

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# resistance per square of each routing layer, per cut of each via layer
set settings [open $out/settings.txt w]
foreach {layer ohms} $::env(IR_SHEET_RESISTANCE) {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    puts "Error: no layer $layer in the technology"
    exit 1
  }
  $found setResistance $ohms
}
set values {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "V0"} {
    lappend values "[$layer getName] [format %.4g [$layer getResistance]]"
  }
}
puts $settings "resistance: [join $values {, }]"

# activity
if {$::env(IR_SAIF) ne ""} {
  read_saif -scope $::env(IR_SAIF_SCOPE) $::env(IR_SAIF)
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {saif\s+([0-9]+)} $annotation -> annotated] ||
      ![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    puts "Error: unread activity annotation: $annotation"
    exit 1
  }
  puts $settings "activity: SAIF $::env(IR_SAIF), scope $::env(IR_SAIF_SCOPE)"
  puts $settings "annotated: $annotated of [expr {$annotated + $unannotated}] pins"
} else {
  set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY) -duty 0.5
  foreach item $::env(IR_STATIC_INPUTS) {
    lassign [split $item =] pattern duty
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
      set_power_activity -input_ports $ports -activity 0 -duty $duty
    }
  }
  # Every unit gate is open during a measurement, which is the full load.
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ $::env(IR_CLOCK_GATES)"]
  if {[llength $gates]} {
    set_power_activity -pins [get_pins -of_objects $gates -filter "name == $::env(IR_GATE_ENABLE)"] \
      -activity 0 -duty 1
  }

  # Outputs of memories and partitions stay at 0 without a model, so they take the data activity.
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  set outputs {}
  foreach master [lsort -unique $masters] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      lappend outputs {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
  }
  if {[llength $outputs]} {
    set_power_activity -pins $outputs -activity $::env(IR_INPUT_ACTIVITY) -duty 0.5
  }
  puts $settings "activity: vectorless, data inputs and [llength $outputs] macro outputs\
    $::env(IR_INPUT_ACTIVITY) transitions a cycle, held inputs $::env(IR_STATIC_INPUTS),\
    [llength $gates] clock gates held open"
}
puts $settings "supply: $::env(IR_SUPPLY) V"
report_power > $out/power.rpt

# power of each block at each load
array set draw $::env(IR_MACRO_POWER)
set partition_power [dict create]
if {$::env(IR_BLOCK_POWER) ne ""} {
  set handle [open $::env(IR_BLOCK_POWER)]
  foreach {load name watts} [read $handle] {
    dict set partition_power $load $name $watts
  }
  close $handle
}

set loads $::env(IR_LOADS)
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set liberty [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
  foreach load $loads {
    if {[dict exists $partition_power $load $name]} {
      set watts [dict get $partition_power $load $name]
    } elseif {![info exists draw([$master getName])]} {
      puts "Error: no power is given for $name ([$master getName])"
      exit 1
    } elseif {$load eq "spec"} {
      set watts $draw([$master getName])
    } elseif {$load eq "signoff"} {
      set watts [expr {$liberty + $draw([$master getName])}]
    } else {
      puts "Error: unknown load $load"
      exit 1
    }
    set power($load,$name) $watts
    puts $settings "power: $load $name [$master getName] [format %.6g $watts] W"
  }
  lappend blocks $inst
}
dict for {load names} $partition_power {
  dict for {name watts} $names {
    if {[$block findInst $name] eq "NULL"} {
      puts "Error: partition power is given for $name, which the layout lacks"
      exit 1
    }
  }
}

proc outline {name master orient box} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [expr {$value / double($dbu)}]
  }
  return [join [list $name $master $orient {*}$corners] ,]
}

set boxes [open $out/instances.csv w]
puts $boxes "name,master,orient,xmin,ymin,xmax,ymax"
puts $boxes [outline die "" R0 [$block getDieArea]]
foreach inst $blocks {
  puts $boxes [outline [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getBBox]]
}
close $boxes

# Each block's current leaves by one node, tied to the centre of every shape of its supply
# pin, as in sign-off. The tool spreads a block's current evenly over all of its pin metal
# instead, so the block draws nothing itself and a sink sits at each shape's centre.
proc placed {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MY {lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1}
    MX {lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1}
    R180 {
      lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
      lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    default {
      puts "Error: orientation [$inst getOrient] of [$inst getName] is not handled"
      exit 1
    }
  }
  return [list [expr {$x + ($x0 + $x1) / 2}] [expr {$y + ($y0 + $y1) / 2}]]
}

set shapes {}
foreach inst $blocks {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getType] ne "ROUTING"} {
          continue
        }
        lappend shapes [list $inst [$net getName] [[$box getTechLayer] getName] {*}[placed $inst $box]]
      }
    }
  }
}

set lef [open $out/sinks.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 2}]] {
  foreach {net use} {VDD POWER VSS GROUND} {
    puts $lef "MACRO ir_sink_${net}_$layer\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.016 BY 0.016 ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef "        RECT 0 0 0.016 0.016 ;\n    END\n  END $net\nEND ir_sink_${net}_$layer"
  }
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $out/sinks.lef

set half [expr {$dbu * 0.008}]
set table [open $out/sinks.csv w]
puts $table "sink,block,net,layer,x,y"
set count 0
foreach shape $shapes {
  lassign $shape inst net layer x y
  set sink [odb::dbInst_create $block [$db findMaster ir_sink_${net}_$layer] ir_sink_[incr count]]
  $sink setLocation [expr {round($x - $half)}] [expr {round($y - $half)}]
  $sink setPlacementStatus FIRM
  [$sink findITerm $net] connect [$block findNet $net]
  dict lappend groups($net) [$inst getName] [$sink getName]
  puts $table "[$sink getName],[$inst getName],$net,$layer,[expr {$x / double($dbu)}],[expr {$y / double($dbu)}]"
}
close $table
foreach net {VDD VSS} {
  if {![info exists groups($net)]} {
    set groups($net) {}
  }
  set count [llength [concat {*}[dict values $groups($net)]]]
  puts $settings "sinks: $count on $net, at the centres of the pin shapes of [dict size $groups($net)] blocks"
}

# The analysis takes a feed point that lies off its net's straps without complaint, and a bump
# file of the next grid still put every point on some strap of its net on the older layout.
# Each point must lie on the centre line of a strap of its own net on every layer of
# IR_BUMP_LAYERS, which are the straps whose crossings the bump file names.
if {$::env(IR_VSRC_DIR) ne ""} {
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $::env(IR_BUMP_LAYERS)} {
          lappend straps [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set handle [open $::env(IR_VSRC_DIR)/$net.vsrc]
    set points 0
    set off 0
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign [split $line ,] x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      incr points
      set found {}
      foreach strap $straps {
        lassign $strap layer x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        if {$x1 - $x0 < $y1 - $y0} {
          set centred [expr {abs(2 * $x - $x0 - $x1) <= 2}]
        } else {
          set centred [expr {abs(2 * $y - $y0 - $y1) <= 2}]
        }
        if {$centred} {
          lappend found $layer
        }
      }
      foreach layer $::env(IR_BUMP_LAYERS) {
        if {$layer ni $found} {
          incr off
          break
        }
      }
    }
    close $handle
    if {$points == 0 || $off > 0} {
      puts "Error: $off of $points feed points of $net lie off the centre lines of its\
        $::env(IR_BUMP_LAYERS) straps"
      exit 1
    }
    puts $settings "feed points: $points of $net, all on the centre lines of its $::env(IR_BUMP_LAYERS) straps"
  }
}

proc sink_drops {path net supply} {
  set drops [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string match ir_sink_* $line]} {
      set fields [split $line ,]
      set volts [lindex $fields 5]
      dict set drops [lindex $fields 0] [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    }
  }
  close $handle
  return $drops
}

# both rails at each load
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst $blocks {
  set_pdnsim_inst_power -inst [$inst getName] -power 0
}
foreach load $loads {
  file mkdir $out/$load
  foreach net {VDD VSS} {
    set options [list -net $net -voltage_file $out/$load/$net.csv -error_file $out/$load/$net.connectivity]
    # a block without source files is fed at its supply pins
    if {$::env(IR_VSRC_DIR) ne ""} {
      lappend options -vsrc $::env(IR_VSRC_DIR)/$net.vsrc
    }
    set tied $groups($net)
    set share [dict create]
    dict for {name members} $tied {
      foreach sink $members {
        dict set share $sink [expr {1.0 / [llength $members]}]
      }
    }

    # The tie is found by rounds. Each sink's current moves by its distance from the block's
    # common drop over its own resistance, taken from its last two rounds (at first its drop
    # over its current), until the drops of a block's sinks differ by less than
    # IR_TIE_TOLERANCE of the highest, or of 1 mV where that is lower.
    set last [dict create]
    for {set round 1} {1} {incr round} {
      dict for {name members} $tied {
        foreach sink $members {
          set_pdnsim_inst_power -inst $sink -power [expr {$power($load,$name) * [dict get $share $sink]}]
        }
      }
      file delete -force $out/$load/$net.csv $out/$load/$net.connectivity
      puts "ir_drop: $load load, analysis of $net, round $round"
      with_output_to_variable report { analyze_power_grid {*}$options }
      set drops [sink_drops $out/$load/$net.csv $net $::env(IR_SUPPLY)]
      set spread 0.0
      dict for {name members} $tied {
        set values [lmap sink $members {dict get $drops $sink}]
        set high [tcl::mathfunc::max {*}$values]
        set low [tcl::mathfunc::min {*}$values]
        set spread [expr {max($spread, ($high - $low) / max($high, 1e-3))}]
        set conductance 0.0
        set weighted 0.0
        foreach sink $members {
          set now [dict get $share $sink]
          set drop [expr {max([dict get $drops $sink], 1e-9)}]
          set rate [expr {$drop / $now}]
          if {[dict exists $last $sink]} {
            lassign [dict get $last $sink] before dropped
            if {abs($now - $before) > 1e-3 * $now && ($drop - $dropped) / ($now - $before) > 0} {
              set rate [expr {($drop - $dropped) / ($now - $before)}]
            }
          }
          dict set last $sink [list $now $drop]
          set slope($sink) $rate
          set conductance [expr {$conductance + 1.0 / $rate}]
          set weighted [expr {$weighted + $drop / $rate}]
        }
        set target [expr {$weighted / $conductance}]
        set total 0.0
        foreach sink $members {
          lassign [dict get $last $sink] now drop
          set next [expr {max(0.1 * $now, $now + ($target - $drop) / $slope($sink))}]
          dict set share $sink $next
          set total [expr {$total + $next}]
        }
        foreach sink $members {
          dict set share $sink [expr {[dict get $share $sink] / $total}]
        }
      }
      puts "ir_drop: widest spread [format %.4f $spread]"
      if {$spread <= $::env(IR_TIE_TOLERANCE) || $round >= $::env(IR_TIE_ROUNDS)} {
        break
      }
    }
    puts $report
    set handle [open $out/$load/$net.rpt w]
    puts $handle $report
    puts $handle "tie: $round rounds, widest spread [format %.4f $spread] of a block's drop"
    close $handle
    # Whatever the shares, the tied drop is the mean of the sinks' drops weighted by the tied
    # currents (the network is reciprocal), so it lies at or below the highest sink's drop,
    # which the report takes. A tie left open costs margin, not soundness.
    if {$spread > $::env(IR_TIE_TOLERANCE)} {
      puts "ir_drop: $net at the $load load: the sinks of a block still differ by\
        [format %.2f [expr {$spread * 100}]]% after $round rounds; each block's figure is its\
        highest sink's drop, an upper bound of the tied drop"
      set handle [open $out/$load/$net.rpt a]
      puts $handle "tie: open, figures are upper bounds"
      close $handle
    }
  }
}
close $settings
puts "ir_drop: done"
