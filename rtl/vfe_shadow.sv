// Shadow banks and attribute masks with the one-cycle read-modify-write that merges config writes.
module vfe_shadow
  import vfe_pkg::SPACE_BANK, vfe_pkg::SPACE_WRITABLE, vfe_pkg::SPACE_CLEAR;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ISSUE CANDIDATE
  input  logic         issue_valid,        // the candidate uses a bank or an attribute table
  input  logic         issue_fire,
  input  logic         issue_table,        // AHB table access: data as given, no masks
  input  logic [2:0]   issue_space,
  input  logic         issue_write,
  input  logic [7:0]   issue_function,
  input  logic [4:0]   issue_dword,
  input  logic [7:0]   issue_attr_row,
  input  logic [31:0]  issue_data,
  input  logic [3:0]   issue_byte_enable,

  // HOST REQUEST IN ISSUE
  // A different row of the macro being written at this edge would need a second port, so it waits a
  // cycle. The hold is formed apart for the host request and the table access, so that neither issue
  // decision waits for the mux between them.
  input  logic         host_valid,
  input  logic         host_write,
  input  logic [7:0]   host_function,
  input  logic [2:0]   host_bank,
  output logic         host_hold,

  // TABLE ACCESS WAITING
  input  logic         table_valid,        // a bank or attribute access waits
  input  logic [2:0]   table_space,
  input  logic [7:0]   table_function,
  input  logic [2:0]   table_bank,
  output logic         table_hold,

  // RESULT
  output logic [31:0]  result_data,
  output logic         table_done
);

  logic         start;
  logic         candidate_bank;
  logic         same_word;
  logic         bypass_now;
  logic [7:0]   issue_bank_onehot;
  logic [3:0]   issue_lane_onehot;
  logic         read_writable;
  logic         read_clear;

  logic         rmw_valid;
  logic         rmw_bank_access;
  logic         rmw_bank_write;
  logic         rmw_writable_write;
  logic         rmw_clear_write;
  logic         rmw_attr_write;
  logic         rmw_table;
  logic         rmw_read;
  logic         rmw_bypass;
  logic [7:0]   rmw_bank_onehot;
  logic [7:0]   rmw_read_select;
  logic [2:0]   rmw_bank;
  logic [7:0]   rmw_function;
  logic [3:0]   rmw_lane_onehot;
  logic         rmw_half;
  logic         rmw_space_bank;
  logic         rmw_space_writable;
  logic [7:0]   rmw_attr_row;
  logic [31:0]  rmw_data;
  logic [3:0]   rmw_byte_enable;

  logic [127:0] bank_read_data [8];
  logic [63:0]  writable_read_data;
  logic [63:0]  clear_read_data;
  logic [127:0] old_word;
  logic [127:0] merged_word;
  logic [127:0] last_word;
  logic [31:0]  writable_mask;
  logic [31:0]  clear_mask;
  logic [31:0]  bit_enable;
  logic [31:0]  old_lane;
  logic [31:0]  attr_half;
  logic [63:0]  writable_row;
  logic [63:0]  clear_row;

  logic         rmw_clock;
  logic         word_clock;
  logic         result_clock;

  // CANDIDATE AGAINST THE READ-MODIFY-WRITE STAGE
  assign start          = issue_fire & issue_valid;
  assign candidate_bank = issue_valid & (issue_space == SPACE_BANK);
  assign same_word      = (rmw_bank == issue_dword[2:0]) & (rmw_function == issue_function);
  assign bypass_now     = candidate_bank & rmw_bank_access & same_word;

  assign host_hold = host_valid
                   & ((rmw_bank_write & (rmw_bank == host_bank) & (rmw_function != host_function))
                      | (host_write & rmw_attr_write));

  assign table_hold = table_valid
                    & (((table_space == SPACE_BANK) & rmw_bank_write & (rmw_bank == table_bank)
                        & (rmw_function != table_function))
                       | ((table_space != SPACE_BANK) & rmw_attr_write));

  always_comb begin
    issue_bank_onehot = '0;
    issue_bank_onehot[issue_dword[2:0]] = 1'b1;
    issue_lane_onehot = '0;
    issue_lane_onehot[issue_dword[4:3]] = 1'b1;
  end

  assign read_writable = start & ((issue_space == SPACE_WRITABLE) | (candidate_bank & issue_write & ~issue_table));
  assign read_clear    = start & ((issue_space == SPACE_CLEAR) | (candidate_bank & issue_write & ~issue_table));

  // READ-MODIFY-WRITE STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      rmw_valid          <= 1'b0;
      rmw_bank_access    <= 1'b0;
      rmw_bank_write     <= 1'b0;
      rmw_writable_write <= 1'b0;
      rmw_clear_write    <= 1'b0;
      rmw_attr_write     <= 1'b0;
    end else begin
      rmw_valid          <= start;
      rmw_bank_access    <= start & candidate_bank;
      rmw_bank_write     <= start & candidate_bank & issue_write;
      rmw_writable_write <= start & issue_write & (issue_space == SPACE_WRITABLE);
      rmw_clear_write    <= start & issue_write & (issue_space == SPACE_CLEAR);
      rmw_attr_write     <= start & issue_write & (issue_space != SPACE_BANK);
    end
  end

  vfe_clock_gate u_rmw_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (rmw_clock)
  );

  always_ff @(posedge rmw_clock) begin
    rmw_table       <= issue_table;
    rmw_read        <= ~issue_write;
    rmw_bypass      <= bypass_now;
    rmw_bank_onehot <= issue_bank_onehot;
    rmw_read_select <= issue_bank_onehot & {8{~bypass_now}};
    rmw_bank        <= issue_dword[2:0];
    rmw_function    <= issue_function;
    rmw_lane_onehot <= issue_lane_onehot;
    rmw_half        <= issue_dword[0];
    rmw_space_bank  <= issue_space == SPACE_BANK;
    rmw_space_writable <= issue_space == SPACE_WRITABLE;
    rmw_attr_row    <= issue_attr_row;
    rmw_data        <= issue_data;
    rmw_byte_enable <= issue_byte_enable & {4{issue_write}};
  end

  // BANKS
  // Each bank is read by the access leaving ISSUE or written by the one in this stage, never both.
  for (genvar b = 0; b < 8; b++) begin : u_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = rmw_bank_write & rmw_bank_onehot[b];
    assign bank_read  = start & candidate_bank & issue_bank_onehot[b] & ~bypass_now;

    vfe_sram_256x128 u_sram (
      .clk        (clk),
      .select     (bank_write | bank_read),
      .write      (bank_write),
      .address    (bank_write ? rmw_function : issue_function),
      .write_data (merged_word),
      .read_data  (bank_read_data[b])
    );
  end

  // ATTRIBUTE MASKS
  vfe_sram_256x64 u_attr_wr (
    .clk        (clk),
    .select     (read_writable | rmw_writable_write),
    .write      (rmw_writable_write),
    .address    (rmw_writable_write ? rmw_attr_row : issue_attr_row),
    .write_data (writable_row),
    .read_data  (writable_read_data)
  );

  vfe_sram_256x64 u_attr_w1c (
    .clk        (clk),
    .select     (read_clear | rmw_clear_write),
    .write      (rmw_clear_write),
    .address    (rmw_clear_write ? rmw_attr_row : issue_attr_row),
    .write_data (clear_row),
    .read_data  (clear_read_data)
  );

  // BANK MUX AND BYPASS
  always_comb begin
    old_word = rmw_bypass ? last_word : '0;
    for (int b = 0; b < 8; b++) begin
      old_word = old_word | (bank_read_data[b] & {128{rmw_read_select[b]}});
    end
  end

  // MERGE
  assign writable_mask = rmw_half ? writable_read_data[63:32] : writable_read_data[31:0];
  assign clear_mask    = rmw_half ? clear_read_data[63:32] : clear_read_data[31:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      bit_enable[i] = rmw_byte_enable[i / 8];
    end
  end

  // A write-one-to-clear bit takes precedence over its writable bit. Reads have no byte enabled, so they
  // leave the word as read for the bypass.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 32; i++) begin
        logic enabled;
        logic take;
        logic clear;
        enabled = rmw_lane_onehot[lane] & bit_enable[i];
        take    = enabled & (rmw_table | (writable_mask[i] & ~clear_mask[i]));
        clear   = enabled & ~rmw_table & clear_mask[i] & rmw_data[i];
        merged_word[32 * lane + i] = take ? rmw_data[i] : (old_word[32 * lane + i] & ~clear);
      end
    end
  end

  // ATTRIBUTE ROW WRITES
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      writable_row[i]      = (~rmw_half & bit_enable[i]) ? rmw_data[i] : writable_read_data[i];
      writable_row[32 + i] = (rmw_half & bit_enable[i]) ? rmw_data[i] : writable_read_data[32 + i];
      clear_row[i]         = (~rmw_half & bit_enable[i]) ? rmw_data[i] : clear_read_data[i];
      clear_row[32 + i]    = (rmw_half & bit_enable[i]) ? rmw_data[i] : clear_read_data[32 + i];
    end
  end

  // LAST WORD FOR THE BYPASS
  vfe_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (rmw_bank_access),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    last_word <= merged_word;
  end

  // READ RESULT
  always_comb begin
    old_lane = '0;
    for (int lane = 0; lane < 4; lane++) begin
      old_lane = old_lane | (old_word[32 * lane +: 32] & {32{rmw_lane_onehot[lane]}});
    end
  end

  always_comb begin
    logic [63:0] attr_row;
    attr_row  = rmw_space_writable ? writable_read_data : clear_read_data;
    attr_half = rmw_half ? attr_row[63:32] : attr_row[31:0];
  end

  vfe_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (rmw_valid & rmw_read),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data <= rmw_space_bank ? old_lane : attr_half;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_done <= 1'b0;
    end else begin
      table_done <= rmw_valid & rmw_table;
    end
  end

endmodule
