// Outbound and inbound mailbox FIFOs between the pipeline and the mailbox fabric.
module vfe_mailbox (
  input  logic          clk,
  input  logic          port_reset,
  input  logic          reset,
  input  logic          scan_en,

  // OUTBOUND FROM ISSUE
  input  logic          issue_fire,
  input  logic [115:0]  issue_message,
  output logic          out_space,

  // POSTED ORDER
  input  logic [7:0]    note_issued,
  input  logic [7:0]    note_taken,
  input  logic          note_take,          // the queue engine takes a notification at this edge
  output logic [7:0]    message_issued,
  output logic [7:0]    message_taken,

  // OUTBOUND PORT
  output logic          mbox_out_valid,
  input  logic          mbox_out_ready,
  output logic [127:0]  mbox_out_data,

  // INBOUND PORT
  input  logic          mbox_in_valid,
  output logic          mbox_in_ready,
  input  logic [127:0]  mbox_in_data,

  // INBOUND HEAD
  output logic          in_head_valid,
  output logic [127:0]  in_head_data,
  input  logic          in_head_pop,

  // FILL LEVELS
  output logic [6:0]    out_fill,
  output logic [6:0]    in_fill
);

  localparam int DEPTH = 64;

  // OUTBOUND: ISSUE REGISTER
  logic         push_valid;
  logic [115:0] push_message;
  logic         push_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= issue_fire;
    end
  end

  vfe_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (issue_fire),
    .scan_en   (scan_en),
    .gated_clk (push_clock)
  );

  always_ff @(posedge push_clock) begin
    push_message <= issue_message;
  end

  // OUTBOUND: FIFO
  // The tag in bits 123:116 counts the notifications issued before the message; the port shows zero there.
  logic [6:0]   out_write_pointer;            // bit 6 tells a full FIFO from an empty one
  logic [6:0]   out_read_pointer;
  logic         out_stored;
  logic [6:0]   out_outstanding;
  logic         out_count_clock;
  logic         out_pointer_clock;
  logic         out_taken_clock;
  logic         out_read;
  logic [127:0] out_row;
  logic [127:0] out_read_data;

  assign out_row = {4'b0, note_issued, push_message};

  for (genvar h = 0; h < 2; h++) begin : u_mbox_out
    vfe_rf_64x64 u_rf (
      .clk           (clk),
      .read_enable   (out_read),
      .read_address  (out_read_pointer[5:0]),
      .read_data     (out_read_data[64 * h +: 64]),
      .write_enable  (push_valid),
      .write_address (out_write_pointer[5:0]),
      .write_data    (out_row[64 * h +: 64])
    );
  end

  // OUTBOUND: PREFETCH AND PORT
  // A read returns its row a cycle later, so a skid register catches it when the port is full.
  logic         out_pending;
  logic         out_skid_valid;
  logic [127:0] out_skid;
  logic         out_full;
  logic [7:0]   out_tag;
  logic         out_taken;
  logic         out_load;
  logic         out_from_skid;                // copy of out_skid_valid for the 128-bit data mux
  logic         out_skid_load;
  logic [127:0] out_source;
  logic         out_skid_clock;
  logic         out_port_clock;
  logic [1:0]   out_held;
  logic         out_source_ready;
  logic         out_current_ready;

  // Ready arrives late in the cycle, so it only selects among values prepared from registers.
  assign out_taken         = mbox_out_valid & mbox_out_ready;
  assign out_held          = 2'(out_full) + 2'(out_skid_valid) + 2'(out_pending);
  assign out_stored        = out_write_pointer != out_read_pointer;
  assign out_read          = out_stored & ((out_held <= 2'd1) | ((out_held == 2'd2) & out_taken));
  assign out_load          = (out_skid_valid | out_pending) & (~out_full | out_taken);
  assign out_source        = out_from_skid ? out_skid : out_read_data;
  assign out_skid_load     = out_pending & (out_skid_valid | ~out_load);
  // A message waits for every notification that issued before it, and may follow the last of them at the
  // edge that takes it.
  assign out_source_ready  = note_take ? (out_source[123:116] == note_taken + 8'd1) : (out_source[123:116] == note_taken);
  assign out_current_ready = note_take ? (out_tag == note_taken + 8'd1) : (out_tag == note_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_write_pointer <= '0;
      out_pending       <= 1'b0;
      out_skid_valid    <= 1'b0;
      out_from_skid     <= 1'b0;
      out_full          <= 1'b0;
      mbox_out_valid    <= 1'b0;
    end else begin
      out_write_pointer <= out_write_pointer + 7'(push_valid);
      out_pending       <= out_read;
      out_skid_valid    <= out_skid_load | (out_skid_valid & ~out_load);
      out_from_skid     <= out_skid_load | (out_skid_valid & ~out_load);
      out_full          <= out_load | (out_full & ~out_taken);
      mbox_out_valid    <= out_load ? out_source_ready : (out_full & ~out_taken & out_current_ready);
    end
  end

  // OUTBOUND: COUNTS
  vfe_clock_gate u_out_pointer_gate (
    .clk       (clk),
    .enable    (out_read | reset),
    .scan_en   (scan_en),
    .gated_clk (out_pointer_clock)
  );

  always_ff @(posedge out_pointer_clock) begin
    out_read_pointer <= reset ? 7'd0 : out_read_pointer + 7'd1;
  end

  vfe_clock_gate u_out_count_gate (
    .clk       (clk),
    .enable    ((issue_fire ^ out_taken) | reset),
    .scan_en   (scan_en),
    .gated_clk (out_count_clock)
  );

  always_ff @(posedge out_count_clock) begin
    if (reset) begin
      out_outstanding <= '0;
    end else if (issue_fire) begin
      out_outstanding <= out_outstanding + 7'd1;
    end else begin
      out_outstanding <= out_outstanding - 7'd1;
    end
  end

  logic issued_clock;

  vfe_clock_gate u_issued_gate (
    .clk       (clk),
    .enable    (issue_fire | reset),
    .scan_en   (scan_en),
    .gated_clk (issued_clock)
  );

  always_ff @(posedge issued_clock) begin
    message_issued <= reset ? 8'd0 : message_issued + 8'd1;
  end

  vfe_clock_gate u_out_taken_gate (
    .clk       (clk),
    .enable    (out_taken | reset),
    .scan_en   (scan_en),
    .gated_clk (out_taken_clock)
  );

  always_ff @(posedge out_taken_clock) begin
    message_taken <= reset ? 8'd0 : message_taken + 8'd1;
  end

  vfe_clock_gate u_out_skid_gate (
    .clk       (clk),
    .enable    (out_skid_load),
    .scan_en   (scan_en),
    .gated_clk (out_skid_clock)
  );

  always_ff @(posedge out_skid_clock) begin
    out_skid <= out_read_data;
  end

  vfe_clock_gate u_out_port_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_port_clock)
  );

  always_ff @(posedge out_port_clock) begin
    mbox_out_data <= {12'b0, out_source[115:0]};
    out_tag       <= out_source[123:116];
  end

  assign out_space = out_outstanding < 7'(DEPTH);
  assign out_fill  = out_outstanding;

  // INBOUND: PORT REGISTER
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_accept;
  logic         in_port_clock;
  logic [6:0]   in_occupancy;

  assign in_accept = mbox_in_valid & mbox_in_ready;

  always_ff @(posedge clk) begin
    if (port_reset | reset) begin
      mbox_in_ready <= 1'b0;
    end else if (in_head_pop) begin
      mbox_in_ready <= (in_occupancy + 7'(in_accept)) <= 7'(DEPTH);
    end else begin
      mbox_in_ready <= (in_occupancy + 7'(in_accept)) < 7'(DEPTH);
    end
  end

  vfe_clock_gate u_in_port_gate (
    .clk       (clk),
    .enable    (in_accept),
    .scan_en   (scan_en),
    .gated_clk (in_port_clock)
  );

  always_ff @(posedge in_port_clock) begin
    in_data <= mbox_in_data;
  end

  // INBOUND: FIFO
  logic [6:0]   in_write_pointer;
  logic [6:0]   in_read_pointer;
  logic         in_stored;
  logic         in_pointer_clock;
  logic         in_count_clock;
  logic         in_read;
  logic [127:0] in_read_data;

  for (genvar h = 0; h < 2; h++) begin : u_mbox_in
    vfe_rf_64x64 u_rf (
      .clk           (clk),
      .read_enable   (in_read),
      .read_address  (in_read_pointer[5:0]),
      .read_data     (in_read_data[64 * h +: 64]),
      .write_enable  (in_valid),
      .write_address (in_write_pointer[5:0]),
      .write_data    (in_data[64 * h +: 64])
    );
  end

  // INBOUND: PREFETCH AND HEAD
  logic         in_pending;
  logic         in_skid_valid;
  logic         in_from_skid;                 // copy of in_skid_valid for the 128-bit data mux
  logic [127:0] in_skid;
  logic         in_load;
  logic         in_skid_load;
  logic [1:0]   in_held;
  logic         in_skid_clock;
  logic         in_head_clock;

  assign in_held      = 2'(in_head_valid) + 2'(in_skid_valid) + 2'(in_pending);
  assign in_stored    = in_write_pointer != in_read_pointer;
  assign in_read      = in_stored & ((in_held <= 2'd1) | ((in_held == 2'd2) & in_head_pop));
  assign in_load      = (in_skid_valid | in_pending) & (~in_head_valid | in_head_pop);
  assign in_skid_load = in_pending & (in_skid_valid | ~in_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid         <= 1'b0;
      in_write_pointer <= '0;
      in_pending       <= 1'b0;
      in_skid_valid    <= 1'b0;
      in_from_skid     <= 1'b0;
      in_head_valid    <= 1'b0;
    end else begin
      in_valid         <= in_accept;
      in_write_pointer <= in_write_pointer + 7'(in_valid);
      in_pending       <= in_read;
      in_skid_valid    <= in_skid_load | (in_skid_valid & ~in_load);
      in_from_skid     <= in_skid_load | (in_skid_valid & ~in_load);
      in_head_valid    <= in_load | (in_head_valid & ~in_head_pop);
    end
  end

  // INBOUND: COUNTS
  vfe_clock_gate u_in_pointer_gate (
    .clk       (clk),
    .enable    (in_read | reset),
    .scan_en   (scan_en),
    .gated_clk (in_pointer_clock)
  );

  always_ff @(posedge in_pointer_clock) begin
    in_read_pointer <= reset ? 7'd0 : in_read_pointer + 7'd1;
  end

  vfe_clock_gate u_in_count_gate (
    .clk       (clk),
    .enable    ((in_accept ^ in_head_pop) | reset),
    .scan_en   (scan_en),
    .gated_clk (in_count_clock)
  );

  always_ff @(posedge in_count_clock) begin
    if (reset) begin
      in_occupancy <= '0;
    end else if (in_accept) begin
      in_occupancy <= in_occupancy + 7'd1;
    end else begin
      in_occupancy <= in_occupancy - 7'd1;
    end
  end

  vfe_clock_gate u_in_skid_gate (
    .clk       (clk),
    .enable    (in_skid_load),
    .scan_en   (scan_en),
    .gated_clk (in_skid_clock)
  );

  always_ff @(posedge in_skid_clock) begin
    in_skid <= in_read_data;
  end

  vfe_clock_gate u_in_head_gate (
    .clk       (clk),
    .enable    (in_load),
    .scan_en   (scan_en),
    .gated_clk (in_head_clock)
  );

  always_ff @(posedge in_head_clock) begin
    in_head_data <= in_from_skid ? in_skid : in_read_data;
  end

  assign in_fill = in_occupancy;

endmodule
