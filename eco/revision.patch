diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-28 01:11:46.652519529 +0000
+++ b/design.json	2026-12-28 01:11:46.699059251 +0000
@@ -5,6 +5,7 @@
     "rtl/cell_clock_gate.sv",
     "rtl/cell_sync.sv",
     "rtl/cell_reset_sync.sv",
+    "rtl/cell_tie.sv",
     "rtl/mem_sp_256x128.sv",
     "rtl/mem_sp_256x64.sv",
     "rtl/mem_rf_128x64.sv",
diff -ruN a/macros/TIEHIx1_ASAP7_75t_R.v b/macros/TIEHIx1_ASAP7_75t_R.v
--- a/macros/TIEHIx1_ASAP7_75t_R.v	1970-01-01 00:00:00.000000000 +0000
+++ b/macros/TIEHIx1_ASAP7_75t_R.v	2026-12-28 01:11:46.699346730 +0000
@@ -0,0 +1,7 @@
+module TIEHIx1_ASAP7_75t_R (
+  output H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/macros/TIELOx1_ASAP7_75t_R.v b/macros/TIELOx1_ASAP7_75t_R.v
--- a/macros/TIELOx1_ASAP7_75t_R.v	1970-01-01 00:00:00.000000000 +0000
+++ b/macros/TIELOx1_ASAP7_75t_R.v	2026-12-28 01:11:46.699459291 +0000
@@ -0,0 +1,7 @@
+module TIELOx1_ASAP7_75t_R (
+  output L
+);
+
+  assign L = 1'b0;
+
+endmodule
diff -ruN a/rtl/aare_hub.sv b/rtl/aare_hub.sv
--- a/rtl/aare_hub.sv	2026-12-28 01:11:46.667182114 +0000
+++ b/rtl/aare_hub.sv	2026-12-28 01:11:46.699668123 +0000
@@ -106,7 +106,9 @@
   localparam logic [5:0] ADDR_COEF_FILL = 6'h20;
   localparam logic [5:0] ADDR_MASK_FILL_LIMIT = 6'h21;
   localparam logic [5:0] ADDR_MASK_FILL = 6'h22;
+  localparam logic [5:0] ADDR_REVISION = 6'h23;
   localparam logic [31:0] ID_VALUE = 32'h41434C52;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000102;
   localparam logic [31:0] REFUSED_DATA = 32'hFFFFFFFF;
 
   hub_state_t  state;
@@ -142,6 +144,8 @@
   logic [31:0] top_read;
   logic [31:0] status_word;
   logic [3:0]  all_acks;
+  (* dont_touch *) logic [15:0] revision_bits;
+  logic        revision_read;
 
   logic        status_done;
   logic        status_gap;
@@ -191,6 +195,7 @@
 
   // waits and refusals
   assign exec = state == HUB_EXEC;
+  assign revision_read = exec && kind_top && cmd_addr[5:0] == ADDR_REVISION;
   assign control_start = cmd_wdata[0];
   assign control_bist = cmd_wdata[3];
   assign control_abort = cmd_wdata[2];
@@ -360,6 +365,17 @@
     end
   end
 
+  // revision
+  // one kept tie cell a bit, read through a kept net, so that synthesis can't fold the value
+  // into the read mux and a metal-only change can set a new one
+  for (genvar i = 0; i < 16; i++) begin : g_revision
+    cell_tie #(
+      .VALUE (REVISION_VALUE[i])
+    ) u_revision_tie (
+      .tie (revision_bits[i])
+    );
+  end
+
   // read data
   always_comb begin
     case (cmd_addr[5:0])
@@ -409,6 +425,12 @@
         rdata_q <= bus_rdata[bus_path];
       end
     end
+
+    // REVISION overrides the low half after the read mux, decoded from exec, kind_top and the
+    // address alone, so that the change stays clear of the mux's own decode
+    if (revision_read) begin
+      rdata_q[15:0] <= revision_bits;
+    end
   end
 
   assign rvalid = state == HUB_RESP;
diff -ruN a/rtl/cell_tie.sv b/rtl/cell_tie.sv
--- a/rtl/cell_tie.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cell_tie.sv	2026-12-28 01:11:46.699907472 +0000
@@ -0,0 +1,18 @@
+module cell_tie #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic tie
+);
+
+  // both arms name the block alike, so a metal change of the value keeps the instance name
+  if (VALUE) begin : g_cell
+    (* keep *) TIEHIx1_ASAP7_75t_R u_tie (
+      .H (tie)
+    );
+  end else begin : g_cell
+    (* keep *) TIELOx1_ASAP7_75t_R u_tie (
+      .L (tie)
+    );
+  end
+
+endmodule
diff -ruN a/tb/tb_aare_aclr.sv b/tb/tb_aare_aclr.sv
--- a/tb/tb_aare_aclr.sv	2026-12-28 01:11:46.681062872 +0000
+++ b/tb/tb_aare_aclr.sv	2026-12-28 01:11:46.700101566 +0000
@@ -20,6 +20,7 @@
   localparam logic [15:0] COEF_FILL = 16'h0020;
   localparam logic [15:0] MASK_FILL_LIMIT = 16'h0021;
   localparam logic [15:0] MASK_FILL = 16'h0022;
+  localparam logic [15:0] REVISION = 16'h0023;
   localparam logic [15:0] COEF = 16'h2000;
   localparam logic [15:0] MASK_LIMIT = 16'h4000;
   localparam logic [15:0] LOG = 16'h5000;
@@ -63,6 +64,10 @@
   localparam int P_BIST_FAIL = 5;
   localparam logic [31:0] P_STATUS_CLEAR = 32'h0000_003C;
 
+  // register values
+  localparam logic [31:0] ID_VALUE = 32'h4143_4C52;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+
   localparam int MAX_STIM = 16384;
   localparam int MAX_LINES = 4096;
 
@@ -511,7 +516,8 @@
 
   // register state after rst_n
   task automatic check_reset_values();
-    expect_reg(ID, 32'h4143_4C52, 32'hFFFF_FFFF, "ID");
+    expect_reg(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    expect_reg(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION");
     expect_reg(STATUS, 32'h0, STATUS_BITS, "STATUS after reset");
     expect_reg(FRAMES, 32'd16, 32'hFFFF_FFFF, "FRAMES reset");
     expect_reg(WARMUP, 32'd4, 32'hFFFF_FFFF, "WARMUP reset");
@@ -708,8 +714,10 @@
       "readout": test_readout();
       "bist": begin
         test_bist();
+        revision_checks();
         test_status_edges();
       end
+      "revision": test_revision();
       default: fail($sformatf("unknown test %s", test));
     endcase
     wait_ctrl(4);
diff -ruN a/tb/tb_aare_aclr_tests.svh b/tb/tb_aare_aclr_tests.svh
--- a/tb/tb_aare_aclr_tests.svh	2026-12-28 01:11:46.693177197 +0000
+++ b/tb/tb_aare_aclr_tests.svh	2026-12-28 01:11:46.700469356 +0000
@@ -2057,6 +2057,7 @@
   int start_cycle;
 
   bring_up();
+  first_access_revision("power-up");
   start_cycle = cycle;
   write_reg(CONTROL, BIST_START);
   expect_reg(STATUS, 32'h40, 32'h40, "BIST_BUSY in the top BIST");
@@ -2100,3 +2101,104 @@
   apply_setup();
   measure("after BIST");
 endtask
+
+// REVISION and ID after every kind of reset, in a run, in fills and in BIST
+task automatic expect_revision(input string what);
+  expect_reg(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, {what, ": REVISION"});
+  expect_reg(ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
+endtask
+
+// the read is raised at the first falling edge of ctrl_clk after the release, so it is the
+// first access that the register port serves
+task automatic first_access_revision(input string what);
+  logic [31:0] data;
+  @(negedge ctrl_clk);
+  port.raise(1'b0, REVISION, 32'h0);
+  port.finish(data);
+  if (data !== REVISION_VALUE)
+    fail($sformatf("%s: first access, REVISION reads %h, expected %h", what, data, REVISION_VALUE));
+  expect_reg(ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
+  expect_reg(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, {what, ": REVISION again"});
+endtask
+
+task automatic revision_after_reset(input bit core, input bit ctrl, input string what);
+  pulse_reset(core, ctrl, reset_min);
+  if (core)
+    core_reset_done();
+  first_access_revision(what);
+endtask
+
+task automatic test_revision();
+  // power-up, both resets, then each alone
+  wait (options_ready);
+  #(reset_min);
+  rst_n = 1'b1;
+  ctrl_rst_n = 1'b1;
+  core_reset_done();
+  first_access_revision("power-up");
+  wait_stream();
+  irq_checks = 1'b1;
+  revision_checks();
+endtask
+
+// every reset, writes, fills, memory tests and a run; the bist run ends with these too, so that
+// the sign-off bench keeps its twelve runs
+task automatic revision_checks();
+  logic [31:0] limit;
+  bit seen;
+
+  revision_after_reset(1'b1, 1'b1, "both resets");
+  revision_after_reset(1'b1, 1'b0, "rst_n alone");
+  revision_after_reset(1'b0, 1'b1, "ctrl_rst_n alone");
+  check_reset_values();
+  wait_stream();
+
+  // writes are acknowledged and change nothing, not even the fill registers beside it
+  limit = random32();
+  write_reg(MASK_FILL_LIMIT, limit);
+  write_reg(REVISION, 32'hFFFF_FFFF);
+  expect_revision("after a write of ones");
+  write_reg(REVISION, 32'h0000_0013);
+  expect_reg(STATUS, 32'h0, 32'h0000_0220, "no fill and no refusal after a write to REVISION");
+  expect_revision("after a write of a fill word");
+  expect_reg(MASK_FILL_LIMIT, limit, 32'hFFFF_FFFF, "MASK_FILL_LIMIT after writes to REVISION");
+
+  // its neighbours and its alias outside the top window stay 0
+  expect_reg(MASK_FILL, 32'h0, 32'hFFFF_FFFF, "MASK_FILL, which is write-only");
+  expect_reg(16'h0024, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x0024");
+  expect_reg(16'h0063, 32'h0, 32'hFFFF_FFFF, "address 0x0063 outside the top registers");
+
+  // fills, each still running after the reads
+  write_reg(COEF_FILL, 32'h0008_0000 | 32'(random_below(65536)));
+  expect_revision("in a coefficient fill");
+  expect_reg(STATUS, 32'h200, 32'h200, "FILL_BUSY after the reads in a coefficient fill");
+  wait_status_clear(FILL_BUSY, 100, "FILL_BUSY in a coefficient fill");
+  write_reg(MASK_FILL, 32'h0000_0011);
+  expect_revision("in a mask fill");
+  expect_reg(STATUS, 32'h200, 32'h200, "FILL_BUSY after the reads in a mask fill");
+  wait_status_clear(FILL_BUSY, 100, "FILL_BUSY in a mask fill");
+
+  // memory tests of the top and of the partitions
+  write_reg(CONTROL, BIST_START);
+  expect_revision("in the top BIST");
+  expect_reg(STATUS, 32'h40, 32'h40, "BIST_BUSY after the reads in the top BIST");
+  wait_status_clear(BIST_BUSY, 200, "BIST_BUSY in the top BIST");
+  write_reg(BROADCAST + P_CONTROL, 32'h1);
+  expect_revision("in the partition BIST");
+  expect_reg(STATUS, 32'h40, 32'h40, "BIST_BUSY after the reads in the partition BIST");
+  wait_status_clear(BIST_BUSY, 200, "BIST_BUSY in the partition BIST");
+  clear_status();
+
+  // measurement, read in its run and in its check
+  load_case("short");
+  apply_setup();
+  schedule_start(500 + random_below(512), 1'b1);
+  wait_index(origin + 32'd64);
+  expect_reg(STATUS, 32'h1, 32'h3, "RUNNING before the reads in a run");
+  expect_revision("in a run");
+  expect_reg(STATUS, 32'h1, 32'h3, "RUNNING after the reads in a run");
+  wait_done(stim_count + 40000, seen);
+  if (seen)
+    check_status(case_alarm, 1'b0, "revision");
+  finish_measurement("revision");
+endtask
