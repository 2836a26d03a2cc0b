// Window bus station of one engine, taking windows whose target bit 0 is set.
module window_station (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [3:0]  in_target,
  input  logic [11:0] in_bunch_crossing,
  input  logic [3:0]  in_hit_valid,
  input  logic [31:0] in_tube,
  input  logic [31:0] in_radius,

  output logic        out_valid,
  output logic [3:0]  out_target,
  output logic [11:0] out_bunch_crossing,
  output logic [3:0]  out_hit_valid,
  output logic [31:0] out_tube,
  output logic [31:0] out_radius,

  output logic        take
);

  logic [3:0] target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      target <= '0;
    end else begin
      out_valid <= in_valid;
      target <= in_target;
    end
  end

  always_ff @(posedge clk) begin
    out_bunch_crossing <= in_bunch_crossing;
    out_hit_valid <= in_hit_valid;
    out_tube <= in_tube;
    out_radius <= in_radius;
  end

  // Rotated, not shifted, so that no output of the engine is a constant.
  assign out_target = {target[0], target[3:1]};
  assign take = out_valid && target[0];

endmodule
