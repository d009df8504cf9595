# ECO hook: the router's own check for opens, dead ends and rings by metal alone
set faults [check_wiring -verbose]
puts "ECO wiring faults $faults"
if { $faults != 0 } {
  error "ECO: $faults wiring faults after routing"
}
