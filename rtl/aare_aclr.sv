module aare_aclr (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ctrl_clk,
  input  logic                              ctrl_rst_n,
  input  logic                              reg_req,
  input  logic                              reg_we,
  input  logic [aclr_pkg::REG_ADDR_BITS-1:0] reg_addr,
  input  logic [aclr_pkg::REG_DATA_BITS-1:0] reg_wdata,
  output logic                              reg_ack,
  output logic [aclr_pkg::REG_DATA_BITS-1:0] reg_rdata,
  output logic                              irq_done,
  output logic [aclr_pkg::PATHS-1:0]        irq_alarm,
  input  logic                              ddc_valid,
  input  logic [aclr_pkg::DDC_BITS-1:0]     ddc0_data,
  input  logic [aclr_pkg::DDC_BITS-1:0]     ddc1_data,
  input  logic [aclr_pkg::DDC_BITS-1:0]     ddc2_data,
  input  logic [aclr_pkg::DDC_BITS-1:0]     ddc3_data,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [aclr_pkg::SCAN_CHAINS-1:0]  scan_in,
  output logic [aclr_pkg::SCAN_CHAINS-1:0]  scan_out
);

  import aclr_pkg::*;

  localparam int TOP_CHAIN_BASE = PATHS * PATH_SCAN_CHAINS;

  // resets
  logic                   core_rst_n;
  logic                   cross_ctrl_rst_n;
  logic                   port_ready;
  logic                   port_ack_open;
  logic [3:0]             path_rst_n;

  // register port and hub
  logic                   hub_req;
  logic                   hub_we;
  logic [15:0]            hub_addr;
  logic [31:0]            hub_wdata;
  logic                   hub_accept;
  logic                   hub_rvalid;
  logic [31:0]            hub_rdata;

  logic [15:0]            cfg_frames;
  logic [7:0]             cfg_warmup;
  logic [31:0]            cfg_start_at;
  logic [6:0]             cfg_window;
  logic [4:0]             cfg_shift;
  logic [14:0][23:0]      cfg_aclr_limit;

  // sequencer
  logic                   seq_start;
  logic                   seq_scheduled;
  logic                   seq_abort;
  logic                   seq_active;
  logic                   seq_running;
  logic                   seq_checking;
  logic                   seq_quiet;
  logic                   seq_done;
  logic                   seq_gap;
  logic                   seq_checked;
  logic [3:0]             seq_alarm;
  logic [31:0]            seq_origin;
  logic [31:0]            seq_index;
  logic [31:0]            seq_count;
  logic                   run;
  logic                   clear;
  logic [7:0]             warmup;
  logic [15:0]            frames;
  logic [3:0]             check;
  logic                   coef_run;
  logic                   coef_read;
  logic [8:0]             coef_addr;
  logic                   coef_first;
  logic                   check_start;
  logic [1:0]             check_path;
  logic                   check_done;
  logic                   check_alarm;
  logic [1:0]             result_path;
  logic [15:1]            result_aclr;

  // samples
  logic                   sample_valid;
  logic                   spine_valid;
  logic [3:0][55:0]       spine_data;

  // coefficient store
  logic                   coef_gclk;
  logic [159:0]           coef_word;
  logic                   coef_word_first;
  logic                   coef_req;
  logic                   coef_we;
  logic [12:0]            coef_index;
  logic [15:0]            coef_wdata;
  logic                   coef_done;
  logic [15:0]            coef_rdata;
  logic                   coef_fill;
  logic [19:0]            coef_fill_word;
  logic                   coef_fill_busy;

  // mask and log
  logic                   mask_req;
  logic                   mask_we;
  logic [8:0]             mask_entry;
  logic                   mask_field;
  logic [31:0]            mask_wdata;
  logic                   mask_done;
  logic [31:0]            mask_rdata;
  logic                   mask_fill;
  logic [31:0]            mask_fill_limit;
  logic [4:0]             mask_fill_word;
  logic                   mask_fill_busy;
  logic                   log_write;
  logic [8:0]             log_entry;
  logic [127:0]           log_data;
  logic                   log_req;
  logic [10:0]            log_index;
  logic                   log_done;
  logic [31:0]            log_rdata;

  // memory test
  logic                   bist_start;
  logic                   bist_busy;
  logic [7:0]             bist_result;
  logic [7:0]             bist_fail;
  logic                   bist_sel;
  logic                   bist_ce;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic                   bist_data;
  logic                   bist_check;
  logic                   bist_expect;
  logic                   bist_clear;

  // partition ports, top side
  logic [3:0]             bus_req;
  logic                   bus_we;
  logic [11:0]            bus_addr;
  logic [31:0]            bus_wdata;
  logic [3:0]             bus_ack;
  logic [3:0][31:0]       bus_rdata;
  logic [3:0]             res_valid;
  logic [3:0][63:0]       res_data;
  logic [3:0]             stat_busy;
  logic [3:0]             stat_done;
  logic [3:0]             stat_error;
  logic [3:0]             stat_bist_done;
  logic [3:0]             stat_bist_fail;

  // partition ports, partition side
  logic [3:0]             path_ddc_valid;
  logic [3:0][55:0]       path_ddc_data;
  logic [3:0][159:0]      path_coef_data;
  logic [3:0]             path_coef_first;
  logic [3:0]             path_bus_req;
  logic [3:0]             path_bus_we;
  logic [3:0][11:0]       path_bus_addr;
  logic [3:0][31:0]       path_bus_wdata;
  logic [3:0]             path_bus_ack;
  logic [3:0][31:0]       path_bus_rdata;
  logic [3:0]             path_seq_run;
  logic [3:0]             path_seq_clear;
  logic [3:0][7:0]        path_seq_warmup;
  logic [3:0][15:0]       path_seq_frames;
  logic [3:0]             path_seq_check;
  logic [3:0]             path_res_valid;
  logic [3:0][63:0]       path_res_data;
  logic [3:0]             path_stat_busy;
  logic [3:0]             path_stat_done;
  logic [3:0]             path_stat_error;
  logic [3:0]             path_stat_bist_done;
  logic [3:0]             path_stat_bist_fail;

  aare_resets u_resets (
    .clk             (clk),
    .ctrl_clk        (ctrl_clk),
    .rst_n           (rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .core_rst_n      (core_rst_n),
    .cross_ctrl_rst_n(cross_ctrl_rst_n),
    .port_ready      (port_ready),
    .port_ack_open   (port_ack_open),
    .path_rst_n      (path_rst_n)
  );

  aare_regport u_regport (
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst_n   (cross_ctrl_rst_n),
    .port_ready   (port_ready),
    .port_ack_open(port_ack_open),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hub_req      (hub_req),
    .hub_we       (hub_we),
    .hub_addr     (hub_addr),
    .hub_wdata    (hub_wdata),
    .hub_accept   (hub_accept),
    .hub_rvalid   (hub_rvalid),
    .hub_rdata    (hub_rdata)
  );

  aare_hub u_hub (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req            (hub_req),
    .req_we         (hub_we),
    .req_addr       (hub_addr),
    .req_wdata      (hub_wdata),
    .accept         (hub_accept),
    .rvalid         (hub_rvalid),
    .rdata          (hub_rdata),
    .frames         (cfg_frames),
    .warmup         (cfg_warmup),
    .start_at       (cfg_start_at),
    .window         (cfg_window),
    .shift          (cfg_shift),
    .aclr_limit     (cfg_aclr_limit),
    .start          (seq_start),
    .scheduled      (seq_scheduled),
    .abort          (seq_abort),
    .seq_active     (seq_active),
    .seq_running    (seq_running),
    .seq_checking   (seq_checking),
    .seq_quiet      (seq_quiet),
    .seq_done       (seq_done),
    .seq_gap        (seq_gap),
    .seq_checked    (seq_checked),
    .seq_alarm      (seq_alarm),
    .origin         (seq_origin),
    .sample_index   (seq_index),
    .meas_count     (seq_count),
    .result_valid   (check_done),
    .result_path    (result_path),
    .result_aclr    (result_aclr),
    .coef_req       (coef_req),
    .coef_we        (coef_we),
    .coef_index     (coef_index),
    .coef_wdata     (coef_wdata),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata),
    .coef_fill      (coef_fill),
    .coef_fill_word (coef_fill_word),
    .coef_fill_busy (coef_fill_busy),
    .mask_req       (mask_req),
    .mask_we        (mask_we),
    .mask_entry     (mask_entry),
    .mask_field     (mask_field),
    .mask_wdata     (mask_wdata),
    .mask_done      (mask_done),
    .mask_rdata     (mask_rdata),
    .mask_fill      (mask_fill),
    .mask_fill_limit(mask_fill_limit),
    .mask_fill_word (mask_fill_word),
    .mask_fill_busy (mask_fill_busy),
    .log_req        (log_req),
    .log_index      (log_index),
    .log_done       (log_done),
    .log_rdata      (log_rdata),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_result    (bist_result),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .stat_busy      (stat_busy),
    .stat_error     (stat_error),
    .stat_bist_done (stat_bist_done),
    .stat_bist_fail (stat_bist_fail),
    .irq_done       (irq_done),
    .irq_alarm      (irq_alarm)
  );

  aare_seq u_seq (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sample_valid(sample_valid),
    .start       (seq_start),
    .scheduled   (seq_scheduled),
    .abort       (seq_abort),
    .start_at    (cfg_start_at),
    .frames      (cfg_frames),
    .warmup      (cfg_warmup),
    .stat_done   (stat_done),
    .sample_index(seq_index),
    .origin      (seq_origin),
    .meas_count  (seq_count),
    .active      (seq_active),
    .running     (seq_running),
    .checking    (seq_checking),
    .quiet       (seq_quiet),
    .done        (seq_done),
    .done_gap    (seq_gap),
    .done_checked(seq_checked),
    .alarm       (seq_alarm),
    .seq_run     (run),
    .seq_clear   (clear),
    .seq_warmup  (warmup),
    .seq_frames  (frames),
    .seq_check   (check),
    .coef_run    (coef_run),
    .coef_read   (coef_read),
    .coef_addr   (coef_addr),
    .coef_first  (coef_first),
    .check_start (check_start),
    .check_path  (check_path),
    .check_done  (check_done),
    .check_alarm (check_alarm)
  );

  aare_ddc u_ddc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ddc_valid   (ddc_valid),
    .ddc_data    ({ddc3_data, ddc2_data, ddc1_data, ddc0_data}),
    .sample_valid(sample_valid),
    .spine_valid (spine_valid),
    .spine_data  (spine_data)
  );

  aare_coef u_coef (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .gclk       (coef_gclk),
    .run        (coef_run),
    .read       (coef_read),
    .addr       (coef_addr),
    .first      (coef_first),
    .word       (coef_word),
    .word_first (coef_word_first),
    .acc_req    (coef_req),
    .acc_we     (coef_we),
    .acc_index  (coef_index),
    .acc_wdata  (coef_wdata),
    .acc_done   (coef_done),
    .acc_rdata  (coef_rdata),
    .fill_req   (coef_fill),
    .fill_word  (coef_fill_word),
    .fill_busy  (coef_fill_busy),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3:0])
  );

  aare_mask u_mask (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (seq_start),
    .window     (cfg_window),
    .shift      (cfg_shift),
    .aclr_limit (cfg_aclr_limit),
    .checking   (seq_checking),
    .check_start(check_start),
    .check_path (check_path),
    .meas_count (seq_count),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .check_done (check_done),
    .check_alarm(check_alarm),
    .result_path(result_path),
    .result_aclr(result_aclr),
    .log_write  (log_write),
    .log_entry  (log_entry),
    .log_data   (log_data),
    .acc_req    (mask_req),
    .acc_we     (mask_we),
    .acc_entry  (mask_entry),
    .acc_field  (mask_field),
    .acc_wdata  (mask_wdata),
    .acc_done   (mask_done),
    .acc_rdata  (mask_rdata),
    .fill_req   (mask_fill),
    .fill_limit (mask_fill_limit),
    .fill_word  (mask_fill_word),
    .fill_busy  (mask_fill_busy),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[5:4])
  );

  aare_log u_log (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .checking   (seq_checking),
    .write      (log_write),
    .write_entry(log_entry),
    .write_data (log_data),
    .acc_req    (log_req),
    .acc_index  (log_index),
    .acc_done   (log_done),
    .acc_rdata  (log_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[7:6])
  );

  aare_bist u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (bist_start),
    .busy       (bist_busy),
    .result     (bist_result),
    .fail       (bist_fail),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear)
  );

  aare_port u_port0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .coef_clk          (coef_gclk),
    .ddc_valid_in      (spine_valid),
    .ddc_data_in       (spine_data[0]),
    .coef_word         (coef_word),
    .coef_first_in     (coef_word_first),
    .mark_enable       (coef_read),
    .bus_req_in        (bus_req[0]),
    .bus_we_in         (bus_we),
    .bus_addr_in       (bus_addr),
    .bus_wdata_in      (bus_wdata),
    .bus_ack_out       (bus_ack[0]),
    .bus_rdata_out     (bus_rdata[0]),
    .seq_run_in        (run),
    .seq_clear_in      (clear),
    .seq_warmup_in     (warmup),
    .seq_frames_in     (frames),
    .seq_check_in      (check[0]),
    .res_valid_out     (res_valid[0]),
    .res_data_out      (res_data[0]),
    .stat_busy_out     (stat_busy[0]),
    .stat_done_out     (stat_done[0]),
    .stat_error_out    (stat_error[0]),
    .stat_bist_done_out(stat_bist_done[0]),
    .stat_bist_fail_out(stat_bist_fail[0]),
    .ddc_valid         (path_ddc_valid[0]),
    .ddc_data          (path_ddc_data[0]),
    .coef_data         (path_coef_data[0]),
    .coef_first        (path_coef_first[0]),
    .bus_req           (path_bus_req[0]),
    .bus_we            (path_bus_we[0]),
    .bus_addr          (path_bus_addr[0]),
    .bus_wdata         (path_bus_wdata[0]),
    .bus_ack           (path_bus_ack[0]),
    .bus_rdata         (path_bus_rdata[0]),
    .seq_run           (path_seq_run[0]),
    .seq_clear         (path_seq_clear[0]),
    .seq_warmup        (path_seq_warmup[0]),
    .seq_frames        (path_seq_frames[0]),
    .seq_check         (path_seq_check[0]),
    .res_valid         (path_res_valid[0]),
    .res_data          (path_res_data[0]),
    .stat_busy         (path_stat_busy[0]),
    .stat_done         (path_stat_done[0]),
    .stat_error        (path_stat_error[0]),
    .stat_bist_done    (path_stat_bist_done[0]),
    .stat_bist_fail    (path_stat_bist_fail[0])
  );

  aare_port u_port1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .coef_clk          (coef_gclk),
    .ddc_valid_in      (spine_valid),
    .ddc_data_in       (spine_data[1]),
    .coef_word         (coef_word),
    .coef_first_in     (coef_word_first),
    .mark_enable       (coef_read),
    .bus_req_in        (bus_req[1]),
    .bus_we_in         (bus_we),
    .bus_addr_in       (bus_addr),
    .bus_wdata_in      (bus_wdata),
    .bus_ack_out       (bus_ack[1]),
    .bus_rdata_out     (bus_rdata[1]),
    .seq_run_in        (run),
    .seq_clear_in      (clear),
    .seq_warmup_in     (warmup),
    .seq_frames_in     (frames),
    .seq_check_in      (check[1]),
    .res_valid_out     (res_valid[1]),
    .res_data_out      (res_data[1]),
    .stat_busy_out     (stat_busy[1]),
    .stat_done_out     (stat_done[1]),
    .stat_error_out    (stat_error[1]),
    .stat_bist_done_out(stat_bist_done[1]),
    .stat_bist_fail_out(stat_bist_fail[1]),
    .ddc_valid         (path_ddc_valid[1]),
    .ddc_data          (path_ddc_data[1]),
    .coef_data         (path_coef_data[1]),
    .coef_first        (path_coef_first[1]),
    .bus_req           (path_bus_req[1]),
    .bus_we            (path_bus_we[1]),
    .bus_addr          (path_bus_addr[1]),
    .bus_wdata         (path_bus_wdata[1]),
    .bus_ack           (path_bus_ack[1]),
    .bus_rdata         (path_bus_rdata[1]),
    .seq_run           (path_seq_run[1]),
    .seq_clear         (path_seq_clear[1]),
    .seq_warmup        (path_seq_warmup[1]),
    .seq_frames        (path_seq_frames[1]),
    .seq_check         (path_seq_check[1]),
    .res_valid         (path_res_valid[1]),
    .res_data          (path_res_data[1]),
    .stat_busy         (path_stat_busy[1]),
    .stat_done         (path_stat_done[1]),
    .stat_error        (path_stat_error[1]),
    .stat_bist_done    (path_stat_bist_done[1]),
    .stat_bist_fail    (path_stat_bist_fail[1])
  );

  aare_port u_port2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .coef_clk          (coef_gclk),
    .ddc_valid_in      (spine_valid),
    .ddc_data_in       (spine_data[2]),
    .coef_word         (coef_word),
    .coef_first_in     (coef_word_first),
    .mark_enable       (coef_read),
    .bus_req_in        (bus_req[2]),
    .bus_we_in         (bus_we),
    .bus_addr_in       (bus_addr),
    .bus_wdata_in      (bus_wdata),
    .bus_ack_out       (bus_ack[2]),
    .bus_rdata_out     (bus_rdata[2]),
    .seq_run_in        (run),
    .seq_clear_in      (clear),
    .seq_warmup_in     (warmup),
    .seq_frames_in     (frames),
    .seq_check_in      (check[2]),
    .res_valid_out     (res_valid[2]),
    .res_data_out      (res_data[2]),
    .stat_busy_out     (stat_busy[2]),
    .stat_done_out     (stat_done[2]),
    .stat_error_out    (stat_error[2]),
    .stat_bist_done_out(stat_bist_done[2]),
    .stat_bist_fail_out(stat_bist_fail[2]),
    .ddc_valid         (path_ddc_valid[2]),
    .ddc_data          (path_ddc_data[2]),
    .coef_data         (path_coef_data[2]),
    .coef_first        (path_coef_first[2]),
    .bus_req           (path_bus_req[2]),
    .bus_we            (path_bus_we[2]),
    .bus_addr          (path_bus_addr[2]),
    .bus_wdata         (path_bus_wdata[2]),
    .bus_ack           (path_bus_ack[2]),
    .bus_rdata         (path_bus_rdata[2]),
    .seq_run           (path_seq_run[2]),
    .seq_clear         (path_seq_clear[2]),
    .seq_warmup        (path_seq_warmup[2]),
    .seq_frames        (path_seq_frames[2]),
    .seq_check         (path_seq_check[2]),
    .res_valid         (path_res_valid[2]),
    .res_data          (path_res_data[2]),
    .stat_busy         (path_stat_busy[2]),
    .stat_done         (path_stat_done[2]),
    .stat_error        (path_stat_error[2]),
    .stat_bist_done    (path_stat_bist_done[2]),
    .stat_bist_fail    (path_stat_bist_fail[2])
  );

  aare_port u_port3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .coef_clk          (coef_gclk),
    .ddc_valid_in      (spine_valid),
    .ddc_data_in       (spine_data[3]),
    .coef_word         (coef_word),
    .coef_first_in     (coef_word_first),
    .mark_enable       (coef_read),
    .bus_req_in        (bus_req[3]),
    .bus_we_in         (bus_we),
    .bus_addr_in       (bus_addr),
    .bus_wdata_in      (bus_wdata),
    .bus_ack_out       (bus_ack[3]),
    .bus_rdata_out     (bus_rdata[3]),
    .seq_run_in        (run),
    .seq_clear_in      (clear),
    .seq_warmup_in     (warmup),
    .seq_frames_in     (frames),
    .seq_check_in      (check[3]),
    .res_valid_out     (res_valid[3]),
    .res_data_out      (res_data[3]),
    .stat_busy_out     (stat_busy[3]),
    .stat_done_out     (stat_done[3]),
    .stat_error_out    (stat_error[3]),
    .stat_bist_done_out(stat_bist_done[3]),
    .stat_bist_fail_out(stat_bist_fail[3]),
    .ddc_valid         (path_ddc_valid[3]),
    .ddc_data          (path_ddc_data[3]),
    .coef_data         (path_coef_data[3]),
    .coef_first        (path_coef_first[3]),
    .bus_req           (path_bus_req[3]),
    .bus_we            (path_bus_we[3]),
    .bus_addr          (path_bus_addr[3]),
    .bus_wdata         (path_bus_wdata[3]),
    .bus_ack           (path_bus_ack[3]),
    .bus_rdata         (path_bus_rdata[3]),
    .seq_run           (path_seq_run[3]),
    .seq_clear         (path_seq_clear[3]),
    .seq_warmup        (path_seq_warmup[3]),
    .seq_frames        (path_seq_frames[3]),
    .seq_check         (path_seq_check[3]),
    .res_valid         (path_res_valid[3]),
    .res_data          (path_res_data[3]),
    .stat_busy         (path_stat_busy[3]),
    .stat_done         (path_stat_done[3]),
    .stat_error        (path_stat_error[3]),
    .stat_bist_done    (path_stat_bist_done[3]),
    .stat_bist_fail    (path_stat_bist_fail[3])
  );

  aclr_path u_path0 (
    .clk           (clk),
    .rst_n         (path_rst_n[0]),
    .ddc_valid     (path_ddc_valid[0]),
    .ddc_data      (path_ddc_data[0]),
    .coef_data     (path_coef_data[0]),
    .coef_first    (path_coef_first[0]),
    .bus_req       (path_bus_req[0]),
    .bus_we        (path_bus_we[0]),
    .bus_addr      (path_bus_addr[0]),
    .bus_wdata     (path_bus_wdata[0]),
    .bus_ack       (path_bus_ack[0]),
    .bus_rdata     (path_bus_rdata[0]),
    .seq_run       (path_seq_run[0]),
    .seq_clear     (path_seq_clear[0]),
    .seq_warmup    (path_seq_warmup[0]),
    .seq_frames    (path_seq_frames[0]),
    .seq_check     (path_seq_check[0]),
    .res_valid     (path_res_valid[0]),
    .res_data      (path_res_data[0]),
    .stat_busy     (path_stat_busy[0]),
    .stat_done     (path_stat_done[0]),
    .stat_error    (path_stat_error[0]),
    .stat_bist_done(path_stat_bist_done[0]),
    .stat_bist_fail(path_stat_bist_fail[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*PATH_SCAN_CHAINS +: PATH_SCAN_CHAINS]),
    .scan_out      (scan_out[0*PATH_SCAN_CHAINS +: PATH_SCAN_CHAINS])
  );

  aclr_path u_path1 (
    .clk           (clk),
    .rst_n         (path_rst_n[1]),
    .ddc_valid     (path_ddc_valid[1]),
    .ddc_data      (path_ddc_data[1]),
    .coef_data     (path_coef_data[1]),
    .coef_first    (path_coef_first[1]),
    .bus_req       (path_bus_req[1]),
    .bus_we        (path_bus_we[1]),
    .bus_addr      (path_bus_addr[1]),
    .bus_wdata     (path_bus_wdata[1]),
    .bus_ack       (path_bus_ack[1]),
    .bus_rdata     (path_bus_rdata[1]),
    .seq_run       (path_seq_run[1]),
    .seq_clear     (path_seq_clear[1]),
    .seq_warmup    (path_seq_warmup[1]),
    .seq_frames    (path_seq_frames[1]),
    .seq_check     (path_seq_check[1]),
    .res_valid     (path_res_valid[1]),
    .res_data      (path_res_data[1]),
    .stat_busy     (path_stat_busy[1]),
    .stat_done     (path_stat_done[1]),
    .stat_error    (path_stat_error[1]),
    .stat_bist_done(path_stat_bist_done[1]),
    .stat_bist_fail(path_stat_bist_fail[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*PATH_SCAN_CHAINS +: PATH_SCAN_CHAINS]),
    .scan_out      (scan_out[1*PATH_SCAN_CHAINS +: PATH_SCAN_CHAINS])
  );

  aclr_path u_path2 (
    .clk           (clk),
    .rst_n         (path_rst_n[2]),
    .ddc_valid     (path_ddc_valid[2]),
    .ddc_data      (path_ddc_data[2]),
    .coef_data     (path_coef_data[2]),
    .coef_first    (path_coef_first[2]),
    .bus_req       (path_bus_req[2]),
    .bus_we        (path_bus_we[2]),
    .bus_addr      (path_bus_addr[2]),
    .bus_wdata     (path_bus_wdata[2]),
    .bus_ack       (path_bus_ack[2]),
    .bus_rdata     (path_bus_rdata[2]),
    .seq_run       (path_seq_run[2]),
    .seq_clear     (path_seq_clear[2]),
    .seq_warmup    (path_seq_warmup[2]),
    .seq_frames    (path_seq_frames[2]),
    .seq_check     (path_seq_check[2]),
    .res_valid     (path_res_valid[2]),
    .res_data      (path_res_data[2]),
    .stat_busy     (path_stat_busy[2]),
    .stat_done     (path_stat_done[2]),
    .stat_error    (path_stat_error[2]),
    .stat_bist_done(path_stat_bist_done[2]),
    .stat_bist_fail(path_stat_bist_fail[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*PATH_SCAN_CHAINS +: PATH_SCAN_CHAINS]),
    .scan_out      (scan_out[2*PATH_SCAN_CHAINS +: PATH_SCAN_CHAINS])
  );

  aclr_path u_path3 (
    .clk           (clk),
    .rst_n         (path_rst_n[3]),
    .ddc_valid     (path_ddc_valid[3]),
    .ddc_data      (path_ddc_data[3]),
    .coef_data     (path_coef_data[3]),
    .coef_first    (path_coef_first[3]),
    .bus_req       (path_bus_req[3]),
    .bus_we        (path_bus_we[3]),
    .bus_addr      (path_bus_addr[3]),
    .bus_wdata     (path_bus_wdata[3]),
    .bus_ack       (path_bus_ack[3]),
    .bus_rdata     (path_bus_rdata[3]),
    .seq_run       (path_seq_run[3]),
    .seq_clear     (path_seq_clear[3]),
    .seq_warmup    (path_seq_warmup[3]),
    .seq_frames    (path_seq_frames[3]),
    .seq_check     (path_seq_check[3]),
    .res_valid     (path_res_valid[3]),
    .res_data      (path_res_data[3]),
    .stat_busy     (path_stat_busy[3]),
    .stat_done     (path_stat_done[3]),
    .stat_error    (path_stat_error[3]),
    .stat_bist_done(path_stat_bist_done[3]),
    .stat_bist_fail(path_stat_bist_fail[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*PATH_SCAN_CHAINS +: PATH_SCAN_CHAINS]),
    .scan_out      (scan_out[3*PATH_SCAN_CHAINS +: PATH_SCAN_CHAINS])
  );

  // the top's own chains are stitched after placement
  assign scan_out[TOP_CHAIN_BASE +: TOP_SCAN_CHAINS] = '0;

endmodule
