`timescale 1ps/1ps
module aare_top_tb;

  localparam int CORE_HALF = 339;
  localparam int CTRL_HALF = 4069;
  localparam logic [31:0] REFUSED_DATA = 32'hFFFFFFFF;

  logic         clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq_done;
  logic [3:0]   irq_alarm;
  logic         ddc_valid = 1'b0;
  logic [55:0]  ddc_data [4];
  logic [175:0] scan_out;

  logic         ddc_on = 1'b0;
  logic [31:0]  next_index = '0;
  int           errors = 0;
  logic [31:0]  logged_count = '0;
  int           reset_accepts;
  bit           reset_acked;
  bit           reset_held;
  string        folder;
  string        broken;

  logic [63:0]  mask_entries [512];
  logic [63:0]  stream_words [1040];
  logic [127:0] expect_file [18];
  logic [31:0]  config_words [17];
  logic [127:0] expect_words [4][18];

  always #CORE_HALF clk = ~clk;

  initial begin
    #1234;
    forever #CTRL_HALF ctrl_clk = ~ctrl_clk;
  end

  aare_aclr u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctrl_clk  (ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .irq_done  (irq_done),
    .irq_alarm (irq_alarm),
    .ddc_valid (ddc_valid),
    .ddc0_data (ddc_data[0]),
    .ddc1_data (ddc_data[1]),
    .ddc2_data (ddc_data[2]),
    .ddc3_data (ddc_data[3]),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // sample stream: the index restarts at 0 after every cycle without valid
  always @(posedge clk) begin
    #1;
    ddc_valid = ddc_on;
    for (int path = 0; path < 4; path++) begin
      ddc_data[path] = {4'(path), 20'd0, ddc_on ? next_index : 32'hDEAD0000};
    end
    next_index = ddc_on ? next_index + 32'd1 : 32'd0;
  end

  // The register port's outputs change only at ctrl_clk rising edges while the controller runs,
  // so under ctrl_rst_n high, rst_n alone included. Only the port's own reset clears reg_ack
  // between edges.
  realtime last_ctrl_rise = 0;
  always @(posedge ctrl_clk) last_ctrl_rise = $realtime;
  always @(reg_ack or reg_rdata) begin
    if (ctrl_rst_n === 1'b1 && $realtime != last_ctrl_rise)
      fail($sformatf("reg_ack %b or reg_rdata changed %0t ps after a ctrl_clk rising edge, with ctrl_rst_n high",
                     reg_ack, $realtime - last_ctrl_rise));
  end

  // the broken input "ack": reg_ack gated by rst_n's synchronizer output, as before the repair
  bit old_ack_gate = 1'b0;
  always @(old_ack_gate or u_dut.u_resets.port_ready or u_dut.u_resets.core_sync_ctrl or
           u_dut.u_resets.ctrl_sync_ctrl) begin
    if (old_ack_gate)
      force u_dut.u_regport.port_ack_open = u_dut.u_resets.port_ready & u_dut.u_resets.core_sync_ctrl &
                                            u_dut.u_resets.ctrl_sync_ctrl;
  end

  // rising edges of ctrl_clk since rst_n fell
  int core_reset_edges = 0;
  always @(posedge ctrl_clk) core_reset_edges = rst_n ? 0 : core_reset_edges + 1;

  // helpers

  task automatic fail(input string what);
    $display("FAIL %0t %s", $time, what);
    errors++;
  endtask

  task automatic expect_value(input logic [127:0] actual, input logic [127:0] wanted, input string what);
    if (actual !== wanted) begin
      fail($sformatf("%s: %h, expected %h", what, actual, wanted));
    end
  endtask

  task automatic core_ticks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ctrl_ticks(input int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  // four-phase transfer on ctrl_clk
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int wait_count = 0;
    @(posedge ctrl_clk);
    #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(posedge ctrl_clk);
      wait_count++;
    end while (!reg_ack && wait_count < 5000);
    if (!reg_ack) fail($sformatf("no acknowledge for %h", addr));
    rdata = reg_rdata;
    #1;
    reg_req = 1'b0;
    do @(posedge ctrl_clk); while (reg_ack);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'd0, data);
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    expect_value(128'(data), 128'(wanted), what);
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int limit_us);
    logic [31:0] status;
    int count = 0;
    do begin
      read_reg(16'h0002, status);
      count++;
    end while (status[bit_index] != level && count < limit_us * 10);
    if (status[bit_index] != level) fail($sformatf("status bit %0d stuck at %b", bit_index, status[bit_index]));
  endtask

  function automatic logic [159:0] signature(input logic [8:0] pair);
    for (int field = 0; field < 10; field++) begin
      signature[16*field +: 16] = 16'hA000 ^ {3'd0, pair, field[3:0]};
    end
  endfunction

  // backdoor to the macros
  function automatic logic [159:0] coef_word(input int pair);
    logic [127:0] low;
    logic [127:0] high;
    if (pair < 256) begin
      low = u_dut.u_coef.g_bank[0].u_low.u_macro.mem[pair];
      high = u_dut.u_coef.g_bank[0].u_high.u_macro.mem[pair];
    end else begin
      low = u_dut.u_coef.g_bank[1].u_low.u_macro.mem[pair-256];
      high = u_dut.u_coef.g_bank[1].u_high.u_macro.mem[pair-256];
    end
    return {high[31:0], low};
  endfunction

  task automatic set_coef_word(input int pair, input logic [159:0] word);
    if (pair < 256) begin
      u_dut.u_coef.g_bank[0].u_low.u_macro.mem[pair] = word[127:0];
      u_dut.u_coef.g_bank[0].u_high.u_macro.mem[pair] = {96'd0, word[159:128]};
    end else begin
      u_dut.u_coef.g_bank[1].u_low.u_macro.mem[pair-256] = word[127:0];
      u_dut.u_coef.g_bank[1].u_high.u_macro.mem[pair-256] = {96'd0, word[159:128]};
    end
  endtask

  function automatic logic [63:0] mask_word(input int entry);
    if (entry < 256) return u_dut.u_mask.g_bank[0].u_limit.u_macro.mem[entry];
    return u_dut.u_mask.g_bank[1].u_limit.u_macro.mem[entry-256];
  endfunction

  task automatic set_mask_word(input int entry, input logic [63:0] word);
    if (entry < 256) u_dut.u_mask.g_bank[0].u_limit.u_macro.mem[entry] = word;
    else u_dut.u_mask.g_bank[1].u_limit.u_macro.mem[entry-256] = word;
  endtask

  function automatic int align_errors();
    return u_dut.u_path0.align_errors + u_dut.u_path1.align_errors + u_dut.u_path2.align_errors
           + u_dut.u_path3.align_errors + u_dut.u_path0.first_errors + u_dut.u_path1.first_errors
           + u_dut.u_path2.first_errors + u_dut.u_path3.first_errors + u_dut.u_path0.run_before_mark
           + u_dut.u_path1.run_before_mark + u_dut.u_path2.run_before_mark + u_dut.u_path3.run_before_mark;
  endfunction

  // tests

  task automatic test_registers();
    logic [31:0] data;
    check_reg(16'h0000, 32'h41434C52, "ID");
    check_reg(16'h0003, 32'd16, "FRAMES reset");
    check_reg(16'h0004, 32'd4, "WARMUP reset");
    check_reg(16'h0008, 32'd1, "MASK_CONFIG reset");
    check_reg(16'h000A, 32'h1F, "IRQ_ENABLE reset");
    check_reg(16'h0002, 32'd0, "STATUS reset");
    write_reg(16'h0005, 32'h89ABCDEF);
    check_reg(16'h0005, 32'h89ABCDEF, "START_AT");
    write_reg(16'h0008, 32'hFFFF_FFFF);
    check_reg(16'h0008, 32'h1F7F, "MASK_CONFIG fields");
    write_reg(16'h0015, 32'hFFABCDEF);
    check_reg(16'h0015, 32'hABCDEF, "ACLR_LIMIT_5");
    write_reg(16'h0010, 32'h1234);
    check_reg(16'h0010, 32'd0, "unlisted 0x0010");
    check_reg(16'h3400, 32'd0, "unlisted 0x3400");
    write_reg(16'h0006, 32'h55);
    check_reg(16'h0006, 32'd0, "ORIGIN ignores writes");
    write_reg(16'h0021, 32'hCAFEF00D);
    check_reg(16'h0021, 32'hCAFEF00D, "MASK_FILL_LIMIT");
    check_reg(16'h0001, 32'd0, "CONTROL reads 0");

    // partitions, one at a time and all at once
    for (int path = 0; path < 4; path++) begin
      write_reg(16'h8000 + 16'(path) * 16'h1000 + 16'h010, 32'h1000 + 32'(path));
    end
    for (int path = 0; path < 4; path++) begin
      check_reg(16'h8000 + 16'(path) * 16'h1000 + 16'h010, 32'h1000 + 32'(path), $sformatf("path %0d register", path));
      check_reg(16'h8000 + 16'(path) * 16'h1000 + 16'h123, 32'h5A000123, $sformatf("path %0d reset value", path));
    end
    write_reg(16'hC003, 32'h7);
    for (int path = 0; path < 4; path++) begin
      check_reg(16'h8003 + 16'(path) * 16'h1000, 32'h7, $sformatf("broadcast reaches path %0d", path));
    end
    write_reg(16'h9003, 32'h3);
    check_reg(16'hC003, 32'h7, "broadcast read is path 0");
  endtask

  task automatic test_fills();
    logic [31:0] data;
    logic [159:0] word;
    logic [63:0] entry;

    // all taps, and a read that has to wait for the fill
    write_reg(16'h0020, 32'h8_1111);
    read_reg(16'h0002, data);
    if (!data[9]) fail("FILL_BUSY not seen");
    check_reg(16'h2000 + 16'd4000, 32'h1111, "read waits for the fill");
    for (int pair = 0; pair < 512; pair++) begin
      if (coef_word(pair) !== {10{16'h1111}}) begin
        fail($sformatf("fill all taps, pair %0d", pair));
        break;
      end
    end

    // one tap of both lanes
    write_reg(16'h0020, 32'h2_2222);
    wait_status(9, 1'b0, 10);
    check_reg(16'h0002, 32'd0, "STATUS after fills");
    for (int pair = 0; pair < 512; pair++) begin
      word = {10{16'h1111}};
      word[16*2 +: 16] = 16'h2222;
      word[16*7 +: 16] = 16'h2222;
      if (coef_word(pair) !== word) begin
        fail($sformatf("fill tap 2, pair %0d: %h", pair, coef_word(pair)));
        break;
      end
    end

    // single coefficients: h[n] is tap n >> 10 of branch n mod 1024
    write_reg(16'h2000 + 16'd5, 32'hBEEF0005);
    write_reg(16'h2000 + 16'd3772, 32'h3772);
    write_reg(16'h2000 + 16'd5119, 32'h5119);
    word = coef_word(2);
    expect_value(128'(word[16*5 +: 16]), 128'h0005, "h[5] lane 1 tap 0");
    expect_value(128'(word[16*7 +: 16]), 128'h2222, "h[5] neighbour kept");
    word = coef_word(350);
    expect_value(128'(word[16*3 +: 16]), 128'h3772, "h[3772] lane 0 tap 3");
    word = coef_word(511);
    expect_value(128'(word[16*9 +: 16]), 128'h5119, "h[5119] lane 1 tap 4");
    expect_value(128'(word[16*8 +: 16]), 128'h1111, "h[5119] neighbour kept");
    check_reg(16'h2000 + 16'd5, 32'h0005, "COEF_5");
    check_reg(16'h2000 + 16'd3772, 32'h3772, "COEF_3772");
    check_reg(16'h2000 + 16'd5119, 32'h5119, "COEF_5119");
    check_reg(16'h2000 + 16'd2048, 32'h2222, "COEF_2048");

    // mask fill and single entries
    write_reg(16'h0021, 32'h12345678);
    write_reg(16'h0022, 32'h13);
    check_reg(16'h4000 + 16'd2 * 16'd300 + 16'd1, 32'h13, "MASK_SEG_300 after fill");
    for (int index = 0; index < 512; index++) begin
      if (mask_word(index) !== {27'd0, 5'h13, 32'h12345678}) begin
        fail($sformatf("mask fill, entry %0d", index));
        break;
      end
    end
    write_reg(16'h4000 + 16'd2 * 16'd7, 32'hAAAA5555);
    write_reg(16'h4001 + 16'd2 * 16'd400, 32'hFFFFFFE4);
    entry = mask_word(7);
    expect_value(128'(entry), 128'({27'd0, 5'h13, 32'hAAAA5555}), "MASK_LIMIT_7");
    entry = mask_word(400);
    expect_value(128'(entry), 128'({27'd0, 5'h04, 32'h12345678}), "MASK_SEG_400");
    check_reg(16'h4000 + 16'd2 * 16'd7, 32'hAAAA5555, "MASK_LIMIT_7 read");
    check_reg(16'h4001 + 16'd2 * 16'd400, 32'h04, "MASK_SEG_400 read");
    if (broken == "fill") begin
      set_coef_word(100, '0);
    end
    check_reg(16'h2000 + 16'd200, 32'h1111, "COEF_200 read");
  endtask

  // coefficients that name their pair, mask entries, streams and limits of the reference
  task automatic load_measurement();
    for (int pair = 0; pair < 512; pair++) begin
      set_coef_word(pair, signature(9'(pair)));
    end
    if (broken == "align") begin
      set_coef_word(7, ~signature(9'd7));
    end
    $readmemh({folder, "/top_mask.hex"}, mask_entries);
    $readmemh({folder, "/top_config.hex"}, config_words);
    for (int entry = 0; entry < 512; entry++) begin
      set_mask_word(entry, mask_entries[entry]);
    end
    for (int path = 0; path < 4; path++) begin
      $readmemh($sformatf("%s/top_stream%0d.hex", folder, path), stream_words);
      if (broken == "check" && path == 1) begin
        stream_words[100] = ~stream_words[100];
        stream_words[5] = 64'd0;
      end
      for (int word = 0; word < 1040; word++) begin
        case (path)
          0: u_dut.u_path0.stream[word] = stream_words[word];
          1: u_dut.u_path1.stream[word] = stream_words[word];
          2: u_dut.u_path2.stream[word] = stream_words[word];
          default: u_dut.u_path3.stream[word] = stream_words[word];
        endcase
      end
    end
    for (int path = 0; path < 4; path++) begin
      $readmemh($sformatf("%s/top_expect%0d.hex", folder, path), expect_file);
      for (int word = 0; word < 18; word++) begin
        expect_words[path][word] = expect_file[word];
      end
    end
    write_reg(16'h0008, config_words[0] | (config_words[1] << 8));
    for (int channel = 1; channel < 16; channel++) begin
      write_reg(16'h0010 + 16'(channel), config_words[1+channel]);
    end
  endtask

  task automatic check_log(input logic [31:0] count);
    logic [31:0] data;
    logic [127:0] wanted;
    int entry;
    for (int path = 0; path < 4; path++) begin
      for (int segment = 0; segment < 16; segment++) begin
        entry = 64 * int'(count[2:0]) + 16 * path + segment;
        wanted = expect_words[path][segment] | {count, 96'd0};
        for (int word = 0; word < 4; word++) begin
          read_reg(16'h5000 + 16'(4 * entry + word), data);
          expect_value(128'(data), 128'(wanted[32*word +: 32]), $sformatf("log path %0d segment %0d word %0d", path, segment, word));
        end
      end
      check_reg(16'h000C + 16'(path), 32'(expect_words[path][16]), $sformatf("ACLR_RESULT_%0d", path));
    end
  endtask

  task automatic test_measurement();
    logic [31:0] data;
    logic [31:0] count;
    logic [3:0] alarms;
    load_measurement();
    write_reg(16'h0003, 32'd2);
    write_reg(16'h0004, 32'd0);
    ddc_on = 1'b1;
    core_ticks(700);
    read_reg(16'h0007, data);
    if (data < 32'd500) fail($sformatf("SAMPLE_INDEX %0d", data));
    write_reg(16'h0001, 32'h1);
    check_reg(16'h0002, 32'h1, "RUNNING");
    wait_status(2, 1'b1, 100);
    read_reg(16'h0009, count);
    expect_value(128'(count), 128'd1, "MEAS_COUNT");
    read_reg(16'h0006, data);
    expect_value(128'(data), 128'(u_dut.u_path0.origin), "ORIGIN is the pair of the first mark");
    for (int path = 0; path < 4; path++) begin
      alarms[path] = expect_words[path][17][0];
    end
    check_reg(16'h0002, 32'h4 | (32'(alarms) << 16), "STATUS after the check");
    if (!irq_done) fail("irq_done");
    expect_value(128'(irq_alarm), 128'(alarms), "irq_alarm");
    if (align_errors() != 0) fail($sformatf("%0d alignment errors at the partition ports", align_errors()));
    if (u_dut.u_path3.aligned < 5 * 512) fail($sformatf("only %0d aligned pairs", u_dut.u_path3.aligned));
    if (u_dut.u_path2.marks != 6) fail($sformatf("%0d marks for warmup 4 and 2 frames", u_dut.u_path2.marks));
    check_log(count);
    logged_count = count;

    // irq follows its enable
    write_reg(16'h000A, 32'h0);
    if (irq_done || irq_alarm != 4'd0) fail("irq with enables off");
    write_reg(16'h000A, 32'h1F);
    write_reg(16'h0002, 32'h000F_0004);
    if (irq_done || irq_alarm != 4'd0) fail("irq after W1C");
    check_reg(16'h0002, 32'd0, "STATUS after W1C");
  endtask

  task automatic test_refusals();
    logic [31:0] data;
    logic [31:0] count;
    logic [159:0] word;
    read_reg(16'h0009, count);
    write_reg(16'h0003, 32'd40);
    write_reg(16'h0001, 32'h1);
    if (broken == "refuse") begin
      wait_status(0, 1'b0, 100);
      wait_status(1, 1'b0, 100);
    end
    word = coef_word(9);
    write_reg(16'h2000 + 16'd18, 32'h7777);
    check_reg(16'h0002, 32'h21, "COEF write refused");
    expect_value(128'(coef_word(9)), 128'(word), "refused COEF write dropped");
    write_reg(16'h0002, 32'h20);
    check_reg(16'h2000 + 16'd18, REFUSED_DATA, "COEF read refused");
    check_reg(16'h4000, REFUSED_DATA, "MASK read refused");
    check_reg(16'h5000, REFUSED_DATA, "LOG read refused");
    check_reg(16'h0002, 32'h21, "REFUSED after reads");
    write_reg(16'h0002, 32'h20);
    write_reg(16'h0001, 32'h1);
    check_reg(16'h0002, 32'h21, "START refused");
    write_reg(16'h0002, 32'h20);
    write_reg(16'h0001, 32'h8);
    check_reg(16'h0002, 32'h21, "BIST_START refused");
    write_reg(16'h0002, 32'h20);
    write_reg(16'h0020, 32'h8_0000);
    check_reg(16'h0002, 32'h21, "COEF_FILL refused");
    write_reg(16'h0002, 32'h20);
    write_reg(16'h0003, 32'd3);
    check_reg(16'h0003, 32'd3, "FRAMES written during a run");
    expect_value(128'(u_dut.path_seq_frames[2]), 128'd40, "running frames latched");
    check_reg(16'h0009, count + 1, "refused START does not count");
    write_reg(16'h0001, 32'h4);
    wait_status(2, 1'b1, 10);
    check_reg(16'h0002, 32'h4, "ABORT: DONE without GAP or alarm");
    if (u_dut.u_path0.checks != 1) fail($sformatf("abort still checked: %0d", u_dut.u_path0.checks));
    check_log(logged_count);

    // abort while idle is ignored, START clears DONE
    write_reg(16'h0001, 32'h4);
    check_reg(16'h0002, 32'h4, "ABORT ignored while idle");
  endtask

  task automatic test_gap_and_schedule();
    logic [31:0] data;
    logic [31:0] count;
    read_reg(16'h0009, count);
    write_reg(16'h0003, 32'd10);
    write_reg(16'h0001, 32'h1);
    check_reg(16'h0002, 32'h1, "START clears DONE");
    core_ticks(3000);
    ddc_on = 1'b0;
    core_ticks(3);
    ddc_on = 1'b1;
    wait_status(2, 1'b1, 10);
    check_reg(16'h0002, 32'hC, "gap: DONE and GAP");
    if (u_dut.u_path0.checks != 1) fail("gap still checked");
    check_log(logged_count);

    // scheduled origin
    write_reg(16'h0003, 32'd1);
    read_reg(16'h0007, data);
    write_reg(16'h0005, data + 32'd5000);
    write_reg(16'h0001, 32'h3);
    wait_status(2, 1'b1, 100);
    check_reg(16'h0006, data + 32'd5000, "ORIGIN of a scheduled start");
    expect_value(128'(u_dut.u_path2.origin), 128'(data + 32'd5000), "first mark at START_AT");
    if (align_errors() != 0) fail($sformatf("%0d alignment errors after the scheduled start", align_errors()));
    check_log(count + 2);
    write_reg(16'h0002, 32'h000F_0004);
  endtask

  task automatic test_bist();
    logic [31:0] data;
    write_reg(16'h0001, 32'h8);
    read_reg(16'h0002, data);
    if (!data[6]) fail("BIST_BUSY");
    write_reg(16'h0001, 32'h1);
    check_reg(16'h2000, REFUSED_DATA, "COEF read during BIST");
    read_reg(16'h0002, data);
    expect_value(128'(data[5]), 128'd1, "START during BIST refused");
    wait_status(6, 1'b0, 100);
    check_reg(16'h0002, 32'hA0, "BIST_DONE without fail");
    check_reg(16'h000B, 32'h0, "BIST_RESULT clean");
    write_reg(16'h0002, 32'h1A0);

    // a stuck output bit in the second mask macro
    if (broken != "bist") begin
      force u_dut.u_mask.g_bank[1].u_limit.u_macro.rd_out[17] = 1'b0;
    end
    write_reg(16'h0001, 32'h8);
    wait_status(6, 1'b0, 100);
    release u_dut.u_mask.g_bank[1].u_limit.u_macro.rd_out[17];
    check_reg(16'h0002, 32'h180, "BIST_FAIL");
    check_reg(16'h000B, 32'h20, "BIST_RESULT names the mask macro");
    write_reg(16'h0002, 32'h1A0);

    // partition memory test through the bus
    write_reg(16'hC002, 32'h1);
    wait_status(7, 1'b1, 10);
    write_reg(16'h0002, 32'h1A0);
  endtask

  // resets

  // A write held through a reset is performed once. ctrl_rst_n alone leaves the crossing running,
  // so every accept of the transfer counts. rst_n clears the hub and the crossing, and the hub may
  // still take the old transfer while the reset crosses into the core, so accepts are counted from
  // the moment the core is held. reg_ack is low from the port reset's assertion; under rst_n alone
  // it is low from the second ctrl_clk rising edge of the reset, and is sampled at falling edges.
  task automatic reset_during_write(input bit core, input int offset, input int length_ps,
                                    output int accepts, output bit acked_in_reset);
    int wait_count;
    reset_acked = 0;
    reset_accepts = 0;
    reset_held = !core;
    @(posedge ctrl_clk);
    #1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 16'h8010;
    reg_wdata = 32'(offset);
    fork : count_accepts
      forever begin
        @(posedge clk);
        if (!u_dut.core_rst_n) reset_held = 1;
        if (reset_held && u_dut.hub_accept) reset_accepts++;
        if (u_dut.hub_accept && $test$plusargs("trace")) $display("ACCEPT %0t held %b", $time, reset_held);
      end
    join_none
    #(offset);
    if (core) rst_n = 1'b0;
    else ctrl_rst_n = 1'b0;
    if ($test$plusargs("trace")) $display("RESET %0t core %b offset %0d", $time, core, offset);
    fork
      begin
        #(length_ps);
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
      end
      begin
        #1;
        while (!rst_n || !ctrl_rst_n) begin
          if (reg_ack && !core) reset_acked = 1;
          #100;
        end
      end
      begin
        while (!rst_n || !ctrl_rst_n) begin
          @(negedge ctrl_clk);
          if (reg_ack && core && core_reset_edges >= 2) reset_acked = 1;
        end
      end
    join_none
    #(length_ps);
    wait_count = 0;
    do begin
      @(posedge ctrl_clk);
      wait_count++;
    end while (!reg_ack && wait_count < 100);
    if (!reg_ack) fail("no acknowledge after reset");
    #1;
    reg_req = 1'b0;
    do @(posedge ctrl_clk); while (reg_ack);
    core_ticks(40);
    disable count_accepts;
    if ($test$plusargs("trace")) $display("END %0t accepts %0d", $time, reset_accepts);
    accepts = reset_accepts;
    acked_in_reset = reset_acked;
  endtask

  // rst_n alone while reg_ack is high, eighth eighths of a period after a ctrl_clk rising edge,
  // with the request held: reg_ack is high at most up to the reset's second rising edge, and
  // changes only at edges (the port monitor above)
  task automatic reset_on_ack(input int eighth);
    int wait_count = 0;
    @(posedge ctrl_clk);
    #1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 16'h0003;
    reg_wdata = 32'd20 + 32'(eighth);
    do begin
      @(posedge ctrl_clk);
      wait_count++;
    end while (!reg_ack && wait_count < 5000);
    if (!reg_ack) fail("no acknowledge before the reset");
    #(eighth * CTRL_HALF / 4);
    rst_n = 1'b0;
    repeat (5) begin
      @(negedge ctrl_clk);
      if (reg_ack && core_reset_edges >= 2)
        fail($sformatf("reg_ack high after rising edge %0d of rst_n alone", core_reset_edges));
    end
    reg_req = 1'b0;
    @(posedge ctrl_clk);
    #1;
    rst_n = 1'b1;
    ctrl_ticks(8);
    if (reg_ack) fail("reg_ack after rst_n with the request dropped in it");
    check_reg(16'h0003, 32'd16, "rst_n restores FRAMES");
  endtask

  // the written value of each address in the writes into a reset
  function automatic logic [31:0] new_value(input logic [15:0] addr);
    return 32'h3000 | 32'(addr[11:0]);
  endfunction

  function automatic string reg_name(input logic [15:0] addr);
    if (addr[15:13] == 3'b001) return $sformatf("COEF_%0d", addr[12:0]);
    return $sformatf("MASK_LIMIT_%0d", addr[9:1]);
  endfunction

  // rst_n alone falls quarters quarter periods of ctrl_clk (and 50 ps) after a write request to
  // addr (a COEF or MASK_LIMIT register) rises, and stays low for 5 periods; the controller drops
  // the request at the first rising edge at which it sees reg_ack, and otherwise holds it through
  // the reset. With fill set, COEF_FILL of every tap runs, so the hub takes the write and waits
  // for the fill. seen is the edge of the reset at which reg_ack was first seen: 0 before the
  // reset, -1 not by edge 2. value is addr read once the fill has ended, after 0x2222 was written
  // before the fill.
  task automatic write_into_reset(input bit fill, input logic [15:0] addr, input int quarters,
                                  output int seen, output logic [31:0] value);
    int edges = 0;
    bit held = 1'b1;
    write_reg(addr, 32'h2222);
    check_reg(addr, 32'h2222, "register before the reset");
    // the broken inputs: "nofill", no fill is started, so the write does not wait; "stall", the
    // hub waits with no fill running, as if one ran
    if (fill && broken != "nofill") write_reg(16'h0020, 32'h0008_1111);
    if (!fill && broken == "stall") force u_dut.u_hub.stall = 1'b1;
    seen = -1;
    @(posedge ctrl_clk);
    #1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = new_value(addr);
    fork
      begin
        // 50 ps past the quarter point, so that no fall meets a ctrl_clk edge
        #(quarters * CTRL_HALF / 2 + 49);
        rst_n = 1'b0;
        #(5 * 2 * CTRL_HALF);
        rst_n = 1'b1;
      end
    join_none
    // sampled as a controller clocked on the rising edge takes it
    while (held && (rst_n || edges < 2)) begin
      @(posedge ctrl_clk);
      if (!rst_n) edges++;
      if (reg_ack) begin
        seen = rst_n ? 0 : edges;
        held = 1'b0;
      end
    end
    if (held) begin
      // served as a new request once the reset has ended
      do @(posedge ctrl_clk); while (!reg_ack);
    end
    #1;
    reg_req = 1'b0;
    do @(posedge ctrl_clk); while (reg_ack || !rst_n);
    ctrl_ticks(8);
    release u_dut.u_hub.stall;
    wait_status(9, 1'b0, 10);
    read_reg(addr, value);
  endtask

  // An acknowledge at edge 1 or 2 of rst_n alone is that of a write the hub took: one that waits
  // for a fill is dropped by the reset, acknowledged or not, and one that does not wait is
  // performed. Each kind must be acknowledged at edge 1 or 2 at least once. A dropped COEF write
  // reads 0x2222, or 0x1111 where the cut fill reached it; the coefficient fill leaves MASK alone.
  task automatic test_write_into_reset();
    int seen;
    logic [31:0] value;
    int in_reset [2] = '{0, 0};
    string kind;
    logic [15:0] addrs [4] = '{16'h2000 + 16'd5, 16'h2000 + 16'd4000, 16'h4000 + 16'd2 * 16'd7,
                               16'h4000 + 16'd2 * 16'd400};
    for (int fill = 1; fill >= 0; fill--) begin
      kind = fill ? "waiting" : "not waiting";
      foreach (addrs[a]) begin
        for (int quarters = fill ? 12 : 4; quarters < 20; quarters++) begin
          write_into_reset(fill[0], addrs[a], quarters, seen, value);
          if (seen == 1 || seen == 2) in_reset[fill]++;
          if ($test$plusargs("trace"))
            $display("WRITE %s %s rst_n after %0d quarters: reg_ack at edge %0d, reads %h",
                     kind, reg_name(addrs[a]), quarters, seen, value);
          if (fill && seen >= 0 && value !== 32'h2222 && !(addrs[a][14] == 1'b0 && value === 32'h1111))
            fail($sformatf("%s write of %s acknowledged at reset edge %0d reads %h, where rst_n drops it",
                           kind, reg_name(addrs[a]), seen, value));
          if ((!fill || seen < 0) && value !== new_value(addrs[a]))
            fail($sformatf("%s write of %s, reg_ack at reset edge %0d, reads %h, where it is performed",
                           kind, reg_name(addrs[a]), seen, value));
        end
      end
      if (in_reset[fill] == 0)
        fail($sformatf("no %s write acknowledged at edge 1 or 2 of the reset", kind));
      $display("%s writes acknowledged at edge 1 or 2 of rst_n alone: %0d", kind, in_reset[fill]);
    end
  endtask

  task automatic test_resets();
    int accepts;
    bit acked;
    logic [31:0] data;

    // each reset alone at several points of a transfer
    for (int core = 0; core < 2; core++) begin
      for (int offset = 0; offset < 9 * 2 * CTRL_HALF; offset += 2 * CTRL_HALF + 777) begin
        reset_during_write(core[0], offset, 5 * 2 * CTRL_HALF, accepts, acked);
        if (acked) fail($sformatf("reg_ack during %s reset", core ? "core" : "port"));
        if (accepts != 1) fail($sformatf("%0d writes after a %s reset at %0d", accepts, core ? "core" : "port", offset));
        check_reg(16'h8010, 32'(offset), "write served after the reset");
      end
    end

    // a request waiting through both resets, served in the first cycles after them
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    @(posedge ctrl_clk);
    #1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 16'h0003;
    reg_wdata = 32'd77;
    ctrl_ticks(5);
    if (reg_ack) fail("reg_ack while both resets are low");
    rst_n = 1'b1;
    ctrl_ticks(2);
    if (reg_ack) fail("reg_ack while the port reset is low");
    ctrl_rst_n = 1'b1;
    do @(posedge ctrl_clk); while (!reg_ack);
    #1;
    reg_req = 1'b0;
    do @(posedge ctrl_clk); while (reg_ack);
    check_reg(16'h0003, 32'd77, "write held through both resets");

    // an access starting in the first ctrl_clk cycle after each reset
    for (int core = 0; core < 2; core++) begin
      @(posedge ctrl_clk);
      #1;
      if (core) rst_n = 1'b0;
      else ctrl_rst_n = 1'b0;
      ctrl_ticks(5);
      #1;
      rst_n = 1'b1;
      ctrl_rst_n = 1'b1;
      read_reg(16'h0000, data);
      expect_value(128'(data), 128'h41434C52, $sformatf("first access after %s reset", core ? "core" : "port"));
    end
    check_reg(16'h0003, 32'd16, "core reset restores FRAMES");

    for (int eighth = 1; eighth < 8; eighth++) reset_on_ack(eighth);
    test_write_into_reset();
  endtask

  // the shortest reset that never replays a transfer
  task automatic sweep_resets();
    int accepts;
    bit acked;
    int bad;
    int twice;
    int early;
    for (int quarters = 4; quarters <= 20; quarters++) begin
      for (int core = 0; core < 2; core++) begin
        bad = 0;
        twice = 0;
        early = 0;
        for (int offset = 0; offset < 8 * 2 * CTRL_HALF; offset += 257) begin
          reset_during_write(core[0], offset, quarters * CTRL_HALF / 2, accepts, acked);
          if (accepts != 1 || acked) bad++;
          if (accepts > 1) twice++;
          if (accepts == 0) early++;
        end
        // twice: the held write taken again after the hub had taken it in the reset; early:
        // acknowledged for the hub's take before its reset, and not taken after it
        $display("SWEEP %s reset of %0d.%02d ctrl_clk periods: %0d bad of %0d (%0d taken twice, %0d acknowledged before the reset)",
                 core ? "core" : "port", quarters / 4, 25 * (quarters % 4), bad, 8 * 2 * CTRL_HALF / 257 + 1, twice, early);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("data=%s", folder)) folder = "build/top/unit/data";
    if (!$value$plusargs("break=%s", broken)) broken = "";
    for (int path = 0; path < 4; path++) ddc_data[path] = '0;
    #50000;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    ctrl_ticks(8);
    if ($test$plusargs("sweep")) begin
      sweep_resets();
      $finish;
    end
    // the controller half cleared by the port's reset, as before the repair, replays a held write
    if (broken == "reset") begin
      int accepts;
      bit acked;
      fork : old_clear
        forever begin
          @(negedge ctrl_rst_n);
          force u_dut.u_regport.send_q = 1'b0;
          force u_dut.u_regport.ack_q = 1'b0;
          @(posedge ctrl_rst_n);
          ctrl_ticks(4);
          release u_dut.u_regport.send_q;
          release u_dut.u_regport.ack_q;
        end
      join_none
      for (int offset = 0; offset < 6 * 2 * CTRL_HALF; offset += 1013) begin
        reset_during_write(1'b0, offset, 5 * 2 * CTRL_HALF, accepts, acked);
        if (accepts != 1 || acked) fail($sformatf("%0d transfers after a port reset at %0d", accepts, offset));
      end
      disable old_clear;
    end
    // reg_ack gated by rst_n's synchronizer output, as before the repair, falls between edges
    if (broken == "ack") begin
      old_ack_gate = 1'b1;
      for (int eighth = 1; eighth < 8; eighth++) reset_on_ack(eighth);
      old_ack_gate = 1'b0;
      release u_dut.u_regport.port_ack_open;
    end
    test_registers();
    test_fills();
    test_measurement();
    test_refusals();
    test_gap_and_schedule();
    test_bist();
    test_resets();
    if (errors != 0) begin
      $fatal(1, "FAIL aare_top_tb: %0d errors", errors);
    end
    $display("PASS aare_top_tb");
    $finish;
  end

endmodule
