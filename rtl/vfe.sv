// Norquay-VFE top: virtual-function emulation engine for one host PCIe port.
module vfe #(
  parameter int TRACKER_DEPTH = 40
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,

  // HOST REQUEST
  input  logic          host_req_valid,
  output logic          host_req_ready,
  input  logic [127:0]  host_req_header,
  input  logic [63:0]   host_req_data,
  input  logic [7:0]    host_req_be,

  // COMPLETION
  output logic          host_cpl_valid,
  input  logic          host_cpl_ready,
  output logic [95:0]   host_cpl_header,
  output logic [63:0]   host_cpl_data,

  // DOORBELL NOTIFICATION
  output logic          db_notify_valid,
  input  logic          db_notify_ready,
  output logic [47:0]   db_notify_data,

  // MAILBOX
  output logic          mbox_out_valid,
  input  logic          mbox_out_ready,
  output logic [127:0]  mbox_out_data,
  input  logic          mbox_in_valid,
  output logic          mbox_in_ready,
  input  logic [127:0]  mbox_in_data,

  // AHB-LITE
  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,            // chains are stitched after placement
  output logic [15:0]   scan_out
);

  assign scan_out = '0;

  // RESETS
  logic       core_port_reset;
  logic [7:0] core_reset;                 // one copy for each core-domain unit
  logic       fabric_port_reset;
  logic       fabric_reset;

  vfe_reset_sync #(
    .COPIES (8)
  ) u_core_reset (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .port_reset  (core_port_reset),
    .logic_reset (core_reset)
  );

  vfe_reset_sync u_fabric_reset (
    .clk         (fabric_clk),
    .reset_n     (fabric_rst_n),
    .test_mode   (test_mode),
    .port_reset  (fabric_port_reset),
    .logic_reset (fabric_reset)
  );

  // CONTROL
  logic          both_in_reset;
  logic          engine_enable;
  logic [63:16]  aperture_base;
  logic [22:0]   timeout_cycles;

  // INTAKE TO CLASSIFIER
  logic          head_valid;
  logic          head_pop;
  logic [7:0]    head_row;
  logic [2:0]    head_kind;
  logic          head_non_posted;
  logic          head_unsupported;
  logic [7:0]    head_function;
  logic [13:0]   head_dword;
  logic [9:0]    head_length;
  logic [15:0]   head_requester;
  logic [7:0]    head_tag;
  logic [2:0]    head_tc;
  logic [1:0]    head_attr;
  logic [63:0]   head_data;
  logic [7:0]    head_be;

  // TABLE ACCESS
  logic          table_valid;
  logic          table_select;
  logic [2:0]    table_space;
  logic          table_write;
  logic [7:0]    table_row;
  logic [4:0]    table_dword;
  logic [1:0]    table_queue;
  logic [31:0]   table_data;
  logic          table_fire;
  logic          table_done;
  logic [31:0]   table_read_data;
  logic          table_error;

  // UNIT CANDIDATE
  logic          unit_fire;
  logic          unit_table;
  logic          unit_write;
  logic [7:0]    unit_function;
  logic [31:0]   unit_data;
  logic          shadow_valid;
  logic [2:0]    shadow_space;
  logic [4:0]    shadow_dword;
  logic [7:0]    shadow_attr_row;
  logic [3:0]    shadow_byte_enable;
  logic          shadow_table_hold;
  logic          shadow_host_hold;
  logic          shadow_host_valid;
  logic          shadow_host_write;
  logic          shadow_table_done;
  logic [31:0]   shadow_result;
  logic          doorbell_valid;
  logic [1:0]    doorbell_queue;
  logic          doorbell_half;
  logic          doorbell_table_hold;
  logic          doorbell_host_hold;
  logic          doorbell_host_valid;
  logic          note_space;
  logic          doorbell_table_done;
  logic [31:0]   doorbell_result;

  // MAILBOX AND POSTED ORDER
  logic          message_fire;
  logic [115:0]  message;
  logic          out_space;
  logic [7:0]    message_issued;
  logic [7:0]    message_taken;
  logic [7:0]    note_issued;
  logic [7:0]    note_taken;
  logic          message_take;
  logic          note_take;
  logic          in_head_valid;
  logic [127:0]  in_head_data;
  logic          in_head_pop;
  logic [6:0]    out_fill;
  logic [6:0]    in_fill;

  // TRACKER
  logic          free_valid;
  logic [5:0]    free_index;
  logic [7:0]    sequence_number;
  logic          allocate;
  logic          allocate_config;
  logic          allocate_write;
  logic [4:0]    allocate_lower;
  logic          allocate_double;
  logic [6:0]    busy_count;

  // COMPLETION
  logic          pipe_fire;
  logic [2:0]    pipe_status;
  logic          pipe_with_data;
  logic [4:0]    pipe_lower;
  logic          pipe_space;
  logic [15:0]   issue_requester;
  logic [7:0]    issue_tag;
  logic [7:0]    issue_function;
  logic [2:0]    issue_tc;
  logic [1:0]    issue_attr;
  logic [9:0]    issue_length;
  logic [2:0]    issue_dword_low;
  logic          reply_valid;
  logic          reply_ready;
  logic [15:0]   reply_requester;
  logic [7:0]    reply_tag;
  logic [7:0]    reply_function;
  logic [2:0]    reply_tc;
  logic [1:0]    reply_attr;
  logic [2:0]    reply_status;
  logic          reply_with_data;
  logic [1:0]    reply_length;
  logic [4:0]    reply_lower;
  logic [63:0]   reply_data;

  // EVENTS
  logic          accept_event;
  logic          unsupported_event;
  logic          timeout_event;
  logic          stray_event;
  logic          doorbell_event;
  logic          notification_event;

  // AHB CROSSING
  logic          request_level;
  logic [15:0]   request_address;
  logic          request_write;
  logic [31:0]   request_data;
  logic          acknowledge_level;
  logic [31:0]   response_data;
  logic          response_error;

  assign message_take = mbox_out_valid & mbox_out_ready;
  assign note_take    = db_notify_valid & db_notify_ready;

  // UNITS
  vfe_intake u_intake (
    .clk              (core_clk),
    .port_reset       (core_port_reset),
    .reset            (core_reset[0]),
    .scan_en          (scan_en),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_header  (host_req_header),
    .host_req_data    (host_req_data),
    .host_req_be      (host_req_be),
    .aperture_base    (aperture_base),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .head_row         (head_row),
    .head_kind        (head_kind),
    .head_non_posted  (head_non_posted),
    .head_unsupported (head_unsupported),
    .head_function    (head_function),
    .head_dword       (head_dword),
    .head_length      (head_length),
    .head_requester   (head_requester),
    .head_tag         (head_tag),
    .head_tc          (head_tc),
    .head_attr        (head_attr),
    .head_data        (head_data),
    .head_be          (head_be),
    .accept_event     (accept_event)
  );

  vfe_classifier u_classifier (
    .clk                 (core_clk),
    .reset               (core_reset[1]),
    .scan_en             (scan_en),
    .engine_enable       (engine_enable),
    .head_valid          (head_valid),
    .head_pop            (head_pop),
    .head_row            (head_row),
    .head_kind           (head_kind),
    .head_non_posted     (head_non_posted),
    .head_unsupported    (head_unsupported),
    .head_function       (head_function),
    .head_dword          (head_dword),
    .head_length         (head_length),
    .head_requester      (head_requester),
    .head_tag            (head_tag),
    .head_tc             (head_tc),
    .head_attr           (head_attr),
    .head_data           (head_data),
    .head_be             (head_be),
    .table_valid         (table_valid),
    .table_select        (table_select),
    .table_space         (table_space),
    .table_write         (table_write),
    .table_row           (table_row),
    .table_dword         (table_dword),
    .table_queue         (table_queue),
    .table_data          (table_data),
    .table_fire          (table_fire),
    .table_done          (table_done),
    .table_read_data     (table_read_data),
    .unit_fire           (unit_fire),
    .unit_table          (unit_table),
    .unit_write          (unit_write),
    .unit_function       (unit_function),
    .unit_data           (unit_data),
    .shadow_valid        (shadow_valid),
    .shadow_space        (shadow_space),
    .shadow_dword        (shadow_dword),
    .shadow_attr_row     (shadow_attr_row),
    .shadow_byte_enable  (shadow_byte_enable),
    .shadow_host_hold    (shadow_host_hold),
    .shadow_table_hold   (shadow_table_hold),
    .shadow_table_done   (shadow_table_done),
    .shadow_result       (shadow_result),
    .doorbell_valid      (doorbell_valid),
    .doorbell_queue      (doorbell_queue),
    .doorbell_half       (doorbell_half),
    .shadow_host_valid   (shadow_host_valid),
    .shadow_host_write   (shadow_host_write),
    .doorbell_host_valid (doorbell_host_valid),
    .doorbell_host_hold  (doorbell_host_hold),
    .doorbell_table_hold (doorbell_table_hold),
    .note_space          (note_space),
    .doorbell_table_done (doorbell_table_done),
    .doorbell_result     (doorbell_result),
    .message_fire        (message_fire),
    .message             (message),
    .out_space           (out_space),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .sequence_number     (sequence_number),
    .allocate            (allocate),
    .allocate_config     (allocate_config),
    .allocate_write      (allocate_write),
    .allocate_lower      (allocate_lower),
    .allocate_double     (allocate_double),
    .pipe_fire           (pipe_fire),
    .pipe_status         (pipe_status),
    .pipe_with_data      (pipe_with_data),
    .pipe_lower          (pipe_lower),
    .pipe_space          (pipe_space),
    .issue_requester     (issue_requester),
    .issue_tag           (issue_tag),
    .issue_function      (issue_function),
    .issue_tc            (issue_tc),
    .issue_attr          (issue_attr),
    .issue_length        (issue_length),
    .issue_dword_low     (issue_dword_low),
    .unsupported_event   (unsupported_event)
  );

  vfe_shadow u_shadow (
    .clk               (core_clk),
    .reset             (core_reset[2]),
    .scan_en           (scan_en),
    .issue_valid       (shadow_valid),
    .issue_fire        (unit_fire),
    .issue_table       (unit_table),
    .issue_space       (shadow_space),
    .issue_write       (unit_write),
    .issue_function    (unit_function),
    .issue_dword       (shadow_dword),
    .issue_attr_row    (shadow_attr_row),
    .issue_data        (unit_data),
    .issue_byte_enable (shadow_byte_enable),
    .host_valid        (shadow_host_valid),
    .host_write        (shadow_host_write),
    .host_function     (issue_function),
    .host_bank         (issue_dword_low[2:0]),
    .host_hold         (shadow_host_hold),
    .table_valid       (table_valid),
    .table_space       (table_space),
    .table_function    (table_row),
    .table_bank        (table_dword[2:0]),
    .table_hold        (shadow_table_hold),
    .result_data       (shadow_result),
    .table_done        (shadow_table_done)
  );

  vfe_doorbell u_doorbell (
    .clk                (core_clk),
    .reset              (core_reset[3]),
    .scan_en            (scan_en),
    .issue_valid        (doorbell_valid),
    .issue_fire         (unit_fire),
    .issue_table        (unit_table),
    .issue_write        (unit_write),
    .issue_function     (unit_function),
    .issue_queue        (doorbell_queue),
    .issue_half         (doorbell_half),
    .issue_data         (unit_data),
    .host_valid         (doorbell_host_valid),
    .host_function      (issue_function),
    .host_queue         (issue_dword_low[2:1]),
    .host_hold          (doorbell_host_hold),
    .table_valid        (table_valid),
    .table_function     (table_row),
    .table_queue        (table_queue),
    .table_hold         (doorbell_table_hold),
    .note_space         (note_space),
    .message_issued     (message_issued),
    .message_taken      (message_taken),
    .message_take       (message_take),
    .note_issued        (note_issued),
    .note_taken         (note_taken),
    .db_notify_valid    (db_notify_valid),
    .db_notify_ready    (db_notify_ready),
    .db_notify_data     (db_notify_data),
    .result_data        (doorbell_result),
    .table_done         (doorbell_table_done),
    .table_error        (table_error),
    .doorbell_event     (doorbell_event),
    .notification_event (notification_event)
  );

  vfe_mailbox u_mailbox (
    .clk            (core_clk),
    .port_reset     (core_port_reset),
    .reset          (core_reset[4]),
    .scan_en        (scan_en),
    .issue_fire     (message_fire),
    .issue_message  (message),
    .out_space      (out_space),
    .note_issued    (note_issued),
    .note_taken     (note_taken),
    .note_take      (note_take),
    .message_issued (message_issued),
    .message_taken  (message_taken),
    .mbox_out_valid (mbox_out_valid),
    .mbox_out_ready (mbox_out_ready),
    .mbox_out_data  (mbox_out_data),
    .mbox_in_valid  (mbox_in_valid),
    .mbox_in_ready  (mbox_in_ready),
    .mbox_in_data   (mbox_in_data),
    .in_head_valid  (in_head_valid),
    .in_head_data   (in_head_data),
    .in_head_pop    (in_head_pop),
    .out_fill       (out_fill),
    .in_fill        (in_fill)
  );

  vfe_tracker #(
    .DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                (core_clk),
    .reset              (core_reset[5]),
    .clear_sequence     (both_in_reset),
    .scan_en            (scan_en),
    .free_valid         (free_valid),
    .free_index         (free_index),
    .sequence_number    (sequence_number),
    .allocate           (allocate),
    .allocate_requester (issue_requester),
    .allocate_tag       (issue_tag),
    .allocate_function  (issue_function),
    .allocate_config    (allocate_config),
    .allocate_write     (allocate_write),
    .allocate_lower     (allocate_lower),
    .allocate_double    (allocate_double),
    .allocate_tc        (issue_tc),
    .allocate_attr      (issue_attr),
    .timeout_cycles     (timeout_cycles),
    .head_valid         (in_head_valid),
    .head_data          (in_head_data),
    .head_pop           (in_head_pop),
    .reply_valid        (reply_valid),
    .reply_ready        (reply_ready),
    .reply_requester    (reply_requester),
    .reply_tag          (reply_tag),
    .reply_function     (reply_function),
    .reply_tc           (reply_tc),
    .reply_attr         (reply_attr),
    .reply_status       (reply_status),
    .reply_with_data    (reply_with_data),
    .reply_length       (reply_length),
    .reply_lower        (reply_lower),
    .reply_data         (reply_data),
    .busy_count         (busy_count),
    .timeout_event      (timeout_event),
    .stray_event        (stray_event)
  );

  vfe_completion u_completion (
    .clk             (core_clk),
    .reset           (core_reset[6]),
    .scan_en         (scan_en),
    .pipe_fire       (pipe_fire),
    .pipe_requester  (issue_requester),
    .pipe_tag        (issue_tag),
    .pipe_function   (issue_function),
    .pipe_tc         (issue_tc),
    .pipe_attr       (issue_attr),
    .pipe_status     (pipe_status),
    .pipe_with_data  (pipe_with_data),
    .pipe_length     (issue_length),
    .pipe_lower      (pipe_lower),
    .shadow_data     (shadow_result),
    .pipe_space      (pipe_space),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_requester (reply_requester),
    .reply_tag       (reply_tag),
    .reply_function  (reply_function),
    .reply_tc        (reply_tc),
    .reply_attr      (reply_attr),
    .reply_status    (reply_status),
    .reply_with_data (reply_with_data),
    .reply_length    (reply_length),
    .reply_lower     (reply_lower),
    .reply_data      (reply_data),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_header (host_cpl_header),
    .host_cpl_data   (host_cpl_data)
  );

  vfe_csr #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_csr (
    .clk                (core_clk),
    .reset              (core_reset[7]),
    .scan_en            (scan_en),
    .fabric_rst_n       (fabric_rst_n),
    .both_in_reset      (both_in_reset),
    .request_level      (request_level),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_level  (acknowledge_level),
    .response_data      (response_data),
    .response_error     (response_error),
    .engine_enable      (engine_enable),
    .aperture_base      (aperture_base),
    .timeout_cycles     (timeout_cycles),
    .table_valid        (table_valid),
    .table_select       (table_select),
    .table_space        (table_space),
    .table_write        (table_write),
    .table_row          (table_row),
    .table_dword        (table_dword),
    .table_queue        (table_queue),
    .table_data         (table_data),
    .table_fire         (table_fire),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .table_error        (table_error),
    .busy_count         (busy_count),
    .out_fill           (out_fill),
    .in_fill            (in_fill),
    .accept_event       (accept_event),
    .unsupported_event  (unsupported_event),
    .timeout_event      (timeout_event),
    .stray_event        (stray_event),
    .doorbell_event     (doorbell_event),
    .notification_event (notification_event)
  );

  vfe_ahb_slave u_ahb_slave (
    .clk                (fabric_clk),
    .port_reset         (fabric_port_reset),
    .reset              (fabric_reset),
    .scan_en            (scan_en),
    .core_rst_n         (core_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .request_level      (request_level),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_level  (acknowledge_level),
    .response_data      (response_data),
    .response_error     (response_error)
  );

endmodule
