read_db $::env(CI_ODB)

# the rtl ties the scan outputs low, so they leave this copy as they leave the reference
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match "scan_out*" [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(CI_NETLIST)
