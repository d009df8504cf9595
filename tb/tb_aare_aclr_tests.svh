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

// ends a measurement that a test did not mean to leave running
task automatic stop_run(input string what);
  bit seen;
  write_reg(CONTROL, ABORT);
  wait_done(40000, seen);
  finish_measurement(what);
endtask

// START combined with ABORT or BIST_START in one CONTROL write
task automatic test_port_rules();
  logic [31:0] count;
  logic [31:0] data;
  bit running_seen;
  bit seen;
  int start_cycle;

  bring_up();
  clear_status();

  // nothing running: ABORT is ignored and START refused
  read_reg(MEAS_COUNT, count);
  write_reg(CONTROL, START | ABORT);
  running_seen = 1'b0;
  for (int poll = 0; poll < 6; poll++) begin
    read_reg(STATUS, data);
    if (data[RUNNING] !== 1'b0 || data[CHECKING] !== 1'b0)
      running_seen = 1'b1;
  end
  if (running_seen)
    fail("CONTROL 0x5 with nothing running: RUNNING seen, where START with ABORT must start nothing");
  if (data[REFUSED] !== 1'b1)
    fail($sformatf("CONTROL 0x5 with nothing running: STATUS %h without REFUSED, where START with ABORT is refused", data));
  if (data[DONE] !== 1'b0 && !running_seen)
    fail($sformatf("CONTROL 0x5 with nothing running: STATUS %h with DONE, where ABORT with nothing running is ignored", data));
  read_reg(MEAS_COUNT, data);
  if (data !== count)
    fail($sformatf("CONTROL 0x5 with nothing running: MEAS_COUNT %0d, was %0d, where START with ABORT starts nothing", data, count));
  if (running_seen)
    stop_run("CONTROL 0x5 with nothing running");
  clear_status();

  // nothing running, BIST_START as well: the top's memory test starts alone
  read_reg(MEAS_COUNT, count);
  start_cycle = cycle;
  write_reg(CONTROL, START | ABORT | BIST_START);
  read_reg(STATUS, data);
  running_seen = data[RUNNING] === 1'b1 || data[CHECKING] === 1'b1;
  if (running_seen)
    fail($sformatf("CONTROL 0xD with nothing running: STATUS %h with RUNNING, where START with ABORT must start nothing", data));
  if (data[REFUSED] !== 1'b1)
    fail($sformatf("CONTROL 0xD with nothing running: STATUS %h without REFUSED, where START with ABORT is refused", data));
  if (data[BIST_BUSY] !== 1'b1) begin
    fail($sformatf("CONTROL 0xD with nothing running: STATUS %h without BIST_BUSY, where the top's memory test starts as for BIST_START alone", data));
  end else begin
    wait_status_clear(BIST_BUSY, 200, "BIST_BUSY after CONTROL 0xD");
    check_march_cycles("memory test from CONTROL 0xD", cycle - start_cycle);
    expect_reg(STATUS, 32'h80, 32'h0000_01C7, "CONTROL 0xD: STATUS after its memory test");
    expect_reg(BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "CONTROL 0xD: top BIST_RESULT");
    for (int path = 0; path < 4; path++)
      expect_reg(path_reg(path, P_STATUS), 32'h0, 32'h10,
                 $sformatf("CONTROL 0xD: path %0d BIST_DONE, where only the top's memory test runs", path));
  end
  read_reg(MEAS_COUNT, data);
  if (data !== count)
    fail($sformatf("CONTROL 0xD with nothing running: MEAS_COUNT %0d, was %0d, where START with ABORT starts nothing", data, count));
  if (running_seen)
    stop_run("CONTROL 0xD with nothing running");
  clear_status();

  // in a measurement the same write is an abort
  read_reg(MEAS_COUNT, count);
  write_reg(CONTROL, START);
  expect_reg(STATUS, 32'h1, 32'h1, "immediate START ahead of CONTROL 0x5");
  write_reg(CONTROL, START | ABORT);
  wait_done(500, seen);
  if (!seen) begin
    fail("CONTROL 0x5 in a measurement: no DONE, where ABORT is taken");
    stop_run("CONTROL 0x5 in a measurement");
    return;
  end
  read_reg(STATUS, data);
  if (data[DONE] !== 1'b1 || data[RUNNING] !== 1'b0 || data[CHECKING] !== 1'b0 || data[GAP] !== 1'b0 ||
      data[REFUSED] !== 1'b1)
    fail($sformatf("CONTROL 0x5 in a measurement: STATUS %h, expected DONE and REFUSED, where ABORT is taken and START refused", data));
  read_reg(MEAS_COUNT, data);
  if (data !== count + 32'd1)
    fail($sformatf("CONTROL 0x5 in a measurement: MEAS_COUNT %0d after %0d, where the START in it is refused", data, count));
  finish_measurement("CONTROL 0x5 in a measurement");
endtask

// STATUS at the end of memory tests and measurements, sampled in every core cycle of the end.
// ctrl_clk runs at exactly twelve core cycles, so each crossing takes the same number of core
// cycles every time and a sweep step of one core cycle moves a read by exactly one.
localparam int EDGE_POLLS = 200;
localparam int KEY_LOW = 4;
localparam int KEY_HIGH = 35;
int request_cycle = 0;
int irq_rises = 0;
int irq_falls = 0;
int irq_mark = 0;
int irq_first = 0;
int edge_rise [EDGE_POLLS];
logic [31:0] edge_data [EDGE_POLLS];
int edge_reads = 0;
int edge_irq = -1;
bit edge_pulsed = 1'b0;
logic [31:0] key_status [KEY_HIGH + 1];
int key_shift [KEY_HIGH + 1];
int key_poll [KEY_HIGH + 1];

always @(posedge port.req)
  request_cycle = cycle;

always @(posedge irq_done) begin
  if (irq_rises == irq_mark)
    irq_first = cycle;
  irq_rises++;
end

always @(negedge irq_done)
  irq_falls++;

function automatic string reset_name(input bit core);
  if (core)
    return "rst_n";
  return "ctrl_rst_n";
endfunction

function automatic bit shows_phase(input logic [31:0] data);
  return data[RUNNING] === 1'b1 || data[CHECKING] === 1'b1 || data[DONE] === 1'b1;
endfunction

// a register of each memory that can never read 0xFFFFFFFF when served
function automatic logic [15:0] memory_probe(input int key);
  case (key % 3)
    0: return COEF + 16'(37 * key);
    1: return MASK_LIMIT + 16'(2 * key + 1);
    default: return LOG + 16'(4 * key + 3);
  endcase
endfunction

function automatic bit near_boundary(input int key);
  for (int other = key - 3; other <= key + 3; other++)
    if (other >= KEY_LOW && other <= KEY_HIGH && key_status[other][DONE] !== key_status[key][DONE])
      return 1'b1;
  return 1'b0;
endfunction

// one letter a key: D for DONE, r for RUNNING or CHECKING alone, - for neither
task automatic show_keys(input string what);
  string line;
  line = "";
  for (int key = KEY_LOW; key <= KEY_HIGH; key++)
    line = {line, key_status[key][DONE] === 1'b1 ? "D" : shows_phase(key_status[key]) ? "r" : "-"};
  $display("%s %0d to %0d: %s", what, KEY_LOW, KEY_HIGH, line);
endtask

// keeps the edges of ctrl_clk clear of those of clk once its period is twelve core cycles
task automatic lock_ctrl_clk();
  real half;
  real phase;
  ctrl_period = 12.0 * clk_period;
  repeat (2) @(negedge ctrl_clk);
  half = clk_period / 2.0;
  phase = $realtime - half * $floor($realtime / half);
  if (phase < half / 4.0 || phase > half * 3.0 / 4.0) begin
    ctrl_hold = half / 2.0;
    wait (ctrl_hold == 0.0);
  end
endtask

// a memory test (path -1 for the top's), then STATUS read back to back from shift core cycles on
task automatic bist_edge(input int path, input int shift, output int spacing);
  logic [31:0] data;
  int reads;
  int last_rise;
  string what;

  what = path < 0 ? "top memory test" : $sformatf("path %0d memory test", path);
  write_reg(STATUS, 32'h80);
  if (path < 0) begin
    write_reg(CONTROL, BIST_START);
  end else begin
    write_reg(path_reg(path, P_STATUS), 32'h10);
    write_reg(path_reg(path, P_CONTROL), 32'h1);
  end
  if (shift > 0) begin
    ctrl_hold = real'(shift) * clk_period;
    wait (ctrl_hold == 0.0);
  end

  reads = 0;
  spacing = 0;
  last_rise = 0;
  do begin
    read_reg(STATUS, data);
    if (reads == 1)
      spacing = request_cycle - last_rise;
    else if (reads > 1 && request_cycle - last_rise != spacing)
      spacing = -1;
    last_rise = request_cycle;
    reads++;
    if (data[BIST_BUSY] !== 1'b1 && data[BIST_DONE] !== 1'b1)
      fail($sformatf("%s, reads moved by %0d core cycles: read %0d gives STATUS %h, where every read shows BIST_BUSY or BIST_DONE",
                     what, shift, reads, data));
  end while (!(data[BIST_DONE] === 1'b1 && data[BIST_BUSY] === 1'b0) && reads < 200);
  if (reads >= 200)
    fail($sformatf("%s, reads moved by %0d core cycles: BIST_DONE never seen", what, shift));
endtask

// every offset of the reads against the test, over one read's spacing
task automatic bist_sweep(input bit partitions);
  int spacing;
  int unused;
  string what;
  what = "top memory test";
  if (partitions)
    what = "partition memory test";
  bist_edge(partitions ? 0 : -1, 0, spacing);
  if (spacing <= 0) begin
    fail({what, ": STATUS reads not evenly spaced, so the sweep cannot place them"});
    return;
  end
  for (int shift = 1; shift < spacing; shift++)
    bist_edge(partitions ? shift % 4 : -1, shift, unused);
  $display("%s: STATUS reads at every offset over %0d core cycles", what, spacing);
endtask

// a measurement from a scheduled START with STATUS read back to back until DONE, poll number
// critical being a memory read (kind 1) or an immediate START (kind 2) instead
task automatic end_case(input int shift, input int kind, input int critical, input string what,
                        output logic [31:0] result, output bit taken);
  logic [31:0] data;
  logic [31:0] count;
  int t0;
  int falls;
  bit started;

  read_reg(MEAS_COUNT, count);
  irq_mark = irq_rises;
  falls = irq_falls;
  done_not_before = 0;
  if (kind == 2)
    irq_checks = 1'b0;
  @(negedge ctrl_clk);
  t0 = cycle;
  write_reg(START_AT, index + 32'(400 + shift));
  write_reg(CONTROL, START | SCHEDULED);

  edge_reads = 0;
  result = 32'h0;
  taken = 1'b0;
  started = 1'b0;
  forever begin
    if (edge_reads == critical && kind == 1) begin
      read_reg(memory_probe(shift), data);
    end else if (edge_reads == critical && kind == 2) begin
      write_reg(CONTROL, START);
      data = 32'h0;
    end else begin
      read_reg(STATUS, data);
    end
    edge_rise[edge_reads] = request_cycle - t0;
    edge_data[edge_reads] = data;
    if (edge_reads == critical)
      result = data;
    edge_reads++;
    if (edge_reads - 1 == critical && kind == 2 && !started) begin
      read_reg(MEAS_COUNT, data);
      taken = data == count + 32'd2;
      if (taken)
        write_reg(CONTROL, ABORT);
      started = 1'b1;
    end else if (edge_reads - 1 != critical && data[DONE] === 1'b1) begin
      break;
    end
    if (edge_reads >= EDGE_POLLS) begin
      fail({what, ": DONE never seen"});
      break;
    end
  end
  edge_irq = irq_rises != irq_mark ? irq_first - t0 : -1;
  edge_pulsed = irq_falls != falls;

  for (int i = 0; i < edge_reads; i++)
    if (i != critical && !shows_phase(edge_data[i]))
      fail($sformatf("%s: read %0d, requested %0d core cycles before irq_done rose, gives STATUS %h, where from START to DONE every read shows RUNNING, CHECKING or DONE",
                     what, i, edge_irq - edge_rise[i], edge_data[i]));
  finish_measurement(what);
  irq_checks = 1'b1;
endtask

// A transfer raised where a STATUS read was raised reaches the hub in the same core cycle, so a
// memory read or a START there must be refused wherever that read did not show DONE.
task automatic check_twin(input string what, input logic [31:0] status, input int kind, input logic [15:0] address,
                          input logic [31:0] result, input logic [31:0] after, input bit taken, input bit pulsed);
  if (status[DONE] === 1'b1)
    return;
  if (kind == 1 && (result !== 32'hFFFF_FFFF || after[REFUSED] !== 1'b1))
    fail($sformatf("%s: read of 0x%04h returns %h, then STATUS %h, where a STATUS read at that moment gives %h; COEF, MASK and LOG reads are refused until DONE is visible",
                   what, address, result, after, status));
  if (kind == 2 && taken)
    fail($sformatf("%s: START taken, where a STATUS read at that moment gives %h; no START is taken before DONE is visible", what, status));
  if (kind == 2 && pulsed)
    fail($sformatf("%s: irq_done pulsed for the DONE of the measurement that had ended", what));
endtask

// measurement ends moved across the reads, KEY_LOW to KEY_HIGH core cycles from a read's
// request to the rise of irq_done, then memory reads and STARTs where DONE appears
task automatic end_sweep();
  logic [31:0] result;
  bit taken;
  bit found;
  int spacing;
  int irq_calibrated;
  int rise_calibrated;
  int poll;
  string what;

  write_reg(FRAMES, 32'd1);
  write_reg(WARMUP, 32'd4);
  end_case(0, 0, -1, "measurement end, first run", result, taken);
  spacing = edge_reads > 2 ? edge_rise[1] - edge_rise[0] : -1;
  for (int i = 2; i < edge_reads; i++)
    if (edge_rise[i] - edge_rise[i - 1] != spacing)
      spacing = -1;
  if (edge_irq < 0 || spacing <= 0) begin
    fail("measurement end: no irq_done or STATUS reads not evenly spaced, so the sweep cannot place its reads");
    return;
  end
  irq_calibrated = edge_irq;
  rise_calibrated = edge_rise[0];

  for (int key = KEY_LOW; key <= KEY_HIGH; key++) begin
    poll = (irq_calibrated - rise_calibrated - key + spacing - 1) / spacing;
    key_poll[key] = poll;
    key_shift[key] = key - irq_calibrated + rise_calibrated + poll * spacing;
    what = $sformatf("measurement end, read %0d core cycles before irq_done", key);
    end_case(key_shift[key], 0, -1, what, result, taken);
    if (poll >= edge_reads || edge_irq - edge_rise[poll] != key) begin
      fail({what, ": the read missed its place, so the sweep cannot be trusted"});
      key_status[key] = 32'h0;
    end else begin
      key_status[key] = edge_data[poll];
    end
  end

  show_keys("measurement end, STATUS read by core cycles from request to irq_done,");
  found = 1'b0;
  for (int key = KEY_LOW; key <= KEY_HIGH; key++) begin
    if (!near_boundary(key))
      continue;
    found = 1'b1;
    poll = key_poll[key];
    what = $sformatf("measurement end, memory read %0d core cycles before irq_done", key);
    end_case(key_shift[key], 1, poll, what, result, taken);
    check_twin(what, key_status[key], 1, memory_probe(key_shift[key]), result, edge_data[poll + 1], taken, edge_pulsed);
    what = $sformatf("measurement end, START %0d core cycles before irq_done", key);
    end_case(key_shift[key], 2, poll, what, result, taken);
    check_twin(what, key_status[key], 2, CONTROL, result, 32'h0, taken, edge_pulsed);
  end
  if (!found)
    fail($sformatf("measurement end: DONE appears outside reads %0d to %0d core cycles before irq_done, so the sweep missed it", KEY_LOW, KEY_HIGH));
endtask

// an immediate START with STATUS read back to back, and 1,500 to 2,000 core cycles in a
// transfer of kind 0 (STATUS), 1 (memory read) or 2 (START) with ddc_valid low for one core
// cycle, offset core cycles after its request rose
task automatic gap_case(input int offset, input int kind, input string what,
                        output logic [31:0] result, output logic [31:0] after, output bit taken);
  logic [31:0] data;
  logic [31:0] count;
  int start_cycle;
  int falls;
  int reads;

  read_reg(MEAS_COUNT, count);
  falls = irq_falls;
  done_not_before = 0;
  if (kind == 2)
    irq_checks = 1'b0;
  write_reg(CONTROL, START);
  start_cycle = cycle;
  do begin
    read_reg(STATUS, data);
    if (!shows_phase(data))
      fail($sformatf("%s: STATUS %h in the run, where from START to DONE every read shows RUNNING, CHECKING or DONE", what, data));
  end while (cycle - start_cycle < 1500 + 16 * (offset % 32));

  fork
    begin
      @(posedge port.req);
      repeat (offset) @(posedge clk);
      gap_cycles = 1;
    end
  join_none
  case (kind)
    0: read_reg(STATUS, result);
    1: read_reg(memory_probe(offset), result);
    default: begin
      write_reg(CONTROL, START);
      result = 32'h0;
    end
  endcase
  if (kind == 0 && !shows_phase(result))
    fail($sformatf("%s: STATUS %h, where from START to DONE every read shows RUNNING, CHECKING or DONE", what, result));
  taken = 1'b0;
  if (kind == 2) begin
    read_reg(MEAS_COUNT, data);
    taken = data == count + 32'd2;
    if (taken)
      write_reg(CONTROL, ABORT);
  end

  reads = 0;
  do begin
    read_reg(STATUS, data);
    if (reads == 0)
      after = data;
    reads++;
    if (!shows_phase(data))
      fail($sformatf("%s: STATUS %h after the gap, where from START to DONE every read shows RUNNING, CHECKING or DONE", what, data));
  end while (data[DONE] !== 1'b1 && reads < 200);
  if (!taken && data[GAP] !== 1'b1)
    fail($sformatf("%s: STATUS %h without GAP, so the gap missed the run", what, data));
  edge_pulsed = irq_falls != falls;
  finish_measurement(what);
  irq_checks = 1'b1;
endtask

task automatic gap_sweep();
  logic [31:0] result;
  logic [31:0] after;
  bit taken;
  bit found;
  string what;

  write_reg(FRAMES, 32'd16);
  for (int offset = KEY_LOW; offset <= KEY_HIGH; offset++) begin
    what = $sformatf("ddc_valid gap %0d core cycles after a STATUS request", offset);
    gap_case(offset, 0, what, key_status[offset], after, taken);
  end

  show_keys("ddc_valid gap, STATUS read by core cycles from request to gap,");
  found = 1'b0;
  for (int offset = KEY_LOW; offset <= KEY_HIGH; offset++) begin
    if (!near_boundary(offset))
      continue;
    found = 1'b1;
    what = $sformatf("ddc_valid gap %0d core cycles after a memory read request", offset);
    gap_case(offset, 1, what, result, after, taken);
    check_twin(what, key_status[offset], 1, memory_probe(offset), result, after, taken, edge_pulsed);
    what = $sformatf("ddc_valid gap %0d core cycles after a START request", offset);
    gap_case(offset, 2, what, result, after, taken);
    check_twin(what, key_status[offset], 2, CONTROL, result, after, taken, edge_pulsed);
  end
  if (!found)
    fail($sformatf("ddc_valid gap: DONE appears outside offsets %0d to %0d, so the sweep missed it", KEY_LOW, KEY_HIGH));
endtask

task automatic test_status_edges();
  error_limit = 200;
  bring_up();
  lock_ctrl_clk();
  clear_status();

  bist_sweep(1'b0);
  bist_sweep(1'b1);
  clear_status();

  end_sweep();
  gap_sweep();
endtask

// reset pulses of the minimum length timed from a request's rise, clear of clk edges
int pulse_state = 0;
logic pulse_ack = 1'b0;
logic pulse_req = 1'b0;

task automatic reset_after(input bit core, input real fall);
  pulse_state = 0;
  fork
    begin
      #(fall * ctrl_period);
      off_edge();
      if (core)
        rst_n = 1'b0;
      else
        ctrl_rst_n = 1'b0;
      pulse_ack = port.ack;
      pulse_req = port.req;
      pulse_state = 1;
      #(reset_min);
      off_edge();
      rst_n = 1'b1;
      ctrl_rst_n = 1'b1;
      pulse_state = 2;
    end
  join_none
endtask

// reg_ack around a reset on a FRAMES transfer, with reg_req dropped three periods after each
// reg_ack rise
int ack_hits_high = 0;
int ack_hits_pending = 0;

task automatic ack_reset_case(input int number);
  logic [31:0] value;
  bit core;
  bit write;
  real fall;
  int counted;
  int steps;
  int drop_step;
  int quiet;
  string what;
  logic [31:0] prior;

  core = number % 2 == 0;
  write = (number / 2) % 2 == 1;
  fall = 1.5 + 0.3 * real'(number);
  value = 32'h0000_0100 + 32'(number);
  what = $sformatf("%s %0.2f periods into a write of FRAMES", reset_name(core), fall);
  if (!write)
    what = $sformatf("%s %0.2f periods into a read of FRAMES", reset_name(core), fall);
  read_reg(FRAMES, prior);
  counted = port.ack_in_reset;
  @(negedge ctrl_clk);
  port.raise(write, FRAMES, write ? value : 32'h0);
  reset_after(core, fall);

  steps = 0;
  drop_step = -1;
  quiet = 0;
  forever begin
    @(negedge ctrl_clk);
    steps++;
    // reg_ack in the first edges of rst_n alone belongs to the read that the hub performed
    if (core && !write && pulse_state == 1 && port.ack === 1'b1 && port.rdata !== prior)
      fail($sformatf("%s: reg_ack in the reset with reg_rdata %h, where only the read of %h that the hub performed before its reset is acknowledged",
                     what, port.rdata, prior));
    if (port.req && port.ack === 1'b1 && drop_step < steps)
      drop_step = steps + 3;
    if (steps == drop_step)
      port.drop();
    quiet = pulse_state == 2 && !port.req && port.ack === 1'b0 ? quiet + 1 : 0;
    if (quiet >= 6)
      break;
    if (steps > 400) begin
      fail({what, ": no reg_ack after the reset, where a request still high when the resets end is served"});
      port.drop();
      wait (pulse_state == 2);
      break;
    end
  end
  if (core)
    core_reset_done();
  expect_reg(ID, 32'h4143_4C52, 32'hFFFF_FFFF, {what, ": the next read"});

  if (port.ack_in_reset != counted)
    fail($sformatf("%s: reg_ack high at %0d ctrl_clk rising edges, where it is low while ctrl_rst_n is asserted, from the third edge of rst_n alone and at the first edge after both have ended",
                   what, port.ack_in_reset - counted));
  if (pulse_ack === 1'b1)
    ack_hits_high++;
  else if (pulse_req === 1'b1)
    ack_hits_pending++;
endtask

// CONTROL.START held through a reset until three periods after the first reg_ack rise that
// follows it
task automatic held_start(input bit core, input real fall);
  logic [31:0] first_count;
  logic [31:0] count;
  logic [31:0] status;
  logic last_ack;
  int rises;
  int steps;
  int drop_step;
  string what;

  what = $sformatf("START held through %s from %0.2f periods after reg_req rose", reset_name(core), fall);
  read_reg(MEAS_COUNT, first_count);
  @(negedge ctrl_clk);
  port.raise(1'b1, CONTROL, START);
  reset_after(core, fall);

  rises = 0;
  steps = 0;
  drop_step = -1;
  last_ack = port.ack;
  forever begin
    @(negedge ctrl_clk);
    steps++;
    if (pulse_state == 2 && port.ack === 1'b1 && last_ack !== 1'b1) begin
      rises++;
      if (rises == 1)
        drop_step = steps + 3;
    end
    last_ack = port.ack;
    if (steps == drop_step)
      port.drop();
    if (drop_step >= 0 && steps >= drop_step + 24)
      break;
    if (steps > 400) begin
      fail({what, ": no reg_ack after the reset, where a request still high when the resets end is served"});
      port.drop();
      wait (pulse_state == 2);
      break;
    end
  end
  if (core)
    core_reset_done();

  expect_reg(ID, 32'h4143_4C52, 32'hFFFF_FFFF, {what, ": the next read"});
  read_reg(MEAS_COUNT, count);
  read_reg(STATUS, status);
  if (rises > 1)
    fail($sformatf("%s: %0d reg_ack pulses after the reset, where a request is acknowledged once", what, rises));
  if (!core && count !== first_count + 32'd1)
    fail($sformatf("%s: MEAS_COUNT %0d after %0d, where a write held through ctrl_rst_n is performed once", what, count, first_count));
  if (core && count > 32'd1)
    fail($sformatf("%s: MEAS_COUNT %0d after rst_n, where a write held through it is performed at most once", what, count));
  if (status[REFUSED] !== 1'b0)
    fail($sformatf("%s: STATUS %h with REFUSED, so the held START was performed twice", what, status));
  if (status[RUNNING] === 1'b1)
    stop_run(what);
  else
    clear_status();
endtask

// a FRAMES write cut by ctrl_rst_n, its request dropped in the reset, then a new request
task automatic dropped_request(input int number);
  logic [31:0] prior;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] data;
  logic [31:0] check;
  logic last_ack;
  bit new_write;
  real fall;
  int delay;
  int rises;
  int steps;
  int drop_step;
  string what;

  new_write = number % 2 == 1;
  fall = 1.25 + 0.75 * real'(number / 2);
  delay = (number / 2) % 4;
  old_value = 32'h0000_1000 + 32'(number);
  new_value = 32'h0000_2000 + 32'(number);
  what = $sformatf("write of FRAMES cut by ctrl_rst_n %0.2f periods in, then a read %0d periods after it", fall, delay);
  if (new_write)
    what = $sformatf("write of FRAMES cut by ctrl_rst_n %0.2f periods in, then a write %0d periods after it", fall, delay);
  read_reg(FRAMES, prior);
  @(negedge ctrl_clk);
  port.raise(1'b1, FRAMES, old_value);
  reset_after(1'b0, fall);
  wait (pulse_state == 1);
  repeat (2) @(negedge ctrl_clk);
  port.drop();
  wait (pulse_state == 2);
  repeat (delay + 1) @(negedge ctrl_clk);
  steps = 0;
  while (port.ack !== 1'b0 && steps < 100) begin
    @(negedge ctrl_clk);
    steps++;
  end

  port.raise(new_write, FRAMES, new_write ? new_value : 32'h0);
  rises = 0;
  steps = 0;
  drop_step = -1;
  data = 32'hDEAD_DEAD;
  last_ack = port.ack;
  forever begin
    @(negedge ctrl_clk);
    steps++;
    if (port.ack === 1'b1 && last_ack !== 1'b1) begin
      rises++;
      if (rises == 1) begin
        data = port.rdata;
        port.drop();
        drop_step = steps;
      end
    end
    last_ack = port.ack;
    if (drop_step >= 0 && steps >= drop_step + 24)
      break;
    if (steps > 400) begin
      fail({what, ": no reg_ack for the new request"});
      port.drop();
      break;
    end
  end
  read_reg(FRAMES, check);

  if (rises > 1)
    fail($sformatf("%s: %0d reg_ack pulses for the new request, where each request is acknowledged once", what, rises));
  if (new_write && check !== new_value)
    fail($sformatf("%s: FRAMES reads %h after the write of %h, where the new request is served with its own data", what, check, new_value));
  if (!new_write && data !== old_value && data !== prior)
    fail($sformatf("%s: the read returns %h, neither %h nor %h, where the new request is served with its own data", what, data, prior, old_value));
  if (!new_write && check !== data)
    fail($sformatf("%s: the read returns %h and the next %h, where the new request is served with its own data", what, data, check));
endtask

// rst_n alone falls while reg_ack is high, between two ctrl_clk rising edges, eighth (0 to 7)
// eighths of a period after one and clear of clk edges. The controller runs on and holds
// reg_req for 8 periods after reg_ack rises. reg_ack changes only at ctrl_clk edges (the port
// monitor), is low from the second rising edge of the reset on, and while high carries the
// transfer that the hub took.
int core_ack_edges_high = 0;

task automatic core_reset_on_ack(input int number);
  logic [31:0] value;
  logic [31:0] prior;
  logic [31:0] check;
  bit write;
  int eighth;
  int steps;
  int ack_step;
  int edges;
  int rises;
  logic last_ack;
  bit high_seen;
  string what;

  write = number % 2 == 1;
  eighth = number / 2;
  value = 32'h0000_0200 + 32'(number);
  what = $sformatf("rst_n alone %0d/8 of a period after a ctrl_clk edge while reg_ack is high, on a %s of FRAMES",
                   eighth, write ? "write" : "read");
  write_reg(FRAMES, 32'h0000_0300 + 32'(number));
  read_reg(FRAMES, prior);
  @(negedge ctrl_clk);
  port.raise(write, FRAMES, write ? value : 32'h0);
  steps = 0;
  while (port.ack !== 1'b1 && steps < 100) begin
    @(negedge ctrl_clk);
    steps++;
  end
  if (port.ack !== 1'b1)
    fail({what, ": no reg_ack"});
  ack_step = 0;
  pulse_state = 0;
  fork
    begin
      @(posedge ctrl_clk);
      #(real'(eighth) * ctrl_period / 8.0);
      off_edge();
      rst_n = 1'b0;
      pulse_state = 1;
      #(reset_min);
      off_edge();
      rst_n = 1'b1;
      pulse_state = 2;
    end
  join_none

  edges = 0;
  rises = 0;
  high_seen = 1'b0;
  last_ack = port.ack;
  steps = 0;
  forever begin
    @(negedge ctrl_clk);
    steps++;
    ack_step++;
    if (ack_step == 8)
      port.drop();
    if (pulse_state == 1) begin
      edges = port.core_edges;
      if (port.ack === 1'b1) begin
        if (edges >= 2)
          fail($sformatf("%s: reg_ack high after the reset's rising edge %0d, where it is low from the second", what, edges));
        else
          high_seen = 1'b1;
        if (port.rdata !== (write ? 32'h0 : prior))
          fail($sformatf("%s: reg_ack in the reset with reg_rdata %h, where it carries the transfer that the hub took",
                         what, port.rdata));
      end
    end
    if (pulse_state == 2 && port.ack === 1'b1 && last_ack !== 1'b1)
      rises++;
    last_ack = port.ack;
    if (pulse_state == 2 && !port.req && steps > 24)
      break;
    if (steps > 400) begin
      fail({what, ": the case did not end"});
      port.drop();
      wait (pulse_state == 2);
      break;
    end
  end
  core_reset_done();
  if (high_seen)
    core_ack_edges_high++;
  if (rises != 0)
    fail($sformatf("%s: %0d reg_ack rises after the reset, where the request fell before the port was ready", what, rises));
  read_reg(FRAMES, check);
  if (check !== 32'd16)
    fail($sformatf("%s: FRAMES %h after the reset, where rst_n restores 16", what, check));
endtask

task automatic test_reset_held();
  error_limit = 400;
  bring_up();
  clear_status();

  for (int number = 0; number < 24; number++)
    ack_reset_case(number);
  $display("resets on a transfer: %0d with reg_ack high, %0d with it on its way", ack_hits_high, ack_hits_pending);
  if (ack_hits_high == 0 || ack_hits_pending == 0)
    fail("resets on a transfer: the phases missed reg_ack high or on its way");

  for (int step = 0; step < 24; step++)
    held_start(1'b0, 1.25 + 0.25 * real'(step));
  for (int step = 0; step < 24; step++)
    held_start(1'b1, 1.25 + 0.25 * real'(step));
  for (int number = 0; number < 16; number++)
    dropped_request(number);
  for (int number = 0; number < 16; number++)
    core_reset_on_ack(number);
  $display("rst_n alone on a high reg_ack: high at the first edges of the reset in %0d of 16", core_ack_edges_high);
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
