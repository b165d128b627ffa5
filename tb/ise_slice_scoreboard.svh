// SCOREBOARD STATE
logic [31:0] sb_ctrl;
logic [31:0] sb_avg;
logic [31:0] sb_nb;
logic [31:0] sb_hist;
logic [31:0] sb_pool;

logic [63:0] sb_average [RECORDS];
logic [127:0] sb_histogram [RECORDS];

// Recent states of each record, oldest first, for dumps that run beside traffic. Rings of fixed
// depth stand in for queues, because Verilator 5.046 loses entries of an unpacked array of queues.
localparam int HISTORY_DEPTH = 256;
longint history_cycle [RECORDS][HISTORY_DEPTH];  // cycle in which the PRB that made the state ended at the port
logic [63:0] history_average [RECORDS][HISTORY_DEPTH];
logic [127:0] history_histogram [RECORDS][HISTORY_DEPTH];
int history_first [RECORDS];
int history_count [RECORDS];

longint sb_beat_count;
longint sb_record_count;
longint sb_drop_count;
longint sb_hit_count;

bit prb_open;
logic [1:0] prb_carrier;
logic [3:0] prb_symbol;
logic [8:0] prb_index;
logic [1:0] prb_type;
int prb_beats;
longint stream_power;
int pool_sum;

bit profile_open [3];
int profile_symbol [3];
int profile_sum [3];
int profile_count [3];
longint slot_n [3];
longint slot_sx [3];
longint slot_sxx [3];
longint slot_sy [3];
longint slot_sxy [3];

logic [47:0] expected_hits [$];

// Record updates in port order, kept while update_logging is set
update_t update_log [$];
bit update_logging;
logic [47:0] expected_slopes [$];

int log_table [64];

// LOG CODE
function automatic void init_log_table();
  for (int m = 0; m < 64; m++)
    log_table[m] = int'($floor(5120.0 * $log10(1.0 + m / 64.0) + 0.5));
endfunction

function automatic int log_code(longint power);
  int lead;
  int mantissa;
  if (power == 0)
    return 0;
  lead = 0;
  for (int b = 0; b < 36; b++)
    if (power[b])
      lead = b;
  if (lead >= 6)
    mantissa = int'((power >> (lead - 6)) & 63);
  else
    mantissa = int'((power << (6 - lead)) & 63);
  return (lead * 1541 + log_table[mantissa] + 32) >>> 6;
endfunction

function automatic longint beat_power(logic [191:0] data);
  longint total = 0;
  for (int n = 0; n < 6; n++) begin
    longint i = longint'($signed(data[32*n +: 16]));
    longint q = longint'($signed(data[32*n + 16 +: 16]));
    total += i * i + q * q;
  end
  return total;
endfunction

// RECORD UPDATE
function automatic int average_update(int average, int code, int fraction, int shift);
  int target = code << fraction;
  int difference;
  if (average == 0 || shift == 0)
    return target;
  difference = target - average;
  return average + ((difference + (1 << (shift - 1))) >>> shift);
endfunction

function automatic int histogram_bin(int code, int base, int step);
  int bin;
  if (code < base)
    return 0;
  bin = (code - base) >> step;
  return (bin > 15) ? 15 : bin;
endfunction

// One update of a record under the given AVG, NB and HIST settings. The hit flag is set when the
// persistence count rises to NB_PERSIST.
function automatic void record_step(input logic [63:0] average_in, input logic [127:0] histogram_in,
                                    input int re_type, input int code, input logic [31:0] avg_setting,
                                    input logic [31:0] nb_setting, input logic [31:0] hist_setting,
                                    output logic [63:0] average_out, output logic [127:0] histogram_out,
                                    output bit hit);
  logic [127:0] histogram = histogram_in;
  int k_fast = int'(avg_setting[2:0]);
  int k_slow = int'(avg_setting[11:8]);
  int margin = int'(nb_setting[9:0]);
  int persist = int'(nb_setting[23:16]);
  int fast_power = int'(average_in[11:0]);
  int fast_residual = int'(average_in[23:12]);
  int slow_power = int'(average_in[39:24]);
  int slow_residual = int'(average_in[55:40]);
  int count = int'(average_in[63:56]);
  int new_count;
  int decay = int'(hist_setting[19:16]);
  int bin;
  int value;

  hit = 1'b0;
  if (re_type == 0) begin
    new_count = ((fast_power >> 2) > (slow_power >> 6) + margin) ? ((count == 255) ? 255 : count + 1) : 0;
    fast_power = average_update(fast_power, code, 2, k_fast);
    slow_power = average_update(slow_power, code, 6, k_slow);
    hit = (persist != 0 && new_count == persist && count != persist);
    count = new_count;
    for (int n = 0; n < 16; n++) begin
      value = int'(histogram[8*n +: 8]);
      if (decay != 0)
        value = value - (value >> decay);
      histogram[8*n +: 8] = 8'(value);
    end
    bin = histogram_bin(code, int'(hist_setting[9:0]), int'(hist_setting[14:12]));
    value = int'(histogram[8*bin +: 8]) + int'(hist_setting[31:24]);
    histogram[8*bin +: 8] = (value > 255) ? 8'd255 : 8'(value);
  end else begin
    fast_residual = average_update(fast_residual, code, 2, k_fast);
    slow_residual = average_update(slow_residual, code, 6, k_slow);
  end
  average_out = {8'(count), 16'(slow_residual), 16'(slow_power), 12'(fast_residual), 12'(fast_power)};
  histogram_out = histogram;
endfunction

function automatic logic [47:0] hit_event(int carrier, int prb, int symbol, logic [63:0] average);
  return {2'd0, 2'(carrier), 9'(prb), 4'(symbol), 10'(average[11:2]), average[63:56], 13'd0};
endfunction

function automatic void record_update(int record, int re_type, int code, int carrier, int prb, int symbol);
  logic [63:0] average;
  logic [127:0] histogram;
  bit hit;

  sb_record_count++;
  if (trace_updates)
    $display("update cycle %0d: record %0d type %0d code %0d symbol %0d", cycle, record, re_type, code, symbol);
  if (update_logging)
    update_log.push_back('{record: record, re_type: re_type, code: code, carrier: carrier, prb: prb,
                           symbol: symbol, cycle: cycle});
  record_step(sb_average[record], sb_histogram[record], re_type, code, sb_avg, sb_nb, sb_hist,
              average, histogram, hit);
  if (hit) begin
    sb_hit_count++;
    expected_hits.push_back(hit_event(carrier, prb, symbol, average));
  end
  if (re_type == 0)
    profile_update(carrier, symbol, code);
  sb_average[record] = average;
  sb_histogram[record] = histogram;

  history_push(record, average, histogram);
endfunction

// A state is kept while it can still be current within the slack of a running or later dump.
function automatic void history_push(int record, logic [63:0] average, logic [127:0] histogram);
  longint horizon = (dump_active ? dump_start_cycle : cycle) - HISTORY_SLACK;
  int slot;
  while (history_count[record] > 1 &&
         history_cycle[record][(history_first[record] + 1) % HISTORY_DEPTH] < horizon) begin
    history_first[record] = (history_first[record] + 1) % HISTORY_DEPTH;
    history_count[record]--;
  end
  if (history_count[record] == HISTORY_DEPTH) begin
    bench_error($sformatf("record %0d: more than %0d states within one dump", record, HISTORY_DEPTH));
    history_first[record] = (history_first[record] + 1) % HISTORY_DEPTH;
    history_count[record]--;
  end
  slot = (history_first[record] + history_count[record]) % HISTORY_DEPTH;
  history_cycle[record][slot] = cycle;
  history_average[record][slot] = average;
  history_histogram[record][slot] = histogram;
  history_count[record]++;
endfunction

// SLOT PROFILER
function automatic void close_slot(int carrier);
  longint numerator;
  longint denominator;
  longint slope;
  longint mean;
  if (slot_n[carrier] >= 2) begin
    numerator = 256 * (slot_n[carrier] * slot_sxy[carrier] - slot_sx[carrier] * slot_sy[carrier]);
    denominator = slot_n[carrier] * slot_sxx[carrier] - slot_sx[carrier] * slot_sx[carrier];
    slope = numerator / denominator;
    if (slope > 32767)
      slope = 32767;
    if (slope < -32768)
      slope = -32768;
    mean = slot_sy[carrier] / slot_n[carrier];
    expected_slopes.push_back({2'd1, 2'(carrier), 4'(slot_n[carrier]), 16'(slope), 10'(mean), 14'd0});
  end
  slot_n[carrier] = 0;
  slot_sx[carrier] = 0;
  slot_sxx[carrier] = 0;
  slot_sy[carrier] = 0;
  slot_sxy[carrier] = 0;
endfunction

function automatic void close_symbol(int carrier);
  longint mean = profile_sum[carrier] / profile_count[carrier];
  longint symbol = profile_symbol[carrier];
  slot_n[carrier] += 1;
  slot_sx[carrier] += symbol;
  slot_sxx[carrier] += symbol * symbol;
  slot_sy[carrier] += mean;
  slot_sxy[carrier] += symbol * mean;
  profile_open[carrier] = 0;
endfunction

function automatic void profile_update(int carrier, int symbol, int code);
  int closed;
  if (profile_open[carrier] && symbol != profile_symbol[carrier]) begin
    closed = profile_symbol[carrier];
    close_symbol(carrier);
    if (symbol < closed)
      close_slot(carrier);
  end
  if (!profile_open[carrier]) begin
    profile_open[carrier] = 1;
    profile_symbol[carrier] = symbol;
    profile_sum[carrier] = 0;
    profile_count[carrier] = 0;
  end
  profile_sum[carrier] = (profile_sum[carrier] + code > 4194303) ? 4194303 : profile_sum[carrier] + code;
  profile_count[carrier] = (profile_count[carrier] == 4095) ? 4095 : profile_count[carrier] + 1;
endfunction

function automatic void profile_flush();
  for (int carrier = 0; carrier < 3; carrier++) begin
    if (profile_open[carrier])
      close_symbol(carrier);
    close_slot(carrier);
  end
endfunction

// RE PORT
function automatic bit beat_dropped(beat_t beat);
  return !sb_ctrl[0] || beat.re_type >= 2 || beat.carrier == 3 || beat.prb >= PRBS;
endfunction

function automatic void scoreboard_accept(beat_t beat);
  int code;
  sb_beat_count++;
  if (beat_dropped(beat)) begin
    sb_drop_count++;
    return;
  end
  if (!prb_open) begin
    prb_open = 1;
    prb_carrier = beat.carrier;
    prb_symbol = beat.symbol;
    prb_index = beat.prb;
    prb_type = beat.re_type;
    prb_beats = 0;
    pool_sum = 0;
  end
  if (prb_beats % 2 == 0) begin
    stream_power = beat_power(beat.data);
  end else begin
    stream_power += beat_power(beat.data);
    pool_sum += log_code(stream_power);
  end
  prb_beats++;
  if (beat.last) begin
    if (prb_beats % 2 == 1)
      pool_sum += log_code(stream_power);
    if (pool_sum >= 16384)
      bench_error($sformatf("stimulus fault: pool sum %0d is outside the 14 bits that the pool keeps", pool_sum));
    code = pool_sum >> sb_pool[2:0];
    if (code > CODE_MAX)
      code = CODE_MAX;
    record_update(PRBS * int'(prb_carrier) + int'(prb_index), int'(prb_type), code,
                  int'(prb_carrier), int'(prb_index), int'(prb_symbol));
    prb_open = 0;
  end
endfunction

// CONTROL WRITES
function automatic void scoreboard_write(int address, logic [31:0] value);
  case (address)
    REG_CTRL: sb_ctrl = value & MASK_CTRL;
    REG_AVG: sb_avg = value & MASK_AVG;
    REG_NB: sb_nb = value & MASK_NB;
    REG_HIST: sb_hist = value & MASK_HIST;
    REG_POOL: sb_pool = value & MASK_POOL;
    REG_PROFILE: if (value[0]) profile_flush();
    default: ;
  endcase
endfunction

// RESET AND CLEARS
function automatic void scoreboard_clear_records();
  for (int r = 0; r < RECORDS; r++) begin
    sb_average[r] = '0;
    sb_histogram[r] = '0;
    history_first[r] = 0;
    history_count[r] = 1;
    history_cycle[r][0] = cycle;
    history_average[r][0] = '0;
    history_histogram[r][0] = '0;
  end
endfunction

function automatic void scoreboard_reset();
  sb_ctrl = RESET_CTRL;
  sb_avg = RESET_AVG;
  sb_nb = RESET_NB;
  sb_hist = RESET_HIST;
  sb_pool = RESET_POOL;
  scoreboard_clear_records();
  sb_beat_count = 0;
  sb_record_count = 0;
  sb_drop_count = 0;
  sb_hit_count = 0;
  prb_open = 0;
  for (int carrier = 0; carrier < 3; carrier++) begin
    profile_open[carrier] = 0;
    slot_n[carrier] = 0;
    slot_sx[carrier] = 0;
    slot_sxx[carrier] = 0;
    slot_sy[carrier] = 0;
    slot_sxy[carrier] = 0;
  end
  expected_hits.delete();
  expected_slopes.delete();
endfunction

// DUMP COMPARE
// The dumped state must be one that was current at some time between the dump start, less the
// slack, and the cycle in which the word came out.
function automatic void check_dumped_record(int record, logic [63:0] average, logic [127:0] histogram);
  int count = history_count[record];
  int slot;
  int next;
  bit found = 0;
  for (int j = 0; j < count && !found; j++) begin
    slot = (history_first[record] + j) % HISTORY_DEPTH;
    next = (slot + 1) % HISTORY_DEPTH;
    if (history_cycle[record][slot] >= cycle)
      break;
    if (j < count - 1 && history_cycle[record][next] < dump_start_cycle - HISTORY_SLACK)
      continue;
    if (history_average[record][slot] == average && history_histogram[record][slot] == histogram)
      found = 1;
  end
  if (!found) begin
    bench_error($sformatf("dump record %0d: average %016h histogram %032h, expected average %016h histogram %032h",
                          record, average, histogram, sb_average[record], sb_histogram[record]));
    for (int j = 0; j < count && j < 8; j++) begin
      slot = (history_first[record] + j) % HISTORY_DEPTH;
      $display("  state %0d from cycle %0d: average %016h histogram %032h (dump started at cycle %0d)", j,
               history_cycle[record][slot], history_average[record][slot], history_histogram[record][slot],
               dump_start_cycle);
    end
  end
endfunction
