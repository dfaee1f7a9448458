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
  logic              raw_reset;
  logic              functional;

  // SYNCHRONISER
  // The last stage is copied, one flop for each unit, to split the reset's fan-out.
  always_ff @(posedge clk) begin
    meta    <= ~reset_n;
    synced  <= meta;
    delayed <= {COPIES{synced}};
  end

  // TEST BYPASS
  // Scan capture takes the reset straight from its pin so that test patterns control it. The bypass is
  // built from kit cells because synthesis otherwise adds the hazard-free consensus term of the mux,
  // which keeps a path from the raw reset into the logic that test_mode = 0 does not cut.
  INVx1_ASAP7_75t_L u_raw_inverter (
    .A (reset_n),
    .Y (raw_reset)
  );

  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_port_select (
    .A1 (test_mode),
    .A2 (raw_reset),
    .B1 (functional),
    .B2 (synced),
    .Y  (port_reset)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_logic_select
    AO22x1_ASAP7_75t_L u_logic_select (
      .A1 (test_mode),
      .A2 (raw_reset),
      .B1 (functional),
      .B2 (delayed[copy]),
      .Y  (logic_reset[copy])
    );
  end

endmodule
