package ccp_pkg;

  // broadcast beat kinds
  localparam logic [1:0] KIND_REUSED = 2'd0;
  localparam logic [1:0] KIND_NEW    = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // configuration word addresses
  localparam int CFG_WORDS      = 18;
  localparam int CFG_ADDR_CULL  = 16;
  localparam int CFG_ADDR_GUARD = 17;

  // cull register bits
  localparam int CULL_BACK       = 0;
  localparam int CULL_FRONT      = 1;
  localparam int CULL_DEGENERATE = 2;
  localparam int CULL_REJECT     = 3;
  localparam int CULL_CW         = 4;

  // view result header bits
  localparam int RES_KEEP       = 8;
  localparam int RES_BACK       = 9;
  localparam int RES_DEGENERATE = 10;
  localparam int RES_CLIP       = 11;

  // output header bits
  localparam int OUT_VIEW_LSB   = 32;
  localparam int OUT_MASK_LSB   = 34;
  localparam int OUT_BACK       = 38;
  localparam int OUT_DEGENERATE = 39;
  localparam int OUT_CLIP       = 40;

  // link sizes
  localparam int POSITION_BITS  = 128;
  localparam int BATCH_VERTICES = 128;
  localparam int VIEW_QUEUE     = 6;
  localparam int FIFO_DEPTH     = 128;
  localparam int FIFO_STOP_FREE = 8;

  // register map
  localparam logic [11:0] ADDR_CTRL   = 12'h200;
  localparam logic [11:0] ADDR_STATUS = 12'h204;

endpackage
