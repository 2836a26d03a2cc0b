// Hands queued windows to the four engines in round robin.
module dispatcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        not_empty,
  input  logic [79:0] head_data,
  output logic        pop,
  output logic        win_valid,
  output logic [3:0]  win_target,
  output logic [11:0] win_bx,
  output logic [3:0]  win_hit_valid,
  output logic [31:0] win_tube,
  output logic [31:0] win_radius
);

  localparam logic [4:0] SPACING_WAIT = 5'd23;

  // ENGINE TURN
  logic [1:0]      engine;
  logic [3:0][4:0] wait_count;        // cycles until the engine may take a window
  logic            engine_ready;

  assign engine_ready = wait_count[engine] == 5'd0;
  assign pop = not_empty && engine_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= 2'd0;
    end else if (pop) begin
      engine <= engine + 2'd1;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : spacing
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_count[index] <= 5'd0;
      end else if (pop && engine == index) begin
        wait_count[index] <= SPACING_WAIT;
      end else if (wait_count[index] != 5'd0) begin
        wait_count[index] <= wait_count[index] - 5'd1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_target <= 4'd0;
    end else begin
      win_valid <= pop;
      win_target <= pop ? 4'b0001 << engine : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    {win_bx, win_hit_valid, win_tube, win_radius} <= pop ? head_data : 80'd0;
  end

endmodule
