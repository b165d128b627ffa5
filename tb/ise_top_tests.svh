// SHARED STEPS
task automatic wait_cycles(input int cycles);
  repeat (cycles) @(posedge core_clk);
endtask

task automatic wait_until_cycle(input longint unsigned cycle);
  while (core_cycle < cycle) @(posedge core_clk);
endtask

task automatic irq_check();
  bit expected;
  repeat (6) @(posedge axil_clk);
  expected = |(irq_expected & irq_enable[1:0]);
  if (irq !== expected) fail($sformatf("irq %b, expected %b (status %b, enable %b)", irq, expected, irq_expected, irq_enable[1:0]));
endtask

task automatic irq_status_check();
  top_check(IRQ_STATUS);
  irq_check();
endtask

// random PRBs with every beat pattern the interface allows, dropped ones included
function automatic void push_random_prbs(int cell_index, int count);
  for (int index = 0; index < count; index++) begin
    int choice = $urandom_range(0, 19);
    int carrier = $urandom_range(0, 2);
    int prb = $urandom_range(0, 272);
    int streams = $urandom_range(0, 3) == 0 ? 16 : $urandom_range(1, 16);
    int amplitude = 1 << $urandom_range(3, 14);
    if (choice == 0) push_prb(cell_index, carrier, $urandom_range(0, 13), prb, 2 + $urandom_range(0, 1), 2, amplitude);
    else if (choice == 1) push_prb(cell_index, 3, $urandom_range(0, 13), prb, 0, 2, amplitude);
    else if (choice == 2) push_prb(cell_index, carrier, $urandom_range(0, 13), $urandom_range(273, 511), 1, 2, amplitude);
    else push_prb(cell_index, carrier, $urandom_range(0, 13), prb, $urandom_range(0, 1), streams, amplitude, 1, $urandom_range(0, 5) == 0);
  end
endfunction

// Three type 0 updates of one record, low, high and high again. With
// NB_PERSIST 1, NB_MARGIN 4, K_FAST 1 and K_SLOW 8 the third raises a hit.
// A decoy record, when given, takes a type 1 update just before the third,
// so that the update ahead of the hit is on another carrier.
function automatic void push_hit(int cell_index, int carrier, int prb, int symbol, int decoy_record = -1);
  push_prb(cell_index, carrier, symbol, prb, 0, 1, 64, 0);
  push_prb(cell_index, carrier, symbol, prb, 0, 1, 640, 0);
  if (decoy_record >= 0) push_prb(cell_index, decoy_record / PRBS, symbol, decoy_record % PRBS, 1, 1, 100, 0);
  push_prb(cell_index, carrier, symbol, prb, 0, 1, 640, 0);
endfunction

task automatic hit_setup(input int cell_index);
  cell_set(cell_index, CELL_NB, 32'h0001_0004);
  cell_set(cell_index, CELL_AVG, 32'h0000_0801);
  cell_set(cell_index, CELL_POOL, 32'h0000_0000);
endtask

// one type 0 PRB of one stream per symbol, the amplitude rising by `step` percent a symbol
function automatic void push_slot(int cell_index, int carrier, int prb, int symbols, int step);
  real amplitude = 300.0;
  for (int symbol = 0; symbol < symbols; symbol++) begin
    push_prb(cell_index, carrier, symbol, prb, 0, 1, $rtoi(amplitude), 0);
    amplitude = amplitude * (100.0 + step) / 100.0;
  end
endfunction

task automatic dump_cell(input int cell_index);
  int earlier = dumps_completed[cell_index];
  cell_set(cell_index, CELL_DUMP, 1);
  wait_dumps();
  if (dumps_completed[cell_index] != earlier + 1) fail($sformatf("cell %0d: %0d dumps completed, expected one", cell_index, dumps_completed[cell_index] - earlier));
endtask

// TEST WORKLOAD
int workload_symbol [CELLS] = '{default: 0};
int workload_carrier [CELLS] = '{default: 0};
int workload_prb [CELLS] = '{default: 0};
int workload_kind [CELLS] = '{default: 0};
bit workload_stop = 0;

function automatic void next_workload_prb(int cell_index);
  int amplitude = 400 + 50 * ((workload_prb[cell_index] * 7 + cell_index) % 13);
  if ((workload_prb[cell_index] % 37) == cell_index) amplitude = 9000;
  push_prb(cell_index, workload_carrier[cell_index], workload_symbol[cell_index], workload_prb[cell_index], workload_kind[cell_index], 16, amplitude);
  workload_kind[cell_index]++;
  if (workload_kind[cell_index] == 2) begin
    workload_kind[cell_index] = 0;
    workload_prb[cell_index]++;
    if (workload_prb[cell_index] == PRBS) begin
      workload_prb[cell_index] = 0;
      workload_carrier[cell_index]++;
      if (workload_carrier[cell_index] == CARRIERS) begin
        workload_carrier[cell_index] = 0;
        workload_symbol[cell_index] = (workload_symbol[cell_index] + 1) % 14;
      end
    end
  end
endfunction

task automatic test_workload();
  int window;
  longint unsigned start_beats [CELLS];
  real start_ns;
  real end_ns;
  real lowest;
  int dump_target;
  if (!$value$plusargs("cycles=%d", window)) window = 10000;
  power_on();
  wait_core_ready();
  report_ready_percent = 100;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    workload_symbol[cell_index] = 0;
    workload_carrier[cell_index] = 0;
    workload_prb[cell_index] = 34 * cell_index;
    workload_kind[cell_index] = 0;
    re_gap_percent[cell_index] = 0;
  end

  // SOURCE ALWAYS VALID
  note("Source always valid");
  workload_stop = 0;
  fork
    while (!workload_stop) begin
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        while (re_queue[cell_index].size() < 64) next_workload_prb(cell_index);
      end
      @(posedge core_clk);
    end
  join_none
  wait_cycles(8);
  foreach (start_beats[cell_index]) start_beats[cell_index] = beats_accepted[cell_index];
  start_ns = $realtime;
  re_source_watch = 1;
  wait_cycles(window);
  re_source_watch = 0;
  end_ns = $realtime;
  lowest = 1.0e9;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    real rate = 6.0 * (beats_accepted[cell_index] - start_beats[cell_index]) / ((end_ns - start_ns) / 1000.0);
    note($sformatf("cell %0d: %0d beats accepted, %0.1f REs per us", cell_index, beats_accepted[cell_index] - start_beats[cell_index], rate));
    if (re_source_gaps[cell_index] != 0) fail($sformatf("cell %0d: the source was not valid in %0d cycles of the window", cell_index, re_source_gaps[cell_index]));
    if (rate < lowest) lowest = rate;
  end
  workload_stop = 1;
  $display("FIGURE re_rate_mps %0d", $rtoi(lowest));
  $display("FIGURE workload_start_ns %0d", $rtoi(start_ns));
  $display("FIGURE workload_end_ns %0d", $rtoi(end_ns));
  note($sformatf("workload: %0d cycles, lowest cell %0.1f REs per us", window, lowest));

  // CHECKS AFTER THE WINDOW
  note("Checks after the window");
  wait_idle();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) counters_settle(cell_index);
  dump_target = seed % CELLS;
  dump_cell(dump_target);
endtask

// TEST AXIL
task automatic test_axil();
  bit [31:0] value;
  int response;
  bit [11:0] writable [4] = '{TOP_CTRL, IRQ_ENABLE, DUCT_CFG, MERGE_CFG};
  bit [11:0] unmapped [5] = '{12'h900, 12'hA54, 12'hFFC, 12'hFFF, 12'h9A0};
  int words [13] = '{CELL_ID, CELL_CTRL, CELL_AVG, CELL_NB, CELL_HIST, CELL_POOL, CELL_DUMP, CELL_STATUS, CELL_BEAT_COUNT, CELL_RECORD_COUNT, CELL_DROP_COUNT, CELL_HIT_COUNT, CELL_LOST_COUNT};
  int config_words [5] = '{CELL_CTRL, CELL_AVG, CELL_NB, CELL_HIST, CELL_POOL};
  power_on();
  wait_core_ready();

  // TOP RESET VALUES
  note("Top reset values");
  top_check(TOP_ID);
  top_check(TOP_CTRL);
  top_status_check(1);
  top_check(IRQ_STATUS);
  top_check(IRQ_ENABLE);
  top_check(DUCT_CFG);
  top_check(MERGE_CFG);

  // UNLISTED AND READ-ONLY TOP WORDS
  note("Unlisted and read-only top words");
  for (int index = 0; index < 4; index++) begin
    bit [11:0] address = (index == 3) ? 12'(4 * $urandom_range(7, 63)) : 12'(12'h01C + 4 * index * 9);
    top_write(address, $urandom);
    top_check(address);
  end
  top_write(TOP_ID, $urandom);
  top_check(TOP_ID);
  top_write(TOP_STATUS, $urandom);
  top_status_check(1);
  top_write(IRQ_STATUS, 32'hFFFF_FFFF);
  top_check(IRQ_STATUS);

  // BYTE STROBES
  note("Byte strobes");
  repeat (24) begin
    bit [11:0] address = writable[$urandom_range(0, 3)];
    top_write(address, $urandom, 4'($urandom_range(0, 15)));
    top_check(address);
  end

  // ADDRESS BITS [1:0] IGNORED
  note("Address bits [1:0] ignored");
  top_write(DUCT_CFG | 12'h2, $urandom);
  top_check(DUCT_CFG | 12'h1);
  top_check(DUCT_CFG | 12'h3);

  // DECODE ERRORS
  note("Decode errors");
  foreach (unmapped[index]) begin
    axil_read(unmapped[index], value, response);
    if (response != DECERR) fail($sformatf("read of 0x%03h: %s, expected DECERR", unmapped[index], response_name(response)));
    axil_write(unmapped[index], $urandom, 4'hF, response);
    if (response != DECERR) fail($sformatf("write of 0x%03h: %s, expected DECERR", unmapped[index], response_name(response)));
  end
  top_write(TOP_CTRL, 32'h7);
  top_write(IRQ_ENABLE, 32'h0);
  top_write(DUCT_CFG, 32'h0006_0100);
  top_write(MERGE_CFG, 32'h0400_0010);

  // CELL RESET VALUES
  note("Cell reset values");
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    foreach (words[index]) cell_check(cell_index, words[index]);
    cell_check(cell_index, CELL_PROFILE);
    cell_check(cell_index, 'h0E);
    cell_check(cell_index, 'h3F);
    cell_check(cell_index, $urandom_range('h0E, 'h3F));
  end

  // CELL CONFIGURATION REGISTERS
  note("Cell configuration registers");
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    foreach (config_words[index]) begin
      cell_set(cell_index, config_words[index], $urandom);
      cell_check(cell_index, config_words[index]);
    end
  end

  // PARTIAL STROBES ON CELL REGISTERS
  note("Partial strobes on cell registers");
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    int word = config_words[$urandom_range(1, 4)];
    bit [3:0] strobe = 4'($urandom_range(0, 14));
    cell_write(cell_index, word, $urandom, response, strobe);
    if (response != SLVERR) fail($sformatf("cell %0d word 0x%02h with strobe %b: %s, expected SLVERR", cell_index, word, strobe, response_name(response)));
    cell_check(cell_index, word);
  end

  // WRITES TO READ-ONLY AND UNLISTED CELL WORDS
  note("Writes to read-only and unlisted cell words");
  for (int cell_index = 0; cell_index < CELLS; cell_index += 3) begin
    cell_set(cell_index, CELL_ID, $urandom);
    cell_check(cell_index, CELL_ID);
    cell_set(cell_index, CELL_STATUS, $urandom);
    cell_check(cell_index, CELL_STATUS);
    cell_set(cell_index, 'h20, $urandom);
    cell_check(cell_index, 'h20);
  end

  // READ AND WRITE WAITING TOGETHER
  note("Read and write waiting together");
  concurrent_check(DUCT_CFG, -1);
  concurrent_check(MERGE_CFG, -1);
  concurrent_check(cell_address(3, CELL_AVG), 3);
  concurrent_check(cell_address(6, CELL_HIST), 6);
  top_write(DUCT_CFG, 32'h0006_0100);
  top_write(MERGE_CFG, 32'h0400_0010);

  // EXACTLY ONE EXECUTION OF EACH ACCESS
  note("Exactly one execution of each access");
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    cell_set(cell_index, CELL_CTRL, (cell_index == 6) ? 32'h0 : 32'h1);
    cell_set(cell_index, CELL_NB, 32'h0008_0030);
  end
  side_effect_check();
  cell_set(6, CELL_CTRL, 32'h1);
  dump_once_check($urandom_range(0, 7));
  burst_read_check();
endtask

// An AR, AW and W presented in the same cycle: when the read is accepted no
// later than the write, it must return the value from before the write.
task automatic concurrent_check(input bit [11:0] address, input int cell_index);
  bit [31:0] old_value;
  bit [31:0] new_value = $urandom;
  bit [31:0] read_value;
  int read_response;
  int write_response;
  longint unsigned read_cycle;
  longint unsigned write_cycle;
  int word = address[7:2];
  old_value = (cell_index < 0) ? top_expected(address) : cell_model[cell_index].register_value(word);
  axil_delays = 0;
  fork
    axil_write(address, new_value, 4'hF, write_response);
    begin
      axil_read(address, read_value, read_response);
    end
  join
  axil_delays = 1;
  read_cycle = read_accept_cycle;
  write_cycle = write_accept_cycle;
  if (read_response != OKAY || write_response != OKAY) fail($sformatf("read and write of 0x%03h together: %s and %s", address, response_name(read_response), response_name(write_response)));
  if (cell_index < 0) top_shadow_write(address, new_value, 4'hF);
  else cell_model[cell_index].write_register(word, new_value);
  if (read_cycle <= write_cycle) begin
    if (read_value !== old_value) fail($sformatf("read of 0x%03h waiting with a write returned 0x%08h, expected the old value 0x%08h", address, read_value, old_value));
  end else begin
    note($sformatf("read of 0x%03h accepted after its write, so either value is legal", address));
  end
  if (cell_index < 0) top_check(address);
  else cell_check(cell_index, word);
endtask

// Counters are read again and again while beats flow. A read executed twice
// would lose the beats counted between the two executions.
task automatic side_effect_check();
  bit reads_done;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    re_gap_percent[cell_index] = 30;
    push_random_prbs(cell_index, 60);
  end
  reads_done = 0;
  repeat (40) begin
    int cell_index = $urandom_range(0, 7);
    int choice = $urandom_range(0, 3);
    counter_read(cell_index, CELL_BEAT_COUNT + choice);
  end
  if (re_queues_empty()) fail("counter reads did not overlap the traffic");
  wait_idle();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    re_gap_percent[cell_index] = 0;
    counters_settle(cell_index);
  end
endtask

task automatic dump_once_check(input int cell_index);
  bit [31:0] value;
  int earlier = dumps_completed[cell_index];
  report_ready_percent = 80;
  cell_set(cell_index, CELL_DUMP, 1);
  cell_get(cell_index, CELL_DUMP, value);
  if (value !== 32'h1) fail($sformatf("cell %0d DUMP read 0x%08h during a dump, expected 1", cell_index, value));
  cell_get(cell_index, CELL_STATUS, value);
  if (value !== 32'h3) fail($sformatf("cell %0d STATUS 0x%08h during a dump, expected 0x3", cell_index, value));
  cell_set(cell_index, CELL_DUMP, 1);
  wait_dumps();
  wait_cycles(300);
  if (dumps_completed[cell_index] != earlier + 1) fail($sformatf("cell %0d: %0d dumps for one DUMP write", cell_index, dumps_completed[cell_index] - earlier));
  cell_check(cell_index, CELL_DUMP);
  cell_check(cell_index, CELL_STATUS);
  report_ready_percent = 100;
endtask

// Reads issued back to back, with the next AR before the previous R.
task automatic burst_read_check();
  bit [11:0] addresses [6];
  bit [31:0] expected [6];
  int received;
  int sent;
  int ticket;
  addresses[0] = TOP_ID;
  addresses[1] = DUCT_CFG;
  addresses[2] = cell_address(1, CELL_AVG);
  addresses[3] = TOP_CTRL;
  addresses[4] = cell_address(5, CELL_ID);
  addresses[5] = MERGE_CFG;
  expected[0] = top_expected(TOP_ID);
  expected[1] = top_expected(DUCT_CFG);
  expected[2] = cell_model[1].register_value(CELL_AVG);
  expected[3] = top_expected(TOP_CTRL);
  expected[4] = cell_id_value();
  expected[5] = top_expected(MERGE_CFG);
  ticket = read_ticket_next++;
  while (ticket != read_ticket_served) @(posedge axil_clk);
  received = 0;
  sent = 0;
  @(negedge axil_clk);
  axil_arvalid <= 1'b1;
  axil_araddr <= addresses[0];
  while (received < 6) begin
    axil_rready <= ($urandom_range(99) < 60);
    @(posedge axil_clk);
    if (axil_arvalid === 1'b1 && axil_arready === 1'b1) begin
      sent++;
      axil_reads_outstanding++;
    end
    if (axil_rvalid === 1'b1 && axil_rready === 1'b1) begin
      if (axil_rresp !== 2'b00 || axil_rdata !== expected[received]) fail($sformatf("burst read %0d of 0x%03h: %s 0x%08h, expected OKAY 0x%08h", received, addresses[received], response_name(axil_rresp), axil_rdata, expected[received]));
      received++;
      axil_reads_outstanding--;
    end
    @(negedge axil_clk);
    if (sent < 6) begin
      axil_arvalid <= 1'b1;
      axil_araddr <= addresses[sent];
    end else begin
      axil_arvalid <= 1'b0;
    end
  end
  axil_rready <= 1'b0;
  read_ticket_served++;
endtask

// TEST CORE RESET
bit background_stop = 0;

task automatic background_top_reads();
  bit [11:0] addresses [5] = '{TOP_ID, TOP_CTRL, IRQ_ENABLE, DUCT_CFG, MERGE_CFG};
  while (!background_stop) begin
    bit [31:0] value;
    int response;
    bit [11:0] address = addresses[$urandom_range(0, 4)];
    bit [31:0] expected = top_expected(address);
    axil_read(address, value, response);
    if (response == ABORTED) continue;
    if (response != OKAY || value !== expected) fail($sformatf("top read 0x%03h across a core reset: %s 0x%08h, expected OKAY 0x%08h", address, response_name(response), value, expected));
  end
endtask

task automatic test_core_reset();
  power_on();
  wait_core_ready();
  top_write(DUCT_CFG, 32'h0003_0280);
  top_write(IRQ_ENABLE, 32'h3);
  top_write(MERGE_CFG, 32'h0300_0020);
  background_stop = 0;
  fork
    background_top_reads();
  join_none
  for (int offset = 0; offset < 24; offset++) reset_during_access(0, offset);
  for (int offset = 0; offset < 24; offset++) reset_during_access(1, offset);
  background_stop = 1;
  wait_core_ready();

  // RECOVERY
  note("Recovery");
  for (int cell_index = 0; cell_index < CELLS; cell_index++) push_random_prbs(cell_index, 12);
  wait_idle();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) counters_settle(cell_index);
  dump_cell($urandom_range(0, 7));
endtask

// A core reset of the minimum length lands `offset` core cycles after the
// AXI4-Lite handshake of a cell access.
task automatic reset_during_access(input bit write_access, input int offset);
  int cell_index = offset % CELLS;
  int other = (cell_index + 3) % CELLS;
  bit [31:0] earlier = 32'h0000_0900 | 32'(offset % 8);
  bit [31:0] value;
  bit [31:0] first_value = 32'h0000_0A02;
  int response;
  int first_response;
  longint unsigned release_cycle;
  string access = write_access ? string'("write") : string'("read");
  step($sformatf("core reset %0d cycles after the handshake of a cell %s", offset, access));
  if (offset % 4 == 0) wait_core_ready();
  cell_set(cell_index, CELL_AVG, earlier);
  for (int index = 0; index < CELLS; index++) push_random_prbs(index, 2);
  fork
    begin
      if (write_access) cell_write(cell_index, CELL_AVG, 32'h0000_0C04, response, 4'hF, 1);
      else axil_read(cell_address(cell_index, CELL_AVG), value, response, 1);
    end
    begin
      @(marked_accept);
      repeat (offset) @(posedge core_clk);
      fork
        core_reset_pulse(16);
        if (write_access) begin
          int during_response;
          bit [31:0] during_value;
          longint unsigned fall = core_cycle;
          wait_cycles(8);
          axil_read(cell_address(other, CELL_ID), during_value, during_response);
          if (read_accept_cycle >= fall + 8 && read_accept_cycle <= fall + 14 && during_response != SLVERR) fail($sformatf("cell read during a core reset: %s, expected SLVERR", response_name(during_response)));
        end
      join
    end
  join
  release_cycle = core_release_cycle;
  if (response == ABORTED) fail("cell access aborted with no configuration reset");
  else if (offset <= 2 && response != SLVERR) fail($sformatf("cell %s with a core reset %0d cycles after its handshake: %s, expected SLVERR", access, offset, response_name(response)));
  else if (!write_access && response == OKAY && value !== earlier) fail($sformatf("cell read across a core reset: OKAY with 0x%08h, expected 0x%08h", value, earlier));

  // FIRST ACCESS AFTER THE RESET
  step("First access after the reset");
  // It may still find the core in reset and answer SLVERR, but only if it is
  // accepted within 3 core cycles of synchronizer and 3 configuration cycles
  // of the crossing after the release.
  axil_delays = 0;
  cell_write(other, CELL_AVG, first_value, first_response);
  axil_delays = 1;
  if (first_response == SLVERR && write_accept_cycle > release_cycle + 9) fail($sformatf("cell write accepted %0d core cycles after the core reset ended answered SLVERR", write_accept_cycle - release_cycle));
  do begin
    axil_read(cell_address(other, CELL_AVG), value, response);
  end while (response == SLVERR && core_cycle - release_cycle < 40);
  if (response != OKAY) fail($sformatf("cell read %0d cycles after a core reset: %s", core_cycle - release_cycle, response_name(response)));
  else if (value !== cell_model[other].register_value(CELL_AVG)) fail($sformatf("cell %0d AVG 0x%08h after the first write since the reset (%s), expected 0x%08h", other, value, response_name(first_response), cell_model[other].register_value(CELL_AVG)));
  cell_check(cell_index, CELL_AVG);
  begin
    bit [31:0] status;
    top_read(TOP_STATUS, status);
    if (status[0] !== 1'b0) fail("CORE_READY set during the zero sweep");
  end
endtask

// TEST RESET MINIMUM LENGTHS
task automatic background_traffic(input int cycles);
  longint unsigned stop_cycle = core_cycle + cycles;
  while (core_cycle < stop_cycle) begin
    bit [31:0] value;
    int response;
    int cell_index = $urandom_range(0, 7);
    if (re_queue[cell_index].size() < 40 && model_live) push_random_prbs(cell_index, 2);
    report_ready_percent = $urandom_range(30, 100);
    case ($urandom_range(0, 3))
      0: axil_read(cell_address(cell_index, CELL_AVG), value, response);
      1: axil_read(TOP_CTRL, value, response);
      2: axil_write(DUCT_CFG, duct_cfg, 4'hF, response);
      default: wait_cycles(5);
    endcase
  end
  report_ready_percent = 100;
endtask

task automatic check_idcode();
  bit [127:0] data_out;
  tap_idle_after_reset();
  tap_data(32, 0, data_out);
  if (data_out[31:0] !== 32'h015E_5001) fail($sformatf("IDCODE 0x%08h, expected 0x015E5001", data_out[31:0]));
endtask

task automatic recovery_check(input bit core_was_reset, input bit axil_was_reset, input bit tap_was_reset);
  int cell_index = $urandom_range(0, 7);
  if (axil_was_reset) begin
    axil_delays = 0;
    top_check(MERGE_CFG);
    axil_delays = 1;
    top_check(IRQ_ENABLE);
    top_check(TOP_CTRL);
  end
  if (tap_was_reset) check_idcode();
  if (core_was_reset) wait_core_ready();
  cell_check(cell_index, CELL_AVG);
  cell_check(cell_index, CELL_NB);
  if (!core_was_reset) begin
    top_status_check(1);
  end
endtask

task automatic test_reset_min();
  int kinds [$];
  power_on(16, 8, 4);
  check_idcode();
  wait_core_ready();
  recovery_check(1, 1, 0);

  // RESET COMBINATIONS FROM A RANDOM STATE
  note("Reset combinations from a random state");
  for (int kind = 0; kind < 6; kind++) begin
    kinds.push_back(kind);
    kinds.push_back(kind);
  end
  kinds.shuffle();
  foreach (kinds[index]) begin
    int kind = kinds[index];
    bit tap_reset = (kind == 2 || kind == 5);
    step($sformatf("reset combination %0d", kind));
    for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_AVG, 32'h0000_0500 | 32'($urandom_range(0, 7)));
    top_write(IRQ_ENABLE, 32'($urandom_range(1, 3)));
    top_write(MERGE_CFG, 32'h0400_0000 | 32'($urandom_range(0, 255)));
    background_traffic($urandom_range(50, 400));
    fork
      begin
        // the TAP is shifting when any of the resets comes
        bit [127:0] data_out;
        tap_instruction(4'b0001, data_out[3:0]);
        if (!tap_reset) begin
          tap_data(32, 0, data_out);
          if (data_out[31:0] !== 32'h015E_5001 && !tap_abort) fail($sformatf("IDCODE 0x%08h across a reset of another domain", data_out[31:0]));
        end else begin
          tap_data(66, 0, data_out);
        end
      end
      begin
        repeat ($urandom_range(1, 6)) @(posedge tck);
        case (kind)
          0: core_reset_pulse(16);
          1: axil_reset_pulse(8);
          2: trst_pulse(4);
          3: fork
            core_reset_pulse(16);
            axil_reset_pulse(8);
          join
          4: fork
            core_reset_pulse(16);
            begin
              wait_cycles($urandom_range(1, 20));
              axil_reset_pulse(8);
            end
          join
          default: fork
            core_reset_pulse(16);
            axil_reset_pulse(8);
            trst_pulse(4);
          join
        endcase
      end
    join
    recovery_check(kind != 1 && kind != 2, kind == 1 || kind >= 3, tap_reset);
    wait_idle(100);
    counters_settle($urandom_range(0, 7));
  end

  // CONFIGURATION RESET IN EACH CYCLE OF A CELL ACCESS
  note("Configuration reset in each cycle of a cell access");
  for (int offset = 0; offset < 24; offset++) axil_reset_during_access(offset);
endtask

// An answer that the bridge holds when the configuration reset comes must be
// dropped, so the next access returns its own data.
task automatic axil_reset_during_access(input int offset);
  int cell_index = offset % CELLS;
  int other = (cell_index + 5) % CELLS;
  bit [31:0] value;
  bit [31:0] expected_avg = cell_model[cell_index].register_value(CELL_AVG);
  int response;
  bit write_access = offset[0];
  step($sformatf("configuration reset %0d cycles after the handshake of a cell access", offset));
  fork
    begin
      if (write_access) axil_write(cell_address(cell_index, CELL_HIST), 32'h2004_5000 | 32'(offset), 4'hF, response, 1);
      else axil_read(cell_address(cell_index, CELL_AVG), value, response, 1);
    end
    begin
      @(marked_accept);
      repeat (offset) @(posedge core_clk);
      axil_reset_pulse(8);
    end
  join
  if (response == OKAY && !write_access && value !== expected_avg) fail($sformatf("cell read before a configuration reset: 0x%08h, expected 0x%08h", value, expected_avg));
  if (response != OKAY && response != ABORTED) fail($sformatf("cell access with a configuration reset: %s", response_name(response)));
  if (write_access) begin
    bit [31:0] hist;
    cell_get(cell_index, CELL_HIST, hist);
    if (hist !== cell_model[cell_index].hist_cfg && hist !== ((32'h2004_5000 | 32'(offset)) & 32'hFF0F_73FF)) fail($sformatf("cell %0d HIST 0x%08h after a write cut by a configuration reset", cell_index, hist));
    cell_model[cell_index].hist_cfg = hist;
  end
  top_check(DUCT_CFG);
  cell_check(other, CELL_ID);
  cell_check(other, CELL_AVG);
endtask

// TEST REPORT
task automatic test_report();
  int dumped [3] = '{1, 2, 5};
  bit [31:0] value;
  bit [191:0] full_scale;
  power_on();
  wait_core_ready();

  // RECORDS TO DUMP
  note("Records to dump");
  for (int cell_index = 0; cell_index < 8; cell_index += 4) hit_setup(cell_index);
  foreach (dumped[index]) push_random_prbs(dumped[index], 30);
  // I and Q of -32768 give an RE power of 2^31, which needs the 32nd bit
  for (int re = 0; re < 6; re++) full_scale[32*re +: 32] = 32'h8000_8000;
  begin
    beat_t beat;
    beat.data = full_scale;
    beat.carrier = 1;
    beat.symbol = 2;
    beat.prb = 7;
    beat.stream = 0;
    beat.kind = 0;
    beat.last = 0;
    re_queue[2].push_back(beat);
    beat.last = 1;
    re_queue[2].push_back(beat);
  end
  foreach (dumped[index]) push_random_prbs(dumped[index], 10);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (cell_index == 1 || cell_index == 2 || cell_index == 5) continue;
    cell_set(cell_index, CELL_POOL, 0);
    push_slot(cell_index, cell_index % 3, 40 + cell_index, 4 + cell_index % 3, 10 + 5 * cell_index);
  end
  wait_idle();

  // SEVERAL DUMPS WITH BACK-PRESSURE
  note("Several dumps with back-pressure");
  report_ready_percent = 50;
  foreach (dumped[index]) cell_set(dumped[index], CELL_DUMP, 1);
  cell_get(1, CELL_DUMP, value);
  if (value !== 32'h1) fail($sformatf("cell 1 DUMP 0x%08h during its dump, expected 1", value));
  cell_set(1, CELL_DUMP, 1);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (cell_index == 1 || cell_index == 2 || cell_index == 5) continue;
    cell_set(cell_index, CELL_PROFILE, 1);
  end
  for (int prb = 0; prb < 6; prb++) begin
    push_hit(0, 2, 100 + prb, 9);
    push_hit(4, 2, 100 + prb, 9);
  end
  fork
    wait_dumps();
    begin
      longint unsigned pattern_end = core_cycle + 2500;
      while (core_cycle < pattern_end && (dump_state[1] != 0 || dump_state[2] != 0 || dump_state[5] != 0)) begin
        case ($urandom_range(0, 3))
          0: begin
            report_hold_ready = 1;
            wait_cycles($urandom_range(5, 40));
            report_hold_ready = 0;
          end
          1: begin
            report_ready_percent = 100;
            wait_cycles($urandom_range(5, 60));
          end
          default: begin
            report_ready_percent = $urandom_range(10, 90);
            wait_cycles($urandom_range(20, 100));
          end
        endcase
      end
      report_ready_percent = 50;
    end
  join
  report_ready_percent = 100;
  wait_idle();
  foreach (dumped[index]) cell_check(dumped[index], CELL_DUMP);

  // REPORT_ENABLE CLEARED HOLDS THE STREAMS
  note("REPORT_ENABLE cleared holds the streams");
  top_write(TOP_CTRL, 32'h6);
  cell_set(6, CELL_DUMP, 1);
  repeat (300) begin
    @(posedge core_clk);
    if (rpt_tvalid !== 1'b0) begin
      fail("rpt_tvalid with REPORT_ENABLE cleared");
      break;
    end
  end
  top_write(TOP_CTRL, 32'h7);
  wait_dumps();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) counters_settle(cell_index);

  every_cell_check();
endtask

// TRAFFIC BESIDE THE DUMPS
// Three one-beat PRBs on one bank, one and three cycles apart, on records
// that the cell's dump has already sent. A dump read of that bank in the
// cycle before the third update leaves the write buffer full and u2 busy, so
// the third must wait at the bank. The third is of type 1 and no code
// follows it, so a waiting update that lost its type would show. The records
// are judged in the next dump.
bit beside_dumps_stop = 0;

task automatic traffic_beside_dumps();
  while (!beside_dumps_stop) begin
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      if (dump_state[cell_index] == 2 && dump_next[cell_index] > 64 && re_queue[cell_index].size() < 3) begin
        int bank = $urandom_range(0, 3);
        for (int n = 0; n < 3; n++) begin
          int record = 4 * $urandom_range(0, dump_next[cell_index] / 4 - 8) + bank;
          beat_t beat;
          beat.data = noise_data($urandom_range(60, 3000));
          beat.carrier = 2'(record / PRBS);
          beat.symbol = 4'd13;
          beat.prb = 9'(record % PRBS);
          beat.stream = 4'($urandom_range(0, 15));
          beat.kind = (n == 2) ? 2'd1 : 2'($urandom_range(0, 1));
          beat.last = 1'b1;
          beat.gap = (n == 0) ? 14 : 2 * (n - 1);
          re_queue[cell_index].push_back(beat);
        end
      end
    end
    @(posedge core_clk);
  end
endtask

// UPDATES THAT WAIT AT THEIR BANK
// The cell dumps alone with the report port always ready, so its bank reads
// keep a steady rhythm and each record word reaches the port a fixed time
// after its read. Three type 1 one-beat PRBs a cycle and three cycles apart
// go to records of one bank that the dump has already sent, started at each
// of 16 offsets from a record word of that bank. At some offset the dump read
// falls in the cycle before the third update, which leaves the write buffer
// full while u2 holds a result, so the third waits a cycle at its bank with
// no code behind it. A waiting update that took other fields shows in the
// next dump. Each offset starts from a word read after the last offset's
// updates, since these can delay the dump by a cycle or two.
task automatic waiting_update_check(input int cell_index, input int bank);
  int earlier = dumps_completed[cell_index];
  cell_set(cell_index, CELL_DUMP, 1);
  while (dump_state[cell_index] != 2 || dump_next[cell_index] < 64) @(posedge core_clk);
  for (int offset = 0; offset < 16; offset++) begin
    longint unsigned settled = core_cycle + 60;
    longint unsigned start;
    while (record_word_cycle[cell_index] < settled || (dump_next[cell_index] - 1) % 4 != bank) @(posedge core_clk);
    start = record_word_cycle[cell_index] + 2 + offset;
    wait_until_cycle(start);
    for (int n = 0; n < 3; n++) begin
      int record = 4 * $urandom_range(2, dump_next[cell_index] / 4 - 8) + bank;
      beat_t beat;
      beat.data = noise_data($urandom_range(60, 3000));
      beat.carrier = 2'(record / PRBS);
      beat.symbol = 4'd12;
      beat.prb = 9'(record % PRBS);
      beat.stream = 4'($urandom_range(0, 15));
      beat.kind = 2'd1;
      beat.last = 1'b1;
      beat.gap = (n == 2) ? 2 : 0;
      re_queue[cell_index].push_back(beat);
    end
  end
  wait_dumps();
  if (dumps_completed[cell_index] != earlier + 1) fail($sformatf("cell %0d: %0d dumps completed while updates waited at bank %0d, expected one", cell_index, dumps_completed[cell_index] - earlier, bank));
endtask

// EVERY CELL
// one stream of one RE type on a record, with I and Q of every RE at `amplitude`
function automatic void push_level(int cell_index, int record, int kind, int amplitude, int symbol = 0);
  beat_t beat;
  beat.data = '0;
  for (int re = 0; re < 6; re++) begin
    beat.data[32*re +: 16] = 16'(amplitude);
    beat.data[32*re + 16 +: 16] = 16'(amplitude);
  end
  beat.carrier = 2'(record / PRBS);
  beat.symbol = 4'(symbol);
  beat.prb = 9'(record % PRBS);
  beat.stream = 4'($urandom_range(0, 15));
  beat.kind = 2'(kind);
  beat.last = 1'b0;
  re_queue[cell_index].push_back(beat);
  beat.last = 1'b1;
  re_queue[cell_index].push_back(beat);
endfunction

// smallest amplitude on a ladder of 1% steps whose stream code reaches `code`
function automatic int amplitude_for_code(int code);
  real amplitude = 4.0;
  forever begin
    int level = $rtoi(amplitude);
    bit [191:0] data = '0;
    for (int re = 0; re < 6; re++) begin
      data[32*re +: 16] = 16'(level);
      data[32*re + 16 +: 16] = 16'(level);
    end
    if (log_code(2 * beat_power(data)) >= code || level >= 32000) return level;
    amplitude = amplitude * 1.01;
  end
endfunction

// Records of the histogram pattern avoid the addresses of the hit records
// (0, 63, 131, 132, 200 and 201).
function automatic int pattern_record(int cell_index, int bank, int bin);
  int address = (bin < 8) ? 64 + 8 * bin + cell_index : 133 + 8 * (bin - 8) + cell_index;
  return 4 * address + bank;
endfunction

// After the same beats in every cell, every cell gets a full bin in each of
// the 16 bins in each bank, hits in each bank whose PRBs set and clear every
// PRB bit and take every carrier, a slope, and three dumps in one reset period.
task automatic every_cell_check();
  int hist_base = 300;
  int levels [16];
  int earlier [CELLS];
  note("Records, hits, slopes and two dumps in every cell");
  core_reset_pulse(16);
  wait_core_ready();
  same_beats_check();
  for (int bin = 0; bin < 16; bin++) levels[bin] = amplitude_for_code(hist_base + 32 * bin + 16);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    cell_set(cell_index, CELL_HIST, 32'hFF00_5000 | 32'(hist_base));
    hit_setup(cell_index);
  end

  // HISTOGRAM PATTERN
  for (int bank = 0; bank < 4; bank++) begin
    for (int bin = 0; bin < 16; bin++) begin
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        int record = pattern_record(cell_index, bank, bin);
        push_level(cell_index, record, 0, levels[bin], bin % 14);
        push_level(cell_index, record, 1, levels[(bin + 3 * cell_index + 5) % 16], bin % 14);
      end
    end
  end
  wait_idle(60);

  // HITS IN EVERY BANK
  // A bank takes records r = 4a + bank, so carrier 1 (273 = 1 mod 4) and
  // carrier 2 move the two low PRB bits. Each decoy is on another carrier
  // and in the next bank, at addresses that no other phase uses.
  for (int bank = 0; bank < 4; bank++) begin
    int next_bank = (bank + 1) % 4;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      push_hit(cell_index, 0, bank, 3 + bank, 512 + next_bank);
      push_hit(cell_index, 0, 252 + bank, 3 + bank, 788 + next_bank);
      push_hit(cell_index, 1, 252 + (bank + 3) % 4, 3 + bank, 4 + next_bank);
      push_hit(cell_index, 2, 256 + (bank + 2) % 4, 3 + bank, 248 + next_bank);
    end
    wait_idle(60);
  end

  // SLOPES
  for (int cell_index = 0; cell_index < CELLS; cell_index++) push_slot(cell_index, cell_index % 3, 20 + cell_index, 4, 5 * cell_index - 10);
  wait_idle(60);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_PROFILE, 1);
  wait_idle(60);

  // FIRST DUMP OF EVERY CELL
  // NB_PERSIST 0 keeps the traffic beside the dumps from raising hits.
  for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_NB, 32'h0000_0004);
  report_ready_percent = 70;
  foreach (earlier[cell_index]) earlier[cell_index] = dumps_completed[cell_index];
  hub_order_on = 1;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_DUMP, 1);
  beside_dumps_stop = 0;
  fork
    begin
      wait_dumps(60000);
      beside_dumps_stop = 1;
    end
    traffic_beside_dumps();
  join
  report_ready_percent = 100;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) waiting_update_check(cell_index, cell_index % 4);

  // SECOND DUMP AFTER NEW RESIDUALS
  for (int bank = 0; bank < 4; bank++) begin
    for (int bin = 0; bin < 16; bin++) begin
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        push_level(cell_index, pattern_record(cell_index, bank, bin), 1, levels[(bin + 11) % 16]);
      end
    end
  end
  wait_idle(60);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_DUMP, 1);
  wait_dumps(60000);
  hub_order_on = 0;
  if (hub_records_judged < 1000) fail($sformatf("the hubs' order was judged on %0d records, expected at least 1000", hub_records_judged));
  note($sformatf("hubs' order judged on %0d records", hub_records_judged));
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (dumps_completed[cell_index] != earlier[cell_index] + 3) fail($sformatf("cell %0d: %0d dumps completed, expected three", cell_index, dumps_completed[cell_index] - earlier[cell_index]));
    counters_settle(cell_index);
  end
endtask

// SAME BEATS IN EVERY CELL
// one stream, or its first half alone, with the same beats in every cell
function automatic void push_every_cell(int record, int symbol, int kind, int amplitude, int beats, int gap);
  beat_t beat;
  beat.carrier = 2'(record / PRBS);
  beat.symbol = 4'(symbol);
  beat.prb = 9'(record % PRBS);
  beat.stream = 4'($urandom_range(0, 15));
  beat.kind = 2'(kind);
  for (int index = 0; index < beats; index++) begin
    beat.data = noise_data(amplitude);
    beat.last = (index == beats - 1);
    beat.gap = (index == 0) ? gap : 0;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) re_queue[cell_index].push_back(beat);
  end
endfunction

// Records 8 to 243 (bank addresses 2 to 60) are the only ones used here, away
// from the histogram pattern and the hit records.
function automatic int spare_record(int bank, int index);
  return 4 * (2 + index % 59) + bank;
endfunction

// From a core reset, every cell gets the same beats in the same cycles, so
// the lockstep monitor compares the cells throughout. The profiler closes a
// symbol on every type 0 update and a slot on every fourth, which fills its
// queue and lets it pace the RE ports. Bursts of one-beat PRBs on one bank,
// with every pair of spacings from one to four cycles, pass each result
// through the write buffer and forwarding. Every shift of the averages is
// then applied in every bank, in rising order, so that an error made under
// one shift stays in the records until the dumps.
task automatic same_beats_check();
  longint unsigned accepted [CELLS];
  note("The same beats in every cell");
  foreach (accepted[cell_index]) accepted[cell_index] = beats_accepted[cell_index];
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    re_gap_percent[cell_index] = 0;
    cell_set(cell_index, CELL_NB, 32'h0000_0004);
    cell_set(cell_index, CELL_AVG, 32'h0000_0803);
    cell_set(cell_index, CELL_POOL, 32'h0000_0000);
  end
  lockstep_misses = 0;
  lockstep_held = 0;
  lockstep_on = 1;

  // PROFILER PACING
  for (int step = 0; step < 64; step++) begin
    int bank = (step / 16) % 4;
    push_every_cell(spare_record(bank, step), step % 4, 0, 200 + 60 * (step % 13), 2, 0);
    push_every_cell(spare_record(bank, step + 1), step % 4, 1, 300 + 45 * (step % 7), 1, 0);
    push_every_cell(spare_record(bank, step + 2), step % 4, 1, 150 + 70 * (step % 5), 1, 0);
  end
  wait_idle(60);
  if (lockstep_held < 200) fail($sformatf("the profiler held the RE ports in %0d cycles, expected at least 200", lockstep_held));
  note($sformatf("profiler held the RE ports in %0d cycles", lockstep_held));

  // WRITE BUFFER AND FORWARDING
  for (int bank = 0; bank < 4; bank++) begin
    for (int spacing = 0; spacing < 16; spacing++) begin
      for (int choice = 0; choice < 4; choice++) begin
        for (int n = 0; n < 3; n++) begin
          int gap = (n == 0) ? 24 : (n == 1) ? spacing % 4 : spacing / 4;
          int record = spare_record(bank, 20 + ((choice >> n) & 1));
          push_every_cell(record, n, $urandom_range(0, 1), $urandom_range(60, 3000), 1, gap);
        end
      end
    end
  end
  wait_idle(60);

  // EVERY SHIFT IN EVERY BANK
  for (int setting = 0; setting < 16; setting++) begin
    for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_AVG, {20'd0, 4'(setting), 5'd0, 3'(setting + setting / 8)});
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 2; index++) begin
        push_every_cell(spare_record(bank, 30 + index), 1, 0, $urandom_range(60, 20000), 2, 0);
        push_every_cell(spare_record(bank, 30 + index), 1, 1, $urandom_range(60, 20000), 2, 0);
      end
    end
    wait_idle(40);
  end
  lockstep_on = 0;
  for (int cell_index = 1; cell_index < CELLS; cell_index++) begin
    if (beats_accepted[cell_index] - accepted[cell_index] != beats_accepted[0] - accepted[0]) fail($sformatf("cell %0d took %0d of the same beats, cell 0 took %0d", cell_index, beats_accepted[cell_index] - accepted[cell_index], beats_accepted[0] - accepted[0]));
  end
  if (lockstep_misses != 0) fail($sformatf("cells out of step in %0d cell-cycles", lockstep_misses));
endtask

// TEST COLLECTOR
task automatic test_collector();
  bit [31:0] value;
  int phase_symbol;
  power_on();
  wait_core_ready();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) hit_setup(cell_index);

  // MERGE ACROSS CELLS
  note("Merge across cells");
  push_hit(0, 1, 100, 2);
  wait_idle(60);
  push_hit(3, 1, 100, 2);
  wait_idle(60);
  push_hit(5, 1, 100, 2);
  push_hit(2, 0, 5, 2);
  push_hit(7, 2, 272, 2);
  push_hit(6, 0, 0, 2);
  wait_idle();
  top_status_check(1);
  irq_status_check();
  top_write(IRQ_ENABLE, 32'h2);
  irq_check();
  top_write(IRQ_STATUS, 32'h2);
  irq_status_check();

  // FULL TABLE AND REPLACEMENT
  note("Full table and replacement");
  for (int index = 0; index < 64; index++) push_hit(index % 8, 1 + index % 2, 130 + index, 4);
  wait_idle();
  top_status_check(1);
  push_hit(1, 0, 200, 4);
  wait_idle(60);
  push_hit(2, 0, 201, 4);
  push_hit(4, 2, 131, 4);
  wait_idle();
  top_status_check(1);

  // MERGE_ENABLE CLEARED KEEPS THE TABLE
  note("MERGE_ENABLE cleared keeps the table");
  top_write(TOP_CTRL, 32'h3);
  push_hit(6, 0, 210, 4);
  push_hit(5, 2, 133, 4);
  wait_idle();
  top_status_check(1);
  top_write(TOP_CTRL, 32'h7);
  push_hit(7, 2, 133, 4);
  wait_idle();
  top_status_check(1);

  // DUCTING ON CARRIER 0
  note("Ducting on carrier 0");
  // The open symbols of the hit phases are closed with DUCT_ENABLE cleared, so
  // their slopes pass no words and leave the cell masks as they are.
  top_write(TOP_CTRL, 32'h5);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_PROFILE, 1);
  wait_idle();
  top_write(TOP_CTRL, 32'h7);
  top_write(IRQ_ENABLE, 32'h1);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) push_slot(cell_index, 0, 60, 4, cell_index < 6 ? 30 : 0);
  wait_idle(60);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_PROFILE, 1);
  wait_idle();
  irq_status_check();
  top_write(IRQ_STATUS, 32'h1);
  irq_status_check();
  push_slot(2, 0, 61, 4, 0);
  wait_idle(60);
  cell_set(2, CELL_PROFILE, 1);
  wait_idle();
  push_slot(6, 0, 61, 4, 30);
  wait_idle(60);
  cell_set(6, CELL_PROFILE, 1);
  wait_idle();

  // a cell already in the mask keeps the count where it is, so no ducting word
  push_slot(0, 0, 62, 4, 30);
  wait_idle(60);
  cell_set(0, CELL_PROFILE, 1);
  wait_idle();

  // DUCTING ON CARRIER 2 WITH A NEGATIVE THRESHOLD
  note("Ducting on carrier 2 with a negative threshold");
  top_write(DUCT_CFG, 32'h0002_FE00);
  push_slot(7, 2, 70, 5, -20);
  push_slot(1, 2, 70, 5, 0);
  wait_idle(60);
  cell_set(7, CELL_PROFILE, 1);
  cell_set(1, CELL_PROFILE, 1);
  wait_idle();
  push_slot(4, 2, 71, 3, 2);
  wait_idle(60);
  cell_set(4, CELL_PROFILE, 1);
  wait_idle();
  irq_status_check();
  top_write(IRQ_STATUS, 32'h3);

  // AGEING
  note("Ageing");
  ageing_check();

  if (ducting_words < 3) fail($sformatf("collector run gave %0d ducting words, expected at least 3", ducting_words));
  if (collector.replacements < 2) fail($sformatf("collector run replaced %0d entries, expected at least 2", collector.replacements));
  if (age_ticks < 3) fail($sformatf("collector run saw %0d ageing ticks, expected at least 3", age_ticks));
  for (int cell_index = 0; cell_index < CELLS; cell_index++) counters_settle(cell_index);
endtask

// With AGE_LIMIT 1 and AGE_PERIOD 1 every entry of the table, all of one age,
// is freed at the second tick, which gives the time base of later ticks.
task automatic ageing_check();
  bit [31:0] status;
  longint unsigned previous_accept;
  longint unsigned tick;
  longint unsigned start = core_cycle;
  longint unsigned partial_first;
  bit partial_seen;
  int full_count;
  if (collector.valid_count() == 0) fail("ageing check needs a filled table");
  full_count = collector.valid_count();
  for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
    if (collector.entry_valid[entry] && collector.entry_age[entry] != 0) fail($sformatf("ageing check needs a table that has not aged, entry %0d has age %0d", entry, collector.entry_age[entry]));
  end
  top_write(MERGE_CFG, 32'h0001_0001);
  previous_accept = core_cycle;
  partial_seen = 0;
  do begin
    previous_accept = read_accept_cycle;
    top_read(TOP_STATUS, status);

    // Entries of one age are freed by one walk of 64 cycles, so a count
    // between full and empty can only be read while that walk runs.
    if (status[22:16] != 0 && status[22:16] != full_count) begin
      if (!partial_seen) begin
        partial_seen = 1;
        partial_first = read_accept_cycle;
      end else if (read_accept_cycle - partial_first > 160) begin
        fail($sformatf("MERGE_COUNT %0d read %0d cycles after the first partly freed count, so the table was not aged in one walk", status[22:16], read_accept_cycle - partial_first));
        break;
      end
    end
  end while (status[22:16] != 0 && core_cycle - start < 6000);
  if (status[22:16] != 0) begin
    fail("merge table not freed within three ageing periods after AGE_LIMIT 1 and AGE_PERIOD 1");
    return;
  end
  tick = (previous_accept + read_accept_cycle) / 2 - 4;
  collector.age_tick(1);
  collector.age_tick(1);
  ageing_known = 1;
  next_age_tick = tick + 1024;
  if (new_entry_words == 0) fail("no new entry seen before the ageing check");
  note($sformatf("ageing tick estimated at core cycle %0d", tick));

  // WINDOW 1: four new entries
  wait_until_cycle(tick + 250);
  for (int index = 0; index < 4; index++) push_hit(index, 0, 10 + index, 6);
  wait_until_cycle(tick + 800);
  top_status_check(1);

  // WINDOW 2: two more, one refreshed, the table filled and two replaced
  wait_until_cycle(tick + 1024 + 250);
  push_hit(4, 0, 14, 6);
  push_hit(5, 0, 15, 6);
  push_hit(6, 0, 11, 6);
  for (int index = 0; index < 58; index++) push_hit(index % 8, 2, 210 + index, 6);
  wait_until_cycle(tick + 1024 + 560);
  push_hit(7, 1, 20, 6);
  push_hit(7, 1, 21, 6);
  wait_until_cycle(tick + 1024 + 850);
  top_status_check(1);

  // WINDOW 3: a freed entry is taken again as a new one
  wait_until_cycle(tick + 2048 + 250);
  push_hit(5, 0, 13, 6);
  push_hit(6, 2, 212, 6);
  wait_until_cycle(tick + 2048 + 800);
  top_status_check(1);
  wait_until_cycle(tick + 3072 + 800);
  top_status_check(1);
  ageing_known = 0;
  top_write(MERGE_CFG, 32'h0400_0010);
endtask

// TEST TAP
task automatic test_tap();
  bit [3:0] captured;
  bit [127:0] data_out;
  bit [7:0] pattern;
  bit [31:0] value;
  int polls;
  power_on();

  // IDCODE IN THE FIRST CYCLE AFTER THE TAP RESET
  note("IDCODE in the first cycle after the TAP reset");
  check_idcode();

  // INSTRUCTION CAPTURE AND BYPASS
  note("Instruction capture and BYPASS");
  foreach (pattern[index]) pattern[index] = $urandom_range(0, 1);
  tap_instruction(4'b1111, captured);
  if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  tap_data(8, {120'b0, pattern}, data_out);
  if (data_out[7:0] !== {pattern[6:0], 1'b0}) fail($sformatf("BYPASS shifted out %b for %b", data_out[7:0], pattern));
  tap_instruction(4'b0101, captured);
  tap_data(8, {120'b0, ~pattern}, data_out);
  if (data_out[7:0] !== {~pattern[6:0], 1'b0}) fail($sformatf("unused instruction 0101 shifted out %b, expected BYPASS", data_out[7:0]));

  // TMS RESET SELECTS IDCODE
  note("TMS reset selects IDCODE");
  tap_reset_by_tms();
  tap_data(32, 0, data_out);
  if (data_out[31:0] !== 32'h015E_5001) fail($sformatf("IDCODE after a TMS reset 0x%08h", data_out[31:0]));

  // TRST_N DURING A SHIFT
  note("trst_n during a shift");
  tap_instruction(4'b1111, captured);
  fork
    tap_data(32, 0, data_out);
    begin
      repeat (12) @(posedge tck);
      trst_pulse(4);
    end
  join
  check_idcode();

  // MEMORY BIST ON EVERY MACRO
  note("Memory BIST on every macro");
  wait_core_ready();
  push_random_prbs(3, 20);
  wait_idle(60);
  tap_instruction(4'b1000, captured);
  tap_data(2, 2'b01, data_out);
  if (data_out[1:0] !== 2'b00) fail($sformatf("BIST_CTRL captured %b before the start, expected 00", data_out[1:0]));

  // BIST runs for 2,560 operations, so it is still running here
  wait_cycles(40);
  if (re_ready !== '0) fail($sformatf("re_ready %b while BIST runs", re_ready));
  cell_get(2, CELL_STATUS, value);
  if (value !== 32'h0000_0005) fail($sformatf("cell 2 STATUS 0x%08h while BIST runs, expected 0x5 (READY and BIST_BUSY)", value));
  tap_instruction(4'b1001, captured);
  tap_data(66, 0, data_out);
  if (data_out[1:0] !== 2'b10) fail($sformatf("BIST_STATUS DONE and BUSY %b early in BIST, expected 10", data_out[1:0]));
  polls = 1;
  do begin
    tap_data(66, 0, data_out);
    polls++;
  end while (data_out[0] !== 1'b1 && polls < 8);
  if (data_out[0] !== 1'b1) fail("BIST_STATUS DONE not set after eight polls");
  if (data_out[1] !== 1'b0) fail("BIST_STATUS BUSY with DONE");
  if (data_out[65:2] !== 64'b0) fail($sformatf("BIST_STATUS FAIL 0x%016h, expected 0", data_out[65:2]));
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    cell_get(cell_index, CELL_STATUS, value);
    if (value !== 32'h0000_0009) fail($sformatf("cell %0d STATUS 0x%08h after BIST, expected 0x9", cell_index, value));
    cell_model[cell_index].zero_records();
  end
  tap_instruction(4'b1000, captured);
  tap_data(2, 2'b00, data_out);
  if (data_out[1:0] !== 2'b01) fail($sformatf("BIST_CTRL captured %b during BIST, expected 01", data_out[1:0]));
  tap_instruction(4'b1001, captured);
  tap_data(66, 0, data_out);
  if (data_out[0] !== 1'b0) fail("BIST_STATUS DONE still set after START cleared");
  cell_check(5, CELL_STATUS);

  // RECORDS AFTER BIST
  note("Records after BIST");
  dump_cell(3);
  push_random_prbs(3, 10);
  wait_idle();
  counters_settle(3);

  test_clock_check();
endtask

// With test_mode set the core and configuration trees run on TCK. The
// core_clk pin is stopped first, so any core logic left on it stands still
// and its accesses time out.
task automatic test_clock_check();
  bit [31:0] value;
  note("Core logic on TCK with test_mode set");
  core_clock_stop = 1;
  repeat (4) @(posedge tck);
  @(negedge tck);
  #1;
  if (core_clk_pin !== 1'b0) fail("core_clk pin not stopped low");
  test_mode = 1'b1;
  core_on_tck = 1;
  repeat (4) @(posedge tck);
  core_reset_pulse(16);
  wait_core_ready();
  top_status_check(1);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    cell_check(cell_index, CELL_ID);
    cell_check(cell_index, CELL_STATUS);
  end
  for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_POOL, 32'($urandom_range(0, 4)));
  for (int cell_index = 0; cell_index < CELLS; cell_index++) push_random_prbs(cell_index, 4);
  wait_idle(60);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) counters_settle(cell_index);
  dump_cell($urandom_range(0, 7));
endtask

// TEST MODEL CASE
bit [255:0] case_stimulus [0:4095];
bit [131:0] case_expected [0:4095];
bit [127:0] case_records [CELLS][$];
bit [127:0] case_hits [$];
bit [127:0] case_slopes [$];
bit [127:0] case_ducting [$];
bit case_active = 0;

function automatic void case_word(bit [3:0] user, bit [127:0] data);
  bit [127:0] expected;
  if (!case_active) return;
  if (user <= 1) begin
    int cell_index = report_cell;
    if (user == 0) cell_index = data[122:120];
    if (case_records[cell_index].size() == 0) begin
      fail($sformatf("case: record word of cell %0d beyond the model's", cell_index));
      return;
    end
    expected = case_records[cell_index].pop_front();
  end else if (user == 3) begin
    if (case_ducting.size() == 0) begin
      fail("case: ducting word beyond the model's");
      return;
    end
    expected = case_ducting.pop_front();
  end else if (user == 2) begin
    if (case_hits.size() == 0) begin
      fail($sformatf("case: merged-hit word %h beyond the model's", data));
      return;
    end
    expected = case_hits.pop_front();
  end else begin
    if (case_slopes.size() == 0) begin
      fail($sformatf("case: slope word %h beyond the model's", data));
      return;
    end
    expected = case_slopes.pop_front();
  end
  if (data !== expected) fail($sformatf("case: report word kind %0d %h, the model gives %h", user, data, expected));
endfunction

task automatic test_model_case();
  string case_name;
  if ($value$plusargs("case=%s", case_name)) begin
    run_case(case_name);
  end else begin
    run_case("top_mixed");
    run_case("top_table");
  end
endtask

task automatic run_case(input string case_name);
  string stimulus_file;
  string expected_file;
  int line;
  bit [31:0] value;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) case_records[cell_index].delete();
  case_hits.delete();
  case_slopes.delete();
  case_ducting.delete();
  stimulus_file = {"tests/cases/", case_name, "/stimulus.hex"};
  expected_file = {"tests/cases/", case_name, "/report.hex"};
  for (int index = 0; index < 4096; index++) begin
    case_stimulus[index] = {8'hEE, 248'b0};
    case_expected[index] = {4'hE, 128'b0};
  end
  $readmemh(stimulus_file, case_stimulus);
  $readmemh(expected_file, case_expected);
  if (case_stimulus[0][255:248] == 8'hEE || case_expected[0][131:128] == 4'hE) begin
    fail($sformatf("case files %s and %s not read", stimulus_file, expected_file));
    return;
  end
  for (line = 0; line < 4096 && case_expected[line][131:128] != 4'hF; line++) begin
    bit [3:0] user = case_expected[line][131:128];
    bit [127:0] data = case_expected[line][127:0];
    if (user == 4'hE) begin
      fail("case: expected file ends without its end marker");
      return;
    end
    if (user == 0) case_records[data[122:120]].push_back(data);
    else if (user == 1) case_records[case_expected[line - 1][122:120]].push_back(data);
    else if (user == 2) case_hits.push_back(data);
    else if (user == 3) case_ducting.push_back(data);
    else case_slopes.push_back(data);
  end
  note($sformatf("case %s: %0d expected report words", expected_file, line));
  power_on();
  wait_core_ready();
  case_active = 1;
  for (line = 0; line < 4096; line++) begin
    bit [255:0] entry = case_stimulus[line];
    case (entry[255:248])
      8'h01: begin
        beat_t beat;
        beat.data = entry[191:0];
        beat.carrier = entry[239:238];
        beat.symbol = entry[237:234];
        beat.prb = entry[233:225];
        beat.stream = entry[224:221];
        beat.kind = entry[220:219];
        beat.last = entry[218];
        re_queue[entry[242:240]].push_back(beat);
      end
      8'h02: cell_set(entry[242:240], entry[237:232], entry[31:0]);
      8'h03: top_write(entry[43:32], entry[31:0]);
      8'h04: wait_cycles(entry[31:0]);
      8'h05: wait_idle(entry[31:0] == 0 ? 200 : entry[31:0]);
      8'h06: begin
        cell_get(entry[242:240], entry[237:232], value);
        if (entry[237:232] >= CELL_BEAT_COUNT && entry[237:232] <= CELL_HIT_COUNT) begin
          int slot = counter_slot(entry[237:232]);
          counter_read_sum[entry[242:240]][slot] = counter_read_sum[entry[242:240]][slot] + value;
        end
        if (value !== entry[31:0]) fail($sformatf("case line %0d: cell %0d word 0x%02h read 0x%08h, the model gives 0x%08h", line, entry[242:240], entry[237:232], value, entry[31:0]));
      end
      8'h07: begin
        top_read(entry[43:32], value);
        if (value !== entry[31:0]) fail($sformatf("case line %0d: top 0x%03h read 0x%08h, the model gives 0x%08h", line, entry[43:32], value, entry[31:0]));
      end
      8'h08: wait_dumps();
      8'hFF: break;
      default: begin
        fail($sformatf("case line %0d: unknown operation %02h", line, entry[255:248]));
        break;
      end
    endcase
  end
  wait_idle();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (case_records[cell_index].size() != 0) fail($sformatf("case: %0d record words of cell %0d never came", case_records[cell_index].size(), cell_index));
  end
  if (case_hits.size() != 0) fail($sformatf("case: %0d merged-hit words never came", case_hits.size()));
  if (case_slopes.size() != 0) fail($sformatf("case: %0d slope words never came", case_slopes.size()));
  if (case_ducting.size() != 0) fail($sformatf("case: %0d ducting words never came", case_ducting.size()));
  case_active = 0;
endtask

// TEST DUCTING END
// Each step closes one slot of one cell on one carrier, with a slope well
// above DUCT_SLOPE or at 0, and states the ducting word that must follow its
// slope word. The expected masks are kept here, apart from the model.
localparam int DUCT_NONE = 0;
localparam int DUCT_START = 1;
localparam int DUCT_END = 2;

bit         duct_directed = 0;
bit [7:0]   duct_mask [CARRIERS];
bit         duct_irq = 0;
bit [134:0] duct_steps [$];  // carrier, cell, expected word kind, ducting word
bit         duct_follow = 0;
bit [127:0] duct_follow_word = 0;
int         duct_follow_carrier = 0;
longint unsigned duct_slope_index = 0;
int         duct_end_words = 0;
int         duct_start_words = 0;

function automatic bit [127:0] duct_word(int carrier, bit [7:0] mask, bit ended);
  bit [127:0] word = 0;
  word[1:0] = carrier[1:0];
  word[9:2] = mask;
  word[13:10] = 4'($countones(mask));
  word[14] = ended;
  return word;
endfunction

// Judges every collector word while the directed steps run. The slope word's
// other fields are judged against the slice model in slope_word.
function automatic void duct_directed_word(bit [3:0] user, bit [127:0] data);
  int carrier;
  int found;
  bit [134:0] expected;
  if (!duct_directed || user < 2) return;
  if (duct_follow) begin
    duct_follow = 0;
    if (user != 3) fail($sformatf("ducting end check: carrier %0d slope word not followed by ducting word %h, kind %0d came next", duct_follow_carrier, duct_follow_word, user));
    else begin
      if (data !== duct_follow_word) fail($sformatf("ducting end check: ducting word %h, expected %h", data, duct_follow_word));
      if (report_words != duct_slope_index + 1) fail($sformatf("ducting end check: ducting word %h is report word %0d, its slope word was %0d", data, report_words, duct_slope_index));
      if (data[14]) duct_end_words++;
      else duct_start_words++;
    end
    return;
  end
  if (user != 4) begin
    fail($sformatf("ducting end check: unexpected word of kind %0d, %h", user, data));
    return;
  end
  carrier = data[4:3];
  found = -1;
  for (int index = 0; index < duct_steps.size(); index++) begin
    if (duct_steps[index][134:133] == carrier[1:0]) begin
      found = index;
      break;
    end
  end
  if (found < 0) begin
    fail($sformatf("ducting end check: slope word %h on carrier %0d with no step expected", data, carrier));
    return;
  end
  expected = duct_steps[found];
  duct_steps.delete(found);
  if (data[2:0] != expected[132:130]) fail($sformatf("ducting end check: carrier %0d slope word from cell %0d, expected cell %0d", carrier, data[2:0], expected[132:130]));
  duct_slope_index = report_words;
  if (expected[129:128] != 2'(DUCT_NONE)) begin
    duct_follow = 1;
    duct_follow_word = expected[127:0];
    duct_follow_carrier = carrier;
  end
endfunction

function automatic bit duct_steps_pending();
  return duct_steps.size() != 0 || duct_follow;
endfunction

function automatic void duct_expect(int cell_index, int carrier, bit high, int word);
  if (high) duct_mask[carrier][cell_index] = 1'b1;
  else duct_mask[carrier][cell_index] = 1'b0;
  if (word == DUCT_START) duct_irq = 1;
  duct_steps.push_back({2'(carrier), 3'(cell_index), 2'(word), duct_word(carrier, duct_mask[carrier], word == DUCT_END)});
endfunction

// one slot of three symbols, rising 30% a symbol or flat, closed by PROFILE
task automatic duct_slot(input int cell_index, input int carrier, input bit high);
  push_slot(cell_index, carrier, 20 + 8 * cell_index + carrier, 3, high ? 30 : 0);
  while (re_queue[cell_index].size() != 0) @(posedge core_clk);
  wait_cycles(40);
  cell_set(cell_index, CELL_PROFILE, 1);
endtask

// waits for every expected word, then for any word that should not come
task automatic duct_settle(input int limit = 4000);
  longint unsigned start = core_cycle;
  while ((duct_steps_pending() || events_outstanding()) && core_cycle - start < limit) @(posedge core_clk);
  if (duct_steps_pending()) begin
    fail($sformatf("ducting end check: %0d steps still expected after %0d cycles", duct_steps.size(), limit));
    duct_steps.delete();
    duct_follow = 0;
  end
  wait_cycles(60);
endtask

task automatic duct_irq_check();
  bit [31:0] value;
  top_read(IRQ_STATUS, value);
  if (value[0] !== duct_irq) fail($sformatf("IRQ_STATUS 0x%08h: DUCTING %b, expected %b", value, value[0], duct_irq));
  if (value[1:0] !== irq_expected) fail($sformatf("IRQ_STATUS 0x%08h, the model gives %b", value, irq_expected));
endtask

task automatic duct_irq_clear();
  top_write(IRQ_STATUS, 32'h1);
  duct_irq = 0;
endtask

// one step, judged on its own
task automatic duct_step(input int cell_index, input int carrier, input bit high, input int word);
  duct_expect(cell_index, carrier, high, word);
  duct_slot(cell_index, carrier, high);
  duct_settle();
  duct_irq_check();
  if (word == DUCT_START) duct_irq_clear();
endtask

task automatic duct_threshold(input int cells);
  top_write(DUCT_CFG, {12'h000, 4'(cells), 16'h0100});
  duct_settle(200);
  duct_irq_check();
endtask

function automatic void duct_masks_check(string part);
  for (int carrier = 0; carrier < CARRIERS; carrier++) begin
    if (collector.duct_mask[carrier] != duct_mask[carrier]) fail($sformatf("%s: carrier %0d mask %b in the model, expected %b", part, carrier, collector.duct_mask[carrier], duct_mask[carrier]));
  end
endfunction

function automatic bit duct_part_on(string selected, string part);
  if (selected != "all" && selected != part) return 0;
  note($sformatf("Ducting end: %s", part));
  for (int carrier = 0; carrier < CARRIERS; carrier++) begin
    if (duct_mask[carrier] != 0) fail($sformatf("%s: carrier %0d mask %b at the start, expected 0", part, carrier, duct_mask[carrier]));
  end
  return 1;
endfunction

// A script is a list of steps separated by spaces. "T=N" writes
// DUCT_MIN_CELLS N. "C.K+" and "C.K-" close a slot of cell C on carrier K
// with a high or a flat slope, and a trailing S or E names the start or end
// word that must follow its slope word. Steps run through one call site,
// because every call of a timed task is expanded in the Verilator model.
task automatic duct_run(input string script);
  int position = 0;
  while (position < script.len()) begin
    string token;
    int first;
    while (position < script.len() && script[position] == " ") position++;
    first = position;
    while (position < script.len() && script[position] != " ") position++;
    if (position == first) break;
    token = script.substr(first, position - 1);
    if (token[0] == "T") begin
      duct_threshold(token.substr(2, token.len() - 1).atoi());
    end else if (token.len() >= 4 && token[1] == "." && (token[3] == "+" || token[3] == "-")) begin
      int word = DUCT_NONE;
      if (token.len() > 4) word = (token[4] == "S") ? DUCT_START : DUCT_END;
      duct_step(token[0] - "0", token[2] - "0", token[3] == "+", word);
    end else begin
      fail($sformatf("ducting end script: step %s not understood", token));
    end
  end
endtask

task automatic test_ducting_end();
  string part;
  if (!$value$plusargs("part=%s", part)) part = "all";
  power_on();
  wait_core_ready();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_set(cell_index, CELL_POOL, 0);
  top_write(IRQ_ENABLE, 32'h1);
  for (int carrier = 0; carrier < CARRIERS; carrier++) duct_mask[carrier] = 0;
  duct_irq = 0;
  duct_directed = 1;

  // RISE AND FALL AT DUCT_MIN_CELLS 1, 2 AND 8
  // At 8 the falls below 7 pass no threshold and send nothing.
  if (duct_part_on(part, "min1")) duct_run("T=1 0.0+S 0.0-E 3.0+S 5.0+ 3.0- 5.0-E");
  if (duct_part_on(part, "min2")) duct_run("T=2 1.1+ 6.1+S 1.1-E 6.1-");
  if (duct_part_on(part, "min8")) duct_run({"T=8 0.2+ 1.2+ 2.2+ 3.2+ 4.2+ 5.2+ 6.2+ 7.2+S 4.2-E 4.2+S 7.2-E ",
                                            "0.2- 1.2- 2.2- 3.2- 4.2- 5.2- 6.2-"});

  // FALLS THAT DO NOT PASS THROUGH THE THRESHOLD
  // A flat slope from a cell outside the mask, and a high one from a cell
  // inside it, leave the count where it is, also at exactly DUCT_MIN_CELLS.
  if (duct_part_on(part, "no_crossing")) duct_run("T=2 0.0+ 1.0+S 6.0- 1.0+ 2.0+ 7.0- 0.0- 1.0-E 2.0-");

  // THRESHOLD WRITTEN BETWEEN EVENTS
  // The write itself sends nothing, also with the mask at or above the new
  // value. Later words follow the new value only.
  if (duct_part_on(part, "threshold_raised")) duct_run("T=2 0.1+ 1.1+S 2.1+ T=3 3.1+ 3.1- 0.1-E 1.1- 1.1+ 0.1+S 0.1-E 1.1- 2.1-");
  if (duct_part_on(part, "threshold_lowered")) duct_run("T=4 0.2+ 1.2+ 2.2+ T=2 3.2+ 0.2- 1.2- 2.2-E 2.2+S 3.2-E 2.2-");

  // DUCT_MIN_CELLS 0 AND ABOVE 8
  if (duct_part_on(part, "threshold_unreachable")) duct_run("T=0 4.0+ 4.0- 5.0- T=9 4.1+ 4.1- T=15 6.2+ 6.2-");

  // DUCT_ENABLE CLEARED DURING DUCTING
  // Slopes closed while it is cleared pass no word and change no mask, so
  // the fall after it is set again starts from the mask of before.
  if (duct_part_on(part, "enable")) begin : enable_part
    int cells [3] = '{4, 6, 5};
    int carriers [3] = '{0, 0, 1};
    bit highs [3] = '{0, 1, 1};
    duct_run("T=2 4.0+ 5.0+S");
    top_write(TOP_CTRL, 32'h5);
    foreach (cells[index]) duct_slot(cells[index], carriers[index], highs[index]);
    wait_cycles(200);
    duct_settle(300);
    duct_irq_check();
    top_write(TOP_CTRL, 32'h7);
    duct_run("5.0-E 6.0+S 4.0-E 6.0-");
  end

  // CARRIER 3
  // The slices discard carrier 3 beats, so no slope event of carrier 3 can
  // reach the collector. Such beats must leave every mask as it was.
  if (duct_part_on(part, "carrier3")) begin
    duct_run("T=1 2.0+S");
    duct_slot(2, 3, 1);
    duct_settle(300);
    duct_run("2.0-E");
  end

  // END WORDS BEHIND A STALLED REPORT STREAM
  for (int mode = 0; mode < 3; mode++) begin
    string names [3] = '{"stall_ready", "stall_enable", "stall_random"};
    if (duct_part_on(part, names[mode])) duct_stall_check(mode);
  end

  duct_masks_check("ducting end");
  duct_directed = 0;
  note($sformatf("ducting end: %0d start words and %0d end words judged", duct_start_words, duct_end_words));
  if (part == "all" && (duct_start_words < 20 || duct_end_words < 20)) fail($sformatf("ducting end run judged %0d start and %0d end words, expected at least 20 of each", duct_start_words, duct_end_words));
  for (int cell_index = 0; cell_index < CELLS; cell_index++) counters_settle(cell_index);
endtask

// Three cells hold one carrier each at DUCT_MIN_CELLS 1. Their falls are
// closed while the stream is held (rpt_tready low in mode 0, REPORT_ENABLE
// cleared in mode 1, rpt_tready at 20% in mode 2), then each cell rises and
// falls twice more, so that more words wait than the collector queue holds
// and the events back up behind it. The steps of one carrier come from one
// cell, so their order is fixed.
task automatic duct_stall_check(input int mode);
  int cells [CARRIERS] = '{2, 5, 7};
  longint unsigned words_before;
  duct_run("T=1");
  for (int index = 0; index < 6 * CARRIERS; index++) begin
    int carrier = index % CARRIERS;
    int round = index / CARRIERS;
    bit high = (round % 2 == 0);

    // HOLD BEFORE THE FIRST FALLS
    if (index == CARRIERS) begin
      duct_settle();
      duct_irq_check();
      duct_irq_clear();
      words_before = report_words;
      if (mode == 1) top_write(TOP_CTRL, 32'h6);
      report_hold_ready = (mode == 0);
      report_ready_percent = (mode == 2) ? 20 : 100;
    end

    // ONLY END WORDS WAIT, SO DUCTING STAYS CLEAR
    if (index == 2 * CARRIERS) begin
      wait_cycles(200);
      if (mode < 2) begin
        if (report_words != words_before) fail($sformatf("stall mode %0d: %0d report words passed while the stream was held", mode, report_words - words_before));
        if (mode == 1 && rpt_tvalid !== 1'b0) fail("rpt_tvalid high with REPORT_ENABLE cleared");
        duct_irq_check();
      end
    end
    duct_expect(cells[carrier], carrier, high, high ? DUCT_START : DUCT_END);
    duct_slot(cells[carrier], carrier, high);
  end
  wait_cycles(300);
  if (mode < 2 && report_words != words_before) fail($sformatf("stall mode %0d: %0d report words passed while the stream was held", mode, report_words - words_before));

  // RELEASE
  if (mode == 1) top_write(TOP_CTRL, 32'h7);
  report_hold_ready = 0;
  report_ready_percent = 100;
  duct_settle(8000);
  duct_irq_check();
  duct_irq_clear();
endtask

// TEST TRST_N WITH TCK STOPPED
// TCK is held low from before trst_n falls until after it rises, so the TAP
// gets no edge during its reset. Case 0 leaves the TAP in Shift-DR of BYPASS
// with ones shifted in. Case 1 leaves it in Run-Test/Idle with START high
// after a finished run. The reset must lower START, which shows as
// STATUS.BIST_DONE falling in every cell while trst_n is still low.
longint unsigned tck_rise_count = 0;

always @(posedge tck) tck_rise_count++;

task automatic test_trst_stopped();
  bit [3:0] captured;
  bit [127:0] data_out;
  bit [31:0] value;
  bit ignored;
  longint unsigned rises;
  realtime fall_time;
  int polls;
  power_on();
  wait_core_ready();
  tap_idle_after_reset();
  for (int case_index = 0; case_index < 2; case_index++) begin
    bit start_case = (case_index == 1);
    note(start_case ? "trst_n with TCK stopped and START high" : "trst_n with TCK stopped in Shift-DR of BYPASS");

    // STATE BEFORE THE RESET
    tap_instruction(start_case ? 4'b1000 : 4'b1111, captured);
    if (start_case) begin
      tap_data(2, 2'b01, data_out);
      polls = 0;
      do begin
        wait_cycles(200);
        cell_get(0, CELL_STATUS, value);
        polls++;
      end while (value[3] !== 1'b1 && polls < 20);
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        cell_get(cell_index, CELL_STATUS, value);
        if (value !== 32'h0000_0009) fail($sformatf("cell %0d STATUS 0x%08h after BIST with START high, expected 0x9", cell_index, value));
      end
    end else begin
      tap_step(1'b1, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      repeat (4) tap_step(1'b0, 1'b1, ignored);
    end

    // RESET WITH NO TCK EDGE
    @(negedge tck);
    tck_stop = 1;
    tms <= 1'b1;
    tdi <= 1'b0;
    #(tck_period_ns);
    rises = tck_rise_count;
    fall_time = $realtime;
    trst_n = 1'b0;
    tap_abort = 1;
    if (start_case) begin
      wait_cycles(24);
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        cell_get(cell_index, CELL_STATUS, value);
        if (value !== 32'h0000_0001) fail($sformatf("cell %0d STATUS 0x%08h with trst_n low and TCK stopped, expected 0x1 (the TAP reset lowers START, so BIST_DONE falls)", cell_index, value));
      end
    end
    if ($realtime < fall_time + 30 * tck_period_ns) #(fall_time + 30 * tck_period_ns - $realtime);
    trst_n = 1'b1;
    #(tck_period_ns);
    note($sformatf("trst_n low for %0.1f ns with %0d TCK edges", 30 * tck_period_ns, tck_rise_count - rises));
    tck_stop = 0;

    // IDCODE AND BIST REGISTERS AFTER THE RESET
    tap_idle_after_reset();
    tap_data(32, 0, data_out);
    if (data_out[31:0] !== 32'h015E_5001) fail($sformatf("IDCODE scan 0x%08h after trst_n with TCK stopped, expected 0x015E5001", data_out[31:0]));
    if (start_case) begin
      for (int step = 0; step < 2; step++) begin
        tap_instruction(step == 0 ? 4'b1001 : 4'b1000, captured);
        tap_data(step == 0 ? 66 : 2, 0, data_out);
        if (data_out[65:0] !== 66'b0) fail($sformatf("%s captured 0x%017h after trst_n with TCK stopped, expected 0", step == 0 ? "BIST_STATUS" : "BIST_CTRL", data_out[65:0]));
      end
      for (int cell_index = 0; cell_index < CELLS; cell_index++) cell_check(cell_index, CELL_STATUS);
    end
  end
endtask

// TEST WRITE WAITING BEHIND READS
// A write that waits beside reads goes ahead of the second read taken after
// it, so its B comes within the rest of one read, one more read and its own
// access. A cell access is counted at 10 axil_clk cycles (20 core cycles, the
// longest the interface note gives) and a top access at 2. Four cycles more
// cover the register slices on AW, W and B.
localparam int CELL_ACCESS_CYCLES = 10;
localparam int TOP_ACCESS_CYCLES = 2;
localparam int WRITE_WAIT_LIMIT = 2000;

task automatic test_write_wait();
  power_on();
  wait_core_ready();
  for (int case_index = 0; case_index < 4; case_index++) write_behind_reads(case_index);
endtask

// The master issues a new AR each time it takes an R, so that `depth` reads
// stay outstanding, and gives one write with AW and W in the same cycle.
// Case 0 reads cell STATUS registers beside a write of DUCT_CFG and case 1
// reads TOP_ID four deep. Cases 2 and 3 read the register being written,
// DUCT_CFG and a cell's AVG. A read taken (AR handshake) no later than the
// write returns the old value, of the reads taken after the write only the
// first may, and a read taken after the B response returns the new value.
task automatic write_behind_reads(input int case_index);
  int depth = (case_index == 1) ? 4 : 2;
  bit cell_target = (case_index == 3);
  bit same_register = (case_index >= 2);
  bit cell_reads = (case_index == 0 || case_index == 3);
  int cell_index = $urandom_range(0, 7);
  int bound;
  bit [11:0] write_address;
  bit [31:0] written;
  bit [31:0] old_value;
  bit [31:0] new_value;
  bit [11:0] read_address [$];
  int read_edge [$];
  bit ar_held = 0;
  bit stop_reads = 0;
  bit address_done = 0;
  bit data_done = 0;
  bit new_seen = 0;
  int edge_index = 0;
  int write_start = 8 + $urandom_range(0, 15);
  int write_edge = -1;
  int b_edge = -1;
  int old_after_write = 0;
  int reads_between = 0;
  int reads_after_b = 0;
  int latency_max = 0;
  int ticket;
  bound = 2 * (cell_reads ? CELL_ACCESS_CYCLES : TOP_ACCESS_CYCLES) + (cell_target ? CELL_ACCESS_CYCLES : TOP_ACCESS_CYCLES) + 4;
  write_address = cell_target ? cell_address(cell_index, CELL_AVG) : DUCT_CFG;
  old_value = cell_target ? cell_model[cell_index].register_value(CELL_AVG) : top_expected(DUCT_CFG);
  do begin
    written = $urandom;
    new_value = written & (cell_target ? 32'h0000_0F07 : 32'h000F_FFFF);
  end while (new_value == old_value);

  ticket = read_ticket_next++;
  while (ticket != read_ticket_served) @(posedge axil_clk);
  ticket = write_ticket_next++;
  while (ticket != write_ticket_served) @(posedge axil_clk);
  @(negedge axil_clk);
  axil_rready <= 1'b1;
  axil_bready <= 1'b1;
  forever begin
    // DRIVE BETWEEN EDGES
    if (!ar_held) begin
      if (!stop_reads && read_address.size() < depth) begin
        axil_arvalid <= 1'b1;
        axil_araddr <= (case_index == 0) ? cell_address($urandom_range(0, 7), CELL_STATUS) : (case_index == 1) ? TOP_ID : write_address;
        axil_arprot <= 3'($urandom);
        ar_held = 1;
      end else begin
        axil_arvalid <= 1'b0;
      end
    end
    if (edge_index == write_start) begin
      axil_awvalid <= 1'b1;
      axil_awaddr <= write_address;
      axil_wvalid <= 1'b1;
      axil_wdata <= written;
      axil_wstrb <= 4'hF;
    end
    @(posedge axil_clk);
    edge_index++;

    // HANDSHAKES
    if (axil_arvalid === 1'b1 && axil_arready === 1'b1) begin
      read_address.push_back(axil_araddr);
      read_edge.push_back(edge_index);
      axil_reads_outstanding++;
      ar_held = 0;
      if (b_edge >= 0) reads_after_b++;
    end
    if (axil_rvalid === 1'b1 && axil_rready === 1'b1) begin
      bit [11:0] address = read_address.pop_front();
      int taken = read_edge.pop_front();
      axil_reads_outstanding--;
      if (edge_index - taken > latency_max) latency_max = edge_index - taken;
      if (write_edge >= 0 && b_edge < 0) reads_between++;
      if (axil_rresp !== 2'b00) fail($sformatf("write wait case %0d: read of 0x%03h answered %b", case_index, address, axil_rresp));
      else if (!same_register) begin
        bit [31:0] expected = (case_index == 1) ? top_expected(TOP_ID) : 32'h0000_0001;
        if (axil_rdata !== expected) fail($sformatf("write wait case %0d: read of 0x%03h returned 0x%08h, expected 0x%08h", case_index, address, axil_rdata, expected));
      end else if (axil_rdata !== old_value && axil_rdata !== new_value) begin
        fail($sformatf("write wait case %0d: read of 0x%03h returned 0x%08h, neither the old value 0x%08h nor the new 0x%08h", case_index, address, axil_rdata, old_value, new_value));
      end else if (write_edge < 0 || taken <= write_edge) begin
        if (axil_rdata !== old_value) fail($sformatf("write wait case %0d: read of 0x%03h taken at edge %0d, no later than the write, returned the new value 0x%08h", case_index, address, taken, axil_rdata));
      end else if (b_edge >= 0 && taken > b_edge) begin
        if (axil_rdata !== new_value) fail($sformatf("write wait case %0d: read of 0x%03h taken at edge %0d, after the B response at edge %0d, returned the old value 0x%08h", case_index, address, taken, b_edge, axil_rdata));
      end else if (axil_rdata === old_value) begin
        old_after_write++;
        if (new_seen) fail($sformatf("write wait case %0d: read of 0x%03h returned the old value after a read that returned the new one", case_index, address));
        else if (old_after_write == 2) fail($sformatf("write wait case %0d: the second read taken after the write returned the old value 0x%08h", case_index, axil_rdata));
      end
      if (same_register && axil_rdata === new_value) new_seen = 1;
    end
    if (axil_awvalid === 1'b1 && axil_awready === 1'b1) address_done = 1;
    if (axil_wvalid === 1'b1 && axil_wready === 1'b1) data_done = 1;
    if (address_done && data_done && write_edge < 0) begin
      write_edge = edge_index;
      axil_writes_outstanding++;
    end
    if (axil_bvalid === 1'b1 && axil_bready === 1'b1) begin
      b_edge = edge_index;
      axil_writes_outstanding--;
      if (axil_bresp !== 2'b00) fail($sformatf("write wait case %0d: write of 0x%03h answered %b", case_index, write_address, axil_bresp));
    end

    // END OF THE CASE
    // Reads stop four ARs after the B response, or once the write has
    // waited WRITE_WAIT_LIMIT cycles, so that a starved write ends the case.
    if (reads_after_b >= 4) stop_reads = 1;
    if (write_edge >= 0 && b_edge < 0 && edge_index - write_edge >= WRITE_WAIT_LIMIT) stop_reads = 1;
    if (stop_reads && !ar_held && read_address.size() == 0 && b_edge >= 0) break;
    if (edge_index > write_start + WRITE_WAIT_LIMIT + 400) break;
    @(negedge axil_clk);
    if (address_done) axil_awvalid <= 1'b0;
    if (data_done) axil_wvalid <= 1'b0;
  end
  @(negedge axil_clk);
  axil_arvalid <= 1'b0;
  axil_awvalid <= 1'b0;
  axil_wvalid <= 1'b0;
  axil_rready <= 1'b0;
  axil_bready <= 1'b0;
  read_ticket_served++;
  write_ticket_served++;

  // BOUND ON THE WRITE
  if (b_edge < 0) begin
    fail($sformatf("write wait case %0d: no B response for the write of 0x%03h, %0d reads still outstanding", case_index, write_address, read_address.size()));
    axil_reads_outstanding = 0;
    axil_writes_outstanding = 0;
  end else if (b_edge - write_edge > bound) begin
    fail($sformatf("write wait case %0d: B response %0d axil_clk cycles after the write of 0x%03h was taken, bound %0d, %0d reads answered meanwhile%s", case_index, b_edge - write_edge, write_address, bound, reads_between, stop_reads && reads_after_b < 4 ? ", and it came only after the reads stopped" : ""));
  end
  note($sformatf("write wait case %0d: %0d reads deep, B %0d axil_clk cycles after the write (bound %0d), %0d reads answered meanwhile, longest read %0d cycles", case_index, depth, b_edge - write_edge, bound, reads_between, latency_max));

  // WRITTEN VALUE
  if (cell_target) begin
    cell_model[cell_index].write_register(CELL_AVG, written);
    cell_check(cell_index, CELL_AVG);
  end else begin
    top_shadow_write(DUCT_CFG, written, 4'hF);
    top_check(DUCT_CFG);
  end
endtask

// TEST BIST PORT
// Memory BIST started through the TAP while the RE ports are watched at the
// pins. START rises at the falling edge of TCK in Update-DR, and from there
// every port must close and stay closed until the run has ended, also when
// START falls before the run ends. Each case runs through bist_case from one
// call, because its steps hold many TAP and AXI4-Lite sequences.
localparam int BIST_FALL_LIMIT = 14;    // core cycles, under the 14.75 of half a TCK
localparam int BIST_OPERATIONS = 2560;

// Loops over the cells that hold register or TAP sequences take this
// variable as their bound, so that the simulator does not unroll them into
// eight copies of each sequence.
int bist_cells = CELLS;

typedef enum int {
  BIST_TIMING,          // START held high, no traffic
  BIST_FALL_IN_RUN,     // START falls about 1,100 cycles after it rose, no traffic
  BIST_FALL_EARLY,      // START falls about 200 cycles after it rose, beats offered
  BIST_RECORDS          // AVG and POOL 0, back-to-back PRBs through the start
} bist_case_t;

task automatic bist_ctrl_write(input bit start, input bit watch = 0);
  bit [127:0] data_out;
  bist_watch_arm = watch;
  tap_data(2, {127'b0, start}, data_out);
  if (watch && !bist_watch) fail("no Update-DR seen for the scan that raises START");
  if (data_out[1:0] !== {1'b0, !start}) fail($sformatf("BIST_CTRL captured %b, expected %b", data_out[1:0], {1'b0, !start}));
endtask

// Polls STATUS of every cell until BIST_BUSY reads 0 in each. A read that
// still finds BIST_BUSY set, accepted after the cell's port reopened, shows
// that re_ready rose while the run was pending or running.
task automatic bist_busy_poll(input int limit = 8000);
  bit busy [CELLS] = '{default: 1};
  bit seen [CELLS] = '{default: 0};
  bit reported [CELLS] = '{default: 0};
  int remaining = CELLS;
  longint unsigned start = core_cycle;
  bit [31:0] value;
  while (remaining > 0 && core_cycle - start < limit) begin
    for (int cell_index = 0; cell_index < bist_cells; cell_index++) begin
      if (!busy[cell_index]) continue;
      cell_get(cell_index, CELL_STATUS, value);
      if (!value[2]) begin
        busy[cell_index] = 0;
        remaining--;
        continue;
      end
      seen[cell_index] = 1;
      if (bist_reopened[cell_index] && bist_reopen_cycle[cell_index] < read_accept_cycle && !reported[cell_index]) begin
        reported[cell_index] = 1;
        fail($sformatf("cell %0d: re_ready rose %0d core cycles after the Update-DR that raised START, while BIST_BUSY still read 1 in a read accepted %0d cycles after it", cell_index, bist_reopen_cycle[cell_index] - bist_start_cycle, read_accept_cycle - bist_start_cycle));
      end
    end
  end
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (busy[cell_index]) fail($sformatf("cell %0d: BIST_BUSY still 1 after %0d core cycles", cell_index, limit));
    if (!seen[cell_index]) fail($sformatf("cell %0d: BIST_BUSY never read 1 after START rose", cell_index));
    if (!bist_closed[cell_index]) fail($sformatf("cell %0d: re_ready did not stay low for %0d cycles after START rose", cell_index, BIST_CLOSED_RUN));
  end
endtask

// One PRB of one to four beats, each PRB to a record of its own. Half of
// them are single beats, so that a beat held at the port is more often the
// last beat of its PRB.
int bist_prb_count [CELLS] = '{default: 0};
bit bist_traffic_stop = 0;

function automatic void push_bist_prb(int cell_index);
  int record = (37 * bist_prb_count[cell_index] + 101 * cell_index) % RECORDS;
  int beats = ($urandom_range(0, 1) == 0) ? 1 : $urandom_range(2, 4);
  bist_prb_count[cell_index]++;
  push_prb(cell_index, record / PRBS, 0, record % PRBS, $urandom_range(0, 1), (beats + 1) / 2, 1 << $urandom_range(4, 12), 1, beats % 2);
endfunction

task automatic bist_traffic_start();
  bist_traffic_stop = 0;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    bist_prb_count[cell_index] = 0;
    re_gap_percent[cell_index] = 0;
  end
  fork
    while (!bist_traffic_stop) begin
      for (int cell_index = 0; cell_index < bist_cells; cell_index++) begin
        while (re_queue[cell_index].size() < 12) push_bist_prb(cell_index);
      end
      @(posedge core_clk);
    end
  join_none
endtask

function automatic int model_nonzero_records(int cell_index);
  int count = 0;
  for (int record = 0; record < RECORDS; record++) begin
    if (cell_model[cell_index].avg_record[record] != 0 || cell_model[cell_index].hist_record[record] != 0) count++;
  end
  return count;
endfunction

function automatic void bist_timing_report();
  int fall_low = 1000000;
  int fall_high = -1;
  int rise_low = 1000000;
  int rise_high = -1;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    int fall = bist_fall_edges[cell_index];
    int rise = bist_rise_edges[cell_index];
    if (fall < 0 || rise < 0) begin
      fail($sformatf("cell %0d: re_ready did not fall and rise again (fall %0d, rise %0d)", cell_index, fall, rise));
      continue;
    end
    if (fall > BIST_FALL_LIMIT) fail($sformatf("cell %0d: re_ready fell %0d core cycles after the falling edge of TCK in Update-DR, expected at most %0d", cell_index, fall, BIST_FALL_LIMIT));
    if (rise - fall < BIST_OPERATIONS) fail($sformatf("cell %0d: re_ready low for %0d core cycles, shorter than a run of %0d operations", cell_index, rise - fall, BIST_OPERATIONS));
    if (fall < fall_low) fall_low = fall;
    if (fall > fall_high) fall_high = fall;
    if (rise < rise_low) rise_low = rise;
    if (rise > rise_high) rise_high = rise;
  end
  note($sformatf("from the falling edge of TCK in Update-DR: re_ready falls after %0d to %0d core cycles and rises after %0d to %0d", fall_low, fall_high, rise_low, rise_high));
endfunction

function automatic void bist_gap_report();
  int gap_low = 1000000;
  int gap_high = -1;
  int written = 0;
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (bist_end_gap[cell_index] >= 0 && bist_end_gap[cell_index] < gap_low) gap_low = bist_end_gap[cell_index];
    if (bist_end_gap[cell_index] > gap_high) gap_high = bist_end_gap[cell_index];
    written += model_nonzero_records(cell_index);
  end
  note($sformatf("the last PRB ahead of the close ended %0d to %0d cycles before re_ready fell; %0d records written after the run", gap_low, gap_high, written));
endfunction

task automatic test_bist(input string name);
  bist_case_t cases [$];
  if (name == "bist_timing") cases.push_back(BIST_TIMING);
  if (name == "bist_start_fall") begin
    cases.push_back(BIST_FALL_IN_RUN);
    cases.push_back(BIST_FALL_EARLY);
  end
  if (name == "bist_records") cases.push_back(BIST_RECORDS);
  foreach (cases[index]) bist_case(cases[index]);
endtask

task automatic bist_case(input bist_case_t kind);
  bit [3:0] captured;
  bit [127:0] data_out;
  bit traffic = (kind == BIST_FALL_EARLY || kind == BIST_RECORDS);
  bit falls = (kind == BIST_FALL_IN_RUN || kind == BIST_FALL_EARLY);
  int polls = 0;
  int dumps [CELLS];
  int dumped = 0;
  case (kind)
    BIST_TIMING: note("re_ready against the Update-DR that raises START");
    BIST_FALL_IN_RUN: note("START falls during BIST with no beat offered");
    BIST_FALL_EARLY: note("START falls about 200 cycles after it rose, with beats offered");
    default: note("BIST started in back-to-back traffic with AVG and POOL at 0");
  endcase
  power_on();
  wait_core_ready();

  // SETUP
  // Records are filled ahead of a run without traffic, so that the run has
  // something to clear.
  if (kind == BIST_RECORDS) begin
    for (int index = 0; index < 2 * bist_cells; index++) cell_set(index / 2, index % 2 ? CELL_POOL : CELL_AVG, 0);
  end
  if (kind == BIST_FALL_IN_RUN) begin
    for (int cell_index = 0; cell_index < bist_cells; cell_index++) push_random_prbs(cell_index, 12);
  end
  tap_idle_after_reset();
  tap_instruction(4'b1000, captured);
  while (!re_queues_empty()) @(posedge core_clk);
  wait_cycles(100);
  if (traffic) begin
    bist_traffic_start();
    wait_cycles(150 + $urandom_range(0, 40));
  end

  // START AND THE RUN
  bist_zero_on_reopen = 1;
  bist_ctrl_write(1'b1, 1'b1);
  fork
    if (falls) begin
      if (kind == BIST_FALL_IN_RUN) wait_until_cycle(bist_start_cycle + 900);
      bist_ctrl_write(1'b0);
      note($sformatf("START fell %0d core cycles after it rose", core_cycle - bist_start_cycle));
    end
    bist_busy_poll();
  join
  wait_cycles(traffic ? 300 : 40);
  if (kind == BIST_TIMING) bist_timing_report();
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    if (!bist_reopened[cell_index]) fail($sformatf("cell %0d: re_ready low after BIST ended", cell_index));
  end
  bist_watch = 0;
  bist_timing_on = 0;
  bist_zero_on_reopen = 0;
  bist_traffic_stop = 1;
  wait_idle(60);
  if (kind == BIST_RECORDS) bist_gap_report();

  // STATUS AND START AFTER THE RUN
  if (kind == BIST_TIMING) begin
    tap_instruction(4'b1001, captured);
    do begin
      tap_data(66, 0, data_out);
      polls++;
    end while (data_out[0] !== 1'b1 && polls < 4);
    if (data_out[1:0] !== 2'b01) fail($sformatf("BIST_STATUS DONE and BUSY %b after the run, expected 01", data_out[1:0]));
    if (data_out[65:2] !== 64'b0) fail($sformatf("BIST_STATUS FAIL 0x%016h, expected 0", data_out[65:2]));
    tap_instruction(4'b1000, captured);
  end
  if (!falls) bist_ctrl_write(1'b0);

  // RECORDS AFTER THE RUN
  // Every cell is dumped, except after the run without traffic, where two
  // cells (one in each row) stand for all.
  if (kind == BIST_TIMING) return;
  if (traffic) begin
    for (int cell_index = 0; cell_index < bist_cells; cell_index++) counters_settle(cell_index);
  end
  for (int cell_index = 0; cell_index < bist_cells; cell_index++) begin
    dumps[cell_index] = dumps_completed[cell_index];
    if (kind == BIST_FALL_IN_RUN && cell_index != 0 && cell_index != 5) continue;
    cell_set(cell_index, CELL_DUMP, 1);
    dumped++;
  end
  wait_dumps(20000);
  for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
    dumped -= dumps_completed[cell_index] - dumps[cell_index];
  end
  if (dumped != 0) fail($sformatf("%0d dumps missing", dumped));
endtask

// TEST BIST STATUS ACROSS THE END OF A RUN
// BIST_STATUS is captured by 2-bit DR scans from Update-DR straight to the
// next Select-DR, one capture every six TCK cycles, which is as dense as the
// TAP allows with both DONE and BUSY read. The run is repeated six times and
// the train starts one TCK cycle later each time, so that some run captures
// on every TCK edge around the end of BIST.
localparam int BIST_SCAN_TCK = 6;

// Bounds of loops around TAP sequences, kept in variables for the same
// reason as bist_cells.
int bist_status_phases = BIST_SCAN_TCK;
int bist_status_captures = 40;

// From Run-Test/Idle or Update-DR, and back to Update-DR.
task automatic bist_status_capture(output longint unsigned capture_cycle, output bit done, output bit busy);
  bit ignored;
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  capture_cycle = core_cycle - bist_start_cycle;
  tap_step(1'b0, 1'b0, done);
  tap_step(1'b1, 1'b0, busy);
  tap_step(1'b1, 1'b0, ignored);
endtask

task automatic test_bist_status();
  bit [3:0] captured;
  bit [127:0] data_out;
  bit ignored;
  bit done;
  bit busy;
  bit done_seen;
  int busy_reads;
  longint unsigned capture_cycle;
  longint unsigned last_busy;
  longint unsigned first_done;
  note("BIST_STATUS every 6 TCK cycles across the end of BIST");
  power_on();
  wait_core_ready();
  tap_idle_after_reset();
  tap_instruction(4'b1000, captured);
  bist_zero_on_reopen = 1;

  for (int phase = 0; phase < bist_status_phases; phase++) begin
    // START AND THE CAPTURE TRAIN
    bist_ctrl_write(1'b1, 1'b1);
    tap_instruction(4'b1001, captured);
    repeat (phase) tap_step(1'b0, 1'b0, ignored);
    done_seen = 0;
    busy_reads = 0;
    last_busy = 0;
    first_done = 0;
    for (int capture = 0; capture < bist_status_captures; capture++) begin
      bist_status_capture(capture_cycle, done, busy);
      if (done_seen) begin
        if ({done, busy} !== 2'b10) fail($sformatf("phase %0d: BIST_STATUS DONE %b BUSY %b in a capture %0d core cycles after START rose, after DONE had read 1", phase, done, busy, capture_cycle));
        break;
      end
      if (done && busy) fail($sformatf("phase %0d: BIST_STATUS DONE 1 and BUSY 1 in a capture %0d core cycles after START rose", phase, capture_cycle));
      if (!done && !busy) fail($sformatf("phase %0d: BIST_STATUS DONE 0 and BUSY 0 in a capture %0d core cycles after START rose, before DONE read 1", phase, capture_cycle));
      if (busy && !done) begin
        busy_reads++;
        last_busy = capture_cycle;
      end
      if (done) begin
        done_seen = 1;
        first_done = capture_cycle;
      end
    end
    if (!done_seen) fail($sformatf("phase %0d: DONE not read in %0d captures", phase, bist_status_captures));
    if (busy_reads == 0) fail($sformatf("phase %0d: no capture read BUSY before DONE", phase));
    note($sformatf("phase %0d: BUSY in %0d captures up to %0d core cycles after START rose, DONE from %0d", phase, busy_reads, last_busy, first_done));

    // START LOW
    tap_step(1'b0, 1'b0, ignored);
    tap_instruction(4'b1000, captured);
    bist_ctrl_write(1'b0);
  end

  // START LOW WITH THE CORE SIDE STOPPED
  // With core_clk running, the passed-on start falls within two TCK edges
  // of START, before any capture. core_clk is therefore held low across the
  // scan that lowers START and the capture after it, so that BUSY must fall
  // on START alone while the core side still passes START on.
  bist_ctrl_write(1'b1, 1'b1);
  tap_instruction(4'b1001, captured);
  busy_reads = 0;
  do begin
    bist_status_capture(capture_cycle, done, busy);
    busy_reads++;
  end while (!busy && busy_reads < 4);
  if ({done, busy} !== 2'b01) fail($sformatf("BIST_STATUS DONE %b BUSY %b in a capture %0d core cycles after START rose, expected BUSY alone", done, busy, capture_cycle));
  tap_step(1'b0, 1'b0, ignored);
  tap_instruction(4'b1000, captured);
  core_clock_stop = 1;
  bist_ctrl_write(1'b0);
  tap_instruction(4'b1001, captured);
  bist_status_capture(capture_cycle, done, busy);
  if ({done, busy} !== 2'b00) fail($sformatf("BIST_STATUS DONE %b BUSY %b after START fell with core_clk stopped, expected 0 and 0", done, busy));
  note($sformatf("START fell with core_clk stopped %0d core cycles after it rose", capture_cycle));
  tap_step(1'b0, 1'b0, ignored);
  core_clock_stop = 0;
  bist_busy_poll();

  // STATUS AFTER START FELL
  tap_instruction(4'b1001, captured);
  tap_data(2, 0, data_out);
  if (data_out[1:0] !== 2'b00) fail($sformatf("BIST_STATUS DONE and BUSY %b after START fell, expected 00", data_out[1:0]));
  bist_watch = 0;
  bist_timing_on = 0;
  bist_zero_on_reopen = 0;
endtask
