`timescale 1ns/1ps

module xprop_tb;
  // PORTS
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic host_req_valid = 0;
  logic host_req_ready;
  logic [127:0] host_req_header = '0;
  logic [63:0] host_req_data = '0;
  logic [7:0] host_req_be = '0;
  logic host_cpl_valid;
  logic host_cpl_ready = 1;
  logic [95:0] host_cpl_header;
  logic [63:0] host_cpl_data;
  logic db_notify_valid;
  logic db_notify_ready = 1;
  logic [47:0] db_notify_data;
  logic mbox_out_valid;
  logic mbox_out_ready = 1;
  logic [127:0] mbox_out_data;
  logic mbox_in_valid = 0;
  logic mbox_in_ready;
  logic [127:0] mbox_in_data = '0;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [15:0] scan_out;

  vfe dut (
    .core_clk, .core_rst_n, .fabric_clk, .fabric_rst_n,
    .host_req_valid, .host_req_ready, .host_req_header, .host_req_data, .host_req_be,
    .host_cpl_valid, .host_cpl_ready, .host_cpl_header, .host_cpl_data,
    .db_notify_valid, .db_notify_ready, .db_notify_data,
    .mbox_out_valid, .mbox_out_ready, .mbox_out_data,
    .mbox_in_valid, .mbox_in_ready, .mbox_in_data,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hready(ahb_hreadyout), .ahb_hwdata,
    .ahb_hrdata, .ahb_hreadyout, .ahb_hresp,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0000), .scan_out
  );

  always #0.588 core_clk = !core_clk;
  always #1.0 fabric_clk = !fabric_clk;

  // CONTROL OUTPUTS
  // Checked at every falling edge once the first reset has acted: four edges after it is asserted.
  int core_edges = 0;
  int fabric_edges = 0;
  int unknown_count = 0;
  int checked_cycles = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge fabric_clk) fabric_edges <= fabric_edges + 1;

  always @(negedge core_clk) begin
    if (core_edges >= 4) begin
      checked_cycles++;
      if ($isunknown({host_req_ready, host_cpl_valid, db_notify_valid, mbox_out_valid, mbox_in_ready}))
        if (unknown_count++ < 10)
          $error("%t: unknown core control output: host_req_ready %b host_cpl_valid %b db_notify_valid %b mbox_out_valid %b mbox_in_ready %b",
                 $realtime, host_req_ready, host_cpl_valid, db_notify_valid, mbox_out_valid, mbox_in_ready);
      if (host_cpl_valid === 1'b1 && $isunknown({host_cpl_header, host_cpl_data}))
        if (unknown_count++ < 10)
          $error("%t: completion with unknown bits: header %h data %h", $realtime, host_cpl_header, host_cpl_data);
    end
  end

  always @(negedge fabric_clk)
    if (fabric_edges >= 4 && $isunknown({ahb_hreadyout, ahb_hresp}))
      if (unknown_count++ < 10)
        $error("%t: unknown AHB control output: hreadyout %b hresp %b", $realtime, ahb_hreadyout, ahb_hresp);

  // HOST REQUESTS
  // The engine stays disabled, so config requests complete with CRS, other non-posted ones with UR,
  // and posted ones are dropped. Completions leave in acceptance order.
  typedef struct {
    logic [2:0] status;
    logic [15:0] requester;
    logic [7:0] tag;
  } expected_t;

  expected_t expected[$];
  logic [7:0] kinds[6] = '{8'h04, 8'h44, 8'h00, 8'h40, 8'h20, 8'h70};
  int request_count = 0;
  int completion_count = 0;
  int wrong_count = 0;
  bit traffic = 1;

  function automatic logic [127:0] request_header(int number);
    logic [7:0] kind;
    logic [127:0] header;
    kind = kinds[number % 6];
    header = '0;
    header[31:24] = kind;
    header[9:0] = 10'd1;
    header[63:48] = 16'h0100 + 16'(number);
    header[47:40] = 8'(number);
    header[87:80] = 8'(number * 37);
    header[75:66] = 10'(number % 40);
    return header;
  endfunction

  function automatic bit non_posted(logic [7:0] kind);
    return kind != 8'h40 && kind != 8'h60 && !(kind[6] && kind[4:3] == 2'b10);
  endfunction

  always @(posedge core_clk) begin
    if (host_req_valid && host_req_ready === 1'b1) begin
      if (non_posted(host_req_header[31:24]))
        expected.push_back('{status: (host_req_header[28:24] == 5'b00100) ? 3'b010 : 3'b001,
                             requester: host_req_header[63:48], tag: host_req_header[47:40]});
      request_count++;
      host_req_valid <= traffic;
      host_req_header <= request_header(request_count);
      host_req_data <= 64'(request_count);
      host_req_be <= 8'hff;
    end else if (!host_req_valid) begin
      host_req_valid <= traffic;
      host_req_header <= request_header(request_count);
      host_req_be <= 8'hff;
    end
  end

  // Requests still unanswered when a core reset takes effect are lost.
  always @(posedge core_rst_n) expected.delete();

  always @(posedge core_clk) begin
    if (host_cpl_valid === 1'b1 && host_cpl_ready) begin
      completion_count++;
      if (expected.size() == 0) begin
        if (wrong_count++ < 10) $error("%t: completion without a request: header %h", $realtime, host_cpl_header);
      end else begin
        automatic expected_t want = expected.pop_front();
        if (host_cpl_header[47:45] !== want.status || host_cpl_header[95:80] !== want.requester ||
            host_cpl_header[79:72] !== want.tag) begin
          if (wrong_count++ < 10)
            $error("%t: completion status %b requester %h tag %h, expected %b %h %h", $realtime,
                   host_cpl_header[47:45], host_cpl_header[95:80], host_cpl_header[79:72], want.status,
                   want.requester, want.tag);
        end
      end
    end
    if (db_notify_valid === 1'b1 || mbox_out_valid === 1'b1)
      if (wrong_count++ < 10) $error("%t: notification or mailbox message while the engine is disabled", $realtime);
  end

  // AHB TRANSFERS
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    @(posedge fabric_clk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
  endtask

  // SEQUENCE
  initial begin
    #40;
    @(negedge fabric_clk) fabric_rst_n = 1;
    ahb_transfer(0, 16'h0000, '0);
    #10;
    @(negedge core_clk) core_rst_n = 1;
    repeat (100) @(posedge core_clk);
    ahb_transfer(1, 16'h000c, 32'h400);
    ahb_transfer(0, 16'h0010, '0);
    ahb_transfer(0, 16'h0020, '0);
    repeat (100) @(posedge core_clk);

    // Core reset alone, with requests offered throughout and the first one in the cycle after it ends
    traffic = 0;
    wait (expected.size() == 0);
    repeat (4) @(posedge core_clk);
    traffic = 1;
    @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1;
    repeat (100) @(posedge core_clk);

    // Fabric reset alone, during a CSR read
    fork
      ahb_transfer(0, 16'h0000, '0);
      begin
        @(posedge fabric_clk);
        @(negedge fabric_clk) fabric_rst_n = 0;
      end
    join
    repeat (6) @(posedge fabric_clk);
    @(negedge fabric_clk) fabric_rst_n = 1;
    ahb_transfer(0, 16'h0024, '0);
    repeat (100) @(posedge core_clk);

    traffic = 0;
    repeat (40) @(posedge core_clk);
    if (expected.size() != 0) begin
      wrong_count++;
      $error("%0d completions missing", expected.size());
    end
    $display("%0d core cycles checked, %0d requests, %0d completions, %0d unknown outputs, %0d wrong completions",
             checked_cycles, request_count, completion_count, unknown_count, wrong_count);
    if (unknown_count == 0 && wrong_count == 0 && completion_count > 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

  initial begin
    #5000;
    $error("watchdog: the sequence did not end");
    $display("XPROP FAIL");
    $finish;
  end
endmodule
