`timescale 1ns/1ps
// Self-checking testbench of one interference statistics slice.
module ise_slice_tb;

  `include "ise_slice_defs.svh"

  // CLOCK
  real period_ns = 0.6779;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // DUT PORTS
  logic re_valid = 1'b0;
  wire re_ready;
  logic [191:0] re_data = '0;
  logic [1:0] re_carrier = '0;
  logic [3:0] re_symbol = '0;
  logic [8:0] re_prb = '0;
  logic [3:0] re_stream = '0;
  logic [1:0] re_type = '0;
  logic re_last = 1'b0;

  logic ctl_valid = 1'b0;
  logic ctl_write = 1'b0;
  logic [5:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  wire ctl_rvalid;
  wire [31:0] ctl_rdata;

  wire evt_valid;
  logic evt_ready = 1'b1;
  wire [47:0] evt_data;

  wire dump_valid;
  logic dump_ready = 1'b1;
  wire [127:0] dump_data;
  wire dump_last;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire [7:0] mbist_fail;

  ise_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .re_data(re_data),
    .re_carrier(re_carrier),
    .re_symbol(re_symbol),
    .re_prb(re_prb),
    .re_stream(re_stream),
    .re_type(re_type),
    .re_last(re_last),
    .ctl_valid(ctl_valid),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_rvalid(ctl_rvalid),
    .ctl_rdata(ctl_rdata),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .dump_valid(dump_valid),
    .dump_ready(dump_ready),
    .dump_data(dump_data),
    .dump_last(dump_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // BENCH STATE
  longint cycle = 0;
  longint watchdog_cycles = 400000;  // from the start of the running test
  longint test_start_cycle = 0;
  int errors = 0;
  string test_name = "workload";

  bit reset_acted = 1'b0;   // outputs are judged only after the first reset
  int reset_edges = 0;      // edges seen with core_rst_n low
  longint release_cycle = 0;
  bit ready_pending = 1'b0;
  int sweep_delay = -1;     // cycles from release to the first re_ready
  bit sweep_check = 1'b1;   // cleared where BIST holds re_ready low past the sweep

  bit dump_active = 1'b0;
  longint dump_start_cycle = 0;
  int dump_record = 0;
  bit dump_second_word = 1'b0;
  logic [63:0] dump_average;
  int dumps_completed = 0;
  int dump_words_seen = 0;

  bit trace_updates = 1'b0;  // +trace_updates prints every record update of the scoreboard
  bit scoreboard_off = 1'b0;  // records and events are judged by the test itself
  bit events_may_be_lost = 1'b0;
  int events_lost = 0;
  int hits_seen = 0;
  int slopes_seen = 0;
  logic [47:0] received_events [$];
  logic [63:0] dumped_average [RECORDS];
  logic [127:0] dumped_histogram [RECORDS];

  // RE source
  beat_t beat_queue [$];
  beat_t current_beat;
  bit beat_held = 1'b0;
  int gap_left = 0;
  longint beats_accepted = 0;
  longint first_accept_cycle = 0;  // first beat taken after the last reset release
  longint last_accept_cycle = 0;
  longint last_ctl_write_cycle = 0;  // ctl_valid of the latest write at the slice pins
  bit awaiting_first_accept = 1'b0;
  bit rate_window = 1'b0;
  longint rate_beats = 0;
  realtime rate_start_ns = 0;
  realtime rate_last_ns = 0;
  int rate_idle_edges = 0;

  // Ready modes: 0 always high, 1 random, 2 held low
  int evt_ready_mode = 0;
  int evt_ready_percent = 50;
  int dump_ready_mode = 0;
  int dump_ready_percent = 50;

  // Control answers due
  typedef struct {
    longint due;
    bit write;
    bit optional;
  } answer_t;
  answer_t answers [$];

  // Control requests and resets are driven from the monitor, so that each lands in an exact cycle.
  typedef struct {
    bit write;
    int address;
    logic [31:0] wdata;
    bit in_reset;  // may go out while core_rst_n is low
    int ticket;
  } ctl_request_t;
  ctl_request_t ctl_requests [$];
  ctl_request_t ctl_current;
  int ctl_tickets = 0;
  logic [31:0] ctl_results [int];
  bit ctl_answered [int];
  bit ctl_outstanding = 1'b0;
  longint ctl_due = 0;
  bit ctl_junk = 1'b0;      // random requests ahead of the first reset
  int reset_cycles_left = 16;  // every test but the resets run starts in reset

  logic evt_stalled = 1'b0;
  logic [47:0] evt_held;
  logic dump_stalled = 1'b0;
  logic [128:0] dump_held;

  function automatic void bench_error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  `include "ise_slice_scoreboard.svh"

  function automatic logic [191:0] junk_data();
    logic [191:0] value;
    for (int n = 0; n < 6; n++)
      value[32*n +: 32] = $urandom;
    return value;
  endfunction

  // EVENT COMPARE
  function automatic void match_event(logic [47:0] word);
    int found = -1;
    if (word[47:46] == 2'd0) begin
      hits_seen++;
      for (int j = 0; j < expected_hits.size() && found < 0; j++)
        if (expected_hits[j] == word && (j == 0 || events_may_be_lost))
          found = j;
      if (found < 0) begin
        bench_error($sformatf("hit event %012h, expected %s", word,
                              expected_hits.size() ? $sformatf("%012h", expected_hits[0]) : "none"));
        if (expected_hits.size() && !events_may_be_lost)
          void'(expected_hits.pop_front());
      end else begin
        events_lost += found;
        for (int j = 0; j <= found; j++)
          void'(expected_hits.pop_front());
      end
    end else if (word[47:46] == 2'd1) begin
      slopes_seen++;
      for (int j = 0; j < expected_slopes.size() && found < 0; j++)
        if (expected_slopes[j] == word && (j == 0 || events_may_be_lost))
          found = j;
      if (found < 0) begin
        bench_error($sformatf("slope event %012h, expected %s", word,
                              expected_slopes.size() ? $sformatf("%012h", expected_slopes[0]) : "none"));
        if (expected_slopes.size() && !events_may_be_lost)
          void'(expected_slopes.pop_front());
      end else begin
        events_lost += found;
        for (int j = 0; j <= found; j++)
          void'(expected_slopes.pop_front());
      end
    end else begin
      bench_error($sformatf("event %012h of unknown kind", word));
    end
  endfunction

  // MONITOR AND DRIVERS
  always @(posedge core_clk) begin
    bit deep_reset;
    bit driving_reset;
    cycle = cycle + 1;
    if (cycle - test_start_cycle > watchdog_cycles) begin
      bench_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // Reset. Outputs are judged from the fourth edge with core_rst_n low, which leaves room for
    // the registers that carry the reset to them.
    deep_reset = 1'b0;
    if (core_rst_n !== 1'b1) begin
      if (reset_edges == 0) begin
        scoreboard_reset();
        events_lost = 0;
        dump_active = 1'b0;
        dump_second_word = 1'b0;
        evt_stalled = 1'b0;
        dump_stalled = 1'b0;
        foreach (answers[j])
          answers[j].optional = 1'b1;
      end
      deep_reset = (reset_edges >= 3);
      reset_edges++;
      reset_acted = 1'b1;
      ready_pending = 1'b0;
    end else begin
      if (reset_edges != 0) begin
        release_cycle = cycle;
        ready_pending = 1'b1;
        awaiting_first_accept = 1'b1;
      end
      reset_edges = 0;
    end

    // The macro models have no faults, so no fail flag may ever rise.
    if (reset_acted && (core_rst_n === 1'b1 || deep_reset) && mbist_fail !== 8'd0)
      bench_error($sformatf("mbist_fail %b on fault-free macros", mbist_fail));

    if (deep_reset) begin
      if (re_ready !== 1'b0)
        bench_error("re_ready is not low in reset");
      if (evt_valid !== 1'b0)
        bench_error("evt_valid is not low in reset");
      if (dump_valid !== 1'b0)
        bench_error("dump_valid is not low in reset");
    end

    // RE port
    if (reset_acted && ready_pending && re_ready === 1'b1) begin
      ready_pending = 1'b0;
      sweep_delay = int'(cycle - release_cycle);
      if (sweep_check && (sweep_delay < 256 || sweep_delay > 264))
        bench_error($sformatf("re_ready rose %0d cycles after reset, expected 256 to 264 (zero sweep)", sweep_delay));
    end
    if (re_valid && re_ready === 1'b1) begin
      if (core_rst_n === 1'b1 && reset_acted) begin
        scoreboard_accept(current_beat);
        beats_accepted++;
        last_accept_cycle = cycle;
        if (awaiting_first_accept) begin
          awaiting_first_accept = 1'b0;
          first_accept_cycle = cycle;
        end
        if (rate_window) begin
          rate_beats++;
          rate_last_ns = $realtime;
        end
      end else if (deep_reset) begin
        bench_error("RE beat accepted in reset");
      end
      beat_held = 1'b0;
    end
    if (rate_window && !re_valid)
      rate_idle_edges++;
    if (!beat_held && beat_queue.size() > 0) begin
      current_beat = beat_queue.pop_front();
      gap_left = current_beat.gap;
      beat_held = 1'b1;
    end
    if (beat_held && gap_left == 0) begin
      re_valid <= 1'b1;
      re_data <= current_beat.data;
      re_carrier <= current_beat.carrier;
      re_symbol <= current_beat.symbol;
      re_prb <= current_beat.prb;
      re_stream <= current_beat.stream;
      re_type <= current_beat.re_type;
      re_last <= current_beat.last;
    end else begin
      if (beat_held)
        gap_left--;
      re_valid <= 1'b0;
      re_data <= junk_data();
      re_carrier <= 2'($urandom);
      re_symbol <= 4'($urandom);
      re_prb <= 9'($urandom);
      re_stream <= 4'($urandom);
      re_type <= 2'($urandom);
      re_last <= 1'($urandom);
    end

    // Control answers
    while (answers.size() > 0 && answers[0].due < cycle)
      void'(answers.pop_front());
    if (reset_acted && (core_rst_n === 1'b1 || deep_reset)) begin
      if (answers.size() > 0 && answers[0].due == cycle) begin
        if (answers[0].optional) begin
          if (ctl_rvalid !== 1'b1 && ctl_rdata !== 32'd0)
            bench_error($sformatf("ctl_rdata %08h without ctl_rvalid", ctl_rdata));
        end else if (ctl_rvalid !== 1'b1) begin
          bench_error("ctl_rvalid missing three cycles after the request");
        end else if (answers[0].write && ctl_rdata !== 32'd0) begin
          bench_error($sformatf("ctl_rdata %08h on a write answer, expected 0", ctl_rdata));
        end
        void'(answers.pop_front());
      end else if (ctl_rvalid !== 1'b0 || ctl_rdata !== 32'd0) begin
        bench_error($sformatf("ctl_rvalid %b ctl_rdata %08h outside an answer cycle", ctl_rvalid, ctl_rdata));
      end
    end
    if (ctl_valid && reset_acted) begin
      if (core_rst_n === 1'b1) begin
        answers.push_back('{due: cycle + 3, write: ctl_write, optional: 1'b0});
        if (ctl_write) begin
          last_ctl_write_cycle = cycle;
          scoreboard_write(int'(ctl_addr), ctl_wdata);
          if (int'(ctl_addr) == REG_DUMP && ctl_wdata[0] && !dump_active) begin
            dump_active = 1'b1;
            dump_start_cycle = cycle;
            dump_record = 0;
            dump_second_word = 1'b0;
          end
        end
      end else if (reset_edges <= 2) begin
        answers.push_back('{due: cycle + 3, write: ctl_write, optional: 1'b1});
      end
    end

    // Reset and control drivers
    driving_reset = (reset_cycles_left > 0);
    if (driving_reset) begin
      core_rst_n <= 1'b0;
      reset_cycles_left--;
    end else begin
      core_rst_n <= 1'b1;
    end
    if (ctl_outstanding && cycle == ctl_due) begin
      ctl_answered[ctl_current.ticket] = (ctl_rvalid === 1'b1);
      ctl_results[ctl_current.ticket] = ctl_rdata;
      ctl_outstanding = 1'b0;
    end
    if (!ctl_outstanding && ctl_requests.size() > 0 && (!driving_reset || ctl_requests[0].in_reset)) begin
      ctl_current = ctl_requests.pop_front();
      ctl_valid <= 1'b1;
      ctl_write <= ctl_current.write;
      ctl_addr <= 6'(ctl_current.address);
      ctl_wdata <= ctl_current.write ? ctl_current.wdata : 32'($urandom);
      ctl_outstanding = 1'b1;
      ctl_due = cycle + 4;
    end else begin
      ctl_valid <= ctl_junk ? 1'($urandom) : 1'b0;
      ctl_write <= 1'($urandom);
      ctl_addr <= 6'($urandom);
      ctl_wdata <= 32'($urandom);
    end

    // Event port
    if (reset_acted && core_rst_n === 1'b1) begin
      if (evt_stalled && (evt_valid !== 1'b1 || evt_data !== evt_held))
        bench_error($sformatf("event %012h withdrawn or changed before it was taken", evt_held));
      if (evt_valid === 1'b1 && evt_ready) begin
        received_events.push_back(evt_data);
        if (!scoreboard_off)
          match_event(evt_data);
      end
      else if (evt_valid !== 1'b0 && evt_valid !== 1'b1)
        bench_error("evt_valid unknown");
      evt_stalled = (evt_valid === 1'b1 && !evt_ready);
      evt_held = evt_data;
    end

    // Dump port
    if (reset_acted && core_rst_n === 1'b1) begin
      if (dump_stalled && (dump_valid !== 1'b1 || {dump_last, dump_data} !== dump_held))
        bench_error("dump word withdrawn or changed before it was taken");
      if (dump_valid === 1'b1 && dump_ready) begin
        dump_words_seen++;
        if (!dump_active) begin
          bench_error($sformatf("dump word %032h with no dump running", dump_data));
        end else if (!dump_second_word) begin
          dump_average = dump_data[63:0];
          if (int'(dump_data[73:64]) != dump_record)
            bench_error($sformatf("dump word 0 of record %0d, expected record %0d", dump_data[73:64], dump_record));
          if (dump_data[119] !== (dump_record == RECORDS - 1))
            bench_error($sformatf("final-record flag %b on record %0d", dump_data[119], dump_record));
          if (dump_data[118:74] !== '0 || dump_data[127:120] !== '0)
            bench_error($sformatf("dump word 0 of record %0d has unused bits set: %032h", dump_record, dump_data));
          if (dump_last !== 1'b0)
            bench_error("dump_last on word 0");
          dump_second_word = 1'b1;
        end else begin
          if (dump_last !== (dump_record == RECORDS - 1))
            bench_error($sformatf("dump_last %b on word 1 of record %0d", dump_last, dump_record));
          if (!scoreboard_off)
            check_dumped_record(dump_record, dump_average, dump_data);
          dumped_average[dump_record] = dump_average;
          dumped_histogram[dump_record] = dump_data;
          dump_second_word = 1'b0;
          dump_record++;
          if (dump_record == RECORDS) begin
            dump_active = 1'b0;
            dumps_completed++;
          end
        end
      end else if (dump_valid !== 1'b0 && dump_valid !== 1'b1) begin
        bench_error("dump_valid unknown");
      end
      dump_stalled = (dump_valid === 1'b1 && !dump_ready);
      dump_held = {dump_last, dump_data};
    end

    // Ready drivers
    case (evt_ready_mode)
      0: evt_ready <= 1'b1;
      1: evt_ready <= ($urandom_range(99) < evt_ready_percent);
      default: evt_ready <= 1'b0;
    endcase
    case (dump_ready_mode)
      0: dump_ready <= 1'b1;
      1: dump_ready <= ($urandom_range(99) < dump_ready_percent);
      default: dump_ready <= 1'b0;
    endcase
  end

  // BENCH TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Reset for a number of cycles; control requests queued meanwhile go out in the first cycle after it.
  task automatic start_reset(int length);
    reset_cycles_left = length;
    beat_queue.delete();
    beat_held = 1'b0;
  endtask

  task automatic wait_release();
    while (reset_cycles_left > 0)
      @(posedge core_clk);
  endtask

  task automatic apply_reset(int length);
    start_reset(length);
    wait_release();
  endtask

  task automatic wait_ready();
    int waited = 0;
    @(posedge core_clk);
    while (re_ready !== 1'b1 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (re_ready !== 1'b1)
      bench_error("re_ready never rose");
  endtask

  task automatic ctl_queue(input bit write, input int address, input logic [31:0] wdata, input bit in_reset,
                           output int ticket);
    ctl_request_t request;
    ticket = ctl_tickets++;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.in_reset = in_reset;
    request.ticket = ticket;
    ctl_requests.push_back(request);
  endtask

  task automatic ctl_wait(input int ticket, output logic [31:0] rdata, output bit answered);
    while (!ctl_results.exists(ticket))
      @(posedge core_clk);
    rdata = ctl_results[ticket];
    answered = ctl_answered[ticket];
    ctl_results.delete(ticket);
    ctl_answered.delete(ticket);
  endtask

  task automatic ctl_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit answered);
    int ticket;
    ctl_queue(write, address, wdata, 1'b0, ticket);
    ctl_wait(ticket, rdata, answered);
  endtask

  task automatic ctl_write_reg(int address, logic [31:0] value);
    logic [31:0] rdata;
    bit answered;
    ctl_access(1'b1, address, value, rdata, answered);
    if (!answered)
      bench_error($sformatf("no answer to the write of register %02h", address));
  endtask

  task automatic ctl_read_reg(input int address, output logic [31:0] value);
    bit answered;
    ctl_access(1'b0, address, '0, value, answered);
    if (!answered)
      bench_error($sformatf("no answer to the read of register %02h", address));
  endtask

  task automatic ctl_expect(int address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ctl_read_reg(address, value);
    if ((value & mask) !== (expected & mask))
      bench_error($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  task automatic wait_queue_below(int count);
    while (beat_queue.size() > count)
      @(posedge core_clk);
  endtask

  task automatic wait_idle(int count);
    while (beat_queue.size() > 0 || beat_held)
      @(posedge core_clk);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_dump(int limit);
    int waited = 0;
    while (dump_active && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (dump_active) begin
      bench_error($sformatf("dump unfinished after %0d cycles at record %0d", limit, dump_record));
      dump_active = 1'b0;
    end
  endtask

  task automatic dump_all();
    ctl_write_reg(REG_DUMP, 32'd1);
    wait_dump(20000);
  endtask

  // Counters are compared when the slice is idle, and every read clears them.
  task automatic check_counters();
    ctl_expect(REG_BEAT_COUNT, 32'(sb_beat_count));
    ctl_expect(REG_RECORD_COUNT, 32'(sb_record_count));
    ctl_expect(REG_DROP_COUNT, 32'(sb_drop_count));
    ctl_expect(REG_HIT_COUNT, 32'(sb_hit_count));
    sb_beat_count = 0;
    sb_record_count = 0;
    sb_drop_count = 0;
    sb_hit_count = 0;
  endtask

  // Every expected event must have come out, or have been counted as lost.
  task automatic settle_events();
    logic [31:0] lost;
    evt_ready_mode = 0;
    wait_cycles(200);
    events_lost += expected_hits.size() + expected_slopes.size();
    if (!events_may_be_lost && events_lost != 0)
      bench_error($sformatf("%0d hit and %0d slope events expected and not seen", expected_hits.size(), expected_slopes.size()));
    ctl_read_reg(REG_LOST_COUNT, lost);
    if (lost !== 32'(events_lost))
      bench_error($sformatf("LOST_COUNT %0d, expected %0d", lost, events_lost));
    events_lost = 0;
    expected_hits.delete();
    expected_slopes.delete();
  endtask

  // STIMULUS TASKS
  function automatic logic [191:0] random_beat_data(int amplitude);
    logic [191:0] value;
    for (int n = 0; n < 6; n++) begin
      value[32*n +: 16] = 16'($signed($urandom_range(2 * amplitude)) - amplitude);
      value[32*n + 16 +: 16] = 16'($signed($urandom_range(2 * amplitude)) - amplitude);
    end
    return value;
  endfunction

  function automatic logic [191:0] constant_beat_data(int i, int q);
    logic [191:0] value;
    for (int n = 0; n < 6; n++)
      value[32*n +: 32] = {16'(q), 16'(i)};
    return value;
  endfunction

  function automatic beat_t make_beat(logic [191:0] data, int carrier, int symbol, int prb, int stream,
                                      int re_type, bit last, int gap);
    beat_t beat;
    beat.data = data;
    beat.carrier = 2'(carrier);
    beat.symbol = 4'(symbol);
    beat.prb = 9'(prb);
    beat.stream = 4'(stream);
    beat.re_type = 2'(re_type);
    beat.last = last;
    beat.gap = gap;
    return beat;
  endfunction

  // A PRB of random REs within an amplitude, with up to gap_max idle cycles ahead of each beat.
  task automatic push_prb(int carrier, int symbol, int prb, int re_type, int beats, int amplitude, int gap_max = 0);
    for (int b = 0; b < beats; b++)
      beat_queue.push_back(make_beat(random_beat_data(amplitude), carrier, symbol, prb, b / 2, re_type,
                                     b == beats - 1, gap_max ? $urandom_range(gap_max) : 0));
  endtask

  // A PRB whose REs are all (i, q), so that its pooled code is known exactly.
  task automatic push_constant_prb(int carrier, int symbol, int prb, int re_type, int beats, int i, int q, int gap = 0);
    for (int b = 0; b < beats; b++)
      beat_queue.push_back(make_beat(constant_beat_data(i, q), carrier, symbol, prb, b / 2, re_type,
                                     b == beats - 1, gap));
  endtask

  task automatic start_test();
    wait_release();
    wait_ready();
  endtask

  task automatic finish_test();
    wait_cycles(20);
    if (dump_active)
      bench_error("a dump is still running at the end of the test");
    if (expected_hits.size() || expected_slopes.size())
      bench_error($sformatf("%0d hit and %0d slope events never came out", expected_hits.size(), expected_slopes.size()));
    $display("test %s: %0d beats accepted, %0d dumps, %0d hits and %0d slopes seen, %0d cycles",
             test_name, beats_accepted, dumps_completed, hits_seen, slopes_seen, cycle);
    if (errors != 0)
      $display("BENCH FAIL (%0d errors)", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  `include "ise_slice_tests.svh"

  // TEST SELECTION
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "resets": test_resets();
      "same_record": test_same_record();
      "average_step": test_average_step();
      "backpressure": test_backpressure();
      "control": test_control();
      "events": test_events();
      "bist": test_bist();
      "bist_traffic": test_bist_traffic();
      "log_code": test_log_code();
      "model_case": test_model_case();
      "setting_change": test_setting_change();
      "bist_wait": test_bist_wait();
      default: begin
        bench_error($sformatf("unknown test %s", name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // +test takes a list of tests separated by commas. Each test after the first starts from a
  // reset of its own, with the bench's modes back at their defaults.
  initial begin
    int seed;
    string names [$];
    int from;
    init_log_table();
    scoreboard_reset();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    trace_updates = $test$plusargs("trace_updates");
    from = 0;
    for (int n = 0; n <= test_name.len(); n++)
      if (n == test_name.len() || test_name.getc(n) == ",") begin
        names.push_back(test_name.substr(from, n - 1));
        from = n + 1;
      end
    foreach (names[n]) begin
      if (n > 0) begin
        @(negedge core_clk);
        mbist_start = 1'b0;
        evt_ready_mode = 0;
        dump_ready_mode = 0;
        events_may_be_lost = 1'b0;
        scoreboard_off = 1'b0;
        sweep_check = 1'b1;
        @(posedge core_clk);
        start_reset(16);
      end
      test_start_cycle = cycle;
      run_test(names[n]);
    end
    finish_test();
  end

endmodule
