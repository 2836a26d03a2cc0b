// Shared two-stage signed multiplier of the line fit.
module fit_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic signed [23:0] multiplicand,
  input  logic signed [17:0] multiplier,
  output logic signed [41:0] product       // holds until the next product completes
);

  logic signed [33:0] low_partial;
  logic signed [32:0] high_partial;
  logic               finish;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    if (issue) begin
      low_partial <= multiplicand * signed'({1'b0, multiplier[8:0]});
      high_partial <= multiplicand * signed'(multiplier[17:9]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= issue;
    end
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    if (finish) begin
      product <= 42'(low_partial) + (42'(high_partial) <<< 9);
    end
  end

endmodule
