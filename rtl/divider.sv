// Pipelined restoring divider for a fraction below one, one quotient bit per stage.
module divider #(
  parameter int WIDTH          = 23,             // numerator and denominator bits
  parameter int QUOTIENT_WIDTH = 10
) (
  input  logic                        clk,
  input  logic [WIDTH-1:0]            numerator,
  input  logic [WIDTH-1:0]            denominator,
  output logic [QUOTIENT_WIDTH-1:0]   quotient,   // floor(numerator * 2^QUOTIENT_WIDTH / denominator)
  output logic                        in_range    // numerator < denominator
);

  // Stage k settles quotient bit QUOTIENT_WIDTH-1-k. The quotient is only
  // meaningful when in_range is set, and a zero denominator clears in_range.
  for (genvar k = 0; k < QUOTIENT_WIDTH; k++) begin : stage
    logic [k:0]       quotient_bits;
    logic             range_ok;
    logic [WIDTH-1:0] remainder_in;
    logic [WIDTH-1:0] divisor;
    logic [WIDTH:0]   partial;
    logic             fits;

    // INPUTS AND QUOTIENT BITS
    if (k == 0) begin : first
      logic [WIDTH:0] excess;

      assign remainder_in = numerator;
      assign divisor = denominator;
      assign excess = {1'b0, numerator} - {1'b0, denominator};

      always_ff @(posedge clk) begin
        range_ok <= excess[WIDTH];
        quotient_bits <= fits;
      end
    end else begin : next
      assign remainder_in = stage[k-1].hold.remainder;
      assign divisor = stage[k-1].hold.divisor_copy;

      always_ff @(posedge clk) begin
        range_ok <= stage[k-1].range_ok;
        quotient_bits <= {stage[k-1].quotient_bits, fits};
      end
    end

    assign partial = {remainder_in, 1'b0};

    // TRIAL SUBTRACTION
    if (k < QUOTIENT_WIDTH - 1) begin : hold
      logic [WIDTH+1:0] difference;
      logic [WIDTH-1:0] remainder;
      logic [WIDTH-1:0] divisor_copy;

      assign difference = {1'b0, partial} - {2'b00, divisor};
      assign fits = ~difference[WIDTH+1];

      always_ff @(posedge clk) begin
        remainder <= fits ? difference[WIDTH-1:0] : partial[WIDTH-1:0];
        divisor_copy <= divisor;
      end
    end else begin : last
      assign fits = partial >= {1'b0, divisor};
    end
  end

  assign quotient = stage[QUOTIENT_WIDTH-1].quotient_bits;
  assign in_range = stage[QUOTIENT_WIDTH-1].range_ok;

endmodule
