// Top level of the uplink interference statistics engine with eight cell slices.
module ise_top (
  // CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // RE INPUTS
  input  logic         re0_valid,
  output logic         re0_ready,
  input  logic [191:0] re0_data,
  input  logic [1:0]   re0_carrier,
  input  logic [3:0]   re0_symbol,
  input  logic [8:0]   re0_prb,
  input  logic [3:0]   re0_stream,
  input  logic [1:0]   re0_type,
  input  logic         re0_last,

  input  logic         re1_valid,
  output logic         re1_ready,
  input  logic [191:0] re1_data,
  input  logic [1:0]   re1_carrier,
  input  logic [3:0]   re1_symbol,
  input  logic [8:0]   re1_prb,
  input  logic [3:0]   re1_stream,
  input  logic [1:0]   re1_type,
  input  logic         re1_last,

  input  logic         re2_valid,
  output logic         re2_ready,
  input  logic [191:0] re2_data,
  input  logic [1:0]   re2_carrier,
  input  logic [3:0]   re2_symbol,
  input  logic [8:0]   re2_prb,
  input  logic [3:0]   re2_stream,
  input  logic [1:0]   re2_type,
  input  logic         re2_last,

  input  logic         re3_valid,
  output logic         re3_ready,
  input  logic [191:0] re3_data,
  input  logic [1:0]   re3_carrier,
  input  logic [3:0]   re3_symbol,
  input  logic [8:0]   re3_prb,
  input  logic [3:0]   re3_stream,
  input  logic [1:0]   re3_type,
  input  logic         re3_last,

  input  logic         re4_valid,
  output logic         re4_ready,
  input  logic [191:0] re4_data,
  input  logic [1:0]   re4_carrier,
  input  logic [3:0]   re4_symbol,
  input  logic [8:0]   re4_prb,
  input  logic [3:0]   re4_stream,
  input  logic [1:0]   re4_type,
  input  logic         re4_last,

  input  logic         re5_valid,
  output logic         re5_ready,
  input  logic [191:0] re5_data,
  input  logic [1:0]   re5_carrier,
  input  logic [3:0]   re5_symbol,
  input  logic [8:0]   re5_prb,
  input  logic [3:0]   re5_stream,
  input  logic [1:0]   re5_type,
  input  logic         re5_last,

  input  logic         re6_valid,
  output logic         re6_ready,
  input  logic [191:0] re6_data,
  input  logic [1:0]   re6_carrier,
  input  logic [3:0]   re6_symbol,
  input  logic [8:0]   re6_prb,
  input  logic [3:0]   re6_stream,
  input  logic [1:0]   re6_type,
  input  logic         re6_last,

  input  logic         re7_valid,
  output logic         re7_ready,
  input  logic [191:0] re7_data,
  input  logic [1:0]   re7_carrier,
  input  logic [3:0]   re7_symbol,
  input  logic [8:0]   re7_prb,
  input  logic [3:0]   re7_stream,
  input  logic [1:0]   re7_type,
  input  logic         re7_last,

  // REPORT STREAM
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [127:0] rpt_tdata,
  output logic         rpt_tlast,
  output logic [3:0]   rpt_tuser,

  // AXI4-LITE
  output logic         axil_clk,
  input  logic         axil_aresetn,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic [2:0]   axil_awprot,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  input  logic [2:0]   axil_arprot,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         irq,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // SCAN
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  typedef struct packed {
    logic         last;
    logic [1:0]   kind;
    logic [3:0]   stream;
    logic [8:0]   prb;
    logic [3:0]   symbol;
    logic [1:0]   carrier;
    logic [191:0] data;
  } re_beat_t;

  // CLOCKS
  // test_mode puts TCK on the core tree at its root and on the configuration
  // tree after the divider.
  logic core_clock;
  logic divided_clock;
  logic cfg_clock;
  logic core_reset_n;
  logic cfg_reset_n;
  logic divider_cfg_reset_n;

  ise_clock_mux u_core_clk_mux (
    .a      (core_clk),
    .b      (tck),
    .select (test_mode),
    .y      (core_clock)
  );

  ise_clock_div u_cfg_div (
    .clk         (core_clock),
    .core_rst_n  (core_reset_n),
    .cfg_rst_n   (divider_cfg_reset_n),
    .divided_clk (divided_clock)
  );

  ise_clock_mux u_cfg_clk_mux (
    .a      (divided_clock),
    .b      (tck),
    .select (test_mode),
    .y      (cfg_clock)
  );

  assign axil_clk = cfg_clock;

  // RESETS
  logic [7:0] slice_rst_n;

  ise_reset_sync u_reset (
    .core_clk          (core_clock),
    .cfg_clk           (cfg_clock),
    .core_rst_pin_n    (core_rst_n),
    .axil_rst_pin_n    (axil_aresetn),
    .core_rst_n        (core_reset_n),
    .slice_rst_n       (slice_rst_n),
    .divider_cfg_rst_n (divider_cfg_reset_n),
    .cfg_rst_n         (cfg_reset_n)
  );

  // CELL STATUS
  // A cell is ready once its slice has raised re_ready after the core reset,
  // which it does only when its sweep is done. The RE port of a cell stays
  // closed until then and from the start of its memory BIST until the run
  // is over, so that no beat waits in the register slice at the pin through
  // a sweep or a run. The slice takes what the register slice holds before
  // its run begins.
  logic [7:0]  re_open;
  logic [7:0]  re_ready;
  logic [7:0]  cell_ready;
  logic [7:0]  mbist_start;
  logic [7:0]  mbist_done;
  logic [63:0] mbist_fail;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      cell_ready <= 8'd0;
      re_open <= 8'd0;
    end else begin
      cell_ready <= cell_ready | re_ready;
      re_open <= (cell_ready | re_ready) & ~(mbist_start & ~mbist_done);
    end
  end

  // RE INGRESS
  re_beat_t   re_beat_in [8];
  re_beat_t   re_beat [8];
  logic [7:0] re_slice_ready;
  logic [7:0] re_valid;

  assign re_beat_in[0] = {re0_last, re0_type, re0_stream, re0_prb, re0_symbol, re0_carrier, re0_data};
  assign re0_ready = re_slice_ready[0] && re_open[0];

  ise_reg_slice #(
    .WIDTH ($bits(re_beat_t))
  ) u_re_slice0 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (re0_valid && re_open[0]),
    .in_ready  (re_slice_ready[0]),
    .in_data   (re_beat_in[0]),
    .out_valid (re_valid[0]),
    .out_ready (re_ready[0]),
    .out_data  (re_beat[0])
  );

  assign re_beat_in[1] = {re1_last, re1_type, re1_stream, re1_prb, re1_symbol, re1_carrier, re1_data};
  assign re1_ready = re_slice_ready[1] && re_open[1];

  ise_reg_slice #(
    .WIDTH ($bits(re_beat_t))
  ) u_re_slice1 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (re1_valid && re_open[1]),
    .in_ready  (re_slice_ready[1]),
    .in_data   (re_beat_in[1]),
    .out_valid (re_valid[1]),
    .out_ready (re_ready[1]),
    .out_data  (re_beat[1])
  );

  assign re_beat_in[2] = {re2_last, re2_type, re2_stream, re2_prb, re2_symbol, re2_carrier, re2_data};
  assign re2_ready = re_slice_ready[2] && re_open[2];

  ise_reg_slice #(
    .WIDTH ($bits(re_beat_t))
  ) u_re_slice2 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (re2_valid && re_open[2]),
    .in_ready  (re_slice_ready[2]),
    .in_data   (re_beat_in[2]),
    .out_valid (re_valid[2]),
    .out_ready (re_ready[2]),
    .out_data  (re_beat[2])
  );

  assign re_beat_in[3] = {re3_last, re3_type, re3_stream, re3_prb, re3_symbol, re3_carrier, re3_data};
  assign re3_ready = re_slice_ready[3] && re_open[3];

  ise_reg_slice #(
    .WIDTH ($bits(re_beat_t))
  ) u_re_slice3 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (re3_valid && re_open[3]),
    .in_ready  (re_slice_ready[3]),
    .in_data   (re_beat_in[3]),
    .out_valid (re_valid[3]),
    .out_ready (re_ready[3]),
    .out_data  (re_beat[3])
  );

  assign re_beat_in[4] = {re4_last, re4_type, re4_stream, re4_prb, re4_symbol, re4_carrier, re4_data};
  assign re4_ready = re_slice_ready[4] && re_open[4];

  ise_reg_slice #(
    .WIDTH ($bits(re_beat_t))
  ) u_re_slice4 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (re4_valid && re_open[4]),
    .in_ready  (re_slice_ready[4]),
    .in_data   (re_beat_in[4]),
    .out_valid (re_valid[4]),
    .out_ready (re_ready[4]),
    .out_data  (re_beat[4])
  );

  assign re_beat_in[5] = {re5_last, re5_type, re5_stream, re5_prb, re5_symbol, re5_carrier, re5_data};
  assign re5_ready = re_slice_ready[5] && re_open[5];

  ise_reg_slice #(
    .WIDTH ($bits(re_beat_t))
  ) u_re_slice5 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (re5_valid && re_open[5]),
    .in_ready  (re_slice_ready[5]),
    .in_data   (re_beat_in[5]),
    .out_valid (re_valid[5]),
    .out_ready (re_ready[5]),
    .out_data  (re_beat[5])
  );

  assign re_beat_in[6] = {re6_last, re6_type, re6_stream, re6_prb, re6_symbol, re6_carrier, re6_data};
  assign re6_ready = re_slice_ready[6] && re_open[6];

  ise_reg_slice #(
    .WIDTH ($bits(re_beat_t))
  ) u_re_slice6 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (re6_valid && re_open[6]),
    .in_ready  (re_slice_ready[6]),
    .in_data   (re_beat_in[6]),
    .out_valid (re_valid[6]),
    .out_ready (re_ready[6]),
    .out_data  (re_beat[6])
  );

  assign re_beat_in[7] = {re7_last, re7_type, re7_stream, re7_prb, re7_symbol, re7_carrier, re7_data};
  assign re7_ready = re_slice_ready[7] && re_open[7];

  ise_reg_slice #(
    .WIDTH ($bits(re_beat_t))
  ) u_re_slice7 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .in_valid  (re7_valid && re_open[7]),
    .in_ready  (re_slice_ready[7]),
    .in_data   (re_beat_in[7]),
    .out_valid (re_valid[7]),
    .out_ready (re_ready[7]),
    .out_data  (re_beat[7])
  );

  // SLICES
  logic         slice_ctl_valid [8];
  logic         slice_ctl_rvalid [8];
  logic [31:0]  slice_ctl_rdata [8];
  logic         slice_evt_valid [8];
  logic         slice_evt_ready [8];
  logic [47:0]  slice_evt_data [8];
  logic         slice_dump_valid [8];
  logic         slice_dump_ready [8];
  logic [127:0] slice_dump_data [8];
  logic [7:0]   slice_dump_last;
  logic [63:0]  slice_scan_out;
  logic         hub_ctl_write [4];
  logic [2:0]   hub_ctl_cell [4];
  logic [5:0]   hub_ctl_addr [4];
  logic [31:0]  hub_ctl_wdata [4];

  ise_slice u_slice0 (
    .core_clk    (core_clock),
    .core_rst_n  (slice_rst_n[0]),
    .re_valid    (re_valid[0]),
    .re_ready    (re_ready[0]),
    .re_data     (re_beat[0].data),
    .re_carrier  (re_beat[0].carrier),
    .re_symbol   (re_beat[0].symbol),
    .re_prb      (re_beat[0].prb),
    .re_stream   (re_beat[0].stream),
    .re_type     (re_beat[0].kind),
    .re_last     (re_beat[0].last),
    .ctl_valid   (slice_ctl_valid[0]),
    .ctl_write   (hub_ctl_write[0]),
    .ctl_addr    (hub_ctl_addr[0]),
    .ctl_wdata   (hub_ctl_wdata[0]),
    .ctl_rvalid  (slice_ctl_rvalid[0]),
    .ctl_rdata   (slice_ctl_rdata[0]),
    .evt_valid   (slice_evt_valid[0]),
    .evt_ready   (slice_evt_ready[0]),
    .evt_data    (slice_evt_data[0]),
    .dump_valid  (slice_dump_valid[0]),
    .dump_ready  (slice_dump_ready[0]),
    .dump_data   (slice_dump_data[0]),
    .dump_last   (slice_dump_last[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (slice_scan_out[7:0]),
    .mbist_start (mbist_start[0]),
    .mbist_done  (mbist_done[0]),
    .mbist_fail  (mbist_fail[7:0])
  );

  ise_slice u_slice1 (
    .core_clk    (core_clock),
    .core_rst_n  (slice_rst_n[1]),
    .re_valid    (re_valid[1]),
    .re_ready    (re_ready[1]),
    .re_data     (re_beat[1].data),
    .re_carrier  (re_beat[1].carrier),
    .re_symbol   (re_beat[1].symbol),
    .re_prb      (re_beat[1].prb),
    .re_stream   (re_beat[1].stream),
    .re_type     (re_beat[1].kind),
    .re_last     (re_beat[1].last),
    .ctl_valid   (slice_ctl_valid[1]),
    .ctl_write   (hub_ctl_write[1]),
    .ctl_addr    (hub_ctl_addr[1]),
    .ctl_wdata   (hub_ctl_wdata[1]),
    .ctl_rvalid  (slice_ctl_rvalid[1]),
    .ctl_rdata   (slice_ctl_rdata[1]),
    .evt_valid   (slice_evt_valid[1]),
    .evt_ready   (slice_evt_ready[1]),
    .evt_data    (slice_evt_data[1]),
    .dump_valid  (slice_dump_valid[1]),
    .dump_ready  (slice_dump_ready[1]),
    .dump_data   (slice_dump_data[1]),
    .dump_last   (slice_dump_last[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (slice_scan_out[15:8]),
    .mbist_start (mbist_start[1]),
    .mbist_done  (mbist_done[1]),
    .mbist_fail  (mbist_fail[15:8])
  );

  ise_slice u_slice2 (
    .core_clk    (core_clock),
    .core_rst_n  (slice_rst_n[2]),
    .re_valid    (re_valid[2]),
    .re_ready    (re_ready[2]),
    .re_data     (re_beat[2].data),
    .re_carrier  (re_beat[2].carrier),
    .re_symbol   (re_beat[2].symbol),
    .re_prb      (re_beat[2].prb),
    .re_stream   (re_beat[2].stream),
    .re_type     (re_beat[2].kind),
    .re_last     (re_beat[2].last),
    .ctl_valid   (slice_ctl_valid[2]),
    .ctl_write   (hub_ctl_write[2]),
    .ctl_addr    (hub_ctl_addr[2]),
    .ctl_wdata   (hub_ctl_wdata[2]),
    .ctl_rvalid  (slice_ctl_rvalid[2]),
    .ctl_rdata   (slice_ctl_rdata[2]),
    .evt_valid   (slice_evt_valid[2]),
    .evt_ready   (slice_evt_ready[2]),
    .evt_data    (slice_evt_data[2]),
    .dump_valid  (slice_dump_valid[2]),
    .dump_ready  (slice_dump_ready[2]),
    .dump_data   (slice_dump_data[2]),
    .dump_last   (slice_dump_last[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (slice_scan_out[23:16]),
    .mbist_start (mbist_start[2]),
    .mbist_done  (mbist_done[2]),
    .mbist_fail  (mbist_fail[23:16])
  );

  ise_slice u_slice3 (
    .core_clk    (core_clock),
    .core_rst_n  (slice_rst_n[3]),
    .re_valid    (re_valid[3]),
    .re_ready    (re_ready[3]),
    .re_data     (re_beat[3].data),
    .re_carrier  (re_beat[3].carrier),
    .re_symbol   (re_beat[3].symbol),
    .re_prb      (re_beat[3].prb),
    .re_stream   (re_beat[3].stream),
    .re_type     (re_beat[3].kind),
    .re_last     (re_beat[3].last),
    .ctl_valid   (slice_ctl_valid[3]),
    .ctl_write   (hub_ctl_write[3]),
    .ctl_addr    (hub_ctl_addr[3]),
    .ctl_wdata   (hub_ctl_wdata[3]),
    .ctl_rvalid  (slice_ctl_rvalid[3]),
    .ctl_rdata   (slice_ctl_rdata[3]),
    .evt_valid   (slice_evt_valid[3]),
    .evt_ready   (slice_evt_ready[3]),
    .evt_data    (slice_evt_data[3]),
    .dump_valid  (slice_dump_valid[3]),
    .dump_ready  (slice_dump_ready[3]),
    .dump_data   (slice_dump_data[3]),
    .dump_last   (slice_dump_last[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (slice_scan_out[31:24]),
    .mbist_start (mbist_start[3]),
    .mbist_done  (mbist_done[3]),
    .mbist_fail  (mbist_fail[31:24])
  );

  ise_slice u_slice4 (
    .core_clk    (core_clock),
    .core_rst_n  (slice_rst_n[4]),
    .re_valid    (re_valid[4]),
    .re_ready    (re_ready[4]),
    .re_data     (re_beat[4].data),
    .re_carrier  (re_beat[4].carrier),
    .re_symbol   (re_beat[4].symbol),
    .re_prb      (re_beat[4].prb),
    .re_stream   (re_beat[4].stream),
    .re_type     (re_beat[4].kind),
    .re_last     (re_beat[4].last),
    .ctl_valid   (slice_ctl_valid[4]),
    .ctl_write   (hub_ctl_write[0]),
    .ctl_addr    (hub_ctl_addr[0]),
    .ctl_wdata   (hub_ctl_wdata[0]),
    .ctl_rvalid  (slice_ctl_rvalid[4]),
    .ctl_rdata   (slice_ctl_rdata[4]),
    .evt_valid   (slice_evt_valid[4]),
    .evt_ready   (slice_evt_ready[4]),
    .evt_data    (slice_evt_data[4]),
    .dump_valid  (slice_dump_valid[4]),
    .dump_ready  (slice_dump_ready[4]),
    .dump_data   (slice_dump_data[4]),
    .dump_last   (slice_dump_last[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (slice_scan_out[39:32]),
    .mbist_start (mbist_start[4]),
    .mbist_done  (mbist_done[4]),
    .mbist_fail  (mbist_fail[39:32])
  );

  ise_slice u_slice5 (
    .core_clk    (core_clock),
    .core_rst_n  (slice_rst_n[5]),
    .re_valid    (re_valid[5]),
    .re_ready    (re_ready[5]),
    .re_data     (re_beat[5].data),
    .re_carrier  (re_beat[5].carrier),
    .re_symbol   (re_beat[5].symbol),
    .re_prb      (re_beat[5].prb),
    .re_stream   (re_beat[5].stream),
    .re_type     (re_beat[5].kind),
    .re_last     (re_beat[5].last),
    .ctl_valid   (slice_ctl_valid[5]),
    .ctl_write   (hub_ctl_write[1]),
    .ctl_addr    (hub_ctl_addr[1]),
    .ctl_wdata   (hub_ctl_wdata[1]),
    .ctl_rvalid  (slice_ctl_rvalid[5]),
    .ctl_rdata   (slice_ctl_rdata[5]),
    .evt_valid   (slice_evt_valid[5]),
    .evt_ready   (slice_evt_ready[5]),
    .evt_data    (slice_evt_data[5]),
    .dump_valid  (slice_dump_valid[5]),
    .dump_ready  (slice_dump_ready[5]),
    .dump_data   (slice_dump_data[5]),
    .dump_last   (slice_dump_last[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (slice_scan_out[47:40]),
    .mbist_start (mbist_start[5]),
    .mbist_done  (mbist_done[5]),
    .mbist_fail  (mbist_fail[47:40])
  );

  ise_slice u_slice6 (
    .core_clk    (core_clock),
    .core_rst_n  (slice_rst_n[6]),
    .re_valid    (re_valid[6]),
    .re_ready    (re_ready[6]),
    .re_data     (re_beat[6].data),
    .re_carrier  (re_beat[6].carrier),
    .re_symbol   (re_beat[6].symbol),
    .re_prb      (re_beat[6].prb),
    .re_stream   (re_beat[6].stream),
    .re_type     (re_beat[6].kind),
    .re_last     (re_beat[6].last),
    .ctl_valid   (slice_ctl_valid[6]),
    .ctl_write   (hub_ctl_write[2]),
    .ctl_addr    (hub_ctl_addr[2]),
    .ctl_wdata   (hub_ctl_wdata[2]),
    .ctl_rvalid  (slice_ctl_rvalid[6]),
    .ctl_rdata   (slice_ctl_rdata[6]),
    .evt_valid   (slice_evt_valid[6]),
    .evt_ready   (slice_evt_ready[6]),
    .evt_data    (slice_evt_data[6]),
    .dump_valid  (slice_dump_valid[6]),
    .dump_ready  (slice_dump_ready[6]),
    .dump_data   (slice_dump_data[6]),
    .dump_last   (slice_dump_last[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (slice_scan_out[55:48]),
    .mbist_start (mbist_start[6]),
    .mbist_done  (mbist_done[6]),
    .mbist_fail  (mbist_fail[55:48])
  );

  ise_slice u_slice7 (
    .core_clk    (core_clock),
    .core_rst_n  (slice_rst_n[7]),
    .re_valid    (re_valid[7]),
    .re_ready    (re_ready[7]),
    .re_data     (re_beat[7].data),
    .re_carrier  (re_beat[7].carrier),
    .re_symbol   (re_beat[7].symbol),
    .re_prb      (re_beat[7].prb),
    .re_stream   (re_beat[7].stream),
    .re_type     (re_beat[7].kind),
    .re_last     (re_beat[7].last),
    .ctl_valid   (slice_ctl_valid[7]),
    .ctl_write   (hub_ctl_write[3]),
    .ctl_addr    (hub_ctl_addr[3]),
    .ctl_wdata   (hub_ctl_wdata[3]),
    .ctl_rvalid  (slice_ctl_rvalid[7]),
    .ctl_rdata   (slice_ctl_rdata[7]),
    .evt_valid   (slice_evt_valid[7]),
    .evt_ready   (slice_evt_ready[7]),
    .evt_data    (slice_evt_data[7]),
    .dump_valid  (slice_dump_valid[7]),
    .dump_ready  (slice_dump_ready[7]),
    .dump_data   (slice_dump_data[7]),
    .dump_last   (slice_dump_last[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (slice_scan_out[63:56]),
    .mbist_start (mbist_start[7]),
    .mbist_done  (mbist_done[7]),
    .mbist_fail  (mbist_fail[63:56])
  );

  // COLUMN HUBS
  // Dump and event words run east from hub 0 to hub 3, control requests
  // run west and their answers east.
  logic         dump_bus_valid [4];
  logic         dump_bus_ready [4];
  logic [127:0] dump_bus_data [4];
  logic         dump_bus_end [4];
  logic         evt_bus_valid [4];
  logic         evt_bus_ready [4];
  logic [47:0]  evt_bus_data [4];
  logic [2:0]   evt_bus_cell [4];
  logic         ctl_bus_valid [4];
  logic         answer_bus_valid [4];
  logic [31:0]  answer_bus_data [4];
  logic         hub0_west_dump_ready;
  logic         hub0_west_evt_ready;
  logic         bridge_ctl_valid;
  logic         bridge_ctl_write;
  logic [2:0]   bridge_ctl_cell;
  logic [5:0]   bridge_ctl_addr;
  logic [31:0]  bridge_ctl_wdata;

  ise_hub #(
    .COLUMN (0)
  ) u_hub0 (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .west_dump_valid  (1'b0),
    .west_dump_ready  (hub0_west_dump_ready),
    .west_dump_data   (128'd0),
    .west_dump_end    (1'b0),
    .west_evt_valid   (1'b0),
    .west_evt_ready   (hub0_west_evt_ready),
    .west_evt_data    (48'd0),
    .west_evt_cell    (3'd0),
    .south_dump_valid (slice_dump_valid[0]),
    .south_dump_ready (slice_dump_ready[0]),
    .south_dump_data  (slice_dump_data[0]),
    .north_dump_valid (slice_dump_valid[4]),
    .north_dump_ready (slice_dump_ready[4]),
    .north_dump_data  (slice_dump_data[4]),
    .south_evt_valid  (slice_evt_valid[0]),
    .south_evt_ready  (slice_evt_ready[0]),
    .south_evt_data   (slice_evt_data[0]),
    .north_evt_valid  (slice_evt_valid[4]),
    .north_evt_ready  (slice_evt_ready[4]),
    .north_evt_data   (slice_evt_data[4]),
    .east_dump_valid  (dump_bus_valid[0]),
    .east_dump_ready  (dump_bus_ready[0]),
    .east_dump_data   (dump_bus_data[0]),
    .east_dump_end    (dump_bus_end[0]),
    .east_evt_valid   (evt_bus_valid[0]),
    .east_evt_ready   (evt_bus_ready[0]),
    .east_evt_data    (evt_bus_data[0]),
    .east_evt_cell    (evt_bus_cell[0]),
    .east_ctl_valid   (ctl_bus_valid[1]),
    .east_ctl_write   (hub_ctl_write[1]),
    .east_ctl_cell    (hub_ctl_cell[1]),
    .east_ctl_addr    (hub_ctl_addr[1]),
    .east_ctl_wdata   (hub_ctl_wdata[1]),
    .west_ctl_valid   (ctl_bus_valid[0]),
    .south_ctl_valid  (slice_ctl_valid[0]),
    .north_ctl_valid  (slice_ctl_valid[4]),
    .ctl_write        (hub_ctl_write[0]),
    .ctl_cell         (hub_ctl_cell[0]),
    .ctl_addr         (hub_ctl_addr[0]),
    .ctl_wdata        (hub_ctl_wdata[0]),
    .west_ctl_rvalid  (1'b0),
    .west_ctl_rdata   (32'd0),
    .south_ctl_rvalid (slice_ctl_rvalid[0]),
    .south_ctl_rdata  (slice_ctl_rdata[0]),
    .north_ctl_rvalid (slice_ctl_rvalid[4]),
    .north_ctl_rdata  (slice_ctl_rdata[4]),
    .east_ctl_rvalid  (answer_bus_valid[0]),
    .east_ctl_rdata   (answer_bus_data[0])
  );

  ise_hub #(
    .COLUMN (1)
  ) u_hub1 (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .west_dump_valid  (dump_bus_valid[0]),
    .west_dump_ready  (dump_bus_ready[0]),
    .west_dump_data   (dump_bus_data[0]),
    .west_dump_end    (dump_bus_end[0]),
    .west_evt_valid   (evt_bus_valid[0]),
    .west_evt_ready   (evt_bus_ready[0]),
    .west_evt_data    (evt_bus_data[0]),
    .west_evt_cell    (evt_bus_cell[0]),
    .south_dump_valid (slice_dump_valid[1]),
    .south_dump_ready (slice_dump_ready[1]),
    .south_dump_data  (slice_dump_data[1]),
    .north_dump_valid (slice_dump_valid[5]),
    .north_dump_ready (slice_dump_ready[5]),
    .north_dump_data  (slice_dump_data[5]),
    .south_evt_valid  (slice_evt_valid[1]),
    .south_evt_ready  (slice_evt_ready[1]),
    .south_evt_data   (slice_evt_data[1]),
    .north_evt_valid  (slice_evt_valid[5]),
    .north_evt_ready  (slice_evt_ready[5]),
    .north_evt_data   (slice_evt_data[5]),
    .east_dump_valid  (dump_bus_valid[1]),
    .east_dump_ready  (dump_bus_ready[1]),
    .east_dump_data   (dump_bus_data[1]),
    .east_dump_end    (dump_bus_end[1]),
    .east_evt_valid   (evt_bus_valid[1]),
    .east_evt_ready   (evt_bus_ready[1]),
    .east_evt_data    (evt_bus_data[1]),
    .east_evt_cell    (evt_bus_cell[1]),
    .east_ctl_valid   (ctl_bus_valid[2]),
    .east_ctl_write   (hub_ctl_write[2]),
    .east_ctl_cell    (hub_ctl_cell[2]),
    .east_ctl_addr    (hub_ctl_addr[2]),
    .east_ctl_wdata   (hub_ctl_wdata[2]),
    .west_ctl_valid   (ctl_bus_valid[1]),
    .south_ctl_valid  (slice_ctl_valid[1]),
    .north_ctl_valid  (slice_ctl_valid[5]),
    .ctl_write        (hub_ctl_write[1]),
    .ctl_cell         (hub_ctl_cell[1]),
    .ctl_addr         (hub_ctl_addr[1]),
    .ctl_wdata        (hub_ctl_wdata[1]),
    .west_ctl_rvalid  (answer_bus_valid[0]),
    .west_ctl_rdata   (answer_bus_data[0]),
    .south_ctl_rvalid (slice_ctl_rvalid[1]),
    .south_ctl_rdata  (slice_ctl_rdata[1]),
    .north_ctl_rvalid (slice_ctl_rvalid[5]),
    .north_ctl_rdata  (slice_ctl_rdata[5]),
    .east_ctl_rvalid  (answer_bus_valid[1]),
    .east_ctl_rdata   (answer_bus_data[1])
  );

  ise_hub #(
    .COLUMN (2)
  ) u_hub2 (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .west_dump_valid  (dump_bus_valid[1]),
    .west_dump_ready  (dump_bus_ready[1]),
    .west_dump_data   (dump_bus_data[1]),
    .west_dump_end    (dump_bus_end[1]),
    .west_evt_valid   (evt_bus_valid[1]),
    .west_evt_ready   (evt_bus_ready[1]),
    .west_evt_data    (evt_bus_data[1]),
    .west_evt_cell    (evt_bus_cell[1]),
    .south_dump_valid (slice_dump_valid[2]),
    .south_dump_ready (slice_dump_ready[2]),
    .south_dump_data  (slice_dump_data[2]),
    .north_dump_valid (slice_dump_valid[6]),
    .north_dump_ready (slice_dump_ready[6]),
    .north_dump_data  (slice_dump_data[6]),
    .south_evt_valid  (slice_evt_valid[2]),
    .south_evt_ready  (slice_evt_ready[2]),
    .south_evt_data   (slice_evt_data[2]),
    .north_evt_valid  (slice_evt_valid[6]),
    .north_evt_ready  (slice_evt_ready[6]),
    .north_evt_data   (slice_evt_data[6]),
    .east_dump_valid  (dump_bus_valid[2]),
    .east_dump_ready  (dump_bus_ready[2]),
    .east_dump_data   (dump_bus_data[2]),
    .east_dump_end    (dump_bus_end[2]),
    .east_evt_valid   (evt_bus_valid[2]),
    .east_evt_ready   (evt_bus_ready[2]),
    .east_evt_data    (evt_bus_data[2]),
    .east_evt_cell    (evt_bus_cell[2]),
    .east_ctl_valid   (ctl_bus_valid[3]),
    .east_ctl_write   (hub_ctl_write[3]),
    .east_ctl_cell    (hub_ctl_cell[3]),
    .east_ctl_addr    (hub_ctl_addr[3]),
    .east_ctl_wdata   (hub_ctl_wdata[3]),
    .west_ctl_valid   (ctl_bus_valid[2]),
    .south_ctl_valid  (slice_ctl_valid[2]),
    .north_ctl_valid  (slice_ctl_valid[6]),
    .ctl_write        (hub_ctl_write[2]),
    .ctl_cell         (hub_ctl_cell[2]),
    .ctl_addr         (hub_ctl_addr[2]),
    .ctl_wdata        (hub_ctl_wdata[2]),
    .west_ctl_rvalid  (answer_bus_valid[1]),
    .west_ctl_rdata   (answer_bus_data[1]),
    .south_ctl_rvalid (slice_ctl_rvalid[2]),
    .south_ctl_rdata  (slice_ctl_rdata[2]),
    .north_ctl_rvalid (slice_ctl_rvalid[6]),
    .north_ctl_rdata  (slice_ctl_rdata[6]),
    .east_ctl_rvalid  (answer_bus_valid[2]),
    .east_ctl_rdata   (answer_bus_data[2])
  );

  ise_hub #(
    .COLUMN (3)
  ) u_hub3 (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .west_dump_valid  (dump_bus_valid[2]),
    .west_dump_ready  (dump_bus_ready[2]),
    .west_dump_data   (dump_bus_data[2]),
    .west_dump_end    (dump_bus_end[2]),
    .west_evt_valid   (evt_bus_valid[2]),
    .west_evt_ready   (evt_bus_ready[2]),
    .west_evt_data    (evt_bus_data[2]),
    .west_evt_cell    (evt_bus_cell[2]),
    .south_dump_valid (slice_dump_valid[3]),
    .south_dump_ready (slice_dump_ready[3]),
    .south_dump_data  (slice_dump_data[3]),
    .north_dump_valid (slice_dump_valid[7]),
    .north_dump_ready (slice_dump_ready[7]),
    .north_dump_data  (slice_dump_data[7]),
    .south_evt_valid  (slice_evt_valid[3]),
    .south_evt_ready  (slice_evt_ready[3]),
    .south_evt_data   (slice_evt_data[3]),
    .north_evt_valid  (slice_evt_valid[7]),
    .north_evt_ready  (slice_evt_ready[7]),
    .north_evt_data   (slice_evt_data[7]),
    .east_dump_valid  (dump_bus_valid[3]),
    .east_dump_ready  (dump_bus_ready[3]),
    .east_dump_data   (dump_bus_data[3]),
    .east_dump_end    (dump_bus_end[3]),
    .east_evt_valid   (evt_bus_valid[3]),
    .east_evt_ready   (evt_bus_ready[3]),
    .east_evt_data    (evt_bus_data[3]),
    .east_evt_cell    (evt_bus_cell[3]),
    .east_ctl_valid   (bridge_ctl_valid),
    .east_ctl_write   (bridge_ctl_write),
    .east_ctl_cell    (bridge_ctl_cell),
    .east_ctl_addr    (bridge_ctl_addr),
    .east_ctl_wdata   (bridge_ctl_wdata),
    .west_ctl_valid   (ctl_bus_valid[3]),
    .south_ctl_valid  (slice_ctl_valid[3]),
    .north_ctl_valid  (slice_ctl_valid[7]),
    .ctl_write        (hub_ctl_write[3]),
    .ctl_cell         (hub_ctl_cell[3]),
    .ctl_addr         (hub_ctl_addr[3]),
    .ctl_wdata        (hub_ctl_wdata[3]),
    .west_ctl_rvalid  (answer_bus_valid[2]),
    .west_ctl_rdata   (answer_bus_data[2]),
    .south_ctl_rvalid (slice_ctl_rvalid[3]),
    .south_ctl_rdata  (slice_ctl_rdata[3]),
    .north_ctl_rvalid (slice_ctl_rvalid[7]),
    .north_ctl_rdata  (slice_ctl_rdata[7]),
    .east_ctl_rvalid  (answer_bus_valid[3]),
    .east_ctl_rdata   (answer_bus_data[3])
  );

  // COLLECTOR AND REPORT
  logic        report_enable;
  logic        duct_enable;
  logic        merge_enable;
  logic [15:0] duct_slope;
  logic [3:0]  duct_min_cells;
  logic [7:0]  age_limit;
  logic [15:0] age_period;
  logic        word_valid;
  logic        word_ready;
  logic [2:0]  word_kind;
  logic [50:0] word_data;
  logic        ducting_pulse;
  logic        merged_pulse;
  logic [6:0]  merge_count;

  ise_collector u_collector (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .duct_enable    (duct_enable),
    .merge_enable   (merge_enable),
    .duct_slope     (duct_slope),
    .duct_min_cells (duct_min_cells),
    .age_limit      (age_limit),
    .age_period     (age_period),
    .evt_valid      (evt_bus_valid[3]),
    .evt_ready      (evt_bus_ready[3]),
    .evt_data       (evt_bus_data[3]),
    .evt_cell       (evt_bus_cell[3]),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_kind      (word_kind),
    .word_data      (word_data),
    .ducting_pulse  (ducting_pulse),
    .merged_pulse   (merged_pulse),
    .merge_count    (merge_count)
  );

  ise_report u_report (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .report_enable (report_enable),
    .dump_valid    (dump_bus_valid[3]),
    .dump_ready    (dump_bus_ready[3]),
    .dump_data     (dump_bus_data[3]),
    .dump_end      (dump_bus_end[3]),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_kind     (word_kind),
    .word_data     (word_data),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (rpt_tready),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .rpt_tuser     (rpt_tuser)
  );

  // REGISTER FILE AND BRIDGE
  logic        request_toggle;
  logic        request_write;
  logic [2:0]  request_cell;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic        answer_toggle;
  logic [31:0] answer_data;
  logic [1:0]  irq_toggle;

  ise_axil_regs u_regs (
    .clk            (cfg_clock),
    .rst_n          (cfg_reset_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_awprot    (axil_awprot),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_arprot    (axil_arprot),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .irq            (irq),
    .report_enable  (report_enable),
    .duct_enable    (duct_enable),
    .merge_enable   (merge_enable),
    .duct_slope     (duct_slope),
    .duct_min_cells (duct_min_cells),
    .age_limit      (age_limit),
    .age_period     (age_period),
    .core_rst_n     (core_reset_n),
    .cell_ready     (cell_ready),
    .merge_count    (merge_count),
    .irq_toggle     (irq_toggle),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_cell   (request_cell),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .answer_toggle  (answer_toggle),
    .answer_data    (answer_data)
  );

  ise_ctl_bridge u_bridge (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .cfg_rst_n      (cfg_reset_n),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_cell   (request_cell),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .answer_toggle  (answer_toggle),
    .answer_data    (answer_data),
    .ctl_valid      (bridge_ctl_valid),
    .ctl_write      (bridge_ctl_write),
    .ctl_cell       (bridge_ctl_cell),
    .ctl_addr       (bridge_ctl_addr),
    .ctl_wdata      (bridge_ctl_wdata),
    .ctl_rvalid     (answer_bus_valid[3]),
    .ctl_rdata      (answer_bus_data[3]),
    .ducting_pulse  (ducting_pulse),
    .merged_pulse   (merged_pulse),
    .irq_toggle     (irq_toggle)
  );

  // TAP
  ise_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // SCAN
  // The chains are stitched in layout, so the RTL drives the outputs low and
  // leaves the slices' scan outputs open.
  assign scan_out = 8'd0;

  // UNUSED OUTPUTS
  // The final-record flag sits in word 0 of each record, so dump_last is not
  // needed at the top. Hub 0 has nothing to its west.
  logic unused_outputs;

  assign unused_outputs = ^{slice_dump_last, slice_scan_out, hub0_west_dump_ready, hub0_west_evt_ready,
                            ctl_bus_valid[0], hub_ctl_cell[0]};

endmodule
