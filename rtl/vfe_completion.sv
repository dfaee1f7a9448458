// Completion builder with the pipeline and reply queues and the completion port.
module vfe_completion (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // PIPELINE COMPLETIONS FROM ISSUE
  input  logic          pipe_fire,
  input  logic [15:0]   pipe_requester,
  input  logic [7:0]    pipe_tag,
  input  logic [7:0]    pipe_function,
  input  logic [2:0]    pipe_tc,
  input  logic [1:0]    pipe_attr,
  input  logic [2:0]    pipe_status,
  input  logic          pipe_with_data,     // a shadow read: data from the shadow result
  input  logic [9:0]    pipe_length,
  input  logic [4:0]    pipe_lower,
  input  logic [31:0]   shadow_data,
  output logic          pipe_space,

  // REPLY AND TIMEOUT COMPLETIONS
  input  logic          reply_valid,
  output logic          reply_ready,
  input  logic [15:0]   reply_requester,
  input  logic [7:0]    reply_tag,
  input  logic [7:0]    reply_function,
  input  logic [2:0]    reply_tc,
  input  logic [1:0]    reply_attr,
  input  logic [2:0]    reply_status,
  input  logic          reply_with_data,
  input  logic [1:0]    reply_length,
  input  logic [4:0]    reply_lower,
  input  logic [63:0]   reply_data,

  // COMPLETION PORT
  output logic          host_cpl_valid,
  input  logic          host_cpl_ready,
  output logic [95:0]   host_cpl_header,
  output logic [63:0]   host_cpl_data
);

  localparam int SLOTS = 4;
  localparam int RECORD = 56;               // completion fields without data

  // Record layout: {requester, tag, function, tc, attr, status, with_data, length, lower}.
  logic [RECORD-1:0] pipe_record;
  logic [RECORD-1:0] reply_record;

  assign pipe_record  = {pipe_requester, pipe_tag, pipe_function, pipe_tc, pipe_attr, pipe_status,
                         pipe_with_data, pipe_length, pipe_lower};
  assign reply_record = {reply_requester, reply_tag, reply_function, reply_tc, reply_attr, reply_status,
                         reply_with_data, 8'd0, reply_length, reply_lower};

  // PIPELINE STAGES
  // The record follows the access through the read-modify-write stage, and the shadow data joins it
  // at the write edge.
  logic              rmw_valid;
  logic [RECORD-1:0] rmw_record;
  logic              write_valid;
  logic [RECORD-1:0] write_record;
  logic              rmw_clock;
  logic              write_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      rmw_valid   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      rmw_valid   <= pipe_fire;
      write_valid <= rmw_valid;
    end
  end

  vfe_clock_gate u_rmw_gate (
    .clk       (clk),
    .enable    (pipe_fire),
    .scan_en   (scan_en),
    .gated_clk (rmw_clock)
  );

  always_ff @(posedge rmw_clock) begin
    rmw_record <= pipe_record;
  end

  vfe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (rmw_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_record <= rmw_record;
  end

  // PIPELINE QUEUE
  // The queue is bypassed while empty, so a completion reaches the port at the edge after the write edge.
  logic [RECORD-1:0] pipe_slot_record [SLOTS];
  logic [31:0]       pipe_slot_data [SLOTS];
  logic [1:0]        pipe_write_pointer;
  logic [1:0]        pipe_read_pointer;
  logic [2:0]        pipe_queued;
  logic [2:0]        pipe_queued_next;
  logic              pipe_nonempty;                 // pipe_queued is not zero
  logic [2:0]        pipe_reserved;
  logic              pipe_head_valid;
  logic [RECORD-1:0] pipe_head_record;
  logic [31:0]       pipe_head_data;
  logic              pipe_enqueue;
  logic              pipe_dequeue;

  assign pipe_head_valid  = pipe_nonempty | write_valid;
  assign pipe_head_record = pipe_nonempty ? pipe_slot_record[pipe_read_pointer] : write_record;
  assign pipe_head_data   = pipe_nonempty ? pipe_slot_data[pipe_read_pointer] : shadow_data;

  // REPLY QUEUE
  logic [RECORD-1:0] reply_slot_record [SLOTS];
  logic [63:0]       reply_slot_data [SLOTS];
  logic [1:0]        reply_write_pointer;
  logic [1:0]        reply_read_pointer;
  logic [2:0]        reply_queued;
  logic [2:0]        reply_queued_next;
  logic              reply_nonempty;                // reply_queued is not zero
  logic              reply_head_valid;
  logic              reply_dequeue;

  assign reply_ready      = reply_queued < 3'(SLOTS);
  assign reply_head_valid = reply_nonempty;

  // PORT ARBITRATION
  // When both queues have a completion the port alternates between them.
  logic port_load;
  logic pick_reply;
  logic last_was_pipe;

  assign port_load     = (pipe_head_valid | reply_head_valid) & (~host_cpl_valid | host_cpl_ready);
  assign pick_reply    = reply_head_valid & (~pipe_head_valid | last_was_pipe);
  assign pipe_dequeue  = port_load & ~pick_reply;
  assign reply_dequeue = port_load & pick_reply;
  assign pipe_enqueue  = write_valid & ~(pipe_dequeue & ~pipe_nonempty);
  assign pipe_space    = pipe_reserved < 3'(SLOTS);

  for (genvar s = 0; s < SLOTS; s++) begin : u_pipe_slot
    logic slot_clock;

    vfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (pipe_enqueue & (pipe_write_pointer == 2'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    logic [RECORD-1:0] record;
    logic [31:0]       data;

    always_ff @(posedge slot_clock) begin
      record <= write_record;
      data   <= shadow_data;
    end

    assign pipe_slot_record[s] = record;
    assign pipe_slot_data[s]   = data;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : u_reply_slot
    logic slot_clock;

    vfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (reply_valid & (reply_write_pointer == 2'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    logic [RECORD-1:0] record;
    logic [63:0]       data;

    always_ff @(posedge slot_clock) begin
      record <= reply_record;
      data   <= reply_data;
    end

    assign reply_slot_record[s] = record;
    assign reply_slot_data[s]   = data;
  end

  always_comb begin
    if (pipe_dequeue && pipe_nonempty) begin
      pipe_queued_next = pipe_queued + 3'(write_valid) - 3'd1;
    end else begin
      pipe_queued_next = pipe_queued + 3'(pipe_enqueue);
    end
    if (reply_dequeue) begin
      reply_queued_next = reply_queued + 3'(reply_valid) - 3'd1;
    end else begin
      reply_queued_next = reply_queued + 3'(reply_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_write_pointer  <= '0;
      pipe_read_pointer   <= '0;
      pipe_queued         <= '0;
      pipe_nonempty       <= 1'b0;
      pipe_reserved       <= '0;
      reply_write_pointer <= '0;
      reply_read_pointer  <= '0;
      reply_queued        <= '0;
      reply_nonempty      <= 1'b0;
      last_was_pipe       <= 1'b0;
      host_cpl_valid      <= 1'b0;
    end else begin
      pipe_write_pointer  <= pipe_write_pointer + 2'(pipe_enqueue);
      pipe_read_pointer   <= pipe_read_pointer + 2'(pipe_dequeue & pipe_nonempty);
      pipe_queued         <= pipe_queued_next;
      pipe_nonempty       <= pipe_queued_next != 3'd0;
      case ({pipe_fire, pipe_dequeue})
        2'b10:   pipe_reserved <= pipe_reserved + 3'd1;
        2'b01:   pipe_reserved <= pipe_reserved - 3'd1;
        default: ;
      endcase
      reply_write_pointer <= reply_write_pointer + 2'(reply_valid);
      reply_read_pointer  <= reply_read_pointer + 2'(reply_dequeue);
      reply_queued        <= reply_queued_next;
      reply_nonempty      <= reply_queued_next != 3'd0;
      if (port_load) begin
        last_was_pipe <= ~pick_reply;
      end
      host_cpl_valid <= port_load | (host_cpl_valid & ~host_cpl_ready);
    end
  end

  // HEADER
  logic [RECORD-1:0] chosen_record;
  logic [63:0]       chosen_data;
  logic [15:0]       field_requester;
  logic [7:0]        field_tag;
  logic [7:0]        field_function;
  logic [2:0]        field_tc;
  logic [1:0]        field_attr;
  logic [2:0]        field_status;
  logic              field_with_data;
  logic [9:0]        field_length;
  logic [4:0]        field_lower;
  logic [95:0]       header;
  logic              port_clock;

  assign chosen_record = pick_reply ? reply_slot_record[reply_read_pointer] : pipe_head_record;
  assign chosen_data   = pick_reply ? reply_slot_data[reply_read_pointer] : {32'b0, pipe_head_data};

  assign {field_requester, field_tag, field_function, field_tc, field_attr, field_status,
          field_with_data, field_length, field_lower} = chosen_record;

  always_comb begin
    header          = '0;
    header[31:29]   = field_with_data ? 3'b010 : 3'b000;
    header[28:24]   = 5'b01010;
    header[22:20]   = field_tc;
    header[13:12]   = field_attr;
    header[9:0]     = field_with_data ? field_length : 10'd0;
    header[63:48]   = {8'h00, field_function};
    header[47:45]   = field_status;
    header[43:32]   = {field_length, 2'b00};
    header[95:80]   = field_requester;
    header[79:72]   = field_tag;
    header[70:64]   = {field_lower, 2'b00};
  end

  vfe_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    host_cpl_header <= header;
    host_cpl_data   <= field_with_data ? chosen_data : 64'd0;
  end

endmodule
