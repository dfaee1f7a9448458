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

  localparam int INDEX  = $clog2(DEPTH);
  localparam int RECORD = 45;                 // requester, tag, function, kind, lower address, length, tc, attr

  // ENTRIES
  logic [DEPTH-1:0]  busy;
  logic [7:0]        entry_function [DEPTH];
  logic [7:0]        entry_sequence [DEPTH];
  logic [23:0]       entry_deadline [DEPTH];
  logic [RECORD-1:0] entry_record [DEPTH];
  logic [RECORD-1:0] reply_entry;
  logic [RECORD-1:0] timeout_entry;

  logic [23:0]      now;
  logic [23:0]      deadline;          // allocation time plus the timeout, one cycle ahead
  logic [23:0]      timeout_next;      // the timeout plus one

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

    assign entry_function[i]  = function_number;
    assign entry_sequence[i]  = sequence_value;
    assign entry_deadline[i]  = deadline_value;
    assign entry_record[i]    = {requester, tag, function_number, config_request, write_request, lower, double, tc, attr};
  end

  // REPLY MATCH
  // A matching reply moves from the inbound head to a reply register, from which its completion is
  // queued. The head moves on whenever that register has room, so a reply that matches nothing is
  // dropped there and the pop never waits for the match.
  logic [5:0]       head_entry;
  logic [7:0]       head_sequence;
  logic [7:0]       head_function;
  logic             head_in_range;
  logic [INDEX-1:0] match_index;
  logic             head_match;
  logic             match;
  logic             reply_room;
  logic             reply_take;
  logic             reply_push;
  logic             reply_held;
  logic [INDEX-1:0] reply_index;
  logic [1:0]       reply_code;
  logic [63:0]      reply_payload;
  logic             reply_clock;

  // TIMEOUT STAGES
  logic [INDEX-1:0] scan_index;
  logic [INDEX-1:0] check_index;
  logic             check_busy;
  logic [23:0]      check_deadline;
  logic             expired;
  logic [INDEX-1:0] timeout_index;
  logic             timeout_live;
  logic             timeout_push;
  logic             timeout_stall;
  logic             scan_in_range;
  logic             check_in_range;

  // With a depth that is no power of two, an index past the last entry exists only before the first
  // reset. It must read no unknown value there, or the equivalence proof finds no match for the registers.
  assign scan_in_range  = {1'b0, scan_index} < (INDEX + 1)'(DEPTH);
  assign check_in_range = {1'b0, check_index} < (INDEX + 1)'(DEPTH);

  assign head_entry    = head_data[69:64];
  assign head_sequence = head_data[77:70];
  assign head_function = head_data[85:78];
  assign head_in_range = head_entry < 6'(DEPTH);
  assign match_index   = head_in_range ? head_entry[INDEX-1:0] : '0;

  assign head_match = head_valid & head_in_range & busy[match_index]
                    & (entry_sequence[match_index] == head_sequence)
                    & (entry_function[match_index] == head_function)
                    & ~(reply_held & (reply_index == match_index));

  // A reply that meets the timeout of its entry in the same cycle loses and counts as a stray.
  assign match      = head_match & ~(timeout_push & (timeout_index == match_index));
  assign reply_push = reply_held & reply_ready & ~timeout_push;
  assign reply_room = ~reply_held | reply_push;
  assign reply_take = match & reply_room;
  assign head_pop   = head_valid & reply_room;

  vfe_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (reply_take),
    .scan_en   (scan_en),
    .gated_clk (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    reply_index   <= match_index;
    reply_code    <= head_data[87:86];
    reply_payload <= head_data[63:0];
    reply_entry   <= entry_record[match_index];
  end

  // TIMEOUT SCAN
  // The scan reads one entry per cycle into the check register, and an expired entry moves on to the
  // timeout register. While that register waits for room in the completion queue the scan waits too,
  // and the check register reads the same entry again. An entry that a reply holds, or that a
  // matching reply at the inbound head names, never reaches the completion queue by timeout.
  logic        borrow_low;
  logic [11:0] difference_high;
  logic [11:0] difference_high_borrow;

  // Only the sign of the time past the deadline is needed, and it is formed in two halves.
  assign borrow_low             = now[11:0] < check_deadline[11:0];
  assign difference_high        = now[23:12] - check_deadline[23:12];
  assign difference_high_borrow = now[23:12] - check_deadline[23:12] - 12'd1;
  assign expired = check_busy & ~(borrow_low ? difference_high_borrow[11] : difference_high[11]);

  function automatic logic keeps(input logic [INDEX-1:0] index);
    return ~((reply_push | reply_held) & (reply_index == index))
         & ~(timeout_push & (timeout_index == index))
         & ~(match & (match_index == index));
  endfunction

  assign timeout_push  = timeout_live & reply_ready;
  assign timeout_stall = timeout_live & ~reply_ready;

  // Deadline adder in three 8-bit pieces whose carries only select, so no carry crosses the whole word.
  logic [7:0] sum_low;
  logic       carry_low;
  logic [8:0] sum_middle;
  logic [8:0] sum_middle_carry;
  logic [7:0] sum_high;
  logic [7:0] sum_high_carry;
  logic       carry_middle;

  assign {carry_low, sum_low} = {1'b0, now[7:0]} + {1'b0, timeout_next[7:0]};
  assign sum_middle           = {1'b0, now[15:8]} + {1'b0, timeout_next[15:8]};
  assign sum_middle_carry     = {1'b0, now[15:8]} + {1'b0, timeout_next[15:8]} + 9'd1;
  assign sum_high             = now[23:16] + timeout_next[23:16];
  assign sum_high_carry       = now[23:16] + timeout_next[23:16] + 8'd1;
  assign carry_middle         = carry_low ? sum_middle_carry[8] : sum_middle[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      now            <= '0;
      deadline       <= '0;
      timeout_next   <= '0;
      check_index    <= '0;
      check_busy     <= 1'b0;
      check_deadline <= '0;
      timeout_live   <= 1'b0;
      reply_held     <= 1'b0;
      busy           <= '0;
      busy_count     <= '0;
      timeout_event  <= 1'b0;
      stray_event    <= 1'b0;
    end else begin
      now            <= now + 24'd1;
      timeout_next   <= {1'b0, timeout_cycles} + 24'd1;
      deadline       <= {carry_middle ? sum_high_carry : sum_high,
                         carry_low ? sum_middle_carry[7:0] : sum_middle[7:0],
                         sum_low};
      check_index    <= scan_index;
      check_busy     <= scan_in_range & busy[scan_index] & keeps(scan_index);
      check_deadline <= scan_in_range ? entry_deadline[scan_index] : '0;
      if (timeout_stall) begin
        timeout_live <= keeps(timeout_index);
      end else begin
        timeout_live <= expired & keeps(check_index);
      end
      reply_held <= reply_take | (reply_held & ~reply_push);
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate && free_index == 6'(i)) begin
          busy[i] <= 1'b1;
        end else if ((timeout_push && timeout_index == INDEX'(i)) || (reply_push && reply_index == INDEX'(i))) begin
          busy[i] <= 1'b0;
        end
      end
      if (allocate) begin
        busy_count <= busy_count - 7'(timeout_push | reply_push) + 7'd1;
      end else begin
        busy_count <= busy_count - 7'(timeout_push | reply_push);
      end
      timeout_event <= timeout_push;
      stray_event   <= head_pop & ~match;
    end
  end

  logic timeout_clock;

  vfe_clock_gate u_timeout_gate (
    .clk       (clk),
    .enable    (~timeout_stall | reset),
    .scan_en   (scan_en),
    .gated_clk (timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    timeout_entry <= check_in_range ? entry_record[check_index] : '0;
    if (reset) begin
      scan_index    <= '0;
      timeout_index <= '0;
    end else begin
      scan_index    <= (scan_index >= INDEX'(DEPTH - 1)) ? '0 : scan_index + INDEX'(1);
      timeout_index <= check_index;
    end
  end

  // The sequence counter survives a reset of either domain alone, so replies from before a core reset
  // cannot match the entries allocated after it.
  logic sequence_clock;

  vfe_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (allocate | clear_sequence),
    .scan_en   (scan_en),
    .gated_clk (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    sequence_number <= clear_sequence ? 8'd0 : sequence_number + 8'd1;
  end

  // COMPLETION RECORD
  // Both candidates are fetched from registered indexes, so the late choice between them is a plain mux.
  logic [RECORD-1:0] record;
  logic [15:0]       record_requester;
  logic [7:0]        record_tag;
  logic [7:0]        record_function;
  logic              record_config;
  logic              record_write;
  logic [4:0]        record_lower;
  logic              record_double;
  logic [2:0]        record_tc;
  logic [1:0]        record_attr;

  assign record = timeout_push ? timeout_entry : reply_entry;
  assign {record_requester, record_tag, record_function, record_config, record_write, record_lower,
          record_double, record_tc, record_attr} = record;

  always_comb begin
    reply_valid     = timeout_push | reply_push;
    reply_requester = record_requester;
    reply_tag       = record_tag;
    reply_function  = record_function;
    reply_tc        = record_tc;
    reply_attr      = record_attr;
    reply_length    = record_double ? 2'd2 : 2'd1;
    reply_lower     = record_lower;
    reply_with_data = 1'b0;
    reply_data      = record_config ? {32'b0, reply_payload[31:0]} : reply_payload;
    if (timeout_push) begin
      reply_status = record_config ? STATUS_CRS : STATUS_CA;
    end else begin
      case (reply_code)
        2'd0:    reply_status = STATUS_SC;
        2'd1:    reply_status = STATUS_UR;
        2'd2:    reply_status = STATUS_CA;
        default: reply_status = STATUS_CRS;
      endcase
      reply_with_data = (reply_code == 2'd0) & ~record_write;
    end
  end

endmodule
