// Reset synchroniser that asserts and releases in step with its clock.
module vfe_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,       // raw, asynchronous
  input  logic              test_mode,
  output logic              port_reset,    // clears the ready flops
  output logic [COPIES-1:0] logic_reset    // clears the datapath, one cycle later
);

  logic              meta;
  logic              synced;
  logic [COPIES-1:0] delayed;

  // SYNCHRONISER
  // The last stage is copied, one flop for each unit, to split the reset's fan-out.
  always_ff @(posedge clk) begin
    meta    <= ~reset_n;
    synced  <= meta;
    delayed <= {COPIES{synced}};
  end

  // Scan capture takes the reset straight from its pin so that test patterns control it.
  assign port_reset  = test_mode ? ~reset_n : synced;
  assign logic_reset = test_mode ? {COPIES{~reset_n}} : delayed;

endmodule
