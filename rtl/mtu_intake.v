// ----------------------------------------------------------------------------
// mtu_intake.v  observation port intake registers
// ----------------------------------------------------------------------------
module mtu_intake (
  input  wire          core_clk,
  input  wire          core_reset,
  input  wire          enable,
  input  wire          obs_valid,
  input  wire [31:0]   obs_mask,
  input  wire [8:0]    obs_warp,
  input  wire [3:0]    obs_op,
  input  wire [1535:0] obs_addr,
  output reg           intake_valid,
  output reg  [31:0]   intake_mask,
  output reg  [8:0]    intake_warp,
  output reg  [3:0]    intake_op,
  output reg  [1535:0] intake_addr,
  output wire          count_seen,
  output wire          count_intake_drop
);

  wire offered;
  wire taken;

  // Instruction offered and taken
  // The classifier holds an instruction for two cycles, so one offered in the
  // cycle after a taken one is dropped.
  assign offered = obs_valid & (|obs_mask) & enable;
  assign taken   = offered & ~intake_valid;

  reg intake_dropped;

  always @(posedge core_clk) begin
    if (core_reset) begin
      intake_valid   <= 1'b0;
      intake_dropped <= 1'b0;
    end else begin
      intake_valid   <= taken;
      intake_dropped <= offered & intake_valid;
    end
  end

  // Instruction fields
  // These load in every cycle, so that each south pin sees one flop input and
  // nothing else. The classifier reads them only behind intake_valid.
  always @(posedge core_clk) begin
    intake_mask <= obs_mask;
    intake_warp <= obs_warp;
    intake_op   <= obs_op;
    intake_addr <= obs_addr;
  end

  // Counter pulses
  assign count_seen        = intake_valid | intake_dropped;
  assign count_intake_drop = intake_dropped;

endmodule
