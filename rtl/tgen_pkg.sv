// Shared constants and address map of the traffic generator.
package tgen_pkg;

  // PORTS AND SIZES
  localparam int PORTS          = 8;
  localparam int STREAMS        = 128;
  localparam int TEMPLATE_BYTES = 128;
  localparam int MODIFIERS      = 8;      // per stream
  localparam int MOD_WORDS      = 4096;   // modifier RAM, 32-bit words
  localparam int LEN_MIN        = 58;     // bytes, FCS included
  localparam int LEN_MAX        = 1522;
  localparam int TX_RING_WORDS  = 1024;   // frame ring between frame stage and MAC

  // FRAME TIMING (transmit cycles)
  localparam int OVERHEAD       = 20;     // preamble, SFD and minimum gap
  localparam int LEAD           = 4096;   // release ahead of due
  localparam int START_LEAD     = 8192;   // K, timed start ahead of trigger
  localparam int PIPE_DEPTH     = 4;      // P, launch compare to first preamble nibble at the pins
  localparam int STAMP_OFFSET   = 8 + PIPE_DEPTH;
  localparam int CYCLE_HOPS     = 3;      // registers from the time base's C + CYCLE_HOPS to a slice's copy of C

  // TIME BASE
  localparam int EPOCH_BITS     = 17;
  localparam logic [35:0] RATE_NOMINAL = 36'h8_0000_0000;  // 8 ns in 2^-32 ns

  // SIGNATURE
  localparam logic [15:0] SIG_MAGIC = 16'h5447;
  localparam int SIG_BYTES      = 12;

  // REGISTER BUS STATUS
  typedef enum logic [1:0] {
    BUS_OK       = 2'd0,
    BUS_UNMAPPED = 2'd1,
    BUS_IN_RESET = 2'd2,
    BUS_REFUSED  = 2'd3
  } bus_status_t;

  // MODIFIER KINDS
  typedef enum logic [1:0] {
    MOD_COUNTER = 2'd0,
    MOD_RANDOM  = 2'd1,   // base plus scaled random, range of up to 2^64 values
    MOD_WHOLE   = 2'd2,   // random bits over the whole field
    MOD_LIST    = 2'd3
  } mod_kind_t;

  typedef enum logic [1:0] {
    LEN_FIXED   = 2'd0,
    LEN_STEPPED = 2'd1,
    LEN_RANDOM  = 2'd2
  } len_mode_t;

  typedef enum logic [1:0] {
    PAY_PATTERN   = 2'd0,
    PAY_INCREMENT = 2'd1,
    PAY_PRBS31    = 2'd2
  } pay_mode_t;

  typedef enum logic [1:0] {
    L4_NONE = 2'd0,
    L4_UDP  = 2'd1,
    L4_TCP  = 2'd2
  } l4_kind_t;

  // ADDRESS MAP (24-bit word addresses)
  localparam logic [3:0] WIN_GLOBAL = 4'h0;       // addr[23:20]; ports use 1..8
  localparam logic [11:0] GBL_CONTROL  = 12'h000; // addr[19:8] inside the global window
  localparam logic [11:0] GBL_TIMEBASE = 12'h001;
  localparam logic [11:0] GBL_PHY      = 12'h002;

  localparam logic [3:0] REG_PORT     = 4'h0;     // addr[19:16] inside a port window
  localparam logic [3:0] REG_STREAM   = 4'h1;
  localparam logic [3:0] REG_TEMPLATE = 4'h2;
  localparam logic [3:0] REG_MODIFIER = 4'h3;
  localparam logic [3:0] REG_TAG_MAP  = 4'h4;

  localparam logic [31:0] ID_VALUE = 32'h5447_0100;

endpackage
