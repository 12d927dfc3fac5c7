// Widths and sizes shared by the units of the hypothesis tester.
package iht_pkg;

  // STREAMS
  localparam int BEAT_W         = 128;
  localparam int TAG_W          = 8;
  localparam int RB_RES         = 48;     // sample beats per RB
  localparam int RB_CHN_BEATS   = 12;     // channel beats per RB
  localparam int RB_RECORDS     = 6;
  localparam int RECORD_W       = 256;    // two columns of one record

  // BANKS
  localparam int SLOTS          = 10;
  localparam int SLOT_W         = 4;
  localparam int RE_W           = 6;      // RE number inside an RB
  localparam int RE_INDEX_W     = 9;      // RE inside a bank
  localparam int RECORD_INDEX_W = 6;      // record inside a bank
  localparam int TAGS_W         = SLOTS * TAG_W;

  // ARITHMETIC
  localparam int ZS_W           = 18;
  localparam int E_W            = 18;
  localparam int GRAM_W         = 18;
  localparam int METRIC_W       = 24;
  localparam int PENALTY_W      = 17;
  localparam int NOISE_W        = 16;
  localparam int THRESHOLD_W    = 24;
  localparam int ERRORS_W       = 16;
  localparam int DECISION_W     = 32;

  // RING
  localparam int RING_W         = 32;
  localparam int RING_ADDR_W    = 7;
  localparam int RING_DATA_W    = 24;

  localparam logic [RING_ADDR_W-1:0] ADDR_PRUNE  = 7'h10;
  localparam logic [RING_ADDR_W-1:0] ADDR_STOP   = 7'h11;
  localparam logic [RING_ADDR_W-1:0] ADDR_NOISE  = 7'h12;
  localparam logic [RING_ADDR_W-1:0] ADDR_CTRL   = 7'h13;
  localparam logic [RING_ADDR_W-1:0] ADDR_COMMIT = 7'h14;
  localparam logic [RING_ADDR_W-1:0] ADDR_ERRORS = 7'h15;

  localparam logic [THRESHOLD_W-1:0] PRUNE_DEFAULT  = 24'h001000;
  localparam logic [THRESHOLD_W-1:0] STOP_DEFAULT   = 24'h000800;
  localparam logic [NOISE_W-1:0]     NOISE_DEFAULT  = 16'h0000;
  localparam logic                   ENABLE_DEFAULT = 1'b1;

  // Threshold set as it crosses from the ring to the core
  typedef struct packed {
    logic                   enable;
    logic [NOISE_W-1:0]     noise;
    logic [THRESHOLD_W-1:0] stop;
    logic [THRESHOLD_W-1:0] prune;
  } threshold_set_t;

  localparam threshold_set_t THRESHOLD_DEFAULTS = '{
    enable: ENABLE_DEFAULT,
    noise:  NOISE_DEFAULT,
    stop:   STOP_DEFAULT,
    prune:  PRUNE_DEFAULT
  };

endpackage
