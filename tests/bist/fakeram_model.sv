// Behaviour of the kit's single-port fakeram macros, from their Liberty pin list.
module fakeram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] stuck_mask;
  logic [BITS-1:0] stuck_value;

  // FAULT INJECTION
  // +stuck_macro=PATH holds bit +stuck_bit=N of the macro whose instance
  // path contains PATH at +stuck_value=V (default 1). Backslashes and spaces
  // of escaped netlist names are dropped before the paths are compared.
  function automatic string plain_path(string path);
    string result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        result = {result, path.substr(index, index)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string target;
    int bit_index;
    int value;
    stuck_mask = '0;
    stuck_value = '0;
    if ($value$plusargs("stuck_macro=%s", target)) begin
      if (!$value$plusargs("stuck_bit=%d", bit_index)) bit_index = 0;
      if (!$value$plusargs("stuck_value=%d", value)) value = 1;
      if (contains(plain_path($sformatf("%m")), target)) begin
        stuck_mask[bit_index] = 1'b1;
        stuck_value[bit_index] = value[0];
        $display("MACRO FAULT %s bit %0d stuck at %0d", target, bit_index, value[0]);
      end
    end
  end

  // ACCESS
  // Writes replace the word. The read port is undefined in cycles that do
  // not read, and an unknown enable or address spoils what it may write.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (we_in === 1'b0) begin
      rd_out <= (ce_in === 1'b1 && !$isunknown(addr_in)) ? memory[addr_in] : 'x;
    end else begin
      if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
        memory[addr_in] <= (wd_in & ~stuck_mask) | (stuck_value & stuck_mask);
      end else if (!$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end else begin
        for (int word = 0; word < WORDS; word++) begin
          memory[word] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  fakeram_model #(
    .WORDS (256),
    .BITS  (64)
  ) memory_model (.*);

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  fakeram_model #(
    .WORDS (256),
    .BITS  (128)
  ) memory_model (.*);

endmodule
