// =============================================================================
// qfm_merge_tag_list.sv : quad tag free list with prefetched next tag
// =============================================================================

module qfm_merge_tag_list (
  input  logic       clk,
  input  logic       rst,
  input  logic       allocate,
  output logic       tag_available,
  output logic [6:0] tag,
  input  logic       read_valid,
  input  logic [6:0] read_tag,
  output logic       read_hit
);

  // ---------------------------------------------------------------------------
  // Reserved tags
  // ---------------------------------------------------------------------------

  // A tag is reserved from the cycle it is prefetched until its owner read.
  // The prefetched tag is reserved but not yet allocated, so a read of it
  // hits nothing.
  logic [127:0] reserved;

  assign read_hit = read_valid & reserved[read_tag] & ~(tag_available & (read_tag == tag));

  // ---------------------------------------------------------------------------
  // Lowest free tag
  // ---------------------------------------------------------------------------

  // The search runs on the current state, so the allocate decision only
  // steers the final multiplexers. Selects are one-hot to avoid shifters.
  logic [127:0] candidates;
  logic [15:0]  group_free;
  logic [15:0]  group_first;
  logic [127:0] lowest;
  logic [3:0]   group_index;
  logic [7:0]   group_bits;
  logic [7:0]   bit_first;
  logic [2:0]   bit_index;
  logic         other_available;
  logic [6:0]   other_tag;

  assign candidates  = ~reserved;

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic [7:0] bits;

    assign bits              = candidates[8 * group +: 8];
    assign group_free[group] = |bits;
    assign lowest[8 * group +: 8] = {8{group_first[group]}} & bits & ~(bits - 8'd1);
  end

  assign group_first = group_free & ~(group_free - 16'd1);
  assign bit_first   = group_bits & ~(group_bits - 8'd1);

  always_comb begin
    group_bits  = '0;
    group_index = '0;
    for (int group = 0; group < 16; group++) begin
      group_bits  = group_bits | ({8{group_first[group]}} & candidates[8 * group +: 8]);
      group_index = group_index | ({4{group_first[group]}} & 4'(group));
    end
  end

  always_comb begin
    bit_index = '0;
    for (int index = 0; index < 8; index++) begin
      bit_index = bit_index | ({3{bit_first[index]}} & 3'(index));
    end
  end

  assign other_available = |group_free;
  assign other_tag       = {group_index, bit_index};

  // ---------------------------------------------------------------------------
  // Prefetch and update
  // ---------------------------------------------------------------------------

  logic         refill;
  logic [127:0] reserve_mask;
  logic [127:0] release_mask;

  assign refill = allocate | ~tag_available;

  always_comb begin
    reserve_mask = lowest & {128{refill}};
    release_mask = '0;
    release_mask[read_tag] = read_hit & ~(refill & ~other_available);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved      <= 128'd1;
      tag_available <= 1'b1;
      tag           <= 7'd0;
    end else begin
      reserved <= (reserved | reserve_mask) & ~release_mask;
      if (refill) begin
        if (other_available) begin
          tag_available <= 1'b1;
          tag           <= other_tag;
        end else begin
          tag_available <= read_hit;
          tag           <= read_tag;
        end
      end
    end
  end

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

  always @(posedge clk) begin
    if (!rst && checking) begin
      assert (!(allocate && !tag_available));
      assert (!tag_available || reserved[tag]);
    end
  end

endmodule
