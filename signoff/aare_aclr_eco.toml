# the released top: the REVISION ECO on the base top's routed database, judged against the
# patched RTL and its synthesis, and against the base layout for what the ECO must leave alone
include = ["signoff/aare_aclr.limits.toml", "signoff/aare_aclr.bumps.toml", "signoff/aare_aclr.coverage.toml",
  "signoff/aare_aclr.common.toml"]
design = "build/eco/design.json"
# The patched bench's models build slower than the base top's: one C++ file of the bench module is
# 21.4 MB against 17.8 MB. Alone on the machine's 15 cores, the simulator's builds of the ECO'd
# top's models took 59 and 67 minutes, and those of the power workload and the mutants did not
# end within the time-out, against 41 to 47 minutes for the base top's (run record "Release 1.2:
# the renewed record and the tops' release runs"). Sign-off ran at a patience of 3; 6 gives every
# tool twice the time, and no bar changes.
patience = 6

[files]
synth = "build/eco/synth/aare_aclr/aare_aclr.v"
def = "build/eco/pnr/aare_aclr/results/asap7/aare_aclr/base/6_final.def"
gds = "build/eco/pnr/aare_aclr/results/asap7/aare_aclr/base/6_final.gds"

[frozen]
start = "build/pnr/aare_aclr/results/asap7/aare_aclr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# the ECO's plan (eco_plan.txt beside the ECO layout): 64 cells, no cell of the base top
# removed (no bit's read mux ends in an inverter that only its register reads, which the ECO
# would fold into its select), 74 nets rewired and 42 more whose metal lies over a new cell's
# pin; fillers are not counted
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 145
