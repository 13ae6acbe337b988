// =============================================================================
// qfm_merge_candidate_fifo.sv : bank input register, candidate FIFO, credits
// =============================================================================

module qfm_merge_candidate_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cand_valid,
  input  logic         cand_single,
  input  logic [319:0] cand_pair,
  output logic         cand_credit,
  input  logic         credit_enable,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_single,
  output logic [319:0] head_pair,
  output logic         idle
);

  localparam int DEPTH = 6;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic         input_valid;
  logic [320:0] input_candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_candidate <= {cand_single, cand_pair};
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  // One-hot pointers, so that every entry's clock enable and head select is
  // a single gate. head_valid is kept in its own flop because it starts the
  // round robin.
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       count;
  logic [2:0]       count_next;

  assign count_next = count + {2'b00, input_valid} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (input_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count      <= count_next;
      head_valid <= (count_next != 3'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Each entry has its own clock gate, opened only in the cycle that writes
  // it, so the entry flops need no load multiplexer.
  logic [320:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         gated_clock;
    logic [320:0] data;

    qfm_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (input_valid & write_select[index]),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= input_candidate;
    end

    assign entry[index] = data;
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  logic [320:0] head;

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | ({321{read_select[index]}} & entry[index]);
    end
  end

  assign head_single = head[320];
  assign head_pair   = head[319:0];
  assign idle        = ~input_valid & (count == 3'd0);

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // The owed count starts at the full depth, so the initial credits and the
  // credits of later pops leave through the same pulse flop without a clash.
  logic [2:0] credit_owed;
  logic [2:0] credit_total;
  logic       credit_send;

  assign credit_total = credit_owed + {2'b00, pop};
  assign credit_send  = credit_enable & (credit_total != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed <= 3'(DEPTH);
      cand_credit <= 1'b0;
    end else begin
      credit_owed <= credit_total - {2'b00, credit_send};
      cand_credit <= credit_send;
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
      assert (!(input_valid && count == 3'(DEPTH)));
      assert (!(pop && count == 3'd0));
    end
  end

endmodule
