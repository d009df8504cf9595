module aclr_path_tb;

  localparam int WORDS = 1040;
  localparam int MAX_PAIRS = 16 * 512;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst_n;
  logic         ddc_valid;
  logic [55:0]  ddc_data;
  logic [159:0] coef_data;
  logic         coef_first;
  logic         bus_req;
  logic         bus_we;
  logic [11:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_ack;
  logic [31:0]  bus_rdata;
  logic         seq_run;
  logic         seq_clear;
  logic [7:0]   seq_warmup;
  logic [15:0]  seq_frames;
  logic         seq_check;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         stat_busy;
  logic         stat_done;
  logic         stat_error;
  logic         stat_bist_done;
  logic         stat_bist_fail;
  logic         scan_en;
  logic         test_mode;
  logic [aclr_pkg::PATH_SCAN_CHAINS-1:0] scan_in;
  logic [aclr_pkg::PATH_SCAN_CHAINS-1:0] scan_out;

  logic [31:0]  config_words [0:83];
  logic [159:0] coef_words [0:511];
  logic [55:0]  sample_words [0:MAX_PAIRS-1];
  logic [63:0]  expected [0:WORDS-1];
  string        folder;
  int           errors = 0;
  int           stream_index = 0;
  int           now = 0;
  int           stream_start;
  int           check_time;
  logic [31:0]  data;
  int           last_wait;

  aclr_path dut (.*);

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("mismatch: %s", message);
    end
  endtask

  task automatic cycle();
    @(posedge clk);
    #0.1;
  endtask

  // every streamed word against the expected stream
  always @(posedge clk) begin
    now <= now + 1;
    if (res_valid) begin
      if (stream_index == 0) begin
        stream_start <= now;
      end
      if (stream_index >= WORDS) begin
        fail("stream longer than 1040 words");
      end else if (res_data !== expected[stream_index]) begin
        fail($sformatf("word %0d: %h, expected %h", stream_index, res_data, expected[stream_index]));
      end
      stream_index <= stream_index + 1;
    end else if (stream_index != 0 && stream_index != WORDS) begin
      fail($sformatf("stream broken after %0d words", stream_index));
      stream_index <= WORDS;
    end
  end

  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int wait_cycles;
    bus_req = 1'b1;
    bus_we = we;
    bus_addr = addr;
    bus_wdata = wdata;
    cycle();
    bus_req = 1'b0;
    wait_cycles = 0;
    while (!bus_ack && wait_cycles < 100) begin
      cycle();
      wait_cycles++;
    end
    if (!bus_ack) fail($sformatf("no acknowledge for %h", addr));
    last_wait = wait_cycles + 1;
    rdata = bus_rdata;
    cycle();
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

  // the gated clocks run only while their unit has work
  int filter_edges = 0;
  int transform_edges = 0;
  int power_edges = 0;
  int stat_edges = 0;
  int bist_edges = 0;
  always @(posedge dut.filter_clk) filter_edges++;
  always @(posedge dut.transform_clk) transform_edges++;
  always @(posedge dut.power_clk) power_edges++;
  always @(posedge dut.stat_clk) stat_edges++;
  always @(posedge dut.bist_clk) bist_edges++;

  initial begin
    int total;
    int pair;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/coef.hex"}, coef_words);
    $readmemh({folder, "/samples.hex"}, sample_words);
    $readmemh({folder, "/expect.hex"}, expected);
    total = int'(config_words[3]);

    rst_n = 1'b0;
    ddc_valid = 1'b0;
    ddc_data = '0;
    coef_data = '0;
    coef_first = 1'b0;
    bus_req = 1'b0;
    bus_we = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
    seq_run = 1'b0;
    seq_clear = 1'b0;
    seq_warmup = '0;
    seq_frames = '0;
    seq_check = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (10) cycle();
    if (filter_edges < 5 || transform_edges < 5 || power_edges < 5 || stat_edges < 5 || bist_edges < 5) begin
      fail("a gate stayed closed during reset");
    end
    rst_n = 1'b1;
    repeat (10) cycle();

    // idle: only the register path runs
    filter_edges = 0;
    transform_edges = 0;
    power_edges = 0;
    stat_edges = 0;
    bist_edges = 0;
    expect_read(12'h000, 32'h50415448);
    $display("register read acknowledged %0d cycles after the request", last_wait);
    expect_read(12'h003, 32'h0);
    repeat (20) cycle();
    if (filter_edges + transform_edges + power_edges + stat_edges + bist_edges != 0) begin
      fail("datapath clocks run while idle");
    end

    // memory test through the bus
    bist_edges = 0;
    write(12'h002, 32'h1);
    while (!stat_bist_done) cycle();
    if (stat_bist_fail) fail("memory test failed");
    expect_read(12'h004, 32'h0);
    expect_read(12'h001, 32'h10);
    write(12'h001, 32'h10);
    $display("memory test: %0d cycles of its clock", bist_edges);

    // configuration
    write(12'h003, config_words[0]);
    for (int j = 0; j < 16; j++) write(12'h010 + 12'(j), config_words[4+j]);
    for (int i = 0; i < 64; i++) write(12'h040 + 12'(i), config_words[20+i]);

    // measurement: clear, run, frames from the origin on
    seq_warmup = config_words[1][7:0];
    seq_frames = config_words[2][15:0];
    seq_clear = 1'b1;
    cycle();
    seq_clear = 1'b0;
    cycle();
    seq_run = 1'b1;
    ddc_valid = 1'b1;
    repeat (3) cycle();
    pair = 0;
    check_time = -1;
    fork
      begin
        for (int f = 0; f < total; f++) begin
          for (int p = 0; p < 512; p++) begin
            ddc_data = sample_words[pair];
            coef_data = coef_words[p];
            coef_first = p == 0;
            pair++;
            cycle();
            if (stat_done && check_time < 0) begin
              check_time = now;
            end
          end
        end
      end
      begin
        // refusals while the run goes on
        while (pair < 512 * (total - 1)) cycle();
        expect_read(12'h801, 32'hFFFFFFFF);
        write(12'h003, 32'h9);
        expect_read(12'h003, config_words[0]);
        access(1'b0, 12'h001, 32'b0, data);
        if ((data & ~32'h2) != 32'h09) fail($sformatf("status during the run %h", data));
        write(12'h001, 32'h8);
        access(1'b0, 12'h001, 32'b0, data);
        if ((data & ~32'h2) != 32'h01) fail($sformatf("status after clearing %h", data));
      end
    join
    coef_first = 1'b0;
    if (check_time < 0) fail("no stat_done");
    if (stat_error) fail("misalignment reported");
    seq_run = 1'b0;
    repeat (20) cycle();
    if (!stat_done) fail("stat_done lost at the end of the run");
    expect_read(12'h005, config_words[2]);

    // result stream
    stream_index = 0;
    seq_check = 1'b1;
    check_time = now;
    cycle();
    seq_check = 1'b0;
    repeat (1100) cycle();
    if (stream_index != WORDS) fail($sformatf("%0d words streamed", stream_index));
    // the monitor sees res_valid at the edge that ends its first cycle
    $display("res_valid rises %0d cycles after the cycle of seq_check", stream_start - check_time - 1);

    // register reads of the results
    for (int j = 0; j < 16; j++) begin
      expect_read(12'h100 + 12'(2*j), expected[j][31:0]);
      expect_read(12'h101 + 12'(2*j), expected[j][63:32]);
    end
    expect_read(12'h801, expected[16][63:32]);
    $display("bin read acknowledged %0d cycles after the request", last_wait);
    for (int n = 0; n < 16; n++) begin
      logic [9:0] b;
      b = 10'($urandom);
      expect_read(12'h800 + 12'(2*b), expected[16+int'(b)][31:0]);
      expect_read(12'h801 + 12'(2*b), expected[16+int'(b)][63:32]);
    end

    // a new clear drops stat_done
    seq_clear = 1'b1;
    cycle();
    seq_clear = 1'b0;
    repeat (4) cycle();
    if (stat_done) fail("stat_done kept over seq_clear");

    if (errors == 0) begin
      $display("aclr_path_tb: PASS");
    end else begin
      $display("aclr_path_tb: FAIL, %0d mismatches", errors);
      $fatal(1, "mismatches");
    end
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "watchdog");
  end

endmodule
