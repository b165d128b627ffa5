// Single-port fakeram macros that record the March C- operations on every word.
module fakeram_march_model #(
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

  localparam int MARCH_STEPS = 10;

  logic [BITS-1:0] memory [WORDS];
  string           path;

  function automatic string plain_path(string text);
    string result = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] != "\\" && text[index] != " ") begin
        result = {result, text.substr(index, index)};
      end
    end
    return result;
  endfunction

  // FAULT
  // +stuck_macro=PATH +stuck_word=W +stuck_bit=N +stuck_value=V holds one
  // bit of one word of the macro whose plain instance path ends in PATH.
  logic            faulty;
  int              stuck_word;
  logic [BITS-1:0] stuck_mask;
  logic [BITS-1:0] stuck_value;
  string           target;
  int              bit_index;
  int              value;

  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // The block declares nothing, so that %m names the model itself.
  initial begin
    path = plain_path($sformatf("%m"));
    faulty = 1'b0;
    stuck_word = -1;
    stuck_mask = '0;
    stuck_value = '0;
    if ($value$plusargs("stuck_macro=%s", target) && ends_with(path, {target, ".memory_model"})) begin
      if (!$value$plusargs("stuck_word=%d", stuck_word) || !$value$plusargs("stuck_bit=%d", bit_index)
          || !$value$plusargs("stuck_value=%d", value) || stuck_word < 0 || stuck_word >= WORDS
          || bit_index < 0 || bit_index >= BITS) begin
        $display("BIST ERROR: %s takes +stuck_word, +stuck_bit and +stuck_value within its size", path);
      end else begin
        faulty = 1'b1;
        stuck_mask[bit_index] = 1'b1;
        stuck_value[bit_index] = value[0];
        $display("MACRO FAULT %s word %0d bit %0d stuck at %0d", path, stuck_word, bit_index, value[0]);
      end
    end
  end

  function automatic logic [BITS-1:0] held(int word, logic [BITS-1:0] data);
    return (faulty && word == stuck_word) ? (data & ~stuck_mask) | (stuck_value & stuck_mask) : data;
  endfunction

  // MARCH RECORD
  // While the bench holds the window open, every word must see each run as
  // w0, r, w1, r, w0, r, w1, r, w0, r, with whole-word backgrounds. The
  // first run is timed in edges of the macro clock.
  int      steps [WORDS];
  bit      wrong [WORDS];
  int      unknown = 0;
  longint  operations = 0;
  longint  edges = 0;
  longint  first_access = -1;
  longint  last_access = -1;

  initial begin
    for (int word = 0; word < WORDS; word++) begin
      steps[word] = 0;
      wrong[word] = 1'b0;
    end
  end

  always @(posedge clk) begin
    edges++;
    if (netlist_bist_window::open && ce_in === 1'b1 && !$isunknown(addr_in)) begin
      automatic int step = steps[addr_in] % MARCH_STEPS;
      automatic bit expect_write = (step % 2) == 0;
      automatic logic expect_value = (step / 2) % 2;
      if ((we_in === 1'b1) != expect_write || (expect_write && wd_in !== {BITS{expect_value}})) begin
        wrong[addr_in] = 1'b1;
      end
      steps[addr_in]++;
      operations++;
      if (operations == 1) begin
        first_access = edges;
      end
      if (operations == WORDS * MARCH_STEPS) begin
        last_access = edges;
      end
    end else if (netlist_bist_window::open && ce_in !== 1'b0) begin
      unknown++;
    end
  end

  final begin
    int fewest;
    int most;
    int faults;
    fewest = steps[0];
    most = steps[0];
    faults = 0;
    for (int word = 0; word < WORDS; word++) begin
      fewest = steps[word] < fewest ? steps[word] : fewest;
      most = steps[word] > most ? steps[word] : most;
      faults += wrong[word];
    end
    $display("MACRO MARCH %s words %0d fewest %0d most %0d wrong %0d unknown %0d first %0d last %0d",
             path, WORDS, fewest, most, faults, unknown, first_access, last_access);
  end

  // ACCESS
  // Writes replace the word. The read port is undefined in cycles that do
  // not read, and an unknown enable or address spoils what it may write.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (we_in === 1'b0) begin
      rd_out <= (ce_in === 1'b1 && !$isunknown(addr_in)) ? held(addr_in, memory[addr_in]) : 'x;
    end else begin
      if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
        memory[addr_in] <= held(addr_in, wd_in);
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

  fakeram_march_model #(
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

  fakeram_march_model #(
    .WORDS (256),
    .BITS  (128)
  ) memory_model (.*);

endmodule
