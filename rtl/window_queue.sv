// Eight-window queue between the window builder and the dispatcher.
module window_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [79:0] write_data,
  input  logic        pop,
  output logic        not_empty,
  output logic [79:0] head_data,
  output logic [15:0] drop_count_gray
);

  // POINTERS AND FILL
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fill;
  logic       full;
  logic       accept;
  logic       drop;

  assign full = fill[3];
  assign accept = write_valid && !full;
  assign drop = write_valid && full;
  assign not_empty = fill != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill + 4'(accept) - 4'(pop);
    end
  end

  // STORAGE
  logic [7:0][79:0] entry;

  for (genvar index = 0; index < 8; index++) begin : slot
    logic        gated_clk;
    logic [79:0] held;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == index),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= write_data;
    end

    assign entry[index] = held;
  end

  assign head_data = entry[read_pointer];

  // DROP COUNT
  // The count is kept in Gray code alone, because the fabric samples every
  // bit through its own synchronizer. It stops at 0xFFFF, Gray 0x8000.
  logic [15:0] drop_count;
  logic [15:0] next_drop_count;
  logic        saturated;

  for (genvar index = 0; index < 16; index++) begin : decode
    assign drop_count[index] = ^drop_count_gray[15:index];
  end

  assign saturated = drop_count_gray == 16'h8000;
  assign next_drop_count = drop_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_gray <= 16'd0;
    end else if (drop && !saturated) begin
      drop_count_gray <= next_drop_count ^ (next_drop_count >> 1);
    end
  end

  // CHECKS
  pop_from_empty: assert property (@(posedge clk) pop |-> not_empty);

endmodule
