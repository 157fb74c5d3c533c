// Shared sizes, header fields and register offsets of the router.
package rtr_pkg;

  // SIZES
  localparam int FLIT_BITS    = 128;
  localparam int MAX_LENGTH   = 17;
  localparam int VC_ENTRIES   = 64;     // credits a VC on a link
  localparam int HOST_ENTRIES = 128;    // host and ejection queues
  localparam int TURN_DEPTH   = 4;      // flits a turn buffer, accepted range 3 to 6
  localparam int SCAN_CHAINS  = 16;     // 0 to 14 on core_clk, 15 on cfg_clk

  // LINKS AND DIMENSIONS
  localparam int LINKS = 8;             // xp, xm, yp, ym, zp, zm, wp, wm
  localparam int DIMS  = 4;             // X, Y, Z, W
  localparam int LINK_XP = 0;
  localparam int LINK_XM = 1;
  localparam int LINK_YP = 2;
  localparam int LINK_YM = 3;
  localparam int LINK_ZP = 4;
  localparam int LINK_ZM = 5;
  localparam int LINK_WP = 6;
  localparam int LINK_WM = 7;

  // HEAD FLIT FIELDS
  localparam int DEST_LSB   = 0;        // 8 bits a dimension, X first
  localparam int LENGTH_LSB = 32;
  localparam int LENGTH_MSB = 36;

  // SIDEBAND {vc, head, tail} AND HOST TYPE {head, tail}
  localparam int SIDE_VC   = 2;
  localparam int SIDE_HEAD = 1;
  localparam int SIDE_TAIL = 0;

  // Route of a head, computed once a hop: move[d] when dimension d is not
  // done, minus[d] when it goes the minus way.
  typedef struct packed {
    logic [DIMS-1:0] move;
    logic [DIMS-1:0] minus;
  } route_t;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_COORD       = 12'h010;
  localparam logic [11:0] REG_RING_SIZE   = 12'h014;
  localparam logic [11:0] REG_DATELINE    = 12'h018;
  localparam logic [11:0] REG_INJ_RESERVE = 12'h01C;
  localparam logic [11:0] REG_CONTROL     = 12'h020;
  localparam logic [11:0] REG_RX_FLITS    = 12'h100;
  localparam logic [11:0] REG_INJ_FLITS   = 12'h120;
  localparam logic [11:0] REG_TX_FLITS    = 12'h140;
  localparam logic [11:0] REG_EJ_FLITS    = 12'h160;
  localparam logic [11:0] REG_RX_ERRORS   = 12'h180;
  localparam logic [11:0] REG_INJ_ERRORS  = 12'h1A0;

  localparam logic [31:0] ID_VALUE        = 32'h5254_0001;
  localparam logic [31:0] RING_SIZE_RESET = 32'h0101_0101;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
