// Common tangents of one hit pair per cycle, reduced to a slope bin and an intercept.
module tangent_unit (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               slot_first,
  input  logic               slot_last,
  input  logic               slot_valid,
  input  logic [1:0]         slot_tangent,  // bit 0 root sign, bit 1 inner
  input  logic [1:0]         layer_a,
  input  logic [1:0]         layer_b,
  input  logic signed [12:0] x_a,
  input  logic signed [12:0] x_b,
  input  logic [7:0]         radius_a,
  input  logic [7:0]         radius_b,

  output logic               vote_first,
  output logic               vote_last,
  output logic               vote_valid,
  output logic [7:0]         vote_bin,
  output logic signed [15:0] vote_intercept
);

  // A register named _n, or index n of a _pipe array, is loaded at the end
  // of stage n. The slot is on the inputs in stage 0 and on the vote ports
  // in stage 32.

  // PAYLOAD CARRIED ALONG
  logic signed [12:0] centre_pipe [1:31];
  logic [7:0]         radius_pipe [1:30];
  logic [1:0]         layer_pipe [1:28];
  logic [1:0]         gap_pipe [1:3];
  logic               side_negative_pipe [2:31];
  logic               conjugate_pipe [2:17];
  logic signed [9:0]  lean_pipe [2:16];
  logic signed [21:0] half_product_pipe [3:17];    // D * H / 2, as D * H is even
  logic [22:0]        plain_magnitude_pipe [4:17];
  logic               plain_negative_pipe [4:17];
  logic               slope_negative_pipe [18:28];
  logic [7:0]         bin_pipe [29:31];

  // CONTROL PIPELINE
  logic [31:1] first_pipe;
  logic [31:1] last_pipe;
  logic [31:1] live_pipe;                        // slot can still vote
  logic        radicand_negative;
  logic        in_range_28;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe <= '0;
      last_pipe <= '0;
      live_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[30:1], slot_first};
      last_pipe <= {last_pipe[30:1], slot_last};
      live_pipe <= {live_pipe[30:29], live_pipe[28] & in_range_28,
                    live_pipe[27:4], live_pipe[3] & ~radicand_negative,
                    live_pipe[2:1], slot_valid};
    end
  end

  // STAGE 1: DISTANCE AND RADIUS TERM
  logic signed [13:0] separation;
  logic signed [12:0] distance_1;                // |D| <= 2550
  logic signed [9:0]  radius_term_1;             // -255 to 510
  logic [1:0]         tangent_1;

  assign separation = 14'(x_b) - 14'(x_a);

  always_ff @(posedge clk) begin
    distance_1 <= separation[12:0];
    radius_term_1 <= slot_tangent[1] ? 10'({2'b00, radius_b} + {2'b00, radius_a})
                                     : 10'({2'b00, radius_b} - {2'b00, radius_a});
    tangent_1 <= slot_tangent;
  end

  // The datapath is sized for |D| <= 2550, which keeps X below 2^23. Tubes of
  // one window lie within four pitches, so |D| stays at 2295 or less. The
  // check waits for the reset, because the slot registers power up at random.
  always_ff @(posedge clk) begin
    if (rst_n && slot_valid) begin
      distance_in_range: assert (separation <= 14'sd2550 && separation >= -14'sd2550);
    end
  end

  // STAGE 2: PARTIAL PRODUCTS
  logic signed [18:0] square_low_2;
  logic [16:0]        square_high_2;             // bits that reach D^2
  logic signed [14:0] radius_low_2;
  logic [12:0]        radius_high_2;             // bits that reach R^2
  logic signed [20:0] height_base_2;             // D * 221
  logic               conjugate;
  logic               distance_positive;
  logic               wide_inner;
  logic signed [9:0]  lean;                      // R with the sign of its root term
  logic               side_negative;

  assign distance_positive = ~distance_1[12] && distance_1 != 13'sd0;

  // The first form cancels where D and the root term s R have opposite signs.
  assign conjugate = radius_term_1 != 10'sd0 && ((tangent_1[0] ^ radius_term_1[9]) ? distance_positive : distance_1[12]);

  // Only the nearest layer pair can have H <= R, because R stays below 884.
  assign wide_inner = gap_pipe[1] == 2'd1 && radius_term_1 >= 10'sd442;

  assign lean = (conjugate ^ tangent_1[0]) ? -radius_term_1 : radius_term_1;

  always_comb begin
    if (!tangent_1[1]) begin
      side_negative = ~tangent_1[0];
    end else if (wide_inner) begin
      side_negative = distance_positive;
    end else begin
      side_negative = tangent_1[0];
    end
  end

  always_ff @(posedge clk) begin
    square_low_2 <= 19'(distance_1) * 19'($signed({1'b0, distance_1[5:0]}));
    square_high_2 <= 17'(distance_1) * 17'($signed(distance_1[12:6]));
    radius_low_2 <= 15'(radius_term_1) * 15'($signed({1'b0, radius_term_1[4:0]}));
    radius_high_2 <= 13'(radius_term_1) * 13'($signed(radius_term_1[9:5]));
    height_base_2 <= 21'(distance_1) * 21'sd221;
  end

  // STAGE 3: PRODUCT SUMS
  logic [22:0]        distance_square_3;         // below 2550^2
  logic [17:0]        radius_square_3;           // below 510^2
  logic signed [21:0] half_product;

  always_comb begin
    case (gap_pipe[2])
      2'd1: half_product = 22'(height_base_2);
      2'd2: half_product = 22'(height_base_2) <<< 1;
      2'd3: half_product = 22'(height_base_2) + (22'(height_base_2) <<< 1);
      default: half_product = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    distance_square_3 <= (23'(square_high_2) << 6) + 23'(square_low_2);
    radius_square_3 <= (18'(radius_high_2) << 5) + 18'(radius_low_2);
  end

  // STAGE 4: RADICAND AND ROOT-FREE TERM
  logic [20:0]        height_square;
  logic signed [24:0] radicand_full;
  logic [22:0]        plain_pick;
  logic signed [23:0] plain_term;
  logic [22:0]        plain_flip;
  logic [22:0]        plain_magnitude;
  logic [23:0]        radicand_4;

  always_comb begin
    case (gap_pipe[3])
      2'd1: height_square = 21'd195364;
      2'd2: height_square = 21'd781456;
      2'd3: height_square = 21'd1758276;
      default: height_square = 21'd0;
    endcase
  end

  assign radicand_full = 25'(distance_square_3) + 25'(height_square) - 25'(radius_square_3);
  assign radicand_negative = radicand_full[24];

  assign plain_pick = conjugate_pipe[3] ? distance_square_3 : 23'(height_square);
  assign plain_term = 24'(plain_pick) - 24'(radius_square_3);
  assign plain_flip = 23'(radius_square_3) - plain_pick;
  assign plain_magnitude = plain_term[23] ? plain_flip : plain_term[22:0];

  always_ff @(posedge clk) begin
    radicand_4 <= radicand_full[23:0];
  end

  // STAGES 5 TO 16: SQUARE ROOT
  logic [11:0] root_16;

  integer_sqrt #(
    .WIDTH (24)
  ) u_root (
    .clk      (clk),
    .radicand (radicand_4),
    .root     (root_16)
  );

  // STAGE 17: ROOT TIMES RADIUS TERM
  logic signed [15:0] offset_low_17;
  logic signed [15:0] offset_high_17;

  always_ff @(posedge clk) begin
    offset_low_17 <= 16'(lean_pipe[16]) * 16'($signed({1'b0, root_16[5:0]}));
    offset_high_17 <= 16'(lean_pipe[16]) * 16'($signed({1'b0, root_16[11:6]}));
  end

  // STAGE 18: NUMERATOR AND DENOMINATOR
  logic signed [23:0] root_term;                 // |G| < 2^23
  logic [22:0]        root_flip;
  logic [22:0]        root_magnitude;
  logic [22:0]        numerator_18;
  logic [22:0]        denominator_18;

  // The term and its negation are summed side by side, so the magnitude
  // costs a multiplexer rather than a negation after the sum.
  assign root_term = (24'(half_product_pipe[17]) <<< 1) + (24'(offset_high_17) <<< 6) + 24'(offset_low_17);
  assign root_flip = -(23'(half_product_pipe[17]) <<< 1) - (23'(offset_high_17) <<< 6) - 23'(offset_low_17);
  assign root_magnitude = root_term[23] ? root_flip : root_term[22:0];

  always_ff @(posedge clk) begin
    numerator_18 <= conjugate_pipe[17] ? plain_magnitude_pipe[17] : root_magnitude;
    denominator_18 <= conjugate_pipe[17] ? root_magnitude : plain_magnitude_pipe[17];
  end

  // STAGES 19 TO 28: SLOPE DIVISION
  logic [9:0] slope_magnitude_28;

  divider #(
    .WIDTH          (23),
    .QUOTIENT_WIDTH (10)
  ) u_slope (
    .clk         (clk),
    .numerator   (numerator_18),
    .denominator (denominator_18),
    .quotient    (slope_magnitude_28),
    .in_range    (in_range_28)
  );

  // STAGE 29: SLOPE BIN AND SECANT
  logic signed [10:0] slope_plus;
  logic signed [10:0] slope_minus;
  logic               lever_negative;
  logic [7:0]         slope_bin;
  logic [8:0]         secant_excess;             // K - 1024
  logic [8:0]         secant_excess_29;
  logic signed [10:0] lever_code_29;             // q * sign(u)
  logic               lever_three_29;            // |u| = 3

  assign slope_plus = {1'b0, slope_magnitude_28};
  assign slope_minus = -slope_plus;
  assign slope_bin = slope_negative_pipe[28] ? {~slope_minus[10], slope_minus[9:3]}
                                             : {1'b1, slope_magnitude_28[9:3]};
  assign lever_negative = slope_negative_pipe[28] ^ ~layer_pipe[28][1];

  tangent_secant_table u_secant (
    .slope_bin     (slope_bin),
    .secant_excess (secant_excess)
  );

  always_ff @(posedge clk) begin
    secant_excess_29 <= secant_excess;
    lever_code_29 <= lever_negative ? slope_minus : slope_plus;
    lever_three_29 <= layer_pipe[28][1] ~^ layer_pipe[28][0];
  end

  // STAGE 30: INTERCEPT PRODUCTS
  logic signed [18:0] lever_30;                  // q * sign(u) * 221
  logic [7:0]         reach_low_30;              // low product over 32
  logic [11:0]        reach_high_30;
  logic               lever_three_30;

  always_ff @(posedge clk) begin
    lever_30 <= 19'(lever_code_29) * 19'sd221;
    reach_low_30 <= 8'((13'(radius_pipe[29]) * 13'(secant_excess_29[4:0])) >> 5);
    reach_high_30 <= 12'(radius_pipe[29]) * 12'(secant_excess_29[8:5]);
    lever_three_30 <= lever_three_29;
  end

  // STAGE 31: INTERCEPT TERMS
  logic signed [20:0] lever_full;
  logic [11:0]        reach_sum;
  logic signed [10:0] slope_offset_31;
  logic [8:0]         radius_offset_31;

  assign lever_full = lever_three_30 ? 21'(lever_30) + (21'(lever_30) <<< 1) : 21'(lever_30);

  // (ra * K) >> 10 is ra plus the excess product over 1024
  assign reach_sum = reach_high_30 + 12'(reach_low_30);

  always_ff @(posedge clk) begin
    slope_offset_31 <= 11'(lever_full >>> 10);
    radius_offset_31 <= 9'(radius_pipe[30]) + 9'(reach_sum >> 5);
  end

  // STAGE 32: VOTE
  logic signed [15:0] centre_offset;
  logic signed [15:0] intercept;

  assign centre_offset = 16'(centre_pipe[31]) - 16'(slope_offset_31);
  assign intercept = side_negative_pipe[31] ? centre_offset + 16'(radius_offset_31)
                                            : centre_offset - 16'(radius_offset_31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_first <= 1'b0;
      vote_last <= 1'b0;
      vote_valid <= 1'b0;
      vote_bin <= '0;
      vote_intercept <= '0;
    end else begin
      vote_first <= first_pipe[31];
      vote_last <= last_pipe[31];
      vote_valid <= live_pipe[31];
      vote_bin <= live_pipe[31] ? bin_pipe[31] : 8'd0;
      vote_intercept <= live_pipe[31] ? intercept : 16'sd0;
    end
  end

  // PAYLOAD SHIFT
  always_ff @(posedge clk) begin
    centre_pipe[1] <= x_a;
    for (int n = 2; n <= 31; n++) begin
      centre_pipe[n] <= centre_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    radius_pipe[1] <= radius_a;
    for (int n = 2; n <= 30; n++) begin
      radius_pipe[n] <= radius_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    layer_pipe[1] <= layer_a;
    for (int n = 2; n <= 28; n++) begin
      layer_pipe[n] <= layer_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    gap_pipe[1] <= layer_b - layer_a;
    for (int n = 2; n <= 3; n++) begin
      gap_pipe[n] <= gap_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    side_negative_pipe[2] <= side_negative;
    for (int n = 3; n <= 31; n++) begin
      side_negative_pipe[n] <= side_negative_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    conjugate_pipe[2] <= conjugate;
    for (int n = 3; n <= 17; n++) begin
      conjugate_pipe[n] <= conjugate_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    lean_pipe[2] <= lean;
    for (int n = 3; n <= 16; n++) begin
      lean_pipe[n] <= lean_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    half_product_pipe[3] <= half_product;
    for (int n = 4; n <= 17; n++) begin
      half_product_pipe[n] <= half_product_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    plain_magnitude_pipe[4] <= plain_magnitude;
    plain_negative_pipe[4] <= plain_term[23];
    for (int n = 5; n <= 17; n++) begin
      plain_magnitude_pipe[n] <= plain_magnitude_pipe[n-1];
      plain_negative_pipe[n] <= plain_negative_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    slope_negative_pipe[18] <= plain_negative_pipe[17] ^ root_term[23];
    for (int n = 19; n <= 28; n++) begin
      slope_negative_pipe[n] <= slope_negative_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    bin_pipe[29] <= slope_bin;
    for (int n = 30; n <= 31; n++) begin
      bin_pipe[n] <= bin_pipe[n-1];
    end
  end

endmodule
