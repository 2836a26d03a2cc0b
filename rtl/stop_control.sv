// Core side of the stop handshake with the AHB slave.
module stop_control (
  input  logic clk,
  input  logic rst_n,
  input  logic stop,          // fabric domain
  output logic run,
  output logic acknowledge
);

  logic       stop_sync;
  logic [1:0] stop_history;

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop),
    .q     (stop_sync)
  );

  assign run = !stop_sync;

  // ACKNOWLEDGE
  // The acknowledge rises only after three stopped cycles, by which time the
  // last accepted hit has finished its table read. It falls one cycle after
  // the core runs again, ahead of the first new table read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_history <= 2'b11;
      acknowledge <= 1'b1;
    end else begin
      stop_history <= {stop_history[0], stop_sync};
      acknowledge <= stop_sync & stop_history[0] & stop_history[1];
    end
  end

endmodule
