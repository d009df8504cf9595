include = ["signoff/aclr_path.limits.toml", "signoff/aclr_path.coverage.toml"]
design = "designs/aclr_path.json"

[files]
synth = "build/synth/aclr_path/aclr_path.v"
def = "build/pnr/aclr_path/results/asap7/aclr_path/base/6_final.def"
gds = "build/pnr/aclr_path/results/asap7/aclr_path/base/6_final.gds"

# power from the workload run, over the measurement window that the testbench prints
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/aclr_path/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/aclr_path/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aclr_path/shift.sdc"]

# test pins in shift: the tester's 2 ns at the top's pins and the top's own 420 ps stand outside
[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.020, 2.420]
output_ns = [0.0, 2.420]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.020, 2.420]

# port budgets of the partition, shared with the top as the constraints derive them
[[timing.port]]
name = "*"
input_ns = [0.020, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# reserved bits 30 to 21 of CHANNEL_j, the only partition register that spans the bus
[[allow]]
what = "unread_input"
names = ["bus_wdata[21]", "bus_wdata[22]", "bus_wdata[23]", "bus_wdata[24]", "bus_wdata[25]",
         "bus_wdata[26]", "bus_wdata[27]", "bus_wdata[28]", "bus_wdata[29]", "bus_wdata[30]"]
reason = "reserved bits of the partition registers (Interface, partition registers): no register holds bits 30 to 21"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties the scan outputs low"
