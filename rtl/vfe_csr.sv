// Control and status registers, counters and the core side of the AHB crossing.
module vfe_csr #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fabric_rst_n,        // raw, for the fabric domain's reset as seen from here
  output logic         both_in_reset,

  // CROSSING FROM THE FABRIC DOMAIN
  input  logic         request_level,
  input  logic [15:0]  request_address,
  input  logic         request_write,
  input  logic [31:0]  request_data,
  output logic         acknowledge_level,
  output logic [31:0]  response_data,
  output logic         response_error,

  // CONTROL
  output logic         engine_enable,
  output logic [63:16] aperture_base,
  output logic [22:0]  timeout_cycles,

  // TABLE ACCESS
  output logic         table_valid,
  output logic         table_select,        // copy of table_valid for the candidate muxes
  output logic [2:0]   table_space,
  output logic         table_write,
  output logic [7:0]   table_row,
  output logic [4:0]   table_dword,
  output logic [1:0]   table_queue,
  output logic [31:0]  table_data,
  input  logic         table_fire,
  input  logic         table_done,
  input  logic [31:0]  table_read_data,
  input  logic         table_error,         // a queue-row write refused for want of a notification slot

  // STATUS
  input  logic [6:0]   busy_count,
  input  logic [6:0]   out_fill,
  input  logic [6:0]   in_fill,

  // EVENTS
  input  logic         accept_event,
  input  logic         unsupported_event,
  input  logic         timeout_event,
  input  logic         stray_event,
  input  logic         doorbell_event,
  input  logic         notification_event
);

  import vfe_pkg::SPACE_DESC, vfe_pkg::SPACE_WRITABLE, vfe_pkg::SPACE_CLEAR, vfe_pkg::SPACE_QUEUE;
  import vfe_pkg::SPACE_BANK;

  // CROSSING
  logic fabric_in_reset;
  logic request_synced;

  vfe_sync u_fabric_reset_sync (
    .clk      (clk),
    .async_in (~fabric_rst_n),
    .sync_out (fabric_in_reset)
  );

  vfe_sync u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_synced)
  );

  assign both_in_reset = reset & fabric_in_reset;

  // TRANSFER STATE
  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_EXECUTE = 2'd1;
  localparam logic [1:0] STATE_TABLE   = 2'd2;

  logic [1:0]  state;
  logic        armed;                      // the request was seen low after the last transfer or reset
  logic        new_request;
  logic [15:0] address;
  logic        write;
  logic [31:0] write_data;
  logic        capture_clock;
  logic        csr_space;
  logic        finish;
  logic [31:0] csr_read;

  // No transfer starts while the fabric domain is seen in reset. A request raised there after fabric_rst_n
  // fell may carry write data from a master already in reset, and the pin reaches its synchroniser here
  // no later than such a request reaches its own.
  assign new_request = (state == STATE_IDLE) & armed & request_synced & ~fabric_in_reset;

  // The holding registers on the fabric side are still while the request is high.
  vfe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (new_request),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    address    <= request_address;
    write      <= request_write;
    write_data <= request_data;
  end

  assign csr_space = address[15:8] == 8'h00;
  assign finish    = ((state == STATE_EXECUTE) & csr_space) | ((state == STATE_TABLE) & table_done);

  // A reset leaves the core side disarmed, so a request raised before or during it is never performed.
  // A fabric reset can drop the request while a transfer is still running here. The transfer is then
  // finished without an acknowledge, because the request may already be high again for the next one.
  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= STATE_IDLE;
      table_valid       <= 1'b0;
      table_select      <= 1'b0;
      armed             <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (new_request) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (csr_space) begin
            state <= STATE_IDLE;
          end else begin
            state       <= STATE_TABLE;
            table_valid  <= 1'b1;
            table_select <= 1'b1;
          end
        end
        default: begin
          if (table_fire) begin
            table_valid  <= 1'b0;
            table_select <= 1'b0;
          end
          if (table_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
      if (!request_synced) begin
        armed             <= 1'b1;
        acknowledge_level <= 1'b0;
      end else if (new_request) begin
        armed <= 1'b0;
      end else if (finish && !armed) begin
        acknowledge_level <= 1'b1;
      end
    end
  end

  // RESPONSE
  // Written at the end of a transfer while the acknowledge is low, so it is still whenever the fabric side
  // reads it.
  logic response_clock;

  vfe_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data  <= csr_space ? csr_read : table_read_data;
    response_error <= ~csr_space & table_error;
  end

  // TABLE DECODE
  // Registered once the transfer is captured, so the pipeline sees settled fields.
  logic table_clock;

  assign table_data  = write_data;
  assign table_write = write;

  vfe_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (state == STATE_EXECUTE),
    .scan_en   (scan_en),
    .gated_clk (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_queue <= address[12:11];
    if (address[15]) begin
      table_space <= SPACE_BANK;
      table_row   <= address[14:7];
      table_dword <= address[6:2];
    end else begin
      table_row   <= address[10:3];
      table_dword <= {4'b0, address[2]};
      if (address[14]) begin
        table_space <= SPACE_QUEUE;
      end else if (address[13]) begin
        table_space <= SPACE_CLEAR;
      end else if (address[11]) begin
        table_space <= SPACE_WRITABLE;
      end else begin
        table_space <= SPACE_DESC;
      end
    end
  end

  // CONTROL REGISTERS
  logic        csr_write;
  logic [3:0]  write_strobe;
  logic [3:0]  control_clock;
  logic [15:0] aperture_low;
  logic [31:0] aperture_high;

  assign csr_write    = (state == STATE_EXECUTE) & csr_space & write;
  assign write_strobe = {csr_write & (address[7:0] == 8'h0C),
                         csr_write & (address[7:0] == 8'h08),
                         csr_write & (address[7:0] == 8'h04),
                         csr_write & (address[7:0] == 8'h00)};

  for (genvar r = 0; r < 4; r++) begin : u_control_gate
    vfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_strobe[r] | reset),
      .scan_en   (scan_en),
      .gated_clk (control_clock[r])
    );
  end

  always_ff @(posedge control_clock[0]) begin
    engine_enable <= reset ? 1'b0 : write_data[0];
  end

  always_ff @(posedge control_clock[1]) begin
    aperture_low <= reset ? 16'd0 : write_data[31:16];
  end

  always_ff @(posedge control_clock[2]) begin
    aperture_high <= reset ? 32'd0 : write_data;
  end

  assign aperture_base = {aperture_high, aperture_low};

  always_ff @(posedge control_clock[3]) begin
    timeout_cycles <= reset ? 23'h100000 : write_data[22:0];
  end

  // COUNTERS
  logic [31:0] requests;
  logic [31:0] unsupported;
  logic [31:0] timeouts;
  logic [31:0] stray_replies;
  logic [31:0] doorbells;
  logic [31:0] notifications;
  logic [5:0]  events;
  logic [31:0] counter [6];

  assign events = {notification_event, doorbell_event, stray_event, timeout_event, unsupported_event, accept_event};

  // The upper 24 bits have a gate of their own, opened only when the lower byte wraps.
  for (genvar c = 0; c < 6; c++) begin : u_counter
    logic        low_clock;
    logic        high_clock;
    logic [7:0]  count_low;
    logic [23:0] count_high;

    vfe_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (events[c] | reset),
      .scan_en   (scan_en),
      .gated_clk (low_clock)
    );

    vfe_clock_gate u_high_gate (
      .clk       (clk),
      .enable    ((events[c] & (&count_low)) | reset),
      .scan_en   (scan_en),
      .gated_clk (high_clock)
    );

    always_ff @(posedge low_clock) begin
      count_low <= reset ? 8'd0 : count_low + 8'd1;
    end

    always_ff @(posedge high_clock) begin
      count_high <= reset ? 24'd0 : count_high + 24'd1;
    end

    assign counter[c] = {count_high, count_low};
  end

  assign requests      = counter[0];
  assign unsupported   = counter[1];
  assign timeouts      = counter[2];
  assign stray_replies = counter[3];
  assign doorbells     = counter[4];
  assign notifications = counter[5];

  // READ MUX
  // The reserved counter address reads zero.
  always_comb begin
    case (address[7:0])
      8'h00:   csr_read = {31'b0, engine_enable};
      8'h04:   csr_read = {aperture_base[31:16], 16'b0};
      8'h08:   csr_read = aperture_base[63:32];
      8'h0C:   csr_read = {9'b0, timeout_cycles};
      8'h10:   csr_read = {9'b0, in_fill, 1'b0, out_fill, 1'b0, busy_count};
      8'h18:   csr_read = {26'b0, 6'(TRACKER_DEPTH)};
      8'h20:   csr_read = requests;
      8'h24:   csr_read = unsupported;
      8'h28:   csr_read = timeouts;
      8'h2C:   csr_read = stray_replies;
      8'h30:   csr_read = doorbells;
      8'h34:   csr_read = notifications;
      default: csr_read = 32'd0;
    endcase
  end

endmodule
