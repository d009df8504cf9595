`timescale 1ns/1ps

// how often each invariant was put to the test, printed with +invariant_counts
package invariant_count;
  int product_cycles = 0;
  int run_starts = 0;
  int done_cycles = 0;
  int stream_starts = 0;
  int leaving_words = 0;
endpackage

// row i of the weight product is zero below bit 2i
module product_row_check (
  input logic            clk,
  input logic [7:0][5:0] low_bits
);
  always @(posedge clk) begin
    invariant_count::product_cycles++;
    for (int row = 1; row < 8; row++) begin
      logic [5:0] below;
      below = 6'((1 << (2 * row)) - 1);
      assert ((low_bits[row] & below) == '0)
      else tb_aare_aclr.fail($sformatf("invariant: row %0d of the weight product has %b below bit %0d",
                                       row, low_bits[row], 2 * row));
    end
  end
endmodule

// a clear reaches the transform, with its clock running, before every run
module transform_clear_check (
  input logic clk,
  input logic clear,
  input logic run
);
  logic run_before = 1'b0;
  logic cleared = 1'b0;

  always @(posedge clk) begin
    run_before <= run;
    if (clear)
      cleared <= 1'b1;
    else if (run && run_before)
      cleared <= 1'b0;

    if (tb_aare_aclr.known_checks && run && !run_before && !clear) begin
      invariant_count::run_starts++;
      assert (cleared)
      else tb_aare_aclr.fail("invariant: a run reached the transform with no clear since the last run");
    end
  end
endmodule

// the statistics' done is high whenever the accumulators' done is, as both clear together
module done_order_check (
  input logic clk,
  input logic rst_n,
  input logic statistics_done,
  input logic accumulators_done
);
  always @(posedge clk) begin
    if (tb_aare_aclr.known_checks && rst_n && accumulators_done) begin
      invariant_count::done_cycles++;
      assert (statistics_done)
      else tb_aare_aclr.fail("invariant: the channel accumulators' done rose before the statistics' done");
    end
  end
endmodule

// a result stream starts at position 0, whatever the position held while idle
module stream_start_check (
  input logic        clk,
  input logic        rst_n,
  input logic        stream_active,
  input logic [10:0] stream_position
);
  logic active_before = 1'b0;

  always @(posedge clk) begin
    active_before <= stream_active;
    if (tb_aare_aclr.known_checks && rst_n && stream_active && !active_before) begin
      invariant_count::stream_starts++;
      assert (stream_position == '0)
      else tb_aare_aclr.fail($sformatf("invariant: a result stream started at position %0d", stream_position));
    end
  end
endmodule

// every result word that the mask check uses came with res_valid, the one leaving its window
// included, although the window's delay line also shifts while res_valid is low
module mask_input_check (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_bin,
  input logic        in_power,
  input logic [10:0] word,
  input logic [5:0]  window_less
);
  logic [63:0] delayed_valid = '0;

  always @(posedge clk) begin
    delayed_valid <= {delayed_valid[62:0], in_valid};
    if (tb_aare_aclr.known_checks && rst_n) begin
      assert (in_valid || !(in_bin || in_power))
      else tb_aare_aclr.fail($sformatf("invariant: the mask check took word %0d without res_valid", word));
      if (in_bin && word[9:0] > {4'd0, window_less}) begin
        invariant_count::leaving_words++;
        assert (delayed_valid[window_less])
        else tb_aare_aclr.fail($sformatf("invariant: bin %0d took a leaving word that came without res_valid",
                                         word[9:0]));
      end
    end
  end
endmodule

module invariant_report;
  final
    if ($test$plusargs("invariant_counts"))
      $display("invariants: %0d product cycles, %0d run starts, %0d cycles of accumulators' done, %0d stream starts, %0d leaving words",
               invariant_count::product_cycles,
               invariant_count::run_starts, invariant_count::done_cycles, invariant_count::stream_starts,
               invariant_count::leaving_words);
endmodule

bind tb_aare_aclr invariant_report u_invariant_report ();

// A netlist has none of these modules, so the checkers act only where the RTL is simulated.
// Those on registers judge nothing before the bench's first release of both resets, as
// registers without a reset start at any value.

bind path_chacc_product product_row_check u_row_check (
  .clk     (clk),
  .low_bits({row[7][5:0], row[6][5:0], row[5][5:0], row[4][5:0], row[3][5:0], row[2][5:0], row[1][5:0],
             row[0][5:0]})
);

bind path_fft transform_clear_check u_clear_check (
  .clk  (clk),
  .clear(clear),
  .run  (u_pfb.run)
);

bind path_binstat done_order_check u_done_check (
  .clk              (u_gate_root.clk),
  .rst_n            (rst_n),
  .statistics_done  (done),
  .accumulators_done(u_chacc.done)
);

bind path_binstat stream_start_check u_stream_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .stream_active  (stream_active),
  .stream_position(stream_position)
);

bind aare_mask mask_input_check u_input_check (
  .clk        (gclk),
  .rst_n      (rst_n),
  .in_valid   (in_valid),
  .in_bin     (in_bin),
  .in_power   (in_power),
  .word       (word),
  .window_less(window_less)
);
