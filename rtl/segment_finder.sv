// Top level of the segment finder.
module segment_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,
  input  logic [1:0]  hit_valid,
  input  logic [63:0] hit_data,
  output logic        seg_valid,
  output logic [47:0] seg_data,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,        // not decoded
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_rst_n;
  logic        run;
  logic        acknowledge;
  logic        stop;

  logic [1:0]  fabric_table_csb;
  logic        fabric_table_web;
  logic [9:0]  fabric_table_addr;
  logic [7:0]  fabric_table_din;
  logic [15:0] fabric_table_dout;
  logic [1:0]  lookup_table_csb;
  logic [19:0] lookup_table_addr;
  logic [15:0] lookup_table_dout;

  logic [1:0]  lookup_valid;
  logic [63:0] lookup_data;
  logic [15:0] lookup_radius;
  logic        window_valid;
  logic [79:0] window_data;
  logic        queue_not_empty;
  logic [79:0] queue_head;
  logic        queue_pop;
  logic [15:0] drop_count_gray;

  logic        dispatch_valid;
  logic [3:0]  dispatch_target;
  logic [11:0] dispatch_bx;
  logic [3:0]  dispatch_hit_valid;
  logic [31:0] dispatch_tube;
  logic [31:0] dispatch_radius;

  logic [3:1]       engine_win_valid;      // window bus into engine k
  logic [3:1][3:0]  engine_win_target;
  logic [3:1][11:0] engine_win_bx;
  logic [3:1][3:0]  engine_win_hit_valid;
  logic [3:1][31:0] engine_win_tube;
  logic [3:1][31:0] engine_win_radius;
  logic [4:1]       engine_res_valid;      // result bus out of engine k - 1
  logic [4:1][47:0] engine_res_segment;

  logic [3:0]       vote_first;
  logic [3:0]       vote_last;
  logic [3:0]       vote_valid;
  logic [3:0][7:0]  vote_bin;
  logic [3:0][15:0] vote_intercept;
  logic [3:0]       best_valid;
  logic [3:0][7:0]  best_bin;
  logic [3:0][4:0]  best_count;
  logic [3:0][23:0] best_intercept_sum;

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = 8'd0;

  // RESET AND STOP
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  stop_control u_stop_control (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .stop        (stop),
    .run         (run),
    .acknowledge (acknowledge)
  );

  // AHB SLAVE
  ahb_slave u_ahb_slave (
    .clk             (fabric_clk),
    .rst_n           (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata[7:0]),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .stop            (stop),
    .acknowledge     (acknowledge),
    .drop_count_gray (drop_count_gray),
    .table_csb       (fabric_table_csb),
    .table_web       (fabric_table_web),
    .table_addr      (fabric_table_addr),
    .table_din       (fabric_table_din),
    .table_dout      (fabric_table_dout)
  );

  // R-T TABLES
  rt_table u_table_a (
    .clk0  (fabric_clk),
    .csb0  (fabric_table_csb[0]),
    .web0  (fabric_table_web),
    .addr0 (fabric_table_addr),
    .din0  (fabric_table_din),
    .dout0 (fabric_table_dout[7:0]),
    .clk1  (clk),
    .csb1  (lookup_table_csb[0]),
    .addr1 (lookup_table_addr[9:0]),
    .dout1 (lookup_table_dout[7:0])
  );

  rt_table u_table_b (
    .clk0  (fabric_clk),
    .csb0  (fabric_table_csb[1]),
    .web0  (fabric_table_web),
    .addr0 (fabric_table_addr),
    .din0  (fabric_table_din),
    .dout0 (fabric_table_dout[15:8]),
    .clk1  (clk),
    .csb1  (lookup_table_csb[1]),
    .addr1 (lookup_table_addr[19:10]),
    .dout1 (lookup_table_dout[15:8])
  );

  // WINDOW PATH
  hit_input u_hit_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .table_csb     (lookup_table_csb),
    .table_addr    (lookup_table_addr),
    .table_dout    (lookup_table_dout),
    .lookup_valid  (lookup_valid),
    .lookup_data   (lookup_data),
    .lookup_radius (lookup_radius)
  );

  window_builder u_window_builder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hit_valid    (lookup_valid),
    .hit_data     (lookup_data),
    .hit_radius   (lookup_radius),
    .window_valid (window_valid),
    .window_data  (window_data)
  );

  window_queue u_window_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (window_valid),
    .write_data      (window_data),
    .pop             (queue_pop),
    .not_empty       (queue_not_empty),
    .head_data       (queue_head),
    .drop_count_gray (drop_count_gray)
  );

  dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .not_empty     (queue_not_empty),
    .head_data     (queue_head),
    .pop           (queue_pop),
    .win_valid     (dispatch_valid),
    .win_target    (dispatch_target),
    .win_bx        (dispatch_bx),
    .win_hit_valid (dispatch_hit_valid),
    .win_tube      (dispatch_tube),
    .win_radius    (dispatch_radius)
  );

  // ENGINES AND VOTE UNITS
  // Engine 0 is westmost. Windows and results both travel east.
  fit_engine u_engine0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .win_in_valid       (dispatch_valid),
    .win_in_target      (dispatch_target),
    .win_in_bx          (dispatch_bx),
    .win_in_hit_valid   (dispatch_hit_valid),
    .win_in_tube        (dispatch_tube),
    .win_in_radius      (dispatch_radius),
    .win_out_valid      (engine_win_valid[1]),
    .win_out_target     (engine_win_target[1]),
    .win_out_bx         (engine_win_bx[1]),
    .win_out_hit_valid  (engine_win_hit_valid[1]),
    .win_out_tube       (engine_win_tube[1]),
    .win_out_radius     (engine_win_radius[1]),
    .res_in_valid       (1'b0),
    .res_in_segment     (48'd0),
    .res_out_valid      (engine_res_valid[1]),
    .res_out_segment    (engine_res_segment[1]),
    .vote_first         (vote_first[0]),
    .vote_last          (vote_last[0]),
    .vote_valid         (vote_valid[0]),
    .vote_bin           (vote_bin[0]),
    .vote_intercept     (vote_intercept[0]),
    .best_valid         (best_valid[0]),
    .best_bin           (best_bin[0]),
    .best_count         (best_count[0]),
    .best_intercept_sum (best_intercept_sum[0])
  );

  vote_unit u_vote0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .vote_first         (vote_first[0]),
    .vote_last          (vote_last[0]),
    .vote_valid         (vote_valid[0]),
    .vote_bin           (vote_bin[0]),
    .vote_intercept     (vote_intercept[0]),
    .best_valid         (best_valid[0]),
    .best_bin           (best_bin[0]),
    .best_count         (best_count[0]),
    .best_intercept_sum (best_intercept_sum[0])
  );

  fit_engine u_engine1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .win_in_valid       (engine_win_valid[1]),
    .win_in_target      (engine_win_target[1]),
    .win_in_bx          (engine_win_bx[1]),
    .win_in_hit_valid   (engine_win_hit_valid[1]),
    .win_in_tube        (engine_win_tube[1]),
    .win_in_radius      (engine_win_radius[1]),
    .win_out_valid      (engine_win_valid[2]),
    .win_out_target     (engine_win_target[2]),
    .win_out_bx         (engine_win_bx[2]),
    .win_out_hit_valid  (engine_win_hit_valid[2]),
    .win_out_tube       (engine_win_tube[2]),
    .win_out_radius     (engine_win_radius[2]),
    .res_in_valid       (engine_res_valid[1]),
    .res_in_segment     (engine_res_segment[1]),
    .res_out_valid      (engine_res_valid[2]),
    .res_out_segment    (engine_res_segment[2]),
    .vote_first         (vote_first[1]),
    .vote_last          (vote_last[1]),
    .vote_valid         (vote_valid[1]),
    .vote_bin           (vote_bin[1]),
    .vote_intercept     (vote_intercept[1]),
    .best_valid         (best_valid[1]),
    .best_bin           (best_bin[1]),
    .best_count         (best_count[1]),
    .best_intercept_sum (best_intercept_sum[1])
  );

  vote_unit u_vote1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .vote_first         (vote_first[1]),
    .vote_last          (vote_last[1]),
    .vote_valid         (vote_valid[1]),
    .vote_bin           (vote_bin[1]),
    .vote_intercept     (vote_intercept[1]),
    .best_valid         (best_valid[1]),
    .best_bin           (best_bin[1]),
    .best_count         (best_count[1]),
    .best_intercept_sum (best_intercept_sum[1])
  );

  fit_engine u_engine2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .win_in_valid       (engine_win_valid[2]),
    .win_in_target      (engine_win_target[2]),
    .win_in_bx          (engine_win_bx[2]),
    .win_in_hit_valid   (engine_win_hit_valid[2]),
    .win_in_tube        (engine_win_tube[2]),
    .win_in_radius      (engine_win_radius[2]),
    .win_out_valid      (engine_win_valid[3]),
    .win_out_target     (engine_win_target[3]),
    .win_out_bx         (engine_win_bx[3]),
    .win_out_hit_valid  (engine_win_hit_valid[3]),
    .win_out_tube       (engine_win_tube[3]),
    .win_out_radius     (engine_win_radius[3]),
    .res_in_valid       (engine_res_valid[2]),
    .res_in_segment     (engine_res_segment[2]),
    .res_out_valid      (engine_res_valid[3]),
    .res_out_segment    (engine_res_segment[3]),
    .vote_first         (vote_first[2]),
    .vote_last          (vote_last[2]),
    .vote_valid         (vote_valid[2]),
    .vote_bin           (vote_bin[2]),
    .vote_intercept     (vote_intercept[2]),
    .best_valid         (best_valid[2]),
    .best_bin           (best_bin[2]),
    .best_count         (best_count[2]),
    .best_intercept_sum (best_intercept_sum[2])
  );

  vote_unit u_vote2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .vote_first         (vote_first[2]),
    .vote_last          (vote_last[2]),
    .vote_valid         (vote_valid[2]),
    .vote_bin           (vote_bin[2]),
    .vote_intercept     (vote_intercept[2]),
    .best_valid         (best_valid[2]),
    .best_bin           (best_bin[2]),
    .best_count         (best_count[2]),
    .best_intercept_sum (best_intercept_sum[2])
  );

  fit_engine u_engine3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .win_in_valid       (engine_win_valid[3]),
    .win_in_target      (engine_win_target[3]),
    .win_in_bx          (engine_win_bx[3]),
    .win_in_hit_valid   (engine_win_hit_valid[3]),
    .win_in_tube        (engine_win_tube[3]),
    .win_in_radius      (engine_win_radius[3]),
    .win_out_valid      (),
    .win_out_target     (),
    .win_out_bx         (),
    .win_out_hit_valid  (),
    .win_out_tube       (),
    .win_out_radius     (),
    .res_in_valid       (engine_res_valid[3]),
    .res_in_segment     (engine_res_segment[3]),
    .res_out_valid      (engine_res_valid[4]),
    .res_out_segment    (engine_res_segment[4]),
    .vote_first         (vote_first[3]),
    .vote_last          (vote_last[3]),
    .vote_valid         (vote_valid[3]),
    .vote_bin           (vote_bin[3]),
    .vote_intercept     (vote_intercept[3]),
    .best_valid         (best_valid[3]),
    .best_bin           (best_bin[3]),
    .best_count         (best_count[3]),
    .best_intercept_sum (best_intercept_sum[3])
  );

  vote_unit u_vote3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .vote_first         (vote_first[3]),
    .vote_last          (vote_last[3]),
    .vote_valid         (vote_valid[3]),
    .vote_bin           (vote_bin[3]),
    .vote_intercept     (vote_intercept[3]),
    .best_valid         (best_valid[3]),
    .best_bin           (best_bin[3]),
    .best_count         (best_count[3]),
    .best_intercept_sum (best_intercept_sum[3])
  );

  // OUTPUT
  collector u_collector (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .res_valid   (engine_res_valid[4]),
    .res_segment (engine_res_segment[4]),
    .seg_valid   (seg_valid),
    .seg_data    (seg_data)
  );

endmodule
