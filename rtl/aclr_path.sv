module aclr_path (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ddc_valid,
  input  logic [55:0]                         ddc_data,
  input  logic [159:0]                        coef_data,
  input  logic                                coef_first,
  input  logic                                bus_req,
  input  logic                                bus_we,
  input  logic [11:0]                         bus_addr,
  input  logic [31:0]                         bus_wdata,
  output logic                                bus_ack,
  output logic [31:0]                         bus_rdata,
  input  logic                                seq_run,
  input  logic                                seq_clear,
  input  logic [7:0]                          seq_warmup,
  input  logic [15:0]                         seq_frames,
  input  logic                                seq_check,
  output logic                                res_valid,
  output logic [63:0]                         res_data,
  output logic                                stat_busy,
  output logic                                stat_done,
  output logic                                stat_error,
  output logic                                stat_bist_done,
  output logic                                stat_bist_fail,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [aclr_pkg::PATH_SCAN_CHAINS-1:0] scan_in,
  output logic [aclr_pkg::PATH_SCAN_CHAINS-1:0] scan_out
);

  // pin registers
  logic        reset_pin;
  logic        reset_n;
  logic        bus_req_pin;
  logic        bus_we_pin;
  logic [11:0] bus_addr_pin;
  logic [31:0] bus_wdata_pin;
  logic        run_pin;
  logic        clear_pin;
  logic        check_pin;
  logic        check_seen;
  logic [7:0]  warmup_pin;
  logic [15:0] frames_pin;
  logic        run;
  logic        clear;
  logic        check;

  // clocks
  logic        test_enable;
  logic        enable_root;
  logic        enable_filter;
  logic        enable_transform;
  logic        enable_power;
  logic        enable_stat;
  logic        enable_bist;
  logic        datapath_clk;
  logic        filter_clk;
  logic        transform_clk;
  logic        power_clk;
  logic        stat_clk;
  logic        bist_clk;
  logic        open_filter;
  logic        open_power;
  logic        open_stat;
  logic        open_bist;

  // datapath
  logic         in_valid;
  logic [55:0]  in_data;
  logic [159:0] in_coef;
  logic         in_first;
  logic         pfb_valid;
  logic         pfb_first;
  logic [63:0]  pfb_data;
  logic         misalign;
  logic         fft_valid;
  logic         fft_first;
  logic [8:0]   fft_bin;
  logic [63:0]  fft_data;
  logic         pwr_valid;
  logic         pwr_first;
  logic [8:0]   pwr_bin;
  logic [31:0]  pwr_low;
  logic [31:0]  pwr_high;
  logic         acc_valid;
  logic         acc_first;
  logic         acc_last;
  logic [8:0]   acc_bin;
  logic [31:0]  acc_low;
  logic [31:0]  acc_high;
  logic [15:0]  frames_done;
  logic [15:0][63:0] power;
  logic         power_done;
  logic         power_busy;
  logic         stat_done_flag;
  logic         updating;
  logic         streaming;
  logic         result_valid;
  logic [63:0]  result_data;

  // registers
  logic              regs_ack;
  logic [31:0]       regs_rdata;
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

  // memory test
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [3:0]  pfb_bist_fail;
  logic [4:0]  fft_bist_fail;
  logic [3:0]  stat_bist_fail_bits;

  // input pins and the reset pipeline; clear, run and the rise of check take a second
  // stage so they reach the gated units together with the gate enables made from the first
  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
    reset_n <= reset_pin;
    bus_req_pin <= bus_req;
    bus_we_pin <= bus_we;
    bus_addr_pin <= bus_addr;
    bus_wdata_pin <= bus_wdata;
    run_pin <= seq_run;
    clear_pin <= seq_clear;
    check_pin <= seq_check;
    check_seen <= check_pin;
    warmup_pin <= seq_warmup;
    frames_pin <= seq_frames;
    run <= run_pin;
    clear <= clear_pin;
    check <= check_pin & !check_seen;
  end

  // gate enables, all open during reset
  assign open_filter = clear_pin | run_pin | run | bist_busy;
  assign open_power = clear_pin | run_pin | run | power_busy;
  assign open_stat = clear_pin | run_pin | run | check_pin | streaming | updating | bist_busy | bin_access;
  assign open_bist = bist_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_root <= 1'b1;
      enable_filter <= 1'b1;
      enable_transform <= 1'b1;
      enable_power <= 1'b1;
      enable_stat <= 1'b1;
      enable_bist <= 1'b1;
    end else begin
      enable_root <= open_filter | open_power | open_stat | open_bist;
      enable_filter <= open_filter;
      enable_transform <= open_filter;
      enable_power <= open_power;
      enable_stat <= open_stat;
      enable_bist <= open_bist;
    end
  end

  assign test_enable = scan_en | test_mode;

  cell_clock_gate u_gate_root (
    .clk    (clk),
    .en     (enable_root),
    .test_en(test_enable),
    .gclk   (datapath_clk)
  );

  cell_clock_gate u_gate_filter (
    .clk    (datapath_clk),
    .en     (enable_filter),
    .test_en(test_enable),
    .gclk   (filter_clk)
  );

  cell_clock_gate u_gate_transform (
    .clk    (datapath_clk),
    .en     (enable_transform),
    .test_en(test_enable),
    .gclk   (transform_clk)
  );

  cell_clock_gate u_gate_power (
    .clk    (datapath_clk),
    .en     (enable_power),
    .test_en(test_enable),
    .gclk   (power_clk)
  );

  cell_clock_gate u_gate_stat (
    .clk    (datapath_clk),
    .en     (enable_stat),
    .test_en(test_enable),
    .gclk   (stat_clk)
  );

  cell_clock_gate u_gate_bist (
    .clk    (datapath_clk),
    .en     (enable_bist),
    .test_en(test_enable),
    .gclk   (bist_clk)
  );

  // filter, transform and power
  path_input u_input (
    .clk       (clk),
    .run       (run),
    .ddc_valid (ddc_valid),
    .ddc_data  (ddc_data),
    .coef_data (coef_data),
    .coef_first(coef_first),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_coef   (in_coef),
    .in_first  (in_first)
  );

  path_pfb u_pfb (
    .clk        (filter_clk),
    .clear      (clear),
    .run        (run),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_coef    (in_coef),
    .in_first   (in_first),
    .pfb_valid  (pfb_valid),
    .pfb_first  (pfb_first),
    .pfb_data   (pfb_data),
    .misalign   (misalign),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (pfb_bist_fail)
  );

  path_fft u_fft (
    .clk        (transform_clk),
    .clear      (clear),
    .in_valid   (pfb_valid),
    .in_first   (pfb_first),
    .in_data    (pfb_data),
    .out_valid  (fft_valid),
    .out_first  (fft_first),
    .out_bin    (fft_bin),
    .out_data   (fft_data),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (fft_bist_fail)
  );

  path_power u_power (
    .clk      (power_clk),
    .clear    (clear),
    .fft_valid(fft_valid),
    .fft_first(fft_first),
    .fft_bin  (fft_bin),
    .fft_data (fft_data),
    .pwr_valid(pwr_valid),
    .pwr_first(pwr_first),
    .pwr_bin  (pwr_bin),
    .pwr_low  (pwr_low),
    .pwr_high (pwr_high)
  );

  // accumulation
  path_chacc_frames u_frames (
    .clk        (power_clk),
    .rst_n      (reset_n),
    .clear      (clear),
    .run        (run),
    .warmup     (warmup_pin),
    .frames     (frames_pin),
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
    .clk      (power_clk),
    .rst_n    (reset_n),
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
    .clk        (stat_clk),
    .rst_n      (reset_n),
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
    .res_valid  (result_valid),
    .res_data   (result_data),
    .read       (bin_read),
    .read_bin   (bin_index),
    .read_peak  (bin_peak),
    .read_valid (bin_valid),
    .read_data  (bin_data),
    .done       (stat_done_flag),
    .busy       (updating),
    .streaming  (streaming),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (stat_bist_fail_bits)
  );

  // registers and memory test
  path_regs u_regs (
    .clk        (clk),
    .rst_n      (reset_n),
    .bus_req    (bus_req_pin),
    .bus_we     (bus_we_pin),
    .bus_addr   (bus_addr_pin),
    .bus_wdata  (bus_wdata_pin),
    .bus_ack    (regs_ack),
    .bus_rdata  (regs_rdata),
    .clear      (clear),
    .run        (run),
    .streaming  (streaming),
    .updating   (updating | power_busy),
    .done       (stat_done_flag & power_done),
    .misalign   (misalign),
    .frames_done(frames_done),
    .power      (power),
    .video      (video),
    .channel    (channel),
    .shape      (shape),
    .bin_access (bin_access),
    .bin_read   (bin_read),
    .bin_index  (bin_index),
    .bin_peak   (bin_peak),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_result(bist_result),
    .busy       (busy),
    .run_error  (run_error),
    .bist_ended (bist_ended),
    .bist_failed(bist_failed)
  );

  path_bist u_bist (
    .clk        (bist_clk),
    .rst_n      (reset_n),
    .start      (bist_start),
    .fail       ({stat_bist_fail_bits, fft_bist_fail, pfb_bist_fail}),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .done       (bist_done),
    .result     (bist_result)
  );

  // output pins
  always_ff @(posedge clk) begin
    bus_ack <= regs_ack;
    bus_rdata <= regs_rdata;
    res_valid <= result_valid;
    res_data <= result_data;
    stat_busy <= busy;
    stat_done <= stat_done_flag & power_done;
    stat_error <= run_error;
    stat_bist_done <= bist_ended;
    stat_bist_fail <= bist_failed;
  end

  assign scan_out = '0;

endmodule
