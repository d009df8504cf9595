# Port budgets count from the register nearest the tree's mean arrival (constraints, ports.sdc).
# The flow read them once the tree was built, and the repairs and routing since have moved
# that mean, so the routed repair reads them again and times the ports from the routed tree,
# as sign-off does.
set ::clock_tree_built 1
# the DDC inputs' hold in full (constraints, flow.sdc)
set ::ddc_hold_relief 0
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
