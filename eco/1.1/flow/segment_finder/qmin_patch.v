// Release 1.1's functional change as a patch on release 1.0's netlist.
module qmin_patch (
  input  wire        fabric_clk,          // leaf nets of the existing trees
  input  wire        clk,
  input  wire        ahb_rst_n,           // existing reset nets
  input  wire        core_rst_n,
  input  wire        ahb_hresetn,         // the port, a term of the hold enable
  input  wire        ahb_hsel,
  input  wire        ahb_htrans,          // ahb_htrans[1]
  input  wire        ahb_hready,
  input  wire [15:2] ahb_haddr,
  input  wire [3:0]  ahb_hwdata,
  input  wire        hreadyout,           // register outputs of release 1.0
  input  wire        hresp,
  input  wire        access_write,
  input  wire        stop,
  input  wire        acknowledge_sync,
  input  wire        stop_sync,
  input  wire        stop_history,
  input  wire        access_bad_next,     // D inputs of release 1.0
  input  wire        hreadyout_next,
  input  wire        hresp_next,
  input  wire        stop_next,
  input  wire [3:0]  read_value_next,
  input  wire        seg_valid_next,
  input  wire [47:0] seg_data_next,
  output wire        access_bad_eco,      // new D inputs
  output wire        hreadyout_eco,
  output wire        hresp_eco,
  output wire        stop_eco,
  output wire [3:0]  read_value_eco,
  output wire        seg_valid_eco,
  output wire [47:0] seg_data_eco
);

  reg  [3:0] qmin;
  reg  [3:0] qmin_hold;
  reg  [3:0] qmin_copy;
  reg        access_qmin;
  wire       transfer;
  wire       decode_qmin;
  wire       first_data_cycle;
  wire       qmin_refused;
  wire       quality_pass;

  // AHB SLAVE
  // Release 1.0's refusal reaches hresp's D input in a first data cycle, so
  // the write enable of QMIN takes it from there.
  assign transfer = ahb_hsel & ahb_htrans & ahb_hready;
  assign decode_qmin = ahb_haddr == 14'h0004;
  assign first_data_cycle = !hreadyout & !hresp;
  assign qmin_refused = access_write & access_qmin & !(stop & acknowledge_sync);

  assign access_bad_eco = access_bad_next & !(transfer & decode_qmin);
  assign hreadyout_eco = hreadyout_next & !(first_data_cycle & qmin_refused);
  assign hresp_eco = hresp_next | (first_data_cycle & qmin_refused);
  assign stop_eco = qmin_refused ? stop : stop_next;
  assign read_value_eco = read_value_next | ({4{access_qmin}} & qmin);

  always @(posedge fabric_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      access_qmin <= 1'b0;
    end else if (transfer) begin
      access_qmin <= decode_qmin;
    end
  end

  always @(posedge fabric_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      qmin <= 4'd0;
    end else if (first_data_cycle & access_write & access_qmin & !(hresp_next | qmin_refused)) begin
      qmin <= ahb_hwdata;
    end
  end

  always @(posedge fabric_clk) begin
    if (stop & acknowledge_sync & ahb_hresetn) begin
      qmin_hold <= qmin;
    end
  end

  // COLLECTOR
  // Release 1.0's segment D inputs are zero unless res_valid is high, so the
  // quality is read from them.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      qmin_copy <= 4'd0;
    end else if (!stop_sync & stop_history) begin
      qmin_copy <= qmin_hold;
    end
  end

  assign quality_pass = (seg_data_next[14:12] >= qmin_copy[2:0]) & !(qmin_copy[3] & seg_data_next[15]);
  assign seg_valid_eco = seg_valid_next & quality_pass;
  assign seg_data_eco = seg_data_next & {48{quality_pass}};

endmodule
