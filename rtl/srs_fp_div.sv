// Iterative FP32 divider with two restoring quotient steps per cycle.
module srs_fp_div (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  // Cycles from the start cycle to the done cycle
  localparam int LATENCY = 14;
  localparam int LAST_ITERATION = LATENCY - 2;

  // CONTROL
  logic       accept;
  logic       finish;
  logic [3:0] iteration;

  assign accept = start & ~busy;
  assign finish = busy && iteration == 4'(LAST_ITERATION);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      iteration <= '0;
    end else begin
      done <= finish;
      if (accept) begin
        busy <= 1'b1;
        iteration <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
      end
    end
  end

  // OPERAND REGISTERS
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        sign;
  // Only the divisor's fraction is a register. Its hidden bit is the
  // constant 1 in the subtractors: as a register that every load sets to 1,
  // it had no partner in the netlist, where synthesis keeps it as a
  // constant, and a comparison from an arbitrary state parted there.
  logic [22:0] divisor;
  logic [24:0] remainder;
  logic [23:0] quotient;

  always_ff @(posedge clk) begin
    if (accept) begin
      exp_a <= a[30:23];
      exp_b <= b[30:23];
      sign <= a[31] ^ b[31];
      divisor <= b[22:0];
    end
  end

  // CLASSIFY
  // The fraction of a is read in the first cycle, before the remainder
  // register overwrites it.
  logic zero_a;
  logic zero_b;
  logic inf_a;
  logic inf_b;
  logic nan_a;
  logic nan_b;
  logic special_nan;
  logic special_inf;
  logic special_zero;

  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign inf_a = exp_a == 8'hff && remainder[22:0] == 23'd0;
  assign inf_b = exp_b == 8'hff && divisor == 23'd0;
  assign nan_a = exp_a == 8'hff && remainder[22:0] != 23'd0;
  assign nan_b = exp_b == 8'hff && divisor != 23'd0;

  always_ff @(posedge clk) begin
    if (busy && iteration == 4'd0) begin
      special_nan <= nan_a | nan_b | (zero_a & zero_b) | (inf_a & inf_b);
      special_inf <= inf_a | zero_b;
      special_zero <= zero_a | inf_b;
    end
  end

  // QUOTIENT STEPS
  // Each step subtracts the divisor when it fits and doubles what is kept.
  // The partial remainder stays below twice the divisor.
  logic [25:0] first_difference;
  logic [25:0] second_difference;
  logic        first_bit;
  logic        second_bit;
  logic [24:0] first_remainder;
  logic [24:0] second_remainder;

  srs_fp_prefix_adder #(
    .WIDTH(26)
  ) first_subtract (
    .x        ({1'b0, remainder}),
    .y        (~{2'b01, divisor}),
    .carry_in (1'b1),
    .sum      (first_difference),
    .carry_out()
  );

  assign first_bit = ~first_difference[25];
  assign first_remainder = first_bit ? {first_difference[23:0], 1'b0} : {remainder[23:0], 1'b0};

  srs_fp_prefix_adder #(
    .WIDTH(26)
  ) second_subtract (
    .x        ({1'b0, first_remainder}),
    .y        (~{2'b01, divisor}),
    .carry_in (1'b1),
    .sum      (second_difference),
    .carry_out()
  );

  assign second_bit = ~second_difference[25];
  assign second_remainder = second_bit ? {second_difference[23:0], 1'b0} : {first_remainder[23:0], 1'b0};

  always_ff @(posedge clk) begin
    if (accept) begin
      remainder <= {2'b01, a[22:0]};
    end else if (busy) begin
      remainder <= second_remainder;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      quotient <= {quotient[21:0], first_bit, second_bit};
    end
  end

  // ROUND TO NEAREST EVEN
  // After twelve cycles the quotient register holds bits 0 to 23, and the
  // last cycle adds bits 24 and 25. Bit 0 is the integer bit and decides
  // where the significand ends. No quotient of two 24-bit significands lies
  // exactly halfway between two representable values, or within half an ulp
  // below 1 or 2. The guard bit alone therefore decides the rounding, no
  // sticky bit is needed, and rounding never carries out of the significand.
  logic              integer_bit;
  logic              guard;
  logic [23:0]       quotient_next;
  logic [23:0]       significand;
  logic [23:0]       significand_next;
  logic [23:0]       rounded;
  logic signed [9:0] exponent;

  assign integer_bit = quotient[23];

  srs_fp_prefix_adder #(
    .WIDTH     (24),
    .BRENT_KUNG(1'b1)
  ) quotient_incrementer (
    .x        (quotient),
    .y        (24'd0),
    .carry_in (1'b1),
    .sum      (quotient_next),
    .carry_out()
  );

  always_comb begin
    if (integer_bit) begin
      significand = quotient;
      significand_next = quotient_next;
      guard = first_bit;
    end else begin
      significand = {quotient[22:0], first_bit};
      significand_next = first_bit ? {quotient_next[22:0], 1'b0} : {quotient[22:0], 1'b1};
      guard = second_bit;
    end
  end

  assign rounded = guard ? significand_next : significand;
  assign exponent = 10'(exp_a) - 10'(exp_b) + 10'sd126 + 10'(integer_bit);

  // RESULT REGISTER
  logic [31:0] packed_result;

  always_comb begin
    if (special_nan) begin
      packed_result = 32'h7fc00000;
    end else if (special_inf) begin
      packed_result = {sign, 8'hff, 23'd0};
    end else if (special_zero) begin
      packed_result = {sign, 31'd0};
    end else if (exponent <= 10'sd0) begin
      packed_result = {sign, 31'd0};
    end else if (exponent >= 10'sd255) begin
      packed_result = {sign, 8'hff, 23'd0};
    end else begin
      packed_result = {sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      result <= packed_result;
    end
  end

endmodule
