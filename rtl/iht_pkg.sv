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
  localparam int Z_W            = 35;     // exact z and cross Gram term
  localparam int POWER_W        = 34;     // exact column power
  localparam int ZS_W           = 18;
  localparam int E_W            = 18;
  localparam int GRAM_W         = 18;
  localparam int METRIC_W       = 24;
  localparam int PENALTY_W      = 21;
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

  // HYPOTHESIS PLACEMENT
  // Every hypothesis keeps one place (lane and row) in its context's survivor rows. The 24 that are
  // not "none" are taken rank 1 before rank 2, by modulation, then by precoder, and "none" comes
  // last. Each lane in turn takes as many of that order as a context has rows, so that a lane sees
  // as few modulations and ranks as the lane count allows. Where that would leave a lane empty,
  // the 24 are dealt in equal runs instead, the first 24 mod L lanes taking one more, and "none"
  // takes the next row of the first lane that holds the fewest.
  localparam int HYPS = 25;

  function automatic int hyp_rows(input int lanes);
    return (HYPS + lanes - 1) / lanes;
  endfunction

  // ID of the n-th hypothesis in placement order, n = 0 to 24
  function automatic int placed_id(input int n);
    int rank1_count;
    int m;
    rank1_count = 16;
    if (n == HYPS - 1) begin
      return 0;
    end
    if (n < rank1_count) begin
      m = n / 4;
      return 1 + 4 * (n % 4) + m;
    end
    m = (n - rank1_count) / 2;
    return 17 + 4 * ((n - rank1_count) % 2) + m;
  endfunction

  function automatic logic runs_fill(input int lanes);
    return (lanes - 1) * hyp_rows(lanes) < HYPS;
  endfunction

  function automatic int lane_first(input int lanes, input int lane);
    if (runs_fill(lanes)) begin
      return lane * hyp_rows(lanes);
    end
    return lane * ((HYPS - 1) / lanes) + ((lane < (HYPS - 1) % lanes) ? lane : (HYPS - 1) % lanes);
  endfunction

  function automatic int lane_count(input int lanes, input int lane);
    if (runs_fill(lanes)) begin
      return (lane < lanes - 1) ? hyp_rows(lanes) : HYPS - (lanes - 1) * hyp_rows(lanes);
    end
    return (HYPS - 1) / lanes + ((lane < (HYPS - 1) % lanes) ? 1 : 0);
  endfunction

  function automatic int none_lane(input int lanes);
    return ((HYPS - 1) % lanes == 0) ? 0 : (HYPS - 1) % lanes;
  endfunction

  // ID held at a lane and row, or -1 where the place is empty
  function automatic int place_id(input int lanes, input int lane, input int row);
    if (row < lane_count(lanes, lane)) begin
      return placed_id(lane_first(lanes, lane) + row);
    end
    if (!runs_fill(lanes) && lane == none_lane(lanes) && row == lane_count(lanes, lane)) begin
      return 0;
    end
    return -1;
  endfunction

  // Row at which a lane places an ID, or -1 where the ID belongs to another lane
  function automatic int place_row(input int lanes, input int lane, input int id);
    for (int row = 0; row < hyp_rows(lanes); row++) begin
      if (place_id(lanes, lane, row) == id) begin
        return row;
      end
    end
    return -1;
  endfunction

  // Rows that a lane fills, from row 0 up
  function automatic int lane_rows(input int lanes, input int lane);
    int rows;
    rows = 0;
    for (int row = 0; row < hyp_rows(lanes); row++) begin
      if (place_id(lanes, lane, row) >= 0) begin
        rows = row + 1;
      end
    end
    return rows;
  endfunction

  // Bits of a place row as it travels with a slot
  function automatic int place_bits(input int lanes);
    return (hyp_rows(lanes) > 1) ? $clog2(hyp_rows(lanes)) : 1;
  endfunction

  // IDs that a lane can see, one bit per ID
  function automatic logic [HYPS-1:0] lane_hyps(input int lanes, input int lane);
    logic [HYPS-1:0] mask;
    int id;
    mask = '0;
    for (int row = 0; row < hyp_rows(lanes); row++) begin
      id = place_id(lanes, lane, row);
      if (id >= 0) begin
        mask[id] = 1'b1;
      end
    end
    return mask;
  endfunction

endpackage
