// Two-entry intake queue for host requests and the decode of the request at its head.
module vfe_intake (
  input  logic          clk,
  input  logic          port_reset,
  input  logic          reset,
  input  logic          scan_en,

  // HOST REQUEST PORT
  input  logic          host_req_valid,
  output logic          host_req_ready,
  input  logic [127:0]  host_req_header,
  input  logic [63:0]   host_req_data,
  input  logic [7:0]    host_req_be,

  input  logic [63:16]  aperture_base,

  // DECODED HEAD
  output logic          head_valid,
  input  logic          head_pop,
  output logic [7:0]    head_row,           // descriptor row to read, decoded or not
  output logic [2:0]    head_kind,
  output logic          head_non_posted,
  output logic          head_unsupported,
  output logic [7:0]    head_function,
  output logic [13:0]   head_dword,         // config dword number, or window offset[15:2]
  output logic [9:0]    head_length,
  output logic [15:0]   head_requester,
  output logic [7:0]    head_tag,
  output logic [2:0]    head_tc,
  output logic [1:0]    head_attr,
  output logic [63:0]   head_data,
  output logic [7:0]    head_be,

  output logic          accept_event
);

  import vfe_pkg::KIND_CFG_READ, vfe_pkg::KIND_CFG_WRITE, vfe_pkg::KIND_MEM_READ;
  import vfe_pkg::KIND_MEM_WRITE, vfe_pkg::KIND_OTHER;

  localparam int WIDTH = 200;

  // QUEUE
  // The head has its own register, so the decode below starts straight from a flop.
  logic [WIDTH-1:0] entry_head;
  logic [WIDTH-1:0] entry_second;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             load_head;
  logic             load_second;
  logic [WIDTH-1:0] incoming;
  logic             head_clock;
  logic             second_clock;

  assign push        = host_req_valid & host_req_ready;
  assign incoming    = {host_req_be, host_req_data, host_req_header};
  assign load_head   = (push & ((count == 2'd0) | ((count == 2'd1) & head_pop))) | ((count == 2'd2) & head_pop);
  assign load_second = push & (count == 2'd1) & ~head_pop;
  assign count_next  = count + 2'(push) - 2'(head_pop);

  vfe_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    entry_head <= (count == 2'd2) ? entry_second : incoming;
  end

  vfe_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge second_clock) begin
    entry_second <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count        <= '0;
      accept_event <= 1'b0;
    end else begin
      count        <= count_next;
      accept_event <= push;
    end
  end

  // Ready falls with the port reset, a cycle before the queue is cleared, and rises only when a slot is free.
  always_ff @(posedge clk) begin
    if (port_reset | reset) begin
      host_req_ready <= 1'b0;
    end else begin
      host_req_ready <= count_next != 2'd2;
    end
  end

  assign head_valid = count != 2'd0;

  // HEADER FIELDS
  logic [127:0] header;
  logic [7:0]   kind_code;
  logic         four_dword;
  logic         cfg_read;
  logic         cfg_write;
  logic         mem_read;
  logic         mem_write;
  logic         config_kind;
  logic         memory_kind;
  logic         message_kind;

  assign header = entry_head[127:0];
  assign {head_be, head_data} = entry_head[199:128];

  assign kind_code    = header[31:24];
  assign four_dword   = header[29];
  assign cfg_read     = kind_code == 8'h04;
  assign cfg_write    = kind_code == 8'h44;
  assign mem_read     = (kind_code == 8'h00) | (kind_code == 8'h20);
  assign mem_write    = (kind_code == 8'h40) | (kind_code == 8'h60);
  assign config_kind  = cfg_read | cfg_write;
  assign memory_kind  = mem_read | mem_write;
  assign message_kind = header[28:27] == 2'b10;

  always_comb begin
    if (cfg_read) begin
      head_kind = KIND_CFG_READ;
    end else if (cfg_write) begin
      head_kind = KIND_CFG_WRITE;
    end else if (mem_read) begin
      head_kind = KIND_MEM_READ;
    end else if (mem_write) begin
      head_kind = KIND_MEM_WRITE;
    end else begin
      head_kind = KIND_OTHER;
    end
  end

  assign head_non_posted = config_kind | mem_read | (~memory_kind & ~message_kind);
  assign head_length     = header[9:0];
  assign head_requester  = header[63:48];
  assign head_tag        = header[47:40];
  assign head_tc         = header[22:20];
  assign head_attr       = header[13:12];

  // APERTURE DECODE
  // The base is 64 KB aligned, so the window offset is the address itself. The address lies in the
  // 16 MB aperture when its bits 63:24 equal the base's with bits 23:16 at or above the base's, or equal
  // the base's plus one with bits 23:16 below them, unless that sum wraps past the top of the address
  // space. This avoids a 48-bit subtraction at the head. Both header layouts are decoded at once and the
  // format bit only selects, because the descriptor row goes straight to the macro.
  logic [63:24] base_next;
  logic         base_at_top;
  logic [63:24] block [2];
  logic [23:16] row [2];
  logic [1:0]   in_aperture_by_format;
  logic [7:0]   row_difference_by_format [2];
  logic         in_aperture;
  logic [7:0]   row_difference;

  // The sum is formed from the base as it stands, in the same cycle as the compare with the base itself,
  // so a request at the head decodes against one base whole, old or new, even in the cycle in which a CSR
  // write moves it.
  assign base_next = aperture_base[63:24] + 40'd1;

  assign base_at_top = &aperture_base[63:24];
  assign block[0]    = {32'b0, header[95:88]};
  assign row[0]      = header[87:80];
  assign block[1]    = {header[95:64], header[127:120]};
  assign row[1]      = header[119:112];

  for (genvar f = 0; f < 2; f++) begin : u_format
    logic at_or_above;

    assign at_or_above = row[f] >= aperture_base[23:16];
    assign in_aperture_by_format[f] = ((block[f] == aperture_base[63:24]) & at_or_above)
                                    | ((block[f] == base_next) & ~base_at_top & ~at_or_above);
    // Subtraction with the upper half carried by selection, since the row feeds the macro address.
    logic [4:0] low;
    logic [3:0] high;
    logic [3:0] high_carry;

    assign low        = {1'b0, row[f][19:16]} + {1'b0, ~aperture_base[19:16]} + 5'd1;
    assign high       = row[f][23:20] + ~aperture_base[23:20];
    assign high_carry = row[f][23:20] + ~aperture_base[23:20] + 4'd1;
    assign row_difference_by_format[f] = {low[4] ? high_carry : high, low[3:0]};
  end

  assign in_aperture    = in_aperture_by_format[four_dword];
  assign row_difference = row_difference_by_format[four_dword];

  assign head_row      = config_kind ? header[87:80] : row_difference;
  assign head_function = config_kind ? header[87:80] : ((memory_kind & in_aperture) ? row_difference : 8'd0);
  assign head_dword    = config_kind ? {4'b0, header[75:66]} : (four_dword ? header[111:98] : header[79:66]);

  // SUPPORT
  logic bad_config_length;
  logic bad_memory_length;

  assign bad_config_length = header[9:0] != 10'd1;
  assign bad_memory_length = (header[9:0] == 10'd0) | (header[9:0] > 10'd2)
                           | ((header[9:0] == 10'd2) & (four_dword ? header[98] : header[66]));

  assign head_unsupported = ~(config_kind | memory_kind)
                          | (config_kind & bad_config_length)
                          | (memory_kind & (bad_memory_length | ~in_aperture));

endmodule
