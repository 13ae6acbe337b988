// =============================================================================
// qfm_issue.sv : broadcast issue and bank credit counters
// =============================================================================

module qfm_issue (
  input  logic         clk,
  input  logic         rst,

  // Head of the skid buffer
  input  logic         head_valid,
  input  logic [159:0] head_quad,
  output logic         head_pop,

  // Fold in use and issue stop
  input  logic [1:0]   fold,
  input  logic         hold,

  // Broadcast bus to the banks
  output logic [3:0]   in_valid,
  output logic [5:0]   in_set,
  output logic [159:0] in_quad,
  input  logic [3:0]   in_credit,

  // Every counter at its full count
  output logic         credits_full
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [1:0] bank;
  logic [5:0] set;
  logic       issue;
  logic [3:0] issue_bank;
  logic [3:0] credit_pulse;
  logic [3:0] credit_count [4];
  logic [3:0] credit_next  [4];
  logic [3:0] credit_avail;
  logic [3:0] full_next;

  // ---------------------------------------------------------------------------
  // Hash and issue decision
  // ---------------------------------------------------------------------------

  qfm_hash u_hash (
    .x    (head_quad[7:0]),
    .y    (head_quad[21:14]),
    .fold (fold),
    .bank (bank),
    .set  (set)
  );

  assign issue      = head_valid & ~hold & credit_avail[bank];
  assign issue_bank = issue ? (4'b0001 << bank) : 4'b0000;
  assign head_pop   = issue;

  // Broadcast bus
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 4'b0000;
    end else begin
      in_valid <= issue_bank;
    end
  end

  always_ff @(posedge clk) begin
    in_set  <= set;
    in_quad <= head_quad;
  end

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 4'b0000;
    end else begin
      credit_pulse <= in_credit;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_next[b] = credit_count[b] + {3'd0, credit_pulse[b]} - {3'd0, issue_bank[b]};
      full_next[b]   = (credit_next[b] == CREDITS);
    end
  end

  // The issue reads a flag of next-state nonzero, which keeps the compare
  // off the hash to issue path.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        credit_count[b] <= 4'd0;
      end
      credit_avail <= 4'b0000;
      credits_full <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit_count[b] <= credit_next[b];
        credit_avail[b] <= (credit_next[b] != 4'd0);
      end
      credits_full <= &full_next;
    end
  end

  // The checks start at the first reset, because the state before it is
  // arbitrary, and a gate-level run starts from random flop values.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Counter bounds
  always @(posedge clk) begin
    if (!rst && checking) begin
      for (int b = 0; b < 4; b++) begin
        assert (credit_count[b] <= CREDITS);
      end
    end
  end

endmodule
