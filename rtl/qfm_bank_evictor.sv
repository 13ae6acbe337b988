// =============================================================================
// qfm_bank_evictor.sv : age evictor sweep and drain control
// =============================================================================

module qfm_bank_evictor (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  age_limit,
  input  logic [3:0]  epoch,
  input  logic        drain,

  input  logic        slot_free,
  input  logic        lookup_offered,
  input  logic        busy,
  input  logic        decided,
  input  logic        found,

  output logic        issue,
  output logic [5:0]  sweep_set,
  output logic [15:0] keep_stamps
);

  localparam int KEEP_OUT_LIMIT = 16;

  // ---------------------------------------------------------------------------
  // Issue into B1
  // ---------------------------------------------------------------------------

  // Only one eviction operation is in B1 or B2 at a time, so the sweep
  // pointer is always up to date when the next one is issued.
  logic       draining;
  logic       wanted;
  logic       forced;
  logic       kept_out;
  logic [4:0] keep_out_count;

  assign wanted   = ((age_limit != 4'd0) | draining) & ~busy;
  assign forced   = keep_out_count == 5'(KEEP_OUT_LIMIT);
  assign issue    = slot_free & wanted & (~lookup_offered | forced);
  assign kept_out = slot_free & wanted & lookup_offered & ~forced;

  always_ff @(posedge clk) begin
    if (rst)
      keep_out_count <= 5'd0;
    else if (issue)
      keep_out_count <= 5'd0;
    else if (kept_out)
      keep_out_count <= keep_out_count + 5'd1;
  end

  // ---------------------------------------------------------------------------
  // Sweep pointer
  // ---------------------------------------------------------------------------

  logic moved_on;

  assign moved_on = decided & ~found;

  always_ff @(posedge clk) begin
    if (rst)
      sweep_set <= 6'd0;
    else if (moved_on)
      sweep_set <= sweep_set + 6'd1;
  end

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  // The new epoch is taken one cycle after the ord_drain pulse, so that it is
  // the advanced value whether the epoch port changes with the pulse or one
  // cycle later.
  logic       drain_started;
  logic [3:0] drain_epoch;
  logic [6:0] sets_left;

  // The stamp mask shows a drain two cycles after drain_started, and an
  // operation takes its old-way flags from the mask as it leaves B1. An
  // operation in flight when the drain starts, or issued in that cycle, may
  // have been judged without the drain (or with the drain that a second
  // pulse restarts), so its move-on is not counted: the sweep then visits
  // its set again before the drain ends. Operations issued from the next
  // cycle on reach B1 once the mask shows the drain.
  logic       op_stale;

  always_ff @(posedge clk) begin
    if (rst)
      op_stale <= 1'b0;
    else if (drain_started)
      op_stale <= (busy & ~decided) | issue;
    else if (decided)
      op_stale <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_started <= 1'b0;
      draining      <= 1'b0;
      drain_epoch   <= 4'd0;
      sets_left     <= 7'd0;
    end else begin
      drain_started <= drain;
      if (drain_started) begin
        draining    <= 1'b1;
        drain_epoch <= epoch;
        sets_left   <= 7'd64;
      end else if (draining && moved_on && !op_stale) begin
        sets_left <= sets_left - 7'd1;
        if (sets_left == 7'd1)
          draining <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stamps to keep
  // ---------------------------------------------------------------------------

  // Bit s is 1 when a resident stamped s is neither expired nor due for the
  // drain. The mask is registered so that B1 only selects one bit a way, and
  // a change of epoch, limit or drain reaches the decision a cycle later.
  logic [15:0] keep_next;

  for (genvar stamp = 0; stamp < 16; stamp++) begin : keep
    logic [3:0] age_value;
    logic       young;
    logic       current;

    assign age_value = epoch - 4'(stamp);
    assign young     = (age_limit == 4'd0) | (age_value < age_limit);
    assign current   = ~draining | (drain_epoch == 4'(stamp));

    assign keep_next[stamp] = young & current;
  end

  always_ff @(posedge clk) begin
    if (rst)
      keep_stamps <= {16{1'b1}};
    else
      keep_stamps <= keep_next;
  end

endmodule
