# a metal-only change of one REVISION bit on a scratch copy of the ECO'd top (make eco-metal),
# judged only by the frozen check against the ECO'd top
include = ["signoff/aare_aclr.limits.toml", "signoff/aare_aclr.bumps.toml", "signoff/aare_aclr.coverage.toml",
  "signoff/aare_aclr.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/aare_aclr/aare_aclr.v"
def = "build/eco/metal/metal.def"
gds = "build/eco/pnr/aare_aclr/results/asap7/aare_aclr/base/6_final.gds"

[frozen]
start = "build/eco/pnr/aare_aclr/results/asap7/aare_aclr/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a later REVISION change moves one select input to the spare tie beside it by metal alone"
