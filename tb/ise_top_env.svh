// ADDRESS MAP
localparam bit [11:0] TOP_ID = 12'h000;
localparam bit [11:0] TOP_CTRL = 12'h004;
localparam bit [11:0] TOP_STATUS = 12'h008;
localparam bit [11:0] IRQ_STATUS = 12'h00C;
localparam bit [11:0] IRQ_ENABLE = 12'h010;
localparam bit [11:0] DUCT_CFG = 12'h014;
localparam bit [11:0] MERGE_CFG = 12'h018;

localparam int CELL_ID = 'h00;
localparam int CELL_CTRL = 'h01;
localparam int CELL_AVG = 'h02;
localparam int CELL_NB = 'h03;
localparam int CELL_HIST = 'h04;
localparam int CELL_POOL = 'h05;
localparam int CELL_DUMP = 'h06;
localparam int CELL_STATUS = 'h07;
localparam int CELL_BEAT_COUNT = 'h08;
localparam int CELL_RECORD_COUNT = 'h09;
localparam int CELL_DROP_COUNT = 'h0A;
localparam int CELL_HIT_COUNT = 'h0B;
localparam int CELL_LOST_COUNT = 'h0C;
localparam int CELL_PROFILE = 'h0D;

localparam int OKAY = 0;
localparam int SLVERR = 2;
localparam int DECERR = 3;
localparam int ABORTED = -1;
localparam int TIMED_OUT = -2;
localparam int AXIL_TIMEOUT = 300;

function automatic bit [11:0] cell_address(int cell_index, int word);
  return 12'(12'h100 + 12'h100 * cell_index + 4 * word);
endfunction

// MODELS
ise_slice_model     cell_model [CELLS];
ise_collector_model collector;

bit [31:0] top_ctrl = 0;
bit [31:0] irq_enable = 0;
bit [31:0] duct_cfg = 0;
bit [31:0] merge_cfg = 0;
bit [1:0] irq_expected = 0;

// read-to-clear accounting, since a counter is cleared by every read
longint unsigned counter_read_sum [CELLS][4];

// JUDGING STATE
bit judge_core = 0;
bit judge_axil = 0;
bit model_live = 0;
int core_low_cycles = 0;
int core_high_cycles = 0;
int axil_low_edges = 0;
int axil_edges_in_core_reset = 0;
longint unsigned both_low_cycle = 0;
longint unsigned core_release_cycle = 0;
int core_reset_count = 0;

// AGEING TIME BASE
bit ageing_known = 0;
longint unsigned next_age_tick = 0;
int age_ticks = 0;

// REPORT STATE
int report_ready_percent = 100;
bit report_hold_ready = 0;
bit report_expect_word1 = 0;
int report_cell = 0;
int report_record = 0;
bit report_pending = 0;
bit [127:0] report_held_data = 0;
bit [3:0] report_held_user = 0;
bit report_held_last = 0;
longint unsigned report_words = 0;
longint unsigned collector_words = 0;
longint unsigned last_report_cycle = 0;
int dump_state [CELLS] = '{default: 0};
int dump_next [CELLS] = '{default: 0};
int dumps_completed [CELLS] = '{default: 0};
longint unsigned record_word_cycle [CELLS] = '{default: 0};
bit [127:0] ducting_expected [$];
int ducting_words = 0;
int slope_words = 0;
int hit_words = 0;
int new_entry_words = 0;
int ignored_words = 0;

function automatic void step(string message);
  if (verbose) note(message);
endfunction

function automatic void environment_setup();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_model[cell_index] = new(cell_index);
  collector = new();
  top_registers_reset();
endfunction

function automatic void top_registers_reset();
  top_ctrl = 32'h0000_0007;
  irq_enable = 32'h0;
  duct_cfg = 32'h0006_0100;
  merge_cfg = 32'h0400_0010;
  irq_expected = 2'b00;
  apply_top_ctrl();
endfunction

function automatic void apply_top_ctrl();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    cell_model[cell_index].pass_hits = top_ctrl[2];
    cell_model[cell_index].pass_slopes = top_ctrl[1];
  end
endfunction

function automatic void core_models_reset();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    cell_model[cell_index].reset();
    for (int counter = 0; counter < 4; counter++) counter_read_sum[cell_index][counter] = 0;
  end
  collector.reset();
  report_state_reset();
  apply_top_ctrl();
endfunction

// RE DRIVERS
beat_t re_queue [CELLS][$];
int re_gap_percent [CELLS] = '{default: 0};
bit re_taken [CELLS] = '{default: 0};
bit re_flush [CELLS] = '{default: 0};
bit re_source_watch = 0;
int re_source_gaps [CELLS] = '{default: 0};
longint unsigned beats_accepted [CELLS] = '{default: 0};

initial begin
  re_valid = '0;
  re_last = '0;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    re_data[cell_index] = '0;
    re_carrier[cell_index] = '0;
    re_symbol[cell_index] = '0;
    re_prb[cell_index] = '0;
    re_stream[cell_index] = '0;
    re_type[cell_index] = '0;
    re_gap_percent[cell_index] = 0;
  end
end

always @(negedge core_clk) begin
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (re_flush[cell_index]) begin
      re_flush[cell_index] = 0;
      re_taken[cell_index] = 0;
      re_valid[cell_index] <= 1'b0;
    end else if (!re_valid[cell_index] || re_taken[cell_index]) begin
      re_taken[cell_index] = 0;
      if (re_queue[cell_index].size() > 0 && re_queue[cell_index][0].gap > 0) begin
        beat_t waiting;
        waiting = re_queue[cell_index][0];
        waiting.gap--;
        re_queue[cell_index][0] = waiting;
        re_valid[cell_index] <= 1'b0;
      end else if (re_queue[cell_index].size() > 0 && $urandom_range(99) >= re_gap_percent[cell_index]) begin
        beat_t beat;
        beat = re_queue[cell_index][0];
        re_valid[cell_index] <= 1'b1;
        re_data[cell_index] <= beat.data;
        re_carrier[cell_index] <= beat.carrier;
        re_symbol[cell_index] <= beat.symbol;
        re_prb[cell_index] <= beat.prb;
        re_stream[cell_index] <= beat.stream;
        re_type[cell_index] <= beat.kind;
        re_last[cell_index] <= beat.last;
      end else begin
        re_valid[cell_index] <= 1'b0;
      end
    end
  end
end

always @(posedge core_clk) begin
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    bist_port_sample(cell_index);
    if (re_source_watch && re_valid[cell_index] !== 1'b1) re_source_gaps[cell_index]++;
    if (re_valid[cell_index] === 1'b1 && re_ready[cell_index] === 1'b1 && !re_taken[cell_index] && !re_flush[cell_index]) begin
      beat_t beat;
      if (re_queue[cell_index].size() == 0) begin
        fail($sformatf("cell %0d: beat accepted with no beat queued", cell_index));
      end else begin
        beat = re_queue[cell_index].pop_front();
        re_taken[cell_index] = 1;
        beats_accepted[cell_index]++;
        if (model_live) cell_model[cell_index].accept_beat(beat);
        if (judge_core && core_low_cycles >= 5) fail($sformatf("cell %0d: re_ready high in core reset", cell_index));
      end
    end
  end
end

// LOCKSTEP
// The slices are copies of one design and share nothing on the RE path, so
// cells that get the same beats in the same cycles from the same state must
// take them in the same cycles. A slice whose pool, profiler or banks run a
// cycle apart from the others shows here, while its records alone would not.
bit lockstep_on = 0;
int lockstep_misses = 0;
int lockstep_held = 0;

always @(posedge core_clk) begin
  if (lockstep_on) begin
    if (re_valid[0] === 1'b1 && re_ready[0] === 1'b0) lockstep_held++;
    for (int cell_index = 1; cell_index < CELLS; cell_index++) begin
      if (re_valid[cell_index] !== re_valid[0] || re_ready[cell_index] !== re_ready[0]) begin
        lockstep_misses++;
        if (lockstep_misses <= 4) fail($sformatf("cell %0d: re_valid %b and re_ready %b, where cell 0 has %b and %b with the same beats", cell_index, re_valid[cell_index], re_ready[cell_index], re_valid[0], re_ready[0]));
      end
    end
  end
end

function automatic void flush_re_queues();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    re_queue[cell_index].delete();
    re_flush[cell_index] = 1;
  end
endfunction

function automatic bit re_queues_empty();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (re_queue[cell_index].size() != 0) return 0;
  end
  return 1;
endfunction

// STIMULUS
function automatic bit [191:0] tone_data(int amplitude);
  bit [191:0] data = '0;
  for (int re = 0; re < 6; re++) data[32*re +: 16] = 16'(amplitude);
  return data;
endfunction

function automatic bit [191:0] noise_data(int amplitude);
  bit [191:0] data = '0;
  for (int re = 0; re < 6; re++) begin
    data[32*re +: 16] = 16'(int'($urandom_range(0, 2 * amplitude)) - amplitude);
    data[32*re + 16 +: 16] = 16'(int'($urandom_range(0, 2 * amplitude)) - amplitude);
  end
  return data;
endfunction

// one PRB of one RE type as beats of `streams` streams, the last stream cut to one beat when `odd`
function automatic void push_prb(int cell_index, int carrier, int symbol, int prb, int kind, int streams, int amplitude, bit noise = 1, bit odd = 0);
  int beats = 2 * streams - (odd ? 1 : 0);
  int first_stream = $urandom_range(0, 15);
  for (int index = 0; index < beats; index++) begin
    beat_t beat;
    beat.data = noise ? noise_data(amplitude) : tone_data(amplitude);
    beat.carrier = 2'(carrier);
    beat.symbol = 4'(symbol);
    beat.prb = 9'(prb);
    beat.stream = 4'(first_stream + index / 2);
    beat.kind = 2'(kind);
    beat.last = (index == beats - 1);
    re_queue[cell_index].push_back(beat);
  end
endfunction

// CORE RESET MONITORS
always @(posedge core_clk) begin
  if (!core_rst_n) begin
    core_low_cycles++;
    core_high_cycles = 0;
    if (core_low_cycles >= 5) judge_core = 1;
  end else begin
    core_high_cycles++;
    core_low_cycles = 0;
  end
  if (judge_core) begin
    if (core_low_cycles >= 5) begin
      if (re_ready !== '0) fail($sformatf("re_ready %b in core reset", re_ready));
      if (rpt_tvalid !== 1'b0) fail("rpt_tvalid high in core reset");
    end
    if (core_rst_n && core_high_cycles <= 256 && re_ready !== '0) fail($sformatf("re_ready %b during the zero sweep, %0d cycles after reset", re_ready, core_high_cycles));
    if ($isunknown(re_ready) || $isunknown(rpt_tvalid)) fail("unknown re_ready or rpt_tvalid after reset");
  end
end

// AXIL_CLK MONITOR
// Edges must come every two core cycles, except just after both resets are
// asserted together, when the divider is cleared for one cycle.
longint unsigned last_axil_edge_cycle = 0;
bit axil_clock_seen = 0;

always @(posedge axil_clk) begin
  longint unsigned period;
  bit near_clear;
  period = core_cycle - last_axil_edge_cycle;
  near_clear = (core_cycle - both_low_cycle < 16);
  if (!core_rst_n) axil_edges_in_core_reset++;
  if (axil_clock_seen && judge_core && !core_on_tck && period != 2 && !(near_clear && period <= 4)) fail($sformatf("axil_clk period of %0d core cycles", period));
  last_axil_edge_cycle = core_cycle;
  axil_clock_seen = 1;
end

bit both_low = 0;

always @(posedge core_clk) begin
  if (!core_rst_n && !axil_aresetn) begin
    if (!both_low) both_low_cycle = core_cycle;
    both_low = 1;
  end else begin
    both_low = 0;
  end
  if (judge_core && axil_clock_seen && !core_on_tck && core_cycle - last_axil_edge_cycle > 6) fail("axil_clk stopped");
end

// AXI4-LITE RESET MONITOR
int axil_reads_outstanding = 0;
int axil_writes_outstanding = 0;

always @(posedge axil_clk) begin
  if (!axil_aresetn) begin
    axil_low_edges++;
    if (axil_low_edges >= 5) judge_axil = 1;
  end else begin
    axil_low_edges = 0;
  end
  if (judge_axil) begin
    if (axil_low_edges >= 5) begin
      if ({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !== 5'b0) fail($sformatf("AXI4-Lite ready or valid high in reset (aw %b w %b b %b ar %b r %b)", axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      if (irq !== 1'b0) fail("irq high in configuration reset");
    end
    if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq})) fail("unknown AXI4-Lite control output after reset");
  end
end

// Responses are judged between edges, after the master has counted its handshakes.
always @(negedge axil_clk) begin
  if (judge_axil && axil_aresetn) begin
    if (axil_rvalid === 1'b1 && axil_reads_outstanding == 0) fail("rvalid with no read outstanding");
    if (axil_bvalid === 1'b1 && axil_writes_outstanding == 0) fail("bvalid with no write outstanding");
  end
end

// AXI4-LITE MASTER
// Each channel serves its callers in the order they asked, by ticket.
int read_ticket_next = 0;
int read_ticket_served = 0;
int write_ticket_next = 0;
int write_ticket_served = 0;
bit axil_delays = 1;
int axil_ready_percent = 70;
longint unsigned read_accept_cycle = 0;
longint unsigned write_accept_cycle = 0;
event marked_accept;

function automatic bit axil_in_reset();
  return axil_aresetn !== 1'b1;
endfunction

task automatic axil_read(input bit [11:0] address, output bit [31:0] data, output int response, input bit marked = 0);
  int delay;
  int waited;
  int ticket;
  ticket = read_ticket_next++;
  while (ticket != read_ticket_served) @(posedge axil_clk);
  data = 0;
  response = ABORTED;
  delay = axil_delays ? $urandom_range(0, 2) : 0;
  @(negedge axil_clk);
  repeat (delay) @(negedge axil_clk);
  if (axil_in_reset()) begin
    read_ticket_served++;
    return;
  end
  axil_arvalid <= 1'b1;
  axil_araddr <= address;
  axil_arprot <= 3'($urandom);
  waited = 0;
  do begin
    @(posedge axil_clk);
    if (axil_in_reset()) begin
      axil_arvalid <= 1'b0;
      read_ticket_served++;
      return;
    end
    waited++;
  end while (axil_arready !== 1'b1 && waited < AXIL_TIMEOUT);
  if (axil_arready !== 1'b1) begin
    fail($sformatf("read of 0x%03h: no arready in %0d axil_clk cycles", address, AXIL_TIMEOUT));
    response = TIMED_OUT;
    @(negedge axil_clk);
    axil_arvalid <= 1'b0;
    read_ticket_served++;
    return;
  end
  read_accept_cycle = core_cycle;
  axil_reads_outstanding++;
  if (marked) -> marked_accept;
  @(negedge axil_clk);
  axil_arvalid <= 1'b0;
  waited = 0;
  forever begin
    if (waited++ == AXIL_TIMEOUT) begin
      fail($sformatf("read of 0x%03h: no rvalid in %0d axil_clk cycles", address, AXIL_TIMEOUT));
      response = TIMED_OUT;
      axil_rready <= 1'b0;
      read_ticket_served++;
      return;
    end
    axil_rready <= axil_delays ? ($urandom_range(99) < axil_ready_percent) : 1'b1;
    @(posedge axil_clk);
    if (axil_in_reset()) begin
      axil_rready <= 1'b0;
      axil_reads_outstanding = 0;
      read_ticket_served++;
      return;
    end
    if (axil_rvalid === 1'b1 && axil_rready === 1'b1) begin
      data = axil_rdata;
      response = axil_rresp;
      axil_reads_outstanding--;
      if ($isunknown({axil_rresp, axil_rdata})) fail($sformatf("read of 0x%03h: unknown rdata or rresp", address));
      if (response != OKAY && data != 0) fail($sformatf("read of 0x%03h: response %0d with data 0x%08h, expected 0", address, response, data));
      break;
    end
    @(negedge axil_clk);
  end
  @(negedge axil_clk);
  axil_rready <= 1'b0;
  read_ticket_served++;
endtask

task automatic axil_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, output int response, input bit marked = 0);
  int address_delay;
  int data_delay;
  bit address_done;
  bit data_done;
  int waited = 0;
  int ticket;
  ticket = write_ticket_next++;
  while (ticket != write_ticket_served) @(posedge axil_clk);
  response = ABORTED;
  address_delay = axil_delays ? $urandom_range(0, 3) : 0;
  data_delay = axil_delays ? $urandom_range(0, 3) : 0;
  address_done = 0;
  data_done = 0;
  @(negedge axil_clk);
  while (!(address_done && data_done)) begin
    if (axil_in_reset()) begin
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      write_ticket_served++;
      return;
    end
    if (address_done) axil_awvalid <= 1'b0;
    else if (address_delay == 0) begin
      axil_awvalid <= 1'b1;
      axil_awaddr <= address;
      axil_awprot <= 3'($urandom);
    end else address_delay--;
    if (data_done) axil_wvalid <= 1'b0;
    else if (data_delay == 0) begin
      axil_wvalid <= 1'b1;
      axil_wdata <= data;
      axil_wstrb <= strobe;
    end else data_delay--;
    @(posedge axil_clk);
    if (axil_in_reset()) begin
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      write_ticket_served++;
      return;
    end
    if (axil_awvalid === 1'b1 && axil_awready === 1'b1) address_done = 1;
    if (axil_wvalid === 1'b1 && axil_wready === 1'b1) data_done = 1;
    if (address_done && data_done) write_accept_cycle = core_cycle;
    @(negedge axil_clk);
    if (waited++ == AXIL_TIMEOUT) begin
      fail($sformatf("write of 0x%03h: awready or wready missing for %0d axil_clk cycles", address, AXIL_TIMEOUT));
      response = TIMED_OUT;
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      write_ticket_served++;
      return;
    end
  end
  axil_writes_outstanding++;
  if (marked) -> marked_accept;
  axil_awvalid <= 1'b0;
  axil_wvalid <= 1'b0;
  waited = 0;
  forever begin
    if (waited++ == AXIL_TIMEOUT) begin
      fail($sformatf("write of 0x%03h: no bvalid in %0d axil_clk cycles", address, AXIL_TIMEOUT));
      response = TIMED_OUT;
      axil_bready <= 1'b0;
      write_ticket_served++;
      return;
    end
    axil_bready <= axil_delays ? ($urandom_range(99) < axil_ready_percent) : 1'b1;
    @(posedge axil_clk);
    if (axil_in_reset()) begin
      axil_bready <= 1'b0;
      axil_writes_outstanding = 0;
      write_ticket_served++;
      return;
    end
    if (axil_bvalid === 1'b1 && axil_bready === 1'b1) begin
      response = axil_bresp;
      axil_writes_outstanding--;
      if ($isunknown(axil_bresp)) fail($sformatf("write of 0x%03h: unknown bresp", address));
      break;
    end
    @(negedge axil_clk);
  end
  @(negedge axil_clk);
  axil_bready <= 1'b0;
  write_ticket_served++;
endtask

function automatic string response_name(int response);
  case (response)
    OKAY: return "OKAY";
    SLVERR: return "SLVERR";
    DECERR: return "DECERR";
    ABORTED: return "aborted";
    TIMED_OUT: return "no response";
    default: return $sformatf("response %0d", response);
  endcase
endfunction

// TOP REGISTER ACCESS
function automatic bit [31:0] strobe_merge(bit [31:0] old_value, bit [31:0] new_value, bit [3:0] strobe);
  bit [31:0] result = old_value;
  for (int lane = 0; lane < 4; lane++) begin
    if (strobe[lane]) result[8*lane +: 8] = new_value[8*lane +: 8];
  end
  return result;
endfunction

function automatic void top_shadow_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe);
  case ({address[11:2], 2'b00})
    TOP_CTRL: begin
      top_ctrl = strobe_merge(top_ctrl, value, strobe) & 32'h0000_0007;
      apply_top_ctrl();
    end
    IRQ_STATUS: if (strobe[0]) irq_expected = irq_expected & ~value[1:0];
    IRQ_ENABLE: irq_enable = strobe_merge(irq_enable, value, strobe) & 32'h0000_0003;
    DUCT_CFG: duct_cfg = strobe_merge(duct_cfg, value, strobe) & 32'h000F_FFFF;
    MERGE_CFG: merge_cfg = strobe_merge(merge_cfg, value, strobe) & 32'hFFFF_00FF;
    default: ;
  endcase
endfunction

// expected read value of a top register without live status fields
function automatic bit [31:0] top_expected(bit [11:0] address);
  case ({address[11:2], 2'b00})
    TOP_ID: return 32'h15E5_7001;
    TOP_CTRL: return top_ctrl;
    IRQ_STATUS: return {30'b0, irq_expected};
    IRQ_ENABLE: return irq_enable;
    DUCT_CFG: return duct_cfg;
    MERGE_CFG: return merge_cfg;
    default: return 0;
  endcase
endfunction

task automatic top_write(input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe = 4'hF);
  int response;
  axil_write(address, value, strobe, response);
  if (response != OKAY) fail($sformatf("top write 0x%03h: %s, expected OKAY", address, response_name(response)));
  else top_shadow_write(address, value, strobe);
endtask

task automatic top_read(input bit [11:0] address, output bit [31:0] value);
  int response;
  axil_read(address, value, response);
  if (response != OKAY) fail($sformatf("top read 0x%03h: %s, expected OKAY", address, response_name(response)));
endtask

task automatic top_check(input bit [11:0] address);
  bit [31:0] value;
  top_read(address, value);
  if (value !== top_expected(address)) fail($sformatf("top read 0x%03h: 0x%08h, expected 0x%08h", address, value, top_expected(address)));
endtask

// TOP_STATUS with the merge count that the collector model holds
task automatic top_status_check(input bit core_ready);
  bit [31:0] value;
  bit [31:0] expected;
  top_read(TOP_STATUS, value);
  expected = {9'b0, 7'(collector.valid_count()), core_ready ? 8'hFF : 8'h00, 7'b0, core_ready};
  if (value !== expected) fail($sformatf("TOP_STATUS 0x%08h, expected 0x%08h", value, expected));
endtask

// CELL REGISTER ACCESS
function automatic void cell_write_action(int cell_index, int word, bit [31:0] value, bit [3:0] strobe);
  if (strobe != 4'hF || !model_live) return;
  if (word == CELL_PROFILE) cell_model[cell_index].write_register(word, value);
  if (word == CELL_DUMP && value[0] && dump_state[cell_index] == 0) begin
    dump_state[cell_index] = 1;
    dump_next[cell_index] = 0;
  end
endfunction

// DUMP and PROFILE change the model when the write is issued, because their
// report words can reach the port before the write response does.
task automatic cell_write(input int cell_index, input int word, input bit [31:0] value, output int response, input bit [3:0] strobe = 4'hF, input bit marked = 0);
  int resets = core_reset_count;
  cell_write_action(cell_index, word, value, strobe);
  axil_write(cell_address(cell_index, word), value, strobe, response, marked);
  // a core reset after the write clears what it wrote
  if (response == OKAY && strobe == 4'hF && word != CELL_PROFILE && resets == core_reset_count) cell_model[cell_index].write_register(word, value);
endtask


task automatic cell_set(input int cell_index, input int word, input bit [31:0] value);
  int response;
  cell_write(cell_index, word, value, response);
  if (response != OKAY) fail($sformatf("cell %0d write of word 0x%02h: %s, expected OKAY", cell_index, word, response_name(response)));
endtask

task automatic cell_get(input int cell_index, input int word, output bit [31:0] value);
  int response;
  axil_read(cell_address(cell_index, word), value, response);
  if (response != OKAY) fail($sformatf("cell %0d read of word 0x%02h: %s, expected OKAY", cell_index, word, response_name(response)));
endtask

function automatic bit [31:0] cell_id_value();
  return {24'h15E501, 4'h0, 4'(ise_pkg::LANES)};
endfunction

// expected value of a cell register whose reading has no timing freedom
function automatic bit [31:0] cell_expected(int cell_index, int word);
  case (word)
    CELL_ID: return cell_id_value();
    CELL_CTRL, CELL_AVG, CELL_NB, CELL_HIST, CELL_POOL: return cell_model[cell_index].register_value(word);
    CELL_STATUS: return 32'h0000_0001;
    default: return 0;
  endcase
endfunction

task automatic cell_check(input int cell_index, input int word);
  bit [31:0] value;
  cell_get(cell_index, word, value);
  if (value !== cell_expected(cell_index, word)) fail($sformatf("cell %0d word 0x%02h: 0x%08h, expected 0x%08h", cell_index, word, value, cell_expected(cell_index, word)));
endtask

// Counters are read while beats may be counting; each read adds to a sum
// that must equal the model's count once the cell is idle.
function automatic int counter_slot(int word);
  case (word)
    CELL_BEAT_COUNT: return 0;
    CELL_RECORD_COUNT: return 1;
    CELL_DROP_COUNT: return 2;
    default: return 3;
  endcase
endfunction

function automatic longint unsigned model_count(int cell_index, int word);
  case (word)
    CELL_BEAT_COUNT: return cell_model[cell_index].beat_count;
    CELL_RECORD_COUNT: return cell_model[cell_index].record_count;
    CELL_DROP_COUNT: return cell_model[cell_index].drop_count;
    default: return cell_model[cell_index].hit_count;
  endcase
endfunction

task automatic counter_read(input int cell_index, input int word);
  bit [31:0] value;
  int slot = counter_slot(word);
  cell_get(cell_index, word, value);
  counter_read_sum[cell_index][slot] = counter_read_sum[cell_index][slot] + value;
endtask

task automatic counters_settle(input int cell_index);
  int words [4] = '{CELL_BEAT_COUNT, CELL_RECORD_COUNT, CELL_DROP_COUNT, CELL_HIT_COUNT};
  bit [31:0] lost;
  foreach (words[index]) begin
    counter_read(cell_index, words[index]);
    if (counter_read_sum[cell_index][index] != model_count(cell_index, words[index])) fail($sformatf("cell %0d counter word 0x%02h: reads add up to %0d, expected %0d", cell_index, words[index], counter_read_sum[cell_index][index], model_count(cell_index, words[index])));
  end
  cell_get(cell_index, CELL_LOST_COUNT, lost);
  if (lost != 0) fail($sformatf("cell %0d LOST_COUNT %0d, expected 0", cell_index, lost));
endtask

// REPORT SINK
always @(negedge core_clk) begin
  if (report_hold_ready) rpt_tready <= 1'b0;
  else rpt_tready <= ($urandom_range(99) < report_ready_percent);
end

function automatic void report_state_reset();
  report_expect_word1 = 0;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    dump_state[cell_index] = 0;
    dump_next[cell_index] = 0;
  end
  ducting_expected.delete();
endfunction

always @(posedge core_clk) begin
  // The stream rules hold from the first core reset on. The resets start
  // released, and before that reset the report port holds whatever state
  // the flops powered up in.
  if (report_pending && judge_core && core_rst_n && core_low_cycles == 0) begin
    if (rpt_tvalid !== 1'b1 || rpt_tdata !== report_held_data || rpt_tuser !== report_held_user || rpt_tlast !== report_held_last) fail("report word changed or withdrawn before rpt_tready");
  end
  report_pending = 0;
  if (rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
    if (model_live) report_word(rpt_tuser, rpt_tdata, rpt_tlast);
    else ignored_words++;
    last_report_cycle = core_cycle;
  end else if (rpt_tvalid === 1'b1) begin
    report_pending = 1;
    report_held_data = rpt_tdata;
    report_held_user = rpt_tuser;
    report_held_last = rpt_tlast;
  end
end

function automatic void report_word(bit [3:0] user, bit [127:0] data, bit last);
  report_words++;
  if ($isunknown({user, data, last})) begin
    fail($sformatf("report word with unknown bits: user %h data %h last %b", user, data, last));
    return;
  end
  case_word(user, data);
  duct_directed_word(user, data);
  if (user >= 2 && user != 3 && ducting_expected.size() != 0) begin
    fail($sformatf("ducting word %h not right behind its slope word, a word of kind %0d came first", ducting_expected[0], user));
    ducting_expected.delete();
  end
  if (report_expect_word1) begin
    report_expect_word1 = 0;
    if (user != 1) begin
      fail($sformatf("packet interleaved: record word 0 of cell %0d record %0d followed by kind %0d", report_cell, report_record, user));
    end else begin
      bit [127:0] expected = cell_model[report_cell].hist_record[report_record];
      if (data !== expected) fail($sformatf("cell %0d record %0d word 1: %h, expected %h", report_cell, report_record, data, expected));
      if (last !== 1'b1) fail($sformatf("cell %0d record %0d word 1 without rpt_tlast", report_cell, report_record));
      if (report_record == RECORDS - 1) begin
        dump_state[report_cell] = 0;
        dumps_completed[report_cell]++;
      end
      return;
    end
  end
  case (user)
    0: record_word(data, last);
    1: fail("record word 1 without word 0");
    2: hit_word(data, last);
    3: begin
      ducting_words++;
      collector_words++;
      if (last !== 1'b1) fail("ducting word without rpt_tlast");
      if (ducting_expected.size() == 0) fail($sformatf("ducting word %h with no slope word ahead of it that explains it", data));
      else begin
        bit [127:0] expected = ducting_expected.pop_front();
        if (data !== expected) fail($sformatf("ducting word %h, expected %h", data, expected));
      end
    end
    4: slope_word(data, last);
    default: fail($sformatf("report word of unused kind %0d", user));
  endcase
endfunction

function automatic void record_word(bit [127:0] data, bit last);
  int cell_index = data[122:120];
  int record = data[73:64];
  bit [127:0] expected;
  report_cell = cell_index;
  report_record = record;
  report_expect_word1 = 1;
  if (last !== 1'b0) fail($sformatf("cell %0d record %0d word 0 with rpt_tlast", cell_index, record));
  if (dump_state[cell_index] == 0) begin
    fail($sformatf("cell %0d record %0d: record word with no dump started", cell_index, record));
    return;
  end
  if (record != dump_next[cell_index]) fail($sformatf("cell %0d: record %0d, expected record %0d", cell_index, record, dump_next[cell_index]));
  if (record >= RECORDS) return;
  dump_state[cell_index] = 2;
  dump_next[cell_index] = record + 1;
  record_word_cycle[cell_index] = core_cycle;
  expected = cell_model[cell_index].record_word0(record);
  if (data !== expected) fail($sformatf("cell %0d record %0d word 0: %h, expected %h", cell_index, record, data, expected));
  hub_order_check(cell_index);
endfunction

// HUB ORDER
// Hub h takes records from the west bus (cells of columns below h), from
// u_slice{h} and from u_slice{h+4}, in that rotation. Buses keep their order
// on the way east, so the records of columns 0 to h reach the port in the
// order that hub h chose. While every cell of those columns is partway
// through a dump behind a slow port, no input of the hub is ever empty and
// the rotation must be exact. Eight records before the end of a dump the
// check stops, since a record that has left a hub may still be on its way.
bit hub_order_on = 0;
int hub_last_source [4] = '{default: -1};
int hub_records_judged = 0;

function automatic bit hub_backlogged(int hub);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (cell_index % 4 > hub) continue;
    if (dump_state[cell_index] != 2 || dump_next[cell_index] > RECORDS - 8) return 0;
  end
  return 1;
endfunction

function automatic void hub_order_check(int cell_index);
  int column = cell_index % 4;
  string names [3] = '{"west", "south", "north"};
  for (int hub = column; hub < 4; hub++) begin
    int source = (column < hub) ? 0 : (cell_index < 4) ? 1 : 2;
    int expected;
    if (!hub_order_on || !hub_backlogged(hub)) begin
      hub_last_source[hub] = -1;
      continue;
    end
    if (hub_last_source[hub] >= 0) begin
      expected = (hub == 0) ? 3 - hub_last_source[hub] : (hub_last_source[hub] + 1) % 3;
      hub_records_judged++;
      if (source != expected) fail($sformatf("hub %0d served its %s input after its %s input, expected its %s input (cell %0d record %0d)", hub, names[source], names[hub_last_source[hub]], names[expected], cell_index, dump_next[cell_index] - 1));
    end
    hub_last_source[hub] = source;
  end
endfunction

function automatic void hit_word(bit [127:0] data, bit last);
  int cell_index = data[2:0];
  hit_t hit;
  bit [127:0] expected;
  hit_words++;
  collector_words++;
  if (last !== 1'b1) fail("merged-hit word without rpt_tlast");
  if (cell_model[cell_index].hits.size() == 0) begin
    fail($sformatf("merged-hit word %h from cell %0d, which has no hit outstanding", data, cell_index));
    return;
  end
  hit = cell_model[cell_index].hits.pop_front();
  expected = collector.merge_hit(hit);
  if (collector.raised_merged) irq_expected[1] = 1;
  collector.raised_merged = 0;
  if (expected[50]) new_entry_words++;
  if (data !== expected) fail($sformatf("merged-hit word %h, expected %h (cell %0d carrier %0d PRB %0d)", data, expected, hit.cell_index, hit.carrier, hit.prb));
endfunction

function automatic void slope_word(bit [127:0] data, bit last);
  int cell_index = data[2:0];
  slope_t slope;
  bit [127:0] expected;
  bit ducting;
  bit [127:0] ducting_word;
  slope_words++;
  collector_words++;
  if (last !== 1'b1) fail("slope word without rpt_tlast");
  if (cell_model[cell_index].slopes.size() == 0) begin
    fail($sformatf("slope word %h from cell %0d, which has no slope outstanding", data, cell_index));
    return;
  end
  slope = cell_model[cell_index].slopes.pop_front();
  expected = collector.apply_slope(slope, int'($signed(duct_cfg[15:0])), int'(duct_cfg[19:16]), ducting, ducting_word);
  if (data !== expected) fail($sformatf("slope word %h, expected %h (cell %0d carrier %0d)", data, expected, slope.cell_index, slope.carrier));
  // A ducting word, start or end, is the next collector word behind its
  // slope word. Only a start sets IRQ_STATUS.DUCTING.
  if (ducting) ducting_expected.push_back(ducting_word);
  if (collector.raised_ducting) irq_expected[0] = 1;
  collector.raised_ducting = 0;
endfunction

// Ageing ticks come from the time base that test_collector measured.
always @(posedge core_clk) begin
  if (ageing_known && model_live && core_cycle == next_age_tick) begin
    collector.age_tick(int'(merge_cfg[7:0]));
    next_age_tick += 1024 * longint'(merge_cfg[31:16]);
    age_ticks++;
  end
end

function automatic bit events_outstanding();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (cell_model[cell_index].hits.size() != 0 || cell_model[cell_index].slopes.size() != 0) return 1;
  end
  return (ducting_expected.size() != 0);
endfunction

// waits until the RE queues are empty and the report has been quiet for `quiet` cycles
task automatic wait_idle(input int quiet = 200, input int limit = 20000);
  longint unsigned start = core_cycle;
  while (!re_queues_empty() && core_cycle - start < limit) @(posedge core_clk);
  repeat (quiet) @(posedge core_clk);
  while ((events_outstanding() || core_cycle - last_report_cycle < quiet) && core_cycle - start < limit) @(posedge core_clk);
  if (core_cycle - start >= limit) begin
    string detail = "";
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      detail = {detail, $sformatf(" cell %0d: %0d beats queued, re_ready %b, %0d hits and %0d slopes outstanding;", cell_index, re_queue[cell_index].size(), re_ready[cell_index], cell_model[cell_index].hits.size(), cell_model[cell_index].slopes.size())};
    end
    fail($sformatf("traffic or events still outstanding after %0d cycles:%s %0d ducting words outstanding", limit, detail, ducting_expected.size()));
  end
endtask

task automatic wait_dumps(input int limit = 40000);
  longint unsigned start = core_cycle;
  bit busy;
  do begin
    @(posedge core_clk);
    busy = 0;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) if (dump_state[cell_index] != 0) busy = 1;
  end while (busy && core_cycle - start < limit);
  if (busy) fail($sformatf("dump not finished after %0d cycles", limit));
endtask

// RESETS
task automatic core_reset_assert();
  core_rst_n = 1'b0;
  core_reset_count++;
  model_live = 0;
  axil_edges_in_core_reset = 0;
endtask

task automatic core_reset_release();
  core_rst_n = 1'b1;
  core_release_cycle = core_cycle;
  flush_re_queues();
  core_models_reset();
  model_live = 1;
endtask

// Holds core_rst_n low for exactly `cycles` rising edges of core_clk.
task automatic core_reset_pulse(input int cycles);
  @(negedge core_clk);
  core_reset_assert();
  repeat (cycles) @(posedge core_clk);
  @(negedge core_clk);
  if (axil_edges_in_core_reset < cycles / 2 - 1) fail($sformatf("axil_clk gave %0d edges in a core reset of %0d cycles", axil_edges_in_core_reset, cycles));
  core_reset_release();
endtask

task automatic axil_reset_assert();
  axil_reset_request = 1'b1;
  axil_awvalid <= 1'b0;
  axil_wvalid <= 1'b0;
  axil_arvalid <= 1'b0;
  axil_rready <= 1'b0;
  axil_bready <= 1'b0;
endtask

task automatic axil_reset_release();
  axil_reset_request = 1'b0;
  @(posedge axil_clk);
  @(posedge axil_clk);
  #0.01;
  top_registers_reset();
  axil_reads_outstanding = 0;
  axil_writes_outstanding = 0;
endtask

// Holds axil_aresetn low for exactly `cycles` rising edges of axil_clk,
// counting the two edges of the SoC synchronizer.
task automatic axil_reset_pulse(input int cycles);
  @(negedge axil_clk);
  axil_reset_assert();
  repeat (cycles - 2) @(posedge axil_clk);
  @(negedge axil_clk);
  axil_reset_release();
endtask

// TAP
typedef enum int {
  TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
  SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
} tap_state_t;

function automatic tap_state_t tap_next(tap_state_t state, bit mode);
  case (state)
    TLR: return mode ? TLR : RTI;
    RTI: return mode ? SELECT_DR : RTI;
    SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
    CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
    SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
    EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
    PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
    EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
    UPDATE_DR: return mode ? SELECT_DR : RTI;
    SELECT_IR: return mode ? TLR : CAPTURE_IR;
    CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
    SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
    EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
    PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
    EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
    default: return mode ? SELECT_DR : RTI;
  endcase
endfunction

tap_state_t tap_state = TLR;
bit tap_known = 0;
int tck_since_trst = 0;
bit tap_abort = 0;
real last_tck_fall = 0.0;
bit tms_all_ones_since_trst = 0;

always @(negedge tck) last_tck_fall = $realtime;

always @(posedge tck) begin
  if (!trst_n) begin
    tap_state = TLR;
    tap_known = 0;
    tck_since_trst = 0;
  end else begin
    tck_since_trst++;
    if (tck_since_trst >= 4) tap_known = 1;
    if (tap_known && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) fail($sformatf("tdo %b outside the shift states (TAP state %s)", tdo, tap_state.name()));
    if (tck_since_trst > 3) tap_state = tap_next(tap_state, tms);
  end
end

always @(tdo) begin
  if (tap_known && trst_n && $realtime != last_tck_fall) fail("tdo changed away from a falling edge of TCK");
end

// trst_n puts the TAP in Test-Logic-Reset at once, also while TCK is stopped.
always @(negedge trst_n) begin
  tap_state = TLR;
  tap_known = 0;
  tck_since_trst = 0;
end

// BIST PORT WATCH
// Armed before the Update-DR that raises START. From that edge on, every
// cell's re_ready must fall within BIST_CLOSE_LIMIT core cycles and stay low
// until the run has ended, which the tests see through STATUS.BIST_BUSY.
// A port counts as closed only after BIST_CLOSED_RUN low cycles in a row,
// because back-pressure also lowers re_ready for a cycle or two.
localparam int BIST_CLOSE_LIMIT = 40;
localparam int BIST_CLOSED_RUN = 16;

bit bist_watch_arm = 0;
bit bist_watch = 0;
bit bist_zero_on_reopen = 0;    // clear the model's records when the port reopens
longint unsigned bist_start_cycle = 0;
int bist_low_run [CELLS];
longint unsigned bist_low_start [CELLS];
bit bist_closed [CELLS];
longint unsigned bist_close_cycle [CELLS];
bit bist_reopened [CELLS];
longint unsigned bist_reopen_cycle [CELLS];
longint unsigned bist_last_end [CELLS] = '{default: 0};    // cycle of the last re_last taken before the close
int bist_end_gap [CELLS];

// Edge counts from the falling edge of TCK in Update-DR, for the timing test.
bit bist_timing_on = 0;
int bist_edges = 0;
int bist_fall_edges [CELLS];
int bist_rise_edges [CELLS];

always @(negedge tck) begin
  if (bist_watch_arm && tap_known && trst_n && tap_state == UPDATE_DR) begin
    bist_watch_arm = 0;
    bist_watch = 1;
    bist_start_cycle = core_cycle;
    bist_edges = 0;
    bist_timing_on = 1;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      bist_low_run[cell_index] = 0;
      bist_closed[cell_index] = 0;
      bist_reopened[cell_index] = 0;
      bist_end_gap[cell_index] = -1;
      bist_fall_edges[cell_index] = -1;
      bist_rise_edges[cell_index] = -1;
    end
  end
end

always @(posedge core_clk) begin
  if (bist_timing_on) bist_edges++;
end

// Sampled between edges, so that the count includes the edge that moved re_ready.
always @(negedge core_clk) begin
  if (bist_timing_on) begin
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      if (bist_fall_edges[cell_index] < 0 && re_ready[cell_index] === 1'b0) bist_fall_edges[cell_index] = bist_edges;
      else if (bist_fall_edges[cell_index] >= 0 && bist_rise_edges[cell_index] < 0 && re_ready[cell_index] === 1'b1) bist_rise_edges[cell_index] = bist_edges;
    end
  end
end

// Called for each cell at every rising edge, ahead of the beat monitor, so
// that the model's records are cleared before a beat of the reopening cycle.
function automatic void bist_port_sample(int cell_index);
  if (re_ready[cell_index] === 1'b1 && re_valid[cell_index] === 1'b1 && re_last[cell_index] === 1'b1 && !(bist_watch && bist_closed[cell_index])) bist_last_end[cell_index] = core_cycle;
  if (!bist_watch) return;
  if (re_ready[cell_index] !== 1'b1) begin
    if (bist_low_run[cell_index] == 0) bist_low_start[cell_index] = core_cycle;
    bist_low_run[cell_index]++;
    if (!bist_closed[cell_index] && bist_low_run[cell_index] == BIST_CLOSED_RUN) begin
      bist_closed[cell_index] = 1;
      bist_close_cycle[cell_index] = bist_low_start[cell_index];
      bist_end_gap[cell_index] = int'(bist_low_start[cell_index] - bist_last_end[cell_index]);
      if (bist_low_start[cell_index] > bist_start_cycle + BIST_CLOSE_LIMIT) fail($sformatf("cell %0d: re_ready fell %0d core cycles after the Update-DR that raised START, expected at most %0d", cell_index, bist_low_start[cell_index] - bist_start_cycle, BIST_CLOSE_LIMIT));
    end
    return;
  end
  bist_low_run[cell_index] = 0;
  if (bist_closed[cell_index] && !bist_reopened[cell_index]) begin
    bist_reopened[cell_index] = 1;
    bist_reopen_cycle[cell_index] = core_cycle;
    if (bist_zero_on_reopen) cell_model[cell_index].zero_records();
  end
endfunction

// A trst_n pulse ends the sequence in progress: its remaining steps return at once.
task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
  data_out = 1'b0;
  if (tap_abort) return;
  @(negedge tck);
  if (!trst_n) tap_abort = 1;
  if (!tap_abort) begin
    tms <= mode;
    tdi <= data_in;
  end
  @(posedge tck);
  if (!tap_abort) data_out = tdo;
endtask

// After a TAP reset, TMS stays high for three TCK cycles, which covers the
// trst_n synchronizer, and the next cycle moves to Run-Test/Idle.
task automatic tap_idle_after_reset();
  bit ignored;
  tap_abort = 0;
  while (tck_since_trst < 3) tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
endtask

task automatic tap_reset_by_tms();
  bit ignored;
  repeat (5) tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
endtask

task automatic tap_shift(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
  bit bit_out;
  data_out = 0;
  for (int index = 0; index < length; index++) begin
    tap_step(index == length - 1, data_in[index], bit_out);
    data_out[index] = bit_out;
  end
  tap_step(1'b1, 1'b0, bit_out);
  tap_step(1'b0, 1'b0, bit_out);
endtask

task automatic tap_instruction(input bit [3:0] code, output bit [3:0] captured);
  bit ignored;
  bit [127:0] data_out;
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  tap_shift(4, {124'b0, code}, data_out);
  captured = data_out[3:0];
endtask

task automatic tap_data(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
  bit ignored;
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  tap_shift(length, data_in, data_out);
endtask

task automatic trst_pulse(input int cycles);
  @(negedge tck);
  trst_n = 1'b0;
  tms <= 1'b1;
  tap_abort = 1;
  repeat (cycles) @(posedge tck);
  @(negedge tck);
  trst_n = 1'b1;
endtask

// POWER-ON
// All three resets start asserted. axil_aresetn is released through the SoC
// synchronizer, so it needs axil_clk edges while both core and configuration
// resets are held.
task automatic power_on(input int core_cycles = 32, input int axil_cycles = 12, input int tck_cycles = 5);
  // In four-state simulation cfg_clk stays unknown until the divider is
  // cleared, which needs both reset synchronizers known and then asserted
  // together. The core side also takes an unknown BIST start from a TAP
  // that no reset has reached yet, and on the netlist that leaves the BIST
  // engines unknown. At power-up both resets are therefore held released
  // for three core cycles and until trst_n has reached the TAP.
  if (core_cycle == 0) begin
    fork
      repeat (3) @(posedge core_clk);
      repeat (4) @(posedge tck);
    join
  end
  core_rst_n = 1'b0;
  axil_reset_request = 1'b1;
  trst_n = 1'b0;
  model_live = 0;
  fork
    begin
      repeat (core_cycles) @(posedge core_clk);
      @(negedge core_clk);
      core_reset_release();
    end
    begin
      axil_wait_clock(64);
      repeat (axil_cycles - 2) @(posedge axil_clk);
      @(negedge axil_clk);
      axil_reset_release();
    end
    begin
      repeat (tck_cycles) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
    end
  join
endtask

task automatic axil_wait_clock(input int limit);
  int waited = 0;
  while (!axil_clock_seen && waited < limit) begin
    @(posedge core_clk);
    waited++;
  end
  if (!axil_clock_seen) begin
    fail($sformatf("axil_clk did not start within %0d core cycles of reset", limit));
    $display("BENCH FAIL");
    $fatal(1, "run failed");
  end
endtask

// Polls TOP_STATUS until CORE_READY, which must follow the release within `limit` core cycles.
task automatic wait_core_ready(input int limit = 400);
  longint unsigned start = core_cycle;
  bit [31:0] value;
  do begin
    top_read(TOP_STATUS, value);
    if (value[0] && value[15:8] != 8'hFF) fail($sformatf("TOP_STATUS 0x%08h: CORE_READY without every CELL_READY", value));
  end while (!value[0] && core_cycle - start < limit);
  if (!value[0]) fail($sformatf("CORE_READY not set %0d cycles after the core reset", limit));
endtask

// END OF RUN
task automatic finish_run();
  repeat (20) @(posedge core_clk);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (cell_model[cell_index].hits.size() != 0) fail($sformatf("cell %0d: %0d merged-hit words never came", cell_index, cell_model[cell_index].hits.size()));
    if (cell_model[cell_index].slopes.size() != 0) fail($sformatf("cell %0d: %0d slope words never came", cell_index, cell_model[cell_index].slopes.size()));
    if (dump_state[cell_index] != 0) fail($sformatf("cell %0d: dump not finished, next record %0d", cell_index, dump_next[cell_index]));
  end
  if (ducting_expected.size() != 0) fail($sformatf("%0d ducting words never came", ducting_expected.size()));
  if (report_expect_word1) fail("record packet left open");
  note($sformatf("report words %0d (collector %0d: hits %0d, slopes %0d, ducting %0d), %0d taken in a core reset and not judged, %0d ageing ticks, errors %0d", report_words, collector_words, hit_words, slope_words, ducting_words, ignored_words, age_ticks, error_count));
  if (error_count != 0) begin
    $display("BENCH FAIL");
    $fatal(1, "%0d errors", error_count);
  end
  $display("BENCH PASS");
  $finish;
endtask
