// Result bus station of one engine, inserting the engine's own segments.
module result_station (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [47:0] in_segment,
  input  logic        own_valid,
  input  logic [47:0] own_segment,

  output logic        out_valid,
  output logic [47:0] out_segment
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid || own_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_segment <= own_valid ? own_segment : in_segment;
  end

  // The dispatcher never issues two windows in one cycle, so segments never meet. The check waits for
  // the reset, because the valids power up at random.
  collision: assert property (@(posedge clk) disable iff (!rst_n) own_valid |-> !in_valid);

endmodule
