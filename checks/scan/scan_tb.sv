`timescale 1ns/1ps

module scan_tb;
  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 64;    // pattern bits beyond the longest chain
  localparam int MAX_BITS = 8192;

  // PORTS
  reg core_clk = 0;
  reg fabric_clk = 0;
  reg core_rst_n = 1;
  reg fabric_rst_n = 1;
  reg host_req_valid = 0;
  reg [127:0] host_req_header = 0;
  reg [63:0] host_req_data = 0;
  reg [7:0] host_req_be = 0;
  reg host_cpl_ready = 0;
  reg db_notify_ready = 0;
  reg mbox_out_ready = 0;
  reg mbox_in_valid = 0;
  reg [127:0] mbox_in_data = 0;
  reg ahb_hsel = 0;
  reg [15:0] ahb_haddr = 0;
  reg [1:0] ahb_htrans = 0;
  reg ahb_hwrite = 0;
  reg [2:0] ahb_hsize = 0;
  reg ahb_hready = 1;
  reg [31:0] ahb_hwdata = 0;
  reg scan_en = 1;
  reg test_mode = 1;
  reg [15:0] scan_in = 0;
  wire host_req_ready, host_cpl_valid, db_notify_valid, mbox_out_valid, mbox_in_ready;
  wire [95:0] host_cpl_header;
  wire [63:0] host_cpl_data;
  wire [47:0] db_notify_data;
  wire [127:0] mbox_out_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout, ahb_hresp;
  wire [15:0] scan_out;

  vfe dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .fabric_clk(fabric_clk), .fabric_rst_n(fabric_rst_n),
    .host_req_valid(host_req_valid), .host_req_ready(host_req_ready), .host_req_header(host_req_header),
    .host_req_data(host_req_data), .host_req_be(host_req_be),
    .host_cpl_valid(host_cpl_valid), .host_cpl_ready(host_cpl_ready), .host_cpl_header(host_cpl_header),
    .host_cpl_data(host_cpl_data),
    .db_notify_valid(db_notify_valid), .db_notify_ready(db_notify_ready), .db_notify_data(db_notify_data),
    .mbox_out_valid(mbox_out_valid), .mbox_out_ready(mbox_out_ready), .mbox_out_data(mbox_out_data),
    .mbox_in_valid(mbox_in_valid), .mbox_in_ready(mbox_in_ready), .mbox_in_data(mbox_in_data),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hready(ahb_hready), .ahb_hwdata(ahb_hwdata), .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CHAIN TABLE
  integer chain_length [0:CHAINS-1];
  reg chain_inverts [0:CHAINS-1];
  reg [MAX_BITS-1:0] pattern [0:CHAINS-1];
  integer unknown_cycles [0:CHAINS-1];
  integer wrong_bits [0:CHAINS-1];
  integer checked_bits [0:CHAINS-1];

  integer chain, cycle, cycles, longest, seed, failures;
  reg expected;

  initial begin
`include "chains.svh"
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (chain_length[chain] > longest) longest = chain_length[chain];
    cycles = longest + EXTRA_BITS;
    if (cycles > MAX_BITS) begin
      $display("SCAN FAIL: a chain of %0d flops is longer than the testbench takes", longest);
      $finish;
    end

    seed = 7;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1)
        pattern[chain][cycle] = $random(seed);
      unknown_cycles[chain] = 0;
      wrong_bits[chain] = 0;
      checked_bits[chain] = 0;
    end

    // SHIFT
    // Both clocks run at the shift period, fabric_clk 3 ns behind core_clk. Each cycle first compares
    // scan_out and drives the next scan_in bit, before either clock rises.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < chain_length[chain]) begin
          if (scan_out[chain] === 1'bx) unknown_cycles[chain] = unknown_cycles[chain] + 1;
        end else begin
          expected = pattern[chain][cycle - chain_length[chain]] ^ chain_inverts[chain];
          checked_bits[chain] = checked_bits[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (wrong_bits[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            wrong_bits[chain] = wrong_bits[chain] + 1;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #4 core_clk = 1;
      #3 fabric_clk = 1;
      #1 core_clk = 0;
      #1 fabric_clk = 0;
    end

    // RESULT
    // The flops start unknown, so a chain of N flops shows exactly N unknown bits before the pattern.
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d: %4d flops, inverts %0d, %4d unknown bits before the pattern, %4d of %4d bits wrong",
               chain, chain_length[chain], chain_inverts[chain], unknown_cycles[chain], wrong_bits[chain],
               checked_bits[chain]);
      if (wrong_bits[chain] != 0 || unknown_cycles[chain] != chain_length[chain]) failures = failures + 1;
    end
    if (failures == 0) $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end
endmodule
