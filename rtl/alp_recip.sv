// Radix-4 reciprocal divider

module alp_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic [32:0] quotient,
  output logic        done
);

  localparam int DIGITS = 17;

  logic [33:0] divisor_1;
  logic [33:0] divisor_3;
  logic [33:0] remainder;
  logic [32:0] digits;
  logic [4:0]  count;
  logic        running;

  // Step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= running && count == 5'(DIGITS - 1);
      if (start) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        running <= count != 5'(DIGITS - 1);
        count <= count + 5'd1;
      end
    end
  end

  // Trial subtractions
  logic [33:0] partial;
  logic [34:0] trial_1;
  logic [34:0] trial_2;
  logic [34:0] trial_3;

  assign partial = remainder << 2;
  assign trial_1 = {1'b0, partial} - {1'b0, divisor_1};
  assign trial_2 = {1'b0, partial} - {divisor_1, 1'b0};
  assign trial_3 = {1'b0, partial} - {1'b0, divisor_3};

  // Pick the quotient digit
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_1 <= {2'b00, divisor};
      divisor_3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      remainder <= 34'd1 << 29;
      digits <= '0;
    end else if (running) begin
      if (!trial_3[34]) begin
        remainder <= trial_3[33:0];
        digits <= {digits[30:0], 2'd3};
      end else if (!trial_2[34]) begin
        remainder <= trial_2[33:0];
        digits <= {digits[30:0], 2'd2};
      end else if (!trial_1[34]) begin
        remainder <= trial_1[33:0];
        digits <= {digits[30:0], 2'd1};
      end else begin
        remainder <= partial;
        digits <= {digits[30:0], 2'd0};
      end
    end
  end

  assign quotient = digits;

endmodule
