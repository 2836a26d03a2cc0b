// Segment output register at the east end of the result bus.
module collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [47:0] res_segment,
  input  logic        qmin_load,          // first cycle of a run
  input  logic [3:0]  qmin_hold,          // fabric domain, still at qmin_load
  output logic        seg_valid,
  output logic [47:0] seg_data
);

  logic       data_clk;
  logic [3:0] qmin_copy;
  logic       quality_pass;
  logic       send;

  // QUALITY THRESHOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qmin_copy <= 4'd0;
    end else if (qmin_load) begin
      qmin_copy <= qmin_hold;
    end
  end

  assign quality_pass = (res_segment[14:12] >= qmin_copy[2:0]) & !(qmin_copy[3] & res_segment[15]);
  assign send = res_valid & quality_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= send;
    end
  end

  // SEGMENT DATA
  // Clocked only to load a segment or to clear the one just presented.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (res_valid | seg_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_data <= '0;
    end else begin
      seg_data <= send ? res_segment : '0;
    end
  end

endmodule
