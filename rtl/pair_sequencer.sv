// Issues the 24 tangent slots of a window, one per cycle.
module pair_sequencer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               take,
  input  logic [3:0]         hit_valid,
  input  logic [31:0]        tube,
  input  logic [31:0]        radius,

  output logic               slot_first,
  output logic               slot_last,
  output logic               slot_valid,
  output logic [1:0]         slot_tangent,
  output logic [1:0]         layer_a,
  output logic [1:0]         layer_b,
  output logic signed [12:0] x_a,
  output logic signed [12:0] x_b,
  output logic [7:0]         radius_a,
  output logic [7:0]         radius_b
);

  // CONTEXT REGISTER
  logic       gated_clk;
  logic [3:0] context_valid;
  logic [7:0] context_tube [4];
  logic [7:0] context_radius [4];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    context_valid <= hit_valid;
    for (int layer = 0; layer < 4; layer++) begin
      context_tube[layer] <= tube[8*layer +: 8];
      context_radius[layer] <= radius[8*layer +: 8];
    end
  end

  // SLOT COUNTER
  logic       active;
  logic [4:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
    end else if (take) begin
      active <= 1'b1;
      slot <= '0;
    end else if (active) begin
      active <= slot != 5'd23;
      slot <= slot + 5'd1;
    end
  end

  // PAIR OF THE SLOT
  logic [2:0] pair;
  logic [1:0] lower;
  logic [1:0] upper;
  logic [7:0] base_tube;

  assign pair = slot[4:2];

  always_comb begin
    case (pair)
      3'd0: {lower, upper} = {2'd0, 2'd1};
      3'd1: {lower, upper} = {2'd0, 2'd2};
      3'd2: {lower, upper} = {2'd0, 2'd3};
      3'd3: {lower, upper} = {2'd1, 2'd2};
      3'd4: {lower, upper} = {2'd1, 2'd3};
      default: {lower, upper} = {2'd2, 2'd3};
    endcase
  end

  always_comb begin
    base_tube = context_tube[3];
    for (int layer = 2; layer >= 0; layer--) begin
      if (context_valid[layer]) begin
        base_tube = context_tube[layer];
      end
    end
  end

  // Local x = 510 (t - T) + 255 (l mod 2)
  function automatic logic signed [12:0] local_x(logic [7:0] hit_tube, logic [7:0] base, logic odd_layer);
    logic signed [8:0] tube_step;
    tube_step = signed'({1'b0, hit_tube}) - signed'({1'b0, base});
    return 13'(13'(tube_step) * 13'sd510 + (odd_layer ? 13'sd255 : 13'sd0));
  endfunction

  // SLOT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      slot_first <= active && slot == 5'd0;
      slot_last <= active && slot == 5'd23;
      slot_valid <= active && context_valid[lower] && context_valid[upper];
    end
  end

  always_ff @(posedge clk) begin
    slot_tangent <= slot[1:0];
    layer_a <= lower;
    layer_b <= upper;
    x_a <= local_x(context_tube[lower], base_tube, lower[0]);
    x_b <= local_x(context_tube[upper], base_tube, upper[0]);
    radius_a <= context_radius[lower];
    radius_b <= context_radius[upper];
  end

endmodule
