// =============================================================================
// qfm_scan_tb.sv : shift of a random pattern through every chain
// =============================================================================

`timescale 1ns/1ps

module qfm_scan_tb;

  localparam int WIDTH      = `QFM_SCAN_WIDTH;
  localparam int EXTRA      = 64;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_ERRORS = 4;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  localparam real SHIFT_HALF = 5.0;
  localparam real CORE_HALF  = 0.625;

  logic             clk      = 1'b0;
  logic             ring_clk = 1'b0;
  logic             scan_en  = 1'b0;
  logic [WIDTH-1:0] scan_in  = '0;
  wire  [WIDTH-1:0] scan_out;
  real              clk_half = SHIFT_HALF;

  // Both clocks run in phase at the 10 ns shift period
  always #(clk_half) clk = ~clk;
  always #(SHIFT_HALF) ring_clk = ~ring_clk;

  // Functional inputs are left open. A flop that took D instead of SI would
  // then shift an unknown value, which the compare catches.
  `QFM_LEVEL dut (
    .clk        (clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
`ifdef QFM_TOP
    .ring_clk   (ring_clk),
    .test_mode  (1'b1),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
`endif
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Test protocol
  // ===========================================================================

  // The flow times scan_en as a multicycle path of 8 core periods, which is
  // met only while clk runs at the shift period. Every change of scan_en must
  // therefore fall strictly between two rising edges of clk that are at least
  // 10 ns apart.
  localparam real SHIFT_PERIOD = 2.0 * SHIFT_HALF;

  realtime last_rise         = -1.0;
  realtime change_time       = -1.0;
  logic    change_pending    = 1'b0;
  int      scan_en_changes   = 0;
  int      protocol_failures = 0;

  always @(scan_en) begin
    if ($realtime == last_rise) begin
      $display("SCAN FAIL protocol scan_en changed on the rising edge of clk at %0.0f ps",
               $realtime * 1000.0);
      protocol_failures++;
    end
    change_pending = 1'b1;
    change_time    = $realtime;
    scan_en_changes++;
  end

  always @(posedge clk) begin
    if (change_pending && $realtime == change_time) begin
      $display("SCAN FAIL protocol scan_en changed on the rising edge of clk at %0.0f ps",
               $realtime * 1000.0);
      protocol_failures++;
    end else if (change_pending && last_rise >= 0.0 && $realtime - last_rise < SHIFT_PERIOD) begin
      $display("SCAN FAIL protocol scan_en changed at %0.0f ps in a clk period of %0.0f ps",
               change_time * 1000.0, ($realtime - last_rise) * 1000.0);
      protocol_failures++;
    end
    change_pending = 1'b0;
    last_rise      = $realtime;
  end

  // ===========================================================================
  // Chains from the trace
  // ===========================================================================

  string level;
  string chain_file;
  int    chain_count;
  int    chain_bit        [WIDTH];
  int    chain_length     [WIDTH];
  int    chain_inversions [WIDTH];

  task automatic read_chains();
    int file;
    int bit_index;
    int length;
    int inversions;
    if (!$value$plusargs("level=%s", level))
      level = "unknown";
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains file given");
      $fatal(1);
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", chain_file);
      $fatal(1);
    end
    chain_count = 0;
    while ($fscanf(file, "%d %d %d\n", bit_index, length, inversions) == 3) begin
      if (chain_count >= WIDTH || bit_index >= WIDTH || length + EXTRA > MAX_CYCLES) begin
        $display("SCAN FAIL chain %0d of length %0d does not fit the testbench", bit_index, length);
        $fatal(1);
      end
      chain_bit[chain_count]        = bit_index;
      chain_length[chain_count]     = length;
      chain_inversions[chain_count] = inversions;
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0) begin
      $display("SCAN FAIL %s lists no chain", chain_file);
      $fatal(1);
    end
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================

  // stimulus[n] is applied after falling edge n and taken at the next rising
  // edge. A chain of length L therefore shows it at falling edge n + L.
  logic [WIDTH-1:0] stimulus [MAX_CYCLES];
  logic [WIDTH-1:0] observed [MAX_CYCLES];

  int cycles;
  int seed;
  int failures;
  bit fast_scan_en;

  initial begin
    read_chains();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    cycles = 0;
    for (int chain = 0; chain < chain_count; chain++)
      cycles = (chain_length[chain] > cycles) ? chain_length[chain] : cycles;
    cycles = cycles + EXTRA;

    // Capture
    // +fast_scan_en runs clk at the core period across the scan_en rise, so
    // the protocol check must fail while every chain still shifts.
    fast_scan_en = $test$plusargs("fast_scan_en");
    repeat (2) @(negedge clk);
    if (fast_scan_en)
      clk_half = CORE_HALF;
    repeat (2) @(negedge clk);

    // Shift
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (n == 0)
        scan_en = 1'b1;
      if (n == 2)
        clk_half = SHIFT_HALF;
      observed[n] = scan_out;
      stimulus[n] = $random(seed);
      scan_in     = stimulus[n];
    end

    // Compare
    failures = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      int   bit_index;
      int   length;
      logic invert;
      int   errors;
      bit_index = chain_bit[chain];
      length    = chain_length[chain];
      invert    = chain_inversions[chain] % 2;
      errors    = 0;
      for (int n = 0; n + length < cycles; n++) begin
        if (observed[n + length][bit_index] !== (stimulus[n][bit_index] ^ invert)) begin
          if (errors < MAX_ERRORS)
            $display("  chain %0d bit %0d: scan_out %b at cycle %0d, expected %b", bit_index, n,
                     observed[n + length][bit_index], n + length, stimulus[n][bit_index] ^ invert);
          errors++;
        end
      end
      $display("SCAN %-9s chain %2d length %5d inversions %5d %s (%0d of %0d bits wrong)", level,
               bit_index, length, chain_inversions[chain], (errors == 0) ? "PASS" : "FAIL", errors,
               cycles - length);
      if (errors != 0)
        failures++;
    end

    $display("SCAN %-9s protocol scan_en changes %0d %s", level, scan_en_changes,
             (protocol_failures == 0) ? "PASS" : "FAIL");
    if (protocol_failures != 0)
      failures++;

    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1);
  end

endmodule
