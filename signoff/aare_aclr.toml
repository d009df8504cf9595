include = ["signoff/aare_aclr.limits.toml", "signoff/aare_aclr.bumps.toml", "signoff/aare_aclr.coverage.toml",
  "signoff/aare_aclr.common.toml"]
design = "design.json"

[files]
synth = "build/synth/aare_aclr/aare_aclr.v"
def = "build/pnr/aare_aclr/results/asap7/aare_aclr/base/6_final.def"
gds = "build/pnr/aare_aclr/results/asap7/aare_aclr/base/6_final.gds"
