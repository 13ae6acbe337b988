// =============================================================================
// qfm_bank_input.sv : bank input register, FIFO and credit return
// =============================================================================

module qfm_bank_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [5:0]   in_set,
  input  logic [159:0] in_quad,
  output logic         in_credit,

  input  logic         take,
  output logic         offer,
  output logic [5:0]   offer_set,
  output logic [159:0] offer_quad,
  output logic         idle
);

  localparam int ENTRIES      = 8;
  localparam int CREDIT_DELAY = 4;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic         held_valid;
  logic [5:0]   held_set;
  logic [159:0] held_quad;

  always_ff @(posedge clk) begin
    held_valid <= in_valid & ~rst;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_set  <= in_set;
      held_quad <= in_quad;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic         empty;
  logic         push;
  logic         pop;
  logic [165:0] entry_word [0:ENTRIES-1];

  assign empty = count == 4'd0;
  assign push  = held_valid & ~(take & empty);
  assign pop   = take & ~empty;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
    logic         load;
    logic         entry_clock;
    logic [165:0] word;

    assign load = push & (write_pointer == entry);

    qfm_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {held_set, held_quad};
    end

    assign entry_word[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // An empty FIFO passes the input register straight to B1
  assign offer      = held_valid | ~empty;
  assign offer_set  = empty ? held_set : entry_word[read_pointer][165:160];
  assign offer_quad = empty ? held_quad : entry_word[read_pointer][159:0];
  assign idle       = ~offer;

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // The eight initial credits are owed from reset and paid one a cycle once
  // the delay has run out, so that a pop in that window is never merged with
  // an initial credit.
  logic [2:0] delay_count;
  logic [3:0] owed;
  logic       pay;

  assign pay = (delay_count == 3'(CREDIT_DELAY)) & ((owed != 4'd0) | take);

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_count <= 3'd0;
      owed        <= 4'(ENTRIES);
      in_credit   <= 1'b0;
    end else begin
      if (delay_count != 3'(CREDIT_DELAY))
        delay_count <= delay_count + 3'd1;
      owed      <= owed + {3'd0, take} - {3'd0, pay};
      in_credit <= pay;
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
      assert (!(push && count == 4'(ENTRIES)));
      assert (!(take && !offer));
    end
  end

endmodule
