// Streamer stand-in

module iue2_stream_stub
  import iue2_engine_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  stream_start_t start,
  input  logic          stop,
  output micro_t        micro
);

  // End every stream with one empty micro-operation
  // This block has no streamer yet, so a STREAM word only releases the fetch again, and the check below flags it.
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      micro <= '0;
    end else begin
      micro <= '0;
      micro.valid <= start.start;
      micro.last <= start.start;
    end
  end

  no_streamer : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !start.start)
    else $error("STREAM word issued to the streamer stand-in");

endmodule
