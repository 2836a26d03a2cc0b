// AHB-Lite slave with the control registers and port 0 of the r-t tables.
module ahb_slave (
  input  logic        clk,                // fabric clock
  input  logic        rst_n,              // AHB reset, released synchronously
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [7:0]  ahb_hwdata,         // only the low byte is decoded
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        stop,
  input  logic        acknowledge,        // core domain
  input  logic [15:0] drop_count_gray,    // core domain
  output logic [1:0]  table_csb,          // table A, table B
  output logic        table_web,
  output logic [9:0]  table_addr,
  output logic [7:0]  table_din,
  input  logic [15:0] table_dout          // table B in [15:8]
);

  localparam logic [31:0] BLOCK_ID = 32'h5346_0001;

  logic        transfer;
  logic        register_space;
  logic        decode_ctrl;
  logic        decode_status;
  logic        decode_drops;
  logic        decode_id;
  logic        decode_table_a;
  logic        decode_table_b;
  logic        access_write;
  logic        access_ctrl;
  logic        access_status;
  logic        access_drops;
  logic        access_id;
  logic        access_table;
  logic        access_table_b;
  logic        access_bad;
  logic [9:0]  access_index;
  logic        first_data_cycle;
  logic        error_first_cycle;
  logic        acknowledge_sync;
  logic        stop_change;
  logic        refused;
  logic        table_write;
  logic [15:0] drop_gray_sync;
  logic [15:0] drop_count;
  logic [7:0]  table_byte;
  logic        read_okay;
  logic        read_id;
  logic [15:0] read_value;

  // SYNCHRONIZERS
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : drop_sync
    sync_bit #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (drop_count_gray[bit_index]),
      .q     (drop_gray_sync[bit_index])
    );

    assign drop_count[bit_index] = ^drop_gray_sync[15:bit_index];
  end

  // ADDRESS DECODE
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign register_space = ahb_haddr[15:4] == 12'h000;
  assign decode_ctrl = register_space & (ahb_haddr[3:2] == 2'd0);
  assign decode_status = register_space & (ahb_haddr[3:2] == 2'd1);
  assign decode_drops = register_space & (ahb_haddr[3:2] == 2'd2);
  assign decode_id = register_space & (ahb_haddr[3:2] == 2'd3);
  assign decode_table_a = ahb_haddr[15:12] == 4'h1;
  assign decode_table_b = ahb_haddr[15:12] == 4'h2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_ctrl <= 1'b0;
      access_status <= 1'b0;
      access_drops <= 1'b0;
      access_id <= 1'b0;
      access_table <= 1'b0;
      access_table_b <= 1'b0;
      access_bad <= 1'b0;
    end else if (transfer) begin
      access_write <= ahb_hwrite;
      access_ctrl <= decode_ctrl;
      access_status <= decode_status;
      access_drops <= decode_drops;
      access_id <= decode_id;
      access_table <= decode_table_a | decode_table_b;
      access_table_b <= decode_table_b;
      access_bad <= !(register_space | decode_table_a | decode_table_b)
                  | (ahb_hwrite & register_space & !decode_ctrl);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      access_index <= ahb_haddr[11:2];
    end
  end

  // RESPONSE
  // The two response registers also hold the transfer state. Both are low
  // only in D1, and hresp is high with hreadyout low only in D2 of an ERROR.
  assign first_data_cycle = !ahb_hreadyout & !ahb_hresp;
  assign error_first_cycle = !ahb_hreadyout & ahb_hresp;

  assign stop_change = access_ctrl & (ahb_hwdata[0] != stop) & (acknowledge_sync != stop);
  assign refused = access_bad | (access_write & access_table & !(stop & acknowledge_sync))
                 | (access_write & stop_change);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= !(transfer | (first_data_cycle & refused));
      ahb_hresp <= (first_data_cycle & refused) | error_first_cycle;
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop <= 1'b1;
    end else if (first_data_cycle & access_write & access_ctrl & !refused) begin
      stop <= ahb_hwdata[0];
    end
  end

  // TABLE PORT
  // A read is addressed from the bus in its address phase and a write from
  // the held index in D1. The two never meet, because hready is low in D1.
  assign table_write = first_data_cycle & access_write & access_table & stop & acknowledge_sync;
  assign table_csb[0] = !(table_write | (transfer & !ahb_hwrite & decode_table_a));
  assign table_csb[1] = !(table_write | (transfer & !ahb_hwrite & decode_table_b));
  assign table_web = !table_write;
  assign table_addr = first_data_cycle ? access_index : ahb_haddr[11:2];
  assign table_din = ahb_hwdata[7:0];

  // READ DATA
  assign table_byte = access_table_b ? table_dout[15:8] : table_dout[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_okay <= 1'b0;
      read_id <= 1'b0;
    end else begin
      read_okay <= first_data_cycle & !access_write & !access_bad & !access_id;
      read_id <= first_data_cycle & !access_write & access_id;
    end
  end

  always_ff @(posedge clk) begin
    read_value <= ({16{access_ctrl}} & {15'd0, stop})
                | ({16{access_status}} & {15'd0, acknowledge_sync})
                | ({16{access_drops}} & drop_count)
                | ({16{access_table}} & {8'd0, table_byte});
  end

  assign ahb_hrdata = ({32{read_okay}} & {16'd0, read_value}) | ({32{read_id}} & BLOCK_ID);

endmodule
