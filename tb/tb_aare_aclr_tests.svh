// runs of tb_aare_aclr, selected by +test=NAME

// full-scale noise on all paths; frame rate from two measurements
task automatic test_workload();
  bit seen;
  int first_cycles;
  int second_cycles;
  int first_frames;
  int second_frames;
  int frame_cycles;
  real from_ns;
  real to_ns;
  logic [31:0] data;

  bring_up();
  load_case("workload");
  apply_setup();
  first_frames = case_frames;
  run_to_done(500 + random_below(512), seen);
  if (!seen)
    return;
  first_cycles = done_cycle - origin_cycle;
  from_ns = origin_time + real'(512 * case_warmup) * clk_period;
  to_ns = origin_time + real'(512 * (case_warmup + case_frames)) * clk_period;
  check_status(case_alarm, 1'b0, "workload");
  check_results("workload");
  finish_measurement("workload");

  // the second measurement differs in FRAMES, so the difference of the two
  // times from origin to irq_done is the frame period at the accumulators.
  // it also runs every path on the same samples, with coefficients of both
  // signs above half scale in every tap and lane, so the four partitions must
  // give the same results.
  second_frames = first_frames > 4 ? 4 : first_frames + 4;
  write_reg(FRAMES, 32'(second_frames));
  prepare_mirror();
  mirror_on = 1'b1;
  run_to_done(500 + random_below(512), seen);
  if (!seen)
    return;
  second_cycles = done_cycle - origin_cycle;
  mirror_on = 1'b0;
  read_reg(STATUS, data);
  if (data[DONE] !== 1'b1 || data[GAP] !== 1'b0 || data[MISALIGN] !== 1'b0 ||
      (data[19:16] !== 4'h0 && data[19:16] !== 4'hF))
    fail($sformatf("workload: second measurement ends with STATUS %h", data));
  for (int path = 0; path < 4; path++)
    expect_reg(path_reg(path, P_FRAMES_DONE), 32'(second_frames), 32'h0000_FFFF,
               $sformatf("workload: path %0d FRAMES_DONE", path));
  compare_paths("paths on the same samples");
  finish_measurement("workload, second measurement");

  frame_cycles = (first_cycles - second_cycles) / (first_frames - second_frames);
  $display("origin to irq_done: %0d cycles for %0d frames, %0d cycles for %0d frames",
           first_cycles, first_frames, second_cycles, second_frames);
  if ((first_cycles - second_cycles) % (first_frames - second_frames) != 0)
    fail("origin to irq_done does not grow by a whole number of cycles a frame");
  if (frame_cycles > 512 || frame_cycles <= 0)
    fail($sformatf("frame period %0d cycles, above 512", frame_cycles));
  $display("FIGURE frame_cycles %0d", frame_cycles);
  $display("FIGURE cycles %0d", first_cycles);
  $display("FIGURE power_from_ns %0d", int'(from_ns));
  $display("FIGURE power_to_ns %0d", int'(to_ns));
endtask

// random coefficients with every tap and lane above half scale in both signs,
// channels over the whole band, for a measurement with the same samples on all paths
task automatic prepare_mirror();
  logic [31:0] value;
  int branch;
  for (int tap = 0; tap < 5; tap++)
    write_reg(COEF_FILL, {12'h0, 1'b0, 3'(tap), 16'(random_below(12001) - 6000)});
  for (int lane = 0; lane < 2; lane++)
    for (int tap = 0; tap < 5; tap++)
      for (int sign = 0; sign < 2; sign++) begin
        branch = 2 * random_below(512) + lane;
        value = 32'(16384 + random_below(16384));
        write_reg(COEF + 16'(branch + 1024 * tap), sign == 1 ? (~value + 32'd1) & 32'hFFFF : value);
      end
  for (int channel = 0; channel < 16; channel++)
    write_reg(BROADCAST + P_CHANNEL + 16'(channel),
              {1'b1, 10'h0, channel == 15 || channel == 5 ? 1'b1 : 1'b0, 10'(64 * channel + 63), 10'(64 * channel)});
  for (int entry = 0; entry < 33; entry += 4)
    write_reg(BROADCAST + P_SHAPE + 16'(entry), 32'(random_below(32769)));
  write_reg(BROADCAST + P_VIDEO, 32'(random_below(16)));
  write_reg(MASK_CONFIG, {19'h0, 5'(random_below(8)), 1'b0, 7'(60 + random_below(68))});
  wait_status_clear(FILL_BUSY, 100, "FILL_BUSY after the coefficient writes");
endtask

// every result of paths 1 to 3 against path 0
task automatic compare_paths(input string what);
  logic [31:0] first;
  logic [31:0] data;
  logic [31:0] count;
  logic [15:0] address;
  int bin;
  int segment;
  int differ;
  int nonzero;
  differ = 0;
  nonzero = 0;
  for (int item = 0; item < 32 + 24 + 1; item++) begin
    if (item < 32) begin
      address = P_POWER + 16'(item);
    end else if (item < 56) begin
      bin = item < 34 ? 512 * (item - 32) : random_below(1024);
      address = P_AVERAGE + 16'(2 * bin) + 16'(item % 2);
    end else begin
      address = 16'hFFFF;
    end
    for (int path = 0; path < 4; path++) begin
      if (address == 16'hFFFF)
        read_reg(ACLR_RESULT + 16'(path), data);
      else
        read_reg(path_reg(path, address), data);
      if (path == 0)
        first = data;
      else if (data !== first) begin
        differ++;
        if (differ <= 8)
          $display("  path %0d register 0x%03h reads %h, path 0 %h", path, address, data, first);
      end
      if (data !== 32'h0)
        nonzero++;
    end
  end
  read_reg(MEAS_COUNT, count);
  for (int i = 0; i < 4; i++) begin
    segment = random_below(16);
    for (int word = 0; word < 3; word++) begin
      for (int path = 0; path < 4; path++) begin
        address = LOG + 16'(256 * (count % 8)) + 16'(4 * (16 * path + segment)) + 16'(word);
        read_reg(address, data);
        if (path == 0)
          first = data;
        else if (data !== first) begin
          differ++;
          if (differ <= 8)
            $display("  path %0d log word %0d of segment %0d reads %h, path 0 %h", path, word, segment, data, first);
        end
      end
    end
  end
  if (differ > 0)
    fail($sformatf("%s: %0d results differ between paths", what, differ));
  if (nonzero < 100)
    fail($sformatf("%s: only %0d results are not zero", what, nonzero));
endtask

// clocks and samples running, no measurement
task automatic test_idle();
  real from_ns;
  real to_ns;
  logic [31:0] index_before;
  logic [31:0] data;

  bring_up();
  expect_reg(ID, 32'h4143_4C52, 32'hFFFF_FFFF, "ID");
  wait_cycles(64);
  from_ns = $realtime;
  done_forbidden = 1'b1;
  wait_cycles(4096);
  to_ns = $realtime;
  @(posedge clk);
  index_before = index;
  read_reg(SAMPLE_INDEX, data);
  @(posedge clk);
  if ($signed(data - index_before) < 0 || $signed(index - data) < 0)
    fail($sformatf("SAMPLE_INDEX %0d outside %0d to %0d", data, index_before, index));
  expect_reg(STATUS, 32'h0, STATUS_BITS, "idle STATUS");
  expect_reg(MEAS_COUNT, 32'h0, 32'hFFFF_FFFF, "idle MEAS_COUNT");
  done_forbidden = 1'b0;
  $display("FIGURE idle_from_ns %0d", int'(from_ns));
  $display("FIGURE idle_to_ns %0d", int'(to_ns));
endtask

// rectangular and shaped channels
task automatic test_channels();
  bring_up();
  load_case("rect");
  apply_setup();
  if ((setup_top_value(MASK_CONFIG, 32'h1) & 32'h7F) == 32'h1)
    write_reg(MASK_CONFIG, setup_top_value(MASK_CONFIG, 32'h1) & ~32'h7F);
  measure("rect");
  reset_all(reset_min);
  wait_stream();
  load_case("rrc");
  apply_setup();
  measure("rrc");

  // the same channels in other lanes, so every channel's edges are seen on both sides of bin 512
  impulse_layout(0);
  measure_synthetic("flat spectrum", 1'b1, 4, 2, 1'b1);
  impulse_layout(8);
  measure_synthetic("flat spectrum, channels moved", 1'b1, 4, 2, 1'b1);
  full_scale_setup();
  measure_synthetic("full scale", 1'b0, 4, 16, 1'b1);

  // each channel's own upper part, two channels at a time
  for (int pair = 0; pair < 8; pair++) begin
    upper_setup(pair);
    measure_synthetic($sformatf("channels %0d and %0d above 2^34", 2 * pair, 2 * pair + 1), 1'b0, 4, 12, 1'b0);
  end

  measure_held_digits();
endtask

// spectra that the bench predicts itself: with taps 1 to 4 at zero, an impulse on
// branch 0 gives the same value in every bin, and a level held over a frame on each
// lane gives bins 0 and 512 alone. The full-scale frames use every tap and lane
// with coefficients below -16384, transform outputs below -16384 in all four parts,
// odd powers and channel sums above 2^34.
logic [9:0] layout_start [16];
logic [9:0] layout_stop [16];
bit layout_shaped [16];
bit layout_enable [16];
logic [15:0] layout_shape [64];
logic [23:0] layout_limit [16];
int synthetic_taps [5];
int synthetic_level [16][4];
longint synthetic_power [0:15][2];
longint flat_power;

task automatic write_layout();
  for (int j = 0; j < 16; j++)
    write_reg(BROADCAST + P_CHANNEL + 16'(j), {layout_enable[j], 10'h0, layout_shaped[j], layout_stop[j], layout_start[j]});
  for (int j = 1; j < 16; j++)
    write_reg(ACLR_LIMIT + 16'(j), {8'h0, layout_limit[j]});
endtask

// fifteen channels of 60 bins or so in blocks of 64 bins offset by 32, so one block
// spans bin 512 and one wraps past bin 0; channel 15 takes the gaps and the block of
// the disabled channel 11
task automatic impulse_layout(input int shift);
  int block;
  int gap;
  for (int j = 0; j < 15; j++) begin
    block = (5 * j + 3 + shift) % 16;
    gap = 1 + j % 3;
    layout_start[j] = 10'(64 * block + 32 + gap);
    layout_stop[j] = 10'(64 * block + 95 - gap);
    layout_shaped[j] = j % 3 == 1;
    layout_enable[j] = j != 11;
    layout_limit[j] = j % 4 == 0 ? 24'd0 : j % 4 == 3 ? 24'(37 * j + shift) : 24'(j % 4);
  end
  layout_start[15] = 10'd0;
  layout_stop[15] = 10'd1023;
  layout_shaped[15] = 1'b0;
  layout_enable[15] = 1'b1;
  layout_limit[15] = 24'd1;
  for (int i = 0; i < 64; i++)
    layout_shape[i] = 16'(40000 - 517 * i);
  write_layout();
  if (shift == 0) begin
    for (int i = 0; i < 64; i++)
      write_reg(BROADCAST + P_SHAPE + 16'(i), {16'h0, layout_shape[i]});
    write_reg(BROADCAST + P_VIDEO, 32'd3);
    write_reg(COEF_FILL, 32'h0008_0000);
    write_reg(COEF_FILL, 32'h0000_8001);
    wait_status_clear(FILL_BUSY, 100, "FILL_BUSY after the impulse coefficients");
    synthetic_taps = '{-32767, 0, 0, 0, 0};
  end
endtask

// sixteen frames of levels on all four parts (I0, Q0, I1, Q1); taps ending in three
// ones, so the lowest booth digit of each is -1. One shaped channel over the band
// weighs bin 0 by SHAPE_0 and bin 512 by SHAPE_63, chosen so that one product of each
// lane ends at 2^15 - 1 below bit 15
task automatic full_scale_setup();
  int odd [2];
  synthetic_taps = '{-17001, -20009, -23001, -26009, -29001};
  synthetic_level = '{'{8191, 8191, -8192, -1555}, '{8191, 8191, 8191, 5071}, '{-8192, -8192, 8191, -997},
                      '{-8192, -8192, 8191, -6863}, '{8191, -8192, 8191, -8192}, '{8191, 7991, 2142, 8191},
                      '{-8192, 921, -6833, 1018}, '{8191, -7566, 8191, -8192}, '{8191, -8192, -6654, 8191},
                      '{-4620, -8192, -8192, 8191}, '{-2337, 8191, -8192, 8191}, '{3137, 8191, -8192, 5258},
                      '{-8192, 8191, -1741, 8191}, '{8191, 2505, -8192, -8192}, '{8191, 8191, 8191, 8191},
                      '{-8192, 8191, 8191, -8192}};
  for (int tap = 0; tap < 5; tap++)
    write_reg(COEF_FILL, {12'h0, 1'b0, 3'(tap), 16'(synthetic_taps[tap])});
  synthetic_frames(4, 16);
  for (int j = 0; j < 16; j++) begin
    layout_start[j] = 10'd0;
    layout_stop[j] = 10'd1023;
    layout_shaped[j] = 1'b1;
    layout_enable[j] = j == 0;
    layout_limit[j] = 24'(j);
  end
  for (int lane = 0; lane < 2; lane++) begin
    odd[lane] = 0;
    while (odd[lane] < 15 && synthetic_power[odd[lane]][lane] % 2 == 0)
      odd[lane]++;
    if (synthetic_power[odd[lane]][lane] % 2 == 0)
      fail($sformatf("full scale: no odd power in lane %0d for the carry weight", lane));
  end
  layout_shape[0] = 16'(32768 + carry_weight(synthetic_power[odd[0]][0]));
  layout_shape[63] = 16'(32768 + carry_weight(synthetic_power[odd[1]][1]));
  if ((synthetic_power[odd[0]][0] * layout_shape[0]) % 32768 != 32767 ||
      (synthetic_power[odd[1]][1] * layout_shape[63]) % 32768 != 32767)
    fail("full scale: the carry weights miss 2^15 - 1");
  write_layout();
  write_reg(BROADCAST + P_SHAPE, {16'h0, layout_shape[0]});
  write_reg(BROADCAST + P_SHAPE + 16'd63, {16'h0, layout_shape[63]});
  wait_status_clear(FILL_BUSY, 100, "FILL_BUSY after the full-scale coefficients");
endtask

// full-scale levels on both lanes, alike in even frames and opposite in odd ones, with
// tap 0 alone, so bins 0 and 512 take turns near 2^31; channel 2 * pair holds bin 0 and
// channel 2 * pair + 1 bin 512, both at the largest weight
task automatic upper_setup(input int pair);
  if (pair == 0) begin
    write_reg(COEF_FILL, 32'h0008_0000);
    write_reg(COEF_FILL, 32'h0000_8001);
    write_reg(BROADCAST + P_SHAPE, 32'h0000_FFFF);
    wait_status_clear(FILL_BUSY, 100, "FILL_BUSY after the tap 0 coefficients");
  end
  synthetic_taps = '{-32767, 0, 0, 0, 0};
  for (int level = 0; level < 16; level++)
    synthetic_level[level] = level % 2 == 0 ? '{8191, 8191, 8191, 8191} : '{8191, 8191, -8192, -8192};
  layout_shape[0] = 16'hFFFF;
  for (int j = 0; j < 16; j++) begin
    layout_start[j] = j % 2 == 0 ? 10'd0 : 10'd512;
    layout_stop[j] = layout_start[j];
    layout_shaped[j] = 1'b1;
    layout_enable[j] = j / 2 == pair;
    layout_limit[j] = 24'd0;
  end
  write_layout();
endtask

// weight below 2^15 whose product with the odd power p is 2^15 - 1 modulo 2^15
function automatic logic [14:0] carry_weight(input longint power);
  logic [14:0] inverse;
  inverse = 15'(power);
  for (int i = 0; i < 4; i++)
    inverse = 15'(inverse * (15'd2 - 15'(power) * inverse));
  return 15'(inverse * 15'h7FFF);
endfunction

function automatic int filter_output(input longint sum);
  longint shifted;
  shifted = sum >>> 13;
  return shifted > 32767 ? 32767 : shifted < -32768 ? -32768 : int'(shifted);
endfunction

// powers of bins 0 and 512 in each accumulated frame of the level frames
task automatic synthetic_frames(input int warmup, input int frames);
  int filtered [4];
  int bin_zero [2];
  int bin_half [2];
  longint sum;
  for (int frame = warmup; frame < warmup + frames; frame++) begin
    for (int part = 0; part < 4; part++) begin
      sum = 0;
      for (int tap = 0; tap < 5; tap++)
        sum += longint'(synthetic_taps[tap]) * longint'(synthetic_level[(frame - tap) % 16][part]);
      filtered[part] = filter_output(sum);
    end
    for (int part = 0; part < 2; part++) begin
      bin_zero[part] = (filtered[part] + filtered[part + 2]) >>> 1;
      bin_half[part] = (filtered[part] - filtered[part + 2]) >>> 1;
    end
    synthetic_power[frame - warmup][0] = longint'(bin_zero[0]) * bin_zero[0] + longint'(bin_zero[1]) * bin_zero[1];
    synthetic_power[frame - warmup][1] = longint'(bin_half[0]) * bin_half[0] + longint'(bin_half[1]) * bin_half[1];
  end
endtask

function automatic longint bin_power(input bit flat, input int frame, input int bin);
  if (flat)
    return flat_power;
  if (bin == 0)
    return synthetic_power[frame][0];
  if (bin == 512)
    return synthetic_power[frame][1];
  return 0;
endfunction

function automatic int bin_owner(input int bin);
  for (int j = 0; j < 16; j++)
    if (layout_enable[j] && ((bin - layout_start[j]) & 1023) <= ((layout_stop[j] - layout_start[j]) & 1023))
      return j;
  return -1;
endfunction

function automatic longint bin_weight(input int owner, input int bin);
  int distance;
  if (!layout_shaped[owner])
    return 32768;
  distance = ((bin - layout_start[owner]) & 1023) < ((layout_stop[owner] - bin) & 1023) ?
             ((bin - layout_start[owner]) & 1023) : ((layout_stop[owner] - bin) & 1023);
  return layout_shape[distance > 63 ? 63 : distance];
endfunction

task automatic measure_synthetic(input string what, input bit flat, input int warmup, input int frames, input bit bin_reads);
  logic [223:0] pair;
  logic [31:0] data;
  logic [31:0] video;
  longint sums [16];
  longint average;
  longint peak;
  longint power;
  logic [15:0] failing;
  int owner;
  int probe_bins [4];
  int value;
  int wrong;
  bit seen;

  // stimulus, the same on every path
  for (int sample = 0; sample < 512 * (warmup + frames); sample++) begin
    pair = '0;
    for (int part = 0; part < 4; part++) begin
      if (flat)
        value = sample % 512 == 0 && part < 2 ? (part == 0 ? 8191 : -8192) : 0;
      else
        value = synthetic_level[(sample / 512) % 16][part];
      pair[14 * part +: 14] = 14'(value);
    end
    stim[sample] = {4{pair[55:0]}};
  end
  stim_count = 512 * (warmup + frames);
  case_warmup = warmup;
  case_frames = frames;
  write_reg(WARMUP, 32'(warmup));
  write_reg(FRAMES, 32'(frames));
  read_reg(path_reg(0, P_VIDEO), video);

  // expected results
  if (flat) begin
    int part_value [2];
    part_value[0] = filter_output(longint'(synthetic_taps[0]) * 8191);
    part_value[1] = filter_output(longint'(synthetic_taps[0]) * -8192);
    for (int part = 0; part < 2; part++)
      repeat (10) part_value[part] = part_value[part] >>> 1;
    flat_power = longint'(part_value[0]) * part_value[0] + longint'(part_value[1]) * part_value[1];
  end else begin
    synthetic_frames(warmup, frames);
  end
  for (int j = 0; j < 16; j++)
    sums[j] = 0;
  for (int frame = 0; frame < frames; frame++)
    for (int bin = 0; bin < 1024; bin++) begin
      power = bin_power(flat, frame, bin);
      owner = bin_owner(bin);
      if (power != 0 && owner >= 0)
        sums[owner] += (power * bin_weight(owner, bin)) >>> 15;
    end
  failing = '0;
  for (int j = 1; j < 16; j++)
    failing[j] = layout_limit[j] != 0 && sums[j] * layout_limit[j] > sums[0];
  for (int j = 0; j < 16; j++)
    if (!flat && layout_enable[j] && sums[j] < 64'h4_0000_0000)
      fail($sformatf("%s: channel %0d sums to %0d, below 2^34", what, j, sums[j]));
  probe_bins[0] = 0;
  probe_bins[1] = 512;
  probe_bins[2] = flat ? random_below(512) : 1 + random_below(511);
  probe_bins[3] = flat ? 512 + random_below(512) : 513 + random_below(511);

  run_to_done(500 + random_below(512), seen);
  if (!seen)
    return;
  read_reg(STATUS, data);
  if (data[DONE] !== 1'b1 || data[RUNNING] !== 1'b0 || data[GAP] !== 1'b0 || data[MISALIGN] !== 1'b0)
    fail($sformatf("%s: STATUS %h at the end", what, data));

  wrong = 0;
  for (int path = 0; path < 4; path++) begin
    for (int j = 0; j < 16; j++)
      for (int half = 0; half < 2 && (bin_reads || layout_enable[j]); half++) begin
        read_reg(path_reg(path, P_POWER + 16'(2 * j + half)), data);
        if (data !== sums[j][32 * half +: 32]) begin
          wrong++;
          if (wrong <= 8)
            $display("  path %0d channel %0d %s reads %h, expected %h", path, j, half ? "high" : "low",
                     data, sums[j][32 * half +: 32]);
        end
      end
    for (int i = 0; i < 4 && bin_reads; i++) begin
      average = 0;
      peak = 0;
      for (int frame = 0; frame < frames; frame++) begin
        power = bin_power(flat, frame, probe_bins[i]);
        if (frame == 0)
          average = power;
        else
          average = average + ((power - average) >>> video[3:0]);
        if (frame == 0 || power > peak)
          peak = power;
      end
      read_reg(path_reg(path, P_AVERAGE + 16'(2 * probe_bins[i])), data);
      if (data !== average[31:0]) begin
        wrong++;
        if (wrong <= 8)
          $display("  path %0d AVERAGE_%0d reads %h, expected %h", path, probe_bins[i], data, average[31:0]);
      end
      read_reg(path_reg(path, P_AVERAGE + 16'(2 * probe_bins[i] + 1)), data);
      if (data !== peak[31:0]) begin
        wrong++;
        if (wrong <= 8)
          $display("  path %0d PEAK_%0d reads %h, expected %h", path, probe_bins[i], data, peak[31:0]);
      end
    end
    read_reg(ACLR_RESULT + 16'(path), data);
    if (data[15:1] !== failing[15:1]) begin
      wrong++;
      if (wrong <= 8)
        $display("  path %0d ACLR_RESULT reads %h, expected %h", path, data, {16'h0, failing});
    end
  end
  if (wrong > 0)
    fail($sformatf("%s: %0d results differ from the bench's own", what, wrong));
  else
    $display("%s: channel sums (C_0 %0d, C_15 %0d)%s and ACLR results %h match", what, sums[0], sums[15],
             bin_reads ? $sformatf(", bins %0d, %0d, %0d and %0d", probe_bins[0], probe_bins[1], probe_bins[2], probe_bins[3]) : "",
             failing);
  finish_measurement(what);
endtask

// The power stage's top radix-8 booth digit of a part is zero only from -16384 to 16383.
// A tone of parts near 17000 at output position 1 (bins 256 and 768) is followed at position
// 2 (bins 128 and 640) by a weak one of parts near -150, whose top digit is zero again. Even
// frames carry lane 0's tones and odd frames lane 1's, so all four parts see it. The paths
// take the same samples and must agree on every channel sum.
task automatic measure_held_digits();
  localparam real PI = 3.14159265358979;
  logic [55:0] pair;
  logic [31:0] data;
  logic [31:0] first [32];
  int big_bin;
  int weak_bin;
  int sample;
  int value;
  int wrong;
  int nonzero;
  real angle;
  real level [2];
  bit seen;

  write_reg(COEF_FILL, 32'h0008_0000);
  write_reg(COEF_FILL, 32'h0000_8001);
  for (int j = 0; j < 16; j++) begin
    layout_start[j] = 10'(64 * j);
    layout_stop[j] = 10'(64 * j + 63);
    layout_shaped[j] = 1'b0;
    layout_enable[j] = 1'b1;
    layout_limit[j] = 24'd0;
  end
  write_layout();
  wait_status_clear(FILL_BUSY, 100, "FILL_BUSY after the tone coefficients");

  // the filter takes -4 x, so each part is a quarter of the wanted transform output
  for (int frame = 0; frame < 8; frame++) begin
    big_bin = frame % 2 == 0 ? 256 : 768;
    weak_bin = frame % 2 == 0 ? 128 : 640;
    for (int index = 0; index < 512; index++) begin
      for (int lane = 0; lane < 2; lane++) begin
        sample = 2 * index + lane;
        angle = 2.0 * PI * real'(sample) / 1024.0;
        level[0] = 17000.0 * ($cos(angle * big_bin) - $sin(angle * big_bin))
                   - 150.0 * ($cos(angle * weak_bin) - $sin(angle * weak_bin));
        level[1] = 17000.0 * ($cos(angle * big_bin) + $sin(angle * big_bin))
                   - 150.0 * ($cos(angle * weak_bin) + $sin(angle * weak_bin));
        for (int part = 0; part < 2; part++) begin
          value = int'(-level[part] / 4.0);
          pair[28 * lane + 14 * part +: 14] = 14'(value > 8191 ? 8191 : value < -8192 ? -8192 : value);
        end
      end
      stim[512 * frame + index] = {4{pair}};
    end
  end
  stim_count = 4096;
  case_warmup = 4;
  case_frames = 4;
  write_reg(WARMUP, 32'd4);
  write_reg(FRAMES, 32'd4);

  run_to_done(500 + random_below(512), seen);
  if (!seen)
    return;
  read_reg(STATUS, data);
  if (data[DONE] !== 1'b1 || data[RUNNING] !== 1'b0 || data[GAP] !== 1'b0 || data[MISALIGN] !== 1'b0)
    fail($sformatf("held digits: STATUS %h at the end", data));

  wrong = 0;
  nonzero = 0;
  for (int path = 0; path < 4; path++)
    for (int item = 0; item < 32; item++) begin
      read_reg(path_reg(path, P_POWER + 16'(item)), data);
      if (path == 0) begin
        first[item] = data;
        if (data !== 32'h0)
          nonzero++;
      end else if (data !== first[item]) begin
        wrong++;
        if (wrong <= 8)
          $display("  path %0d POWER word %0d reads %h, path 0 %h", path, item, data, first[item]);
      end
    end
  if (wrong > 0)
    fail($sformatf("held digits: %0d channel sums differ between paths", wrong));
  else if (nonzero < 4)
    fail($sformatf("held digits: only %0d channel sum words of path 0 are not zero", nonzero));
  else
    $display("held digits: the channel sums of all paths match");
  finish_measurement("held digits");
endtask

// mask and ACLR alarms, interrupt enables
task automatic test_alarm();
  bit seen;
  int path;
  logic [3:0] remaining;

  bring_up();
  load_case("alarm");
  apply_setup();
  run_to_done(500 + random_below(512), seen);
  if (!seen)
    return;
  check_status(case_alarm, 1'b0, "alarm");
  check_results("alarm");
  if (case_alarm == 4'h0 || case_alarm == 4'hF)
    fail($sformatf("alarm case flags paths %h, not a mix", case_alarm));

  write_reg(IRQ_ENABLE, 32'h0000_0001);
  wait_cycles(16);
  if (irq_done !== 1'b1 || irq_alarm !== 4'h0)
    fail("IRQ_ENABLE does not mask the alarm interrupts");
  expect_reg(STATUS, {12'h0, case_alarm, 16'h0004}, 32'h000F_0004, "alarm kept under mask");
  alarm_alone = 1'b1;
  done_held = 1'b0;
  write_reg(IRQ_ENABLE, 32'h0000_001E);
  wait_cycles(16);
  if (irq_done !== 1'b0 || irq_alarm !== case_alarm)
    fail("IRQ_ENABLE does not mask the done interrupt");
  write_reg(IRQ_ENABLE, 32'h0000_001F);
  wait_cycles(16);
  done_held = 1'b1;
  alarm_alone = 1'b0;
  path = 0;
  while (!case_alarm[path] && path < 3)
    path++;
  write_reg(STATUS, 32'h1 << (16 + path));
  wait_cycles(16);
  remaining = case_alarm & ~(4'h1 << path);
  if (irq_done !== 1'b1 || irq_alarm !== remaining)
    fail($sformatf("clearing the alarm of path %0d leaves irq_alarm %h", path, irq_alarm));
  finish_measurement("alarm");
endtask

// a register transfer with a reset pulse in it, offset ctrl_clk cycles after
// reg_req rises (which: 0 rst_n, 1 ctrl_rst_n, 2 both)
logic [31:0] frames_now = 32'd16;
int reset_state = 0;
int sweep_done_before = 0;
int sweep_served_after = 0;
int sweep_cut = 0;

task automatic reset_in_transfer(input int which, input bit write, input bit hold, input int offset);
  logic [31:0] value;
  logic [31:0] result;
  logic [31:0] readback;
  bit acked;
  bit served_after;
  bit high_at_reset;
  bit core;
  int steps;
  string what;

  core = which != 1;
  what = $sformatf("%s %s, %s, reset after %0d cycles", which == 0 ? "rst_n" : which == 1 ? "ctrl_rst_n" : "both resets",
                   write ? "write" : "read", hold ? "request held" : "request cut", offset);
  value = {16'h0, frames_now[15:0] ^ (16'(random32()) | 16'h0001)};
  acked = 1'b0;
  served_after = 1'b0;
  high_at_reset = 1'b0;
  result = 32'h0;
  reset_state = 0;
  @(negedge ctrl_clk);
  port.raise(write, FRAMES, value);
  fork
    begin
      repeat (offset) @(negedge ctrl_clk);
      #(0.2 + real'(random_below(7600)) / 1000.0);
      if (which != 1)
        rst_n = 1'b0;
      if (which != 0)
        ctrl_rst_n = 1'b0;
      reset_state = 1;
      #(reset_min + real'(random_below(500)) / 1000.0);
      rst_n = 1'b1;
      ctrl_rst_n = 1'b1;
      reset_state = 2;
    end
  join_none

  steps = 0;
  forever begin
    @(negedge ctrl_clk);
    steps++;
    if (steps > 600) begin
      fail({what, ": transfer did not finish"});
      port.drop();
      wait (reset_state == 2);
      break;
    end
    if (port.req) begin
      if (reset_state == 1 && !high_at_reset && !acked)
        high_at_reset = 1'b1;
      if (reset_state == 1 && !hold) begin
        if (port.ack === 1'b1) begin
          acked = 1'b1;
          result = port.rdata;
        end
        port.drop();
      end else if (reset_state == 1) begin
        // held through the reset: acknowledges now are the reset's business
      end else if (port.ack === 1'b1) begin
        if (reset_state == 2 && high_at_reset)
          served_after = 1'b1;
        else
          acked = 1'b1;
        result = port.rdata;
        port.drop();
      end
    end else if (reset_state == 2 && port.ack === 1'b0) begin
      break;
    end
  end
  if (core)
    core_reset_done();

  // first access after the resets end, or after a pause in which a cut
  // request must not be acknowledged
  if (!hold && offset % 2 == 1) begin
    wait_ctrl(12);
    @(negedge ctrl_clk);
  end
  port.raise(1'b0, FRAMES, 32'h0);
  port.finish(readback);

  if (write) begin
    if (served_after || (!core && acked)) begin
      if (readback !== value)
        fail($sformatf("%s: FRAMES %h, the write of %h is lost", what, readback, value));
    end else if (core) begin
      if (readback !== 32'd16)
        fail($sformatf("%s: FRAMES %h, expected its reset value", what, readback));
    end else if (readback !== value && readback !== frames_now) begin
      fail($sformatf("%s: FRAMES %h, neither %h nor %h", what, readback, frames_now, value));
    end
  end else begin
    if (served_after && result !== (core ? 32'd16 : frames_now))
      fail($sformatf("%s: held read returns %h", what, result));
    if (!served_after && acked && !high_at_reset && result !== frames_now)
      fail($sformatf("%s: read returns %h, expected %h", what, result, frames_now));
    if (readback !== (core ? 32'd16 : frames_now))
      fail($sformatf("%s: FRAMES %h after the reset", what, readback));
  end
  if (write && hold && high_at_reset && !served_after)
    fail({what, ": held request not served after the reset"});
  if (served_after)
    sweep_served_after++;
  else if (high_at_reset && !hold)
    sweep_cut++;
  else
    sweep_done_before++;
  frames_now = readback;
endtask

task automatic register_access_checks();
  logic [31:0] data;
  // field widths
  write_reg(FRAMES, 32'hFFFF_FFFF);
  expect_reg(FRAMES, 32'h0000_FFFF, 32'hFFFF_FFFF, "FRAMES width");
  write_reg(WARMUP, 32'hFFFF_FFFF);
  expect_reg(WARMUP, 32'h0000_00FF, 32'hFFFF_FFFF, "WARMUP width");
  write_reg(START_AT, 32'hA5C3_0F96);
  expect_reg(START_AT, 32'hA5C3_0F96, 32'hFFFF_FFFF, "START_AT");
  write_reg(MASK_CONFIG, 32'hFFFF_FFFF);
  expect_reg(MASK_CONFIG, 32'h0000_1F7F, 32'hFFFF_FFFF, "MASK_CONFIG width");
  write_reg(ACLR_LIMIT + 16'd7, 32'hFFFF_FFFF);
  expect_reg(ACLR_LIMIT + 16'd7, 32'h00FF_FFFF, 32'hFFFF_FFFF, "ACLR_LIMIT_7 width");
  write_reg(MASK_FILL_LIMIT, 32'h8765_4321);
  expect_reg(MASK_FILL_LIMIT, 32'h8765_4321, 32'hFFFF_FFFF, "MASK_FILL_LIMIT");
  write_reg(IRQ_ENABLE, 32'hFFFF_FFE0);
  expect_reg(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE width");
  write_reg(IRQ_ENABLE, 32'h0000_001F);
  // read-only and unlisted addresses
  write_reg(ID, 32'h0);
  expect_reg(ID, 32'h4143_4C52, 32'hFFFF_FFFF, "ID after a write");
  write_reg(MEAS_COUNT, 32'h1234);
  expect_reg(MEAS_COUNT, 32'h0, 32'hFFFF_FFFF, "MEAS_COUNT after a write");
  write_reg(16'h0031, 32'hFFFF_FFFF);
  expect_reg(16'h0031, 32'h0, 32'hFFFF_FFFF, "unlisted address after a write");
  write_reg(ACLR_LIMIT, 32'h0000_FFFF);
  expect_reg(ACLR_LIMIT, 32'h0, 32'hFFFF_FFFF, "ACLR_LIMIT_0, which is not listed");
  expect_reg(COEF + 16'd5120, 32'h0, 32'hFFFF_FFFF, "address past COEF_5119");
  expect_reg(MASK_LIMIT + 16'd1024, 32'h0, 32'hFFFF_FFFF, "address past MASK_SEG_511");
  expect_reg(LOG + 16'h0800, 32'h0, 32'hFFFF_FFFF, "address past LOG_511_3");
  expect_reg(path_reg(2, 16'h200), 32'h0, 32'hFFFF_FFFF, "unlisted partition address");
  // partitions, one by one and through the broadcast window
  write_reg(path_reg(1, P_SHAPE + 16'd9), 32'hFFFF_FFFF);
  expect_reg(path_reg(1, P_SHAPE + 16'd9), 32'h0000_FFFF, 32'hFFFF_FFFF, "path 1 SHAPE_9 width");
  write_reg(path_reg(3, P_CHANNEL + 16'd5), 32'hFFFF_FFFF);
  expect_reg(path_reg(3, P_CHANNEL + 16'd5), 32'h801F_FFFF, 32'hFFFF_FFFF, "path 3 CHANNEL_5 width");
  expect_reg(path_reg(2, P_CHANNEL + 16'd5), 32'h0, 32'hFFFF_FFFF, "path 2 CHANNEL_5 untouched");
  write_reg(BROADCAST + P_VIDEO, 32'hFFFF_FFF5);
  for (int path = 0; path < 4; path++)
    expect_reg(path_reg(path, P_VIDEO), 32'h5, 32'hFFFF_FFFF, $sformatf("path %0d VIDEO after broadcast", path));
  write_reg(path_reg(2, P_VIDEO), 32'h9);
  expect_reg(path_reg(2, P_VIDEO), 32'h9, 32'hFFFF_FFFF, "path 2 VIDEO");
  expect_reg(path_reg(1, P_VIDEO), 32'h5, 32'hFFFF_FFFF, "path 1 VIDEO after a write to path 2");
  // coefficient and mask memories, read back after a write
  write_reg(COEF + 16'd4097, 32'h0000_8001);
  write_reg(COEF + 16'd4096, 32'h0000_7FFE);
  expect_reg(COEF + 16'd4097, 32'h0000_8001, 32'h0000_FFFF, "COEF_4097");
  expect_reg(COEF + 16'd4096, 32'h0000_7FFE, 32'h0000_FFFF, "COEF_4096");
  write_reg(MASK_LIMIT + 16'd1022, 32'hC001_D00D);
  write_reg(MASK_LIMIT + 16'd1023, 32'h0000_001B);
  expect_reg(MASK_LIMIT + 16'd1022, 32'hC001_D00D, 32'hFFFF_FFFF, "MASK_LIMIT_511");
  expect_reg(MASK_LIMIT + 16'd1023, 32'h0000_001B, 32'h0000_001F, "MASK_SEG_511");
  read_reg(STATUS, data);
  if (data[REFUSED] !== 1'b0)
    fail("REFUSED set by idle accesses");
endtask

// both resets alone, in each ctrl_clk cycle of a transfer
task automatic test_reset_transfer();
  int length;
  int steps;
  bit timed_out;

  bring_up();
  check_reset_values();
  register_access_checks();
  pulse_reset(1'b1, 1'b0, reset_min);
  core_reset_done();
  frames_now = 32'd16;

  // length of one transfer in ctrl_clk cycles, ack low included
  @(negedge ctrl_clk);
  port.raise(1'b0, ID, 32'h0);
  length = 0;
  while (port.ack !== 1'b1 && length < 100) begin
    @(negedge ctrl_clk);
    length++;
  end
  port.drop();
  while (port.ack !== 1'b0 && length < 100) begin
    @(negedge ctrl_clk);
    length++;
  end
  $display("a read takes %0d ctrl_clk cycles", length);

  for (int which = 0; which < 2; which++)
    for (int write = 1; write >= 0; write--)
      for (int hold = 0; hold < 2; hold++)
        for (int offset = 0; offset <= length + 1; offset++)
          reset_in_transfer(which, write[0], hold[0], offset);
  $display("resets in transfers: %0d served after the reset, %0d cut, %0d done before it",
           sweep_served_after, sweep_cut, sweep_done_before);
  pulse_reset(1'b1, 1'b0, reset_min);
  core_reset_done();
  check_reset_values();
endtask

// resets while samples stream and a measurement runs
task automatic test_reset_traffic();
  bit seen;
  bit checking_seen;
  logic [31:0] data;
  int limit;

  bring_up();
  load_case("short");
  apply_setup();

  // ctrl_rst_n in the run and in the check: the measurement goes on
  schedule_start(500 + random_below(512), 1'b1);
  wait_index(origin + 32'(stim_count / 2) + 32'(random_below(256)));
  pulse_reset(1'b0, 1'b1, reset_min + 1.0);
  checking_seen = 1'b0;
  for (int poll = 0; poll < 200 && !checking_seen; poll++) begin
    read_reg(STATUS, data);
    if (data[CHECKING] === 1'b1)
      checking_seen = 1'b1;
    if (data[DONE] === 1'b1)
      break;
  end
  if (!checking_seen)
    fail("STATUS.CHECKING never seen");
  pulse_reset(1'b0, 1'b1, reset_min);
  wait_done(40000, seen);
  if (seen) begin
    check_status(case_alarm, 1'b0, "ctrl_rst_n in run and check");
    check_results("ctrl_rst_n in run and check");
  end
  finish_measurement("ctrl_rst_n in run and check");

  // rst_n in the run: no irq_done, every register back to reset
  schedule_start(500 + random_below(512), 1'b1);
  wait_index(origin + 32'(512 + random_below(stim_count)));
  done_forbidden = 1'b1;
  pulse_reset(1'b1, 1'b0, reset_min + 0.5);
  core_reset_done();
  wait_cycles(stim_count + 6000);
  done_forbidden = 1'b0;
  check_reset_values();

  wait_stream();
  apply_setup();
  measure("after rst_n in a run");
endtask

// both resets at the minimum length, from random flip-flop and memory contents
task automatic test_reset_both();
  wait (options_ready);
  port.checking = 1'b1;
  #(reset_min);
  rst_n = 1'b1;
  ctrl_rst_n = 1'b1;
  core_reset_done();

  // first access right after the reset
  @(negedge ctrl_clk);
  port.raise(1'b0, ID, 32'h0);
  begin
    logic [31:0] data;
    port.finish(data);
    if (data !== 32'h4143_4C52)
      fail($sformatf("first read after the reset returns %h", data));
  end
  check_reset_values();
  wait_stream();
  irq_checks = 1'b1;

  // memory test of both levels at once, on memories and fail flags that start random
  write_reg(CONTROL, BIST_START);
  write_reg(BROADCAST + P_CONTROL, 32'h1);
  wait_status_clear(BIST_BUSY, 200, "BIST_BUSY from a random start");
  expect_reg(STATUS, 32'h80, 32'h0000_01C0, "BIST from a random start");
  expect_reg(BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "top BIST_RESULT from a random start");
  for (int path = 0; path < 4; path++)
    expect_reg(path_reg(path, P_BIST_RESULT), 32'h0, 32'hFFFF_FFFF,
               $sformatf("path %0d BIST_RESULT from a random start", path));
  clear_status();

  // both again in a write, then a full measurement
  frames_now = 32'd16;
  reset_in_transfer(2, 1'b1, bit'(random_below(2)), random_below(8));
  reset_in_transfer(2, 1'b0, 1'b1, random_below(8));
  wait_stream();
  load_case("short");
  apply_setup();
  measure("after a random start");
endtask

// origins apart by other than whole frames, clamped FRAMES and WARMUP, restarted index
task automatic test_gaps();
  logic [31:0] last;
  logic [31:0] next;
  bit seen;

  bring_up();
  load_case("short");
  apply_setup();
  measure("first origin");

  last = origin;
  if (case_frames == 1)
    write_reg(FRAMES, 32'h0);
  if (case_warmup == 4)
    write_reg(WARMUP, 32'h2);
  @(posedge clk);
  next = index + 32'd500;
  next = next + ((32'd173 - ((next - last) % 32'd512)) % 32'd512);
  schedule_at(next, 1'b1);
  wait_done(stim_count + 40000, seen);
  if (seen) begin
    check_status(case_alarm, 1'b0, "origin 173 samples off");
    check_results("origin 173 samples off");
  end
  finish_measurement("origin 173 samples off");

  gap_cycles = 3;
  wait_cycles(8);
  wait_stream();
  schedule_start(300 + random_below(1000), 1'b1);
  wait_done(stim_count + 40000, seen);
  if (seen) begin
    check_status(case_alarm, 1'b0, "after a ddc_valid gap");
    check_results("after a ddc_valid gap");
  end
  finish_measurement("after a ddc_valid gap");
endtask

// aborts by a ddc_valid gap and by CONTROL.ABORT, then a clean measurement
task automatic test_abort();
  logic [31:0] count;
  logic [31:0] data;
  logic [31:0] log_before [0:15];
  logic [31:0] start_index;
  logic [15:0] address;
  int offsets [0:7];
  bit seen;

  bring_up();
  load_case("short");
  apply_setup();

  // ddc_valid low in frame 3
  read_reg(MEAS_COUNT, count);
  for (int i = 0; i < 16; i++) begin
    address = LOG + 16'(256 * ((count + 1) % 8)) + 16'(64 * (i / 4)) + 16'(i % 4);
    read_reg(address, log_before[i]);
  end
  schedule_start(500 + random_below(512), 1'b1);
  wait_index(origin + 32'd1700);
  done_not_before = 0;
  gap_cycles = 1;
  wait_done(stim_count + 30000, seen);
  if (seen)
    check_status(4'h0, 1'b1, "ddc_valid gap");
  for (int i = 0; i < 16; i++) begin
    address = LOG + 16'(256 * ((count + 1) % 8)) + 16'(64 * (i / 4)) + 16'(i % 4);
    read_reg(address, data);
    if (data !== log_before[i])
      fail($sformatf("ddc_valid gap: log 0x%04h changed from %h to %h", address, log_before[i], data));
  end
  expect_reg(MEAS_COUNT, count + 1, 32'hFFFF_FFFF, "MEAS_COUNT after an abort");
  finish_measurement("ddc_valid gap");
  wait_stream();

  // CONTROL.ABORT while waiting for the origin and at several phases of the run
  offsets[0] = -300;
  offsets[1] = 40 + random_below(200);
  offsets[2] = 512 + 300 + random_below(200);
  offsets[3] = 512 * case_warmup + random_below(64);
  offsets[4] = stim_count - 1 - random_below(64);
  offsets[5] = 512 * case_warmup + 256 + random_below(64);
  offsets[6] = 1023 - random_below(16);
  offsets[7] = 1024 + 128 + random_below(64);
  for (int i = 0; i < 8; i++) begin
    schedule_start(500 + random_below(512), 1'b1);
    wait_index(origin + 32'(offsets[i]) - 32'd40);
    done_not_before = 0;
    write_reg(CONTROL, ABORT);
    wait_done(40000, seen);
    if (seen)
      check_status(4'h0, 1'b0, $sformatf("ABORT near sample %0d of the run", offsets[i]));
    finish_measurement("ABORT");
  end

  // immediate start, aborted: its origin lies ahead of the START
  @(posedge clk);
  start_index = index;
  done_not_before = 0;
  write_reg(CONTROL, START);
  meas_count++;
  read_reg(ORIGIN, data);
  if ($signed(data - start_index) < 0 || $signed(data - start_index) > 100000)
    fail($sformatf("immediate start: ORIGIN %0d, START written at index %0d", data, start_index));
  expect_reg(STATUS, 32'h1, 32'h1, "immediate start running");
  write_reg(CONTROL, ABORT);
  wait_done(40000, seen);
  if (seen)
    check_status(4'h0, 1'b0, "immediate start aborted");
  write_reg(CONTROL, ABORT);
  expect_reg(STATUS, 32'h4, 32'h0000_002F, "ABORT with nothing running");
  finish_measurement("immediate start");

  // immediate start while ddc_valid is low
  gap_cycles = 400;
  wait_cycles(4);
  done_not_before = 0;
  write_reg(CONTROL, START);
  meas_count++;
  read_reg(ORIGIN, data);
  if (data > 32'd1000)
    fail($sformatf("immediate start in a gap: ORIGIN %0d", data));
  write_reg(CONTROL, ABORT);
  wait_done(40000, seen);
  if (seen)
    check_status(4'h0, 1'b0, "immediate start in a gap");
  finish_measurement("immediate start in a gap");
  wait_stream();

  measure("after aborts");
endtask

// busy answers during a run and during BIST, results after irq_done
task automatic test_readout();
  logic [31:0] coef;
  logic [31:0] mask_limit;
  logic [31:0] channel;
  logic [31:0] data;
  logic [31:0] index_before;
  logic [15:0] coef_address;
  logic [15:0] mask_address;
  logic [31:0] count;
  logic [31:0] status;
  int start_cycle;
  int polls;
  bit busy_seen;
  int channel_number;
  bit seen;

  bring_up();
  load_case("short");
  apply_setup();
  coef_address = COEF + 16'(random_below(5120));
  mask_address = MASK_LIMIT + 16'(2 * random_below(512));
  channel_number = random_below(16);
  read_reg(coef_address, coef);
  read_reg(mask_address, mask_limit);
  read_reg(path_reg(1, P_CHANNEL + 16'(channel_number)), channel);

  schedule_start(500 + random_below(512), 1'b1);
  wait_index(origin + 32'd64);
  expect_reg(STATUS, 32'h1, 32'h0000_0043, "STATUS in a run");
  expect_reg(path_reg(0, P_STATUS), 32'h1, 32'h1, "path 0 BUSY in a run");
  expect_reg(path_reg(2, P_AVERAGE + 16'd2 * 16'd700), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "AVERAGE in a run");
  expect_reg(path_reg(3, P_AVERAGE + 16'd1), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "PEAK in a run");
  expect_reg(path_reg(2, P_STATUS), 32'h8, 32'h8, "path 2 REFUSED after a bin read");
  expect_reg(path_reg(1, P_STATUS), 32'h0, 32'h8, "path 1 REFUSED untouched");
  expect_reg(coef_address, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "COEF in a run");
  expect_reg(STATUS, 32'h20, 32'h20, "REFUSED after a COEF read");
  write_reg(STATUS, 32'h20);
  expect_reg(STATUS, 32'h0, 32'h20, "REFUSED cleared");
  write_reg(coef_address, ~coef);
  write_reg(mask_address, ~mask_limit);
  write_reg(COEF_FILL, 32'h0008_1234);
  expect_reg(LOG + 16'd5, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "LOG in a run");
  expect_reg(mask_address + 16'd1, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "MASK_SEG in a run");
  write_reg(MASK_FILL, 32'h0000_0011);
  write_reg(path_reg(1, P_CHANNEL + 16'(channel_number)), ~channel);
  write_reg(BROADCAST + P_SHAPE + 16'd7, 32'h1111);
  write_reg(CONTROL, BIST_START);
  write_reg(BROADCAST + P_CONTROL, 32'h1);
  write_reg(CONTROL, START | SCHEDULED);
  @(posedge clk);
  index_before = index;
  read_reg(SAMPLE_INDEX, data);
  @(posedge clk);
  if ($signed(data - index_before) < 0 || $signed(index - data) < 0)
    fail($sformatf("SAMPLE_INDEX %0d outside %0d to %0d", data, index_before, index));
  write_reg(FRAMES, 32'd9);
  expect_reg(FRAMES, 32'd9, 32'hFFFF_FFFF, "FRAMES written in a run");
  expect_reg(STATUS, 32'h20, 32'h0000_0060, "STATUS after refused requests");
  for (int path = 0; path < 4; path++)
    expect_reg(path_reg(path, P_STATUS), 32'h8, 32'h38, $sformatf("path %0d after refused requests", path));
  write_reg(path_reg(1, P_VIDEO), 32'h3);

  wait_done(stim_count + 40000, seen);
  if (seen) begin
    check_status(case_alarm, 1'b0, "refused requests in a run");
    check_results("refused requests in a run");
  end
  expect_reg(coef_address, coef, 32'hFFFF_FFFF, "COEF after a refused write");
  expect_reg(mask_address, mask_limit, 32'hFFFF_FFFF, "MASK_LIMIT after a refused write");
  expect_reg(path_reg(1, P_CHANNEL + 16'(channel_number)), channel, 32'hFFFF_FFFF, "CHANNEL after a refused write");
  expect_reg(path_reg(2, P_SHAPE + 16'd7), setup_value(2, P_SHAPE + 16'd7, 32'h0), 32'hFFFF_FFFF,
             "SHAPE_7 after a refused broadcast write");
  expect_reg(MEAS_COUNT, 32'(meas_count), 32'hFFFF_FFFF, "MEAS_COUNT after a refused START");
  finish_measurement("refused requests in a run");
  for (int path = 0; path < 4; path++)
    expect_reg(path_reg(path, P_STATUS), 32'h0, 32'h3C, $sformatf("path %0d STATUS cleared", path));

  // accesses that wait for a fill
  write_reg(COEF_FILL, 32'h0002_1357);
  expect_reg(STATUS, 32'h200, 32'h220, "FILL_BUSY in a coefficient fill");
  expect_reg(COEF + 16'd2048 + 16'd77, 32'h1357, 32'hFFFF, "COEF read behind a fill");
  write_reg(MASK_FILL_LIMIT, 32'h0BAD_F00D);
  write_reg(MASK_FILL, 32'h0000_0013);
  expect_reg(MASK_LIMIT + 16'd200, 32'h0BAD_F00D, 32'hFFFF_FFFF, "MASK_LIMIT read behind a fill");
  expect_reg(MASK_LIMIT + 16'd201, 32'h13, 32'h1F, "MASK_SEG read behind a fill");
  write_reg(COEF_FILL, 32'h000F_0002);
  expect_reg(COEF + 16'd5119, 32'h0002, 32'hFFFF, "COEF after a fill of every tap");

  // a START behind a fill is served once the fill has ended: never RUNNING and FILL_BUSY at once
  read_reg(MEAS_COUNT, count);
  write_reg(COEF_FILL, 32'h0001_0777);
  done_not_before = 0;
  start_cycle = cycle;
  write_reg(CONTROL, START);
  meas_count++;
  polls = 0;
  busy_seen = 1'b0;
  do begin
    read_reg(STATUS, status);
    polls++;
    if (status[FILL_BUSY] === 1'b1)
      busy_seen = 1'b1;
    if (status[FILL_BUSY] === 1'b1 && status[RUNNING] === 1'b1)
      fail("START served while a fill was running");
  end while (status[FILL_BUSY] === 1'b1 && polls < 100);
  $display("START behind a fill: written in %0d cycles, fill %0s at the first STATUS read",
           cycle - start_cycle, busy_seen ? "still running" : "over");
  expect_reg(MEAS_COUNT, count + 1, 32'hFFFF_FFFF, "MEAS_COUNT after a START behind a fill");
  write_reg(CONTROL, ABORT);
  wait_done(40000, seen);
  expect_reg(STATUS, 32'h4, 32'h0000_023F, "START behind a fill, aborted");
  expect_reg(COEF + 16'd1029, 32'h0777, 32'hFFFF, "COEF after a fill of tap 1");
  finish_measurement("START behind a fill");

  // START, COEF read and a second BIST_START while the top BIST runs
  write_reg(CONTROL, BIST_START);
  write_reg(CONTROL, START);
  expect_reg(COEF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "COEF in BIST");
  write_reg(CONTROL, BIST_START);
  expect_reg(STATUS, 32'h60, 32'h0000_0065, "STATUS in BIST after refused requests");
  expect_reg(MEAS_COUNT, 32'(meas_count), 32'hFFFF_FFFF, "MEAS_COUNT after a START in BIST");
  wait_status_clear(BIST_BUSY, 200, "BIST_BUSY");
  expect_reg(STATUS, 32'h80, 32'h0000_0187, "STATUS after the top BIST");
  if (irq_done !== 1'b0)
    fail("irq_done after a refused START");
endtask

// from the request of a memory test to the end of the read that saw it done
task automatic check_march_cycles(input string what, input int cycles);
  if (cycles < 10 * 256)
    fail($sformatf("%s took %0d cycles or less, below the %0d of March C-", what, cycles, 10 * 256));
  else
    $display("%s: done within %0d cycles", what, cycles);
endtask

// memory test of all 60 macros, then a measurement on the rewritten memories
task automatic test_bist();
  logic [31:0] data;
  int start_cycle;

  bring_up();
  start_cycle = cycle;
  write_reg(CONTROL, BIST_START);
  expect_reg(STATUS, 32'h40, 32'h40, "BIST_BUSY in the top BIST");
  wait_status_clear(BIST_BUSY, 200, "BIST_BUSY in the top BIST");
  check_march_cycles("top memory test", cycle - start_cycle);
  expect_reg(STATUS, 32'h80, 32'h0000_01C0, "top BIST result");
  expect_reg(BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "top BIST_RESULT");
  write_reg(STATUS, 32'h80);
  expect_reg(STATUS, 32'h0, 32'h0000_01C0, "BIST_DONE cleared");

  write_reg(BROADCAST + P_CONTROL, 32'h1);
  expect_reg(STATUS, 32'h40, 32'h40, "BIST_BUSY in the partition BIST");
  expect_reg(path_reg(3, P_STATUS), 32'h1, 32'h1, "path 3 BUSY in its BIST");
  expect_reg(path_reg(1, P_AVERAGE + 16'd3), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "PEAK in the partition BIST");
  write_reg(path_reg(0, P_CONTROL), 32'h1);
  wait_status_clear(BIST_BUSY, 200, "BIST_BUSY in the partition BIST");
  expect_reg(STATUS, 32'h80, 32'h0000_01C0, "partition BIST result at the top");
  for (int path = 0; path < 4; path++) begin
    expect_reg(path_reg(path, P_STATUS), path == 0 || path == 1 ? 32'h18 : 32'h10, 32'h3F,
               $sformatf("path %0d BIST status", path));
    expect_reg(path_reg(path, P_BIST_RESULT), 32'h0, 32'hFFFF_FFFF, $sformatf("path %0d BIST_RESULT", path));
  end
  clear_status();
  expect_reg(STATUS, 32'h0, STATUS_BITS, "STATUS cleared after BIST");

  // March C- makes ten accesses to each of the 256 words of the largest macros, and a
  // single-port macro takes one access a cycle, so no memory test ends sooner
  for (int path = 0; path < 4; path++) begin
    start_cycle = cycle;
    write_reg(path_reg(path, P_CONTROL), 32'h1);
    do
      read_reg(path_reg(path, P_STATUS), data);
    while (data[P_BIST_DONE] !== 1'b1 && cycle - start_cycle < 20000);
    check_march_cycles($sformatf("path %0d memory test", path), cycle - start_cycle);
    expect_reg(path_reg(path, P_STATUS), 32'h10, 32'h3F, $sformatf("path %0d status after its own memory test", path));
  end
  clear_status();

  wait_stream();
  load_case("short");
  apply_setup();
  measure("after BIST");
endtask
