// Report formatter and arbiter onto the AXI4-Stream report port.
module ise_report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         report_enable,

  // DUMP BUS FROM THE HUBS
  input  logic         dump_valid,
  output logic         dump_ready,
  input  logic [127:0] dump_data,
  input  logic         dump_end,

  // COLLECTOR WORDS
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [2:0]   word_kind,
  input  logic [50:0]  word_data,

  // REPORT PORT
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [127:0] rpt_tdata,
  output logic         rpt_tlast,
  output logic [3:0]   rpt_tuser
);

  // ARBITER
  // The dump stream and the collector are served in turn, a packet at a
  // time. A record that has started is finished even when the report is
  // disabled, so that the port never stops inside a packet for that reason.
  logic         in_record;
  logic         collector_turn;
  logic         open;
  logic         take_dump;
  logic         take_word;
  logic         in_valid;
  logic         in_ready;
  logic [132:0] in_word;

  assign open = report_enable || in_record;

  always_comb begin
    take_dump = 1'b0;
    take_word = 1'b0;
    if (in_record) begin
      take_dump = 1'b1;
    end else if (open) begin
      if (collector_turn) begin
        take_word = word_valid;
        take_dump = !word_valid;
      end else begin
        take_dump = dump_valid;
        take_word = !dump_valid;
      end
    end
  end

  assign in_valid = (take_dump && dump_valid) || (take_word && word_valid);
  assign dump_ready = take_dump && in_ready;
  assign word_ready = take_word && in_ready;

  // FORMAT
  // Record words carry word kind 0 or 1 and end the packet on word 1.
  // Collector words are packets of one word.
  always_comb begin
    if (take_dump) begin
      in_word = {dump_end, 3'b000, dump_end, dump_data};
    end else begin
      in_word = {1'b1, 1'b0, word_kind, 77'd0, word_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      collector_turn <= 1'b0;
    end else begin
      if (dump_valid && dump_ready) begin
        in_record <= !dump_end;
        if (dump_end) begin
          collector_turn <= 1'b1;
        end
      end
      if (word_valid && word_ready) begin
        collector_turn <= 1'b0;
      end
    end
  end

  // PORT REGISTER SLICE
  ise_reg_slice #(
    .WIDTH (133)
  ) u_port_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_word),
    .out_valid (rpt_tvalid),
    .out_ready (rpt_tready),
    .out_data  ({rpt_tlast, rpt_tuser, rpt_tdata})
  );

endmodule
