// SHARED STEPS
function automatic int constant_code(int i, int q, int res);
  return log_code(longint'(res) * (longint'(i) * i + longint'(q) * q));
endfunction

// Smallest I amplitude (Q 0) whose stream of 12 REs, or of res REs, reaches the code, or full scale.
function automatic int amplitude_for_code(int code, int res = 12);
  int low = 1;
  int high = 32767;
  int middle;
  while (low < high) begin
    middle = (low + high) / 2;
    if (constant_code(middle, 0, res) >= code)
      high = middle;
    else
      low = middle + 1;
  end
  return low;
endfunction

// Bound of uniform random I and Q whose mean power is near a code drawn between two codes.
function automatic int random_amplitude(int low_code, int high_code);
  int amplitude = amplitude_for_code($urandom_range(high_code, low_code)) * 5 / 4;
  return (amplitude > 32767) ? 32767 : amplitude;
endfunction

task automatic check_id(output int lanes);
  logic [31:0] id;
  ctl_read_reg(REG_ID, id);
  lanes = int'(id[3:0]);
  if (id[31:8] !== 24'h15E501 || id[7:4] !== 4'd0)
    bench_error($sformatf("ID reads %08h, expected 15E501nn", id));
  if (lanes < 2 || lanes > 6)
    bench_error($sformatf("ID gives LANES %0d, outside 2 to 6", lanes));
endtask

task automatic check_reset_values();
  ctl_expect(REG_CTRL, RESET_CTRL);
  ctl_expect(REG_AVG, RESET_AVG);
  ctl_expect(REG_NB, RESET_NB);
  ctl_expect(REG_HIST, RESET_HIST);
  ctl_expect(REG_POOL, RESET_POOL);
  ctl_expect(REG_DUMP, 32'd0);
endtask

// Random traffic over the whole slice: odd and even beat counts, whole dropped PRBs and
// dropped beats inside a PRB. A dropped beat never carries re_last.
task automatic push_random_traffic(int prbs, int gap_max, int symbol_base, int hold, int prb_span = PRBS);
  int carrier;
  int prb;
  int re_type;
  int beats;
  int amplitude;
  int symbol;
  int kind;
  int position;
  for (int n = 0; n < prbs; n++) begin
    carrier = $urandom_range(2);
    prb = $urandom_range(prb_span - 1);
    re_type = $urandom_range(1);
    beats = $urandom_range(32, 1);
    symbol = (symbol_base + n * 14 / prbs) % 14;
    amplitude = random_amplitude(200, 700);
    kind = $urandom_range(19);
    if (kind == 0) begin
      push_prb(carrier, symbol, prb, 2 + $urandom_range(1), beats, amplitude, gap_max);
    end else if (kind == 1) begin
      push_prb(3, symbol, prb, re_type, beats, amplitude, gap_max);
    end else if (kind == 2) begin
      push_prb(carrier, symbol, PRBS + $urandom_range(511 - PRBS), re_type, beats, amplitude, gap_max);
    end else if (kind == 3 && beats > 1) begin
      position = $urandom_range(beats - 2);
      for (int b = 0; b < beats; b++) begin
        if (b == position)
          beat_queue.push_back(make_beat(random_beat_data(amplitude), carrier, symbol, prb, b / 2,
                                         2 + $urandom_range(1), 1'b0, 0));
        beat_queue.push_back(make_beat(random_beat_data(amplitude), carrier, symbol, prb, b / 2,
                                       re_type, b == beats - 1, gap_max ? $urandom_range(gap_max) : 0));
      end
    end else begin
      push_prb(carrier, symbol, prb, re_type, beats, amplitude, gap_max);
    end
    wait_queue_below(hold);
  end
endtask

// 1. WORKLOAD
// The full-load sounding slot, symbol by symbol, with the source always valid.
task automatic test_workload();
  int lanes;
  int symbols = 14;
  int level [RECORDS];
  bit interferer [RECORDS];
  int amplitude;
  int record;
  real window_us;
  real rate;
  void'($value$plusargs("symbols=%d", symbols));
  if (symbols < 1 || symbols > 14)
    symbols = 14;
  watchdog_cycles = 60000 + longint'(symbols) * 1638 * 32 * 3;
  start_test();
  check_id(lanes);
  $display("FIGURE lanes %0d", lanes);
  $display("workload: symbols 0 to %0d of the 14-symbol slot, 3 carriers x 273 PRBs, both RE types, 16 streams",
           symbols - 1);

  for (int r = 0; r < RECORDS; r++) begin
    level[r] = random_amplitude(250, 560);
    interferer[r] = 1'b0;
  end
  for (int n = 0; n < 12; n++)
    interferer[$urandom_range(RECORDS - 1)] = 1'b1;

  for (int symbol = 0; symbol < symbols; symbol++)
    for (int prb = 0; prb < PRBS; prb++)
      for (int carrier = 0; carrier < 3; carrier++)
        for (int re_type = 0; re_type < 2; re_type++) begin
          record = PRBS * carrier + prb;
          amplitude = level[record];
          if (re_type == 0 && carrier == 0)
            amplitude = amplitude * (16 + symbol) / 16;
          if (re_type == 0 && carrier == 1)
            amplitude = amplitude * 16 / (16 + symbol);
          if (re_type == 0 && interferer[record] && symbol >= 2)
            amplitude = amplitude * 6;
          if (re_type == 1)
            amplitude = amplitude / 4;
          push_prb(carrier, symbol, prb, re_type, 32, amplitude);
          if (!rate_window && beats_accepted >= 1024) begin
            rate_window = 1'b1;
            rate_beats = 0;
            rate_idle_edges = 0;
            rate_start_ns = $realtime;
            rate_last_ns = $realtime;
          end
          wait_queue_below(96);
        end
  wait_idle(0);
  rate_window = 1'b0;

  wait_cycles(300);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  settle_events();
  check_counters();
  dump_all();

  window_us = (rate_last_ns - rate_start_ns) / 1000.0;
  if (window_us <= 0.0) begin
    bench_error("no throughput window");
  end else begin
    if (rate_idle_edges > 1)
      bench_error($sformatf("the source was idle in %0d cycles of the throughput window", rate_idle_edges));
    rate = 6.0 * rate_beats / window_us;
    $display("workload: %0d beats over %0.3f us of simulated time, %0d cycles without a beat on offer",
             rate_beats, window_us, rate_idle_edges);
    $display("FIGURE re_rate_mps %0.1f", rate);
  end
endtask

// 2. RESETS
// The beat on offer since the reset must go in the cycle in which re_ready first rises.
task automatic check_first_beat();
  wait_cycles(2);
  if (sweep_delay < 0 || first_accept_cycle != release_cycle + sweep_delay)
    bench_error($sformatf("the beat waiting since reset was taken at cycle %0d, re_ready rose at %0d",
                          first_accept_cycle, release_cycle + sweep_delay));
endtask

task automatic reset_round(int round);
  logic [31:0] value;
  bit answered;
  int flight_ticket;
  int reset_ticket;
  int first_ticket;

  ctl_write_reg(REG_AVG, 32'h0000_0502);
  ctl_write_reg(REG_NB, 32'h0001_0000);
  ctl_write_reg(REG_HIST, 32'h2003_5010);
  evt_ready_mode = (round == 3) ? 2 : 1;
  dump_ready_mode = 1;
  events_may_be_lost = (round == 3);
  fork
    push_random_traffic(60, (round == 0) ? 0 : 2, 0, 24);
  join_none
  wait_cycles($urandom_range(600, 200));
  if (round == 1) begin
    ctl_write_reg(REG_DUMP, 32'd1);
    wait_cycles($urandom_range(900, 100));
  end
  disable fork;

  // A read in flight as the reset falls may go unanswered, one made in reset must.
  ctl_queue(1'b0, REG_ID, '0, 1'b0, flight_ticket);
  wait_cycles($urandom_range(3, 1));
  start_reset(16);
  wait_cycles(8);
  ctl_queue(1'b0, REG_ID, '0, 1'b1, reset_ticket);
  push_constant_prb(1, 0, 17, 0, 32, 900, -400);
  ctl_queue(1'b0, REG_STATUS, '0, 1'b0, first_ticket);
  wait_release();
  evt_ready_mode = 0;
  dump_ready_mode = 0;
  events_may_be_lost = 1'b0;
  ctl_wait(flight_ticket, value, answered);
  ctl_wait(reset_ticket, value, answered);
  if (answered)
    bench_error("a request made in reset was answered");

  // First cycle after the reset
  ctl_wait(first_ticket, value, answered);
  if (!answered || value[0] !== 1'b0)
    bench_error($sformatf("STATUS in the first cycle after reset: answered %b, value %08h, expected READY 0", answered, value));

  // A second reset in the middle of the sweep
  if (round == 2) begin
    wait_cycles(100);
    start_reset(16);
    push_constant_prb(1, 0, 17, 0, 32, 900, -400);
    ctl_queue(1'b0, REG_ID, '0, 1'b0, first_ticket);
    wait_release();
    ctl_wait(first_ticket, value, answered);
    if (!answered || value[31:8] !== 24'h15E501)
      bench_error($sformatf("ID in the first cycle after the second reset: answered %b, value %08h", answered, value));
  end
  check_reset_values();
  wait_ready();
  check_first_beat();
  ctl_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0003);
  wait_idle(300);
  check_counters();
  dump_all();
  for (int r = 0; r < RECORDS; r++)
    if (r != PRBS + 17 && (dumped_average[r] !== '0 || dumped_histogram[r] !== '0))
      bench_error($sformatf("record %0d not zero after the sweep", r));
  if (dumped_average[PRBS + 17] === '0)
    bench_error("the beat offered in the first cycle after reset made no update");
  settle_events();
endtask

task automatic test_resets();
  logic [31:0] value;
  bit answered;
  int first_ticket;

  // Random start: the inputs move before the first reset, and nothing is judged.
  reset_cycles_left = 0;
  core_rst_n = 1'b1;
  ctl_junk = 1'b1;
  evt_ready_mode = 1;
  dump_ready_mode = 1;
  repeat ($urandom_range(60, 8)) begin
    @(posedge core_clk);
    if (beat_queue.size() < 4)
      beat_queue.push_back(make_beat(junk_data(), $urandom_range(3), $urandom_range(15), $urandom_range(511),
                                     $urandom_range(15), $urandom_range(3), 1'($urandom), 0));
  end
  ctl_junk = 1'b0;
  evt_ready_mode = 0;
  dump_ready_mode = 0;

  // The first cycle after reset: a control read and an RE beat
  start_reset(16);
  push_constant_prb(0, 0, 5, 0, 32, 1200, 300);
  ctl_queue(1'b0, REG_STATUS, '0, 1'b0, first_ticket);
  wait_release();
  ctl_wait(first_ticket, value, answered);
  if (!answered || value[0] !== 1'b0)
    bench_error($sformatf("STATUS in the first cycle after reset: answered %b, value %08h, expected READY 0", answered, value));
  check_reset_values();
  wait_ready();
  check_first_beat();
  ctl_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0003);
  wait_idle(300);
  dump_all();
  for (int r = 0; r < RECORDS; r++)
    if (r != 5 && (dumped_average[r] !== '0 || dumped_histogram[r] !== '0))
      bench_error($sformatf("record %0d not zero after the first sweep", r));
  check_counters();

  for (int round = 0; round < 4; round++)
    reset_round(round);

  // Normal service after the resets
  ctl_write_reg(REG_PROFILE, 32'd1);
  push_random_traffic(40, 1, 3, 24);
  wait_idle(300);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  settle_events();
  check_counters();
  dump_all();
  if (sweep_delay < 0)
    bench_error("no sweep was measured");
  else
    $display("resets: re_ready rose %0d cycles after the last release", sweep_delay);
endtask

// 3. SAME-RECORD REQUESTS
// From idle lanes, PRBs of one beat with g idle cycles between them reach the pool g + 1 cycles
// apart, and PRBs of one whole stream 2 (g + 1) cycles apart (a stream starts when its first beat
// is in its lane). A burst of whole streams runs the lanes full, 12 / LANES cycles apart.
int pattern [$];

task automatic same_record_pattern(int beats, int gap);
  int record;
  for (int n = 0; n < pattern.size(); n++) begin
    record = pattern[n];
    push_constant_prb(record / PRBS, n % 14, record % PRBS, $urandom_range(1), beats,
                      200 + $urandom_range(20000), $urandom_range(3000), (n == 0) ? 0 : gap);
  end
  wait_idle(40);
endtask

task automatic same_record_patterns();
  for (int gap = 0; gap < 4; gap++) begin
    pattern = {0, 0};
    same_record_pattern(1, gap);
    pattern = {0, 0, 0, 0, 0};
    same_record_pattern(1, gap);
    pattern = {0, 4, 0};
    same_record_pattern(1, gap);
    pattern = {0, 4, 8, 0};
    same_record_pattern(1, gap);
    pattern = {0, 4, 4, 0, 8, 0};
    same_record_pattern(1, gap);
    pattern = {0, 1, 0, 2, 0};
    same_record_pattern(1, gap);
    pattern = {0, 0};
    same_record_pattern(2, gap);
    pattern = {0, 4, 0, 4};
    same_record_pattern(2, gap);
  end
  pattern = {0, 0, 0, 0, 0, 0, 0, 0};
  same_record_pattern(2, 0);
  pattern = {0, 4, 0, 4, 8, 0, 4, 0};
  same_record_pattern(2, 0);
  same_record_pattern(32, 0);
endtask

// Three one-beat PRBs on two records of one bank, with every pair of spacings from one to four
// cycles, so that each forwarding source is needed in every bank, also beside a dump.
task automatic spacing_patterns();
  int record;
  int gap;
  for (int bank = 0; bank < 4; bank++)
    for (int spacing = 0; spacing < 16; spacing++)
      for (int choice = 0; choice < 8; choice++) begin
        for (int n = 0; n < 3; n++) begin
          record = bank + 4 * ((choice >> n) & 1);
          gap = (n == 0) ? 0 : (n == 1) ? spacing % 4 : spacing / 4;
          push_constant_prb(record / PRBS, 0, record % PRBS, $urandom_range(1), 1,
                            200 + $urandom_range(20000), $urandom_range(3000), gap);
        end
        wait_idle(30);
      end
endtask

task automatic test_same_record();
  int records [8] = '{0, 4, 8, 1, 5, 2, 3, 7};
  int record;
  bit traffic_done;
  watchdog_cycles = 300000;
  start_test();
  ctl_write_reg(REG_AVG, 32'h0000_0201);
  ctl_write_reg(REG_NB, 32'h0003_0000);
  ctl_write_reg(REG_HIST, 32'h2801_6000);
  ctl_write_reg(REG_POOL, 32'h0000_0001);

  // Directed spacings, alone and beside a dump
  same_record_patterns();
  spacing_patterns();
  dump_all();
  ctl_write_reg(REG_DUMP, 32'd1);
  same_record_patterns();
  wait_dump(20000);
  traffic_done = 1'b0;
  fork
    begin
      spacing_patterns();
      traffic_done = 1'b1;
    end
    begin
      while (!traffic_done) begin
        if (!dump_active)
          ctl_write_reg(REG_DUMP, 32'd1);
        wait_cycles(1);
      end
    end
  join
  wait_dump(20000);
  dump_all();

  // Random dense traffic on eight records of the four banks, with dumps running throughout
  traffic_done = 1'b0;
  fork
    begin
      for (int n = 0; n < 1500; n++) begin
        record = records[$urandom_range(7)];
        push_constant_prb(record / PRBS, $urandom_range(13), record % PRBS, $urandom_range(1),
                          $urandom_range(4, 1), 200 + $urandom_range(20000), $urandom_range(3000),
                          ($urandom_range(3) == 0) ? $urandom_range(2) : 0);
        wait_queue_below(8);
      end
      wait_idle(0);
      traffic_done = 1'b1;
    end
    begin
      while (!traffic_done) begin
        if (!dump_active)
          ctl_write_reg(REG_DUMP, 32'd1);
        wait_cycles(1);
      end
    end
  join
  wait_dump(20000);
  wait_idle(300);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  settle_events();
  check_counters();
  dump_all();
endtask

// 4. AVERAGE STEP
task automatic step_updates(int count, int amplitude_a, int amplitude_b);
  for (int n = 0; n < count; n++) begin
    push_constant_prb(0, 0, 10, 0, 2, amplitude_a, 0);
    push_constant_prb(0, 0, 10, 1, 2, amplitude_a, 0);
    push_constant_prb(1, 0, 11, 0, 2, amplitude_b, 0);
    push_constant_prb(1, 0, 11, 1, 2, amplitude_b, 0);
    wait_queue_below(16);
  end
  wait_idle(200);
endtask

task automatic check_settled(int record, int code, bit slow_expected, string phase);
  logic [63:0] average = dumped_average[record];
  int errors_fast [2];
  int errors_slow [2];
  errors_fast[0] = int'(average[11:0]) - (code << 2);
  errors_fast[1] = int'(average[23:12]) - (code << 2);
  errors_slow[0] = int'(average[39:24]) - (code << 6);
  errors_slow[1] = int'(average[55:40]) - (code << 6);
  for (int t = 0; t < 2; t++) begin
    if (errors_fast[t] > 16 || errors_fast[t] < -16)
      bench_error($sformatf("%s: record %0d fast average of type %0d is %0.2f codes from %0d, over 0.5 dB",
                            phase, record, t, errors_fast[t] / 4.0, code));
    if (slow_expected && (errors_slow[t] > 256 || errors_slow[t] < -256))
      bench_error($sformatf("%s: record %0d slow average of type %0d is %0.2f codes from %0d, over 0.5 dB",
                            phase, record, t, errors_slow[t] / 64.0, code));
    if (!slow_expected && errors_slow[t] <= 256 && errors_slow[t] >= -256)
      bench_error($sformatf("%s: record %0d slow average of type %0d settled too early", phase, record, t));
  end
endtask

task automatic test_average_step();
  int code_a1 = 400;
  int code_b1 = 600;
  int amplitude_a1;
  int amplitude_a2;
  int amplitude_b1;
  int amplitude_b2;
  int code_a2;
  int code_b2;
  int record_a = 10;
  int record_b = PRBS + 11;
  watchdog_cycles = 200000;
  start_test();
  ctl_write_reg(REG_AVG, 32'h0000_0905);
  ctl_write_reg(REG_POOL, 32'd0);
  amplitude_a1 = amplitude_for_code(code_a1);
  amplitude_b1 = amplitude_for_code(code_b1);
  code_a1 = constant_code(amplitude_a1, 0, 12);
  code_b1 = constant_code(amplitude_b1, 0, 12);
  amplitude_a2 = amplitude_for_code(code_a1 + 40);
  amplitude_b2 = amplitude_for_code(code_b1 - 40);
  code_a2 = constant_code(amplitude_a2, 0, 12);
  code_b2 = constant_code(amplitude_b2, 0, 12);
  $display("average_step: record %0d steps from code %0d to %0d, record %0d from %0d to %0d",
           record_a, code_a1, code_a2, record_b, code_b1, code_b2);

  // Seeding: the first update after the sweep takes the input directly.
  step_updates(1, amplitude_a1, amplitude_b1);
  dump_all();
  if (dumped_average[record_a] !== {8'd0, 16'(code_a1 << 6), 16'(code_a1 << 6), 12'(code_a1 << 2), 12'(code_a1 << 2)})
    bench_error($sformatf("record %0d after its first update: %016h", record_a, dumped_average[record_a]));

  // Step: the fast averages settle within 150 updates, the slow ones take about 2,600.
  step_updates(150, amplitude_a2, amplitude_b2);
  dump_all();
  check_settled(record_a, code_a2, 1'b0, "150 updates after the step");
  check_settled(record_b, code_b2, 1'b0, "150 updates after the step");
  step_updates(2450, amplitude_a2, amplitude_b2);
  dump_all();
  check_settled(record_a, code_a2, 1'b1, "2600 updates after the step");
  check_settled(record_b, code_b2, 1'b1, "2600 updates after the step");

  // Shifts beyond the 0.5 dB range are held as written.
  ctl_write_reg(REG_AVG, 32'h0000_0F07);
  ctl_expect(REG_AVG, 32'h0000_0F07);
  step_updates(60, amplitude_a1, amplitude_b1);
  dump_all();

  // A zero shift takes every input, and a zero input empties the average so that the next seeds it.
  ctl_write_reg(REG_AVG, 32'h0000_0000);
  step_updates(2, 0, amplitude_b2);
  ctl_write_reg(REG_AVG, 32'h0000_0603);
  step_updates(1, amplitude_a2, 0);
  step_updates(7, amplitude_a1, amplitude_b1);
  dump_all();

  // Every K_FAST and every K_SLOW, on two records of each bank with random inputs. A dump follows
  // each setting, because later settings can hide an error made under an earlier one.
  for (int n = 0; n < 16; n++) begin
    ctl_write_reg(REG_AVG, {20'd0, 4'(n), 5'd0, 3'(n + n / 8)});
    for (int round = 0; round < 3; round++)
      for (int record = 400; record < 408; record++) begin
        push_prb(record / PRBS, 0, record % PRBS, 0, 2, random_amplitude(60, 820));
        push_prb(record / PRBS, 0, record % PRBS, 1, 2, random_amplitude(60, 820));
        wait_queue_below(16);
      end
    wait_idle(60);
    dump_all();
  end
  wait_cycles(100);
  settle_events();
  check_counters();
endtask

// 5. BACK-PRESSURE
task automatic test_backpressure();
  bit traffic_done;
  watchdog_cycles = 250000;
  start_test();
  ctl_write_reg(REG_NB, 32'h0002_0004);
  evt_ready_mode = 1;
  evt_ready_percent = 50;
  dump_ready_mode = 1;
  dump_ready_percent = 40;
  traffic_done = 1'b0;
  fork
    begin
      push_random_traffic(400, 3, 0, 24, 20);
      wait_idle(0);
      traffic_done = 1'b1;
    end
    begin
      for (int n = 0; n < 2; n++) begin
        wait_cycles(500);
        ctl_write_reg(REG_DUMP, 32'd1);
        wait_dump(30000);
      end
    end
  join
  wait_idle(300);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  dump_ready_percent = 20;
  dump_all();
  settle_events();
  check_counters();
endtask

// 6. CONTROL
task automatic test_control();
  logic [31:0] value;
  longint sum_beats;
  longint sum_records;
  longint sum_drops;
  int words;
  int rw_regs [5] = '{REG_CTRL, REG_AVG, REG_NB, REG_HIST, REG_POOL};
  logic [31:0] rw_masks [5] = '{MASK_CTRL, MASK_AVG, MASK_NB, MASK_HIST, MASK_POOL};
  logic [31:0] random_value;
  bit traffic_done;
  int slopes_before;
  watchdog_cycles = 150000;
  wait_release();

  // Reset values, read during the sweep
  ctl_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0001);
  begin
    int lanes;
    check_id(lanes);
  end
  check_reset_values();
  for (int address = REG_BEAT_COUNT; address <= REG_LOST_COUNT; address++)
    ctl_expect(address, 32'd0);
  ctl_expect(REG_PROFILE, 32'd0);
  for (int address = 'h0E; address < 64; address++)
    ctl_expect(address, 32'd0);
  wait_ready();
  ctl_expect(REG_STATUS, 32'h0000_0001, 32'h0000_FF0F);

  // Writable fields
  for (int n = 0; n < 5; n++) begin
    ctl_write_reg(rw_regs[n], 32'hFFFF_FFFF);
    ctl_expect(rw_regs[n], rw_masks[n]);
    ctl_write_reg(rw_regs[n], 32'h0000_0000);
    ctl_expect(rw_regs[n], 32'h0000_0000);
    random_value = $urandom;
    ctl_write_reg(rw_regs[n], random_value);
    ctl_expect(rw_regs[n], random_value & rw_masks[n]);
  end
  ctl_write_reg(REG_CTRL, RESET_CTRL);
  ctl_write_reg(REG_AVG, RESET_AVG);
  ctl_write_reg(REG_NB, RESET_NB);
  ctl_write_reg(REG_HIST, RESET_HIST);
  ctl_write_reg(REG_POOL, RESET_POOL);
  check_reset_values();

  // Requests back to back, each in the cycle after the previous answer
  begin
    int tickets [8];
    int addresses [8] = '{REG_CTRL, REG_AVG, REG_NB, REG_HIST, REG_POOL, REG_DUMP, REG_PROFILE, 'h3F};
    logic [31:0] expected [8] = '{RESET_CTRL, RESET_AVG, RESET_NB, RESET_HIST, RESET_POOL, 0, 0, 0};
    bit answered;
    for (int n = 0; n < 8; n++)
      ctl_queue(1'b0, addresses[n], '0, 1'b0, tickets[n]);
    for (int n = 0; n < 8; n++) begin
      ctl_wait(tickets[n], value, answered);
      if (!answered || value !== expected[n])
        bench_error($sformatf("back-to-back read of %02h: answered %b, value %08h, expected %08h",
                              addresses[n], answered, value, expected[n]));
    end
  end

  // Read-only and unlisted words ignore writes.
  ctl_write_reg(REG_ID, 32'h0000_0000);
  ctl_write_reg(REG_STATUS, 32'hFFFF_FFFF);
  for (int address = 'h0E; address < 64; address++)
    ctl_write_reg(address, 32'hFFFF_FFFF);
  begin
    int lanes;
    check_id(lanes);
  end
  ctl_expect(REG_STATUS, 32'h0000_0001, 32'h0000_FF0F);
  for (int address = 'h0E; address < 64; address++)
    ctl_expect(address, 32'd0);
  check_reset_values();

  // Clear-on-read counters read during traffic lose and repeat no count.
  sum_beats = 0;
  sum_records = 0;
  sum_drops = 0;
  traffic_done = 1'b0;
  fork
    begin
      push_random_traffic(150, 2, 0, 16);
      wait_idle(0);
      traffic_done = 1'b1;
    end
    begin
      while (!traffic_done) begin
        ctl_read_reg(REG_BEAT_COUNT, value);
        sum_beats += value;
        ctl_read_reg(REG_RECORD_COUNT, value);
        sum_records += value;
        ctl_read_reg(REG_DROP_COUNT, value);
        sum_drops += value;
        wait_cycles($urandom_range(6));
      end
    end
  join
  wait_idle(300);
  ctl_read_reg(REG_BEAT_COUNT, value);
  sum_beats += value;
  ctl_read_reg(REG_RECORD_COUNT, value);
  sum_records += value;
  ctl_read_reg(REG_DROP_COUNT, value);
  sum_drops += value;
  if (sum_beats != sb_beat_count || sum_records != sb_record_count || sum_drops != sb_drop_count)
    bench_error($sformatf("counter reads during traffic add up to %0d beats, %0d records, %0d drops; expected %0d, %0d, %0d",
                          sum_beats, sum_records, sum_drops, sb_beat_count, sb_record_count, sb_drop_count));
  sb_beat_count = 0;
  sb_record_count = 0;
  sb_drop_count = 0;
  check_counters();
  check_counters();

  // ENABLE cleared: every beat is discarded.
  ctl_write_reg(REG_CTRL, 32'd0);
  push_random_traffic(12, 0, 0, 16);
  wait_idle(200);
  ctl_write_reg(REG_CTRL, 32'd1);
  check_counters();

  // Dump start while busy, reads of DUMP and STATUS
  dump_ready_mode = 2;
  words = dump_words_seen;
  ctl_write_reg(REG_DUMP, 32'd1);
  wait_cycles(40);
  ctl_expect(REG_DUMP, 32'd1);
  ctl_expect(REG_STATUS, 32'h0000_0003, 32'h0000_0003);
  ctl_write_reg(REG_DUMP, 32'd1);
  ctl_read_reg(REG_PROFILE, value);
  dump_ready_mode = 1;
  dump_ready_percent = 60;
  wait_dump(20000);
  wait_cycles(3000);
  if (dump_words_seen - words != 2 * RECORDS)
    bench_error($sformatf("%0d dump words for one dump and one start while busy", dump_words_seen - words));
  ctl_expect(REG_DUMP, 32'd0);
  ctl_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0003);
  dump_ready_mode = 0;
  words = dump_words_seen;
  ctl_write_reg(REG_DUMP, 32'hFFFF_FFFE);
  ctl_read_reg(REG_DUMP, value);
  wait_cycles(2000);
  if (dump_words_seen != words)
    bench_error("a DUMP write with bit 0 clear started a dump");

  // PROFILE closes every slot exactly once per write.
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  settle_events();
  slopes_before = slopes_seen;
  for (int symbol = 0; symbol < 4; symbol++)
    for (int prb = 0; prb < 6; prb++) begin
      push_prb(0, symbol, prb, 0, 4, random_amplitude(200, 600));
      push_prb(1, symbol + 3, prb, 0, 4, random_amplitude(200, 600));
    end
  wait_idle(300);
  ctl_read_reg(REG_PROFILE, value);
  ctl_write_reg(REG_PROFILE, 32'hFFFF_FFFE);
  wait_cycles(300);
  if (slopes_seen != slopes_before)
    bench_error("a slope event without a PROFILE write");
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  if (slopes_seen - slopes_before != 2)
    bench_error($sformatf("%0d slope events after two PROFILE writes, expected 2", slopes_seen - slopes_before));
  settle_events();
  check_counters();
  dump_all();
endtask

// 7. PERSISTENCE, HISTOGRAM, SLOPES AND EVENT LOSS
task automatic persistence_run(int record, int low_code, int high_code, int count);
  int low = amplitude_for_code(low_code);
  int high = amplitude_for_code(high_code);
  push_constant_prb(record / PRBS, 1, record % PRBS, 0, 2, low, 0);
  for (int n = 0; n < count; n++) begin
    push_constant_prb(record / PRBS, 1, record % PRBS, 0, 2, high, 0);
    if (n % 3 == 0)
      push_constant_prb(record / PRBS, 1, record % PRBS, 1, 2, high, 0);
    wait_queue_below(16);
  end
  for (int n = 0; n < 4; n++)
    push_constant_prb(record / PRBS, 1, record % PRBS, 0, 2, low, 0);
  for (int n = 0; n < 12; n++)
    push_constant_prb(record / PRBS, 1, record % PRBS, 0, 2, high, 0);
  wait_idle(100);
endtask

task automatic slope_symbol(int carrier, int symbol, int code, int prbs);
  for (int prb = 0; prb < prbs; prb++) begin
    push_constant_prb(carrier, symbol, 100 + prb, 0, 2, amplitude_for_code(code + prb % 3), 0);
    push_constant_prb(carrier, symbol, 100 + prb, 1, 2, amplitude_for_code(code), 0);
  end
endtask

task automatic test_events();
  logic [31:0] value;
  int hits_before;
  logic [31:0] histogram_settings [6] = '{32'h0100_0064, 32'hFF0F_7000, 32'hC801_31F4, 32'h1004_6000,
                                          32'h3000_23FF, 32'h0508_4020};
  watchdog_cycles = 200000;
  start_test();
  ctl_write_reg(REG_POOL, 32'd0);

  // Persistence: fast average follows at once, slow one barely moves.
  ctl_write_reg(REG_AVG, 32'h0000_0F00);
  ctl_write_reg(REG_NB, 32'h0005_0008);
  persistence_run(20, 300, 400, 300);
  ctl_write_reg(REG_NB, 32'h00FF_0008);
  persistence_run(PRBS + 21, 300, 400, 300);
  ctl_write_reg(REG_NB, 32'h0000_0000);
  persistence_run(22, 300, 400, 20);
  ctl_write_reg(REG_NB, 32'h0001_0030);
  persistence_run(2 * PRBS + 23, 300, 400, 20);
  persistence_run(24, 300, 340, 20);
  ctl_write_reg(REG_NB, 32'h0004_03FF);
  persistence_run(25, 0, 1000, 20);
  wait_cycles(100);
  dump_all();
  if (sb_hit_count < 4)
    bench_error($sformatf("persistence runs raised %0d hits, the stimulus expects at least 4", sb_hit_count));

  // Histogram settings
  ctl_write_reg(REG_AVG, RESET_AVG);
  ctl_write_reg(REG_NB, RESET_NB);
  for (int n = 0; n < 6; n++) begin
    ctl_write_reg(REG_HIST, histogram_settings[n]);
    for (int k = 0; k < 40; k++) begin
      push_prb($urandom_range(2), 2, 40 + n * 4 + $urandom_range(3), $urandom_range(1), 2 * $urandom_range(1, 4),
               random_amplitude(0, 833));
      wait_queue_below(16);
    end
    wait_idle(100);
  end
  dump_all();
  ctl_write_reg(REG_HIST, RESET_HIST);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  settle_events();

  // Slot slopes: rising, falling, one symbol, a slot closed by a lower symbol, saturation
  ctl_write_reg(REG_POOL, 32'd0);
  for (int symbol = 0; symbol < 14; symbol++) begin
    slope_symbol(0, symbol, 300 + 7 * symbol, 3);
    if (symbol == 2 || symbol == 5 || symbol == 9)
      slope_symbol(1, symbol, 700 - 11 * symbol, 4);
    if (symbol == 4)
      slope_symbol(2, symbol, 500, 3);
    wait_queue_below(16);
  end
  slope_symbol(1, 1, 400, 2);
  slope_symbol(1, 3, 410, 2);
  wait_idle(300);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  slope_symbol(0, 0, 40, 2);
  slope_symbol(0, 1, 820, 2);
  slope_symbol(1, 0, 820, 2);
  slope_symbol(1, 1, 20, 2);
  slope_symbol(2, 6, 100, 2);
  slope_symbol(2, 7, 110, 2);
  slope_symbol(2, 7, 111, 2);
  slope_symbol(2, 3, 300, 2);
  wait_idle(300);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  settle_events();
  check_counters();

  // Event queue overflow: hits and slopes pile up behind a low evt_ready.
  ctl_write_reg(REG_AVG, 32'h0000_0F00);
  ctl_write_reg(REG_NB, 32'h0001_0000);
  evt_ready_mode = 2;
  events_may_be_lost = 1'b1;
  hits_before = hits_seen;
  for (int pass = 0; pass < 3; pass++)
    for (int n = 0; n < 40; n++)
      push_constant_prb(n % 3, pass, 150 + n, 0, 2, amplitude_for_code(pass == 0 ? 200 : 300), 0);
  wait_idle(300);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  evt_ready_mode = 0;
  wait_cycles(100);
  if (hits_seen - hits_before < 8)
    bench_error($sformatf("%0d of 40 hits came out of a full queue, expected at least the 8 queued", hits_seen - hits_before));
  $display("events: %0d of 40 hits and %0d slopes delivered with evt_ready low", hits_seen - hits_before, slopes_seen);
  settle_events();
  events_may_be_lost = 1'b0;
  check_counters();
  ctl_expect(REG_LOST_COUNT, 32'd0);
endtask

// 8. MEMORY BIST
// mbist_start changes on the falling clock edge. Driven at the rising edge, the RTL and the
// netlist simulations took it in different cycles.
task automatic drive_mbist_start(input logic value);
  @(negedge core_clk);
  mbist_start = value;
endtask

task automatic bist_run(bit drop_start_early, int offset);
  longint start_cycle;
  longint done_cycle;
  longint run_end = 0;
  longint ready_edges [$];  // edges at which re_ready was high before the run ended
  int words;
  logic [31:0] value;
  drive_mbist_start(1'b1);
  start_cycle = cycle;
  done_cycle = 0;
  words = dump_words_seen;
  fork
    begin
      // Beats are taken until the run begins, so the records are cleared where it ends: at
      // mbist_done, or where re_ready rises again once the run is surely under way.
      while (cycle < start_cycle + offset + 2560 + 400 && done_cycle == 0) begin
        @(negedge core_clk);
        if (mbist_done === 1'b1)
          done_cycle = cycle;
        if (run_end == 0 && (mbist_done === 1'b1 || (re_ready === 1'b1 && cycle > start_cycle + offset + 400))) begin
          run_end = cycle;
          scoreboard_clear_records();
        end
        if (run_end == 0 && re_ready === 1'b1)
          ready_edges.push_back(cycle + 1);
        if (done_cycle == 0 && cycle < start_cycle + offset + 2560 && dump_valid === 1'b1)
          bench_error("dump word during BIST");
        if (drop_start_early && cycle == start_cycle + 50)
          mbist_start = 1'b0;
        if (cycle == start_cycle + offset + 20)
          push_constant_prb(2, 0, 200, 0, 32, 700, 100);
      end
      if (run_end == 0)
        scoreboard_clear_records();
      foreach (ready_edges[n])
        if (done_cycle != 0 && ready_edges[n] >= done_cycle - BIST_OPERATIONS && ready_edges[n] < done_cycle)
          bench_error($sformatf("re_ready high %0d cycles before mbist_done, within the run", done_cycle - ready_edges[n]));
      if (done_cycle == 0 && run_end != 0 && run_end < start_cycle + offset + QUIET_CYCLES + BIST_OPERATIONS)
        bench_error($sformatf("re_ready rose again %0d cycles after the start, too soon for a whole run", run_end - start_cycle));
    end
    begin
      wait_cycles(offset + 100);
      ctl_expect(REG_STATUS, 32'h0000_0005, 32'h0000_FF0F);
      ctl_write_reg(REG_DUMP, 32'd1);
    end
  join
  if (!drop_start_early) begin
    if (done_cycle == 0)
      bench_error("mbist_done never rose");
    else if (done_cycle - start_cycle < offset + 2560 || done_cycle - start_cycle > offset + 2560 + 300)
      bench_error($sformatf("BIST took %0d cycles from start, expected %0d to %0d",
                            done_cycle - start_cycle, offset + 2560, offset + 2860));
    if (mbist_fail !== 8'd0)
      bench_error($sformatf("mbist_fail %b", mbist_fail));
  end else begin
    wait_cycles(400);
  end
  ctl_expect(REG_STATUS, drop_start_early ? 32'h0000_0001 : 32'h0000_0009,
             drop_start_early ? 32'h0000_FF05 : 32'h0000_FF0D);
  wait_dump(20000);
  wait_idle(100);
  if (!drop_start_early) begin
    wait_cycles(50);
    if (mbist_done !== 1'b1)
      bench_error("mbist_done fell while mbist_start was high");
    drive_mbist_start(1'b0);
    wait_cycles(8);
    if (mbist_done !== 1'b0)
      bench_error("mbist_done still high after mbist_start fell");
    if (mbist_fail !== 8'd0)
      bench_error("mbist_fail changed after mbist_start fell");
  end
  dump_all();
  check_counters();
endtask

task automatic test_bist();
  watchdog_cycles = 120000;
  start_test();
  push_random_traffic(120, 0, 0, 24);
  wait_idle(300);
  bist_run(1'b0, 0);
  push_random_traffic(60, 1, 5, 24);
  wait_idle(300);
  bist_run(1'b1, 0);
  push_random_traffic(60, 0, 9, 24);
  wait_idle(300);

  // BIST asked for during the sweep starts after it.
  @(posedge core_clk);
  sweep_check = 1'b0;
  apply_reset(16);
  bist_run(1'b0, 256);
  sweep_check = 1'b1;
  push_random_traffic(40, 0, 2, 24);
  wait_idle(300);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  settle_events();
  check_counters();
  dump_all();
endtask

// BIST beside traffic. A burst of one-beat PRBs on one bank keeps beats at the port, codes in the
// lanes and updates in the pool and the bank. The start edge comes a number of cycles after the
// first beat of the burst is taken or after its last one. The slice takes beats until the run
// begins and none from its first operation to mbist_done. BIST must leave every record zero, with
// the beats held at the port going in after it, and returns the cycles from the last beat taken
// before BIST to mbist_done.
task automatic bist_beside_traffic(input int lead, input bit after_burst, input int bank, input int prbs,
                                   output longint finish, output longint lag);
  longint start_cycle;
  longint done_cycle = 0;
  longint accepted_before;
  longint accept_cycle;
  longint ready_edges [$];  // edges at which re_ready was high before mbist_done
  int record;
  for (int n = 0; n < prbs; n++) begin
    record = bank + 4 * (n % 3);
    push_constant_prb(record / PRBS, n % 14, record % PRBS, (n / 3) % 2, 1,
                      200 + $urandom_range(20000), $urandom_range(3000), 0);
  end
  accepted_before = beats_accepted;
  if (after_burst)
    while (beat_queue.size() > 0 || beat_held)
      @(negedge core_clk);
  else
    while (beats_accepted == accepted_before)
      @(negedge core_clk);
  repeat (lead) @(negedge core_clk);
  mbist_start = 1'b1;
  start_cycle = cycle;
  accept_cycle = last_accept_cycle;
  while (done_cycle == 0 && cycle < start_cycle + BIST_CYCLES + 400) begin
    if (re_ready === 1'b1)
      ready_edges.push_back(cycle + 1);
    @(negedge core_clk);
    if (mbist_done === 1'b1)
      done_cycle = cycle;
    if (done_cycle == 0 && cycle <= start_cycle + 4)
      accept_cycle = last_accept_cycle;
  end
  scoreboard_clear_records();
  foreach (ready_edges[n])
    if (done_cycle != 0 && ready_edges[n] >= done_cycle - BIST_OPERATIONS && ready_edges[n] < done_cycle)
      bench_error($sformatf("re_ready high %0d cycles before mbist_done, within the run", done_cycle - ready_edges[n]));

  if (done_cycle == 0)
    bench_error($sformatf("mbist_done never rose after a start %0d cycles into the burst", lead));
  else if (done_cycle - start_cycle < BIST_CYCLES)
    bench_error($sformatf("BIST took %0d cycles from a start beside traffic, at least %0d expected",
                          done_cycle - start_cycle, BIST_CYCLES));
  if (mbist_fail !== 8'd0)
    bench_error($sformatf("mbist_fail %b after a start beside traffic", mbist_fail));
  finish = done_cycle - accept_cycle;
  lag = start_cycle - accept_cycle;
  wait_idle(100);
  dump_all();
  drive_mbist_start(1'b0);
  wait_cycles(8);
  if (mbist_done !== 1'b0)
    bench_error("mbist_done still high after mbist_start fell");
endtask

task automatic test_bist_traffic();
  longint finish;
  longint lag;
  longint drained;
  watchdog_cycles = 400000;
  start_test();

  // Starts while the burst is still at the port
  for (int lead = 0; lead < 48; lead += 4)
    bist_beside_traffic(lead, 1'b0, (lead / 4) % 4, 24, finish, lag);

  // Starts after the last beat. The quiet window opens when the last update has been written, or
  // at the start if that comes later, so mbist_done follows the later of the two.
  bist_beside_traffic(0, 1'b1, 0, 24, drained, lag);
  for (int lead = 1; lead < 100; lead += 3) begin
    bist_beside_traffic(lead, 1'b1, lead % 4, 24, finish, lag);
    if (finish != ((drained > lag + BIST_CYCLES) ? drained : lag + BIST_CYCLES))
      bench_error($sformatf("BIST started %0d cycles after the last beat ended %0d cycles after it, expected %0d",
                            lag, finish, (drained > lag + BIST_CYCLES) ? drained : lag + BIST_CYCLES));
  end
  $display("bist_traffic: BIST ends %0d cycles after the last beat of a burst that it meets", drained);

  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  settle_events();
  check_counters();
endtask

// 9. LOG CODE
function automatic longint square_root(longint value);
  longint root = longint'($floor($sqrt(real'(value))));
  while (root * root > value)
    root--;
  while ((root + 1) * (root + 1) <= value)
    root++;
  return root;
endfunction

// Two beats whose 12 REs add up to the given power: exactly by taking the largest square each
// time, or, above 12 full-scale REs, to within 65,536 below it by even parts.
task automatic push_power_prb(int carrier, int prb, int re_type, longint power);
  logic [191:0] data [2];
  longint part [24];
  longint rest = power;
  longint even;
  if (power <= 64'd12 * 32767 * 32767) begin
    for (int n = 0; n < 24; n++) begin
      part[n] = square_root(rest);
      if (part[n] > 32767)
        part[n] = 32767;
      rest -= part[n] * part[n];
    end
  end else begin
    even = square_root(power / 24);
    for (int n = 0; n < 24; n++) begin
      part[n] = even;
      rest -= even * even;
    end
    for (int n = 0; n < 24; n++)
      while (part[n] < 32767 && 2 * part[n] + 1 <= rest) begin
        rest -= 2 * part[n] + 1;
        part[n]++;
      end
  end
  if (rest < 0 || rest >= 65536 || (power <= 64'd12 * 32767 * 32767 && rest != 0))
    bench_error($sformatf("stimulus fault: power %0d left %0d over", power, rest));
  for (int n = 0; n < 24; n++)
    data[n / 12][16 * (n % 12) +: 16] = 16'(part[n]);
  beat_queue.push_back(make_beat(data[0], carrier, 0, prb, 0, re_type, 1'b0, 0));
  beat_queue.push_back(make_beat(data[1], carrier, 0, prb, 0, re_type, 1'b1, 0));
endtask

// Every leading-one position and every six-bit mantissa that 12 REs can reach, each once.
task automatic test_log_code();
  longint powers [$];
  longint power;
  int slot;
  watchdog_cycles = 100000;
  start_test();
  ctl_write_reg(REG_AVG, 32'h0000_0000);
  ctl_write_reg(REG_POOL, 32'h0000_0000);
  powers.push_back(0);
  for (int lead = 0; lead < 35; lead++)
    for (int mantissa = 0; mantissa < 64; mantissa++) begin
      if (lead < 6) begin
        if (mantissa % (1 << (6 - lead)) != 0)
          continue;
        power = (longint'(1) << lead) + (mantissa >> (6 - lead));
      end else begin
        power = longint'(64 + mantissa) << (lead - 6);
        if (lead >= 22)
          power += 65536 + longint'({$urandom, $urandom} >> 1) % ((longint'(1) << (lead - 6)) - 65536);
        else if (lead > 6)
          power += longint'($urandom >> 1) % (longint'(1) << (lead - 6));
      end
      if (power <= 64'd12 * 2 * 32767 * 32767)
        powers.push_back(power);
    end
  slot = 0;
  foreach (powers[n]) begin
    push_power_prb((slot / 2) / PRBS, (slot / 2) % PRBS, slot % 2, powers[n]);
    slot++;
    wait_queue_below(32);
    if (slot == 2 * RECORDS || n == powers.size() - 1) begin
      wait_idle(200);
      dump_all();
      slot = 0;
    end
  end
  $display("log_code: %0d stream powers, one a record update", powers.size());
  wait_cycles(100);
  settle_events();
  check_counters();
endtask

// 10. MODEL CASE
logic [255:0] case_stimulus [0:8191];
logic [255:0] case_dump [0:1023];
logic [47:0] case_hits [0:1023];
logic [47:0] case_slopes [0:1023];
logic [31:0] case_counts [0:7];

task automatic run_case(string name);
  int entries;
  logic [255:0] entry;
  logic [31:0] value;
  logic [63:0] expected_average [RECORDS];
  logic [127:0] expected_histogram [RECORDS];
  int record;
  int hits;
  int slopes;
  int position;

  // Each file holds its entry count first and again after its last entry.
  foreach (case_stimulus[n])
    case_stimulus[n] = '1;
  foreach (case_dump[n])
    case_dump[n] = '1;
  foreach (case_hits[n])
    case_hits[n] = '1;
  foreach (case_slopes[n])
    case_slopes[n] = '1;
  foreach (case_counts[n])
    case_counts[n] = '1;
  $readmemh({name, "/stimulus.hex"}, case_stimulus);
  $readmemh({name, "/dump.hex"}, case_dump);
  $readmemh({name, "/hits.hex"}, case_hits);
  $readmemh({name, "/slopes.hex"}, case_slopes);
  $readmemh({name, "/counts.hex"}, case_counts);
  if (case_stimulus[0] >= 8191 || case_stimulus[case_stimulus[0] + 1] !== case_stimulus[0] ||
      case_dump[0] >= 1023 || case_dump[case_dump[0] + 1] !== case_dump[0] ||
      case_hits[0] >= 1023 || case_hits[case_hits[0] + 1] !== case_hits[0] ||
      case_slopes[0] >= 1023 || case_slopes[case_slopes[0] + 1] !== case_slopes[0] ||
      case_counts[0] !== 32'd4 || case_counts[5] !== 32'd4) begin
    bench_error($sformatf("case %s: a file is missing, truncated or unreadable", name));
    return;
  end

  @(posedge core_clk);
  apply_reset(16);
  wait_ready();
  received_events.delete();
  entries = int'(case_stimulus[0]);
  for (int n = 1; n <= entries; n++) begin
    entry = case_stimulus[n];
    if ($isunknown(entry)) begin
      bench_error($sformatf("case %s: stimulus entry %0d unreadable", name, n));
      return;
    end
    case (entry[255:252])
      4'd1: begin
        beat_queue.push_back(make_beat(entry[191:0], int'(entry[193:192]), int'(entry[197:194]),
                                       int'(entry[206:198]), int'(entry[210:207]), int'(entry[212:211]),
                                       entry[213], int'(entry[231:224])));
        wait_queue_below(16);
      end
      4'd2: begin
        wait_idle(300);
        ctl_write_reg(int'(entry[37:32]), entry[31:0]);
      end
      default: bench_error($sformatf("case %s: stimulus entry %0d of unknown kind %0d", name, n, entry[255:252]));
    endcase
  end
  wait_idle(300);
  wait_cycles(300);

  // Model against the bench scoreboard, before the slice is read
  for (int r = 0; r < RECORDS; r++) begin
    expected_average[r] = '0;
    expected_histogram[r] = '0;
  end
  for (int n = 1; n <= int'(case_dump[0]); n++) begin
    record = int'(case_dump[n][201:192]);
    expected_average[record] = case_dump[n][63:0];
    expected_histogram[record] = case_dump[n][191:64];
  end
  for (int r = 0; r < RECORDS; r++)
    if (sb_average[r] !== expected_average[r] || sb_histogram[r] !== expected_histogram[r])
      bench_error($sformatf("case %s: record %0d, model %016h %032h, scoreboard %016h %032h", name, r,
                            expected_average[r], expected_histogram[r], sb_average[r], sb_histogram[r]));
  if (sb_beat_count != case_counts[1] || sb_record_count != case_counts[2] || sb_drop_count != case_counts[3] ||
      sb_hit_count != case_counts[4])
    bench_error($sformatf("case %s: model counts %0d %0d %0d %0d, scoreboard %0d %0d %0d %0d", name,
                          case_counts[1], case_counts[2], case_counts[3], case_counts[4],
                          sb_beat_count, sb_record_count, sb_drop_count, sb_hit_count));

  // Slice against the model
  settle_events();
  hits = 0;
  slopes = 0;
  foreach (received_events[n]) begin
    if (received_events[n][47:46] == 2'd0) begin
      hits++;
      if (hits > int'(case_hits[0]) || received_events[n] !== case_hits[hits])
        bench_error($sformatf("case %s: hit %0d is %012h, model %012h", name, hits, received_events[n],
                              (hits <= int'(case_hits[0])) ? case_hits[hits] : 48'd0));
    end else begin
      slopes++;
      if (slopes > int'(case_slopes[0]) || received_events[n] !== case_slopes[slopes])
        bench_error($sformatf("case %s: slope %0d is %012h, model %012h", name, slopes, received_events[n],
                              (slopes <= int'(case_slopes[0])) ? case_slopes[slopes] : 48'd0));
    end
  end
  if (hits != int'(case_hits[0]) || slopes != int'(case_slopes[0]))
    bench_error($sformatf("case %s: %0d hits and %0d slopes, model %0d and %0d", name, hits, slopes,
                          case_hits[0], case_slopes[0]));
  ctl_expect(REG_BEAT_COUNT, case_counts[1]);
  ctl_expect(REG_RECORD_COUNT, case_counts[2]);
  ctl_expect(REG_DROP_COUNT, case_counts[3]);
  ctl_expect(REG_HIT_COUNT, case_counts[4]);
  sb_beat_count = 0;
  sb_record_count = 0;
  sb_drop_count = 0;
  sb_hit_count = 0;
  dump_all();
  for (int r = 0; r < RECORDS; r++)
    if (dumped_average[r] !== expected_average[r] || dumped_histogram[r] !== expected_histogram[r])
      bench_error($sformatf("case %s: record %0d dumped %016h %032h, model %016h %032h", name, r,
                            dumped_average[r], dumped_histogram[r], expected_average[r], expected_histogram[r]));
  $display("model_case: %s, %0d stimulus entries, %0d records, %0d hits, %0d slopes", name, entries,
           case_dump[0], hits, slopes);
endtask

task automatic test_model_case();
  watchdog_cycles = 200000;
  run_case("tests/cases/slice_mixed");
  run_case("tests/cases/slice_settings");
endtask

// 11. SETTING CHANGES UNDER TRAFFIC
// A write of AVG, NB or HIST lands while one bank takes a request every four cycles, on four
// records in turn. Each request must take the old or the new value of the register whole, and the
// requests of the bank switch over once, in order. The records and hits of a burst are therefore
// replayed with the first s requests on the old value and the others on the new one, for every s,
// and at least one replay must give exactly what the slice dumped and raised.
typedef struct {
  int address;
  logic [31:0] avg;           // settings before the write
  logic [31:0] nb;
  logic [31:0] hist;
  logic [31:0] written;
  int offset;                 // cycles from the first beat taken to ctl_valid of the write
  longint write_cycle;
  int first;                  // the burst's updates in update_log
  int count;
  int event_first;            // its events in received_events
  int event_count;
  bit report;                 // print where the switch fell
} setting_burst_t;

setting_burst_t setting_bursts [$];
logic [63:0] replay_average [RECORDS];
logic [127:0] replay_histogram [RECORDS];
logic [47:0] replay_hits [$];
logic [47:0] burst_hits [$];

function automatic string register_name(int address);
  case (address)
    REG_AVG: return "AVG";
    REG_NB: return "NB";
    default: return "HIST";
  endcase
endfunction

function automatic string from_write(longint difference);
  return (difference < 0) ? $sformatf("%0d cycles before ctl_valid", -difference)
                          : $sformatf("%0d cycles after ctl_valid", difference);
endfunction

function automatic void replay_burst(setting_burst_t burst, int switch_at);
  logic [31:0] avg_setting;
  logic [31:0] nb_setting;
  logic [31:0] hist_setting;
  logic [63:0] average;
  logic [127:0] histogram;
  update_t update;
  bit hit;
  for (int n = 0; n < burst.count; n++) begin
    replay_average[update_log[burst.first + n].record] = '0;
    replay_histogram[update_log[burst.first + n].record] = '0;
  end
  replay_hits.delete();
  for (int n = 0; n < burst.count; n++) begin
    update = update_log[burst.first + n];
    avg_setting = (n >= switch_at && burst.address == REG_AVG) ? burst.written : burst.avg;
    nb_setting = (n >= switch_at && burst.address == REG_NB) ? burst.written : burst.nb;
    hist_setting = (n >= switch_at && burst.address == REG_HIST) ? burst.written : burst.hist;
    record_step(replay_average[update.record], replay_histogram[update.record], update.re_type, update.code,
                avg_setting, nb_setting, hist_setting, average, histogram, hit);
    replay_average[update.record] = average;
    replay_histogram[update.record] = histogram;
    if (hit)
      replay_hits.push_back(hit_event(update.carrier, update.prb, update.symbol, average));
  end
endfunction

function automatic bit replay_record_matches(int record);
  return replay_average[record] == dumped_average[record] && replay_histogram[record] == dumped_histogram[record];
endfunction

function automatic bit replay_hits_match();
  if (replay_hits.size() != burst_hits.size())
    return 1'b0;
  foreach (replay_hits[n])
    if (replay_hits[n] != burst_hits[n])
      return 1'b0;
  return 1'b1;
endfunction

function automatic bit replay_burst_matches(setting_burst_t burst);
  for (int k = 0; k < 4; k++)
    if (!replay_record_matches(update_log[burst.first + k].record))
      return 1'b0;
  return replay_hits_match();
endfunction

// The four records of a burst are its first four updates. A request that ended at the port after
// the write must take the new value, so switch points up to that request are tried first. Where
// none fits, the later ones are tried, and then each record alone, to say what went wrong.
function automatic void check_setting_burst(setting_burst_t burst);
  int fitting [$];
  int first_after;
  int record;
  bit found;
  burst_hits.delete();
  for (int n = burst.event_first; n < burst.event_first + burst.event_count; n++)
    if (received_events[n][47:46] == 2'd0)
      burst_hits.push_back(received_events[n]);
  first_after = burst.count;
  for (int n = burst.count - 1; n >= 0; n--)
    if (update_log[burst.first + n].cycle > burst.write_cycle)
      first_after = n;

  for (int pass = 0; pass < 6 && fitting.size() == 0; pass++) begin
    if (pass == 2)
      bench_error($sformatf("%s written %0d cycles into a burst: no switch point of requests gives the dumped records and %0d hits",
                            register_name(burst.address), burst.offset, burst_hits.size()));
    if (pass > 1)
      record = update_log[burst.first + pass - 2].record;
    found = 1'b0;
    for (int s = (pass == 1) ? first_after + 1 : 0; s <= ((pass == 0) ? first_after : burst.count); s++) begin
      replay_burst(burst, s);
      if (pass < 2 && replay_burst_matches(burst))
        fitting.push_back(s);
      if (pass > 1 && replay_record_matches(record))
        found = 1'b1;
    end
    if (pass == 1 && fitting.size() != 0)
      bench_error($sformatf("%s written %0d cycles into a burst: request %0d ended at the port after the write and took the old value",
                            register_name(burst.address), burst.offset, first_after));
    if (pass > 1 && !found)
      $display("  record %0d matches no switch point: average %016h histogram %032h", record,
               dumped_average[record], dumped_histogram[record]);
  end

  if (fitting.size() != 0 && fitting[0] <= first_after && burst.report) begin
    $display("setting_change: %s written %0d cycles into the burst, ctl_valid at cycle %0d", register_name(burst.address),
             burst.offset, burst.write_cycle);
    if (fitting[0] > 0)
      $display("setting_change:   last request on the old value: number %0d, ended at the port %s",
               fitting[0] - 1, from_write(update_log[burst.first + fitting[0] - 1].cycle - burst.write_cycle));
    if (fitting[$] < burst.count)
      $display("setting_change:   first request on the new value: number %0d, ended at the port %s",
               fitting[$], from_write(update_log[burst.first + fitting[$]].cycle - burst.write_cycle));
    if (fitting.size() > 1)
      $display("setting_change:   %0d switch points fit, so the switch lies between these two", fitting.size());
  end
endfunction

// Each record of a HIST burst counts its updates as bin 5 plus a quarter of bin 15.
function automatic void check_histogram_split(setting_burst_t burst);
  int record;
  int updates;
  logic [127:0] histogram;
  for (int k = 0; k < 4; k++) begin
    record = update_log[burst.first + k].record;
    histogram = dumped_histogram[record];
    updates = 0;
    for (int n = 0; n < burst.count; n++)
      if (update_log[burst.first + n].record == record)
        updates++;
    if (histogram[119:48] !== '0 || histogram[39:0] !== '0 || histogram[121:120] !== 2'd0 ||
        int'(histogram[47:40]) + int'(histogram[127:122]) != updates)
      bench_error($sformatf("HIST written %0d cycles into a burst: record %0d reads bin 5 = %0d and bin 15 = %0d after %0d updates",
                            burst.offset, record, histogram[47:40], histogram[127:120], updates));
  end
endfunction

// One burst of 120 one-beat PRBs on records base, base + 4, base + 8 and base + 12 in turn. Kind 0
// sends I = 100 (code 382), kind 1 random codes of both RE types, and kinds 2 and 3 code 300 once to
// each record and then code 340, which kind 3 sends only to every other update of a record, with
// the records out of step.
task automatic setting_burst(int address, logic [31:0] written, int offset, int base, int kind, bit report);
  setting_burst_t burst;
  longint accepted_before;
  longint first_accept;
  logic [31:0] restore;
  int record;
  int re_type;
  int amplitude;
  int quadrature;
  int ticket;
  logic [31:0] rdata;
  bit answered;
  burst.address = address;
  burst.report = report;
  burst.avg = sb_avg;
  burst.nb = sb_nb;
  burst.hist = sb_hist;
  case (address)
    REG_AVG: burst.written = written & MASK_AVG;
    REG_NB: burst.written = written & MASK_NB;
    default: burst.written = written & MASK_HIST;
  endcase
  restore = (address == REG_AVG) ? sb_avg : (address == REG_NB) ? sb_nb : sb_hist;
  burst.first = update_log.size();
  burst.event_first = received_events.size();
  for (int n = 0; n < 120; n++) begin
    record = base + 4 * (n % 4);
    re_type = 0;
    quadrature = 0;
    if (kind == 0) begin
      amplitude = 100;
    end else if (kind == 1) begin
      re_type = $urandom_range(1);
      amplitude = 200 + $urandom_range(20000);
      quadrature = $urandom_range(3000);
    end else begin
      amplitude = amplitude_for_code((n < 4 || (kind == 3 && (n / 4 + n % 4) % 2 == 0)) ? 300 : 340, 6);
    end
    push_constant_prb(record / PRBS, 0, record % PRBS, re_type, 1, amplitude, quadrature);
  end

  // The request goes out at the next edge and reaches the pins one edge later.
  accepted_before = beats_accepted;
  while (beats_accepted == accepted_before)
    @(negedge core_clk);
  first_accept = last_accept_cycle;
  while (cycle < first_accept + offset - 2)
    @(negedge core_clk);
  ctl_queue(1'b1, address, written, 1'b0, ticket);
  ctl_wait(ticket, rdata, answered);
  if (!answered)
    bench_error($sformatf("no answer to the write of register %02h", address));
  burst.write_cycle = last_ctl_write_cycle;
  burst.offset = int'(burst.write_cycle - first_accept);
  wait_idle(60);
  burst.count = update_log.size() - burst.first;
  burst.event_count = received_events.size() - burst.event_first;
  if (burst.count != 120)
    bench_error($sformatf("%0d record updates in a burst of 120 PRBs", burst.count));
  setting_bursts.push_back(burst);
  ctl_queue(1'b1, address, restore, 1'b0, ticket);
  ctl_wait(ticket, rdata, answered);
endtask

// Phase 0 changes HIST from base 0, bin width 64 and increment 1 to base 0, bin width 1 and
// increment 4, so that code 382 moves from bin 5 to bin 15. Phase 1 changes K_FAST 1 and K_SLOW 2
// to K_FAST 4 and K_SLOW 9. Phases 2 and 3 run with K_FAST 0, which makes the fast average the
// last code, and K_SLOW 15, which holds the slow one at the first, 300. A code of 340 then counts
// under margin 20 and not under margin 60. Phase 2 changes margin 60 and persistence 2 to margin
// 20 and persistence 1, so that each record raises a hit at its first request on the new value,
// and a request with the new margin and the old persistence raises none. Phase 3 changes margin
// 20 and persistence 2 to margin 60 and persistence 1 while the counts go between 0 and 1, so
// that only a request with the old margin and the new persistence raises a hit.
task automatic test_setting_change();
  int setup_address [7] = '{REG_POOL, REG_NB, REG_HIST, REG_AVG, REG_AVG, REG_NB, REG_NB};
  logic [31:0] setup_value [7] = '{32'd0, 32'h0000_03FF, 32'h0100_6000, 32'h0000_0201, 32'h0000_0F00,
                                   32'h0002_003C, 32'h0002_0014};
  int setup_last [4] = '{2, 3, 5, 6};
  int phase_address [4] = '{REG_HIST, REG_AVG, REG_NB, REG_NB};
  logic [31:0] phase_value [4] = '{32'h0400_0000, 32'h0000_0904, 32'h0001_0014, 32'h0001_003C};
  int phase_first [4] = '{48, 54, 54, 54};
  int phase_last [4] = '{72, 65, 65, 65};
  int phase_records [4] = '{0, 400, 600, 1};
  int setup = 0;
  int hits;
  watchdog_cycles = 100000;
  start_test();
  scoreboard_off = 1'b1;
  update_logging = 1'b1;
  update_log.delete();
  setting_bursts.delete();
  received_events.delete();

  for (int phase = 0; phase < 4; phase++) begin
    for (; setup <= setup_last[phase]; setup++)
      ctl_write_reg(setup_address[setup], setup_value[setup]);
    for (int offset = phase_first[phase]; offset <= phase_last[phase]; offset++)
      setting_burst(phase_address[phase], phase_value[phase], offset,
                    phase_records[phase] + 16 * (offset - phase_first[phase]), phase,
                    phase < 3 && offset == 60);
  end

  wait_idle(100);
  dump_all();
  hits = 0;
  foreach (received_events[n])
    if (received_events[n][47:46] == 2'd0)
      hits++;
  foreach (setting_bursts[n]) begin
    check_setting_burst(setting_bursts[n]);
    if (setting_bursts[n].address == REG_HIST)
      check_histogram_split(setting_bursts[n]);
  end

  ctl_expect(REG_BEAT_COUNT, 32'(sb_beat_count));
  ctl_expect(REG_RECORD_COUNT, 32'(sb_record_count));
  ctl_expect(REG_HIT_COUNT, 32'(hits));
  $display("setting_change: %0d bursts, %0d hits", setting_bursts.size(), hits);
  expected_hits.delete();
  expected_slopes.delete();
  update_logging = 1'b0;
  update_log.delete();
endtask

// 12. BIST START BESIDE TRAFFIC
// After mbist_start rises the slice goes on taking the beats on offer. The run begins only after
// the port has had no beat on offer for the quiet window, and no beat is taken from the first of
// its 2,560 operations to mbist_done. The operations all come before mbist_done, so the run is
// placed from that edge. Beats held at the port through the run go in after it, and every record
// reads zero after the run but for their updates.
task automatic bist_wait_case(int pattern);
  bit offered [$];  // entry k: a beat on offer at the edge start_cycle + 1 + k
  bit taken [$];
  beat_t held [$];
  longint start_cycle;
  longint done_cycle = 0;
  longint accepted_before;
  int prbs = (pattern == 0) ? 160 : (pattern == 1) ? 16 : 10;
  int lead = (pattern == 0) ? 40 : (pattern == 1) ? 2 : 100;
  int record;
  int idle_cycles = 0;
  int run_first;
  int run_last;
  int last_taken = -1;
  int during_run = 0;
  int before_run = 0;
  int waiting = 0;
  int longest_wait = 0;
  int quiet = 0;
  int longest_quiet = 0;

  // Pattern 0 offers one-beat PRBs back to back, pattern 1 one-beat PRBs 56 idle cycles apart,
  // and pattern 2 PRBs of 32 beats. Every PRB is of symbol 0, so that no symbol close of the
  // profiler holds the port. Eight one-beat PRBs are kept back until the source has been
  // idle for 400 cycles, by which time the run must have begun, so that they wait through it.
  for (int n = 0; n < prbs + 8; n++) begin
    record = $urandom_range(RECORDS - 1);
    push_constant_prb(record / PRBS, 0, record % PRBS, $urandom_range(1), (pattern == 2 && n < prbs) ? 32 : 1,
                      200 + $urandom_range(12000), $urandom_range(3000), (pattern == 1 && n > 0 && n < prbs) ? 56 : 0);
  end
  repeat (8)
    held.push_front(beat_queue.pop_back());

  accepted_before = beats_accepted;
  while (beats_accepted < accepted_before + lead)
    @(negedge core_clk);
  mbist_start = 1'b1;
  start_cycle = cycle;
  while (done_cycle == 0 && cycle < start_cycle + 12000) begin
    offered.push_back(re_valid);
    taken.push_back(re_valid && re_ready === 1'b1);
    idle_cycles = (beat_queue.size() == 0 && !beat_held) ? idle_cycles + 1 : 0;
    if (idle_cycles == 400)
      while (held.size() > 0)
        beat_queue.push_back(held.pop_front());
    @(negedge core_clk);
    if (mbist_done === 1'b1)
      done_cycle = cycle;
  end
  scoreboard_clear_records();
  while (held.size() > 0)
    beat_queue.push_back(held.pop_front());

  if (done_cycle == 0) begin
    bench_error($sformatf("traffic pattern %0d: mbist_done never rose", pattern));
  end else begin
    run_first = int'(done_cycle - BIST_OPERATIONS - start_cycle - 1);
    run_last = int'(done_cycle - start_cycle - 2);
    if (run_first < 0)
      run_first = 0;
    for (int k = run_first; k <= run_last; k++)
      if (taken[k])
        during_run++;
    for (int k = 0; k < run_first; k++) begin
      if (taken[k]) begin
        before_run++;
        last_taken = k;
        waiting = 0;
      end else if (offered[k]) begin
        waiting++;
        if (waiting > longest_wait)
          longest_wait = waiting;
      end
    end
    for (int k = last_taken + 1; k < run_first; k++) begin
      quiet = offered[k] ? 0 : quiet + 1;
      if (quiet > longest_quiet)
        longest_quiet = quiet;
    end
    if (longest_wait > 32)
      bench_error($sformatf("traffic pattern %0d: a beat offered after mbist_start rose waited %0d cycles at the port before the run",
                            pattern, longest_wait));
    if (longest_quiet < QUIET_CYCLES)
      bench_error($sformatf("traffic pattern %0d: the run began with at most %0d cycles free of offered beats after the last beat taken, %0d needed",
                            pattern, longest_quiet, QUIET_CYCLES));
    if (during_run != 0)
      bench_error($sformatf("traffic pattern %0d: %0d beats taken within the %0d cycles before mbist_done",
                            pattern, during_run, BIST_OPERATIONS));
    $display("bist_wait: pattern %0d, %0d beats taken after the start and before the run, longest wait %0d, %0d quiet cycles before the run, mbist_done %0d cycles after the start",
             pattern, before_run, longest_wait, longest_quiet, done_cycle - start_cycle);
  end
  if (mbist_fail !== 8'd0)
    bench_error($sformatf("mbist_fail %b after a start beside traffic", mbist_fail));

  wait_idle(100);
  dump_all();
  for (int r = 0; r < RECORDS; r++)
    if (dumped_average[r] !== sb_average[r] || dumped_histogram[r] !== sb_histogram[r])
      bench_error($sformatf("traffic pattern %0d: record %0d reads %016h %032h after the run, expected %016h %032h",
                            pattern, r, dumped_average[r], dumped_histogram[r], sb_average[r], sb_histogram[r]));
  drive_mbist_start(1'b0);
  wait_cycles(8);
  if (mbist_done !== 1'b0)
    bench_error("mbist_done still high after mbist_start fell");
endtask

task automatic test_bist_wait();
  watchdog_cycles = 100000;
  start_test();
  for (int pattern = 0; pattern < 3; pattern++)
    bist_wait_case(pattern);
  ctl_write_reg(REG_PROFILE, 32'd1);
  wait_cycles(300);
  settle_events();
  check_counters();
endtask
