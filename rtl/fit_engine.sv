// Fit engine partition: window station, tangent vote path, line fit and result station.
module fit_engine #(
  parameter int FIT_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        win_in_valid,
  input  logic [3:0]  win_in_target,
  input  logic [11:0] win_in_bx,
  input  logic [3:0]  win_in_hit_valid,
  input  logic [31:0] win_in_tube,
  input  logic [31:0] win_in_radius,
  output logic        win_out_valid,
  output logic [3:0]  win_out_target,
  output logic [11:0] win_out_bx,
  output logic [3:0]  win_out_hit_valid,
  output logic [31:0] win_out_tube,
  output logic [31:0] win_out_radius,

  input  logic        res_in_valid,
  input  logic [47:0] res_in_segment,
  output logic        res_out_valid,
  output logic [47:0] res_out_segment,

  output logic        vote_first,
  output logic        vote_last,
  output logic        vote_valid,
  output logic [7:0]  vote_bin,
  output logic [15:0] vote_intercept,

  input  logic        best_valid,
  input  logic [7:0]  best_bin,
  input  logic [4:0]  best_count,
  input  logic [23:0] best_intercept_sum
);

  // Scan chains are stitched into the netlist
  assign scan_out = 2'b00;

  // WINDOW STATION
  logic take;

  window_station u_window_station (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (win_in_valid),
    .in_target          (win_in_target),
    .in_bunch_crossing  (win_in_bx),
    .in_hit_valid       (win_in_hit_valid),
    .in_tube            (win_in_tube),
    .in_radius          (win_in_radius),
    .out_valid          (win_out_valid),
    .out_target         (win_out_target),
    .out_bunch_crossing (win_out_bx),
    .out_hit_valid      (win_out_hit_valid),
    .out_tube           (win_out_tube),
    .out_radius         (win_out_radius),
    .take               (take)
  );

  // TANGENT VOTES
  logic               slot_first;
  logic               slot_last;
  logic               slot_valid;
  logic [1:0]         slot_tangent;
  logic [1:0]         layer_a;
  logic [1:0]         layer_b;
  logic signed [12:0] x_a;
  logic signed [12:0] x_b;
  logic [7:0]         radius_a;
  logic [7:0]         radius_b;

  pair_sequencer u_pair_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .take         (take),
    .hit_valid    (win_out_hit_valid),
    .tube         (win_out_tube),
    .radius       (win_out_radius),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .slot_valid   (slot_valid),
    .slot_tangent (slot_tangent),
    .layer_a      (layer_a),
    .layer_b      (layer_b),
    .x_a          (x_a),
    .x_b          (x_b),
    .radius_a     (radius_a),
    .radius_b     (radius_b)
  );

  tangent_unit u_tangent_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_first     (slot_first),
    .slot_last      (slot_last),
    .slot_valid     (slot_valid),
    .slot_tangent   (slot_tangent),
    .layer_a        (layer_a),
    .layer_b        (layer_b),
    .x_a            (x_a),
    .x_b            (x_b),
    .radius_a       (radius_a),
    .radius_b       (radius_b),
    .vote_first     (vote_first),
    .vote_last      (vote_last),
    .vote_valid     (vote_valid),
    .vote_bin       (vote_bin),
    .vote_intercept (vote_intercept)
  );

  // CONTEXT QUEUE
  logic        context_release;
  logic [11:0] context_bunch_crossing;
  logic [3:0]  context_hit_valid;
  logic [31:0] context_tube;
  logic [31:0] context_radius;

  context_queue u_context_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .write                (take),
    .write_bunch_crossing (win_out_bx),
    .write_hit_valid      (win_out_hit_valid),
    .write_tube           (win_out_tube),
    .write_radius         (win_out_radius),
    .release_head         (context_release),
    .head_bunch_crossing  (context_bunch_crossing),
    .head_hit_valid       (context_hit_valid),
    .head_tube            (context_tube),
    .head_radius          (context_radius)
  );

  // LINE FIT
  logic        segment_valid;
  logic [47:0] segment;

  line_fit #(
    .FIT_MULTIPLIERS (FIT_MULTIPLIERS)
  ) u_line_fit (
    .clk                (clk),
    .rst_n              (rst_n),
    .best_valid         (best_valid),
    .best_bin           (best_bin),
    .best_count         (best_count),
    .best_intercept_sum (best_intercept_sum),
    .hit_valid          (context_hit_valid),
    .tube               (context_tube),
    .radius             (context_radius),
    .bunch_crossing     (context_bunch_crossing),
    .context_release    (context_release),
    .segment_valid      (segment_valid),
    .segment            (segment)
  );

  // RESULT STATION
  result_station u_result_station (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (res_in_valid),
    .in_segment  (res_in_segment),
    .own_valid   (segment_valid),
    .own_segment (segment),
    .out_valid   (res_out_valid),
    .out_segment (res_out_segment)
  );

endmodule
