// Queue state, doorbell and re-arm updates, and the notification queue behind the notification port.
module vfe_doorbell (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ISSUE CANDIDATE
  input  logic         issue_valid,        // the candidate uses a queue macro
  input  logic         issue_fire,
  input  logic         issue_table,        // AHB table access of one half row
  input  logic         issue_write,
  input  logic [7:0]   issue_function,
  input  logic [1:0]   issue_queue,
  input  logic         issue_half,
  input  logic [31:0]  issue_data,         // a doorbell's producer index in bits 15:0
  output logic         note_space,         // a host doorbell can reserve a notification slot

  // HOST DOORBELL IN ISSUE
  // A different row of the queue macro being written at this edge waits a cycle. The hold is formed apart
  // for the host doorbell and the table access, so that neither issue decision waits for the mux between
  // them.
  input  logic         host_valid,
  input  logic [7:0]   host_function,
  input  logic [1:0]   host_queue,
  output logic         host_hold,

  // TABLE ACCESS WAITING
  input  logic         table_valid,        // a queue row access waits
  input  logic [7:0]   table_function,
  input  logic [1:0]   table_queue,
  output logic         table_hold,

  // POSTED ORDER
  input  logic [7:0]   message_issued,
  input  logic [7:0]   message_taken,
  input  logic         message_take,       // the fabric takes an outbound message at this edge
  output logic [7:0]   note_issued,
  output logic [7:0]   note_taken,

  // NOTIFICATION PORT
  output logic         db_notify_valid,
  input  logic         db_notify_ready,
  output logic [47:0]  db_notify_data,

  // RESULT AND EVENTS
  output logic [31:0]  result_data,
  output logic         table_done,
  output logic         table_error,        // the queue-row write was refused for want of a slot
  output logic         doorbell_event,
  output logic         notification_event
);

  localparam int SLOTS = 4;

  logic         start;
  logic         same_row;
  logic         bypass_now;
  logic [3:0]   issue_queue_onehot;
  logic         reserve;

  logic         rmw_valid;
  logic         rmw_write;
  logic         rmw_doorbell;
  logic         rmw_table;
  logic         rmw_upper_arming;   // AHB write of the upper half with mod_en and armed set
  logic         rmw_lower_write;    // AHB write of the lower half
  logic         rmw_read;
  logic         rmw_bypass;
  logic [3:0]   rmw_queue_onehot;
  logic [3:0]   rmw_read_select;
  logic [1:0]   rmw_queue;
  logic [7:0]   rmw_function;
  logic         rmw_half;
  logic [31:0]  rmw_data;

  logic [63:0]  queue_read_data [4];
  logic [63:0]  old_row;
  logic [63:0]  written_row;
  logic [63:0]  stored_row;
  logic [63:0]  last_row;
  logic         table_write;
  logic         slot_free;
  logic         rearm_due;
  logic         rearm;
  logic         refuse_upper;
  logic         refuse_lower;
  logic         refuse;
  logic         post;
  logic [47:0]  notification;

  logic [47:0]  slot_data [SLOTS];
  logic [7:0]   slot_tag [SLOTS];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   queued;
  logic [2:0]   reserved;
  logic [2:0]   reserved_settled;
  logic         head_valid;
  logic         port_load;
  logic         taken;
  logic         release_unposted;

  logic         rmw_clock;
  logic         row_clock;
  logic         result_clock;
  logic         port_clock;

  // CANDIDATE AGAINST THE READ-MODIFY-WRITE STAGE
  assign start      = issue_fire & issue_valid;
  assign same_row   = (rmw_queue == issue_queue) & (rmw_function == issue_function);
  assign bypass_now = issue_valid & rmw_valid & same_row;

  assign host_hold = host_valid & rmw_write & (rmw_queue == host_queue) & (rmw_function != host_function);

  assign table_hold = table_valid & rmw_write & (rmw_queue == table_queue) & (rmw_function != table_function);

  always_comb begin
    issue_queue_onehot = '0;
    issue_queue_onehot[issue_queue] = 1'b1;
  end

  // READ-MODIFY-WRITE STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      rmw_valid        <= 1'b0;
      rmw_write        <= 1'b0;
      rmw_doorbell     <= 1'b0;
      rmw_table        <= 1'b0;
      rmw_upper_arming <= 1'b0;
      rmw_lower_write  <= 1'b0;
    end else begin
      rmw_valid        <= start;
      rmw_write        <= start & issue_write;
      rmw_doorbell     <= start & issue_write & ~issue_table;
      rmw_table        <= start & issue_table;
      rmw_upper_arming <= start & issue_table & issue_write & issue_half & issue_data[16] & issue_data[17];
      rmw_lower_write  <= start & issue_table & issue_write & ~issue_half;
    end
  end

  vfe_clock_gate u_rmw_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (rmw_clock)
  );

  always_ff @(posedge rmw_clock) begin
    rmw_read         <= ~issue_write;
    rmw_bypass       <= bypass_now;
    rmw_queue_onehot <= issue_queue_onehot;
    rmw_read_select  <= issue_queue_onehot & {4{~bypass_now}};
    rmw_queue        <= issue_queue;
    rmw_function     <= issue_function;
    rmw_half         <= issue_half;
    rmw_data         <= issue_data;
  end

  // QUEUE MACROS
  for (genvar q = 0; q < 4; q++) begin : u_queue
    logic queue_write;
    logic queue_read;

    assign queue_write = rmw_write & rmw_queue_onehot[q];
    assign queue_read  = start & issue_queue_onehot[q] & ~bypass_now;

    vfe_sram_256x64 u_sram (
      .clk        (clk),
      .select     (queue_write | queue_read),
      .write      (queue_write),
      .address    (queue_write ? rmw_function : issue_function),
      .write_data (stored_row),
      .read_data  (queue_read_data[q])
    );
  end

  // ROW UPDATE
  always_comb begin
    old_row = rmw_bypass ? last_row : '0;
    for (int q = 0; q < 4; q++) begin
      old_row = old_row | (queue_read_data[q] & {64{rmw_read_select[q]}});
    end
  end

  // AHB writes keep the stored pending bit, so a doorbell between firmware's read and write of the row is
  // not undone.
  assign written_row = rmw_half ? {rmw_data[31:19], old_row[50], rmw_data[17:0], old_row[31:0]}
                                : {old_row[63:32], rmw_data};

  // An AHB write that leaves moderation, armed and pending all set re-arms the queue at once. Without a
  // free notification slot it is refused instead, and the written half keeps its old contents. The
  // write's own mod_en and armed bits were decoded at issue, so only the bits read from the row arrive late.
  assign table_write  = rmw_table & rmw_write;
  assign slot_free    = reserved < 3'(SLOTS);
  assign rearm_due    = old_row[50] & (rmw_upper_arming | (rmw_lower_write & old_row[48] & old_row[49]));
  assign rearm        = rearm_due & slot_free;
  assign refuse_upper = rmw_upper_arming & ~slot_free & old_row[50];
  assign refuse_lower = rmw_lower_write & ~slot_free & old_row[48] & old_row[49] & old_row[50];
  assign refuse       = refuse_upper | refuse_lower;
  assign post         = (rmw_doorbell & (~old_row[48] | old_row[49])) | rearm;

  always_comb begin
    stored_row = old_row;
    if (rmw_doorbell) begin
      stored_row[15:0] = rmw_data[15:0];
      stored_row[49]   = old_row[49] & ~old_row[48];
      stored_row[50]   = old_row[48] ? ~old_row[49] : old_row[50];
    end else if (table_write) begin
      stored_row       = written_row;
      stored_row[49]   = written_row[49] & ~rearm;
      stored_row[50]   = written_row[50] & ~rearm;
      if (refuse_upper) begin
        stored_row[63:32] = old_row[63:32];
      end
      if (refuse_lower) begin
        stored_row[31:0] = old_row[31:0];
      end
    end
  end

  assign notification = {5'b0, rearm, rmw_queue, rmw_function, stored_row[47:32], stored_row[15:0]};

  // LAST ROW FOR THE BYPASS
  vfe_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (rmw_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    last_row <= stored_row;
  end

  // TABLE READ RESULT
  vfe_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (rmw_valid & rmw_read),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data <= rmw_half ? old_row[63:32] : old_row[31:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_done         <= 1'b0;
      table_error        <= 1'b0;
      doorbell_event     <= 1'b0;
      notification_event <= 1'b0;
    end else begin
      table_done         <= rmw_table;
      table_error        <= refuse;
      doorbell_event     <= rmw_doorbell;
      notification_event <= post;
    end
  end

  // NOTIFICATION SLOTS
  // A host doorbell reserves a slot when it issues and gives it back in RMW if it posts nothing. A queue-row
  // write takes a slot in RMW only when it re-arms, so a doorbell issuing beside it leaves one slot over.
  assign reserve          = start & issue_write & ~issue_table;
  assign release_unposted = rmw_doorbell & ~post;
  assign note_space       = reserved < (table_write ? 3'(SLOTS - 1) : 3'(SLOTS));
  assign reserved_settled = reserved + 3'(rearm) - 3'(release_unposted);

  for (genvar s = 0; s < SLOTS; s++) begin : u_slot
    logic slot_clock;

    vfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (post & (write_pointer == 2'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    logic [47:0] data;
    logic [7:0]  tag;

    always_ff @(posedge slot_clock) begin
      data <= notification;
      tag  <= message_issued;
    end

    assign slot_data[s] = data;
    assign slot_tag[s]  = tag;
  end

  // A notification waits for every outbound message that issued before it, and may follow the last of
  // them at the edge that takes it.
  assign head_valid = (queued != 3'd0) & (message_take ? (slot_tag[read_pointer] == message_taken + 8'd1)
                                                       : (slot_tag[read_pointer] == message_taken));
  assign taken      = db_notify_valid & db_notify_ready;
  assign port_load  = head_valid & (~db_notify_valid | db_notify_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer   <= '0;
      read_pointer    <= '0;
      queued          <= '0;
      reserved        <= '0;
      note_issued     <= '0;
      db_notify_valid <= 1'b0;
    end else begin
      write_pointer   <= write_pointer + 2'(post);
      if (port_load) begin
        read_pointer <= read_pointer + 2'd1;
        queued       <= queued + 3'(post) - 3'd1;
      end else begin
        queued <= queued + 3'(post);
      end
      case ({reserve, port_load})
        2'b10:   reserved <= reserved_settled + 3'd1;
        2'b01:   reserved <= reserved_settled - 3'd1;
        default: reserved <= reserved_settled;
      endcase
      note_issued <= note_issued + 8'(post);
      db_notify_valid <= port_load | (db_notify_valid & ~db_notify_ready);
    end
  end

  logic taken_clock;

  vfe_clock_gate u_taken_gate (
    .clk       (clk),
    .enable    (taken | reset),
    .scan_en   (scan_en),
    .gated_clk (taken_clock)
  );

  always_ff @(posedge taken_clock) begin
    note_taken <= reset ? 8'd0 : note_taken + 8'd1;
  end

  // PORT REGISTER
  vfe_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    db_notify_data <= slot_data[read_pointer];
  end

endmodule
