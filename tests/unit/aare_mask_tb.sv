module aare_mask_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              start = 1'b0;
  logic [6:0]        window = '0;
  logic [4:0]        shift = '0;
  logic [14:0][23:0] aclr_limit = '0;
  logic              checking = 1'b0;
  logic              check_start = 1'b0;
  logic [1:0]        check_path = '0;
  logic [31:0]       meas_count = '0;
  logic [3:0]        res_valid = '0;
  logic [3:0][63:0]  res_data = '0;
  logic              check_done;
  logic              check_alarm;
  logic [1:0]        result_path;
  logic [15:1]       result_aclr;
  logic              log_write;
  logic [8:0]        log_entry;
  logic [127:0]      log_data;
  logic              acc_req = 1'b0;
  logic              acc_we = 1'b0;
  logic [8:0]        acc_entry = '0;
  logic              acc_field = 1'b0;
  logic [31:0]       acc_wdata = '0;
  logic              acc_done;
  logic [31:0]       acc_rdata;
  logic              fill_req = 1'b0;
  logic [31:0]       fill_limit = '0;
  logic [4:0]        fill_word = '0;
  logic              fill_busy;
  logic [1:0]        bist_fail;

  logic [63:0]       stream [1040];
  logic [63:0]       entries [512];
  logic [31:0]       config_words [19];
  logic [127:0]      expect_words [18];
  logic [127:0]      logged [16];
  logic [15:0]       logged_valid;
  int                errors = 0;
  int                cases;
  string             folder;
  string             broken;

  always #5 clk = ~clk;

  aare_mask u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .window     (window),
    .shift      (shift),
    .aclr_limit (aclr_limit),
    .checking   (checking),
    .check_start(check_start),
    .check_path (check_path),
    .meas_count (meas_count),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .check_done (check_done),
    .check_alarm(check_alarm),
    .result_path(result_path),
    .result_aclr(result_aclr),
    .log_write  (log_write),
    .log_entry  (log_entry),
    .log_data   (log_data),
    .acc_req    (acc_req),
    .acc_we     (acc_we),
    .acc_entry  (acc_entry),
    .acc_field  (acc_field),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .fill_req   (fill_req),
    .fill_limit (fill_limit),
    .fill_word  (fill_word),
    .fill_busy  (fill_busy),
    .bist_sel   (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_check (1'b0),
    .bist_expect(1'b0),
    .bist_clear (1'b0),
    .bist_fail  (bist_fail)
  );

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic access(input logic write, input logic [8:0] entry, input logic field,
                        input logic [31:0] data, output logic [31:0] result);
    acc_req = 1'b1;
    acc_we = write;
    acc_entry = entry;
    acc_field = field;
    acc_wdata = data;
    tick();
    acc_req = 1'b0;
    while (!acc_done) tick();
    result = acc_rdata;
    tick();
  endtask

  task automatic expect_value(input logic [127:0] actual, input logic [127:0] wanted, input string what);
    if (actual !== wanted) begin
      $display("FAIL %s: %h, expected %h", what, actual, wanted);
      errors++;
    end
  endtask

  // segment and enable in bits 36:32, the limit below
  task automatic load_entries();
    logic [31:0] result;
    for (int entry = 0; entry < 512; entry++) begin
      access(1'b1, 9'(entry), 1'b0, entries[entry][31:0], result);
      access(1'b1, 9'(entry), 1'b1, {27'd0, entries[entry][36:32]}, result);
    end
    for (int entry = 0; entry < 512; entry += 37) begin
      access(1'b0, 9'(entry), 1'b0, 32'd0, result);
      expect_value(128'(result), 128'(entries[entry][31:0]), $sformatf("limit %0d", entry));
      access(1'b0, 9'(entry), 1'b1, 32'd0, result);
      expect_value(128'(result), 128'(entries[entry][36:32]), $sformatf("segment %0d", entry));
    end
  endtask

  task automatic run_case(input int number);
    int path;
    $readmemh($sformatf("%s/case%0d_stream.hex", folder, number), stream);
    $readmemh($sformatf("%s/case%0d_mask.hex", folder, number), entries);
    $readmemh($sformatf("%s/case%0d_config.hex", folder, number), config_words);
    $readmemh($sformatf("%s/case%0d_expect.hex", folder, number), expect_words);
    if (broken == "stream" && number == 0) begin
      for (int word = 16; word < 1040; word++) begin
        stream[word][20] = ~stream[word][20];
      end
    end
    if (broken == "aclr" && number == 0) begin
      stream[2] = stream[1];
    end
    load_entries();

    // a later register write must not reach the running check
    window = config_words[0][6:0];
    shift = config_words[1][4:0];
    path = int'(config_words[2]);
    meas_count = config_words[3];
    for (int channel = 1; channel < 16; channel++) begin
      aclr_limit[channel-1] = config_words[3+channel][23:0];
    end
    start = 1'b1;
    tick();
    start = 1'b0;
    tick(3);
    window = 7'd5;
    shift = 5'd2;
    aclr_limit = '1;

    checking = 1'b1;
    tick(3);
    check_path = 2'(path);
    check_start = 1'b1;
    tick();
    check_start = 1'b0;
    tick(4);
    logged_valid = '0;
    for (int word = 0; word < 1040; word++) begin
      for (int other = 0; other < 4; other++) begin
        res_data[other] = {$urandom, $urandom};
      end
      res_valid = 4'(1 << path);
      res_data[path] = stream[word];
      tick();
    end
    res_valid = '0;
    while (!check_done) tick();
    checking = 1'b0;

    for (int segment = 0; segment < 16; segment++) begin
      if (!logged_valid[segment]) begin
        $display("FAIL case %0d: no log entry for segment %0d", number, segment);
        errors++;
      end
      expect_value(logged[segment], expect_words[segment], $sformatf("case %0d segment %0d", number, segment));
    end
    expect_value(128'({result_aclr, 1'b0}), expect_words[16], $sformatf("case %0d aclr", number));
    expect_value(128'(check_alarm), expect_words[17], $sformatf("case %0d alarm", number));
    expect_value(128'(result_path), 128'(path), $sformatf("case %0d path", number));
    tick(5);
  endtask

  // log entries seen on the write port
  always @(posedge clk) begin
    if (log_write) begin
      if (log_entry[8:4] != {meas_count[2:0], check_path}) begin
        $display("FAIL log entry %h outside slot %0d path %0d", log_entry, meas_count[2:0], check_path);
        errors++;
      end
      logged[log_entry[3:0]] <= log_data;
      logged_valid[log_entry[3:0]] <= 1'b1;
    end
  end

  initial begin
    logic [31:0] result;
    if (!$value$plusargs("data=%s", folder)) folder = "build/top/unit/data";
    if (!$value$plusargs("break=%s", broken)) broken = "";
    $readmemh({folder, "/cases.txt"}, config_words, 0, 0);
    cases = int'(config_words[0]);
    tick(4);
    rst_n = 1'b1;
    tick(2);

    // fill, then read back two entries
    fill_limit = 32'hCAFE0001;
    fill_word = 5'h1A;
    fill_req = 1'b1;
    tick();
    fill_req = 1'b0;
    while (fill_busy) tick();
    access(1'b0, 9'd3, 1'b0, 32'd0, result);
    expect_value(128'(result), 128'hCAFE0001, "fill limit");
    access(1'b0, 9'd300, 1'b1, 32'd0, result);
    expect_value(128'(result), 128'h1A, "fill segment");

    for (int number = 0; number < cases; number++) begin
      run_case(number);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL aare_mask_tb: %0d errors", errors);
    end
    $display("PASS aare_mask_tb: %0d cases", cases);
    $finish;
  end

endmodule
