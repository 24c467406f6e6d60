package dtu_pkg;

  // sizes
  localparam int NUM_SLICES = 8;
  localparam int NUM_COLUMNS = NUM_SLICES / 2;
  localparam int SLICE_BITS = 3;
  localparam int SLICE_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = 20;
  localparam int REG_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS + REG_SCAN_CHAINS;

  localparam int ADDR_BITS = 48;
  localparam int LEN_BITS = 13;
  localparam int FUNC_BITS = 8;
  localparam int HPN_BITS = 27;
  localparam int PAGE_BITS = 9;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 21;
  localparam int WAYS = 4;
  localparam int BITMAPS = 64;

  localparam int REC_CREDITS = 5;
  localparam int EV_CREDITS = 4;
  localparam int EV_BUFFER_DEPTH = 3;
  localparam int WORD_BITS = 128;

  // log word types, bits 127:125
  localparam logic [2:0] WORD_NULL = 3'd0;
  localparam logic [2:0] WORD_RANGE = 3'd1;
  localparam logic [2:0] WORD_BITMAP = 3'd2;
  localparam logic [2:0] WORD_MARKER = 3'd3;
  localparam logic [2:0] WORD_TOKEN = 3'd7;

  // summary way, 64 bits
  typedef struct packed {
    logic valid;
    logic epoch;
    logic [TAG_BITS-1:0] tag;
    logic [PAGE_BITS-1:0] lo;
    logic [PAGE_BITS-1:0] hi;
    logic split;
    logic [SET_BITS-1:0] index;
    logic [15:0] zero;
  } way_t;

  // slice hash over the whole huge-page number
  function automatic logic [SLICE_BITS-1:0] slice_of(input logic [HPN_BITS-1:0] hpn);
    logic [7:0] fold;
    fold = hpn[7:0] ^ hpn[13:6] ^ hpn[21:14] ^ {3'b000, hpn[26:22]};
    return SLICE_BITS'(fold % NUM_SLICES);
  endfunction

  // top level
  localparam int QUEUE_DEPTH = 8;
  localparam int CENTRE_DEPTH = 5;
  localparam int W_BEATS = 4;
  localparam int MAX_OUTSTANDING = 8;
  localparam int LINE_PTR_BITS = 21;
  localparam int RING_SIZE_MIN = 6;
  localparam int RING_SIZE_MAX = 20;
  localparam int BIST_MACROS = NUM_SLICES * 3;
  localparam logic [31:0] BLOCK_ID = 32'h5344_5455;

  // page record or marker on its way to a slice
  typedef struct packed {
    logic marker;
    logic epoch;
    logic [HPN_BITS-1:0] hpn;
    logic [PAGE_BITS-1:0] page;
  } record_t;

  // register word addresses, byte address bits 15:2
  localparam logic [13:0] REGISTER_ID = 14'h0000;
  localparam logic [13:0] REGISTER_CONFIG = 14'h0001;
  localparam logic [13:0] REGISTER_CONTROL = 14'h0002;
  localparam logic [13:0] REGISTER_STATUS = 14'h0003;
  localparam logic [13:0] REGISTER_EVENTS = 14'h0004;
  localparam logic [13:0] REGISTER_HARVEST = 14'h0005;
  localparam logic [13:0] REGISTER_REARM = 14'h0006;
  localparam logic [13:0] REGISTER_FUNC_MASK0 = 14'h0008;
  localparam logic [13:0] REGISTER_RING_BASE_LO = 14'h0010;
  localparam logic [13:0] REGISTER_RING_BASE_HI = 14'h0011;
  localparam logic [13:0] REGISTER_RING_SIZE = 14'h0012;
  localparam logic [13:0] REGISTER_RING_WR_PTR = 14'h0013;
  localparam logic [13:0] REGISTER_RING_RD_PTR = 14'h0014;
  localparam logic [13:0] REGISTER_RING_RESTART = 14'h0015;
  localparam logic [13:0] REGISTER_CNT_WRITES = 14'h0018;
  localparam logic [13:0] REGISTER_CNT_DROPPED = 14'h0019;
  localparam logic [13:0] REGISTER_CNT_WORDS = 14'h001A;
  localparam logic [13:0] REGISTER_CNT_DISCARDED = 14'h001B;
  localparam logic [13:0] REGISTER_CNT_HARVESTS = 14'h001C;
  localparam logic [13:0] REGISTER_BIST_CONTROL = 14'h0020;
  localparam logic [13:0] REGISTER_BIST_STATUS = 14'h0021;
  localparam logic [13:0] REGISTER_BIST_FAIL_MAP = 14'h0022;

endpackage
