source $::env(FLOW_DIR)/aare_aclr/clock_branches.tcl
source $::env(FLOW_DIR)/scripts/cts_post.tcl
