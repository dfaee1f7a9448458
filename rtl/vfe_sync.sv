// Two-flop synchroniser for a level from another clock domain.
module vfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta;

  // Both stages run free, so a reset of this domain never puts the two sides of a handshake out of step.
  always_ff @(posedge clk) begin
    meta     <= async_in;
    sync_out <= meta;
  end

endmodule
