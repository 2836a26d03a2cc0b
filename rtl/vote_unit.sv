// Slope histogram of one engine and its best bin.
module vote_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        vote_first,
  input  logic        vote_last,
  input  logic        vote_valid,
  input  logic [7:0]  vote_bin,
  input  logic [15:0] vote_intercept,
  output logic        best_valid,
  output logic [7:0]  best_bin,
  output logic [4:0]  best_count,
  output logic [23:0] best_intercept_sum
);

  // STAGE W AND THE TWO CYCLES AFTER IT
  logic [2:0]       result_valid;
  logic [2:0][7:0]  result_bin;
  logic [2:0][31:0] result_word;      // count, epoch, intercept sum
  logic             result_last;

  // BANK
  logic [31:0] read_data;

  histogram_bank u_bank (
    .clk           (clk),
    .write_enable  (result_valid[0]),
    .write_address (result_bin[0]),
    .write_data    (result_word[0]),
    .read_enable   (vote_valid),
    .read_address  (vote_bin),
    .read_data     (read_data)
  );

  // STAGE D
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic [7:0]  read_bin;
  logic [15:0] read_intercept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= vote_valid;
      read_first <= vote_first;
      read_last <= vote_last;
    end
  end

  always_ff @(posedge clk) begin
    read_bin <= vote_bin;
    read_intercept <= vote_intercept;
  end

  // EPOCH
  logic [2:0] epoch;
  logic       capture_first;
  logic [2:0] current_epoch;
  logic       clearing;

  assign current_epoch = capture_first ? epoch + 3'd1 : epoch;
  assign clearing = capture_first && current_epoch == 3'd0;

  // The epoch leaves reset at 7, so the first window is epoch 0 and clears
  // the written vector, which therefore needs no reset of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 3'd7;
    end else begin
      epoch <= current_epoch;
    end
  end

  // WRITTEN VECTOR
  logic [15:0][15:0] written;
  logic              mark;
  logic [15:0]       mark_bit;

  assign mark = result_valid[0] && result_word[0][26:24] == current_epoch;
  assign mark_bit = 16'd1 << result_bin[0][3:0];

  for (genvar group = 0; group < 16; group++) begin : written_group
    logic        gated_clk;
    logic [15:0] bits;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clearing || (mark && result_bin[0][7:4] == group)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= clearing ? 16'd0 : bits | mark_bit;
    end

    assign written[group] = bits;
  end

  // STAGE C
  logic        capture_valid;
  logic        capture_last;
  logic [7:0]  capture_bin;
  logic [15:0] capture_intercept;
  logic [31:0] capture_data;
  logic        capture_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      capture_first <= read_first;
      capture_last <= read_last;
    end
  end

  // The written bit is looked up a cycle early, beside the bank. A bit set
  // in between belongs to a result that is still forwarded in stage C.
  always_ff @(posedge clk) begin
    capture_bin <= read_bin;
    capture_intercept <= read_intercept;
    capture_data <= read_data;
    capture_written <= written[read_bin[7:4]][read_bin[3:0]] && !clearing;
  end

  // NEWEST VALUE OF THE BIN
  logic [2:0]  forward;
  logic [31:0] source_word;
  logic        source_bank;
  logic        source_current;

  for (genvar age = 0; age < 3; age++) begin : match
    assign forward[age] = result_valid[age] && result_bin[age] == capture_bin;
  end

  always_comb begin
    if (forward[0]) begin
      source_word = result_word[0];
    end else if (forward[1]) begin
      source_word = result_word[1];
    end else if (forward[2]) begin
      source_word = result_word[2];
    end else begin
      source_word = capture_data;
    end
  end

  assign source_bank = forward == 3'd0;
  assign source_current = source_word[26:24] == current_epoch && !(source_bank && (!capture_written || clearing));

  // NEW RESULT
  logic [4:0]  source_count;
  logic [4:0]  counted;
  logic [23:0] intercept;
  logic [23:0] summed;
  logic [4:0]  new_count;
  logic [23:0] new_sum;

  assign source_count = source_word[31:27];
  assign counted = source_count == 5'd31 ? 5'd31 : source_count + 5'd1;
  assign intercept = 24'(signed'(capture_intercept));
  assign summed = source_word[23:0] + intercept;
  assign new_count = source_current ? counted : 5'd1;
  assign new_sum = source_current ? summed : intercept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 3'd0;
      result_last <= 1'b0;
    end else begin
      result_valid <= {result_valid[1:0], capture_valid};
      result_last <= capture_last;
    end
  end

  always_ff @(posedge clk) begin
    result_bin <= {result_bin[1:0], capture_bin};
    result_word <= {result_word[1:0], new_count, current_epoch, new_sum};
  end

  // LEADING BIN
  logic [4:0]  leader_count;
  logic [7:0]  leader_bin;
  logic [23:0] leader_sum;
  logic [4:0]  base_count;
  logic        take;

  assign base_count = capture_first ? 5'd0 : leader_count;
  assign take = capture_valid && new_count > base_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leader_count <= 5'd0;
    end else if (take) begin
      leader_count <= new_count;
    end else if (capture_first) begin
      leader_count <= 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      leader_bin <= capture_bin;
      leader_sum <= new_sum;
    end else if (capture_first) begin
      leader_bin <= 8'd0;
      leader_sum <= 24'd0;
    end
  end

  // BEST OUTPUT
  logic best_gated_clk;

  clock_gate u_best_clock_gate (
    .clk         (clk),
    .enable      (result_last),
    .test_enable (scan_en),
    .gated_clk   (best_gated_clk)
  );

  always_ff @(posedge best_gated_clk) begin
    best_bin <= leader_bin;
    best_count <= leader_count;
    best_intercept_sum <= leader_sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= result_last;
    end
  end

  // CHECKS
  logic [4:0] window_votes;
  logic [4:0] votes_so_far;

  assign votes_so_far = (capture_first ? 5'd0 : window_votes) + 5'(capture_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_votes <= 5'd0;
    end else begin
      window_votes <= votes_so_far;
      assert (!capture_valid || new_count <= votes_so_far);
      assert (leader_count <= window_votes);
    end
  end

endmodule
