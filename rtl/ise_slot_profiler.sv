// Per-carrier symbol means and least-squares power slope over each slot.
module ise_slot_profiler (
  input  logic        clk,
  input  logic        rst_n,

  // TYPE 0 UPDATES FROM THE POOL
  input  logic        prof_valid,
  output logic        prof_ready,
  input  logic [1:0]  prof_carrier,
  input  logic [3:0]  prof_symbol,
  input  logic [9:0]  prof_code,

  input  logic        flush,

  // SLOPE EVENTS
  output logic        slope_valid,
  input  logic        slope_ready,
  output logic [1:0]  slope_carrier,
  output logic [3:0]  slope_count,
  output logic [15:0] slope_value,
  output logic [9:0]  slope_mean
);

  localparam int CARRIERS = 3;
  localparam int QUEUE_DEPTH = 4;

  // INPUT QUEUE
  // The head sits in entry 0, so that the decisions below start from flops.
  // An update is decided in one cycle, then applied to its carrier and
  // removed from the queue in the next, which keeps the decision off the
  // write and shift paths. An update therefore takes two cycles.
  logic [15:0]            queue [QUEUE_DEPTH];
  logic [2:0]             queue_count;
  logic                   queue_push;
  logic                   queue_pop;
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [1:0]             head_carrier;
  logic [3:0]             head_symbol;
  logic [9:0]             head_code;

  assign prof_ready  = (queue_count != 3'(QUEUE_DEPTH));
  assign queue_push  = prof_valid && prof_ready;
  assign {head_carrier, head_symbol, head_code} = queue[0];

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      queue_write[index] = queue_push && (queue_pop ? (queue_count == 3'(index + 1)) : (queue_count == 3'(index)));
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_write[index]) begin
        queue[index] <= {prof_carrier, prof_symbol, prof_code};
      end else if (queue_pop && (index < QUEUE_DEPTH - 1)) begin
        queue[index] <= queue[(index + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // CARRIER STATE
  logic        open_valid  [CARRIERS];
  logic [3:0]  open_symbol [CARRIERS];
  logic [21:0] open_sum    [CARRIERS];
  logic [11:0] open_count  [CARRIERS];
  logic [4:0]  slot_n      [CARRIERS];
  logic [6:0]  slot_sx     [CARRIERS];
  logic [10:0] slot_sxx    [CARRIERS];
  logic [13:0] slot_sy     [CARRIERS];
  logic [16:0] slot_sxy    [CARRIERS];

  // ENGINE STATE
  typedef enum logic [3:0] {
    IDLE,
    CLOSE,
    MEAN,
    ACCUM,
    SLOT,
    PRODUCTS,
    SLOPE,
    EMIT,
    FINISH
  } state_t;

  state_t      state;
  logic        flush_pending;
  logic        flushing;
  logic [1:0]  flush_carrier;

  // Working copy of the slot sums of the carrier being closed
  logic [1:0]  work_carrier;
  logic [3:0]  work_symbol;
  logic        work_slot;   // the slot closes after this symbol
  logic        work_flush;
  logic        work_add;    // a closed symbol joins the slot sums
  logic [4:0]  work_n;
  logic [6:0]  work_sx;
  logic [10:0] work_sxx;
  logic [13:0] work_sy;
  logic [16:0] work_sxy;
  logic [9:0]  work_mean;

  // SELECTED CARRIER
  // The open symbol of the carrier at the queue head (or being flushed)
  // decides the next step. The carrier being closed is then held in
  // work_carrier, which selects the sums for the divider and the slot.
  logic [1:0]  select_carrier;
  logic        select_open;
  logic [3:0]  select_symbol;
  logic [21:0] select_sum;
  logic [11:0] select_count;
  logic [21:0] closing_sum;
  logic [11:0] closing_count;
  logic [4:0]  closing_n;
  logic [6:0]  closing_sx;
  logic [10:0] closing_sxx;
  logic [13:0] closing_sy;
  logic [16:0] closing_sxy;
  logic        head_discard;

  assign select_carrier = flushing ? flush_carrier : head_carrier;
  assign head_discard   = (head_carrier == 2'd3);

  always_comb begin
    select_open   = 1'b0;
    select_symbol = '0;
    select_sum    = '0;
    select_count  = '0;
    closing_sum   = '0;
    closing_count = '0;
    closing_n     = '0;
    closing_sx    = '0;
    closing_sxx   = '0;
    closing_sy    = '0;
    closing_sxy   = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (select_carrier == 2'(carrier)) begin
        select_open   = open_valid[carrier];
        select_symbol = open_symbol[carrier];
        select_sum    = open_sum[carrier];
        select_count  = open_count[carrier];
      end
      if (work_carrier == 2'(carrier)) begin
        closing_sum   = open_sum[carrier];
        closing_count = open_count[carrier];
        closing_n     = slot_n[carrier];
        closing_sx    = slot_sx[carrier];
        closing_sxx   = slot_sxx[carrier];
        closing_sy    = slot_sy[carrier];
        closing_sxy   = slot_sxy[carrier];
      end
    end
  end

  // IDLE DECISIONS
  logic        take_flush;
  logic        take_update;
  logic        update_opens;
  logic        update_adds;
  logic        update_closes;
  logic        flush_closes;
  logic        flush_slot;
  logic [22:0] sum_added;
  logic [21:0] sum_next;
  logic [11:0] count_next;

  assign take_flush    = (state == IDLE) && flushing;
  assign take_update   = (state == IDLE) && !flushing && !flush_pending && !queue_pop && (queue_count != '0);
  assign update_opens  = take_update && !head_discard && !select_open;
  assign update_adds   = take_update && !head_discard && select_open && (select_symbol == head_symbol);
  assign update_closes = take_update && !head_discard && select_open && (select_symbol != head_symbol);
  assign flush_closes  = take_flush && select_open;
  assign flush_slot    = take_flush && !select_open;

  assign sum_added  = {1'b0, select_sum} + {13'd0, head_code};
  assign sum_next   = sum_added[22] ? '1 : sum_added[21:0];
  assign count_next = (&select_count) ? select_count : select_count + 12'd1;

  // SERIAL DIVIDER
  // Restoring division with the quotient shifted into the low dividend
  // bits. The remainder is loaded one bit short, so that the first step
  // compares the whole high part with the divisor on the same path as the
  // later steps. A high part that is not below the divisor means that the
  // quotient does not fit, and the division stops there. The first trial
  // has at most 14 bits and every later one is below twice the divisor, so
  // the sign of a 16-bit difference decides each step.
  logic        divide_start;
  logic [14:0] divide_load_remainder;
  logic [15:0] divide_load_dividend;
  logic [14:0] divide_load_divisor;
  logic [3:0]  divide_load_steps;
  logic        divide_busy;
  logic        divide_first;
  logic        divide_overflow;
  logic [14:0] divide_remainder;
  logic [15:0] divide_quotient;
  logic [14:0] divide_divisor;
  logic [3:0]  divide_steps;
  logic [15:0] divide_trial;
  logic [15:0] divide_difference;
  logic        divide_fits;

  assign divide_trial      = {divide_remainder, divide_quotient[15]};
  assign divide_difference = divide_trial - {1'b0, divide_divisor};
  assign divide_fits       = !divide_difference[15];

  always_ff @(posedge clk) begin
    if (divide_start) begin
      divide_remainder <= divide_load_remainder;
      divide_quotient  <= divide_load_dividend;
      divide_divisor   <= divide_load_divisor;
      divide_steps     <= divide_load_steps;
    end else if (divide_busy) begin
      divide_remainder <= divide_fits ? divide_difference[14:0] : divide_trial[14:0];
      divide_quotient  <= {divide_quotient[14:0], divide_fits};
      if (!divide_first) begin
        divide_steps <= divide_steps - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy     <= 1'b0;
      divide_first    <= 1'b0;
      divide_overflow <= 1'b0;
    end else if (divide_start) begin
      divide_busy     <= 1'b1;
      divide_first    <= 1'b1;
      divide_overflow <= 1'b0;
    end else if (divide_busy) begin
      if (divide_first) begin
        divide_first    <= 1'b0;
        divide_overflow <= divide_fits;
        divide_busy     <= !divide_fits;
      end else if (divide_steps == 4'd1) begin
        divide_busy <= 1'b0;
      end
    end
  end

  // SERIAL PRODUCTS
  // Numerator N*Sxy - Sx*Sy and denominator N*Sxx - Sx*Sx by shift and add:
  // five steps over the bits of N, then seven subtracting steps over the
  // bits of Sx. Both are taken modulo their width, which holds the result.
  logic        product_start;
  logic        product_busy;
  logic [3:0]  product_step;
  logic [11:0] product_select;
  logic [21:0] numerator_operand;
  logic [14:0] denominator_operand;
  logic [21:0] numerator;
  logic [14:0] denominator;
  logic        product_subtract;

  assign product_subtract = (product_step >= 4'd5);

  always_ff @(posedge clk) begin
    if (product_start) begin
      product_select      <= {work_sx, work_n};
      numerator_operand   <= {5'd0, work_sxy};
      denominator_operand <= {4'd0, work_sxx};
      numerator           <= '0;
      denominator         <= '0;
    end else if (product_busy) begin
      product_select <= product_select >> 1;
      if (product_step == 4'd4) begin
        numerator_operand   <= {8'd0, work_sy};
        denominator_operand <= {8'd0, work_sx};
      end else begin
        numerator_operand   <= numerator_operand << 1;
        denominator_operand <= denominator_operand << 1;
      end
      if (product_select[0]) begin
        numerator   <= product_subtract ? numerator - numerator_operand : numerator + numerator_operand;
        denominator <= product_subtract ? denominator - denominator_operand : denominator + denominator_operand;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_busy <= 1'b0;
      product_step <= '0;
    end else if (product_start) begin
      product_busy <= 1'b1;
      product_step <= '0;
    end else if (product_busy) begin
      product_step <= product_step + 4'd1;
      product_busy <= (product_step != 4'd11);
    end
  end

  // DIVIDER OPERANDS
  logic        numerator_negative;
  logic [20:0] numerator_magnitude;
  logic [9:0]  divide_mean;

  assign numerator_negative  = numerator[21];
  assign numerator_magnitude = numerator_negative ? 21'(-numerator) : numerator[20:0];
  assign divide_mean         = divide_overflow ? 10'd1023 : divide_quotient[9:0];

  always_comb begin
    divide_start          = 1'b0;
    divide_load_remainder = {4'd0, closing_sum[21:11]};
    divide_load_dividend  = {closing_sum[10:0], 5'd0};
    divide_load_divisor   = {3'd0, closing_count};
    divide_load_steps     = 4'd10;
    product_start         = 1'b0;
    if ((state == CLOSE) && work_add) begin
      divide_start = 1'b1;
    end
    if ((state == SLOT) && (work_n >= 5'd2)) begin
      divide_start          = 1'b1;
      divide_load_remainder = {12'd0, work_sy[13:11]};
      divide_load_dividend  = {work_sy[10:0], 5'd0};
      divide_load_divisor   = {10'd0, work_n};
      product_start         = 1'b1;
    end
    if ((state == PRODUCTS) && !divide_busy && !product_busy) begin
      divide_start          = 1'b1;
      divide_load_remainder = {2'd0, numerator_magnitude[20:8]};
      divide_load_dividend  = {numerator_magnitude[7:0], 8'd0};
      divide_load_divisor   = denominator;
      divide_load_steps     = 4'd15;
    end
  end

  // SEQUENCE
  logic [15:0] slope_result;

  always_comb begin
    if (divide_overflow) begin
      slope_result = numerator_negative ? 16'h8000 : 16'h7FFF;
    end else begin
      slope_result = numerator_negative ? -{1'b0, divide_quotient[14:0]} : {1'b0, divide_quotient[14:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      flush_pending <= 1'b0;
      flushing      <= 1'b0;
      flush_carrier <= '0;
    end else begin
      if (flush) begin
        flush_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (!flushing && flush_pending) begin
            flush_pending <= flush;
            flushing      <= 1'b1;
            flush_carrier <= '0;
          end
          if (update_closes || flush_closes || flush_slot) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          state <= work_add ? MEAN : SLOT;
        end
        MEAN: begin
          if (!divide_busy) begin
            state <= ACCUM;
          end
        end
        ACCUM: begin
          state <= work_slot ? SLOT : FINISH;
        end
        SLOT: begin
          state <= (work_n >= 5'd2) ? PRODUCTS : FINISH;
        end
        PRODUCTS: begin
          if (!divide_busy && !product_busy) begin
            state <= SLOPE;
          end
        end
        SLOPE: begin
          if (!divide_busy) begin
            state <= EMIT;
          end
        end
        EMIT: begin
          if (slope_ready) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          if (work_flush) begin
            flush_carrier <= flush_carrier + 2'd1;
            flushing      <= (flush_carrier != 2'(CARRIERS - 1));
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // WORKING SUMS
  always_ff @(posedge clk) begin
    if (update_closes || flush_closes || flush_slot) begin
      work_carrier <= select_carrier;
      work_symbol  <= select_symbol;
      work_slot    <= !update_closes || (head_symbol < select_symbol);
      work_flush   <= !update_closes;
      work_add     <= !flush_slot;
    end
    if (state == CLOSE) begin
      work_n   <= closing_n + 5'(work_add);
      work_sx  <= closing_sx + (work_add ? 7'(work_symbol) : 7'd0);
      work_sxx <= closing_sxx + (work_add ? 11'(work_symbol * work_symbol) : 11'd0);
      work_sy  <= closing_sy;
      work_sxy <= closing_sxy;
    end else if ((state == MEAN) && !divide_busy) begin
      work_mean <= divide_mean;
      work_sy   <= work_sy + 14'(divide_mean);
    end else if (state == ACCUM) begin
      work_sxy <= work_sxy + 17'(work_symbol * work_mean);
    end else if ((state == PRODUCTS) && !divide_busy && !product_busy) begin
      work_mean <= divide_mean;
    end else if ((state == SLOPE) && !divide_busy) begin
      slope_value <= slope_result;
    end
  end

  // CARRIER UPDATE
  logic finish_update;
  logic apply_open;
  logic apply_add;

  assign finish_update = (state == FINISH) && !work_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_pop  <= 1'b0;
      apply_open <= 1'b0;
      apply_add  <= 1'b0;
    end else begin
      queue_pop  <= (take_update && (head_discard || update_opens || update_adds)) || finish_update;
      apply_open <= update_opens || finish_update;
      apply_add  <= update_adds;
    end
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (!rst_n) begin
        open_valid[carrier] <= 1'b0;
        slot_n[carrier]     <= '0;
        slot_sx[carrier]    <= '0;
        slot_sxx[carrier]   <= '0;
        slot_sy[carrier]    <= '0;
        slot_sxy[carrier]   <= '0;
      end else begin
        if (apply_open && (head_carrier == 2'(carrier))) begin
          open_valid[carrier] <= 1'b1;
        end else if ((state == FINISH) && work_flush && (work_carrier == 2'(carrier))) begin
          open_valid[carrier] <= 1'b0;
        end
        if ((state == FINISH) && (work_carrier == 2'(carrier))) begin
          slot_n[carrier]   <= work_slot ? '0 : work_n;
          slot_sx[carrier]  <= work_slot ? '0 : work_sx;
          slot_sxx[carrier] <= work_slot ? '0 : work_sxx;
          slot_sy[carrier]  <= work_slot ? '0 : work_sy;
          slot_sxy[carrier] <= work_slot ? '0 : work_sxy;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (apply_open && (head_carrier == 2'(carrier))) begin
        open_symbol[carrier] <= head_symbol;
        open_sum[carrier]    <= {12'd0, head_code};
        open_count[carrier]  <= 12'd1;
      end else if (apply_add && (head_carrier == 2'(carrier))) begin
        open_sum[carrier]   <= sum_next;
        open_count[carrier] <= count_next;
      end
    end
  end

  // SLOPE EVENT
  assign slope_valid   = (state == EMIT);
  assign slope_carrier = work_carrier;
  assign slope_count   = work_n[4] ? 4'd15 : work_n[3:0];
  assign slope_mean    = work_mean;

endmodule
