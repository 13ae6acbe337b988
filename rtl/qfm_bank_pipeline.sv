// =============================================================================
// qfm_bank_pipeline.sv : bank lookup, insert and evict stages B1 to B4
// =============================================================================

module qfm_bank_pipeline (
  input  logic         clk,
  input  logic         rst,

  output logic         accept,
  input  logic         take,
  input  logic [5:0]   take_set,
  input  logic [159:0] take_quad,
  input  logic         issue,
  input  logic [5:0]   sweep_set,

  output logic         evict_busy,
  output logic         evict_decided,
  output logic         evict_found,

  input  logic [15:0]  keep_stamps,

  output logic [5:0]   read_set,
  input  logic [3:0]   way_valid,
  input  logic [1:0]   pointer,
  input  logic [15:0]  stamps,
  output logic [5:0]   write_set,
  output logic         state_update,
  output logic [3:0]   new_valid,
  output logic         pointer_advance,
  output logic [3:0]   stamp_ways,

  output logic         tag_read,
  output logic [5:0]   tag_read_set,
  input  logic [63:0]  tag_data_low,
  input  logic [63:0]  tag_data_high,
  output logic         tag_write_low,
  output logic         tag_write_high,
  output logic [5:0]   tag_write_set,
  output logic [63:0]  tag_write_data,
  output logic [63:0]  tag_write_mask,

  output logic         payload_enable,
  output logic         payload_write,
  output logic [7:0]   payload_address,
  output logic [127:0] payload_write_data,
  input  logic [127:0] payload_read_data,

  input  logic [3:0]   queue_free,
  output logic         push,
  output logic         push_single,
  output logic [319:0] push_pair,

  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  logic         b1_valid;
  logic         b1_evict;
  logic [5:0]   b1_set;
  logic [159:0] b1_quad;

  logic         b2_valid;
  logic         b2_evict;
  logic [5:0]   b2_set;
  logic [159:0] b2_quad;
  logic [3:0]   forward_b3;
  logic [3:0]   forward_b4;
  logic [3:0]   b2_way_valid;
  logic [1:0]   b2_pointer;
  logic [3:0]   b2_old;

  // B3 holds a full-set miss for a second cycle, in which only the payload
  // write of the incoming fragment is left.
  logic         b3_read;
  logic         b3_write;
  logic         b3_tag;
  logic         b3_replace;
  logic         b3_candidate;
  logic         b3_pair;
  logic         b3_incoming;
  logic [3:0]   b3_tag_ways;
  logic [5:0]   b3_set;
  logic [1:0]   b3_way;
  logic [159:0] b3_quad;
  logic [31:0]  b3_carry;

  logic         b4_candidate;
  logic         b4_pair;
  logic         b4_incoming;
  logic [159:0] b4_quad;
  logic [31:0]  b4_carry;

  // ---------------------------------------------------------------------------
  // Stall
  // ---------------------------------------------------------------------------

  // The queue space is counted from flops only, and B2 always reserves a slot
  // for itself, to keep the decision off the stall path.
  logic       room;
  logic       b2_stall;
  logic       b2_move;
  logic [3:0] reserved;

  assign reserved = 4'd1 + {3'd0, b3_candidate} + {3'd0, b4_candidate};
  assign room     = queue_free >= reserved;
  assign b2_stall = b3_replace | (b2_valid & ~room);
  assign b2_move  = ~b2_stall;
  assign accept   = ~b1_valid | b2_move;

  // ---------------------------------------------------------------------------
  // B1
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
      b1_evict <= 1'b0;
    end else if (accept) begin
      b1_valid <= take | issue;
      b1_evict <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && take) begin
      b1_set  <= take_set;
      b1_quad <= take_quad;
    end else if (accept && issue) begin
      b1_set <= sweep_set;
    end
  end

  // A lookup held in B2 reads its set again in every stall cycle, so that
  // with the forwarding from B3 and B4 it sees every write that lands during
  // the stall.
  assign tag_read     = b2_stall ? b2_valid : b1_valid;
  assign tag_read_set = b2_stall ? b2_set : b1_set;

  // ---------------------------------------------------------------------------
  // B1 state read and age check
  // ---------------------------------------------------------------------------

  // Valid bits, pointer and stamps of the B1 set are read a cycle early, and
  // expired and drained ways are found from the stamps, to keep the 64-way
  // reads out of the B2 decision.
  logic [3:0] b1_old;

  assign read_set = b1_set;

  for (genvar index = 0; index < 4; index++) begin : age
    assign b1_old[index] = ~keep_stamps[stamps[4*index +: 4]];
  end

  // ---------------------------------------------------------------------------
  // B2 forwarding
  // ---------------------------------------------------------------------------

  logic [127:0] read_words;
  logic [127:0] tag_words;

  assign read_words = {tag_data_high, tag_data_low};

  for (genvar index = 0; index < 4; index++) begin : forward
    assign tag_words[32*index +: 32] = forward_b3[index] ? b3_quad[31:0]
                                     : forward_b4[index] ? b4_quad[31:0]
                                     : read_words[32*index +: 32];
  end

  // ---------------------------------------------------------------------------
  // B2 decision
  // ---------------------------------------------------------------------------

  logic        decide_pair;
  logic        decide_insert;
  logic        decide_replace;
  logic        decide_single;
  logic        decide_evict;
  logic [1:0]  decide_way;
  logic [31:0] decide_carry;
  logic [3:0]  decide_tag_ways;
  logic [3:0]  decide_match;

  qfm_bank_decision u_decision (
    .valid           (b2_valid),
    .evict_op        (b2_evict),
    .position        (b2_quad[27:0]),
    .coverage        (b2_quad[43:28]),
    .tag_words       (tag_words),
    .way_valid       (b2_way_valid),
    .pointer         (b2_pointer),
    .old_ways        (b2_old),
    .pair            (decide_pair),
    .insert          (decide_insert),
    .replace         (decide_replace),
    .single          (decide_single),
    .evict           (decide_evict),
    .match           (decide_match),
    .way_index       (decide_way),
    .carry           (decide_carry),
    .new_valid       (new_valid),
    .tag_ways        (decide_tag_ways),
    .pointer_advance (pointer_advance)
  );

  assign write_set     = b2_set;
  assign state_update  = b2_valid & b2_move;
  assign stamp_ways    = decide_tag_ways;
  assign evict_busy    = (b1_valid & b1_evict) | (b2_valid & b2_evict);
  assign evict_decided = b2_valid & b2_evict & b2_move;
  assign evict_found   = decide_evict;

  // ---------------------------------------------------------------------------
  // B2 register
  // ---------------------------------------------------------------------------

  // The set compares against the operations that will sit in B3 and B4 are
  // made a cycle early, so that B2 only selects with registered flags.
  logic same_b2;
  logic same_b3;
  logic same_update;

  assign same_b2     = b1_set == b2_set;
  assign same_b3     = b1_set == b3_set;
  assign same_update = same_b2 & b2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid   <= 1'b0;
      b2_evict   <= 1'b0;
      forward_b3 <= 4'd0;
      forward_b4 <= 4'd0;
    end else if (b2_move) begin
      b2_valid   <= b1_valid;
      b2_evict   <= b1_evict;
      forward_b3 <= same_b2 ? decide_tag_ways : 4'd0;
      forward_b4 <= same_b3 ? b3_tag_ways : 4'd0;
    end else begin
      forward_b3 <= b3_replace ? forward_b3 : 4'd0;
      forward_b4 <= (b3_replace | ~b3_tag) ? 4'd0 : forward_b3;
    end
  end

  // The operation leaving B2 updates the state of its set on the same edge,
  // so a lookup of that set takes the new values from it. Nothing else writes
  // the state, so the copy in B2 stays current through a stall.
  always_ff @(posedge clk) begin
    if (b2_move && b1_valid) begin
      b2_set       <= b1_set;
      b2_quad      <= b1_quad;
      b2_way_valid <= same_update ? new_valid : way_valid;
      b2_pointer   <= same_update ? b2_pointer + {1'b0, pointer_advance} : pointer;
      b2_old       <= same_update ? b1_old & ~decide_tag_ways : b1_old;
    end
  end

  // ---------------------------------------------------------------------------
  // B3
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      b3_read      <= 1'b0;
      b3_write     <= 1'b0;
      b3_tag       <= 1'b0;
      b3_replace   <= 1'b0;
      b3_candidate <= 1'b0;
      b3_pair      <= 1'b0;
      b3_incoming  <= 1'b0;
      b3_tag_ways  <= 4'd0;
    end else if (b3_replace) begin
      b3_read      <= 1'b0;
      b3_write     <= 1'b1;
      b3_tag       <= 1'b0;
      b3_replace   <= 1'b0;
      b3_candidate <= 1'b0;
      b3_pair      <= 1'b0;
      b3_incoming  <= 1'b0;
      b3_tag_ways  <= 4'd0;
    end else if (b2_move) begin
      b3_read      <= decide_pair | decide_evict | decide_replace;
      b3_write     <= decide_insert;
      b3_tag       <= decide_insert | decide_replace;
      b3_replace   <= decide_replace;
      b3_candidate <= decide_pair | decide_evict | decide_replace | decide_single;
      b3_pair      <= decide_pair;
      b3_incoming  <= decide_single;
      b3_tag_ways  <= decide_tag_ways;
    end else begin
      b3_read      <= 1'b0;
      b3_write     <= 1'b0;
      b3_tag       <= 1'b0;
      b3_replace   <= 1'b0;
      b3_candidate <= 1'b0;
      b3_pair      <= 1'b0;
      b3_incoming  <= 1'b0;
      b3_tag_ways  <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (b2_move && b2_valid) begin
      b3_set   <= b2_set;
      b3_way   <= decide_way;
      b3_quad  <= b2_quad;
      b3_carry <= decide_carry;
    end
  end

  // Tag write of the chosen way only
  assign tag_write_low  = b3_tag & ~b3_way[1];
  assign tag_write_high = b3_tag & b3_way[1];
  assign tag_write_set  = b3_set;
  assign tag_write_data = {b3_quad[31:0], b3_quad[31:0]};
  assign tag_write_mask = b3_way[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Payload at {set, way}
  assign payload_enable     = b3_read | b3_write;
  assign payload_write      = b3_write;
  assign payload_address    = {b3_set, b3_way};
  assign payload_write_data = b3_quad[159:32];

  // ---------------------------------------------------------------------------
  // B4
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      b4_candidate <= 1'b0;
      b4_pair      <= 1'b0;
      b4_incoming  <= 1'b0;
    end else begin
      b4_candidate <= b3_candidate;
      b4_pair      <= b3_pair;
      b4_incoming  <= b3_incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (b3_candidate || b3_tag) begin
      b4_quad  <= b3_quad;
      b4_carry <= b3_carry;
    end
  end

  // Candidate into the queue
  logic [159:0] resident;

  assign resident    = {payload_read_data, b4_carry};
  assign push        = b4_candidate;
  assign push_single = ~b4_pair;
  assign push_pair   = {b4_pair ? b4_quad : 160'd0, b4_incoming ? b4_quad : resident};

  assign busy = (b1_valid & ~b1_evict) | (b2_valid & ~b2_evict) | b3_candidate | b4_candidate;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks start at the first reset, because the state before it is
  // arbitrary, and a gate-level run starts from random flop values.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // A position is never resident in two ways of a set
  always @(posedge clk) begin
    if (!rst && checking && b2_valid && !b2_evict) begin
      assert ((decide_match & (decide_match - 4'd1)) == 4'd0);
    end
  end

endmodule
