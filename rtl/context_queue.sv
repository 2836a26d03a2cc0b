// Window contexts waiting for their line fit.
module context_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [11:0] write_bunch_crossing,
  input  logic [3:0]  write_hit_valid,
  input  logic [31:0] write_tube,
  input  logic [31:0] write_radius,

  input  logic        release_head,
  output logic [11:0] head_bunch_crossing,
  output logic [3:0]  head_hit_valid,
  output logic [31:0] head_tube,
  output logic [31:0] head_radius
);

  // A context is written at c0+1 and released at c0+83, with windows at
  // least 24 cycles apart, so four entries never overflow.
  localparam int ENTRIES = 4;

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [79:0] entry [ENTRIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (release_head) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // ENTRIES
  for (genvar index = 0; index < ENTRIES; index++) begin : slot
    logic gated_clk;

    logic [79:0] content;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      content <= {write_bunch_crossing, write_hit_valid, write_tube, write_radius};
    end

    assign entry[index] = content;
  end

  assign {head_bunch_crossing, head_hit_valid, head_tube, head_radius} = entry[read_pointer];

endmodule
