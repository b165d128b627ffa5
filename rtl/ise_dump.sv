// Record readout in record order through the bank pipelines onto the dump port.
module ise_dump (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              accept,
  output logic              busy,

  // BANK READS
  output logic [3:0]        rd_valid,
  input  logic [3:0]        rd_ready,
  output logic [7:0]        rd_addr,
  input  logic [3:0]        rd_result_valid,
  input  logic [3:0][63:0]  rd_avg,
  input  logic [3:0][127:0] rd_hist,

  // DUMP PORT
  output logic              dump_valid,
  input  logic              dump_ready,
  output logic [127:0]      dump_data,
  output logic              dump_last
);

  import ise_pkg::*;

  localparam int DEPTH = 4;
  localparam logic [9:0] FINAL_RECORD = 10'(RECORDS - 1);

  // READ ISSUE
  // Every read reserves its buffer entry before it is presented, because a
  // bank returns the record three cycles after acceptance without a ready.
  // rd_ready comes back from the banks late in the cycle, so it only clears
  // rd_valid and is registered before the index moves on. A read is
  // therefore presented at most every second cycle, which matches the two
  // words a record takes at the port.
  logic       issuing;
  logic [9:0] issue_index;
  logic [2:0] reserved;
  logic       read_taken;
  logic       taken;
  logic       present;
  logic       record_pop;

  assign read_taken = |(rd_valid & rd_ready);
  assign present    = issuing && accept && !taken && !(|rd_valid) && ((reserved - 3'(record_pop)) < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      issue_index <= '0;
      rd_valid    <= '0;
      taken       <= 1'b0;
      reserved    <= '0;
    end else begin
      taken <= read_taken;
      if (start && !busy) begin
        issuing     <= 1'b1;
        issue_index <= '0;
      end else if (taken) begin
        issuing     <= (issue_index != FINAL_RECORD);
        issue_index <= issue_index + 10'd1;
      end
      if (read_taken) begin
        rd_valid <= '0;
      end else if (present) begin
        rd_valid[issue_index[1:0]] <= 1'b1;
      end
      reserved <= reserved + 3'(present) - 3'(record_pop);
    end
  end

  assign rd_addr = issue_index[9:2];

  // RECORD BUFFER
  // Records return in the order of their reads, so the bank of the next
  // result is known ahead and selects the result data instead of the late
  // result valids.
  logic             result_valid;
  logic [3:0]       result_bank;
  logic [191:0]     result_record;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       stored;
  logic [191:0]     record [DEPTH];
  logic [DEPTH-1:0] record_clk;

  assign result_valid = |rd_result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || (start && !busy)) begin
      result_bank <= 4'b0001;
    end else if (result_valid) begin
      result_bank <= {result_bank[2:0], result_bank[3]};
    end
  end

  always_comb begin
    result_record = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (result_bank[bank]) begin
        result_record = result_record | {rd_hist[bank], rd_avg[bank]};
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : u_record
    ise_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && (write_pointer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (record_clk[index])
    );

    logic [191:0] held;

    always_ff @(posedge record_clk[index]) begin
      held <= result_record;
    end

    assign record[index] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(result_valid);
      read_pointer  <= read_pointer + 2'(record_pop);
      stored        <= stored + 3'(result_valid) - 3'(record_pop);
    end
  end

  // WORD FORMAT
  logic         word;
  logic [9:0]   out_index;
  logic [191:0] head_record;
  logic         final_record;
  logic         port_valid;
  logic         port_ready;
  logic [128:0] port_word;
  logic         port_take;

  assign head_record  = record[read_pointer];
  assign final_record = (out_index == FINAL_RECORD);
  assign port_valid   = (stored != '0);
  assign port_take    = port_valid && port_ready;
  assign record_pop   = port_take && word;

  always_comb begin
    if (word) begin
      port_word = {final_record, head_record[191:64]};
    end else begin
      port_word = {1'b0, 8'd0, final_record, 45'd0, out_index, head_record[63:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word      <= 1'b0;
      out_index <= '0;
    end else begin
      if (start && !busy) begin
        out_index <= '0;
      end else if (record_pop) begin
        out_index <= out_index + 10'd1;
      end
      if (port_take) begin
        word <= !word;
      end
    end
  end

  // PORT REGISTER SLICE
  ise_reg_slice #(
    .WIDTH (129)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (port_valid),
    .in_ready  (port_ready),
    .in_data   (port_word),
    .out_valid (dump_valid),
    .out_ready (dump_ready),
    .out_data  ({dump_last, dump_data})
  );

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
    end else if (dump_valid && dump_ready && dump_last) begin
      busy <= 1'b0;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
`include "ise_reset_seen.svh"

  result_single: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(rd_result_valid));
  result_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !result_valid || (rd_result_valid == result_bank));
  buffer_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(result_valid && stored == 3'(DEPTH)));
`endif

endmodule
