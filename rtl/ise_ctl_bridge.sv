// Core side of the register file crossing, with control requests, answers and interrupt toggles.
module ise_ctl_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  // REQUESTS FROM THE REGISTER FILE
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [2:0]  request_cell,
  input  logic [5:0]  request_addr,
  input  logic [31:0] request_wdata,

  // ANSWERS TO THE REGISTER FILE
  output logic        answer_toggle,
  output logic [31:0] answer_data,

  // CONTROL BUS TO THE HUBS
  output logic        ctl_valid,
  output logic        ctl_write,
  output logic [2:0]  ctl_cell,
  output logic [5:0]  ctl_addr,
  output logic [31:0] ctl_wdata,
  input  logic        ctl_rvalid,
  input  logic [31:0] ctl_rdata,

  // INTERRUPTS
  input  logic        ducting_pulse,
  input  logic        merged_pulse,
  output logic [1:0]  irq_toggle
);

  // REQUEST
  // The seen copy follows the toggle in every reset state. A toggle that
  // moves while the configuration domain is in reset is that reset clearing
  // it, and is not a request.
  logic request_seen;
  logic request_event;

  assign request_event = (request_toggle != request_seen) && cfg_rst_n;

  always_ff @(posedge clk) begin
    request_seen <= request_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
    end else begin
      ctl_valid <= request_event;
    end
  end

  always_ff @(posedge clk) begin
    if (request_event) begin
      ctl_write <= request_write;
      ctl_cell <= request_cell;
      ctl_addr <= request_addr;
      ctl_wdata <= request_wdata;
    end
  end

  // ANSWER
  // The answer holds until the next one, which the register file asks for
  // only after it has taken this one at a configuration clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_toggle <= 1'b0;
    end else if (ctl_rvalid) begin
      answer_toggle <= !answer_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_rvalid) begin
      answer_data <= ctl_rdata;
    end
  end

  // INTERRUPT TOGGLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_toggle <= 2'b00;
    end else begin
      irq_toggle <= irq_toggle ^ {merged_pulse, ducting_pulse};
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
`include "ise_reset_seen.svh"

  // A check skips the cycles before the first reset, in which its signals
  // are still unknown.
  a_single_request : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || $isunknown(ctl_valid)) ctl_valid |=> !ctl_valid);
`endif

endmodule
