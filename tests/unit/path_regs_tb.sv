module path_regs_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic              rst_n;
  logic              bus_req;
  logic              bus_we;
  logic [11:0]       bus_addr;
  logic [31:0]       bus_wdata;
  logic              bus_ack;
  logic [31:0]       bus_rdata;
  logic              clear;
  logic              run;
  logic              streaming;
  logic              updating;
  logic              done;
  logic              misalign;
  logic [15:0]       frames_done;
  logic [15:0][63:0] power;
  logic [3:0]        video;
  logic [15:0][21:0] channel;
  logic [63:0][15:0] shape;
  logic              bin_access;
  logic              bin_read;
  logic [9:0]        bin_index;
  logic              bin_peak;
  logic              bin_valid;
  logic [31:0]       bin_data;
  logic              bist_start;
  logic              bist_busy;
  logic              bist_done;
  logic [12:0]       bist_result;
  logic              busy;
  logic              run_error;
  logic              bist_ended;
  logic              bist_failed;

  int          errors = 0;
  int          bin_reads = 0;
  int          bist_starts = 0;
  logic [31:0] data;

  path_regs dut (.*);

  task automatic fail(input string message);
    errors++;
    $display("mismatch: %s", message);
  endtask

  task automatic cycle();
    @(posedge clk);
    #0.1;
  endtask

  // one request, its single-cycle acknowledge
  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int wait_cycles;
    bus_req = 1'b1;
    bus_we = we;
    bus_addr = addr;
    bus_wdata = wdata;
    cycle();
    bus_req = 1'b0;
    bus_we = 1'bx;
    bus_addr = 'x;
    bus_wdata = 'x;
    wait_cycles = 1;
    while (!bus_ack) begin
      cycle();
      wait_cycles++;
      if (wait_cycles > 50) begin
        fail($sformatf("no acknowledge for %h", addr));
        return;
      end
    end
    rdata = bus_rdata;
    if (we && rdata != 0) fail($sformatf("write to %h returned %h", addr, rdata));
    cycle();
    if (bus_ack) fail("acknowledge longer than a cycle");
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, addr, wdata, ignored);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b0, addr, 32'b0, rdata);
    if (rdata !== value) fail($sformatf("read %h: %h, expected %h", addr, rdata, value));
  endtask

  // statistics banks: a read answers three cycles later with a value made of its address
  logic [3:0]  bin_pipe;
  logic [10:0] bin_pipe_addr [4];
  always @(posedge clk) begin
    bin_pipe <= {bin_pipe[2:0], bin_read};
    bin_pipe_addr[0] <= {bin_index, bin_peak};
    for (int i = 1; i < 4; i++) bin_pipe_addr[i] <= bin_pipe_addr[i-1];
    if (bin_read) begin
      bin_reads <= bin_reads + 1;
      if (!bin_access) fail("bin read with the gate closed");
    end
    if (bin_pipe[1] & !bin_access) fail("bin data with the gate closed");
  end
  assign bin_valid = bin_pipe[2];
  assign bin_data = {21'h0ABCD, bin_pipe_addr[2]};

  always @(posedge clk) begin
    if (bist_start) bist_starts <= bist_starts + 1;
  end

  initial begin
    rst_n = 1'b0;
    bus_req = 1'b0;
    bus_we = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
    clear = 1'b0;
    run = 1'b0;
    streaming = 1'b0;
    updating = 1'b0;
    done = 1'b0;
    misalign = 1'b0;
    frames_done = 16'd37;
    bist_done = 1'b0;
    bist_result = '0;
    for (int j = 0; j < 16; j++) power[j] = {32'h1000_0000 + 32'(j), 32'h2000_0000 + 32'(j)};
    repeat (3) cycle();
    rst_n = 1'b1;
    cycle();

    // identification, reset values, unlisted addresses
    expect_read(12'h000, 32'h50415448);
    expect_read(12'h001, 32'h0);
    expect_read(12'h003, 32'h0);
    expect_read(12'h013, 32'h0);
    expect_read(12'h07F, 32'h0);
    expect_read(12'h004, 32'h0);
    expect_read(12'h005, 32'd37);
    foreach (power[j]) begin
      expect_read(12'h100 + 12'(2*j), power[j][31:0]);
      expect_read(12'h101 + 12'(2*j), power[j][63:32]);
    end
    write(12'h006, 32'hFFFFFFFF);
    expect_read(12'h002, 32'h0);
    expect_read(12'h006, 32'h0);
    expect_read(12'h00F, 32'h0);
    expect_read(12'h020, 32'h0);
    expect_read(12'h03F, 32'h0);
    expect_read(12'h080, 32'h0);
    expect_read(12'h0FF, 32'h0);
    expect_read(12'h120, 32'h0);
    expect_read(12'h7FF, 32'h0);

    // configuration written and read back
    write(12'h003, 32'hFFFFFFF7);
    expect_read(12'h003, 32'h7);
    write(12'h015, 32'hFFFFFFFF);
    expect_read(12'h015, 32'h801FFFFF);
    if (channel[5] != 22'h3FFFFF) fail("channel 5 output");
    write(12'h01F, 32'h8012_3456);
    expect_read(12'h01F, 32'h8012_3456);
    write(12'h040, 32'hFFFF_8001);
    write(12'h07F, 32'h0000_1234);
    expect_read(12'h040, 32'h8001);
    expect_read(12'h07F, 32'h1234);
    if (shape[63] != 16'h1234 || shape[0] != 16'h8001 || video != 4'h7) fail("configuration outputs");

    // during a run: configuration writes and bin reads refused, power reads served
    run = 1'b1;
    write(12'h003, 32'h2);
    write(12'h015, 32'h0);
    write(12'h041, 32'h55);
    expect_read(12'h003, 32'h7);
    expect_read(12'h015, 32'h801FFFFF);
    expect_read(12'h041, 32'h0);
    expect_read(12'h001, 32'h9);
    write(12'h001, 32'h8);
    expect_read(12'h001, 32'h1);
    expect_read(12'h800, 32'hFFFFFFFF);
    expect_read(12'h001, 32'h9);
    write(12'h001, 32'h8);
    expect_read(12'h103, power[1][63:32]);
    write(12'h002, 32'h1);
    expect_read(12'h001, 32'h9);
    write(12'h001, 32'hFFFFFFFF);
    if (bin_reads != 0 || bist_starts != 0) fail("refused request went through");

    // a stream or a draining pipeline refuses the same
    run = 1'b0;
    streaming = 1'b1;
    write(12'h003, 32'h2);
    expect_read(12'h001, 32'h9);
    write(12'h001, 32'h8);
    streaming = 1'b0;
    updating = 1'b1;
    expect_read(12'hFFF, 32'hFFFFFFFF);
    expect_read(12'h001, 32'h9);
    write(12'h001, 32'h8);
    updating = 1'b0;
    expect_read(12'h003, 32'h7);

    // bin reads outside a run
    expect_read(12'h800, {21'h0ABCD, 10'd0, 1'b0});
    expect_read(12'h801, {21'h0ABCD, 10'd0, 1'b1});
    expect_read(12'hABD, {21'h0ABCD, 10'h15E, 1'b1});
    expect_read(12'hFFE, {21'h0ABCD, 10'h3FF, 1'b0});
    write(12'h900, 32'h1);
    if (bin_reads != 4) fail($sformatf("%0d bin reads", bin_reads));
    expect_read(12'h001, 32'h0);

    // memory test: start, refusals while it runs, result
    write(12'h002, 32'h1);
    expect_read(12'h001, 32'h1);
    if (!bist_busy || bist_starts != 1) fail("memory test not started");
    write(12'h002, 32'h1);
    expect_read(12'hC00, 32'hFFFFFFFF);
    write(12'h010, 32'h8000_0001);
    expect_read(12'h010, 32'h8000_0001);
    expect_read(12'h001, 32'h9);
    write(12'h001, 32'h8);
    if (bist_starts != 1 || bin_reads != 4) fail("request went through during the memory test");
    bist_result = 13'h1234;
    bist_done = 1'b1;
    cycle();
    bist_done = 1'b0;
    cycle();
    if (bist_busy || !bist_ended || !bist_failed) fail("memory test end");
    expect_read(12'h001, 32'h30);
    write(12'h001, 32'h10);
    expect_read(12'h001, 32'h20);
    write(12'h001, 32'h20);
    expect_read(12'h001, 32'h0);
    write(12'h002, 32'h1);
    cycle();
    if (bist_ended || bist_failed || bist_starts != 2) fail("second memory test start");
    bist_result = 13'h0;
    bist_done = 1'b1;
    cycle();
    bist_done = 1'b0;
    expect_read(12'h001, 32'h10);
    if (!bist_ended || bist_failed) fail("passing memory test");
    write(12'h001, 32'h10);

    // misalignment: status until cleared, run error until the next clear
    misalign = 1'b1;
    repeat (3) cycle();
    misalign = 1'b0;
    expect_read(12'h001, 32'h4);
    if (!run_error) fail("run error");
    write(12'h001, 32'h4);
    expect_read(12'h001, 32'h0);
    if (!run_error) fail("run error cleared by the status write");
    clear = 1'b1;
    cycle();
    clear = 1'b0;
    if (run_error) fail("run error kept over clear");

    // done and busy follow their inputs
    done = 1'b1;
    run = 1'b1;
    expect_read(12'h001, 32'h3);
    run = 1'b0;
    done = 1'b0;

    // reset returns the configuration to 0
    rst_n = 1'b0;
    cycle();
    rst_n = 1'b1;
    expect_read(12'h003, 32'h0);
    expect_read(12'h01F, 32'h0);
    expect_read(12'h07F, 32'h0);

    if (errors == 0) begin
      $display("path_regs_tb: PASS");
    end else begin
      $display("path_regs_tb: FAIL, %0d mismatches", errors);
      $fatal(1, "mismatches");
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "watchdog");
  end

endmodule
