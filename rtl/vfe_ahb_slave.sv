// AHB-Lite slave that hands each transfer to the core domain through a four-phase level handshake.
module vfe_ahb_slave (
  input  logic         clk,
  input  logic         port_reset,          // the bus side: the state machine runs from IDLE
  input  logic         reset,               // a cycle later: the request level, and with port_reset the port
  input  logic         scan_en,
  input  logic         core_rst_n,          // raw, for the core domain's reset as seen from here

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // CROSSING TO THE CORE DOMAIN
  output logic         request_level,
  output logic [15:0]  request_address,
  output logic         request_write,
  output logic [31:0]  request_data,
  input  logic         acknowledge_level,
  input  logic [31:0]  response_data,
  input  logic         response_error
);

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_DATA   = 3'd1;   // first data-phase cycle
  localparam logic [2:0] STATE_WAIT   = 3'd2;   // the acknowledge of an earlier transfer is still high
  localparam logic [2:0] STATE_BUSY   = 3'd3;
  localparam logic [2:0] STATE_ERROR1 = 3'd4;
  localparam logic [2:0] STATE_ERROR2 = 3'd5;

  logic       core_in_reset;
  logic       acknowledge_synced;

  vfe_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (~core_rst_n),
    .sync_out (core_in_reset)
  );

  vfe_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_synced)
  );

  // ADDRESS PHASE
  logic        start;
  logic        mapped;
  logic        refused;
  logic [15:0] phase_address;
  logic        phase_write;
  logic        phase_clock;
  logic [2:0]  state;
  logic [2:0]  state_now;
  logic [2:0]  state_next;
  logic        ready_held;
  logic        error_held;

  always_comb begin
    mapped = 1'b0;
    if (ahb_haddr[15:8] == 8'h00) begin
      case (ahb_haddr[7:0])
        8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h18: mapped = 1'b1;
        8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34: mapped = 1'b1;
        8'h40:                                    mapped = 1'b1;
        default:                                  mapped = 1'b0;
      endcase
    end else if (ahb_haddr[15:11] == 5'b00010 || ahb_haddr[15:11] == 5'b00011 || ahb_haddr[15:11] == 5'b00100) begin
      mapped = 1'b1;
    end else if (ahb_haddr[15:13] == 3'b010 || ahb_haddr[15]) begin
      mapped = 1'b1;
    end
  end

  // While the port reset is set the slave is idle, whatever its state register holds (see BUS SIDE).
  assign state_now = port_reset ? STATE_IDLE : state;
  assign start     = ahb_hsel & ahb_hready & ahb_htrans[1] & ((state_now == STATE_IDLE) | (state_now == STATE_ERROR2));
  assign refused = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~mapped | core_in_reset;

  vfe_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    phase_address <= ahb_haddr;
    phase_write   <= ahb_hwrite;
  end

  // TRANSFER CONTROL
  // A transfer starts only while both levels are low and the request level is out of reset. After a reset
  // of this domain that holds back a new transfer until the core domain has dropped the acknowledge of one
  // that it was still finishing, and a transfer taken in the first cycle after the reset waits one more
  // edge, since the request level leaves reset a cycle after the bus side.
  logic handshake_idle;
  logic issue;
  logic withdraw;
  logic complete;

  assign handshake_idle = ~reset & ~request_level & ~acknowledge_synced;

  always_comb begin
    state_next = state_now;
    issue      = 1'b0;
    withdraw   = 1'b0;
    complete   = 1'b0;
    case (state_now)
      STATE_IDLE, STATE_ERROR2: begin
        if (start) begin
          state_next = refused ? STATE_ERROR1 : STATE_DATA;
        end else begin
          state_next = STATE_IDLE;
        end
      end
      STATE_DATA, STATE_WAIT: begin
        if (core_in_reset) begin
          state_next = STATE_ERROR1;
        end else if (handshake_idle) begin
          state_next = STATE_BUSY;
          issue      = 1'b1;
        end else begin
          state_next = STATE_WAIT;
        end
      end
      STATE_BUSY: begin
        if (core_in_reset) begin
          state_next = STATE_ERROR1;
          withdraw   = 1'b1;
        end else if (acknowledge_synced) begin
          state_next = response_error ? STATE_ERROR1 : STATE_IDLE;
          withdraw   = 1'b1;
          complete   = ~response_error;
        end
      end
      STATE_ERROR1: begin
        state_next = STATE_ERROR2;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // BUS SIDE
  // The state machine runs from IDLE while the port reset is set. Once both the port reset and the
  // request level's reset a cycle behind it are set, the port shows hreadyout 1 and hresp 0, so an ERROR
  // response under way when the reset arrives keeps its second cycle, and a transfer offered in reset ends
  // with OKAY one cycle later and has no effect. The registers themselves are not cleared: an address
  // phase taken at the edge where the port reset falls, the first transfer after the rise of fabric_rst_n
  // that the synchroniser passes, moves them to the data phase or the first ERROR cycle, and the port
  // shows that state as the port reset falls. The reset reaches the ports only through the synchroniser's
  // two flops.
  logic bus_held;

  assign bus_held = port_reset & reset;

  always_ff @(posedge clk) begin
    state      <= state_next;
    ready_held <= (state_next == STATE_IDLE) | (state_next == STATE_ERROR2);
    error_held <= (state_next == STATE_ERROR1) | (state_next == STATE_ERROR2);
  end

  assign ahb_hreadyout = ready_held | bus_held;
  assign ahb_hresp     = error_held & ~bus_held;

  // A transfer that was waiting when the core domain went into reset ends with ERROR here, and the
  // request falls so that the core side can arm again.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_level <= 1'b0;
    end else if (issue) begin
      request_level <= 1'b1;
    end else if (withdraw) begin
      request_level <= 1'b0;
    end
  end

  // HOLDING REGISTERS
  // They load only as the request rises, and stay still while it is high.
  logic hold_clock;
  logic read_clock;

  vfe_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    request_address <= phase_address;
    request_write   <= phase_write;
    request_data    <= ahb_hwdata;
  end

  vfe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    ahb_hrdata <= response_data;
  end

endmodule
