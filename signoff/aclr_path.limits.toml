# Aare-ACLR feedback-path partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 144000                   # ceiling: twice the planned 72,000 cells of one partition

[limits]
ir_drop_pct = 0.6                # partition share of 2.4% at full load (3% at 1.25x full load, top 1.8%)

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"                    # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "die_area_um2"          # partition outline at RTL freeze: 217.296 x 168.48 um, 63% starting utilization
max = 36610.1
