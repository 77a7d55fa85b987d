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
  output wire          count_seen
);

  wire taken;

  // Instruction taken
  assign taken = obs_valid & (|obs_mask) & enable;

  always @(posedge core_clk) begin
    if (core_reset)
      intake_valid <= 1'b0;
    else
      intake_valid <= taken;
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

  assign count_seen = intake_valid;

endmodule
