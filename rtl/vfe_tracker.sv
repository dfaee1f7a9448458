// Outstanding-request tracker with reply matching and the completion timeout.
module vfe_tracker #(
  parameter int DEPTH = 32
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          clear_sequence,     // both domains are in reset
  input  logic          scan_en,

  // ALLOCATION AT ISSUE
  output logic          free_valid,
  output logic [5:0]    free_index,
  output logic [7:0]    sequence_number,
  input  logic          allocate,
  input  logic [15:0]   allocate_requester,
  input  logic [7:0]    allocate_tag,
  input  logic [7:0]    allocate_function,
  input  logic          allocate_config,    // else a memory read
  input  logic          allocate_write,     // config write
  input  logic [4:0]    allocate_lower,
  input  logic          allocate_double,    // two dwords
  input  logic [2:0]    allocate_tc,
  input  logic [1:0]    allocate_attr,
  input  logic [22:0]   timeout_cycles,

  // INBOUND HEAD
  input  logic          head_valid,
  input  logic [127:0]  head_data,
  output logic          head_pop,

  // COMPLETION
  output logic          reply_valid,
  input  logic          reply_ready,
  output logic [15:0]   reply_requester,
  output logic [7:0]    reply_tag,
  output logic [7:0]    reply_function,
  output logic [2:0]    reply_tc,
  output logic [1:0]    reply_attr,
  output logic [2:0]    reply_status,
  output logic          reply_with_data,
  output logic [1:0]    reply_length,
  output logic [4:0]    reply_lower,
  output logic [63:0]   reply_data,

  // STATUS AND EVENTS
  output logic [6:0]    busy_count,
  output logic          timeout_event,
  output logic          stray_event
);

  import vfe_pkg::STATUS_SC, vfe_pkg::STATUS_UR, vfe_pkg::STATUS_CRS, vfe_pkg::STATUS_CA;

  localparam int INDEX = $clog2(DEPTH);

  // ENTRIES
  logic [DEPTH-1:0] busy;
  logic [15:0]      entry_requester [DEPTH];
  logic [7:0]       entry_tag [DEPTH];
  logic [7:0]       entry_function [DEPTH];
  logic             entry_config [DEPTH];
  logic             entry_write [DEPTH];
  logic [4:0]       entry_lower [DEPTH];
  logic             entry_double [DEPTH];
  logic [2:0]       entry_tc [DEPTH];
  logic [1:0]       entry_attr [DEPTH];
  logic [7:0]       entry_sequence [DEPTH];
  logic [23:0]      entry_deadline [DEPTH];

  logic [23:0]      now;
  logic [23:0]      deadline;

  // FREE ENTRY
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_valid = 1'b1;
        free_index = 6'(i);
      end
    end
  end

  assign deadline = now + {1'b0, timeout_cycles};

  for (genvar i = 0; i < DEPTH; i++) begin : u_entry
    logic        entry_clock;
    logic [15:0] requester;
    logic [7:0]  tag;
    logic [7:0]  function_number;
    logic        config_request;
    logic        write_request;
    logic [4:0]  lower;
    logic        double;
    logic [2:0]  tc;
    logic [1:0]  attr;
    logic [7:0]  sequence_value;
    logic [23:0] deadline_value;

    vfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate & (free_index == 6'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      requester       <= allocate_requester;
      tag             <= allocate_tag;
      function_number <= allocate_function;
      config_request  <= allocate_config;
      write_request   <= allocate_write;
      lower           <= allocate_lower;
      double          <= allocate_double;
      tc              <= allocate_tc;
      attr            <= allocate_attr;
      sequence_value  <= sequence_number;
      deadline_value  <= deadline;
    end

    assign entry_requester[i] = requester;
    assign entry_tag[i]       = tag;
    assign entry_function[i]  = function_number;
    assign entry_config[i]    = config_request;
    assign entry_write[i]     = write_request;
    assign entry_lower[i]     = lower;
    assign entry_double[i]    = double;
    assign entry_tc[i]        = tc;
    assign entry_attr[i]      = attr;
    assign entry_sequence[i]  = sequence_value;
    assign entry_deadline[i]  = deadline_value;
  end

  // REPLY MATCH
  logic [5:0]  head_entry;
  logic [7:0]  head_sequence;
  logic [7:0]  head_function;
  logic [1:0]  head_status;
  logic        head_in_range;
  logic [INDEX-1:0] match_index;
  logic        match;

  assign head_entry    = head_data[69:64];
  assign head_sequence = head_data[77:70];
  assign head_function = head_data[85:78];
  assign head_status   = head_data[87:86];
  assign head_in_range = head_entry < 6'(DEPTH);
  assign match_index   = head_in_range ? head_entry[INDEX-1:0] : '0;

  assign match = head_valid & head_in_range & busy[match_index]
               & (entry_sequence[match_index] == head_sequence)
               & (entry_function[match_index] == head_function);

  // TIMEOUT SCAN
  // One entry is examined per cycle. The pointer waits on an expired entry until the completion queue
  // takes it, and an entry whose reply is at the inbound head is never timed out.
  logic [INDEX-1:0] scan_index;
  logic [23:0] overdue;
  logic        expired;
  logic        timeout_push;
  logic        reply_push;

  assign overdue = now - entry_deadline[scan_index];
  assign expired = busy[scan_index] & ~overdue[23] & ~(match & (match_index == scan_index));

  assign timeout_push = expired & reply_ready;
  assign reply_push   = match & reply_ready & ~timeout_push;
  assign head_pop     = reply_push | (head_valid & ~match);

  always_ff @(posedge clk) begin
    if (reset) begin
      now           <= '0;
      scan_index    <= '0;
      busy          <= '0;
      busy_count    <= '0;
      timeout_event <= 1'b0;
      stray_event   <= 1'b0;
    end else begin
      now <= now + 24'd1;
      if (!expired || timeout_push) begin
        scan_index <= (scan_index == INDEX'(DEPTH - 1)) ? '0 : scan_index + INDEX'(1);
      end
      for (int i = 0; i < DEPTH; i++) begin
        if ((allocate && free_index == 6'(i))) begin
          busy[i] <= 1'b1;
        end else if ((timeout_push && scan_index == INDEX'(i)) || (reply_push && match_index == INDEX'(i))) begin
          busy[i] <= 1'b0;
        end
      end
      busy_count    <= busy_count + 7'(allocate) - 7'(timeout_push | reply_push);
      timeout_event <= timeout_push;
      stray_event   <= head_valid & ~match;
    end
  end

  // The sequence counter survives a reset of either domain alone, so replies from before a core reset
  // cannot match the entries allocated after it.
  always_ff @(posedge clk) begin
    if (clear_sequence) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + 8'(allocate);
    end
  end

  // COMPLETION RECORD
  logic [INDEX-1:0] record_index;
  logic       read_request;

  assign record_index = timeout_push ? scan_index : match_index;
  assign read_request = ~entry_write[record_index];

  always_comb begin
    reply_valid     = timeout_push | reply_push;
    reply_requester = entry_requester[record_index];
    reply_tag       = entry_tag[record_index];
    reply_function  = entry_function[record_index];
    reply_tc        = entry_tc[record_index];
    reply_attr      = entry_attr[record_index];
    reply_length    = entry_double[record_index] ? 2'd2 : 2'd1;
    reply_lower     = entry_lower[record_index];
    reply_with_data = 1'b0;
    reply_data      = '0;
    if (timeout_push) begin
      reply_status = entry_config[record_index] ? STATUS_CRS : STATUS_CA;
    end else begin
      case (head_status)
        2'd0:    reply_status = STATUS_SC;
        2'd1:    reply_status = STATUS_UR;
        2'd2:    reply_status = STATUS_CA;
        default: reply_status = STATUS_CRS;
      endcase
      if (head_status == 2'd0 && read_request) begin
        reply_with_data = 1'b1;
        reply_data      = entry_config[record_index] ? {32'b0, head_data[31:0]} : head_data[63:0];
      end
    end
  end

endmodule
