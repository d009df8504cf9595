module path_accum_tb;

  localparam int WORDS = 1040;
  localparam int MAX_FRAMES = 16;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic              rst_n;
  logic              clear;
  logic              run;
  logic [7:0]        warmup;
  logic [15:0]       frames;
  logic              pwr_valid;
  logic              pwr_first;
  logic [8:0]        pwr_bin;
  logic [31:0]       pwr_low;
  logic [31:0]       pwr_high;
  logic              acc_valid;
  logic              acc_first;
  logic              acc_last;
  logic [8:0]        acc_bin;
  logic [31:0]       acc_low;
  logic [31:0]       acc_high;
  logic [15:0]       frames_done;
  logic [15:0][21:0] channel;
  logic [63:0][15:0] shape;
  logic [3:0]        video;
  logic [15:0][63:0] power;
  logic              power_done;
  logic              power_busy;
  logic              check;
  logic              res_valid;
  logic [63:0]       res_data;
  logic              read;
  logic [9:0]        read_bin;
  logic              read_peak;
  logic              read_valid;
  logic [31:0]       read_data;
  logic              stat_done;
  logic              updating;
  logic              streaming;
  logic [3:0]        bist_fail;

  logic [31:0] config_words [0:83];
  logic [63:0] power_words [0:MAX_FRAMES*512-1];
  logic [63:0] expected [0:WORDS];
  string       folder;
  int          errors = 0;
  int          stream_index;
  int          stream_start;
  int          now = 0;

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

  // the channel sums stay still once done is set
  logic [15:0][63:0] power_seen;
  logic              done_seen = 1'b0;
  always @(posedge clk) begin
    if (power_done && done_seen && power !== power_seen) begin
      fail("a channel sum changed after done");
    end
    power_seen <= power;
    done_seen <= power_done;
  end

  path_chacc_frames u_frames (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .run        (run),
    .warmup     (warmup),
    .frames     (frames),
    .pwr_valid  (pwr_valid),
    .pwr_first  (pwr_first),
    .pwr_bin    (pwr_bin),
    .pwr_low    (pwr_low),
    .pwr_high   (pwr_high),
    .acc_valid  (acc_valid),
    .acc_first  (acc_first),
    .acc_last   (acc_last),
    .acc_bin    (acc_bin),
    .acc_low    (acc_low),
    .acc_high   (acc_high),
    .frames_done(frames_done)
  );

  path_chacc u_chacc (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .acc_valid(acc_valid),
    .acc_last (acc_last),
    .acc_bin  (acc_bin),
    .acc_low  (acc_low),
    .acc_high (acc_high),
    .channel  (channel),
    .shape    (shape),
    .power    (power),
    .done     (power_done),
    .busy     (power_busy)
  );

  path_binstat u_binstat (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .video      (video),
    .acc_valid  (acc_valid),
    .acc_first  (acc_first),
    .acc_last   (acc_last),
    .acc_bin    (acc_bin),
    .acc_low    (acc_low),
    .acc_high   (acc_high),
    .check      (check),
    .power      (power),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .read       (read),
    .read_bin   (read_bin),
    .read_peak  (read_peak),
    .read_valid (read_valid),
    .read_data  (read_data),
    .done       (stat_done),
    .busy       (updating),
    .streaming  (streaming),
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

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      bitrev9[i] = value[8-i];
    end
  endfunction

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

  task automatic scenario(input int index);
    int total;
    int accumulated;
    int done_frame;
    int check_time;
    $readmemh($sformatf("%s/config%0d.hex", folder, index), config_words);
    $readmemh($sformatf("%s/power%0d.hex", folder, index), power_words);
    $readmemh($sformatf("%s/expect%0d.hex", folder, index), expected);
    video = config_words[0][3:0];
    warmup = config_words[1][7:0];
    frames = config_words[2][15:0];
    total = int'(config_words[3]);
    accumulated = (frames == 0) ? 1 : int'(frames);
    for (int j = 0; j < 16; j++) begin
      channel[j] = {config_words[4+j][31], config_words[4+j][20:0]};
    end
    for (int i = 0; i < 64; i++) begin
      shape[i] = config_words[20+i][15:0];
    end

    // clear, then frames back to back from the first mark on
    clear = 1'b1;
    cycle();
    clear = 1'b0;
    run = 1'b1;
    repeat (5) cycle();
    if (stat_done | power_done) fail("done still set after clear");
    done_frame = -1;
    for (int f = 0; f < total; f++) begin
      for (int q = 0; q < 512; q++) begin
        pwr_valid = 1'b1;
        pwr_first = q == 0;
        pwr_bin = bitrev9(9'(q));
        {pwr_high, pwr_low} = power_words[512*f+q];
        cycle();
        if ((stat_done & power_done) && done_frame < 0) begin
          done_frame = f;
          check = 1'b1;
          stream_index = 0;
        end else begin
          check = 1'b0;
        end
      end
    end
    pwr_valid = 1'b0;
    pwr_first = 1'b0;
    check = 1'b0;

    // done comes in the frame after the last accumulated one, and the stream was asked for then
    if (done_frame != ((warmup < 4) ? 4 : int'(warmup)) + accumulated) begin
      fail($sformatf("done in frame %0d", done_frame));
    end
    if (frames_done != 16'(expected[WORDS])) fail($sformatf("frames_done %0d", frames_done));
    repeat (1100) cycle();
    run = 1'b0;
    if (streaming) fail("stream still busy");
    if (stream_index != WORDS) fail($sformatf("%0d words in the first stream", stream_index));

    // a second stream on its own, timed from the check pulse
    stream_index = 0;
    check_time = now;
    check = 1'b1;
    cycle();
    check = 1'b0;
    repeat (1100) cycle();
    if (stream_index != WORDS) fail($sformatf("%0d words in the second stream", stream_index));
    $display("scenario %0d: first word %0d cycles after check", index, stream_start - check_time);
    for (int j = 0; j < 16; j++) begin
      if (power[j] !== expected[j]) fail($sformatf("C_%0d %h", j, power[j]));
    end

    // register reads of a few bins
    for (int n = 0; n < 12; n++) begin
      logic [9:0] b;
      logic [63:0] word;
      b = 10'($urandom);
      word = expected[16 + int'(b)];
      for (int peak = 0; peak < 2; peak++) begin
        read = 1'b1;
        read_bin = b;
        read_peak = peak[0];
        cycle();
        read = 1'b0;
        while (!read_valid) cycle();
        if (read_data !== (peak ? word[63:32] : word[31:0])) begin
          fail($sformatf("read of bin %0d peak %0d: %h", b, peak, read_data));
        end
        cycle();
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors");
    end
    rst_n = 1'b0;
    clear = 1'b0;
    run = 1'b0;
    check = 1'b0;
    read = 1'b0;
    read_bin = '0;
    read_peak = 1'b0;
    pwr_valid = 1'b0;
    pwr_first = 1'b0;
    pwr_bin = '0;
    pwr_low = '0;
    pwr_high = '0;
    repeat (4) cycle();
    rst_n = 1'b1;
    repeat (4) cycle();
    scenario(0);
    scenario(1);
    scenario(2);
    if (errors == 0) begin
      $display("path_accum_tb: PASS");
    end else begin
      $display("path_accum_tb: FAIL, %0d mismatches", errors);
      $fatal(1, "mismatches");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
