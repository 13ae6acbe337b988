// =============================================================================
// qfm_age_tb.sv : bank testbench of the age stamp alias bound
// =============================================================================

`timescale 1ns/1ps

module qfm_age_tb;

  import qfm_tb_pkg::*;

  // ===========================================================================
  // Limits and constants
  // ===========================================================================

  localparam real    PERIOD          = 1.25;
  localparam int     RESET_CYCLES    = 8;
  localparam int     IN_CREDITS      = 8;
  localparam int     MERGE_CREDITS   = 6;
  localparam int     CREDIT_START    = 5;
  localparam int     SETS            = 64;
  localparam int     WAYS            = 4;
  localparam int     HISTORY         = 64;
  localparam int     MAX_ERRORS      = 12;
  localparam int     SETTLE_LIMIT    = 2000;

  // A candidate shows the epoch, limit and drain of up to this many cycles
  // before it: three input and mask registers ahead of B1, then B1 to B4,
  // the candidate queue and its output register.
  localparam int     DECISION_LAG    = 16;

  // Eviction operations and sweep laps. Under input, 18 lookups are taken
  // between two operations, two while one is in B1 and B2 and 16 kept out,
  // and a miss to a full set stalls B1 and B2 once for each of them.
  localparam int     IDLE_INTERVAL   = 3;
  localparam int     INPUT_INTERVAL  = 19;
  localparam int     MISS_INTERVAL   = 37;
  localparam int     SWEEP_OPS       = 320;
  localparam int     SWEEP_SLACK     = 4;
  localparam int     MEASURE_CYCLES  = 2400;

  // Drain trials. The restart pulse follows the single that clears a set of
  // its old residents by 0 to RESTART_TRIALS - 1 cycles. That span holds
  // more than three operations, among them the move-on of the next set.
  localparam int     DRAIN_BOUND     = SWEEP_OPS * IDLE_INTERVAL + SWEEP_SLACK;
  localparam int     RESTART_TRIALS  = 10;
  localparam int     RESTART_SINGLES = 10;
  localparam int     SWEEP_TRIALS    = 24;

  // Alias setup: residents in one epoch at E = 256, L = 15
  localparam int     ALIAS_RESIDENTS = 8;
  localparam int     ALIAS_LIMIT     = 15;
  localparam int     ALIAS_SHIFT     = 0;
  localparam int     REGION_EPOCHS   = 40;

  localparam int     INPUT_NONE      = 0;
  localparam int     INPUT_FULL      = 1;
  localparam int     INPUT_MISS      = 2;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst;
  logic         in_valid;
  logic [5:0]   in_set;
  frag_t        in_quad;
  logic         in_credit;
  logic         cand_valid;
  logic         cand_single;
  logic [319:0] cand_pair;
  logic         cand_credit;
  logic [3:0]   cfg_age_limit;
  logic [3:0]   ord_epoch;
  logic         ord_drain;
  logic         stat_empty;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  qfm_bank dut (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_set        (in_set),
    .in_quad       (in_quad),
    .in_credit     (in_credit),
    .cand_valid    (cand_valid),
    .cand_single   (cand_single),
    .cand_pair     (cand_pair),
    .cand_credit   (cand_credit),
    .cfg_age_limit (cfg_age_limit),
    .ord_epoch     (ord_epoch),
    .ord_drain     (ord_drain),
    .stat_empty    (stat_empty),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run settings and errors
  // ===========================================================================

  string  case_name;
  int     epoch_cycles;
  int     epoch_shift;
  int     limit;
  longint watchdog_cycles;
  longint cycle = 0;
  int     error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("AGE PASS");
    else
      $display("AGE FAIL: %0d errors in case %s", error_count, case_name);
    $finish;
  endfunction

  // ===========================================================================
  // Order model
  // ===========================================================================

  // Settings as driven now, and the drain to pulse at a given advance
  int     age_limit_now = 0;
  int     shift_now = 0;
  int     input_mode = INPUT_NONE;
  int     advances = 0;
  longint advance_cycle [$];

  bit     drain_armed = 0;
  bit     drain_requested = 0;
  int     drain_advance = 0;
  int     drain_limit = 0;
  int     drain_shift = 0;
  int     drain_input = INPUT_NONE;
  longint drain_cycle = -1;
  longint drain_end = -1;
  bit     drain_running = 0;
  bit     drain_seen = 0;

  int     advances_history [HISTORY];
  int     limit_history    [HISTORY];
  bit     drain_history    [HISTORY];
  int     drain_epoch_history [HISTORY];

  // ===========================================================================
  // Residency model
  // ===========================================================================

  typedef struct {
    frag_t  frag;
    int     set;
    int     way;
    int     stamp;
    bit     sure;
    longint sent;
    bit     present;
    bit     victim;
    bit     evicted;
    bit     at_drain;
    bit     wrapped;
    longint left;
  } resident_t;

  resident_t residents [$];
  int        resident_at [logic [27:0]];
  int        way_owner [SETS][WAYS];
  int        replace_pointer [SETS];
  frag_t     lookup_expect [$];
  int        evictor_departures = 0;
  int        departure_set = -1;
  longint    departure_cycle = -1;
  int        fill_count = 0;
  int        survivors = 0;
  bit        wrap_check = 0;
  int        wrap_count = 0;

  // A resident sent just before an epoch advance may carry either stamp
  function automatic bit evictable(int id, longint at);
    int slot;
    int age;
    int stamp;
    slot = int'(at % HISTORY);
    for (int late = 0; late <= int'(!residents[id].sure); late++) begin
      stamp = residents[id].stamp + late;
      age = (advances_history[slot] - stamp) & 15;
      if (limit_history[slot] != 0 && age >= limit_history[slot])
        return 1;
      if (drain_history[slot] && ((stamp ^ drain_epoch_history[slot]) & 15) != 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit evicted_legally(int id);
    for (longint at = cycle; at >= cycle - DECISION_LAG && at >= RESET_CYCLES; at--)
      if (evictable(id, at))
        return 1;
    return 0;
  endfunction

  function automatic string resident_text(int id);
    return $sformatf("resident %0d (x %0d y %0d set %0d way %0d stamp %0d sent %0d)", id,
                     frag_x(residents[id].frag), frag_y(residents[id].frag), residents[id].set,
                     residents[id].way, residents[id].stamp & 15, residents[id].sent);
  endfunction

  function automatic void model_clear();
    for (int s = 0; s < SETS; s++) begin
      replace_pointer[s] = 0;
      for (int w = 0; w < WAYS; w++)
        way_owner[s][w] = -1;
    end
  endfunction

  // Lookups are decided in the order sent, so the model is updated at send
  function automatic void model_insert(frag_t f, int s);
    resident_t record;
    int        id;
    int        free_way;
    int        victim;
    free_way = -1;
    for (int w = WAYS - 1; w >= 0; w--)
      if (way_owner[s][w] < 0)
        free_way = w;
    id = residents.size();
    record.frag = f;
    record.set = s;
    record.stamp = advances;
    record.sure = 1;
    record.sent = cycle;
    record.present = 1;
    record.victim = 0;
    record.evicted = 0;
    record.at_drain = 0;
    record.wrapped = 0;
    record.left = -1;
    if (free_way >= 0) begin
      record.way = free_way;
      if (input_mode == INPUT_MISS)
        fail($sformatf("testbench: lookup into set %0d found a free way", s));
    end else begin
      record.way = replace_pointer[s];
      victim = way_owner[s][replace_pointer[s]];
      residents[victim].victim = 1;
      lookup_expect.push_back(residents[victim].frag);
      replace_pointer[s] = (replace_pointer[s] + 1) % WAYS;
    end
    way_owner[s][record.way] = id;
    residents.push_back(record);
    resident_at[frag_pos(f)] = id;
  endfunction

  function automatic void depart(int id);
    residents[id].present = 0;
    residents[id].left = cycle;
    resident_at.delete(frag_pos(residents[id].frag));
  endfunction

  function automatic int present_count();
    int count;
    count = 0;
    foreach (residents[id])
      count += residents[id].present;
    return count;
  endfunction

  // ===========================================================================
  // Candidates
  // ===========================================================================

  function automatic void candidate();
    frag_t       older;
    logic [27:0] pos;
    int          id;
    older = cand_pair[159:0];
    pos = frag_pos(older);
    if (cand_single !== 1'b1)
      fail($sformatf("pair candidate at x %0d y %0d, no fragment of the run can hit", frag_x(older), frag_y(older)));
    if (cand_pair[319:160] != '0)
      fail($sformatf("single at x %0d y %0d carries a newer fragment", frag_x(older), frag_y(older)));

    // Probe or victim in lookup order
    if (lookup_expect.size() > 0 && lookup_expect[0] == older) begin
      void'(lookup_expect.pop_front());
      if (resident_at.exists(pos))
        depart(resident_at[pos]);
      return;
    end

    // Age or drain eviction
    if (!resident_at.exists(pos)) begin
      fail($sformatf("unexpected candidate at x %0d y %0d cov %04h, head of lookup order %s", frag_x(older),
                     frag_y(older), frag_cov(older),
                     lookup_expect.size() > 0 ? $sformatf("x %0d y %0d", frag_x(lookup_expect[0]),
                                                          frag_y(lookup_expect[0])) : "none"));
      return;
    end
    id = resident_at[pos];
    if (residents[id].frag != older)
      fail($sformatf("%s left with changed fields %040h", resident_text(id), older));
    else if (residents[id].victim)
      fail($sformatf("%s left ahead of the lookup that replaced it", resident_text(id)));
    else if (!evicted_legally(id))
      fail($sformatf("%s left while neither expired nor due for a drain", resident_text(id)));
    if (way_owner[residents[id].set][residents[id].way] == id)
      way_owner[residents[id].set][residents[id].way] = -1;
    evictor_departures++;
    departure_set = residents[id].set;
    departure_cycle = cycle;
    residents[id].evicted = 1;
    depart(id);
  endfunction

  // ===========================================================================
  // Lookups
  // ===========================================================================

  typedef struct {
    frag_t frag;
    int    set;
  } lookup_t;

  lookup_t input_queue [$];
  int      credits = 0;
  int      credits_seen = 0;
  int      merge_owed = 0;
  int      next_position = 0;
  int      probe_set = 0;
  int      miss_set = 0;
  int      miss_sets = SETS;

  // Positions are unique in the run, and full coverage lives in y >= 8192
  function automatic frag_t fragment(bit full);
    logic [27:0] pos;
    logic [15:0] cov;
    int          n;
    next_position++;
    n = next_position;
    pos = {full, 27'(n)};
    cov = full ? 16'hFFFF : 16'(1 << (n % 16));
    return make_frag(pos[13:0], pos[27:14], cov, 24'(n * 40503), 20'(n * 7), 20'(n * 13), 24'(n), 1'(n),
                     27'(n * 2654435));
  endfunction

  function automatic void queue_lookup(bit full, int s);
    lookup_t lookup;
    lookup.frag = fragment(full);
    lookup.set = s;
    input_queue.push_back(lookup);
  endfunction

  function automatic void send_lookup();
    lookup_t lookup;
    if (input_queue.size() == 0) begin
      if (input_mode == INPUT_FULL) begin
        queue_lookup(1, probe_set);
        probe_set = (probe_set + 1) % SETS;
      end else if (input_mode == INPUT_MISS) begin
        queue_lookup(0, miss_set);
        miss_set = (miss_set + 1) % miss_sets;
      end
    end
    if (input_queue.size() == 0 || credits == 0)
      return;
    lookup = input_queue.pop_front();
    credits--;
    in_valid = 1;
    in_set = 6'(lookup.set);
    in_quad = lookup.frag;
    if (frag_cov(lookup.frag) == 16'hFFFF)
      lookup_expect.push_back(lookup.frag);
    else
      model_insert(lookup.frag, lookup.set);
  endfunction

  // ===========================================================================
  // Issue interval measurement
  // ===========================================================================

  bit     measuring = 0;
  bit     sustained = 0;
  longint last_issue = -1;
  int     interval_min = 0;
  int     interval_max = 0;
  int     interval_count = 0;
  int     offer_gaps = 0;

  function automatic void measure_sample();
    int interval;
    if (!measuring)
      return;
    if (sustained && !dut.offer)
      offer_gaps++;
    if (!dut.u_evictor.issue)
      return;
    if (last_issue >= 0) begin
      interval = int'(cycle - last_issue);
      if (interval_count == 0 || interval < interval_min)
        interval_min = interval;
      if (interval > interval_max)
        interval_max = interval;
      interval_count++;
    end
    last_issue = cycle;
  endfunction

  // ===========================================================================
  // Stamp wrap check
  // ===========================================================================

  function automatic void wrap_sample();
    int id;
    int wrap_advance;
    if (!wrap_check)
      return;
    foreach (resident_at[pos]) begin
      id = resident_at[pos];
      wrap_advance = residents[id].stamp + 16 + int'(!residents[id].sure);
      if (!residents[id].wrapped && advances >= wrap_advance &&
          cycle - advance_cycle[wrap_advance - 1] > DECISION_LAG) begin
        residents[id].wrapped = 1;
        wrap_count++;
        fail($sformatf("%s survived a stamp wrap, 16 epochs after insertion at cycle %0d", resident_text(id),
                       advance_cycle[wrap_advance - 1]));
      end
    end
  endfunction

  // ===========================================================================
  // Clock: inputs driven after the falling edge
  // ===========================================================================

  // Inputs are driven for the next rising edge from what was seen up to the
  // last cycle, then this cycle's outputs are taken. Every bank output and
  // the peeked signals come from flops, so the order is free.
  function automatic void drive();
    int  mask;
    int  timer;
    bit  tick;
    bit  drain;
    int  slot;

    rst = cycle < RESET_CYCLES;
    in_valid = 0;
    cand_credit = 0;
    ord_drain = 0;
    scan_en = 0;
    scan_in = '0;
    if (rst) begin
      cfg_age_limit = '0;
      ord_epoch = '0;
      return;
    end

    // Merge partition credits
    if (cycle == RESET_CYCLES + CREDIT_START)
      merge_owed += MERGE_CREDITS;
    if (merge_owed > 0) begin
      cand_credit = 1;
      merge_owed--;
    end

    // Epoch timer and drain
    timer = int'(cycle - RESET_CYCLES);
    mask = (1 << (8 + shift_now)) - 1;
    tick = age_limit_now != 0 && (timer & mask) == mask;
    drain = drain_armed && tick && advances + 1 == drain_advance;
    if (drain) begin
      age_limit_now = drain_limit;
      shift_now = drain_shift;
      input_mode = drain_input;
    end

    // A requested pulse keeps the settings and may restart a running drain
    drain |= drain_requested;
    if (drain) begin
      drain_armed = 0;
      drain_requested = 0;
      drain_advance = advances + 1;
      drain_cycle = cycle;
      drain_running = 1;
      drain_seen = 0;
      foreach (residents[id])
        residents[id].at_drain = residents[id].present;
    end
    if (tick || drain) begin
      advances++;
      advance_cycle.push_back(cycle);
      for (int id = residents.size() - 1; id >= 0 && cycle - residents[id].sent < DECISION_LAG; id--)
        residents[id].sure = 0;
    end
    ord_epoch = 4'(advances);
    ord_drain = drain;
    cfg_age_limit = 4'(age_limit_now);

    slot = int'(cycle % HISTORY);
    advances_history[slot] = advances;
    limit_history[slot] = age_limit_now;
    drain_epoch_history[slot] = drain_advance;

    // Input
    send_lookup();
  endfunction

  function automatic void sample();
    if (rst)
      return;
    if ($isunknown(cand_valid) || $isunknown(in_credit))
      fail("cand_valid or in_credit unknown");

    if (in_credit) begin
      credits++;
      credits_seen++;
      if (credits > IN_CREDITS)
        fail($sformatf("in_credit returned %0d credits, the input FIFO has %0d", credits, IN_CREDITS));
    end

    // Drain window as the bank runs it
    if (drain_running) begin
      if (dut.u_evictor.draining) begin
        drain_seen = 1;
      end else if (drain_seen) begin
        drain_running = 0;
        drain_end = cycle;
        survivors = 0;
        foreach (residents[id])
          survivors += residents[id].at_drain & residents[id].present;
      end
    end
    drain_history[int'(cycle % HISTORY)] = drain_running;

    if (cand_valid) begin
      merge_owed++;
      candidate();
    end

    measure_sample();
    wrap_sample();

    if (cycle > watchdog_cycles) begin
      $display("AGE FAIL: watchdog after %0d cycles in case %s", cycle, case_name);
      $finish;
    end
  endfunction

  initial begin : core_clock
    clk = 0;
    rst = 1;
    in_valid = 0;
    in_set = '0;
    in_quad = '0;
    cand_credit = 0;
    cfg_age_limit = '0;
    ord_epoch = '0;
    ord_drain = 0;
    scan_en = 0;
    scan_in = '0;
    model_clear();
    forever begin
      #(PERIOD * 0.5);
      clk = 1;
      #(PERIOD * 0.5);
      clk = 0;
      drive();
      sample();
      cycle++;
    end
  end

  // ===========================================================================
  // Sequence steps
  // ===========================================================================

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  // Every lookup sent and decided
  task automatic wait_sent();
    while (input_queue.size() > 0)
      @(posedge clk);
    wait_cycles(DECISION_LAG);
  endtask

  // Input stopped, every probe and victim out, every credit home
  task automatic settle();
    longint start;
    input_mode = INPUT_NONE;
    start = cycle;
    while ((input_queue.size() > 0 || lookup_expect.size() > 0 || credits != IN_CREDITS) &&
           cycle - start < SETTLE_LIMIT)
      @(posedge clk);
    if (lookup_expect.size() > 0)
      fail($sformatf("%0d candidates of lookups never left", lookup_expect.size()));
    if (credits != IN_CREDITS)
      fail($sformatf("%0d of %0d input credits home after the input stopped", credits, IN_CREDITS));
  endtask

  task automatic measure(longint window, bit input_sustained);
    last_issue = -1;
    interval_count = 0;
    interval_min = 0;
    interval_max = 0;
    offer_gaps = 0;
    sustained = input_sustained;
    measuring = 1;
    wait_cycles(window);
    measuring = 0;
    if (interval_count < 20)
      fail($sformatf("only %0d issue intervals in the window", interval_count));
    if (offer_gaps > 0)
      fail($sformatf("testbench: no lookup offered in %0d cycles of the window", offer_gaps));
  endtask

  // Four residents in every set, stamped in one epoch with the evictor off
  task automatic fill_all();
    age_limit_now = 0;
    for (int w = 0; w < WAYS; w++)
      for (int s = 0; s < SETS; s++)
        queue_lookup(0, s);
    wait_sent();
    fill_count = residents.size();
    if (present_count() != SETS * WAYS)
      fail($sformatf("testbench: %0d residents after the fill", present_count()));
  endtask

  // Residents spread over the sets, then a drain at their stamp's next turn
  task automatic alias_setup(int limit_before, int shift_before, int limit_after, int shift_after,
                             int input_after);
    int stamp;
    age_limit_now = limit_before;
    shift_now = shift_before;
    for (int i = 0; i < ALIAS_RESIDENTS; i++)
      queue_lookup(0, 4 + i * (SETS / ALIAS_RESIDENTS));
    wait_sent();
    stamp = residents[0].stamp;
    foreach (residents[id])
      if (residents[id].stamp != stamp || !residents[id].sure)
        fail("testbench: alias residents stamped in two epochs");
    input_mode = INPUT_FULL;
    drain_advance = stamp + 16;
    drain_limit = limit_after;
    drain_shift = shift_after;
    drain_input = input_after;
    drain_armed = 1;
    while (drain_cycle < 0)
      @(posedge clk);
    $display("drain pulse at cycle %0d, epoch %0d, %0d of %0d residents present", drain_cycle, drain_advance & 15,
             present_count(), ALIAS_RESIDENTS);
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  task automatic case_interval_idle();
    age_limit_now = limit;
    shift_now = epoch_shift;
    wait_cycles(64);
    measure(MEASURE_CYCLES, 0);
    $display("FIGURE evict_interval_idle_max %0d", interval_max);
    $display("FIGURE evict_interval_idle_min %0d", interval_min);
    if (interval_max != IDLE_INTERVAL || interval_min != IDLE_INTERVAL)
      fail($sformatf("issue intervals %0d to %0d cycles with no input, expected %0d", interval_min, interval_max,
                     IDLE_INTERVAL));
  endtask

  task automatic case_interval_input();
    age_limit_now = limit;
    shift_now = epoch_shift;
    input_mode = INPUT_FULL;
    wait_cycles(256);
    measure(MEASURE_CYCLES, 1);
    settle();
    $display("FIGURE evict_interval_input_max %0d", interval_max);
    $display("FIGURE evict_interval_input_min %0d", interval_min);
    if (interval_max != INPUT_INTERVAL)
      fail($sformatf("issue intervals up to %0d cycles under full-coverage input, expected %0d", interval_max,
                     INPUT_INTERVAL));
  endtask

  task automatic case_interval_miss();
    shift_now = epoch_shift;
    fill_all();
    age_limit_now = limit;
    input_mode = INPUT_MISS;
    wait_cycles(256);
    measure(MEASURE_CYCLES, 1);
    settle();
    $display("FIGURE evict_interval_miss_max %0d", interval_max);
    $display("FIGURE evict_interval_miss_min %0d", interval_min);
    if (evictor_departures != 0)
      fail($sformatf("testbench: %0d age evictions while every resident was young", evictor_departures));
    if (interval_max > MISS_INTERVAL)
      fail($sformatf("issue intervals up to %0d cycles under full-set misses, bound %0d", interval_max,
                     MISS_INTERVAL));
  endtask

  task automatic case_alias();
    alias_setup(limit, epoch_shift, limit, epoch_shift, INPUT_FULL);
    while (drain_end < 0)
      @(posedge clk);
    settle();
    $display("drain ended at cycle %0d", drain_end);
    $display("FIGURE alias_swept %0d", ALIAS_RESIDENTS - present_count());
    $display("FIGURE alias_survivors %0d", survivors);
    if (survivors == 0)
      fail("no resident survived the drain at its own stamp");
  endtask

  task automatic case_bound(bit with_input);
    longint bound;
    longint worst;
    string  name;
    name = with_input ? "bound_input" : "bound_idle";
    bound = longint'(limit) * epoch_cycles + SWEEP_SLACK +
            SWEEP_OPS * (with_input ? MISS_INTERVAL : IDLE_INTERVAL);
    alias_setup(ALIAS_LIMIT, ALIAS_SHIFT, limit, epoch_shift, with_input ? INPUT_FULL : INPUT_NONE);
    while (drain_end < 0 || (present_count() > 0 && cycle - drain_cycle <= bound + epoch_cycles))
      @(posedge clk);
    settle();
    worst = 0;
    foreach (residents[id]) begin
      if (!residents[id].at_drain)
        continue;
      if (residents[id].present) begin
        fail($sformatf("%s still resident %0d cycles after the drain", resident_text(id), cycle - drain_cycle));
        worst = cycle - drain_cycle;
      end else if (residents[id].left - drain_cycle > worst) begin
        worst = residents[id].left - drain_cycle;
      end
    end
    $display("FIGURE %s_survivors %0d", name, survivors);
    $display("FIGURE %s_worst %0d", name, worst);
    $display("FIGURE %s_limit %0d", name, bound);
    if (survivors == 0)
      fail("no resident survived the drain, the bound was not exercised");
    if (worst > bound)
      fail($sformatf("a survivor left %0d cycles after the drain, bound %0d", worst, bound));
  endtask

  // Two residents in every set, a drain, a third resident in every set once
  // the sweep is under way, then a second pulse with no input. The age
  // evictor is off, so the fields of the run are not used.
  task automatic case_drain_restart();
    longint taken;
    longint worst;
    int     left_in;
    int     stranded;
    age_limit_now = 0;
    worst = 0;
    left_in = 0;
    stranded = 0;
    for (int trial = 0; trial < RESTART_TRIALS; trial++) begin
      if (present_count() != left_in)
        fail($sformatf("testbench: %0d residents at the start of trial %0d", present_count(), trial));

      // Old residents and the first drain
      for (int round = 0; round < 2; round++)
        for (int s = 0; s < SETS; s++)
          queue_lookup(0, s);
      wait_sent();
      pulse_drain();

      // Residents stamped with the drain epoch
      wait_departures(RESTART_SINGLES);
      for (int s = 0; s < SETS; s++)
        queue_lookup(0, s);
      wait_sent();

      // Restart near the move-on of the set after the one just cleared
      wait_set_cleared();
      wait_cycles(trial);
      if (drain_end > drain_cycle)
        fail($sformatf("testbench: the first drain of trial %0d ended before the restart", trial));
      pulse_drain();
      drain_finish("drain_restart", trial, taken, left_in);
      if (taken > worst)
        worst = taken;
      stranded += left_in;
    end
    $display("FIGURE drain_restart_left_in %0d", stranded);
    $display("FIGURE drain_restart_cycles %0d", worst);
    $display("FIGURE drain_restart_bound %0d", DRAIN_BOUND);
  endtask

  // One resident in every set while the age evictor sweeps with nothing
  // expired, then a first drain. The pulse moves by one cycle a trial, so
  // that it meets every stage of the operation in flight.
  task automatic case_drain_sweep();
    longint taken;
    longint worst;
    int     left_in;
    int     stranded;
    age_limit_now = limit;
    shift_now = epoch_shift;
    worst = 0;
    left_in = 0;
    stranded = 0;
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      if (present_count() != left_in)
        fail($sformatf("testbench: %0d residents at the start of trial %0d", present_count(), trial));
      for (int s = 0; s < SETS; s++)
        queue_lookup(0, s);
      wait_sent();
      wait_cycles(trial);
      pulse_drain();
      drain_finish("drain_sweep", trial, taken, left_in);
      if (taken > worst)
        worst = taken;
      stranded += left_in;
    end
    if (evictor_departures + left_in != SWEEP_TRIALS * SETS)
      fail($sformatf("testbench: %0d evictions of %0d residents, %0d left in", evictor_departures,
                     SWEEP_TRIALS * SETS, left_in));
    $display("FIGURE drain_sweep_left_in %0d", stranded);
    $display("FIGURE drain_sweep_cycles %0d", worst);
    $display("FIGURE drain_sweep_bound %0d", DRAIN_BOUND);
  endtask

  // Full-set misses into set 0 alone keep the evictor at its slowest rate
  // while the other 63 sets stay full of residents of one epoch.
  task automatic case_region(bit misses);
    longint window;
    longint expired;
    longint expired_max;
    int     stamp;
    int     remaining;
    shift_now = epoch_shift;
    fill_all();
    age_limit_now = limit;
    wrap_check = 1;
    miss_sets = 1;
    input_mode = misses ? INPUT_MISS : INPUT_FULL;
    wait_cycles(longint'(REGION_EPOCHS) * epoch_cycles);
    settle();
    window = longint'(16 - limit) * epoch_cycles;
    expired_max = 0;
    remaining = 0;
    for (int id = 0; id < fill_count; id++)
      remaining += residents[id].present;
    foreach (residents[id]) begin
      if (!residents[id].evicted)
        continue;
      stamp = residents[id].stamp + int'(!residents[id].sure);
      if (stamp + limit > advance_cycle.size()) begin
        fail($sformatf("%s left before it expired", resident_text(id)));
        continue;
      end
      expired = residents[id].left - advance_cycle[stamp + limit - 1];
      if (expired > expired_max)
        expired_max = expired;
    end
    $display("FIGURE region_expired_max %0d", expired_max);
    $display("FIGURE region_window %0d", window);
    $display("FIGURE region_wrapped %0d", wrap_count);
    $display("FIGURE region_remaining %0d", remaining);
    if (remaining > 0 && wrap_count == 0)
      fail($sformatf("%0d residents still present after %0d epochs", remaining, REGION_EPOCHS));
  endtask

  // ===========================================================================
  // Drain trials
  // ===========================================================================

  task automatic pulse_drain();
    drain_requested = 1;
    while (drain_requested)
      @(posedge clk);
  endtask

  task automatic wait_departures(int count);
    int target;
    target = evictor_departures + count;
    while (evictor_departures < target)
      @(posedge clk);
  endtask

  // The next single that leaves its set with no resident of the last pulse
  task automatic wait_set_cleared();
    longint seen;
    bit     cleared;
    seen = departure_cycle;
    cleared = 0;
    while (!cleared) begin
      @(posedge clk);
      if (departure_cycle != seen) begin
        seen = departure_cycle;
        cleared = 1;
        foreach (resident_at[pos])
          if (residents[resident_at[pos]].set == departure_set && residents[resident_at[pos]].at_drain)
            cleared = 0;
      end
    end
  endtask

  // The drain started by the last pulse must end with every resident present
  // at that pulse gone. Gives the cycles from the pulse to the last single
  // and the residents left in, which the next trial's drain removes.
  task automatic drain_finish(string name, int trial, output longint taken, output int left_in);
    longint pulse;
    pulse = drain_cycle;
    while (drain_end < pulse && cycle - pulse <= DRAIN_BOUND + DECISION_LAG)
      @(posedge clk);
    wait_cycles(DECISION_LAG);
    if (drain_end < pulse)
      fail($sformatf("%s trial %0d: drain still running %0d cycles after the pulse", name, trial, cycle - pulse));
    taken = 0;
    left_in = 0;
    foreach (residents[id]) begin
      if (!residents[id].at_drain)
        continue;
      if (residents[id].present) begin
        fail($sformatf("%s trial %0d: %s still resident after the drain ended", name, trial, resident_text(id)));
        left_in++;
      end else if (residents[id].left - pulse > taken) begin
        taken = residents[id].left - pulse;
      end
      residents[id].at_drain = 0;
    end
    $display("%s trial %0d: pulse at cycle %0d, drain ended at %0d, last single %0d cycles after the pulse, %0d left in",
             name, trial, pulse, drain_end, taken, left_in);
    if (taken > DRAIN_BOUND)
      fail($sformatf("%s trial %0d: a resident left %0d cycles after the pulse, bound %0d", name, trial, taken,
                     DRAIN_BOUND));
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : main
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("epoch=%d", epoch_cycles))
      epoch_cycles = 256;
    if (!$value$plusargs("limit=%d", limit))
      limit = 15;
    epoch_shift = -1;
    for (int s = 0; s < 8; s++)
      if (epoch_cycles == 1 << (8 + s))
        epoch_shift = s;
    watchdog_cycles = 40000 + 48 * longint'(epoch_cycles);
    $display("age bench: case %s, epoch %0d cycles, limit %0d", case_name, epoch_cycles, limit);

    if (epoch_shift < 0 || limit < 1 || limit > 15) begin
      fail($sformatf("testbench: epoch %0d or limit %0d out of range", epoch_cycles, limit));
      finish_run();
    end

    // Reset and input credits
    while (cycle < RESET_CYCLES + 40)
      @(posedge clk);
    if (credits != IN_CREDITS || credits_seen != IN_CREDITS)
      fail($sformatf("%0d input credits after reset, expected %0d", credits, IN_CREDITS));

    case (case_name)
      "interval_idle":  case_interval_idle();
      "interval_input": case_interval_input();
      "interval_miss":  case_interval_miss();
      "alias":          case_alias();
      "bound_idle":     case_bound(0);
      "bound_input":    case_bound(1);
      "region":         case_region(0);
      "region_miss":    case_region(1);
      "drain_restart":  case_drain_restart();
      "drain_sweep":    case_drain_sweep();
      default:          fail($sformatf("testbench: unknown case '%s'", case_name));
    endcase
    finish_run();
  end

endmodule
