// Groups the hits of one bunch crossing into candidate windows.
module window_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  hit_valid,
  input  logic [63:0] hit_data,
  input  logic [15:0] hit_radius,
  output logic        window_valid,
  output logic [79:0] window_data
);

  localparam logic [8:0] ROAD = 9'd2;          // largest tube distance from the anchor

  // OPEN WINDOW
  logic [3:0]       window_mask;        // filled layers, zero when no window is open
  logic [1:0]       window_idle;        // cycles without a hit since the last join or opening
  logic [11:0]      window_bx;
  logic [7:0]       window_anchor;
  logic [3:0][7:0]  window_tube;
  logic [3:0][7:0]  window_radius;
  logic             window_open;

  assign window_open = |window_mask;

  // HIT FIELDS
  logic [1:0][1:0]  lane_layer;
  logic [1:0][7:0]  lane_tube;
  logic [1:0][11:0] lane_bx;
  logic [1:0][7:0]  lane_radius;
  logic [1:0][3:0]  lane_layer_bit;

  for (genvar lane = 0; lane < 2; lane++) begin : field
    assign lane_layer[lane] = hit_data[32*lane+31:32*lane+30];
    assign lane_tube[lane] = hit_data[32*lane+29:32*lane+22];
    assign lane_bx[lane] = hit_data[32*lane+11:32*lane];
    assign lane_radius[lane] = hit_radius[8*lane+7:8*lane];
    assign lane_layer_bit[lane] = 4'b0001 << lane_layer[lane];
  end

  // ROAD CHECKS
  logic [8:0] offset_old_0;             // tube offset plus ROAD, modulo 512
  logic [8:0] offset_old_1;
  logic [8:0] offset_new_1;
  logic       road_old_0;
  logic       road_old_1;
  logic       road_new_1;

  assign offset_old_0 = {1'b0, lane_tube[0]} - {1'b0, window_anchor} + ROAD;
  assign offset_old_1 = {1'b0, lane_tube[1]} - {1'b0, window_anchor} + ROAD;
  assign offset_new_1 = {1'b0, lane_tube[1]} - {1'b0, lane_tube[0]} + ROAD;

  assign road_old_0 = offset_old_0 <= 9'(2 * ROAD);
  assign road_old_1 = offset_old_1 <= 9'(2 * ROAD);
  assign road_new_1 = offset_new_1 <= 9'(2 * ROAD);

  // LANE 0
  // The lineage is the window open at the start of the cycle with the hits
  // that join it. No other window can reach three hits in one cycle, so it
  // is the only one ever emitted.
  logic       match_0;
  logic       join_0;
  logic       open_0;
  logic [3:0] lineage_mask_0;
  logic       full_0;

  assign match_0 = window_open && lane_bx[0] == window_bx && !window_mask[lane_layer[0]] && road_old_0;
  assign join_0 = hit_valid[0] && match_0;
  assign open_0 = hit_valid[0] && !match_0;
  assign lineage_mask_0 = join_0 ? window_mask | lane_layer_bit[0] : window_mask;
  assign full_0 = join_0 && &lineage_mask_0;

  // LANE 1
  // Lane 1 is matched against both windows it can meet, the one open at the
  // start of the cycle and the one lane 0 opens, so that it does not wait
  // for the decision on lane 0.
  logic       match_old_1;
  logic       match_new_1;
  logic       lineage_open_1;
  logic       join_old_1;
  logic       join_new_1;
  logic       open_1;
  logic [3:0] lineage_mask;
  logic       full_1;

  assign match_old_1 = lane_bx[1] == window_bx && !lineage_mask_0[lane_layer[1]] && road_old_1;
  assign match_new_1 = lane_bx[1] == lane_bx[0] && lane_layer[1] != lane_layer[0] && road_new_1;
  assign lineage_open_1 = window_open && !open_0 && !full_0;
  assign join_old_1 = hit_valid[1] && lineage_open_1 && match_old_1;
  assign join_new_1 = hit_valid[1] && open_0 && match_new_1;
  assign open_1 = hit_valid[1] && !join_old_1 && !join_new_1;
  assign lineage_mask = join_old_1 ? lineage_mask_0 | lane_layer_bit[1] : lineage_mask_0;
  assign full_1 = join_old_1 && &lineage_mask;

  // CLOSING
  logic       miss_1;
  logic       any_hit;
  logic       time_out;
  logic       lineage_close;
  logic       lineage_emit;
  logic [2:0] lineage_hits;

  assign any_hit = |hit_valid;
  assign time_out = window_open && !any_hit && window_idle == 2'd3;
  assign miss_1 = hit_valid[1] && lineage_open_1 && !join_old_1;
  assign lineage_close = window_open && (open_0 || full_0 || miss_1 || full_1 || time_out);
  assign lineage_hits = 3'(lineage_mask[0]) + 3'(lineage_mask[1]) + 3'(lineage_mask[2]) + 3'(lineage_mask[3]);
  assign lineage_emit = lineage_close && lineage_hits >= 3'd3;

  // LINEAGE CONTENTS
  logic [3:0][7:0] lineage_tube;
  logic [3:0][7:0] lineage_radius;

  for (genvar layer = 0; layer < 4; layer++) begin : lineage
    logic take_0;
    logic take_1;

    assign take_0 = join_0 && lane_layer[0] == layer;
    assign take_1 = join_old_1 && lane_layer[1] == layer;
    assign lineage_tube[layer] = !lineage_mask[layer] ? 8'd0 : take_1 ? lane_tube[1] : take_0 ? lane_tube[0] : window_tube[layer];
    assign lineage_radius[layer] = !lineage_mask[layer] ? 8'd0 : take_1 ? lane_radius[1] : take_0 ? lane_radius[0] : window_radius[layer];
  end

  // NEXT OPEN WINDOW
  logic [3:0] next_mask;

  always_comb begin
    if (open_1) begin
      next_mask = lane_layer_bit[1];
    end else if (join_new_1) begin
      next_mask = lane_layer_bit[0] | lane_layer_bit[1];
    end else if (open_0) begin
      next_mask = lane_layer_bit[0];
    end else if (lineage_close) begin
      next_mask = 4'd0;
    end else begin
      next_mask = lineage_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_mask <= 4'd0;
      window_idle <= 2'd0;
    end else begin
      window_mask <= next_mask;
      window_idle <= any_hit ? 2'd0 : window_idle + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_1) begin
      window_bx <= lane_bx[1];
      window_anchor <= lane_tube[1];
    end else if (open_0) begin
      window_bx <= lane_bx[0];
      window_anchor <= lane_tube[0];
    end
  end

  for (genvar layer = 0; layer < 4; layer++) begin : store
    logic write_0;
    logic write_1;

    assign write_0 = hit_valid[0] && lane_layer[0] == layer;
    assign write_1 = hit_valid[1] && lane_layer[1] == layer;

    always_ff @(posedge clk) begin
      if (write_1) begin
        window_tube[layer] <= lane_tube[1];
        window_radius[layer] <= lane_radius[1];
      end else if (write_0) begin
        window_tube[layer] <= lane_tube[0];
        window_radius[layer] <= lane_radius[0];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= lineage_emit;
    end
  end

  always_ff @(posedge clk) begin
    window_data <= {window_bx, lineage_mask, lineage_tube, lineage_radius};
  end

endmodule
