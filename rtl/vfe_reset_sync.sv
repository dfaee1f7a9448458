// Reset synchroniser that asserts and releases in step with its clock.
module vfe_reset_sync (
  input  logic clk,
  input  logic reset_n,       // raw, asynchronous
  input  logic test_mode,
  output logic port_reset,    // clears the ready flops
  output logic logic_reset    // clears the datapath, one cycle later
);

  logic meta;
  logic synced;
  logic delayed;

  // SYNCHRONISER
  always_ff @(posedge clk) begin
    meta    <= ~reset_n;
    synced  <= meta;
    delayed <= synced;
  end

  // Scan capture takes the reset straight from its pin so that test patterns control it.
  assign port_reset  = test_mode ? ~reset_n : synced;
  assign logic_reset = test_mode ? ~reset_n : delayed;

endmodule
