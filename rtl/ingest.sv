// Stream ingest: input buffers, RB framing and pairing, buffer writes and the bank swap.
module ingest
  import iht_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // sample stream
  input  logic                      smp_valid,
  output logic                      smp_ready,
  input  logic                      smp_first,
  input  logic [TAG_W-1:0]          smp_tag,
  input  logic [BEAT_W-1:0]         smp_data,

  // channel stream
  input  logic                      chn_valid,
  output logic                      chn_ready,
  input  logic                      chn_first,
  input  logic [TAG_W-1:0]          chn_tag,
  input  logic [BEAT_W-1:0]         chn_data,

  // RE buffer write
  output logic                      re_wr_en,
  output logic                      re_wr_bank,
  output logic [RE_INDEX_W-1:0]     re_wr_index,
  output logic [BEAT_W-1:0]         re_wr_data,

  // channel buffer write
  output logic                      rec_wr_en,
  output logic                      rec_wr_bank,
  output logic [RECORD_INDEX_W-1:0] rec_wr_index,
  output logic [RECORD_W-1:0]       rec_wr_data,

  // bank hand-over
  output logic                      work_bank,
  output logic                      swap,
  output logic                      swap_take,      // decision in the cycle before swap
  output logic [SLOT_W-1:0]         swap_count,
  output logic [TAGS_W-1:0]         work_tags,
  input  logic                      work_idle,
  input  logic                      work_done,

  // threshold pull
  input  logic                      enable,
  output logic [ERRORS_W-1:0]       error_count
);

  localparam int SMP = 0;
  localparam int CHN = 1;

  typedef struct packed {
    logic               first;
    logic [TAG_W-1:0]   tag;
    logic [BEAT_W-1:0]  data;
  } beat_t;

  // INPUT REGISTERS
  // The ports go straight into flops, taken or not. A beat was taken when ready was high beside it
  // (landed). One that was offered while ready was low is still on the port in the next cycle
  // (offered), so it can be looked at before it is taken.
  beat_t [1:0] port_beat;
  logic  [1:0] port_valid;
  logic  [1:0] ready_seen;
  logic  [1:0] ready_q;
  logic  [1:0] ready_next;

  always_ff @(posedge clk) begin
    port_beat[SMP] <= '{first: smp_first, tag: smp_tag, data: smp_data};
    port_beat[CHN] <= '{first: chn_first, tag: chn_tag, data: chn_data};
  end

  // The port accepts a beat in the first cycle after reset, as the interface requires
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 2'b00;
      ready_seen <= 2'b00;
      ready_q    <= 2'b11;
    end else begin
      port_valid <= {chn_valid, smp_valid};
      ready_seen <= ready_q;
      ready_q    <= ready_next;
    end
  end

  assign smp_ready = ready_q[SMP];
  assign chn_ready = ready_q[CHN];

  // STREAM STATE
  // Inside an RB (running) the rest of its beats are taken at full rate by count. Between RBs ready
  // stays low: a first beat waits on the port until its RB starts or is dropped, and other beats are
  // looked at and then taken one at a time, to be dropped. A first beat that is taken out of turn
  // (inside an RB, or in the first cycle after reset) is held, with the beat that may follow it.
  localparam int LENGTH [2] = '{RB_RES, RB_CHN_BEATS};

  logic  [1:0]            running;
  logic  [1:0] [RE_W-1:0] take_left;        // beats of the RB still to take at the port
  logic  [1:0] [RE_W-1:0] beat_count;       // beats of the RB used
  logic  [1:0] [1:0]      held_valid;
  beat_t [1:0]            held_first;
  beat_t [1:0]            held_next;
  logic  [1:0]            discard;          // the offered first beat is taken to be dropped

  logic  [1:0]            landed;
  logic  [1:0]            offered;
  logic  [1:0]            candidate;
  logic  [1:0] [TAG_W-1:0] candidate_tag;
  logic  [1:0]            idle_landing;
  logic  [1:0]            beat_valid;
  beat_t [1:0]            beat;
  logic  [1:0]            beat_good;
  logic  [1:0]            beat_bad;
  logic  [1:0]            last_beat;
  logic                   rb_open;
  logic [TAG_W-1:0]       rb_tag;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      landed[s]        = port_valid[s] & ready_seen[s];
      offered[s]       = port_valid[s] & ~ready_seen[s];
      candidate[s]     = ~running[s] & (held_valid[s][0] | (offered[s] & port_beat[s].first & ~discard[s]));
      candidate_tag[s] = held_valid[s][0] ? held_first[s].tag : port_beat[s].tag;
      idle_landing[s]  = ~running[s] & landed[s];

      // the beat of a running stream: the held one after a start, else the one that landed
      beat_valid[s] = running[s] & (held_valid[s][1] | landed[s]);
      beat[s]       = held_valid[s][1] ? held_next[s] : port_beat[s];
      beat_good[s]  = beat_valid[s] & (beat[s].first == (beat_count[s] == '0)) & (beat[s].tag == rb_tag);
      beat_bad[s]   = beat_valid[s] & ~beat_good[s];
      last_beat[s]  = (beat_count[s] == RE_W'(LENGTH[s] - 1));
    end
  end

  // Tag a is older than tag b when (b - a) mod 256 lies in 1 to 127
  function automatic logic tag_older(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    logic [TAG_W-1:0] distance;
    distance = b - a;
    return (distance != '0) & ~distance[TAG_W-1];
  endfunction

  // BANK STATE
  logic                  fill_bank;
  logic [SLOT_W-1:0]     fill_count;
  logic [RE_INDEX_W-1:0] fill_re_base;       // fill_count * 48
  logic [RECORD_INDEX_W-1:0] fill_record_base;   // fill_count * 6
  logic [TAG_W-1:0]      fill_tags [SLOTS];

  logic swap_pending;
  logic pair_ready;
  logic tags_equal;
  logic start;
  logic [1:0] drop;
  logic abandon;
  logic complete;

  assign swap_pending = work_idle & (fill_count != '0);
  assign swap_take    = swap_pending & ~rb_open;

  // A beat landing between RBs is sorted first, so no pairing is decided in that cycle
  assign pair_ready = ~rb_open & candidate[SMP] & candidate[CHN] & ~idle_landing[SMP] & ~idle_landing[CHN]
                    & enable & ~(work_done & (fill_count != '0)) & (fill_count != SLOT_W'(SLOTS));
  assign tags_equal = (candidate_tag[SMP] == candidate_tag[CHN]);
  assign start      = pair_ready & tags_equal;
  assign drop[SMP]  = pair_ready & ~tags_equal & tag_older(candidate_tag[SMP], candidate_tag[CHN]);
  assign drop[CHN]  = pair_ready & ~tags_equal & ~tag_older(candidate_tag[SMP], candidate_tag[CHN]);
  assign abandon    = rb_open & (beat_bad[SMP] | beat_bad[CHN]);
  assign complete   = rb_open & ~running[SMP] & ~running[CHN];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (running[s] && !abandon)
        ready_next[s] = (take_left[s] > RE_W'(landed[s]) + RE_W'(ready_q[s]));
      else if (start)
        ready_next[s] = 1'b1;
      else if (!running[s])
        ready_next[s] = ~held_valid[s][0] & offered[s] & ~ready_q[s] & (~port_beat[s].first | discard[s]);
      else
        ready_next[s] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_open <= 1'b0;
      rb_tag  <= '0;
    end else if (start) begin
      rb_open <= 1'b1;
      rb_tag  <= candidate_tag[SMP];
    end else if (abandon || complete) begin
      rb_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        running[s]    <= 1'b0;
        take_left[s]  <= '0;
        beat_count[s] <= '0;
        held_valid[s] <= 2'b00;
        discard[s]    <= 1'b0;
      end else if (start) begin
        // a held first beat is used in this cycle and its follower in the next
        running[s]       <= 1'b1;
        beat_count[s]    <= RE_W'(held_valid[s][0]);
        take_left[s]     <= RE_W'(LENGTH[s]) - RE_W'(held_valid[s][0]) - RE_W'(held_valid[s][1]);
        held_valid[s][0] <= 1'b0;
      end else if (abandon && running[s]) begin
        // An offending first beat is held as the next candidate and anything else is dropped. A
        // first beat of this RB that has not been used yet is still to come, and is dropped too.
        running[s]    <= 1'b0;
        take_left[s]  <= '0;
        beat_count[s] <= '0;
        held_valid[s] <= {1'b0, beat_bad[s] & beat[s].first};
        held_first[s] <= beat[s];
        discard[s]    <= (beat_count[s] == '0) & ~beat_valid[s];
      end else if (running[s]) begin
        take_left[s] <= take_left[s] - RE_W'(landed[s]);
        if (beat_good[s]) begin
          beat_count[s]    <= last_beat[s] ? '0 : beat_count[s] + RE_W'(1);
          running[s]       <= ~last_beat[s];
          held_valid[s][1] <= 1'b0;
        end
      end else begin
        // a held follower that is itself a first beat becomes the candidate
        if (drop[s] && held_valid[s][0]) begin
          held_valid[s] <= {1'b0, held_valid[s][1] & held_next[s].first};
          held_first[s] <= held_next[s];
        end else if (drop[s])
          discard[s] <= 1'b1;
        if (idle_landing[s]) begin
          if (discard[s] && port_beat[s].first) begin
            discard[s] <= 1'b0;
          end else if (held_valid[s] == 2'b01) begin
            held_valid[s][1] <= 1'b1;
            held_next[s]     <= port_beat[s];
          end else if (port_beat[s].first && !held_valid[s][0]) begin
            held_valid[s] <= 2'b01;
            held_first[s] <= port_beat[s];
          end
        end
      end
    end
  end

  // BUFFER WRITES
  // Channel beat 0 of a record is held and both columns are written with beat 1.
  logic [1:0]        start_held;
  beat_t [1:0]       write_beat;
  logic [BEAT_W-1:0] column0;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      start_held[s] = start & held_valid[s][0];
      write_beat[s] = start_held[s] ? held_first[s] : beat[s];
    end
  end

  always_ff @(posedge clk) begin
    if ((start_held[CHN] | beat_good[CHN]) && !beat_count[CHN][0])
      column0 <= write_beat[CHN].data;
  end

  assign re_wr_en     = start_held[SMP] | beat_good[SMP];
  assign re_wr_bank   = fill_bank;
  assign re_wr_index  = fill_re_base + RE_INDEX_W'(beat_count[SMP]);
  assign re_wr_data   = write_beat[SMP].data;

  assign rec_wr_en    = beat_good[CHN] & beat_count[CHN][0];
  assign rec_wr_bank  = fill_bank;
  assign rec_wr_index = fill_record_base + RECORD_INDEX_W'(beat_count[CHN][3:1]);
  assign rec_wr_data  = {write_beat[CHN].data, column0};

  // FILL BOOKKEEPING AND SWAP
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_bank        <= 1'b0;
      fill_count       <= '0;
      fill_re_base     <= '0;
      fill_record_base <= '0;
      swap             <= 1'b0;
      swap_count       <= '0;
      for (int slot = 0; slot < SLOTS; slot++)
        fill_tags[slot] <= '0;
      work_tags        <= '0;
    end else begin
      swap <= swap_take;
      if (swap_take) begin
        fill_bank        <= ~fill_bank;
        fill_count       <= '0;
        fill_re_base     <= '0;
        fill_record_base <= '0;
        swap_count       <= fill_count;
        for (int slot = 0; slot < SLOTS; slot++)
          work_tags[TAG_W*slot +: TAG_W] <= fill_tags[slot];
      end else if (complete) begin
        fill_count       <= fill_count + SLOT_W'(1);
        fill_re_base     <= fill_re_base + RE_INDEX_W'(RB_RES);
        fill_record_base <= fill_record_base + RECORD_INDEX_W'(RB_RECORDS);
        fill_tags[fill_count] <= rb_tag;
      end
    end
  end

  assign work_bank = ~fill_bank;

  // FRAMING ERRORS
  always_ff @(posedge clk) begin
    if (rst)
      error_count <= '0;
    else if ((abandon | drop[SMP] | drop[CHN]) && error_count != '1)
      error_count <= error_count + ERRORS_W'(1);
  end

  // CHECKS
  // The checks start with the first reset, before which the state is unknown. Shift mode stops
  // them until the next reset, because the block's state is free there. The flag is read by
  // nothing else, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      checks_on <= 1'b0;
    else if (rst)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      for (int s = 0; s < 2; s++) begin
        assert (!(running[s] && landed[s] && held_valid[s][1]))
          else $error("stream %0d: a held beat and a landed beat in one cycle", s);
        assert (!(running[s] && landed[s] && take_left[s] == '0))
          else $error("stream %0d: a beat taken beyond the end of its RB", s);
      end
      assert (!(swap_take && (start || complete)))
        else $error("swap taken beside an RB start or completion");
    end
  end

endmodule
