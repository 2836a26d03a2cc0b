// Pipelined restoring square root, one root bit per stage.
module integer_sqrt #(
  parameter int WIDTH = 24                       // radicand bits, even
) (
  input  logic                   clk,
  input  logic [WIDTH-1:0]       radicand,
  output logic [WIDTH/2-1:0]     root
);

  localparam int ROOT_WIDTH = WIDTH / 2;

  // Stage k settles root bit ROOT_WIDTH-1-k. Its remainder never exceeds
  // twice the partial root, so the remainder of stage k fits in k+2 bits.
  for (genvar k = 0; k < ROOT_WIDTH; k++) begin : stage
    logic [WIDTH-2*k-1:0] incoming;              // radicand bits not yet used
    logic [k:0]           remainder_in;
    logic [k+1:0]         trial;
    logic [k+2:0]         candidate;
    logic                 fits;
    logic [k:0]           root_bits;

    // INPUTS AND ROOT BITS
    if (k == 0) begin : first
      assign incoming = radicand;
      assign remainder_in = 1'b0;
      assign trial = 2'b01;

      always_ff @(posedge clk) begin
        root_bits <= fits;
      end
    end else begin : next
      assign incoming = stage[k-1].hold.pending;
      assign remainder_in = stage[k-1].hold.remainder;
      assign trial = {stage[k-1].root_bits, 2'b01};

      always_ff @(posedge clk) begin
        root_bits <= {stage[k-1].root_bits, fits};
      end
    end

    assign candidate = {remainder_in, incoming[WIDTH-2*k-1:WIDTH-2*k-2]};

    // TRIAL SUBTRACTION
    if (k < ROOT_WIDTH - 1) begin : hold
      logic [k+2:0]         difference;
      logic [k+1:0]         remainder;
      logic [WIDTH-2*k-3:0] pending;

      assign difference = candidate - {1'b0, trial};
      assign fits = ~difference[k+2];

      always_ff @(posedge clk) begin
        remainder <= fits ? difference[k+1:0] : candidate[k+1:0];
        pending <= incoming[WIDTH-2*k-3:0];
      end
    end else begin : last
      assign fits = candidate >= {1'b0, trial};
    end
  end

  assign root = stage[ROOT_WIDTH-1].root_bits;

endmodule
