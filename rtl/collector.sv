// Segment output register at the east end of the result bus.
module collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [47:0] res_segment,
  output logic        seg_valid,
  output logic [47:0] seg_data
);

  logic data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= res_valid;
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
      seg_data <= res_valid ? res_segment : '0;
    end
  end

endmodule
