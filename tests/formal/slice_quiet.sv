// Formal harness showing that the upd_valid term of the slice's banks_idle never moves the end of the BIST quiet window.
module slice_quiet
  import ise_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // LANES
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      code_valid,
  input  logic [LANES-1:0][9:0] code,
  input  logic [LANES-1:0][1:0] code_carrier,
  input  logic [LANES-1:0][3:0] code_symbol,
  input  logic [LANES-1:0][8:0] code_prb,
  input  logic [LANES-1:0]      code_type,
  input  logic [LANES-1:0]      code_last,

  // RE PORT, PROFILER AND DUMP
  input  logic                  port_idle,
  input  logic                  prof_ready,
  input  logic [3:0]            rd_valid,
  input  logic [7:0]            rd_addr,

  // CONTROL
  input  logic [2:0]            streams_log2,
  input  logic [2:0]            k_fast,
  input  logic [3:0]            k_slow,
  input  logic [9:0]            nb_margin,
  input  logic [7:0]            nb_persist,
  input  logic [9:0]            hist_base,
  input  logic [2:0]            hist_step,
  input  logic [3:0]            hist_decay,
  input  logic [7:0]            hist_inc,
  input  logic                  scan_en,
  input  logic                  mbist_start
);

  // POOL
  logic       advance;
  logic [3:0] upd_valid;
  logic [3:0] upd_ready;
  logic [7:0] upd_addr;
  logic       upd_type;
  logic [9:0] upd_code;
  logic [1:0] upd_carrier;
  logic [8:0] upd_prb;
  logic [3:0] upd_symbol;
  logic       prof_valid;

  ise_pool u_pool (
    .clk          (clk),
    .rst_n        (rst_n),
    .code_valid   (code_valid),
    .code         (code),
    .code_carrier (code_carrier),
    .code_symbol  (code_symbol),
    .code_prb     (code_prb),
    .code_type    (code_type),
    .code_last    (code_last),
    .advance      (advance),
    .streams_log2 (streams_log2),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_addr     (upd_addr),
    .upd_type     (upd_type),
    .upd_code     (upd_code),
    .upd_carrier  (upd_carrier),
    .upd_prb      (upd_prb),
    .upd_symbol   (upd_symbol),
    .prof_valid   (prof_valid),
    .prof_ready   (prof_ready),
    .prof_carrier (),
    .prof_symbol  (),
    .prof_code    (),
    .record_inc   ()
  );

  // BANKS
  logic [3:0]        bank_sweep_done;
  logic [3:0]        bank_idle;
  logic              bist_select;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic [63:0]       bist_wdata64;
  logic [127:0]      bist_wdata128;
  logic [3:0][63:0]  bist_rdata64;
  logic [3:0][127:0] bist_rdata128;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ise_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .k_fast          (k_fast),
      .k_slow          (k_slow),
      .nb_margin       (nb_margin),
      .nb_persist      (nb_persist),
      .hist_base       (hist_base),
      .hist_step       (hist_step),
      .hist_decay      (hist_decay),
      .hist_inc        (hist_inc),
      .upd_valid       (upd_valid[bank]),
      .upd_ready       (upd_ready[bank]),
      .upd_addr        (upd_addr),
      .upd_type        (upd_type),
      .upd_code        (upd_code),
      .upd_carrier     (upd_carrier),
      .upd_prb         (upd_prb),
      .upd_symbol      (upd_symbol),
      .rd_valid        (rd_valid[bank]),
      .rd_ready        (),
      .rd_addr         (rd_addr),
      .rd_result_valid (),
      .rd_avg          (),
      .rd_hist         (),
      .hit_valid       (),
      .hit_carrier     (),
      .hit_prb         (),
      .hit_symbol      (),
      .hit_power       (),
      .hit_persist     (),
      .sweep_done      (bank_sweep_done[bank]),
      .idle            (bank_idle[bank]),
      .bist_select     (bist_select),
      .bist_ce         (bist_ce),
      .bist_we         (bist_we),
      .bist_addr       (bist_addr),
      .bist_wdata64    (bist_wdata64),
      .bist_wdata128   (bist_wdata128),
      .bist_rdata64    (bist_rdata64[bank]),
      .bist_rdata128   (bist_rdata128[bank])
    );
  end

  logic sweep_done;

  assign sweep_done = &bank_sweep_done;

  // MEMORY BIST
  // The first line is the slice's own expression, which the make target
  // compares with the RTL. The mutant holds the upd_valid term at 1, and
  // DROP_CODE_TERM holds the code_valid term at 1 as well, a change that
  // the check must reject. DROP_BANK_TERM holds only the bank_idle term at
  // 1 (slice mutant 13), for the bank task, which the check does not run.
  logic banks_idle;
  logic banks_idle_mutant;

  assign banks_idle = (&bank_idle) && !(|lane_valid) && !(|code_valid) && !(|upd_valid) && !prof_valid && !(|rd_valid);
`ifdef DROP_CODE_TERM
  assign banks_idle_mutant = (&bank_idle) && !(|lane_valid) && !prof_valid && !(|rd_valid);
`elsif DROP_BANK_TERM
  assign banks_idle_mutant = !(|lane_valid) && !(|code_valid) && !(|upd_valid) && !prof_valid && !(|rd_valid);
`else
  assign banks_idle_mutant = (&bank_idle) && !(|lane_valid) && !(|code_valid) && !prof_valid && !(|rd_valid);
`endif

  ise_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .mbist_start   (mbist_start),
    .mbist_done    (),
    .mbist_fail    (),
    .banks_idle    (banks_idle),
    .port_idle     (port_idle),
    .sweep_done    (sweep_done),
    .busy          (),
    .beats_stop    (),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata64  (bist_wdata64),
    .bist_wdata128 (bist_wdata128),
    .bist_rdata64  (bist_rdata64),
    .bist_rdata128 (bist_rdata128)
  );

  // MUTANT QUIET WINDOW
  // A copy of the BIST's window counter, fed by the mutant's expression. The
  // mutant's run equals this one for as long as both windows end together.
  logic [$clog2(u_mbist.QUIET_CYCLES)-1:0] mutant_count;
  logic                                     mutant_quiet;
  logic                                     mutant_done;
  logic                                     waiting;

  assign waiting      = u_mbist.state == u_mbist.WAIT;
  assign mutant_quiet = banks_idle_mutant && port_idle && sweep_done;
  assign mutant_done  = mutant_quiet && (&mutant_count);

  always_ff @(posedge clk) begin
    if (!rst_n || !waiting || !mutant_quiet) begin
      mutant_count <= '0;
    end else if (!(&mutant_count)) begin
      mutant_count <= mutant_count + 1'b1;
    end
  end

  // START IN RESET
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // PROPERTIES
  // The first is the claim. The other two bound the mutant's count and tie
  // the BIST select to its states, which the induction needs, and both are
  // proven with the claim.
  logic selecting;

  assign selecting = (u_mbist.state == u_mbist.SETUP) || (u_mbist.state == u_mbist.RUN)
                  || (u_mbist.state == u_mbist.DRAIN) || (u_mbist.state == u_mbist.FINISH);

  always_comb begin
    if (!first_cycle) begin
      a_window_end_same : assert (mutant_done == u_mbist.quiet_done);
      a_window_count : assert ((mutant_count == u_mbist.quiet_count) || ((u_mbist.quiet_count == '0) && (mutant_count == 1)));
      a_select_in_test : assert (u_mbist.bist_select_q == selecting);
    end
  end

  // REACHED STATES
  // The proof would hold trivially if the mutant's term never differed or
  // the window never ended, so both are covered from reset.
  always_comb begin
    if (!first_cycle) begin
      c_mutant_differs : cover (waiting && mutant_quiet && !u_mbist.quiet);
      c_window_end : cover (u_mbist.quiet_done);
    end
  end

endmodule
