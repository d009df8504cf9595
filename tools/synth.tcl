set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# libraries, standard cells first for the units
read_liberty {*}$env(SYNTH_LIBS)

# no scan twin for DFFHQx4 and DFFLQx4, so flops map to DFFHQN; the instantiated clock gates stay
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_thread_count $env(SYNTH_THREADS)

# wires of the process for the estimate of the layout, which gets 5% of late derate on top of
# the constraints' own so the placed design keeps some of the margin
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef {*}[glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
flow_source $platform/setRC.tcl
set_layout_estimate -figures {derate 0.05}

# registers pair by name with the rtl and hold its polarity, so the layout can be proved against it
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

file delete -force $out/stages
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt

# cell counts and threshold shares
set cells 0
set flops 0
set buffers 0
set area 0.0
set macros {}
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        lappend macros $master
        continue
    }
    incr cells
    incr flavour($vt)
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master]} {
        incr flops
    } elseif {[regexp {^(BUF|TIEHI|TIELO)} $master]} {
        incr buffers
    }
}

set report [open $out/counts.txt w]
puts $report [format "%-16s %s" level $top]
puts $report [format "%-16s %d" cells $cells]
puts $report [format "%-16s %d" logic_cells [expr {$cells - $buffers}]]
puts $report [format "%-16s %d" flops $flops]
puts $report [format "%-16s %.1f" area_um2 $area]
foreach vt {R L SL} name {rvt lvt slvt} {
    puts $report [format "%-16s %d (%.1f%%)" ${name}_cells $flavour($vt) [expr {$cells ? 100.0 * $flavour($vt) / $cells : 0}]]
}
puts $report [format "%-16s %.1f" worst_slack_ps [worst_slack -max]]
puts $report [format "%-16s %.1f" total_neg_slack_ps [total_negative_slack -max]]
foreach name [lsort -unique $macros] {
    puts $report [format "%-16s %s x %d" macro $name [llength [lsearch -all -exact $macros $name]]]
}
close $report

# the specification's cap on SLVT cells at each level
set slvt_limit [expr {[info exists env(SYNTH_SLVT_LIMIT)] ? $env(SYNTH_SLVT_LIMIT) : 32}]
set slvt_share [expr {$cells ? 100.0 * $flavour(SL) / $cells : 0}]
if {$slvt_share > $slvt_limit} {
    file delete $out/$top.v
    error [format "SLVT cells are %.1f%% of %d, over the limit of %s%%" $slvt_share $cells $slvt_limit]
}
