// SIZES
localparam int CELLS = 8;
localparam int CARRIERS = 3;
localparam int PRBS = 273;
localparam int RECORDS = 819;
localparam int TABLE_ENTRIES = 64;
localparam longint unsigned COUNT_MAX = 64'hFFFF_FFFF;

typedef struct {
  bit [191:0] data;
  bit [1:0]   carrier;
  bit [3:0]   symbol;
  bit [8:0]   prb;
  bit [3:0]   stream;
  bit [1:0]   kind;
  bit         last;
  int         gap;         // idle cycles of the source before this beat
} beat_t;

typedef struct {
  int cell_index;
  int carrier;
  int prb;
  int symbol;
  int power;
  int count;
} hit_t;

typedef struct {
  int cell_index;
  int carrier;
  int used;
  int slope;
  int mean;
} slope_t;

// LOG CODE
int log_table [64];

function automatic void build_log_table();
  for (int m = 0; m < 64; m++) begin
    log_table[m] = $rtoi(5120.0 * $log10(1.0 + m / 64.0) + 0.5);
  end
endfunction

function automatic int log_code(bit [34:0] power);
  int leading_one;
  int mantissa;
  if (power == 0) return 0;
  leading_one = 34;
  while (!power[leading_one]) leading_one--;
  if (leading_one >= 6) mantissa = int'((power >> (leading_one - 6)) & 35'h3F);
  else mantissa = int'((power << (6 - leading_one)) & 35'h3F);
  return (leading_one * 1541 + log_table[mantissa] + 32) >>> 6;
endfunction

// Full-scale REs (-32768, -32768) give 2^31, so each RE power is summed at 32 bits.
function automatic bit [34:0] beat_power(bit [191:0] data);
  bit [34:0] sum = 0;
  for (int re = 0; re < 6; re++) begin
    longint in_phase = longint'($signed(data[32*re +: 16]));
    longint quadrature = longint'($signed(data[32*re + 16 +: 16]));
    sum += 35'(in_phase * in_phase + quadrature * quadrature);
  end
  return sum;
endfunction

function automatic longint average_step(longint current, int code, int fraction, int shift);
  longint target = longint'(code) << fraction;
  longint delta;
  if (current == 0 || shift == 0) return target;
  delta = target - current;
  return current + ((delta + (longint'(1) << (shift - 1))) >>> shift);
endfunction

function automatic longint unsigned saturate_count(longint unsigned value);
  return (value > COUNT_MAX) ? COUNT_MAX : value;
endfunction

// SLICE MODEL
class ise_slice_model;
  int cell_index;

  // cell registers
  bit [31:0] ctrl;
  bit [31:0] avg_cfg;
  bit [31:0] nb_cfg;
  bit [31:0] hist_cfg;
  bit [31:0] pool_cfg;
  longint unsigned beat_count;
  longint unsigned record_count;
  longint unsigned drop_count;
  longint unsigned hit_count;

  // records
  bit [63:0]  avg_record [RECORDS];
  bit [127:0] hist_record [RECORDS];

  // PRB being received
  bit        prb_open;
  bit [1:0]  prb_carrier;
  bit [3:0]  prb_symbol;
  bit [8:0]  prb_index;
  bit [1:0]  prb_kind;
  bit        half_pending;
  bit [34:0] stream_power;
  int        code_sum;

  // slot profiler
  bit     open_valid [CARRIERS];
  int     open_symbol [CARRIERS];
  longint open_sum [CARRIERS];
  int     open_count [CARRIERS];
  longint slot_n [CARRIERS];
  longint slot_sx [CARRIERS];
  longint slot_sxx [CARRIERS];
  longint slot_sy [CARRIERS];
  longint slot_sxy [CARRIERS];

  // events that the cell has raised and the report has not shown yet
  hit_t   hits [$];
  slope_t slopes [$];
  bit     pass_hits;
  bit     pass_slopes;
  int     updates_total;

  function new(int cell_number);
    cell_index = cell_number;
    pass_hits = 1;
    pass_slopes = 1;
    reset();
  endfunction

  function void reset();
    ctrl = 32'h0000_0001;
    avg_cfg = 32'h0000_0703;
    nb_cfg = 32'h0008_0030;
    hist_cfg = 32'h1004_6000;
    pool_cfg = 32'h0000_0004;
    beat_count = 0;
    record_count = 0;
    drop_count = 0;
    hit_count = 0;
    zero_records();
    prb_open = 0;
    half_pending = 0;
    code_sum = 0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      open_valid[carrier] = 0;
      open_sum[carrier] = 0;
      open_count[carrier] = 0;
      clear_slot(carrier);
    end
    hits.delete();
    slopes.delete();
  endfunction

  function void zero_records();
    for (int record = 0; record < RECORDS; record++) begin
      avg_record[record] = 0;
      hist_record[record] = 0;
    end
  endfunction

  function void clear_slot(int carrier);
    slot_n[carrier] = 0;
    slot_sx[carrier] = 0;
    slot_sxx[carrier] = 0;
    slot_sy[carrier] = 0;
    slot_sxy[carrier] = 0;
  endfunction

  // register writes as the slice holds them
  function void write_register(int word, bit [31:0] value);
    case (word)
      1: ctrl = value & 32'h0000_0001;
      2: avg_cfg = value & 32'h0000_0F07;
      3: nb_cfg = value & 32'h00FF_03FF;
      4: hist_cfg = value & 32'hFF0F_73FF;
      5: pool_cfg = value & 32'h0000_0007;
      13: if (value[0]) profile_close_all();
      default: ;
    endcase
  endfunction

  // value a read returns, for the registers without timing freedom
  function bit [31:0] register_value(int word);
    case (word)
      1: return ctrl;
      2: return avg_cfg;
      3: return nb_cfg;
      4: return hist_cfg;
      5: return pool_cfg;
      default: return 0;
    endcase
  endfunction

  function void accept_beat(beat_t beat);
    bit dropped;
    beat_count = saturate_count(beat_count + 1);
    dropped = !ctrl[0] || beat.kind >= 2 || beat.carrier == 3 || beat.prb > 272;
    if (dropped) begin
      drop_count = saturate_count(drop_count + 1);
      return;
    end
    if (!prb_open) begin
      prb_open = 1;
      prb_carrier = beat.carrier;
      prb_symbol = beat.symbol;
      prb_index = beat.prb;
      prb_kind = beat.kind;
      half_pending = 0;
      code_sum = 0;
    end
    if (!half_pending) begin
      stream_power = beat_power(beat.data);
      half_pending = 1;
    end else begin
      stream_power += beat_power(beat.data);
      code_sum = (code_sum + log_code(stream_power)) & 16'h3FFF;
      half_pending = 0;
    end
    if (beat.last) begin
      if (half_pending) begin
        code_sum = (code_sum + log_code(stream_power)) & 16'h3FFF;
        half_pending = 0;
      end
      finish_prb();
      prb_open = 0;
    end
  endfunction

  function void finish_prb();
    int pooled;
    int record;
    pooled = code_sum >> pool_cfg[2:0];
    if (pooled > 1023) pooled = 1023;
    record = PRBS * prb_carrier + prb_index;
    record_count = saturate_count(record_count + 1);
    updates_total++;
    update_record(record, prb_kind, pooled);
    if (prb_kind == 0) profile_update(prb_carrier, prb_symbol, pooled);
  endfunction

  function void update_record(int record, int kind, int code);
    bit [63:0] value = avg_record[record];
    int k_fast = avg_cfg[2:0];
    int k_slow = avg_cfg[11:8];
    if (kind == 0) begin
      longint fast_old = value[11:0];
      longint slow_old = value[39:24];
      int count_old = value[63:56];
      int count_new;
      longint fast_new = average_step(fast_old, code, 2, k_fast);
      longint slow_new = average_step(slow_old, code, 6, k_slow);
      if ((fast_old >> 2) > (slow_old >> 6) + longint'(nb_cfg[9:0])) count_new = (count_old == 255) ? 255 : count_old + 1;
      else count_new = 0;
      value[11:0] = fast_new[11:0];
      value[39:24] = slow_new[15:0];
      value[63:56] = count_new[7:0];
      if (nb_cfg[23:16] != 0 && count_new == int'(nb_cfg[23:16]) && count_old != int'(nb_cfg[23:16])) begin
        hit_t hit;
        hit.cell_index = cell_index;
        hit.carrier = prb_carrier;
        hit.prb = prb_index;
        hit.symbol = prb_symbol;
        hit.power = int'(fast_new >> 2);
        hit.count = count_new;
        hit_count = saturate_count(hit_count + 1);
        if (pass_hits) hits.push_back(hit);
      end
      hist_record[record] = histogram_step(hist_record[record], code);
    end else begin
      longint fast_old = value[23:12];
      longint slow_old = value[55:40];
      longint fast_new = average_step(fast_old, code, 2, k_fast);
      longint slow_new = average_step(slow_old, code, 6, k_slow);
      value[23:12] = fast_new[11:0];
      value[55:40] = slow_new[15:0];
    end
    avg_record[record] = value;
  endfunction

  function bit [127:0] histogram_step(bit [127:0] histogram, int code);
    int base = hist_cfg[9:0];
    int step = hist_cfg[14:12];
    int decay = hist_cfg[19:16];
    int increment = hist_cfg[31:24];
    int bin;
    if (decay != 0) begin
      for (int index = 0; index < 16; index++) begin
        int level = histogram[8*index +: 8];
        level = level - (level >> decay);
        histogram[8*index +: 8] = level[7:0];
      end
    end
    if (code < base) bin = 0;
    else bin = (code - base) >> step;
    if (bin > 15) bin = 15;
    begin
      int level = histogram[8*bin +: 8] + increment;
      if (level > 255) level = 255;
      histogram[8*bin +: 8] = level[7:0];
    end
    return histogram;
  endfunction

  // SLOT PROFILER
  function void profile_update(int carrier, int symbol, int code);
    if (open_valid[carrier] && open_symbol[carrier] == symbol) begin
      open_sum[carrier] += code;
      if (open_sum[carrier] > 22'h3FFFFF) open_sum[carrier] = 22'h3FFFFF;
      if (open_count[carrier] < 4095) open_count[carrier]++;
      return;
    end
    if (open_valid[carrier]) begin
      int closed_symbol = open_symbol[carrier];
      close_symbol(carrier);
      if (symbol < closed_symbol) close_slot(carrier);
    end
    open_valid[carrier] = 1;
    open_symbol[carrier] = symbol;
    open_sum[carrier] = code;
    open_count[carrier] = 1;
  endfunction

  function void close_symbol(int carrier);
    longint mean = open_sum[carrier] / open_count[carrier];
    longint symbol = open_symbol[carrier];
    slot_n[carrier] += 1;
    slot_sx[carrier] += symbol;
    slot_sxx[carrier] += symbol * symbol;
    slot_sy[carrier] += mean;
    slot_sxy[carrier] += symbol * mean;
    open_valid[carrier] = 0;
  endfunction

  function void close_slot(int carrier);
    if (slot_n[carrier] >= 2) begin
      slope_t event_word;
      longint n = slot_n[carrier];
      longint numerator = 256 * (n * slot_sxy[carrier] - slot_sx[carrier] * slot_sy[carrier]);
      longint denominator = n * slot_sxx[carrier] - slot_sx[carrier] * slot_sx[carrier];
      longint slope = numerator / denominator;
      if (slope > 32767) slope = 32767;
      if (slope < -32768) slope = -32768;
      event_word.cell_index = cell_index;
      event_word.carrier = carrier;
      event_word.used = int'(n);
      event_word.slope = int'(slope);
      event_word.mean = int'(slot_sy[carrier] / n);
      if (pass_slopes) slopes.push_back(event_word);
    end
    clear_slot(carrier);
  endfunction

  function void profile_close_all();
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (open_valid[carrier]) close_symbol(carrier);
      close_slot(carrier);
    end
  endfunction

  function bit [127:0] record_word0(int record);
    bit [127:0] word = 0;
    word[63:0] = avg_record[record];
    word[73:64] = record[9:0];
    word[119] = (record == RECORDS - 1);
    word[122:120] = cell_index[2:0];
    return word;
  endfunction
endclass

// COLLECTOR MODEL
class ise_collector_model;
  bit [7:0] duct_mask [CARRIERS];
  bit       entry_valid [TABLE_ENTRIES];
  int       entry_carrier [TABLE_ENTRIES];
  int       entry_prb [TABLE_ENTRIES];
  bit [7:0] entry_mask [TABLE_ENTRIES];
  int       entry_age [TABLE_ENTRIES];
  bit       raised_ducting;
  bit       raised_merged;
  int       replacements;
  int       merges;

  function new();
    reset();
  endfunction

  function void reset();
    for (int carrier = 0; carrier < CARRIERS; carrier++) duct_mask[carrier] = 0;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      entry_valid[entry] = 0;
      entry_mask[entry] = 0;
      entry_age[entry] = 0;
    end
  endfunction

  function int valid_count();
    int count = 0;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) count += entry_valid[entry];
    return count;
  endfunction

  function bit [127:0] merge_hit(hit_t hit);
    bit [127:0] word = 0;
    int chosen = -1;
    bit fresh = 0;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (chosen < 0 && entry_valid[entry] && entry_carrier[entry] == hit.carrier && entry_prb[entry] == hit.prb) chosen = entry;
    end
    if (chosen >= 0) begin
      int earlier = $countones(entry_mask[chosen]);
      entry_mask[chosen][hit.cell_index] = 1'b1;
      entry_age[chosen] = 0;
      if (earlier < 2 && $countones(entry_mask[chosen]) >= 2) raised_merged = 1;
      merges++;
    end else begin
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        if (chosen < 0 && !entry_valid[entry]) chosen = entry;
      end
      if (chosen < 0) begin
        chosen = 0;
        for (int entry = 1; entry < TABLE_ENTRIES; entry++) begin
          if (entry_age[entry] > entry_age[chosen]) chosen = entry;
        end
        replacements++;
      end
      fresh = 1;
      entry_valid[chosen] = 1;
      entry_carrier[chosen] = hit.carrier;
      entry_prb[chosen] = hit.prb;
      entry_mask[chosen] = 8'(1 << hit.cell_index);
      entry_age[chosen] = 0;
    end
    word[2:0] = hit.cell_index[2:0];
    word[4:3] = hit.carrier[1:0];
    word[13:5] = hit.prb[8:0];
    word[17:14] = hit.symbol[3:0];
    word[27:18] = hit.power[9:0];
    word[35:28] = hit.count[7:0];
    word[43:36] = entry_mask[chosen];
    word[49:44] = chosen[5:0];
    word[50] = fresh;
    return word;
  endfunction

  // Returns the slope word. ducting is set when a ducting word is also due,
  // a start when the mask rises to exactly DUCT_MIN_CELLS set bits and an end
  // (bit 14) when it falls from exactly that many to one fewer.
  function bit [127:0] apply_slope(slope_t slope, int threshold, int minimum_cells, output bit ducting, output bit [127:0] ducting_word);
    bit [127:0] word = 0;
    int earlier;
    int after;
    bit started;
    bit ended;
    ducting = 0;
    ducting_word = 0;
    if (slope.carrier < CARRIERS) begin
      earlier = $countones(duct_mask[slope.carrier]);
      duct_mask[slope.carrier][slope.cell_index] = (slope.slope >= threshold);
      after = $countones(duct_mask[slope.carrier]);
      started = (after == minimum_cells) && (earlier < minimum_cells);
      ended = (earlier == minimum_cells) && (after < minimum_cells);
      ducting = started || ended;
      if (ducting) begin
        ducting_word[1:0] = slope.carrier[1:0];
        ducting_word[9:2] = duct_mask[slope.carrier];
        ducting_word[13:10] = after[3:0];
        ducting_word[14] = ended;
      end
      if (started) raised_ducting = 1;
    end
    word[2:0] = slope.cell_index[2:0];
    word[4:3] = slope.carrier[1:0];
    word[8:5] = slope.used[3:0];
    word[24:9] = slope.slope[15:0];
    word[34:25] = slope.mean[9:0];
    return word;
  endfunction

  function void age_tick(int age_limit);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (entry_valid[entry]) begin
        if (entry_age[entry] < 255) entry_age[entry]++;
        if (entry_age[entry] > age_limit) begin
          entry_valid[entry] = 0;
          entry_mask[entry] = 0;
        end
      end
    end
  endfunction
endclass
