// Weighted least-squares line fit of one window, seeded by the best slope bin.
module line_fit #(
  parameter int FIT_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        best_valid,
  input  logic [7:0]  best_bin,
  input  logic [4:0]  best_count,
  input  logic [23:0] best_intercept_sum,

  input  logic [3:0]  hit_valid,
  input  logic [31:0] tube,
  input  logic [31:0] radius,
  input  logic [11:0] bunch_crossing,
  output logic        context_release,

  output logic        segment_valid,
  output logic [47:0] segment
);

  localparam int UNITS = FIT_MULTIPLIERS;

  // One step per cycle, step 1 with best_* in the input registers
  localparam int STEP_SEED       = 1;
  localparam int STEP_THRESHOLD  = 2;
  localparam int STEP_SIDE       = 3;
  localparam int STEP_SUMS_FIRST = 4;
  localparam int PASS_FIRST      = 5;
  localparam int STEP_RESIDUAL   = 11;
  localparam int STEP_DEVIATION  = 12;
  localparam int STEP_MAGNITUDE  = 13;
  localparam int STEP_CUT        = 14;
  localparam int STEP_SUMS_LAST  = 15;
  localparam int PASS_LAST       = 16;
  localparam int STEP_SEGMENT    = 22;

  // Within a pass: term products from offset 0, na at 2, nb at 3, wide products at 4
  localparam int NA_UNIT = 4 % UNITS;
  localparam int NB_UNIT = 5 % UNITS;

  function automatic int term_unit(int product);
    return product % UNITS;
  endfunction

  function automatic int term_offset(int product);
    return product / UNITS;
  endfunction

  function automatic int layer_u(int layer);
    return 2 * layer - 3;
  endfunction

  // STEP CONTROL
  logic       running;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (best_valid) begin
      running <= 1'b1;
      step <= 5'd1;
    end else if (running) begin
      running <= step != 5'(STEP_SEGMENT);
      step <= step + 5'd1;
    end
  end

  logic [31:0] now;

  assign now = running ? 32'd1 << step : 32'd0;

  multipliers_accepted: assert property (@(posedge clk) FIT_MULTIPLIERS >= 2 && FIT_MULTIPLIERS <= 4);

  logic pass_offset_0;
  logic pass_offset_1;
  logic pass_offset_2;
  logic pass_offset_3;
  logic pass_offset_4;

  assign pass_offset_0 = now[PASS_FIRST] || now[PASS_LAST];
  assign pass_offset_1 = now[PASS_FIRST + 1] || now[PASS_LAST + 1];
  assign pass_offset_2 = now[PASS_FIRST + 2] || now[PASS_LAST + 2];
  assign pass_offset_3 = now[PASS_FIRST + 3] || now[PASS_LAST + 3];
  assign pass_offset_4 = now[PASS_FIRST + 4] || now[PASS_LAST + 4];

  assign context_release = now[STEP_SEGMENT];

  // INPUT REGISTERS
  logic [7:0]         bin;
  logic [4:0]         count;
  logic signed [23:0] intercept_sum;

  always_ff @(posedge clk) begin
    if (best_valid) begin
      bin <= best_bin;
      count <= best_count;
      intercept_sum <= best_intercept_sum;
    end
  end

  // CONTEXT
  logic [7:0] base_tube;
  logic [7:0] hit_tube [4];
  logic [7:0] hit_radius [4];
  logic [3:0] heavy;

  always_comb begin
    base_tube = tube[31:24];
    for (int layer = 2; layer >= 0; layer--) begin
      if (hit_valid[layer]) begin
        base_tube = tube[8*layer +: 8];
      end
    end
  end

  for (genvar layer = 0; layer < 4; layer++) begin : unpack
    assign hit_tube[layer] = tube[8*layer +: 8];
    assign hit_radius[layer] = radius[8*layer +: 8];
    assign heavy[layer] = hit_radius[layer] >= 8'd16;
  end

  // SHARED MULTIPLIERS
  logic signed [23:0] multiplicand [UNITS];
  logic signed [17:0] multiplier [UNITS];
  logic               issue [UNITS];
  logic signed [41:0] product [UNITS];

  logic [16:0]        reciprocal;
  logic [3:0]         a_sum;
  logic signed [5:0]  b_sum;
  logic [5:0]         c_sum;
  logic [16:0]        inverse;
  logic signed [16:0] sum_x;
  logic signed [17:0] sum_ux;
  logic signed [23:0] numerator_a;
  logic signed [23:0] numerator_b;

  fit_reciprocal_table u_reciprocal (
    .count      (count),
    .reciprocal (reciprocal)
  );

  // Small products 0 to 3 are C*Sx, B*Sux, A*Sux and B*Sx
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      multiplicand[unit] = '0;
      multiplier[unit] = '0;
      issue[unit] = 1'b0;

      if (unit == 0 && now[STEP_SEED]) begin
        multiplicand[unit] = intercept_sum;
        multiplier[unit] = 18'(reciprocal);
        issue[unit] = 1'b1;
      end

      for (int term = 0; term < 4; term++) begin
        if (term_unit(term) == unit && (term_offset(term) == 0 ? pass_offset_0 : pass_offset_1)) begin
          multiplicand[unit] = (term == 0 || term == 3) ? 24'(sum_x) : 24'(sum_ux);
          case (term)
            0: multiplier[unit] = 18'(c_sum);
            2: multiplier[unit] = 18'(a_sum);
            default: multiplier[unit] = 18'(b_sum);
          endcase
          issue[unit] = 1'b1;
        end
      end

      if (unit == NA_UNIT && pass_offset_4) begin
        multiplicand[unit] = numerator_a;
        multiplier[unit] = 18'(inverse);
        issue[unit] = 1'b1;
      end

      if (unit == NB_UNIT && pass_offset_4) begin
        multiplicand[unit] = numerator_b;
        multiplier[unit] = 18'(inverse);
        issue[unit] = 1'b1;
      end
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : shared
    fit_multiplier u_multiplier (
      .clk          (clk),
      .rst_n        (rst_n),
      .issue        (issue[unit]),
      .multiplicand (multiplicand[unit]),
      .multiplier   (multiplier[unit]),
      .product      (product[unit])
    );
  end

  // SEED AND SIDES
  logic signed [11:0] seed_slope;
  logic [8:0]         secant_excess;             // K - 1024
  logic [8:0]         seed_secant_excess;
  logic signed [12:0] tube_centre [4];
  logic signed [10:0] seed_offset [4];
  logic signed [14:0] threshold [4];
  logic [8:0]         reach [4];                 // (r * K) >> 10
  logic signed [13:0] hit_x [4];
  logic signed [23:0] seed_intercept;

  assign seed_slope = signed'({1'b0, bin, 3'b000}) - 12'sd1020;
  assign seed_intercept = product[0][39:16];

  tangent_secant_table u_secant (
    .slope_bin     (bin),
    .secant_excess (secant_excess)
  );

  always_ff @(posedge clk) begin
    if (now[STEP_SEED]) begin
      seed_secant_excess <= secant_excess;
    end
  end

  for (genvar layer = 0; layer < 4; layer++) begin : side
    logic signed [8:0]  tube_step;
    logic signed [20:0] seed_tilt;

    assign tube_step = signed'({1'b0, hit_tube[layer]}) - signed'({1'b0, base_tube});
    assign seed_tilt = 21'(seed_slope) * 21'(221 * layer_u(layer));

    always_ff @(posedge clk) begin
      if (now[STEP_SEED]) begin
        tube_centre[layer] <= 13'(13'(tube_step) * 13'sd510 + 13'(255 * (layer % 2)));
        seed_offset[layer] <= 11'(seed_tilt >>> 10);
      end

      if (now[STEP_THRESHOLD]) begin
        threshold[layer] <= 15'(tube_centre[layer]) - 15'(seed_offset[layer]);
        reach[layer] <= 9'(hit_radius[layer]) + 9'((17'(hit_radius[layer]) * 17'(seed_secant_excess)) >> 10);
      end

      if (now[STEP_SIDE]) begin
        if (seed_intercept >= 24'(threshold[layer])) begin
          hit_x[layer] <= 14'(tube_centre[layer]) + 14'(reach[layer]);
        end else begin
          hit_x[layer] <= 14'(tube_centre[layer]) - 14'(reach[layer]);
        end
      end
    end
  end

  // FIT SET
  logic [3:0] fit_mask;
  logic       rejected;
  logic [3:0] drop;
  logic [2:0] fit_hits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_mask <= '0;
      rejected <= 1'b0;
    end else if (now[STEP_SIDE]) begin
      fit_mask <= hit_valid;
      rejected <= 1'b0;
    end else if (now[STEP_CUT]) begin
      fit_mask <= fit_mask & ~drop;
      rejected <= |drop;
    end
  end

  assign fit_hits = 3'(fit_mask[0]) + 3'(fit_mask[1]) + 3'(fit_mask[2]) + 3'(fit_mask[3]);

  // WEIGHTED SUMS
  logic [7:0]         layer_state;
  logic [3:0]         table_a;
  logic signed [5:0]  table_b;
  logic [5:0]         table_c;
  logic [16:0]        table_inverse;
  logic signed [16:0] next_sum_x;
  logic signed [17:0] next_sum_ux;

  for (genvar layer = 0; layer < 4; layer++) begin : state
    assign layer_state[2*layer +: 2] = fit_mask[layer] ? (heavy[layer] ? 2'd2 : 2'd1) : 2'd0;
  end

  fit_state_table u_state_table (
    .layer_state (layer_state),
    .a_sum       (table_a),
    .b_sum       (table_b),
    .c_sum       (table_c),
    .inverse     (table_inverse)
  );

  always_comb begin
    next_sum_x = '0;
    next_sum_ux = '0;
    for (int layer = 0; layer < 4; layer++) begin
      if (fit_mask[layer]) begin
        next_sum_x += heavy[layer] ? 17'(hit_x[layer]) <<< 1 : 17'(hit_x[layer]);
        next_sum_ux += heavy[layer] ? 18'(hit_x[layer] * layer_u(layer)) <<< 1 : 18'(hit_x[layer] * layer_u(layer));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (now[STEP_SUMS_FIRST] || now[STEP_SUMS_LAST]) begin
      a_sum <= table_a;
      b_sum <= table_b;
      c_sum <= table_c;
      inverse <= table_inverse;
      sum_x <= next_sum_x;
      sum_ux <= next_sum_ux;
    end
  end

  // NUMERATORS
  always_ff @(posedge clk) begin
    if (pass_offset_2) begin
      numerator_a <= 24'(product[term_unit(0)] - product[term_unit(1)]);
    end

    if (pass_offset_3) begin
      numerator_b <= 24'(product[term_unit(2)] - product[term_unit(3)]);
    end
  end

  // RESIDUAL CUT
  logic signed [15:0] fit_intercept;
  logic signed [17:0] fit_slope;
  logic signed [15:0] offset_x [4];
  logic signed [17:0] slope;
  logic signed [19:0] slope_triple;
  logic signed [16:0] deviation [4];
  logic [15:0]        magnitude [4];

  assign fit_intercept = product[NA_UNIT][33:18];
  assign fit_slope = product[NB_UNIT][31:14];

  always_ff @(posedge clk) begin
    if (now[STEP_RESIDUAL]) begin
      slope <= fit_slope;
      slope_triple <= 20'(fit_slope) * 20'sd3;
    end
  end

  for (genvar layer = 0; layer < 4; layer++) begin : residual
    logic signed [19:0] slope_step;

    if (layer_u(layer) == 1) begin : up
      assign slope_step = 20'(slope);
    end else if (layer_u(layer) == 3) begin : up_triple
      assign slope_step = slope_triple;
    end else if (layer_u(layer) == -1) begin : down
      assign slope_step = -20'(slope);
    end else begin : down_triple
      assign slope_step = -slope_triple;
    end

    always_ff @(posedge clk) begin
      if (now[STEP_RESIDUAL]) begin
        offset_x[layer] <= 16'(hit_x[layer]) - fit_intercept;
      end

      if (now[STEP_DEVIATION]) begin
        deviation[layer] <= 17'(offset_x[layer]) - 17'(slope_step >>> 4);
      end

      if (now[STEP_MAGNITUDE]) begin
        magnitude[layer] <= deviation[layer][16] ? 16'(-deviation[layer]) : 16'(deviation[layer]);
      end
    end
  end

  // Equal residuals drop the lowest layer
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      drop[layer] = fit_mask[layer] && fit_hits >= 3'd3 && magnitude[layer] > 16'd24;
      for (int other = 0; other < 4; other++) begin
        if (other < layer && fit_mask[other] && magnitude[other] >= magnitude[layer]) begin
          drop[layer] = 1'b0;
        end
        if (other > layer && fit_mask[other] && magnitude[other] > magnitude[layer]) begin
          drop[layer] = 1'b0;
        end
      end
    end
  end

  // SEGMENT
  logic signed [31:0] slope_scaled;
  logic signed [17:0] slope_code;
  logic signed [11:0] slope_field;
  logic [19:0]        position;

  assign slope_scaled = 32'(fit_slope) * 32'sd4745;
  assign slope_code = 18'(slope_scaled >>> 14);
  assign position = 20'({base_tube, 9'b0}) - 20'({base_tube, 1'b0}) + 20'(fit_intercept);

  always_comb begin
    if (slope_code > 18'sd2047) begin
      slope_field = 12'sd2047;
    end else if (slope_code < -18'sd2048) begin
      slope_field = -12'sd2048;
    end else begin
      slope_field = 12'(slope_code);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= now[STEP_SEGMENT] && count >= 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (now[STEP_SEGMENT]) begin
      segment <= {position, slope_field, rejected, fit_hits, bunch_crossing};
    end
  end

endmodule
