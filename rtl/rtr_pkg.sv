// Shared sizes, field positions and codes of the Clarion-RTR tile.
package rtr_pkg;

  // SIZING
  localparam int CANDIDATES   = 6;      // slots scored per descriptor, legal 2 to 6
  localparam int PORTS        = 128;    // egress ports of the switch
  localparam int QD_BITS      = 4;      // queue depth of one egress port
  localparam int QD_WIDTH     = PORTS * QD_BITS;
  localparam int GROUPS       = 256;
  localparam int SLOTS        = 8;      // route slots: 0 minimal, 1 to 7 intermediate
  localparam int PART_CHAINS  = 4;      // scan chains of one partition
  localparam int TILE_CHAINS  = 4 * PART_CHAINS;
  localparam int TIME_WIDTH   = 24;
  localparam int STAMP_WIDTH  = 16;

  // DESCRIPTOR
  localparam int DESC_WIDTH   = 176;
  localparam int D_SRC_IP     = 0;      // [31:0]
  localparam int D_DST_IP     = 32;     // [63:32]
  localparam int D_SRC_PORT   = 64;     // [79:64]
  localparam int D_DST_PORT   = 80;     // [95:80]
  localparam int D_PROTO      = 96;     // [103:96]
  localparam int TUPLE_WIDTH  = 104;    // [103:0] is the 5-tuple
  localparam int D_GROUP      = 104;    // [111:104]
  localparam int D_LENGTH     = 112;    // [125:112]
  localparam int D_TAG        = 126;    // [173:126]
  localparam int D_CLASS      = 174;    // [175:174]

  // DECISION
  localparam int DEC_WIDTH    = 96;
  localparam int O_TAG        = 0;      // [47:0]
  localparam int O_PORT       = 48;     // [54:48]
  localparam int O_NONMIN     = 55;     // 0 minimal, 1 through an intermediate group
  localparam int O_GROUP      = 56;     // [63:56]
  localparam int O_LENGTH     = 64;     // [77:64]
  localparam int O_CLASS      = 78;     // [79:78]
  localparam int O_INDEX      = 80;     // [89:80]
  localparam int O_FLAGS      = 90;     // [95:90]
  localparam int F_NEW        = 0;      // flag bits, counted from O_FLAGS
  localparam int F_COLLISION  = 1;
  localparam int F_CORRECTED  = 2;
  localparam int F_UNCORRECT  = 3;
  localparam int F_NO_ROUTE   = 4;

  // HASH
  localparam logic [63:0] HASH_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam int INDEX_WIDTH  = 10;     // hash [9:0]: bank [9:7], row [6:0]
  localparam int TAG_WIDTH    = 37;     // hash [46:10]
  localparam int ROT_LSB      = 47;     // hash [50:47] mod 7 picks the first intermediate slot

  // FLOWLET ENTRY
  localparam int ENTRY_DATA   = 57;
  localparam int ENTRY_WIDTH  = 64;
  localparam int E_SLOT       = 0;      // [2:0]
  localparam int E_STAMP      = 3;      // [18:3]
  localparam int E_TAG        = 19;     // [55:19]
  localparam int E_VALID      = 56;

  // RING FLIT
  localparam int RING_WIDTH   = 80;
  localparam int R_DATA       = 0;      // [63:0]
  localparam int R_SLOT       = 64;     // [66:64]
  localparam int R_ADDR       = 67;     // [74:67]
  localparam int R_PART       = 75;     // [76:75]
  localparam int R_TYPE       = 77;     // [79:77]
  localparam logic [2:0] FLIT_REG_WR  = 3'd1;
  localparam logic [2:0] FLIT_REG_RD  = 3'd2;
  localparam logic [2:0] FLIT_RD_RSP  = 3'd3;
  localparam logic [2:0] FLIT_ROUTE_A = 3'd4;
  localparam logic [2:0] FLIT_ROUTE_B = 3'd5;
  localparam logic [2:0] FLIT_DONE    = 3'd6;
  localparam logic [2:0] FLIT_CONG    = 3'd7;

  // NOTIFICATION
  localparam int NTF_WIDTH    = 19;
  localparam int N_SAMPLE     = 0;      // [7:0]
  localparam int N_SLOT       = 8;      // [10:8]
  localparam int N_GROUP      = 11;     // [18:11]

  // CONFIGURATION PACKET HEADER
  localparam int C_ADDR       = 48;     // [55:48]
  localparam int C_TARGET     = 57;     // [59:57]: 0 to 3 a partition, 4 the tile
  localparam int C_OP         = 60;     // [63:60]
  localparam logic [3:0] OP_REG_WR   = 4'd1;
  localparam logic [3:0] OP_REG_RD   = 4'd2;
  localparam logic [3:0] OP_ROUTE_WR = 4'd3;
  localparam logic [3:0] OP_CONG_RD  = 4'd4;
  localparam logic [2:0] TARGET_TILE = 3'd4;

  // PARTITION REGISTERS
  localparam logic [7:0] PREG_FLOWLET   = 8'h00;  // threshold [15:0], resolution [19:16]
  localparam logic [7:0] PREG_SCORE     = 8'h01;  // min hops [2:0], other hops [6:4], bias [15:8]
  localparam logic [7:0] PREG_INJECT    = 8'h02;  // check-bit and data flip mask for the next write-back
  localparam logic [7:0] PREG_STATUS    = 8'h03;  // part_id [1:0], CANDIDATES [6:4], clear busy [8]
  localparam logic [7:0] PREG_DECISIONS = 8'h10;
  localparam logic [7:0] PREG_NEW       = 8'h11;
  localparam logic [7:0] PREG_COLLIDE   = 8'h12;
  localparam logic [7:0] PREG_CORRECTED = 8'h13;
  localparam logic [7:0] PREG_UNCORRECT = 8'h14;
  localparam logic [7:0] PREG_NO_ROUTE  = 8'h15;

  // TILE REGISTERS
  localparam logic [7:0] TREG_ID        = 8'h00;  // read only
  localparam logic [7:0] TREG_EWMA      = 8'h01;  // shift [2:0]
  localparam logic [7:0] TREG_NTF_COUNT = 8'h02;
  localparam logic [7:0] TREG_CFG_ERR   = 8'h03;
  localparam logic [7:0] TREG_TIME      = 8'h04;  // time_now [23:0], read only
  localparam logic [31:0] TILE_ID       = 32'h5254_0001;

endpackage
