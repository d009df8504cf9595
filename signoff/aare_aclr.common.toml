# power from the workload run, over the measurement window that the testbench prints
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/aare_aclr/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/aare_aclr/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aare_aclr/shift.sdc"]

# test pins: no data crosses them in mission mode or memory test, so the tester keeps 10 ps
# and the chip the rest of the period; in shift the tester takes 2 ns on each side
[[timing.port]]
name = "scan*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 0.010]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 2.0]

# every other port and mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties the scan outputs low"

# resets: each passes a reset synchronizer in its own domain and in the other one
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset inputs, asserted at once and released through cell_reset_sync and two more flops, rst_n in both domains and ctrl_rst_n in its own; only the output of ctrl_rst_n's synchronizer also gates reg_ack, the port's own reset"

# resets while shifting: the flops behind the synchronizers are on scan chains
[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "in shift mode the two flops behind each reset synchronizer shift scan data; the synchronizers have no scan twin and keep their asynchronous clear"

# register port handshake: request and done flag each cross through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.send_q", "u_regport.done_q"]
reason = "four-phase handshake of the register port between ctrl_clk and clk"

# register port words: held while the handshake crosses, loaded on the synchronized flag
[[crossing]]
scheme = "qualified"
from = ["u_regport.send_we", "u_regport.send_addr", "u_regport.send_wdata", "u_regport.core_rdata"]
reason = "the request words stay held while send_q is high and are loaded in clk behind the synchronized request; the read data is loaded in ctrl_clk behind the synchronized done flag"

# the partition, a hardened block; its views come from the partition's layout, each timing
# view from a session of its own corner
[[macro]]
name = "aclr_path"
lef = "build/pnr/aclr_path/results/asap7/aclr_path/base/aclr_path.lef"
gds = "build/pnr/aclr_path/results/asap7/aclr_path/base/6_final.gds"
lib = { slow = "build/pnr/aclr_path/results/asap7/aclr_path/base/aclr_path_slow.lib", typical = "build/pnr/aclr_path/results/asap7/aclr_path/base/aclr_path_typical.lib", fast = "build/pnr/aclr_path/results/asap7/aclr_path/base/aclr_path_fast.lib" }
report = "build/signoff/aclr_path/report.json"
