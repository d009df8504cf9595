lassign $argv full_dir idle_dir limit_percent min_annotated_percent sources out

proc read_figures { file } {
  if { ![file readable $file] } {
    error "no figures in $file"
  }
  set figures [dict create]
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if { $line eq "" } {
      continue
    }
    if { ![regexp {^(\w+) ([-+0-9.eE]+)$} $line -> name value] } {
      error "unread line in $file: $line"
    }
    dict set figures $name $value
  }
  close $handle
  foreach name {pins_saif pins_unannotated memories} {
    if { ![dict exists $figures $name] } {
      error "no $name in $file"
    }
  }
  foreach part {design macro cell} {
    foreach kind {internal switching leakage total} {
      if { ![dict exists $figures ${part}_${kind}_mw] } {
        error "no ${part}_${kind}_mw in $file"
      }
    }
  }
  return $figures
}

proc annotated_percent { figures } {
  set pins 0
  dict for {name count} $figures {
    if { [string match pins_* $name] } {
      incr pins $count
    }
  }
  if { $pins == 0 } {
    error "no pins counted"
  }
  return [expr {100.0 * [dict get $figures pins_saif] / $pins}]
}

set full [read_figures $full_dir/figures.txt]
set idle [read_figures $idle_dir/figures.txt]

set failures {}
set lines {}
lappend lines "Idle-to-full power ratio at SS, 0.63 V, 100 C"
lappend lines ""
lappend lines [format "%-22s %12s %12s" "mW" "full load" "idle"]
foreach part {cell macro design} label {"standard cells" "memory macros" "whole design"} {
  foreach kind {internal switching leakage total} {
    lappend lines [format "%-22s %12.4f %12.4f" "$label $kind" \
      [dict get $full ${part}_${kind}_mw] [dict get $idle ${part}_${kind}_mw]]
  }
}
set partition_names [lsort [lmap name [dict keys $full partition_*_cell_total_mw] {
  string range $name 10 end-14
}]]
foreach instance $partition_names {
  set name partition_${instance}_cell_total_mw
  if { ![dict exists $idle $name] } {
    error "no $name in $idle_dir/figures.txt"
  }
  lappend lines [format "%-22s %12.4f %12.4f" "cells of $instance" [dict get $full $name] [dict get $idle $name]]
}
if { [dict exists $full top_cell_total_mw] && [dict exists $idle top_cell_total_mw] } {
  lappend lines [format "%-22s %12.4f %12.4f" "cells of the top" \
    [dict get $full top_cell_total_mw] [dict get $idle top_cell_total_mw]]
}
lappend lines [format "%-22s %12d %12d" "memory instances" [dict get $full memories] [dict get $idle memories]]
foreach name [lsort -unique [concat [dict keys $full pins_*] [dict keys $idle pins_*]]] {
  set full_count [expr {[dict exists $full $name] ? [dict get $full $name] : 0}]
  set idle_count [expr {[dict exists $idle $name] ? [dict get $idle $name] : 0}]
  lappend lines [format "%-22s %12d %12d" "pins, [string range $name 5 end]" $full_count $idle_count]
}
set full_annotated [annotated_percent $full]
set idle_annotated [annotated_percent $idle]
lappend lines [format "%-22s %11.2f%% %11.2f%%" "pins annotated" $full_annotated $idle_annotated]
lappend lines ""

foreach window {full idle} share [list $full_annotated $idle_annotated] {
  if { $share < $min_annotated_percent } {
    lappend failures [format "%s run: %.2f%% of pins annotated, below %s%%" $window $share $min_annotated_percent]
  }
}

# idle power of the whole block, macros included, against full-load standard-cell power
set full_cells [dict get $full cell_total_mw]
set idle_cells [dict get $idle cell_total_mw]
set idle_macros [dict get $idle macro_total_mw]
set idle_block [expr {$idle_cells + $idle_macros}]
if { $full_cells <= 0 } {
  error "full-load standard-cell power is $full_cells mW"
}
set ratio [expr {100.0 * $idle_block / $full_cells}]
lappend lines [format "idle, cells and macros / full load, standard cells: (%.4f + %.4f) / %.4f mW = %.2f%% (limit %s%%)" \
  $idle_cells $idle_macros $full_cells $ratio $limit_percent]
lappend lines [format "ratio_percent %.4f" $ratio]
lappend lines [format "cells_only_ratio_percent %.4f" [expr {100.0 * $idle_cells / $full_cells}]]
if { $ratio > $limit_percent } {
  lappend failures [format "ratio %.2f%% above the limit of %s%%" $ratio $limit_percent]
}

if { [llength $failures] == 0 } {
  lappend lines "POWER RATIO PASS"
} else {
  foreach failure $failures {
    lappend lines "failed: $failure"
  }
  lappend lines "POWER RATIO FAIL"
}

set handle [open $out w]
puts $handle [join $lines "\n"]
if { [file readable $sources] } {
  set source_handle [open $sources]
  puts $handle "\n[string trimright [read $source_handle]]"
  close $source_handle
}
close $handle
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
