// Interference statistics slice of one cell, hardened once and placed eight times.
module ise_slice
  import ise_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // RE INPUT
  input  logic         re_valid,
  output logic         re_ready,
  input  logic [191:0] re_data,
  input  logic [1:0]   re_carrier,
  input  logic [3:0]   re_symbol,
  input  logic [8:0]   re_prb,
  input  logic [3:0]   re_stream,
  input  logic [1:0]   re_type,
  input  logic         re_last,

  // CONTROL BUS
  input  logic         ctl_valid,
  input  logic         ctl_write,
  input  logic [5:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_rvalid,
  output logic [31:0]  ctl_rdata,

  // EVENTS
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [47:0]  evt_data,

  // RECORD DUMP
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [127:0] dump_data,
  output logic         dump_last,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [7:0]   mbist_fail
);

  logic clk;

  assign clk = core_clk;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // RESET
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // PORT REGISTERS
  // The control answer leaves from the response registers of u_ctl.
  logic        ctl_valid_q;
  logic        ctl_write_q;
  logic [5:0]  ctl_addr_q;
  logic [31:0] ctl_wdata_q;
  logic        mbist_start_q;
  logic        mbist_done_d;
  logic [7:0]  mbist_fail_d;

  // A request in the first cycle after the reset pin rises is kept, because
  // rst_n lags the pin by this register and u_ctl is out of reset by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid_q   <= ctl_valid & core_rst_n;
      mbist_start_q <= 1'b0;
      mbist_done    <= 1'b0;
      mbist_fail    <= '0;
    end else begin
      ctl_valid_q   <= ctl_valid;
      mbist_start_q <= mbist_start;
      mbist_done    <= mbist_done_d;
      mbist_fail    <= mbist_fail_d;
    end
  end

  always_ff @(posedge clk) begin
    ctl_write_q <= ctl_write;
    ctl_addr_q  <= ctl_addr;
    ctl_wdata_q <= ctl_wdata;
  end

  // CONFIGURATION AND STATUS
  logic       enable;
  logic [2:0] k_fast;
  logic [3:0] k_slow;
  logic [9:0] nb_margin;
  logic [7:0] nb_persist;
  logic [9:0] hist_base;
  logic [2:0] hist_step;
  logic [3:0] hist_decay;
  logic [7:0] hist_inc;
  logic [2:0] streams_log2;
  logic       dump_start;
  logic       profile_flush;
  logic       dump_busy;
  logic       bist_busy;
  logic       sweep_done;
  logic       accept;
  logic       accept_beats;
  logic       beats_stop;
  logic       port_idle;
  logic       beat_inc;
  logic       record_inc;
  logic       drop_inc;
  logic       hit_inc;
  logic       lost_inc;

  // INGRESS
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_ready;
  logic [191:0]     lane_data;
  logic             lane_first;
  logic             lane_single;
  logic [1:0]       lane_carrier;
  logic [3:0]       lane_symbol;
  logic [8:0]       lane_prb;
  logic             lane_type;
  logic             lane_last;

  ise_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_data      (re_data),
    .re_carrier   (re_carrier),
    .re_symbol    (re_symbol),
    .re_prb       (re_prb),
    .re_stream    (re_stream),
    .re_type      (re_type),
    .re_last      (re_last),
    .enable       (enable),
    .accept       (accept_beats),
    .lane_valid   (lane_valid),
    .lane_ready   (lane_ready),
    .lane_data    (lane_data),
    .lane_first   (lane_first),
    .lane_single  (lane_single),
    .lane_carrier (lane_carrier),
    .lane_symbol  (lane_symbol),
    .lane_prb     (lane_prb),
    .lane_type    (lane_type),
    .lane_last    (lane_last),
    .beat_inc     (beat_inc),
    .drop_inc     (drop_inc)
  );

  // POWER LANES
  logic                  advance;
  logic [LANES-1:0]      code_valid;
  logic [LANES-1:0][9:0] code;
  logic [LANES-1:0][1:0] code_carrier;
  logic [LANES-1:0][3:0] code_symbol;
  logic [LANES-1:0][8:0] code_prb;
  logic [LANES-1:0]      code_type;
  logic [LANES-1:0]      code_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    ise_power_lane u_power (
      .clk          (clk),
      .rst_n        (rst_n),
      .advance      (advance),
      .in_valid     (lane_valid[lane]),
      .in_ready     (lane_ready[lane]),
      .in_data      (lane_data),
      .in_first     (lane_first),
      .in_single    (lane_single),
      .in_carrier   (lane_carrier),
      .in_symbol    (lane_symbol),
      .in_prb       (lane_prb),
      .in_type      (lane_type),
      .in_last      (lane_last),
      .code_valid   (code_valid[lane]),
      .code         (code[lane]),
      .code_carrier (code_carrier[lane]),
      .code_symbol  (code_symbol[lane]),
      .code_prb     (code_prb[lane]),
      .code_type    (code_type[lane]),
      .code_last    (code_last[lane])
    );
  end

  // POOL
  logic [3:0] upd_valid;
  logic [3:0] upd_ready;
  logic [7:0] upd_addr;
  logic       upd_type;
  logic [9:0] upd_code;
  logic [1:0] upd_carrier;
  logic [8:0] upd_prb;
  logic [3:0] upd_symbol;
  logic       prof_valid;
  logic       prof_ready;
  logic [1:0] prof_carrier;
  logic [3:0] prof_symbol;
  logic [9:0] prof_code;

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
    .prof_carrier (prof_carrier),
    .prof_symbol  (prof_symbol),
    .prof_code    (prof_code),
    .record_inc   (record_inc)
  );

  // BANKS
  logic [3:0]            rd_valid;
  logic [3:0]            rd_ready;
  logic [7:0]            rd_addr;
  logic [3:0]            rd_result_valid;
  logic [3:0][63:0]      rd_avg;
  logic [3:0][127:0]     rd_hist;
  logic [3:0]            hit_valid;
  logic [3:0][1:0]       hit_carrier;
  logic [3:0][8:0]       hit_prb;
  logic [3:0][3:0]       hit_symbol;
  logic [3:0][9:0]       hit_power;
  logic [3:0][7:0]       hit_persist;
  logic [3:0]            bank_sweep_done;
  logic [3:0]            bank_idle;
  logic                  bist_select;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic [63:0]           bist_wdata64;
  logic [127:0]          bist_wdata128;
  logic [3:0][63:0]      bist_rdata64;
  logic [3:0][127:0]     bist_rdata128;

  ise_bank u_bank0 (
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
    .upd_valid       (upd_valid[0]),
    .upd_ready       (upd_ready[0]),
    .upd_addr        (upd_addr),
    .upd_type        (upd_type),
    .upd_code        (upd_code),
    .upd_carrier     (upd_carrier),
    .upd_prb         (upd_prb),
    .upd_symbol      (upd_symbol),
    .rd_valid        (rd_valid[0]),
    .rd_ready        (rd_ready[0]),
    .rd_addr         (rd_addr),
    .rd_result_valid (rd_result_valid[0]),
    .rd_avg          (rd_avg[0]),
    .rd_hist         (rd_hist[0]),
    .hit_valid       (hit_valid[0]),
    .hit_carrier     (hit_carrier[0]),
    .hit_prb         (hit_prb[0]),
    .hit_symbol      (hit_symbol[0]),
    .hit_power       (hit_power[0]),
    .hit_persist     (hit_persist[0]),
    .sweep_done      (bank_sweep_done[0]),
    .idle            (bank_idle[0]),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata64    (bist_wdata64),
    .bist_wdata128   (bist_wdata128),
    .bist_rdata64    (bist_rdata64[0]),
    .bist_rdata128   (bist_rdata128[0])
  );

  ise_bank u_bank1 (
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
    .upd_valid       (upd_valid[1]),
    .upd_ready       (upd_ready[1]),
    .upd_addr        (upd_addr),
    .upd_type        (upd_type),
    .upd_code        (upd_code),
    .upd_carrier     (upd_carrier),
    .upd_prb         (upd_prb),
    .upd_symbol      (upd_symbol),
    .rd_valid        (rd_valid[1]),
    .rd_ready        (rd_ready[1]),
    .rd_addr         (rd_addr),
    .rd_result_valid (rd_result_valid[1]),
    .rd_avg          (rd_avg[1]),
    .rd_hist         (rd_hist[1]),
    .hit_valid       (hit_valid[1]),
    .hit_carrier     (hit_carrier[1]),
    .hit_prb         (hit_prb[1]),
    .hit_symbol      (hit_symbol[1]),
    .hit_power       (hit_power[1]),
    .hit_persist     (hit_persist[1]),
    .sweep_done      (bank_sweep_done[1]),
    .idle            (bank_idle[1]),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata64    (bist_wdata64),
    .bist_wdata128   (bist_wdata128),
    .bist_rdata64    (bist_rdata64[1]),
    .bist_rdata128   (bist_rdata128[1])
  );

  ise_bank u_bank2 (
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
    .upd_valid       (upd_valid[2]),
    .upd_ready       (upd_ready[2]),
    .upd_addr        (upd_addr),
    .upd_type        (upd_type),
    .upd_code        (upd_code),
    .upd_carrier     (upd_carrier),
    .upd_prb         (upd_prb),
    .upd_symbol      (upd_symbol),
    .rd_valid        (rd_valid[2]),
    .rd_ready        (rd_ready[2]),
    .rd_addr         (rd_addr),
    .rd_result_valid (rd_result_valid[2]),
    .rd_avg          (rd_avg[2]),
    .rd_hist         (rd_hist[2]),
    .hit_valid       (hit_valid[2]),
    .hit_carrier     (hit_carrier[2]),
    .hit_prb         (hit_prb[2]),
    .hit_symbol      (hit_symbol[2]),
    .hit_power       (hit_power[2]),
    .hit_persist     (hit_persist[2]),
    .sweep_done      (bank_sweep_done[2]),
    .idle            (bank_idle[2]),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata64    (bist_wdata64),
    .bist_wdata128   (bist_wdata128),
    .bist_rdata64    (bist_rdata64[2]),
    .bist_rdata128   (bist_rdata128[2])
  );

  ise_bank u_bank3 (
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
    .upd_valid       (upd_valid[3]),
    .upd_ready       (upd_ready[3]),
    .upd_addr        (upd_addr),
    .upd_type        (upd_type),
    .upd_code        (upd_code),
    .upd_carrier     (upd_carrier),
    .upd_prb         (upd_prb),
    .upd_symbol      (upd_symbol),
    .rd_valid        (rd_valid[3]),
    .rd_ready        (rd_ready[3]),
    .rd_addr         (rd_addr),
    .rd_result_valid (rd_result_valid[3]),
    .rd_avg          (rd_avg[3]),
    .rd_hist         (rd_hist[3]),
    .hit_valid       (hit_valid[3]),
    .hit_carrier     (hit_carrier[3]),
    .hit_prb         (hit_prb[3]),
    .hit_symbol      (hit_symbol[3]),
    .hit_power       (hit_power[3]),
    .hit_persist     (hit_persist[3]),
    .sweep_done      (bank_sweep_done[3]),
    .idle            (bank_idle[3]),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata64    (bist_wdata64),
    .bist_wdata128   (bist_wdata128),
    .bist_rdata64    (bist_rdata64[3]),
    .bist_rdata128   (bist_rdata128[3])
  );

  // Beats and dump reads are taken only after the sweep and outside BIST.
  // Beats are still taken while a run waits for its quiet window, so that
  // none waits at the port through the run. The enables are registered
  // because they gather flops from all four banks.
  assign sweep_done = &bank_sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      accept_beats <= 1'b0;
      port_idle <= 1'b0;
    end else begin
      accept <= sweep_done && !bist_busy;
      accept_beats <= sweep_done && !beats_stop;
      port_idle <= !re_valid;
    end
  end

  // SLOT PROFILER
  logic        slope_valid;
  logic        slope_ready;
  logic [1:0]  slope_carrier;
  logic [3:0]  slope_count;
  logic [15:0] slope_value;
  logic [9:0]  slope_mean;

  ise_slot_profiler u_profiler (
    .clk           (clk),
    .rst_n         (rst_n),
    .prof_valid    (prof_valid),
    .prof_ready    (prof_ready),
    .prof_carrier  (prof_carrier),
    .prof_symbol   (prof_symbol),
    .prof_code     (prof_code),
    .flush         (profile_flush),
    .slope_valid   (slope_valid),
    .slope_ready   (slope_ready),
    .slope_carrier (slope_carrier),
    .slope_count   (slope_count),
    .slope_value   (slope_value),
    .slope_mean    (slope_mean)
  );

  // DUMP
  ise_dump u_dump (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (dump_start),
    .accept          (accept),
    .busy            (dump_busy),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_addr         (rd_addr),
    .rd_result_valid (rd_result_valid),
    .rd_avg          (rd_avg),
    .rd_hist         (rd_hist),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .dump_data       (dump_data),
    .dump_last       (dump_last)
  );

  // EVENTS
  logic        queue_valid;
  logic        queue_ready;
  logic [47:0] queue_data;

  ise_events u_events (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_carrier   (hit_carrier),
    .hit_prb       (hit_prb),
    .hit_symbol    (hit_symbol),
    .hit_power     (hit_power),
    .hit_persist   (hit_persist),
    .slope_valid   (slope_valid),
    .slope_ready   (slope_ready),
    .slope_carrier (slope_carrier),
    .slope_count   (slope_count),
    .slope_value   (slope_value),
    .slope_mean    (slope_mean),
    .evt_valid     (queue_valid),
    .evt_ready     (queue_ready),
    .evt_data      (queue_data),
    .hit_inc       (hit_inc),
    .lost_inc      (lost_inc)
  );

  // Bit 47 and bits [12:0] of an event word are always zero and are not
  // registered.
  logic [33:0] evt_payload;

  ise_reg_slice #(
    .WIDTH (34)
  ) u_evt_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (queue_valid),
    .in_ready  (queue_ready),
    .in_data   (queue_data[46:13]),
    .out_valid (evt_valid),
    .out_ready (evt_ready),
    .out_data  (evt_payload)
  );

  assign evt_data = {1'b0, evt_payload, 13'd0};

  // CONTROL
  ise_slice_ctl u_ctl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ctl_valid     (ctl_valid_q),
    .ctl_write     (ctl_write_q),
    .ctl_addr      (ctl_addr_q),
    .ctl_wdata     (ctl_wdata_q),
    .ctl_rvalid    (ctl_rvalid),
    .ctl_rdata     (ctl_rdata),
    .enable        (enable),
    .k_fast        (k_fast),
    .k_slow        (k_slow),
    .nb_margin     (nb_margin),
    .nb_persist    (nb_persist),
    .hist_base     (hist_base),
    .hist_step     (hist_step),
    .hist_decay    (hist_decay),
    .hist_inc      (hist_inc),
    .streams_log2  (streams_log2),
    .dump_start    (dump_start),
    .profile_flush (profile_flush),
    .sweep_done    (sweep_done),
    .dump_busy     (dump_busy),
    .bist_busy     (bist_busy),
    .bist_done     (mbist_done_d),
    .bist_fail     (mbist_fail_d),
    .beat_inc      (beat_inc),
    .record_inc    (record_inc),
    .drop_inc      (drop_inc),
    .hit_inc       (hit_inc),
    .lost_inc      (lost_inc)
  );

  // MEMORY BIST
  // The macros are taken only when the data path has nothing in flight
  // toward the banks.
  logic banks_idle;

  assign banks_idle = (&bank_idle) && !(|lane_valid) && !(|code_valid) && !(|upd_valid) && !prof_valid && !(|rd_valid);

  ise_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .mbist_start   (mbist_start_q),
    .mbist_done    (mbist_done_d),
    .mbist_fail    (mbist_fail_d),
    .banks_idle    (banks_idle),
    .port_idle     (port_idle),
    .sweep_done    (sweep_done),
    .busy          (bist_busy),
    .beats_stop    (beats_stop),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata64  (bist_wdata64),
    .bist_wdata128 (bist_wdata128),
    .bist_rdata64  (bist_rdata64),
    .bist_rdata128 (bist_rdata128)
  );

endmodule
