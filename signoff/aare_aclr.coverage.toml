# coverage exclusions, each with its reason

[[coverage.exclude]]
module = "aare_hub"
text = ["if (|(stat_error & ~error_prev)) begin"]
reason = "a partition reports misalignment only when a coefficient mark meets a branch count other than 0; the sequencer counts branches from the origin in every run cycle and aborts at the first cycle without a sample, so no input at the top's pins misaligns a partition"

[[coverage.exclude]]
module = "aare_hub"
text = ["if (bist_failed) begin"]
reason = "a memory test fails only on a faulty macro; the macro models have no faults and the interface has no way to inject one"

[[coverage.exclude]]
module = "path_regs"
text = ["end else if (misalign_rise) begin"]
reason = "a partition reports misalignment only when a coefficient mark meets a branch count other than 0; the sequencer counts branches from the origin in every run cycle and aborts at the first cycle without a sample, so no input at the top's pins misaligns a partition"
