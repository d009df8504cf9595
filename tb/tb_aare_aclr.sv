`timescale 1ns/1ps

module tb_aare_aclr;

  // top registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] FRAMES = 16'h0003;
  localparam logic [15:0] WARMUP = 16'h0004;
  localparam logic [15:0] START_AT = 16'h0005;
  localparam logic [15:0] ORIGIN = 16'h0006;
  localparam logic [15:0] SAMPLE_INDEX = 16'h0007;
  localparam logic [15:0] MASK_CONFIG = 16'h0008;
  localparam logic [15:0] MEAS_COUNT = 16'h0009;
  localparam logic [15:0] IRQ_ENABLE = 16'h000A;
  localparam logic [15:0] BIST_RESULT = 16'h000B;
  localparam logic [15:0] ACLR_RESULT = 16'h000C;
  localparam logic [15:0] ACLR_LIMIT = 16'h0010;
  localparam logic [15:0] COEF_FILL = 16'h0020;
  localparam logic [15:0] MASK_FILL_LIMIT = 16'h0021;
  localparam logic [15:0] MASK_FILL = 16'h0022;
  localparam logic [15:0] COEF = 16'h2000;
  localparam logic [15:0] MASK_LIMIT = 16'h4000;
  localparam logic [15:0] LOG = 16'h5000;
  localparam logic [15:0] PATH = 16'h8000;
  localparam logic [15:0] BROADCAST = 16'hC000;

  // partition registers
  localparam logic [15:0] P_ID = 16'h000;
  localparam logic [15:0] P_STATUS = 16'h001;
  localparam logic [15:0] P_CONTROL = 16'h002;
  localparam logic [15:0] P_VIDEO = 16'h003;
  localparam logic [15:0] P_BIST_RESULT = 16'h004;
  localparam logic [15:0] P_FRAMES_DONE = 16'h005;
  localparam logic [15:0] P_CHANNEL = 16'h010;
  localparam logic [15:0] P_SHAPE = 16'h040;
  localparam logic [15:0] P_POWER = 16'h100;
  localparam logic [15:0] P_AVERAGE = 16'h800;

  // control and status bits
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] SCHEDULED = 32'h2;
  localparam logic [31:0] ABORT = 32'h4;
  localparam logic [31:0] BIST_START = 32'h8;
  localparam int RUNNING = 0;
  localparam int CHECKING = 1;
  localparam int DONE = 2;
  localparam int GAP = 3;
  localparam int MISALIGN = 4;
  localparam int REFUSED = 5;
  localparam int BIST_BUSY = 6;
  localparam int BIST_DONE = 7;
  localparam int BIST_FAIL = 8;
  localparam int FILL_BUSY = 9;
  localparam logic [31:0] STATUS_CLEAR = 32'h000F_01BC;
  localparam logic [31:0] STATUS_BITS = 32'h000F_03FF;
  localparam int P_BUSY = 0;
  localparam int P_DONE = 1;
  localparam int P_MISALIGN = 2;
  localparam int P_REFUSED = 3;
  localparam int P_BIST_DONE = 4;
  localparam int P_BIST_FAIL = 5;
  localparam logic [31:0] P_STATUS_CLEAR = 32'h0000_003C;

  localparam int MAX_STIM = 16384;
  localparam int MAX_LINES = 4096;

  // options
  string test = "workload";
  string cases = "tests/cases";
  int seed = 1;
  real clk_period = 0.678;
  real ctrl_period = 8.138;
  real ctrl_phase = 2.9713;
  real reset_min = 40.69;
  int watchdog_us = 400;
  int error_limit = 25;
  real ctrl_hold = 0.0;
  bit options_ready = 1'b0;

  // ports
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic ddc_valid = 1'b0;
  logic [55:0] ddc0_data = 56'h0;
  logic [55:0] ddc1_data = 56'h0;
  logic [55:0] ddc2_data = 56'h0;
  logic [55:0] ddc3_data = 56'h0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [183:0] scan_in = 184'h0;
  wire [183:0] scan_out;
  wire irq_done;
  wire [3:0] irq_alarm;

  aclr_reg_port port (
    .ctrl_clk  (ctrl_clk),
    .rst_n     (rst_n),
    .ctrl_rst_n(ctrl_rst_n)
  );

  aare_aclr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctrl_clk  (ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .reg_req   (port.req),
    .reg_we    (port.we),
    .reg_addr  (port.addr),
    .reg_wdata (port.wdata),
    .reg_ack   (port.ack),
    .reg_rdata (port.rdata),
    .irq_done  (irq_done),
    .irq_alarm (irq_alarm),
    .ddc_valid (ddc_valid),
    .ddc0_data (ddc0_data),
    .ddc1_data (ddc1_data),
    .ddc2_data (ddc2_data),
    .ddc3_data (ddc3_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // errors and random numbers
  int errors = 0;
  int cycle = 0;
  logic [31:0] rng = 32'h2545_F491;
  logic [31:0] noise = 32'h6C07_8965;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("error %0t, cycle %0d: %s", $realtime, cycle, text);
    if (errors + port.errors >= error_limit)
      finish_run();
  endtask

  task automatic finish_run();
    int total;
    total = errors + port.errors;
    $display("transfers %0d, core cycles %0d, %0t", port.transfers, cycle, $realtime);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // options and clocks
  initial begin : clocks
    real period_ns;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("test=%s", test)) begin
    end
    if ($value$plusargs("cases=%s", cases)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("watchdog_us=%d", watchdog_us)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period = period_ns;
    rng = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0)
      rng = 32'h1;
    void'(random32());
    noise = random32() | 32'h1;
    port.scramble = random32() | 32'h1;
    ctrl_phase = 0.5 + real'(random_below(7000)) / 1000.0 + 0.0007;
    scan_in = {random32(), random32(), random32(), random32(), random32(), 24'(random32())};
    options_ready = 1'b1;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ctrl_phase);
        forever begin
          #(ctrl_period / 2.0) ctrl_clk = ~ctrl_clk;
          // a test stretches one low phase by ctrl_hold to move ctrl_clk against clk
          if (!ctrl_clk && ctrl_hold > 0.0) begin
            #(ctrl_hold);
            ctrl_hold = 0.0;
          end
        end
      end
    join_none
  end

  initial begin : watchdog
    wait (options_ready);
    #(real'(watchdog_us) * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // control outputs never unknown from four ctrl_clk cycles after the first release of
  // both resets, when the release has passed every reset pipeline of both domains
  bit known_checks = 1'b0;

  initial begin : known_start
    wait (options_ready);
    wait (rst_n === 1'b1 && ctrl_rst_n === 1'b1);
    repeat (4) @(posedge ctrl_clk);
    known_checks = 1'b1;
  end

  always @(negedge clk or negedge ctrl_clk) begin : known_outputs
    if (known_checks) begin
      if ($isunknown(port.ack))
        fail("reg_ack unknown after reset");
      if ($isunknown(irq_done))
        fail("irq_done unknown after reset");
      if ($isunknown(irq_alarm))
        fail($sformatf("irq_alarm %b unknown after reset", irq_alarm));
      if ($isunknown(scan_out))
        fail("scan_out unknown after reset");
    end
  end

  // sample stream
  // samples change on the falling edge of clk and the core takes them on the
  // rising edge. index is the sample index of the pair on the pins, counted
  // as the specification defines it. After rst_n the bench drops ddc_valid
  // for one cycle so that the index it counts cannot depend on when the core
  // leaves reset.
  logic [31:0] index = 32'h0;
  bit index_known = 1'b0;
  bit last_valid = 1'b0;
  int settle = 0;
  bit ddc_on = 1'b0;
  int gap_cycles = 0;
  bit window_on = 1'b0;
  bit mirror_on = 1'b0;
  logic [31:0] window_start = 32'h0;
  int window_length = 0;
  int origin_cycle = 0;
  real origin_time = 0.0;
  logic [223:0] stim [0:MAX_STIM-1];

  // interrupt monitor
  int done_cycle = 0;
  int done_rises = 0;
  bit done_forbidden = 1'b0;
  int done_not_before = 0;
  bit done_held = 1'b0;
  bit irq_checks = 1'b0;
  bit alarm_alone = 1'b0;
  logic last_done = 1'b0;

  always @(negedge clk) begin : stream
    logic valid;
    logic [223:0] pair;
    logic [31:0] offset;
    cycle++;

    // interrupts rise only at the end of a measurement and hold until cleared
    if (irq_checks && rst_n && settle >= 32) begin
      if (irq_done === 1'b1 && last_done !== 1'b1) begin
        done_cycle = cycle;
        done_rises++;
        done_held = 1'b1;
        if (done_forbidden)
          fail("irq_done rose where no measurement may end");
        if (cycle < done_not_before)
          fail($sformatf("irq_done rose %0d cycles before the last sample of the run", done_not_before - cycle));
      end
      if (irq_done !== 1'b1 && done_held)
        fail("irq_done fell before STATUS.DONE was cleared");
      if (irq_done !== 1'b1 && irq_alarm !== 4'h0 && !alarm_alone)
        fail($sformatf("irq_alarm %h without irq_done", irq_alarm));
      if (irq_done !== 1'b0 && irq_done !== 1'b1)
        fail("irq_done unknown");
    end else begin
      done_held = 1'b0;
    end
    last_done = irq_done;

    if (!rst_n) begin
      settle = 0;
      index_known = 1'b0;
    end else if (settle < 64) begin
      settle++;
    end

    valid = ddc_on && gap_cycles == 0;
    if (gap_cycles > 0)
      gap_cycles--;
    if (!index_known && settle >= 32)
      valid = 1'b0;

    for (int word = 0; word < 7; word++) begin
      noise ^= noise << 13;
      noise ^= noise >> 17;
      noise ^= noise << 5;
      pair[32 * word +: 32] = noise;
    end
    if (valid) begin
      index = last_valid ? index + 32'd1 : 32'd0;
      offset = index - window_start;
      if (window_on && index_known && offset < 32'(window_length)) begin
        pair = stim[offset];
        if (offset == 0) begin
          origin_cycle = cycle;
          origin_time = $realtime;
        end
      end
    end else begin
      window_on = 1'b0;
      if (settle >= 32)
        index_known = 1'b1;
    end
    if (mirror_on) begin
      for (int word = 0; word < 4; word++)
        pair[14 * word +: 14] = {pair[13 * word + 12], pair[13 * word +: 13]};
      pair = {4{pair[55:0]}};
    end
    last_valid = valid;

    ddc_valid = valid;
    ddc0_data = pair[55:0];
    ddc1_data = pair[111:56];
    ddc2_data = pair[167:112];
    ddc3_data = pair[223:168];
  end

  // case files
  string case_name = "";
  logic [31:0] params [0:7];
  logic [47:0] setup_lines [0:MAX_LINES-1];
  logic [79:0] expect_lines [0:MAX_LINES-1];
  int stim_count = 0;
  int setup_count = 0;
  int expect_count = 0;
  logic [3:0] case_alarm = 4'h0;
  int case_warmup = 4;
  int case_frames = 1;

  function automatic bit readable(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {cases, "/", name};
    case_name = name;
    if (!readable({folder, "/params.hex"}) || !readable({folder, "/setup.hex"}) ||
        !readable({folder, "/stim.hex"}) || !readable({folder, "/expect.hex"})) begin
      fail($sformatf("case %s is incomplete in %s", name, cases));
      finish_run();
    end
    $readmemh({folder, "/params.hex"}, params);
    stim_count = int'(params[0]);
    setup_count = int'(params[1]);
    expect_count = int'(params[2]);
    case_alarm = params[3][3:0];
    case_warmup = int'(params[4]);
    case_frames = int'(params[5]);
    if (stim_count > MAX_STIM || setup_count > MAX_LINES || expect_count > MAX_LINES ||
        stim_count != 512 * (case_warmup + case_frames)) begin
      fail($sformatf("case %s has sizes the bench cannot take", name));
      finish_run();
    end
    $readmemh({folder, "/setup.hex"}, setup_lines, 0, setup_count - 1);
    $readmemh({folder, "/stim.hex"}, stim, 0, stim_count - 1);
    $readmemh({folder, "/expect.hex"}, expect_lines, 0, expect_count - 1);
    $display("case %s: %0d samples, %0d writes, %0d reads, alarm %h, warmup %0d, frames %0d",
             name, stim_count, setup_count, expect_count, case_alarm, case_warmup, case_frames);
  endtask

  // register access
  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    port.write(address, data);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    port.read(address, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%04h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  function automatic logic [15:0] path_reg(input int path, input logic [15:0] address);
    return PATH + 16'(path * 16'h1000) + address;
  endfunction

  task automatic clear_status();
    write_reg(STATUS, STATUS_CLEAR);
    write_reg(BROADCAST + P_STATUS, P_STATUS_CLEAR);
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ctrl(input int count);
    repeat (count) @(negedge ctrl_clk);
  endtask

  task automatic wait_index(input logic [31:0] target);
    int waited;
    waited = 0;
    @(posedge clk);
    while (!(index_known && ddc_valid && $signed(index - target) >= 0)) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("sample index %0d never reached", target));
        return;
      end
    end
  endtask

  task automatic wait_stream();
    int waited;
    waited = 0;
    ddc_on = 1'b1;
    @(posedge clk);
    while (!(index_known && ddc_valid)) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fail("sample stream did not start");
        return;
      end
    end
  endtask

  task automatic wait_done(input int limit, output bit seen);
    int waited;
    waited = 0;
    seen = 1'b0;
    @(posedge clk);
    while (irq_done !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("irq_done did not rise");
        return;
      end
    end
    seen = 1'b1;
  endtask

  task automatic wait_status_clear(input int bit_number, input int polls, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < polls; poll++) begin
      read_reg(STATUS, data);
      if (data[bit_number] === 1'b0)
        return;
    end
    fail($sformatf("STATUS bit %0d (%s) stayed set", bit_number, what));
  endtask

  // resets
  // reset edges come an eighth of a cycle after a falling edge of clk, so an
  // asynchronous assertion never meets a rising edge in zero time
  task automatic off_edge();
    @(negedge clk);
    #(clk_period / 8.0);
  endtask

  task automatic pulse_reset(input bit core, input bit ctrl, input real length);
    off_edge();
    if (core)
      rst_n = 1'b0;
    if (ctrl)
      ctrl_rst_n = 1'b0;
    #(length);
    off_edge();
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
  endtask

  int meas_count = 0;

  task automatic core_reset_done();
    meas_count = 0;
    window_on = 1'b0;
  endtask

  task automatic reset_all(input real length);
    pulse_reset(1'b1, 1'b1, length);
    core_reset_done();
    wait_ctrl(2);
  endtask

  // register state after rst_n
  task automatic check_reset_values();
    expect_reg(ID, 32'h4143_4C52, 32'hFFFF_FFFF, "ID");
    expect_reg(STATUS, 32'h0, STATUS_BITS, "STATUS after reset");
    expect_reg(FRAMES, 32'd16, 32'hFFFF_FFFF, "FRAMES reset");
    expect_reg(WARMUP, 32'd4, 32'hFFFF_FFFF, "WARMUP reset");
    expect_reg(MASK_CONFIG, 32'h0000_0001, 32'hFFFF_FFFF, "MASK_CONFIG reset");
    expect_reg(MEAS_COUNT, 32'h0, 32'hFFFF_FFFF, "MEAS_COUNT reset");
    expect_reg(IRQ_ENABLE, 32'h0000_001F, 32'hFFFF_FFFF, "IRQ_ENABLE reset");
    expect_reg(ACLR_LIMIT + 16'd1, 32'h0, 32'hFFFF_FFFF, "ACLR_LIMIT_1 reset");
    expect_reg(ACLR_LIMIT + 16'd15, 32'h0, 32'hFFFF_FFFF, "ACLR_LIMIT_15 reset");
    expect_reg(MASK_FILL_LIMIT, 32'h0, 32'hFFFF_FFFF, "MASK_FILL_LIMIT reset");
    expect_reg(16'h0030, 32'h0, 32'hFFFF_FFFF, "unlisted top address");
    for (int path = 0; path < 4; path++) begin
      expect_reg(path_reg(path, P_ID), 32'h5041_5448, 32'hFFFF_FFFF, $sformatf("path %0d ID", path));
      expect_reg(path_reg(path, P_STATUS), 32'h0, 32'h3F, $sformatf("path %0d STATUS after reset", path));
    end
    expect_reg(BROADCAST + P_ID, 32'h5041_5448, 32'hFFFF_FFFF, "broadcast window read");
    expect_reg(path_reg(2, P_VIDEO), 32'h0, 32'hFFFF_FFFF, "path 2 VIDEO reset");
    expect_reg(path_reg(1, P_CHANNEL + 16'd3), 32'h0, 32'hFFFF_FFFF, "path 1 CHANNEL_3 reset");
    expect_reg(path_reg(3, P_SHAPE + 16'd63), 32'h0, 32'hFFFF_FFFF, "path 3 SHAPE_63 reset");
    expect_reg(path_reg(0, 16'h006), 32'h0, 32'hFFFF_FFFF, "unlisted partition address");
    if (irq_done !== 1'b0 || irq_alarm !== 4'h0)
      fail("interrupts set after reset");
  endtask

  // measurement
  logic [31:0] origin = 32'h0;
  logic [31:0] origin_written = 32'h0;

  task automatic apply_setup();
    logic [47:0] line;
    for (int i = 0; i < setup_count; i++) begin
      line = setup_lines[i];
      write_reg(line[47:32], line[31:0]);
    end
    wait_status_clear(FILL_BUSY, 100, "FILL_BUSY after setup");
  endtask

  // the origin must lie far enough ahead for both writes to reach the core
  task automatic schedule_at(input logic [31:0] at, input bit use_window);
    logic [31:0] start_index;
    origin = at;
    write_reg(START_AT, origin);
    window_start = origin;
    window_length = stim_count;
    window_on = use_window;
    done_not_before = cycle + int'(origin - index) + window_length;
    write_reg(CONTROL, START | SCHEDULED);
    meas_count++;
    @(posedge clk);
    start_index = index;
    if ($signed(origin - start_index) < 48)
      fail($sformatf("bench started too late: origin %0d, index %0d at the START write", origin, start_index));
  endtask

  task automatic schedule_start(input int lead, input bit use_window);
    @(posedge clk);
    schedule_at(index + 32'(lead), use_window);
  endtask

  function automatic logic [31:0] setup_top_value(input logic [15:0] address, input logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int i = 0; i < setup_count; i++)
      if (setup_lines[i][47:32] == address)
        value = setup_lines[i][31:0];
    return value;
  endfunction

  // last value the setup gives a partition register, directly or by broadcast
  function automatic logic [31:0] setup_value(input int path, input logic [15:0] address,
                                              input logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int i = 0; i < setup_count; i++)
      if (setup_lines[i][47:32] == path_reg(path, address) || setup_lines[i][47:32] == BROADCAST + address)
        value = setup_lines[i][31:0];
    return value;
  endfunction

  task automatic run_to_done(input int lead, output bit seen);
    schedule_start(lead, 1'b1);
    wait_done(lead + stim_count + 30000, seen);
  endtask

  task automatic check_status(input logic [3:0] alarm, input bit gap, input string what);
    logic [31:0] data;
    read_reg(STATUS, data);
    if (data[DONE] !== 1'b1 || data[RUNNING] !== 1'b0 || data[CHECKING] !== 1'b0 ||
        data[GAP] !== gap || data[MISALIGN] !== 1'b0 || data[19:16] !== alarm)
      fail($sformatf("%s: STATUS %h, expected DONE, GAP %0d and ALARM %h", what, data, gap, alarm));
    if (irq_done !== 1'b1)
      fail($sformatf("%s: irq_done low at the end", what));
    if (irq_alarm !== alarm)
      fail($sformatf("%s: irq_alarm %h, expected %h", what, irq_alarm, alarm));
  endtask

  task automatic check_results(input string what);
    logic [31:0] count;
    logic [31:0] data;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    int wrong;
    wrong = 0;
    expect_reg(ORIGIN, origin, 32'hFFFF_FFFF, {what, ": ORIGIN"});
    read_reg(MEAS_COUNT, count);
    if (count !== 32'(meas_count))
      fail($sformatf("%s: MEAS_COUNT %0d, expected %0d", what, count, meas_count));
    for (int path = 0; path < 4; path++) begin
      expect_reg(path_reg(path, P_FRAMES_DONE), 32'(case_frames), 32'h0000_FFFF,
                 $sformatf("%s: path %0d FRAMES_DONE", what, path));
      expect_reg(path_reg(path, P_STATUS), 32'h2, 32'h7, $sformatf("%s: path %0d STATUS", what, path));
    end
    for (int i = 0; i < expect_count; i++) begin
      address = expect_lines[i][79:64];
      value = expect_lines[i][63:32];
      mask = expect_lines[i][31:0];
      if (address >= LOG && address < LOG + 16'h0800)
        address = address + 16'(256 * (count % 8));
      read_reg(address, data);
      if ((data & mask) !== (value & mask)) begin
        wrong++;
        if (wrong <= 8)
          $display("  0x%04h reads %h, expected %h under mask %h", address, data, value, mask);
      end
      if (address >= LOG && address < LOG + 16'h0800 && address[1:0] == 2'd0) begin
        read_reg(address + 16'd3, data);
        if (data !== count) begin
          wrong++;
          if (wrong <= 8)
            $display("  0x%04h (log MEAS_COUNT) reads %h, expected %h", address + 16'd3, data, count);
        end
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d expected values differ", what, wrong, expect_count));
    else
      $display("%s: %0d expected values match", what, expect_count);
  endtask

  task automatic finish_measurement(input string what);
    done_held = 1'b0;
    clear_status();
    @(posedge clk);
    if (irq_done !== 1'b0 || irq_alarm !== 4'h0)
      fail($sformatf("%s: interrupts still set after STATUS was cleared", what));
  endtask

  // one measurement of the loaded case, checked against the model
  task automatic measure(input string what);
    bit seen;
    run_to_done(500 + random_below(512), seen);
    if (!seen)
      return;
    check_status(case_alarm, 1'b0, what);
    check_results(what);
    finish_measurement(what);
  endtask

  task automatic bring_up();
    wait (options_ready);
    wait_ctrl(1);
    #(reset_min + ctrl_period);
    off_edge();
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_ctrl(2);
    wait_stream();
    irq_checks = 1'b1;
  endtask

  `include "tb_aare_aclr_tests.svh"

  initial begin : main
    wait (options_ready);
    $display("test %s, seed %0d, clk %0.3f ns, ctrl_clk %0.3f ns from %0.4f ns", test, seed,
             clk_period, ctrl_period, ctrl_phase);
    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "channels": test_channels();
      "alarm": test_alarm();
      // sign-off takes at most 12 runs, so later tests follow the run of their kind
      "reset_transfer": begin
        test_reset_transfer();
        test_reset_held();
      end
      "reset_traffic": test_reset_traffic();
      "reset_both": test_reset_both();
      "gaps": test_gaps();
      "abort": begin
        test_abort();
        test_port_rules();
      end
      "readout": test_readout();
      "bist": begin
        test_bist();
        test_status_edges();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_ctrl(4);
    finish_run();
  end

endmodule
