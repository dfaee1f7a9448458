// Logic that the ECO adds to the frozen netlist, written against the nets that eco/find_taps.py finds.
module vfe_eco_insert (
  input  logic         clk_doorbell,
  input  logic         clk_csr,

  // DOORBELL ENGINE TAPS
  input  logic [50:0]  queue0_read,         // read data of the four queue macros
  input  logic [50:0]  queue1_read,
  input  logic [50:0]  queue2_read,
  input  logic [50:0]  queue3_read,
  input  logic [50:0]  last_row_n,          // the bypassed row, inverted flop outputs
  input  logic [3:0]   read_select_n,       // rmw_read_select, inverted flop outputs
  input  logic         bypass_n,            // rmw_bypass, inverted flop output
  input  logic [15:0]  producer_n,          // rmw_data[15:0], inverted flop outputs
  input  logic         doorbell_n,          // rmw_doorbell, inverted flop output
  input  logic         doorbell_run_tap,    // 1 while the doorbell engine is out of reset
  input  logic [2:0]   reserved_next,       // the slot count's next value, from the ungated doorbell
  input  logic [2:0]   reserved_n,
  input  logic         upper_arming_n,
  input  logic         lower_write_n,
  output logic         doorbell_applied_n,  // takes over every functional load of doorbell_n
  output logic [2:0]   reserved_fixed,

  // CSR TAPS
  input  logic [15:0]  address_n,
  input  logic         write_n,
  input  logic [1:0]   state_n,
  input  logic         csr_run_tap,
  input  logic [15:0]  response_next,       // response_data[15:0] before the change
  output logic [15:0]  response_fixed
);

  logic [50:0] old_row;
  logic [3:0]  read_select;
  logic [15:0] producer;
  logic [15:0] address;
  logic [1:0]  state;
  logic        doorbell;
  logic        producer_wrapped;
  logic        stored_wrapped;
  logic        index_valid;
  logic        dropped;
  logic        dropped_event;
  logic        csr_write;
  logic        dropped_clear;
  logic        dropped_read;
  logic [15:0] dropped_doorbells;

  assign read_select = ~read_select_n;
  assign producer    = ~producer_n;
  assign address     = ~address_n;
  assign state       = ~state_n;
  assign doorbell    = ~doorbell_n;

  // ROW AS READ
  // The check builds its own copy of the read-modify-write stage's row from the macros' read data.
  // The frozen row select reaches its mux through the buffer tree of all 64 bits, about 100 ps after
  // the macros' data; this copy is selected straight from the select flops.
  assign old_row = ({51{~bypass_n}} & ~last_row_n) |
                   ({51{read_select[0]}} & queue0_read) | ({51{read_select[1]}} & queue1_read) |
                   ({51{read_select[2]}} & queue2_read) | ({51{read_select[3]}} & queue3_read);

  // INDEX CHECK
  assign producer_wrapped = producer < old_row[31:16];
  assign stored_wrapped   = old_row[15:0] < old_row[31:16];
  assign index_valid      = (producer < old_row[47:32]) &
                            ((producer_wrapped == stored_wrapped) ? (producer >= old_row[15:0]) : producer_wrapped);

  assign doorbell_applied_n = ~(doorbell & index_valid);
  assign dropped            = doorbell & ~index_valid;

  // SLOT COUNT CORRECTION
  // The slot count's logic still sees every doorbell as applied, which keeps its path short. A dropped
  // doorbell that it takes as posting has its slot given back here; one that it takes as held back by
  // moderation has already given it back there. The count's next value arrives last, bit 1 latest, so
  // each bit of the decrement takes it through as few gates as it can.
  logic slot_free;
  logic rearm;
  logic counted_as_posted;
  logic give_back;
  logic borrow;

  assign slot_free         = reserved_n[2];
  assign rearm             = old_row[50] & (~upper_arming_n | (~lower_write_n & old_row[48] & old_row[49])) & slot_free;
  assign counted_as_posted = ~old_row[48] | old_row[49];
  assign give_back         = dropped & counted_as_posted & ~rearm & doorbell_run_tap;
  assign borrow            = give_back & ~reserved_next[0];

  assign reserved_fixed[0] = reserved_next[0] ^ give_back;
  assign reserved_fixed[1] = reserved_next[1] ^ borrow;
  assign reserved_fixed[2] = reserved_next[1] ? reserved_next[2] : reserved_next[2] ^ borrow;

  always_ff @(posedge clk_doorbell) begin
    dropped_event <= doorbell_run_tap & dropped;
  end

  // DROPPED DOORBELLS
  assign csr_write     = (state == 2'd1) & (address[15:8] == 8'h00) & ~write_n;
  assign dropped_clear = csr_write & (address[7:0] == 8'h40);
  assign dropped_read  = (address == 16'h0040);

  always_ff @(posedge clk_csr) begin
    if (!csr_run_tap) begin
      dropped_doorbells <= 16'd0;
    end else if (dropped_clear) begin
      dropped_doorbells <= {15'd0, dropped_event};
    end else if (dropped_event & ~&dropped_doorbells) begin
      dropped_doorbells <= dropped_doorbells + 16'd1;
    end
  end

  assign response_fixed = response_next | (dropped_doorbells & {16{dropped_read}});

endmodule
