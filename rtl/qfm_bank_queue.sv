// =============================================================================
// qfm_bank_queue.sv : candidate queue and merge credit counter
// =============================================================================

module qfm_bank_queue #(
  parameter int EVQ_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic         push_single,
  input  logic [319:0] push_pair,
  output logic [3:0]   free,

  output logic         cand_valid,
  output logic         cand_single,
  output logic [319:0] cand_pair,
  input  logic         cand_credit,

  output logic         idle
);

  localparam int MERGE_CREDITS = 6;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic         send;
  logic [320:0] entry_word [0:EVQ_DEPTH-1];

  for (genvar entry = 0; entry < EVQ_DEPTH; entry++) begin : entries
    logic         load;
    logic         entry_clock;
    logic [320:0] word;

    assign load = push & (write_pointer == entry);

    qfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {push_single, push_pair};
    end

    assign entry_word[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      free          <= 4'(EVQ_DEPTH);
    end else begin
      if (push)
        write_pointer <= (write_pointer == 4'(EVQ_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      if (send)
        read_pointer <= (read_pointer == 4'(EVQ_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      free <= free - {3'd0, push} + {3'd0, send};
    end
  end

  // ---------------------------------------------------------------------------
  // Merge credits and output register
  // ---------------------------------------------------------------------------

  logic       credit_pulse;
  logic [2:0] credits;

  // A returning credit can be spent in the cycle it arrives from the input flop
  assign send = (free != 4'(EVQ_DEPTH)) & ((credits != 3'd0) | credit_pulse);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
      credits      <= 3'd0;
      cand_valid   <= 1'b0;
    end else begin
      credit_pulse <= cand_credit;
      credits      <= credits + {2'd0, credit_pulse} - {2'd0, send};
      cand_valid   <= send;
    end
  end

  logic [320:0] head;

  always_comb begin
    head = 321'd0;
    for (int entry = 0; entry < EVQ_DEPTH; entry++) begin
      if (read_pointer == 4'(entry))
        head = head | entry_word[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cand_single <= head[320];
      cand_pair   <= head[319:0];
    end
  end

  assign idle = (free == 4'(EVQ_DEPTH)) & (credits == 3'(MERGE_CREDITS));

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
      assert (!(push && free == 4'd0));
      assert (!(credit_pulse && credits == 3'(MERGE_CREDITS)));
    end
  end

endmodule
