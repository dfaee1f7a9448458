// Codes shared by the units of the engine.
package vfe_pkg;

  // REQUEST KINDS
  localparam logic [2:0] KIND_CFG_READ  = 3'd0;
  localparam logic [2:0] KIND_CFG_WRITE = 3'd1;
  localparam logic [2:0] KIND_MEM_READ  = 3'd2;
  localparam logic [2:0] KIND_MEM_WRITE = 3'd3;
  localparam logic [2:0] KIND_OTHER     = 3'd4;

  // COMPLETION STATUS
  localparam logic [2:0] STATUS_SC  = 3'b000;
  localparam logic [2:0] STATUS_UR  = 3'b001;
  localparam logic [2:0] STATUS_CRS = 3'b010;
  localparam logic [2:0] STATUS_CA  = 3'b100;

  // TABLE SPACES
  localparam logic [2:0] SPACE_DESC     = 3'd0;
  localparam logic [2:0] SPACE_WRITABLE = 3'd1;
  localparam logic [2:0] SPACE_CLEAR    = 3'd2;
  localparam logic [2:0] SPACE_QUEUE    = 3'd3;
  localparam logic [2:0] SPACE_BANK     = 3'd4;

endpackage
