// Hit input registers and r-t lookup of both lanes.
module hit_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic [1:0]  hit_valid,
  input  logic [63:0] hit_data,
  output logic [1:0]  table_csb,      // lane 0 reads table A, lane 1 table B
  output logic [19:0] table_addr,
  input  logic [15:0] table_dout,
  output logic [1:0]  lookup_valid,
  output logic [63:0] lookup_data,
  output logic [15:0] lookup_radius
);

  for (genvar lane = 0; lane < 2; lane++) begin : lane_path
    logic        input_enable;
    logic        input_clk;
    logic        input_valid;
    logic [31:0] input_word;
    logic        address_clk;
    logic        address_valid;
    logic [21:0] address_hit;     // layer, tube, bunch crossing
    logic        lookup_clk;
    logic        lookup_hit_valid;
    logic [21:0] lookup_hit;
    logic [7:0]  radius;

    // INPUT REGISTER
    assign input_enable = hit_valid[lane] & run;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (input_enable),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        input_valid <= 1'b0;
      end else begin
        input_valid <= input_enable;
      end
    end

    always_ff @(posedge input_clk) begin
      input_word <= hit_data[32*lane +: 32];
    end

    // TABLE ADDRESS
    assign table_csb[lane] = !input_valid;
    assign table_addr[10*lane +: 10] = input_word[21:12];

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (input_valid),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address_valid <= 1'b0;
      end else begin
        address_valid <= input_valid;
      end
    end

    always_ff @(posedge address_clk) begin
      address_hit <= {input_word[31:22], input_word[11:0]};
    end

    // LOOKUP REGISTER
    // The table's read data is valid only until the next rising edge, so it
    // is captured with the hit at the end of the read cycle.
    clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      (address_valid),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_hit_valid <= 1'b0;
      end else begin
        lookup_hit_valid <= address_valid;
      end
    end

    always_ff @(posedge lookup_clk) begin
      lookup_hit <= address_hit;
      radius <= table_dout[8*lane +: 8];
    end

    // OUTPUTS TO THE BUILDER
    assign lookup_valid[lane] = lookup_hit_valid;
    assign lookup_radius[8*lane +: 8] = radius;

    // The drift time is not kept past the lookup, so its field reads as zero.
    assign lookup_data[32*lane +: 32] = {lookup_hit[21:12], 10'd0, lookup_hit[11:0]};
  end

endmodule
