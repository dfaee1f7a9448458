// Descriptor read, classification and issue of each request, and the serialised descriptor and attribute loads.
module vfe_classifier (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          engine_enable,

  // INTAKE HEAD
  input  logic          head_valid,
  output logic          head_pop,
  input  logic [7:0]    head_row,
  input  logic [2:0]    head_kind,
  input  logic          head_non_posted,
  input  logic          head_unsupported,
  input  logic [7:0]    head_function,
  input  logic [13:0]   head_dword,
  input  logic [9:0]    head_length,
  input  logic [15:0]   head_requester,
  input  logic [7:0]    head_tag,
  input  logic [2:0]    head_tc,
  input  logic [1:0]    head_attr,
  input  logic [63:0]   head_data,
  input  logic [7:0]    head_be,

  // TABLE ACCESS FROM THE CSR BLOCK
  input  logic          table_valid,
  input  logic          table_select,       // the same, for the candidate muxes
  input  logic [2:0]    table_space,
  input  logic          table_write,
  input  logic [7:0]    table_row,
  input  logic [4:0]    table_dword,        // bank dword, or bit 0 as the half
  input  logic [1:0]    table_queue,
  input  logic [31:0]   table_data,
  output logic          table_fire,
  output logic          table_done,
  output logic [31:0]   table_read_data,

  // CANDIDATE FOR THE SHADOW AND DOORBELL UNITS
  output logic          unit_fire,
  output logic          unit_table,
  output logic          unit_write,
  output logic [7:0]    unit_function,
  output logic [31:0]   unit_data,
  output logic          shadow_valid,
  output logic [2:0]    shadow_space,
  output logic [4:0]    shadow_dword,
  output logic [7:0]    shadow_attr_row,
  output logic [3:0]    shadow_byte_enable,
  input  logic          shadow_host_hold,
  input  logic          shadow_table_hold,
  input  logic          shadow_table_done,
  input  logic [31:0]   shadow_result,
  output logic          doorbell_valid,
  output logic [1:0]    doorbell_queue,
  output logic          doorbell_half,
  output logic          shadow_host_valid,
  output logic          shadow_host_write,
  output logic          doorbell_host_valid,
  input  logic          doorbell_host_hold,
  input  logic          doorbell_table_hold,
  input  logic          note_space,
  input  logic          doorbell_table_done,
  input  logic [31:0]   doorbell_result,

  // MAILBOX
  output logic          message_fire,
  output logic [115:0]  message,
  input  logic          out_space,

  // TRACKER
  input  logic          free_valid,
  input  logic [5:0]    free_index,
  input  logic [7:0]    sequence_number,
  output logic          allocate,
  output logic          allocate_config,
  output logic          allocate_write,
  output logic [4:0]    allocate_lower,
  output logic          allocate_double,

  // COMPLETION
  output logic          pipe_fire,
  output logic [2:0]    pipe_status,
  output logic          pipe_with_data,
  output logic [4:0]    pipe_lower,
  input  logic          pipe_space,

  // REQUEST FIELDS LEAVING ISSUE
  output logic [15:0]   issue_requester,
  output logic [7:0]    issue_tag,
  output logic [7:0]    issue_function,
  output logic [2:0]    issue_tc,
  output logic [1:0]    issue_attr,
  output logic [9:0]    issue_length,
  output logic [2:0]    issue_dword_low,    // bank of a config request, queue of a doorbell in bits 2:1

  output logic          unsupported_event
);

  import vfe_pkg::KIND_CFG_READ, vfe_pkg::KIND_CFG_WRITE, vfe_pkg::KIND_MEM_READ, vfe_pkg::KIND_MEM_WRITE;
  import vfe_pkg::STATUS_UR, vfe_pkg::STATUS_CRS, vfe_pkg::STATUS_SC;
  import vfe_pkg::SPACE_DESC, vfe_pkg::SPACE_WRITABLE, vfe_pkg::SPACE_CLEAR, vfe_pkg::SPACE_QUEUE;
  import vfe_pkg::SPACE_BANK;

  // Request as carried from the intake to ISSUE.
  localparam int REQUEST = 147;

  // SERIALISED TABLE ACCESS
  localparam logic [1:0] MODE_NORMAL  = 2'd0;
  localparam logic [1:0] MODE_WAIT    = 2'd1;
  localparam logic [1:0] MODE_ISSUE   = 2'd2;   // descriptor read again for the request in ISSUE
  localparam logic [1:0] MODE_DESC    = 2'd3;   // and then for the request in DESC

  logic [1:0]  mode;
  logic        table_serial;
  logic        normal_flow;
  logic        host_fire;

  assign table_serial = (table_space == SPACE_DESC) | (table_space == SPACE_WRITABLE) | (table_space == SPACE_CLEAR);
  assign normal_flow  = (mode == MODE_NORMAL) & ~(table_valid & table_serial);

  // DESC STAGE
  logic [REQUEST-1:0] head_request;
  logic [REQUEST-1:0] desc_request;
  logic               desc_valid;
  logic               desc_current;         // the descriptor macro shows this request's row
  logic [63:0]        desc_hold;
  logic               desc_load;
  logic               desc_move;
  logic               desc_engine;
  logic [7:0]         desc_row;
  logic [63:0]        descriptor_read;
  logic               desc_clock;
  logic               hold_clock;

  assign head_request = {engine_enable, head_row, head_kind, head_non_posted, head_unsupported, head_function,
                         head_dword, head_length, head_requester, head_tag, head_tc, head_attr, head_data, head_be};
  assign desc_engine  = desc_request[146];
  assign desc_row     = desc_request[145:138];

  assign desc_load = normal_flow & head_valid & (~desc_valid | desc_move);
  assign head_pop  = desc_load;

  vfe_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (desc_load),
    .scan_en   (scan_en),
    .gated_clk (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    desc_request <= head_request;
  end

  // The row read for a request that cannot move on yet is kept here, because the macro reads the next
  // head at every edge.
  vfe_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (desc_current),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    desc_hold <= descriptor_read;
  end

  // ISSUE STAGE
  logic [REQUEST-1:0] issue_request;
  logic               issue_valid;
  logic               issue_take;
  logic               issue_reload;
  logic               issue_load;
  logic [REQUEST-1:0] source_request;
  logic [63:0]        source_descriptor;
  logic               issue_clock;

  logic               issue_engine;
  logic [7:0]         issue_row;
  logic [2:0]         issue_kind;
  logic               issue_non_posted;
  logic [13:0]        issue_dword;
  logic [63:0]        issue_data;
  logic [7:0]         issue_be;

  assign {issue_engine, issue_row, issue_kind, issue_non_posted} = issue_request[146:134];
  assign {issue_function, issue_dword, issue_length, issue_requester, issue_tag, issue_tc, issue_attr,
          issue_data, issue_be} = issue_request[132:0];

  assign issue_take   = normal_flow & desc_valid & (~issue_valid | host_fire);
  assign desc_move    = issue_take;
  assign issue_reload = (mode == MODE_DESC) & issue_valid & issue_engine;
  assign issue_load   = issue_take | issue_reload;

  assign source_request    = issue_reload ? issue_request : desc_request;
  assign source_descriptor = (issue_reload | desc_current) ? descriptor_read : desc_hold;

  // CLASSIFICATION
  // A request that found the engine disabled or is unsupported never looks at the descriptor, which
  // may hold anything before the tables are loaded.
  logic        source_engine;
  logic [2:0]  source_kind;
  logic        source_unsupported;
  logic [13:0] source_dword;
  logic [1:0]  source_be;
  logic        source_config;
  logic        function_enabled;
  logic        forward_bit;
  logic        doorbell_hit;
  logic        served;
  logic        next_shadow;
  logic        next_doorbell;
  logic        next_mailbox;
  logic        next_local;
  logic        next_count;
  logic [2:0]  next_status;
  logic [7:0]  next_attr_row;
  logic [4:0]  next_core;

  assign source_engine      = source_request[146];
  assign source_kind        = source_request[137:135];
  assign source_unsupported = source_request[133];
  assign source_dword       = source_request[124:111];
  assign source_be          = source_request[1:0];
  assign source_config      = (source_kind == KIND_CFG_READ) | (source_kind == KIND_CFG_WRITE);

  assign function_enabled = source_descriptor[0];
  assign forward_bit      = source_descriptor[32 + source_dword[4:0]];
  assign doorbell_hit     = (source_kind == KIND_MEM_WRITE) & source_descriptor[21]
                          & (source_dword[13:3] == source_descriptor[20:10]) & (source_be == 2'b11);

  assign served        = source_engine & ~source_unsupported & function_enabled;
  assign next_shadow   = served & source_config & (source_dword[13:5] == 9'd0) & ~forward_bit;
  assign next_doorbell = served & doorbell_hit;
  assign next_mailbox  = served & ~next_shadow & ~doorbell_hit;
  assign next_local    = ~served;
  assign next_count    = source_engine & ~served;
  assign next_status   = (~source_engine & source_config) ? STATUS_CRS : STATUS_UR;
  assign next_attr_row = {source_descriptor[4:1], source_dword[4:1]};
  assign next_core     = source_descriptor[9:5];

  logic        issue_shadow;
  logic        issue_doorbell;
  logic        issue_mailbox;
  logic        issue_local;
  logic        issue_count;
  logic [2:0]  issue_status;
  logic [7:0]  issue_attr_row;
  logic [4:0]  issue_core;

  vfe_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_load),
    .scan_en   (scan_en),
    .gated_clk (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_request  <= source_request;
    issue_shadow   <= next_shadow;
    issue_doorbell <= next_doorbell;
    issue_mailbox  <= next_mailbox;
    issue_local    <= next_local;
    issue_count    <= next_count;
    issue_status   <= next_status;
    issue_attr_row <= next_attr_row;
    issue_core     <= next_core;
  end

  // RESOURCES AND FIRE
  logic issue_config;
  logic issue_memory;
  logic issue_writes;
  logic path_ready;

  assign issue_config = (issue_kind == KIND_CFG_READ) | (issue_kind == KIND_CFG_WRITE);
  assign issue_memory = (issue_kind == KIND_MEM_READ) | (issue_kind == KIND_MEM_WRITE);
  assign issue_writes = (issue_kind == KIND_CFG_WRITE) | (issue_kind == KIND_MEM_WRITE);

  assign path_ready = (issue_shadow & pipe_space & ~shadow_host_hold)
                    | (issue_doorbell & note_space & ~doorbell_host_hold)
                    | (issue_mailbox & out_space & (~issue_non_posted | free_valid))
                    | (issue_local & (~issue_non_posted | pipe_space));

  // A pending AHB table access takes the next ISSUE slot ahead of the host request.
  assign host_fire = (mode == MODE_NORMAL) & ~table_valid & issue_valid & path_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid        <= 1'b0;
      desc_current      <= 1'b0;
      issue_valid       <= 1'b0;
      unsupported_event <= 1'b0;
    end else begin
      desc_valid        <= desc_load | (desc_valid & ~desc_move);
      desc_current      <= (desc_load & engine_enable) | ((mode == MODE_DESC) & desc_valid & desc_engine);
      issue_valid       <= issue_take | (issue_valid & ~host_fire);
      unsupported_event <= host_fire & issue_count;
    end
  end

  // TABLE ACCESS
  always_comb begin
    case (table_space)
      SPACE_DESC:  table_fire = 1'b1;
      SPACE_QUEUE: table_fire = ~doorbell_table_hold;
      default:     table_fire = ~shadow_table_hold;
    endcase
    table_fire = table_fire & table_valid & (mode == MODE_NORMAL);
  end

  // Shared candidate: the table access when one waits, else the request in ISSUE.
  assign unit_fire          = table_fire | host_fire;
  assign unit_table         = table_select;
  assign unit_write         = table_select ? table_write : issue_writes;
  assign unit_function      = table_select ? table_row : issue_function;
  assign unit_data          = table_select ? table_data : issue_data[31:0];
  assign shadow_valid       = table_select ? ((table_space == SPACE_BANK) | (table_space == SPACE_WRITABLE)
                                             | (table_space == SPACE_CLEAR))
                                          : (issue_valid & issue_shadow);
  assign shadow_space       = table_select ? table_space : SPACE_BANK;
  assign shadow_dword       = table_select ? table_dword : issue_dword[4:0];
  assign shadow_attr_row    = table_select ? table_row : issue_attr_row;
  assign shadow_byte_enable = table_select ? 4'hf : issue_be[3:0];
  assign doorbell_valid     = table_select ? (table_space == SPACE_QUEUE) : (issue_valid & issue_doorbell);
  assign doorbell_queue     = table_select ? table_queue : issue_dword[2:1];
  assign doorbell_half      = table_dword[0];

  assign issue_dword_low     = issue_dword[2:0];
  assign shadow_host_valid   = issue_valid & issue_shadow;
  assign shadow_host_write   = issue_kind == KIND_CFG_WRITE;
  assign doorbell_host_valid = issue_valid & issue_doorbell;

  // DESCRIPTOR MACRO
  logic        desc_table_fire;
  logic        rmw_valid;
  logic        rmw_write;
  logic        rmw_half;
  logic [7:0]  rmw_row;
  logic [31:0] rmw_data;
  logic        rmw_clock;
  logic        macro_select;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic        refresh_issue;
  logic        refresh_desc;
  logic        speculative;
  logic        desc_done;
  logic [31:0] desc_result;
  logic        result_clock;

  assign desc_table_fire = table_fire & (table_space == SPACE_DESC);
  assign refresh_issue   = (mode == MODE_ISSUE) & issue_valid & issue_engine;
  assign refresh_desc    = (mode == MODE_DESC) & desc_valid & desc_engine;
  assign speculative     = normal_flow & head_valid & engine_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      rmw_valid <= 1'b0;
      rmw_write <= 1'b0;
      desc_done <= 1'b0;
    end else begin
      rmw_valid <= desc_table_fire;
      rmw_write <= desc_table_fire & table_write;
      desc_done <= rmw_valid;
    end
  end

  vfe_clock_gate u_rmw_gate (
    .clk       (clk),
    .enable    (desc_table_fire),
    .scan_en   (scan_en),
    .gated_clk (rmw_clock)
  );

  always_ff @(posedge rmw_clock) begin
    rmw_half <= table_dword[0];
    rmw_row  <= table_row;
    rmw_data <= table_data;
  end

  // The sources are exclusive by mode, so the head's row, which arrives last, passes a single AND-OR.
  logic use_head;

  assign use_head = ~rmw_write & ~desc_table_fire & (mode != MODE_ISSUE) & (mode != MODE_DESC);

  assign macro_address = (rmw_row & {8{rmw_write}})
                       | (table_row & {8{desc_table_fire}})
                       | (issue_row & {8{mode == MODE_ISSUE}})
                       | (desc_row & {8{mode == MODE_DESC}})
                       | (head_row & {8{use_head}});

  assign macro_select     = rmw_write | desc_table_fire | refresh_issue | refresh_desc | speculative;
  assign macro_write      = rmw_write;
  assign macro_write_data = rmw_half ? {rmw_data, descriptor_read[31:0]} : {descriptor_read[63:32], rmw_data};

  vfe_sram_256x64 u_desc (
    .clk        (clk),
    .select     (macro_select),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (descriptor_read)
  );

  vfe_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (rmw_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    desc_result <= rmw_half ? descriptor_read[63:32] : descriptor_read[31:0];
  end

  // SERIALISATION
  // A descriptor or attribute access stops intake and issue, runs alone, and after a descriptor write
  // the requests already in ISSUE and DESC read their rows again.
  logic refresh_needed;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode           <= MODE_NORMAL;
      refresh_needed <= 1'b0;
    end else begin
      case (mode)
        MODE_NORMAL: begin
          if (table_fire && table_serial) begin
            mode           <= MODE_WAIT;
            refresh_needed <= (table_space == SPACE_DESC) & table_write;
          end
        end
        MODE_WAIT: begin
          if (desc_done || shadow_table_done) begin
            mode <= refresh_needed ? MODE_ISSUE : MODE_NORMAL;
          end
        end
        MODE_ISSUE: begin
          mode <= MODE_DESC;
        end
        default: begin
          mode <= MODE_NORMAL;
        end
      endcase
    end
  end

  assign table_done      = desc_done | shadow_table_done | doorbell_table_done;
  assign table_read_data = desc_done ? desc_result : (shadow_table_done ? shadow_result : doorbell_result);

  // MAILBOX MESSAGE
  logic issue_double;

  assign issue_double = issue_memory & (issue_length == 10'd2);
  assign message_fire = host_fire & issue_mailbox;

  assign message = {issue_core,
                    issue_non_posted ? sequence_number : 8'd0,
                    issue_non_posted ? free_index : 6'd0,
                    issue_double,
                    issue_dword,
                    issue_kind[1:0],
                    issue_function,
                    issue_writes ? issue_be : 8'd0,
                    issue_writes ? issue_data : 64'd0};

  // TRACKER ENTRY
  assign allocate        = message_fire & issue_non_posted;
  assign allocate_config = issue_config;
  assign allocate_write  = issue_kind == KIND_CFG_WRITE;
  assign allocate_lower  = issue_memory ? issue_dword[4:0] : 5'd0;
  assign allocate_double = issue_double;

  // PIPELINE COMPLETION
  assign pipe_fire      = host_fire & (issue_shadow | (issue_local & issue_non_posted));
  assign pipe_status    = issue_shadow ? STATUS_SC : issue_status;
  assign pipe_with_data = issue_shadow & (issue_kind == KIND_CFG_READ);
  assign pipe_lower     = issue_memory ? issue_dword[4:0] : 5'd0;

endmodule
