// Disabled-engine behaviour of the block, with the count of waiting completions left out of the core reset.
module vfe (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic host_req_valid,
  output logic host_req_ready,
  input  logic [127:0] host_req_header,
  input  logic [63:0] host_req_data,
  input  logic [7:0] host_req_be,
  output logic host_cpl_valid,
  input  logic host_cpl_ready,
  output logic [95:0] host_cpl_header,
  output logic [63:0] host_cpl_data,
  output logic db_notify_valid,
  input  logic db_notify_ready,
  output logic [47:0] db_notify_data,
  output logic mbox_out_valid,
  input  logic mbox_out_ready,
  output logic [127:0] mbox_out_data,
  input  logic mbox_in_valid,
  output logic mbox_in_ready,
  input  logic [127:0] mbox_in_data,
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);
  logic [1:0] core_sync;
  logic [1:0] fabric_sync;
  logic taken;
  logic [95:0] header;
  logic [1:0] error_phase;
  logic [1:0] waiting;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_sync <= '0;
    else core_sync <= {core_sync[0], 1'b1};

  always_ff @(posedge fabric_clk or negedge fabric_rst_n)
    if (!fabric_rst_n) fabric_sync <= '0;
    else fabric_sync <= {fabric_sync[0], 1'b1};

  // HOST PORT
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) host_req_ready <= 1'b0;
    else host_req_ready <= core_sync[1] && !(host_cpl_valid && !host_cpl_ready);

  assign taken = host_req_valid && host_req_ready && host_req_header[31:24] != 8'h40
                 && host_req_header[31:24] != 8'h60 && host_req_header[31:24] != 8'h70;

  always_ff @(posedge core_clk) begin
    if (taken) begin
      header <= '0;
      header[95:80] <= host_req_header[63:48];
      header[79:72] <= host_req_header[47:40];
      header[47:45] <= host_req_header[28:24] == 5'b00100 ? 3'b010 : 3'b001;
      header[28:24] <= 5'b01010;
    end
    waiting <= waiting + taken - (host_cpl_valid && host_cpl_ready);
  end

  assign host_cpl_valid = waiting != 2'd0;

  assign host_cpl_header = header;
  assign host_cpl_data = '0;
  assign db_notify_valid = 1'b0;
  assign db_notify_data = '0;
  assign mbox_out_valid = 1'b0;
  assign mbox_out_data = '0;
  assign mbox_in_ready = core_sync[1];
  assign scan_out = '0;

  // AHB SLAVE
  // Every transfer gets the two-cycle ERROR response.
  always_ff @(posedge fabric_clk)
    if (!fabric_sync[1]) error_phase <= '0;
    else if (error_phase == 2'd0 && ahb_hsel && ahb_hready && ahb_htrans[1]) error_phase <= 2'd1;
    else if (error_phase == 2'd1) error_phase <= 2'd2;
    else error_phase <= '0;

  assign ahb_hreadyout = error_phase != 2'd1;
  assign ahb_hresp = error_phase != 2'd0;
  assign ahb_hrdata = '0;
endmodule
