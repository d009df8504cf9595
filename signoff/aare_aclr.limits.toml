# Aare-ACLR top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 64000                    # ceiling: twice the planned 32,000 top-level cells

[limits]
ir_drop_pct = 1.8                # top share of 2.4% at full load (3% at 1.25x full load, partition 0.6%)

[timing]
max_delay_ns = 0.678             # bound on every crossing and asynchronous input: one core period

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func", "mbist"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "ddc*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "irq*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                    # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "bench_frame_cycles"
max = 512

[[goal]]
figure = "die_area_um2"          # outline at RTL freeze: 548.136 x 351.552 um, from 63% starting utilization in the partitions
max = 192698.4
