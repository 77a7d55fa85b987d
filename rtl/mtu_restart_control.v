// ----------------------------------------------------------------------------
// mtu_restart_control.v  core-side restart of slices and tree
// ----------------------------------------------------------------------------
module mtu_restart_control (
  input  wire core_clk,
  input  wire core_reset,
  input  wire restart_start,
  input  wire core_idle,
  output reg  restart,
  output reg  count_restart
);

  // --------------------------------------------------------------------------
  // Restart length
  // --------------------------------------------------------------------------
  // The restart lasts at least four cycles and ends only after the flush
  // handshake has completed on the core side.
  reg [2:0] restart_cycles;

  wire minimum_reached = (restart_cycles >= 3'd3);

  always @(posedge core_clk) begin
    if (core_reset) begin
      restart        <= 1'b0;
      restart_cycles <= 3'd0;
      count_restart  <= 1'b0;
    end else begin
      count_restart <= restart_start;
      if (restart_start) begin
        restart        <= 1'b1;
        restart_cycles <= 3'd0;
      end else if (restart) begin
        if (!minimum_reached) begin
          restart_cycles <= restart_cycles + 3'd1;
        end
        if (minimum_reached & core_idle) begin
          restart <= 1'b0;
        end
      end
    end
  end

endmodule
