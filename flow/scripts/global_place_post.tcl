source $::env(FLOW_DIR)/scripts/pin_registers.tcl

# the rest is placed around the pin registers; from here on repair may size them
release_pin_registers [env_var_or_empty PIN_REGISTER_BLOCKS]
