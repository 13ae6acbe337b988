// =============================================================================
// qfm_tb_tests.svh : stimulus generators and the runs of the testbench
// =============================================================================

  // ===========================================================================
  // Stimulus generators
  // ===========================================================================

  // Pairs and singles, each partner later than its resident
  task automatic send_pairs(int count, logic [7:0] keys [$], int full_percent, int gap_max = 0);
    frag_t waiting [$];
    frag_t o;
    int    made;
    int    pick;
    made = 0;
    while (made < count || waiting.size() > 0) begin
      if (waiting.size() > 0 && (made >= count || chance(45))) begin
        pick = rnd_range(0, waiting.size() - 1);
        send(waiting[pick], gap_max > 0 && chance(20) ? rnd_range(1, gap_max) : 0);
        waiting.delete(pick);
      end else if (chance(full_percent)) begin
        send(frag_simple(fresh_pos(keys[rnd() % keys.size()]), 16'hFFFF));
        made++;
      end else begin
        o = frag_at(fresh_pos(keys[rnd() % keys.size()]), partial_cov(), 24'h200000 + 24'(rnd() % 24'h100000),
                    20'(rnd_range(-300, 300)), 20'(rnd_range(-300, 300)), new_seq(), 1'(chance(10)));
        send(o, gap_max > 0 && chance(20) ? rnd_range(1, gap_max) : 0);
        waiting.push_back(partner_of(o));
        made++;
      end
    end
  endtask

  function automatic void all_keys(ref logic [7:0] keys [$]);
    keys.delete();
    for (int k = 0; k < 256; k++)
      keys.push_back(8'(k));
  endfunction

  function automatic void bank_keys(ref logic [7:0] keys [$], input int bank, input int sets);
    keys.delete();
    for (int s = 0; s < sets; s++)
      keys.push_back({6'(s * 7 + bank), 2'(bank)});
  endfunction

  // Loose residency: the test knows the older fragment is resident when the newer one is looked up
  task automatic probe(logic [23:0] depth_step, bit want, int gap = 24);
    frag_t o;
    frag_t n;
    wait_settled();
    o = frag_at(fresh_any(), 16'h000F, 24'h500000, 20'd12, -20'd7, new_seq(), 1'b0);
    n = frag_at(frag_pos(o), 16'h00F0, frag_z0(o) + depth_step, 20'd12, -20'd7, new_seq(), 1'b1);
    if ((rule_failures(o, n, cfg_now) == 0) != want)
      fail($sformatf("testbench: probe with depth step %0d does not give the intended outcome", depth_step));
    pair_expect[frag_key(o)] = frag_key(n);
    send(o);
    wait_sent();
    wait_cycles(gap);
    send(n);
    wait_sent();
    wait_cycles(30);
  endtask

  // Random traffic at a pool of positions, planes near each position's own
  logic [27:0] pool_pos   [$];
  frag_t       pool_last  [$];

  task automatic make_pool(int count, int hot_percent);
    logic [7:0] key;
    pool_pos.delete();
    pool_last.delete();
    for (int i = 0; i < count; i++) begin
      key = chance(hot_percent) ? {3'(rnd()), 3'b0, 2'(rnd())} : 8'(rnd());
      pool_pos.push_back(fresh_pos(key));
      pool_last.push_back(frag_at(pool_pos[i], 16'h0, 24'h300000 + 24'(rnd() % 24'h200000),
                                  20'(rnd_range(-2000, 2000)), 20'(rnd_range(-2000, 2000)), new_seq(), 1'b0));
    end
  endtask

  task automatic send_random(int count, int gap_percent);
    int    pick;
    frag_t f;
    int    gap;
    logic [15:0] cov;
    for (int i = 0; i < count; i++) begin
      pick = rnd_range(0, pool_pos.size() - 1);
      if (chance(5))
        source.seq = source.seq + 24'(rnd_range(500, 1500));
      cov = chance(5) ? 16'hFFFF : chance(3) ? 16'h0000 : chance(60) ? 16'(rnd()) & ~frag_cov(pool_last[pick])
                                                                     : partial_cov();
      f = frag_at(pool_pos[pick], cov, frag_z0(pool_last[pick]), frag_dzdx(pool_last[pick]),
                  frag_dzdy(pool_last[pick]), new_seq(), 1'(chance(10)));
      if (chance(30))
        f[67:44] = frag_z0(f) + 24'(rnd_range(-300, 300));
      if (chance(20))
        f[87:68] = frag_dzdx(f) + 20'(rnd_range(-40, 40));
      pool_last[pick] = f;
      gap = 0;
      if (chance(gap_percent))
        gap = chance(85) ? rnd_range(1, 5) : rnd_range(20, 80);
      send(f, gap);
    end
  endtask

  // Triangle mesh, rasterized at the 4x sample positions, one draw per call
  function automatic bit edge_inside(longint ax, longint ay, longint bx, longint by, longint sx, longint sy);
    longint e;
    longint dx;
    longint dy;
    dx = bx - ax;
    dy = by - ay;
    e = dx * (sy - ay) - dy * (sx - ax);
    return e > 0 || (e == 0 && (dy > 0 || (dy == 0 && dx < 0)));
  endfunction

  function automatic int draw_triangle(longint x0, longint y0, real z0, longint x1, longint y1, real z1,
                                       longint x2, longint y2, real z2, int limit);
    longint area;
    longint swap_x;
    longint swap_y;
    real    swap_z;
    real    den;
    real    dzdx;
    real    dzdy;
    real    depth;
    int     made;
    int     qx_low;
    int     qx_high;
    int     qy_low;
    int     qy_high;
    longint sx;
    longint sy;
    logic [15:0] cov;
    logic [23:0] seq;
    logic [26:0] attr;
    logic        facing;
    int          sample_x [4];
    int          sample_y [4];
    sample_x = '{6, 14, 2, 10};
    sample_y = '{2, 6, 10, 14};
    area = (x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0);
    if (area == 0)
      return 0;
    if (area < 0) begin
      swap_x = x1; swap_y = y1; swap_z = z1;
      x1 = x2; y1 = y2; z1 = z2;
      x2 = swap_x; y2 = swap_y; z2 = swap_z;
    end
    den = real'((x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)) / 256.0;
    dzdx = ((z1 - z0) * real'(y2 - y0) / 16.0 - (z2 - z0) * real'(y1 - y0) / 16.0) / den;
    dzdy = (real'(x1 - x0) / 16.0 * (z2 - z0) - real'(x2 - x0) / 16.0 * (z1 - z0)) / den;
    qx_low = int'(((x0 < x1 ? (x0 < x2 ? x0 : x2) : (x1 < x2 ? x1 : x2))) / 32);
    qx_high = int'(((x0 > x1 ? (x0 > x2 ? x0 : x2) : (x1 > x2 ? x1 : x2))) / 32);
    qy_low = int'(((y0 < y1 ? (y0 < y2 ? y0 : y2) : (y1 < y2 ? y1 : y2))) / 32);
    qy_high = int'(((y0 > y1 ? (y0 > y2 ? y0 : y2) : (y1 > y2 ? y1 : y2))) / 32);
    seq = new_seq();
    attr = source.new_attr();
    facing = chance(6);
    made = 0;
    for (int qy = qy_low; qy <= qy_high; qy++) begin
      for (int qx = qx_low; qx <= qx_high; qx++) begin
        cov = 0;
        for (int p = 0; p < 4; p++) begin
          for (int s = 0; s < 4; s++) begin
            sx = longint'(qx * 32 + (p % 2) * 16 + sample_x[s]);
            sy = longint'(qy * 32 + (p / 2) * 16 + sample_y[s]);
            if (edge_inside(x0, y0, x1, y1, sx, sy) && edge_inside(x1, y1, x2, y2, sx, sy) &&
                edge_inside(x2, y2, x0, y0, sx, sy))
              cov[4 * p + s] = 1;
          end
        end
        if (cov != 0 && made < limit) begin
          depth = z0 + dzdx * (real'(qx * 2) - real'(x0) / 16.0) + dzdy * (real'(qy * 2) - real'(y0) / 16.0);
          if (depth < 0.0)
            depth = 0.0;
          if (depth > 16777215.0)
            depth = 16777215.0;
          send(make_frag(14'(qx), 14'(qy), cov, 24'($rtoi(depth + 0.5)), 20'($rtoi(dzdx)),
                         20'($rtoi(dzdy)), seq, facing, attr));
          made++;
        end
      end
    end
    return made;
  endfunction

  function automatic int draw_mesh(int draw, int limit);
    localparam int CELLS_X = 16;
    localparam int CELLS_Y = 2;
    longint vx [CELLS_X + 1][CELLS_Y + 1];
    longint vy [CELLS_X + 1][CELLS_Y + 1];
    real    vz [CELLS_X + 1][CELLS_Y + 1];
    real    slope_x;
    real    slope_y;
    real    lift;
    int     origin_x;
    int     origin_y;
    int     made;
    int     corner;
    int     ci;
    int     cj;
    longint tx [3];
    longint ty [3];
    real    tz [3];
    origin_x = (draw * 45) % 160;
    origin_y = (draw * 64 + (draw / 4) * 9) % 240;
    slope_x = real'(rnd_range(100, 400));
    slope_y = real'(rnd_range(-300, 300));
    for (int i = 0; i <= CELLS_X; i++) begin
      for (int j = 0; j <= CELLS_Y; j++) begin
        vx[i][j] = longint'((origin_x * 2 + i * 8) * 16 + 2 * rnd_range(-12, 12) + 1);
        vy[i][j] = longint'((origin_y * 2 + j * 8) * 16 + 2 * rnd_range(-12, 12) + 1);
        vz[i][j] = 3000000.0 + real'(draw) * 20000.0 + slope_x * real'(vx[i][j] - longint'(origin_x * 32)) / 16.0 +
                   slope_y * real'(vy[i][j] - longint'(origin_y * 32)) / 16.0 + real'(rnd_range(-12, 12));
      end
    end
    made = 0;
    for (int j = 0; j < CELLS_Y; j++) begin
      for (int i = 0; i < CELLS_X; i++) begin
        lift = chance(8) ? 4000.0 : 0.0;
        for (int half = 0; half < 2; half++) begin
          // Corners of the two triangles, the diagonal alternating by cell
          for (int k = 0; k < 3; k++) begin
            corner = (i + j) % 2 == 0 ? (half == 0 ? (k == 0 ? 0 : k == 1 ? 1 : 2) : (k == 0 ? 0 : k == 1 ? 2 : 3))
                                      : (half == 0 ? (k == 0 ? 0 : k == 1 ? 1 : 3) : (k == 0 ? 1 : k == 1 ? 2 : 3));
            ci = i + (corner == 1 || corner == 2 ? 1 : 0);
            cj = j + (corner >= 2 ? 1 : 0);
            tx[k] = vx[ci][cj];
            ty[k] = vy[ci][cj];
            tz[k] = vz[ci][cj] + (half == 0 ? lift : 0.0);
          end
          made += draw_triangle(tx[0], ty[0], tz[0], tx[1], ty[1], tz[1], tx[2], ty[2], tz[2], limit - made);
        end
      end
    end
    return made;
  endfunction

  function automatic int send_meshes(int count);
    int made;
    int draw;
    made = 0;
    draw = 0;
    while (made < count) begin
      made += draw_mesh(draw, count - made);
      draw++;
    end
    return draw;
  endfunction

  // ===========================================================================
  // workload
  // ===========================================================================

  task automatic test_workload();
    int   draws;
    int   start;
    bit   reading;
    logic [7:0] data;
    start_block();
    enter_exact();
    draws = send_meshes(3000);
    $display("workload: %0d fragments in %0d draws", stim_queue.size(), draws);
    reading = 1;
    fork
      while (reading) begin
        wait_ring_cycles(100);
        ring_read(ADDR_QUADS_LO, data);
        ring_read(ADDR_QUADS_HI, data);
        ring_read(ADDR_STATUS, data);
      end
    join_none
    start = total_accepted;
    while (total_accepted < start + 100)
      @(posedge clk);
    rate_on = 1;
    while (stim_queue.size() > 1)
      @(posedge clk);
    rate_on = 0;
    wait_sent();
    reading = 0;
    flush_all();
    $display("workload: %0d of %0d cycles accepted a fragment, %0d merged pairs of %0d quads",
             rate_accepts, rate_cycles, total_merged, total_quads);
    $display("FIGURE input_rate_pct %0.2f", 100.0 * real'(rate_accepts) / real'(rate_cycles));
    $display("FIGURE owner_latency_cycles %0d", owner_latency_max);
  endtask

  // ===========================================================================
  // backpressure
  // ===========================================================================

  // Every bank holds a backlog in the merge partition when dispatch resumes,
  // so after the quads already past M1 any four in a row come from four banks.
  task automatic round_robin_burst();
    int first;
    int last;
    bit seen [4];
    disp_mode = DISP_HOLD;
    for (int i = 0; i < 48; i++)
      send(frag_simple(fresh_pos({6'(rnd()), 2'(i % 4)}), 16'hFFFF));
    wait_sent();
    wait_cycles(100);
    order_banks.delete();
    order_log = 1;
    disp_mode = DISP_ALWAYS;
    wait_events();
    order_log = 0;
    if (order_banks.size() != 48)
      fail($sformatf("round robin: %0d quads after dispatch resumed, expected 48", order_banks.size()));

    first = 8;
    last = 40;
    for (int i = first; i + 3 < last && i + 3 < order_banks.size(); i++) begin
      seen = '{default: 0};
      for (int k = 0; k < 4; k++)
        seen[order_banks[i + k]] = 1;
      if (!(seen[0] && seen[1] && seen[2] && seen[3])) begin
        fail($sformatf("round robin: quads %0d to %0d after dispatch resumed come from banks %0d %0d %0d %0d",
                       i, i + 3, order_banks[i], order_banks[i + 1], order_banks[i + 2], order_banks[i + 3]));
        break;
      end
    end
  endtask

  task automatic test_backpressure();
    logic [7:0] keys [$];
    frag_t      residents [$];
    start_block();
    enter_exact();
    exp_delay_min = 2;
    exp_delay_max = 12;

    // One bank against a stopped dispatch from its first credits on. A
    // credit too many after reset overruns its candidate FIFO.
    disp_mode = DISP_HOLD;
    for (int i = 0; i < 40; i++)
      send(frag_simple(fresh_pos({6'(rnd()), 2'd2}), 16'hFFFF));
    wait_cycles(400);
    disp_mode = DISP_ALWAYS;
    wait_sent();
    wait_events();

    // Round robin with every candidate FIFO full
    round_robin_burst();

    // Hits with dispatch stopped
    for (int hold = 60; hold <= 180; hold += 60) begin
      residents.delete();
      for (int i = 0; i < 48; i++) begin
        residents.push_back(frag_at(fresh_any(), partial_cov(), 24'h600000, 20'd30, 20'd10, new_seq(), 1'b0));
        send(residents[i]);
      end
      wait_sent();
      wait_cycles(20);
      foreach (residents[i]) begin
        send(partner_of(residents[i]));
        if (chance(40))
          send(frag_simple(fresh_any(), chance(50) ? 16'hFFFF : partial_cov()));
      end
      wait_cycles(12);
      disp_mode = DISP_HOLD;
      wait_cycles(hold);
      disp_mode = DISP_ALWAYS;
      wait_sent();
      wait_events();
    end

    // Same-bank bursts into full sets
    for (int bank = 0; bank < 4; bank++) begin
      bank_keys(keys, bank, 4);
      for (int i = 0; i < 16; i++)
        send(frag_simple(fresh_pos(keys[i % 4]), partial_cov()));
      wait_sent();
      wait_cycles(10);
      send_pairs(40, keys, 10);
      wait_sent();
      wait_events();
    end

    // Every other fragment to one bank
    all_keys(keys);
    for (int i = 0; i < 120; i++) begin
      if (i % 2 == 0)
        send(frag_simple(fresh_pos({6'(rnd() % 6), 2'd1}), partial_cov()));
      else
        send(frag_simple(fresh_pos(keys[rnd() % 256]), partial_cov()));
    end
    wait_sent();
    wait_events();

    // Candidate queues full, dispatch trickling
    disp_mode = DISP_RANDOM;
    disp_percent = 12;
    bank_keys(keys, 2, 8);
    send_pairs(150, keys, 15);
    wait_sent();
    disp_mode = DISP_ALWAYS;
    wait_events();

    // Owner reads stopped while quads back up
    exp_hold = 1;
    all_keys(keys);
    send_pairs(160, keys, 30);
    wait_cycles(300);
    exp_hold = 0;
    wait_sent();
    wait_events();
  endtask

  // ===========================================================================
  // hazards
  // ===========================================================================

  // Brings a set to the given number of residents
  task automatic fill_set(logic [7:0] key, int residents);
    int b;
    int s;
    b = key[1:0];
    s = key[7:2];
    while (model_residents(b, s) < residents) begin
      send(frag_random(fresh_pos(key)));
      wait_sent();
    end
    wait_events();
  endtask

  task automatic bank_cases(int bank);
    logic [7:0] key;
    frag_t      a;
    frag_t      b;
    frag_t      c;
    for (int fill = 0; fill <= 4; fill++) begin
      key = {6'(fill * 12 + bank * 3), 2'(bank)};
      fill_set(key, fill);
      wait_cycles(10);

      // P,P and P,bubble,P and P,bubble,bubble,P
      for (int gap = 0; gap <= 2; gap++) begin
        a = frag_simple(fresh_pos(key), 16'h0033);
        send(a);
        send(frag_partner(a, gap == 1 ? 16'h00CC : 16'h0C00), gap);
        wait_sent();
        wait_cycles(12);
      end

      // a,b,a in one set
      a = frag_simple(fresh_pos(key), 16'h000F);
      b = frag_simple(fresh_pos(key), 16'h0F00);
      send(a);
      send(b);
      send(frag_partner(a, 16'h00F0));
      send(frag_partner(b, 16'hF000), 3);
      wait_sent();
      wait_cycles(12);

      // P resident, P hit, bubble, P
      a = frag_simple(fresh_pos(key), 16'h0005);
      send(a);
      wait_sent();
      wait_cycles(20);
      send(frag_partner(a, 16'h000A));
      c = frag_partner(a, 16'h0050);
      send(c, 1);
      wait_sent();
      wait_cycles(20);
      send(frag_partner(c, 16'h00A0));

      // P,P,P and a failing pair back to back
      a = frag_simple(fresh_pos(key), 16'h1000);
      send(a);
      send(frag_partner(a, 16'h2000));
      send(frag_partner(a, 16'h1000));
      b = frag_simple(fresh_pos(key), 16'h0001);
      send(b);
      send(frag_partner(b, 16'h0001));
      wait_sent();
      wait_events();
    end
  endtask

  // Full-set miss whose victim was inserted one or two lookups earlier
  task automatic victim_case(int bank, int distance);
    logic [7:0] key;
    int         s;
    int         way;
    frag_t      a;
    frag_t      b;
    int         id;
    s = (bank * 16 + distance * 5 + 2) % 64;
    key = {6'(s), 2'(bank)};
    fill_set(key, 4);
    way = model_ptr[bank][s];
    send(partner_of(frag_store[model_id[bank][s][way]]));
    wait_sent();
    wait_events();
    wait_cycles(10);
    a = frag_random(fresh_pos(key));
    send(a);
    for (int i = 1; i < distance; i++)
      send(frag_simple(fresh_pos({6'(rnd()), 2'(bank + 1)}), 16'h0F00));
    b = frag_random(fresh_pos(key));
    send(b);
    wait_sent();
    id = frag_by_key[frag_key(a)];
    if (bank_events[bank].size() == 0 || bank_events[bank][bank_events[bank].size() - 1].kind != EVENT_SINGLE ||
        int'(bank_events[bank][bank_events[bank].size() - 1].old_id) != id)
      fail("testbench: victim case did not aim at the fresh way");
    wait_events();
  endtask

  task automatic test_hazards();
    logic [7:0] key;
    frag_t      a;
    frag_t      residents [$];
    start_block();
    enter_exact();

    for (int bank = 0; bank < 4; bank++)
      bank_cases(bank);

    for (int bank = 0; bank < 4; bank++) begin
      victim_case(bank, 1);
      victim_case(bank, 2);
    end

    // Full coverage with and without a resident
    for (int i = 0; i < 8; i++) begin
      send(frag_simple(fresh_any(), 16'hFFFF));
      a = frag_simple(fresh_any(), i % 2 ? 16'h0000 : partial_cov());
      send(a);
      send(frag_partner(a, 16'hFFFF), i % 3);
    end
    wait_sent();
    wait_events();

    // Lookup held in B2 while an insert to its position leaves the pipeline
    for (int count = 6; count <= 30; count += 2) begin
      key = {6'(count), 2'(count / 2)};
      disp_mode = DISP_HOLD;
      for (int i = 0; i < count; i++)
        send(frag_simple(fresh_pos({6'(rnd()), key[1:0]}), 16'hFFFF));
      a = frag_simple(fresh_pos(key), 16'h0303);
      send(a);
      send(frag_partner(a, 16'h0C0C), count % 3);
      wait_cycles(count + 40);
      disp_mode = DISP_ALWAYS;
      wait_sent();
      wait_events();
    end

    // Age evictions racing hits on the same ways
    leave_exact();
    ring_write(ADDR_AGE, 8'h01);
    wait_settled();
    for (int i = 0; i < 64; i++) begin
      residents.push_back(frag_simple(fresh_pos({6'(i), 2'(i)}), 16'h0011));
      send(residents[i]);
    end
    for (int round = 0; round < 3; round++) begin
      foreach (residents[i]) begin
        residents[i] = partner_of(residents[i], 90);
        send(residents[i], rnd_range(1, 6));
      end
      wait_sent();
    end
    wait_cycles(100);
  endtask

  // ===========================================================================
  // merge_rules
  // ===========================================================================

  function automatic void rule_pair(frag_t o, frag_t n, bit want, string name);
    logic [5:0] fails;
    fails = rule_failures(o, n, cfg_now);
    if ((fails == 0) != want)
      fail($sformatf("testbench: case %s does not give the intended outcome (failures %06b)", name, fails));
    send(o, rnd_range(0, 3));
    send(n, rnd_range(0, 3));
  endfunction

  // Pair on the plane (z0, dzdx, dzdy), the newer one changed as given
  function automatic frag_t plane_frag(logic [27:0] pos, logic [15:0] cov, logic [23:0] z0, logic [19:0] dzdx,
                                       logic [19:0] dzdy, logic [23:0] seq);
    return frag_at(pos, cov, z0, dzdx, dzdy, seq, 1'b0);
  endfunction

  function automatic void rules_cases();
    logic [15:0] depth;
    logic [11:0] slope;
    logic [27:0] pos;
    logic [23:0] seq;
    frag_t       o;
    frag_t       n;
    depth = cfg_now.depth_tol;
    slope = cfg_now.slope_tol;

    // Coverage
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'h800000, 20'd40, -20'd30, seq),
              plane_frag(pos, 16'h00F0, 24'h800000, 20'd40, -20'd30, seq + 1), 1, "base");
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'h800000, 20'd40, -20'd30, seq),
              plane_frag(pos, 16'h001F, 24'h800000, 20'd40, -20'd30, seq + 1), 0, "overlap");
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h0003, 24'h800000, 20'd40, -20'd30, seq),
              plane_frag(pos, 16'h000C, 24'h800000, 20'd40, -20'd30, seq + 1), 1, "one pixel");
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++)
        if (p != q) begin
          pos = fresh_any(); seq = new_seq();
          rule_pair(plane_frag(pos, 16'h000F << (4 * p), 24'h800000, 20'd40, -20'd30, seq),
                    plane_frag(pos, 16'h000F << (4 * q), 24'h800000, 20'd40, -20'd30, seq + 1),
                    pixels_touch(p, q), "pixel pair");
        end
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h0000, 24'h800000, 20'd0, 20'd0, seq),
              plane_frag(pos, 16'h00F0, 24'h800000, 20'd0, 20'd0, seq + 1), 0, "older empty");
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'h800000, 20'd0, 20'd0, seq),
              plane_frag(pos, 16'h0000, 24'h800000, 20'd0, 20'd0, seq + 1), 0, "newer empty");
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h0000, 24'h800000, 20'd0, 20'd0, seq),
              plane_frag(pos, 16'hFFFF, 24'h800000, 20'd0, 20'd0, seq + 1), 0, "empty and full");
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h0013, 24'h800000, 20'd0, 20'd0, seq),
              plane_frag(pos, 16'h0F2C, 24'h800000, 20'd0, 20'd0, seq + 1), 1, "shared pixels");
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h8421, 24'h800000, 20'd0, 20'd0, seq),
              plane_frag(pos, 16'h7BDE, 24'h800000, 20'd0, 20'd0, seq + 1), 1, "every pixel shared");

    // Depth
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'h400000, 20'd0, 20'd0, seq),
              plane_frag(pos, 16'h00F0, 24'h800000, 20'd0, 20'd0, seq + 1), 0, "parallel planes");
    for (int step = 0; step < 4; step++) begin
      pos = fresh_any(); seq = new_seq();
      o = plane_frag(pos, 16'h0F00, 24'h600000, 20'd25, 20'd5, seq);
      n = plane_frag(pos, 16'hF000, 24'h600000, 20'd25, 20'd5, seq + 1);
      case (step)
        0: n[67:44] = frag_z0(o) + 24'(depth);
        1: n[67:44] = frag_z0(o) + 24'(depth) + 1;
        2: n[67:44] = frag_z0(o) - 24'(depth);
        default: n[67:44] = frag_z0(o) - 24'(depth) - 1;
      endcase
      rule_pair(o, n, step % 2 == 0, "depth tolerance");
    end
    for (int step = 0; step < 2; step++) begin
      pos = fresh_any(); seq = new_seq();
      o = plane_frag(pos, 16'h000F, 24'h600000, 20'd10, 20'd5, seq);
      n = plane_frag(pos, 16'h0F00, 24'h600000, 20'd10 + 20'(slope), 20'd5 - 20'(slope), seq + 1);
      n[67:44] = frag_z0(o) + 24'(depth) + 24'(step);
      rule_pair(o, n, step == 0, "depth with slopes");
    end
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'hFFFFFF, 20'd16, 20'd0, seq),
              plane_frag(pos, 16'h00F0, 24'h000000, 20'd16, 20'd0, seq + 1), 0, "centre above 2^24");
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'h000000, -20'd16, 20'd0, seq),
              plane_frag(pos, 16'h00F0, 24'hFFFFF0, -20'd16, 20'd0, seq + 1), 0, "centre below 0");
    for (int step = 0; step < 2; step++) begin
      pos = fresh_any(); seq = new_seq();
      rule_pair(plane_frag(pos, 16'h000F, 24'h000000, 20'h80000, 20'h80000, seq),
                plane_frag(pos, 16'h00F0, 24'(depth) + 24'(step), 20'h80000, 20'h80000, seq + 1),
                step == 0, "negative centre");
      pos = fresh_any(); seq = new_seq();
      rule_pair(plane_frag(pos, 16'h000F, 24'hFFFFFF, 20'h7FFFF, 20'h7FFFF, seq),
                plane_frag(pos, 16'h00F0, 24'hFFFFFF - 24'(depth) - 24'(step), 20'h7FFFF, 20'h7FFFF, seq + 1),
                step == 0, "large centre");
    end

    // Slopes, the newer z0 keeping the centre depths equal
    for (int axis = 0; axis < 2; axis++) begin
      for (int step = 0; step < 4; step++) begin
        logic signed [20:0] change;
        change = step == 0 ? 21'(slope) : step == 1 ? 21'(slope) + 1 : step == 2 ? -21'(slope) : -21'(slope) - 1;
        pos = fresh_any(); seq = new_seq();
        o = plane_frag(pos, 16'h00F0, 24'h800000, 20'd100, -20'd100, seq);
        n = plane_frag(pos, 16'hF000, 24'h800000 - 24'(change), 20'd100 + (axis == 0 ? 20'(change) : 20'd0),
                       -20'd100 + (axis == 1 ? 20'(change) : 20'd0), seq + 1);
        rule_pair(o, n, step % 2 == 0, "slope tolerance");
      end
    end
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'h400000, 20'h7FFFF, 20'd0, seq),
              plane_frag(pos, 16'h00F0, 24'h4FFFFF, 20'h80000, 20'd0, seq + 1), 0, "slope extremes");
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'h400000, 20'd0, 20'h80000, seq),
              plane_frag(pos, 16'h00F0, 24'h400000 - 24'(slope), 20'd0, 20'h80000 + 20'(slope), seq + 1), 1,
              "slope at the negative end");

    // Sequence distance
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'h800000, 20'd0, 20'd0, seq),
              plane_frag(pos, 16'h00F0, 24'h800000, 20'd0, 20'd0, seq + 1023), 1, "distance 1023");
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'h800000, 20'd0, 20'd0, seq),
              plane_frag(pos, 16'h00F0, 24'h800000, 20'd0, 20'd0, seq + 1024), 0, "distance 1024");
    pos = fresh_any();
    rule_pair(plane_frag(pos, 16'h000F, 24'h800000, 20'd0, 20'd0, 24'hFFFFFF),
              plane_frag(pos, 16'h00F0, 24'h800000, 20'd0, 20'd0, 24'h000000), 1, "distance 1 at the wrap");
    pos = fresh_any();
    rule_pair(plane_frag(pos, 16'h000F, 24'h800000, 20'd0, 20'd0, 24'hFFFE01),
              plane_frag(pos, 16'h00F0, 24'h800000, 20'd0, 20'd0, 24'h000200), 1, "distance 1023 at the wrap");
    pos = fresh_any();
    rule_pair(plane_frag(pos, 16'h000F, 24'h800000, 20'd0, 20'd0, 24'hFFFE00),
              plane_frag(pos, 16'h00F0, 24'h800000, 20'd0, 20'd0, 24'h000200), 0, "distance 1024 at the wrap");
    pos = fresh_any(); seq = new_seq();
    rule_pair(plane_frag(pos, 16'h000F, 24'h800000, 20'd0, 20'd0, seq),
              plane_frag(pos, 16'h00F0, 24'h800000, 20'd0, 20'd0, seq + 2048), 0, "distance 2048");

    // Facing
    for (int f = 0; f < 2; f++) begin
      pos = fresh_any(); seq = new_seq();
      o = plane_frag(pos, 16'h0033, 24'h700000, 20'd3, 20'd3, seq);
      n = plane_frag(pos, 16'h00CC, 24'h700000, 20'd3, 20'd3, seq + 1);
      o[132] = 1'(f);
      n[132] = 1'(1 - f);
      rule_pair(o, n, 1, "opposite facing");
    end
  endfunction

  task automatic test_merge_rules();
    logic [27:0] pos;
    logic [23:0] seq;
    logic [15:0] depth [5];
    logic [11:0] slope [5];
    depth = '{16'h0040, 16'h1234, 16'hFFFF, 16'h0000, 16'h0040};
    slope = '{12'h010, 12'hABC, 12'hFFF, 12'h000, 12'h010};
    start_block();
    enter_exact();
    for (int phase = 0; phase < 5; phase++) begin
      if (phase > 0) begin
        write_depth_tol(depth[phase]);
        write_slope_tol(slope[phase]);
        wait_settled();
      end
      rules_cases();
      wait_sent();
      wait_events();
    end

    // Merging off
    ring_write(ADDR_CTRL, 8'h00);
    wait_settled();
    for (int i = 0; i < 6; i++) begin
      pos = fresh_any(); seq = new_seq();
      rule_pair(plane_frag(pos, 16'h000F, 24'h800000, 20'd0, 20'd0, seq),
                plane_frag(pos, 16'h00F0, 24'h800000, 20'd0, 20'd0, seq + 1), 0, "merging off");
    end
    wait_sent();
    wait_events();
    ring_write(ADDR_CTRL, 8'h01);
  endtask

  // ===========================================================================
  // tags
  // ===========================================================================

  task automatic test_tags();
    int         waited;
    int         quads;
    logic [6:0] tag;
    logic [7:0] data;
    start_block();

    // Every tag outstanding
    auto_export = 0;
    for (int i = 0; i < 140; i++)
      send(frag_simple(fresh_any(), 16'hFFFF));
    waited = 0;
    while (total_quads < 128 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(150);
    if (total_quads != 128)
      fail($sformatf("%0d quads dispatched with reads held, expected 128", total_quads));

    // One read frees exactly one tag
    tag = 7'(rnd());
    if (!tag_busy[tag])
      fail("testbench: tag not outstanding");
    quads = total_quads;
    read_queue.push_back('{due: 32'(0), tag: tag});
    waited = 0;
    while (total_quads == quads && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (total_quads != quads + 1 || last_quad_tag != tag)
      fail($sformatf("after the read of tag %0d: %0d more quads, last tag %0d", tag, total_quads - quads,
                     last_quad_tag));
    wait_cycles(30);
    if (total_quads != quads + 1)
      fail("more than one quad dispatched for one released tag");

    // Release the rest
    auto_export = 1;
    for (int t = 0; t < 128; t++)
      if (tag_busy[t])
        read_queue.push_back('{due: 32'(core_cycle + rnd_range(1, 40)), tag: 7'(t)});
    wait_sent();
    wait_outstanding(2000);
    wait_reads();

    // Reads of tags that are not allocated
    wait_cycles(30);
    for (int i = 0; i < 8; i++)
      read_queue.push_back('{due: 32'(0), tag: 7'(rnd())});
    wait_reads();

    // Candidates past M1 held by an empty free list, with every credit home
    // and the skid buffer empty. Only the merge partition's own flag is low.
    auto_export = 0;
    quads = total_quads;
    for (int i = 0; i < 128; i++)
      send(frag_simple(fresh_any(), 16'hFFFF));
    waited = 0;
    while (total_quads < quads + 128 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    for (int bank = 0; bank < 3; bank++)
      send(frag_simple(fresh_pos({6'(rnd()), 2'(bank)}), 16'hFFFF));
    wait_sent();
    wait_cycles(STATUS_WINDOW);
    if (total_quads != quads + 128)
      fail($sformatf("%0d quads dispatched with reads held, expected 128", total_quads - quads));
    ring_read(ADDR_STATUS, data);
    if (data[1])
      fail("STATUS shows all empty with candidates held in the merge partition");
    auto_export = 1;
    for (int t = 0; t < 128; t++)
      if (tag_busy[t])
        read_queue.push_back('{due: 32'(core_cycle + rnd_range(1, 40)), tag: 7'(t)});
    wait_outstanding(2000);
    wait_reads();
    wait_cycles(200);
    ring_read(ADDR_STATUS, data);
    if (!data[1])
      fail("STATUS does not show all empty after every quad has left");

    // Tags reused many times
    exp_delay_min = 1;
    exp_delay_max = 60;
    for (int i = 0; i < 400; i++)
      send(frag_simple(fresh_any(), 16'hFFFF), chance(10) ? 1 : 0);
    wait_sent();
    wait_outstanding(2000);
    wait_reads();

    // A read in the first cycle after a core reset
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 60; i++)
        send(frag_simple(fresh_any(), 16'hFFFF));
      wait_cycles(40);
      junk_in_reset = 1;
      rst_request = 0;
      wait_cycles(round == 0 ? 8 : 14);
      read_queue.push_back('{due: 32'(0), tag: 7'(rnd())});
      rst_request = 1;
      @(posedge clk);
      junk_in_reset = 0;
      waited = 0;
      while (!exp_req_ready && waited < 40) begin
        @(posedge clk);
        waited++;
      end
      if (!exp_req_ready)
        fail("exp_req_ready did not rise after the core reset");
      $display("tags: exp_req_ready rose %0d cycles after the reset", waited + 1);
      wait_reads();
      wait_ready();
    end
  endtask

  // ===========================================================================
  // reset_core
  // ===========================================================================

  task automatic core_reset_with_traffic(int cycles);
    logic [7:0] keys [$];
    junk_in_reset = 1;
    @(posedge clk);
    rst_request = 0;
    repeat (cycles) @(posedge clk);
    all_keys(keys);
    send_pairs(40, keys, 20);
    read_queue.push_back('{due: 32'(0), tag: 7'(rnd())});
    rst_request = 1;
    @(posedge clk);
    junk_in_reset = 0;
    wait_ready();
  endtask

  task automatic test_reset_core();
    logic [7:0] keys [$];
    start_block();
    all_keys(keys);
    disp_mode = DISP_RANDOM;
    disp_percent = 80;
    exp_delay_min = 2;
    exp_delay_max = 14;

    // Mid-traffic, accesses on every port around the reset
    for (int round = 0; round < 3; round++) begin
      send_pairs(150, keys, 20, 2);
      wait_cycles(rnd_range(60, 200));
      core_reset_with_traffic(rnd_range(10, 20));
      wait_sent();
    end
    disp_mode = DISP_ALWAYS;
    wait_cycles(100);
    probe(24'h0030, 1);
    probe(24'h0050, 0);

    // Configuration after an odd number of writes
    ring_write(ADDR_DEPTH_LO, 8'h80);
    wait_settled();
    send_pairs(60, keys, 20);
    wait_cycles(30);
    core_reset_with_traffic(12);
    wait_sent();
    probe(24'h0060, 1);
    probe(24'h0081, 0);

    // After an even number of writes
    ring_write(ADDR_DEPTH_LO, 8'h20);
    ring_write(ADDR_DEPTH_LO, 8'h90);
    wait_settled();
    core_reset_with_traffic(12);
    wait_sent();
    probe(24'h0070, 1);
    probe(24'h0091, 0);

    // A write while the core is in reset
    send_pairs(40, keys, 20);
    wait_cycles(20);
    junk_in_reset = 1;
    @(posedge clk);
    rst_request = 0;
    ring_write(ADDR_DEPTH_LO, 8'h30);
    wait_cycles(4);
    rst_request = 1;
    @(posedge clk);
    junk_in_reset = 0;
    wait_ready();
    probe(24'h0030, 1);
    probe(24'h0038, 0);
    ring_write(ADDR_DEPTH_LO, 8'h40);
  endtask

  // ===========================================================================
  // reset_ring
  // ===========================================================================

  bit background_on = 0;

  task automatic status_reader();
    logic [7:0] data;
    while (background_on) begin
      ring_read(ADDR_QUADS_LO, data);
      ring_read(ADDR_QUADS_HI, data);
      ring_read(ADDR_MERGED_LO, data);
      ring_read(ADDR_MERGED_HI, data);
      ring_read(ADDR_STATUS, data);
      wait_ring_cycles(rnd_range(0, 10));
    end
  endtask

  task automatic check_defaults();
    logic [7:0] data;
    for (int a = 0; a < 8; a++) begin
      ring_read(8'(a), data);
      if (data != REG_DEFAULT[a])
        fail($sformatf("register %02h reads %02h after ring reset, default %02h", a, data, REG_DEFAULT[a]));
    end
  endtask

  task automatic test_reset_ring();
    logic [7:0] data;
    int         accepted_before;
    int         id;
    start_block();
    make_pool(120, 30);
    disp_mode = DISP_RANDOM;
    disp_percent = 85;
    background_on = 1;
    fork
      status_reader();
    join_none

    // Programmed word with another fold, then a ring reset in mid-traffic
    send_random(600, 20);
    ring_write(ADDR_DEPTH_LO, 8'h00);
    ring_write(ADDR_DEPTH_HI, 8'h01);
    ring_write(ADDR_HASH, 8'h01);
    wait_cycles(100);
    wait_ready();
    wait_sent();
    send_random(200, 0);
    wait_cycles(20);
    for (int i = 0; i < 6; i++)
      void'(ring_send(8'h40, ADDR_STATUS, 8'h00));
    accepted_before = total_accepted;
    ring_reset(10);
    if (stim_queue.size() > 0 && total_accepted == accepted_before)
      fail("no fragment accepted during the ring reset");
    check_defaults();
    wait_sent();

    // Status after the reset
    wait_ring_cycles(200);
    ring_read(ADDR_STATUS, data);
    if (!data[0])
      fail($sformatf("STATUS %02h after the ring reset shows no loaded word", data));
    ring_read(ADDR_ID, data);

    // Ring reset with a write in flight, counters changing
    send_random(600, 10);
    wait_cycles(100);
    id = ring_send(8'h00, ADDR_SLOPE_LO, 8'h33);
    while (ring_last_received != id)
      @(posedge ring_clk);
    wait_ring_cycles(1);
    ring_reset(6);
    check_defaults();
    wait_sent();
    background_on = 0;
    ring_wait_idle();
    disp_mode = DISP_ALWAYS;
    probe(24'h0040, 1);
    probe(24'h0041, 0);
  endtask

  // ===========================================================================
  // reset_min
  // ===========================================================================

  task automatic test_reset_min();
    logic [7:0] keys [$];
    logic [7:0] data;
    int         received;
    start_block(1);
    make_pool(100, 20);
    all_keys(keys);
    exp_delay_min = 1;
    exp_delay_max = 10;

    // Core reset alone
    send_random(300, 10);
    wait_cycles(rnd_range(80, 160));
    core_reset(8);
    wait_ready();
    probe(24'h0040, 1);

    // Ring reset alone, from a programmed word
    ring_write(ADDR_DEPTH_LO, 8'h90);
    send_random(300, 10);
    wait_cycles(rnd_range(60, 160));
    ring_reset(4);
    wait_sent();
    ring_read(ADDR_DEPTH_LO, data);
    probe(24'h0041, 0);

    // Both, together and overlapping in either order
    for (int order = 0; order < 3; order++) begin
      ring_write(ADDR_DEPTH_LO, 8'h90);
      send_random(200, 10);
      wait_cycles(rnd_range(40, 120));
      fork
        begin
          if (order == 1)
            wait_cycles(5);
          core_reset(8);
        end
        begin
          if (order == 2)
            wait_ring_cycles(2);
          ring_reset(4);
        end
      join
      wait_ready();
      probe(24'h0041, 0);
    end

    // Ring reset in each ring cycle of a configuration transfer
    for (int offset = 0; offset < 12; offset++) begin
      received = ring_packets_in;
      void'(ring_send(8'h00, ADDR_DEPTH_LO, 8'h90));
      while (ring_packets_in == received)
        @(posedge ring_clk);
      send_pairs(10, keys, 20);
      wait_ring_cycles(offset);
      ring_reset(4);
      wait_sent();
      probe(24'h0040, 1, 12);
      probe(24'h0041, 0, 12);
    end

    // Test mode bypasses the reset synchronizers, and the block still works
    for (int mode = 1; mode >= 0; mode--) begin
      rst_request = 0;
      ring_rst_request = 0;
      wait_cycles(10);
      test_mode = 1'(mode);
      wait_cycles(10);
      ring_rst_request = 1;
      wait_cycles(2);
      rst_request = 1;
      wait_ready();
      ring_read(ADDR_ID, data);
      if (data != BLOCK_ID)
        fail($sformatf("ID reads %02h with test_mode %0d", data, mode));
      send_random(100, 10);
      wait_sent();
      probe(24'h0040, 1);
    end
  endtask

  // ===========================================================================
  // config
  // ===========================================================================

  // One position fed every other cycle while the fold changes
  task automatic fold_change(logic [1:0] fold);
    frag_t last;
    logic [7:0] keys [$];
    all_keys(keys);
    last = frag_simple(fresh_any(), 16'h0001);
    send(last);
    for (int i = 0; i < 40; i++) begin
      last = frag_partner(last, 16'h0001 << ((i + 1) % 16));
      send(last, 1);
    end
    void'(ring_send(8'h00, ADDR_HASH, 8'(fold)));
    for (int i = 0; i < 120; i++) begin
      last = frag_partner(last, 16'h0001 << (i % 16));
      send(last, i % 2);
      if (i % 3 == 0)
        send(frag_simple(fresh_any(), partial_cov()));
    end
    wait_sent();
    ring_wait_idle();
    wait_settled();
    send_pairs(60, keys, 15);
    wait_sent();
  endtask

  // Age limit. The residents are stamped while the limit is 0, so the epoch
  // timer is stopped, and it resumes when a limit is loaded. The first epoch
  // advance therefore comes within one epoch after the load.
  bit feed_on = 0;

  function automatic int still_in(frag_t list [$]);
    int count;
    count = 0;
    foreach (list[i])
      count += int'(frag_by_key.exists(frag_key(list[i])));
    return count;
  endfunction

  function automatic void check_departures(frag_t list [$], int ids [$], longint early, longint late, string what);
    longint left;
    foreach (list[i]) begin
      if (frag_by_key.exists(frag_key(list[i]))) begin
        fail($sformatf("%s: resident %0d still in at cycle %0d, due by %0d", what, i, core_cycle, late));
      end else begin
        left = frag_left_at[ids[i]];
        if (left <= early || left > late)
          fail($sformatf("%s: resident %0d left at cycle %0d, due after %0d and by %0d", what, i, left, early,
                         late));
      end
    end
  endfunction

  task automatic send_residents(frag_t list [$], ref int ids [$]);
    foreach (list[i])
      send(list[i]);
    wait_sent();
    ids.delete();
    foreach (list[i])
      ids.push_back(frag_by_key[frag_key(list[i])]);
  endtask

  // Full-coverage singles to one bank in every cycle, never inserted
  task automatic feed_bank(int bank);
    while (feed_on) begin
      if (stim_queue.size() < 8)
        send(frag_simple(fresh_pos({6'(rnd()), 2'(bank)}), 16'hFFFF));
      @(posedge clk);
    end
  endtask

  // Two lone residents and a full set in every bank. They expire at the
  // limit-th epoch advance after the load, and an idle sweep of 64 sets and
  // 6 evictions takes them out.
  task automatic age_window(int limit);
    frag_t  residents [$];
    int     ids [$];
    longint written;
    longint early;
    longint late;
    longint first;
    longint last;
    for (int bank = 0; bank < 4; bank++) begin
      residents.push_back(frag_simple(fresh_pos({6'(bank * 9 + 3), 2'(bank)}), 16'h0006));
      residents.push_back(frag_simple(fresh_pos({6'(bank * 9 + 38), 2'(bank)}), 16'h0060));
      for (int way = 0; way < 4; way++)
        residents.push_back(frag_simple(fresh_pos({6'(bank * 9 + 20), 2'(bank)}), 16'h0600));
    end
    send_residents(residents, ids);
    wait_cycles(2 * EPOCH_CYCLES);
    if (still_in(residents) != residents.size())
      fail($sformatf("%0d residents evicted with the age limit at 0", residents.size() - still_in(residents)));

    written = core_cycle;
    ring_write(ADDR_AGE, 8'(limit));
    wait_settled();
    early = written + longint'(limit - 1) * EPOCH_CYCLES;
    late = core_cycle + longint'(limit) * EPOCH_CYCLES + EVICT_IDLE_CYCLES * (64 + 6 + 1) + EVICT_LATENCY;
    while (still_in(residents) > 0 && core_cycle <= late)
      @(posedge clk);
    check_departures(residents, ids, early, late, $sformatf("age limit %0d", limit));
    first = late;
    last = early;
    foreach (ids[i]) begin
      if (frag_left_at[ids[i]] < first)
        first = frag_left_at[ids[i]];
      if (frag_left_at[ids[i]] > last)
        last = frag_left_at[ids[i]];
    end
    $display("config: age limit %0d, departures from cycle %0d to %0d, bounds %0d to %0d", limit, first, last,
             early + 1, late);
    ring_write(ADDR_AGE, 8'h00);
    wait_settled();
  endtask

  // Four expired residents of one set while their bank takes a lookup in
  // every cycle. The forced slot must still take them, one eviction
  // operation at a time.
  task automatic forced_evictions(int bank);
    frag_t  residents [$];
    int     ids [$];
    longint times [$];
    longint written;
    longint late;
    for (int way = 0; way < 4; way++)
      residents.push_back(frag_simple(fresh_pos({6'(bank * 16 + 7), 2'(bank)}), 16'h0900));
    send_residents(residents, ids);

    feed_on = 1;
    fork
      feed_bank(bank);
    join_none
    wait_cycles(32);
    rate_cycles = 0;
    rate_accepts = 0;
    rate_on = 1;
    written = core_cycle;
    ring_write(ADDR_AGE, 8'h01);
    wait_settled();
    late = core_cycle + EPOCH_CYCLES + EVICT_BUSY_CYCLES * (64 + 4 + 1) + EVICT_LATENCY;
    while (still_in(residents) > 0 && core_cycle <= late)
      @(posedge clk);
    rate_on = 0;
    feed_on = 0;
    if (rate_accepts * 100 < rate_cycles * 90)
      fail($sformatf("testbench: bank %0d took %0d fragments in %0d cycles, input not sustained", bank,
                     rate_accepts, rate_cycles));
    check_departures(residents, ids, written, late, $sformatf("bank %0d under input", bank));

    // Evictions of one set follow each other
    foreach (ids[i])
      if (!frag_by_key.exists(frag_key(residents[i])))
        times.push_back(frag_left_at[ids[i]]);
    times.sort();
    for (int i = 1; i < times.size(); i++)
      if (times[i] - times[i - 1] > EVICT_BUSY_CYCLES)
        fail($sformatf("bank %0d under input: evictions of one set %0d cycles apart", bank, times[i] - times[i - 1]));
    $display("config: bank %0d evictions under input at cycles %p, %0d of %0d cycles accepted", bank, times,
             rate_accepts, rate_cycles);

    ring_write(ADDR_AGE, 8'h00);
    wait_sent();
    wait_outstanding(200);
  endtask

  task automatic test_config();
    logic [7:0] keys [$];
    watchdog_cycles = 60000;
    start_block();
    all_keys(keys);

    // Residents, then every fold in turn
    for (int i = 0; i < 80; i++)
      send(frag_simple(fresh_any(), partial_cov()));
    wait_sent();
    fold_change(2'd1);
    fold_change(2'd2);
    for (int i = 0; i < 40; i++)
      send(frag_simple(fresh_any(), partial_cov()));
    fold_change(2'd3);
    fold_change(2'd0);
    probe(24'h0040, 1);

    // Tolerances
    write_depth_tol(16'h0200);
    probe(24'h0200, 1);
    probe(24'h0201, 0);
    write_slope_tol(12'h030);
    wait_settled();
    send_pairs(100, keys, 10);
    write_depth_tol(16'h0010);
    send_pairs(100, keys, 10);
    wait_sent();
    probe(24'h0010, 1);
    probe(24'h0011, 0);

    // Merging off and on with traffic
    void'(ring_send(8'h00, ADDR_CTRL, 8'h00));
    send_pairs(80, keys, 10);
    wait_sent();
    probe(24'h0000, 0);
    ring_write(ADDR_CTRL, 8'h01);
    write_depth_tol(16'h0040);
    write_slope_tol(12'h010);
    probe(24'h0040, 1);

    // Age limit from an empty block, with the idle drain off
    flush_all();
    ring_write(ADDR_IDLE, 8'h00);
    ring_write(ADDR_AGE, 8'h00);
    wait_settled();
    age_window(1);
    age_window(2);
    age_window(15);
    for (int bank = 0; bank < 4; bank++)
      forced_evictions(bank);
  endtask

  // ===========================================================================
  // idle
  // ===========================================================================

  // Residents inserted one by one, each of which must expire between its
  // bounds. Every set takes four residents two rounds apart, so its ways
  // hold different stamps.
  task automatic age_phase(int limit, int shift, int count, int interval);
    int     ids [$];
    frag_t  f;
    longint period;
    longint life;
    longint shortest;
    longint longest;
    longint last;
    int     remaining;
    int     round;
    period = 256 << shift;
    ring_write(ADDR_AGE, 8'({shift[2:0], limit[3:0]}));
    wait_settled();
    for (int i = 0; i < count; i++) begin
      round = i / 4;
      f = frag_simple(fresh_pos({6'(((round / 8) * 2 + round % 2) * 5), 2'(i)}), 16'h0110);
      send(f);
      wait_sent();
      ids.push_back(frag_by_key[frag_key(f)]);
      wait_cycles(interval);
    end
    last = core_cycle;
    remaining = count;
    while (remaining > 0 && core_cycle - last < longint'(limit + 1) * period + 600) begin
      wait_cycles(16);
      remaining = 0;
      foreach (ids[i])
        remaining += frag_by_key.exists(frag_key(frag_store[ids[i]]));
    end
    shortest = FOREVER;
    longest = 0;
    foreach (ids[i]) begin
      life = frag_left_at[ids[i]] - frag_accept[ids[i]];
      if (frag_by_key.exists(frag_key(frag_store[ids[i]]))) begin
        fail($sformatf("age limit %0d shift %0d: resident never expired", limit, shift));
        continue;
      end
      if (life <= longint'(limit - 1) * period || life > longint'(limit) * period + 500)
        fail($sformatf("age limit %0d shift %0d: resident left after %0d cycles", limit, shift, life));
      if (life < shortest)
        shortest = life;
      if (life > longest)
        longest = life;
    end
    $display("idle: age limit %0d shift %0d, residents left %0d to %0d cycles after insert", limit, shift, shortest,
             longest);
  endtask

  // Residents inserted during an idle drain stay through it, and the next
  // idle drain evicts all of them. Full-coverage singles hold off that drain
  // for about run_on cycles, by which time the first one has ended.
  task automatic drain_inserts(int run_on);
    frag_t residents [$];
    int    remaining;
    int    waited;

    // Let any earlier drain end, so that the first pulse starts a new one
    wait_cycles(700);
    send(frag_simple(fresh_any(), 16'hFFFF));
    wait_sent();
    wait_cycles(16 + 8);

    // Residents during the first drain, 16 a bank
    for (int i = 0; i < 64; i++) begin
      residents.push_back(frag_simple(fresh_pos({6'((i / 4) * 4 + i % 4), 2'(i)}), 16'h0300));
      send(residents[i]);
    end
    for (int i = 0; i < (run_on - 64) / 8; i++)
      send(frag_simple(fresh_any(), 16'hFFFF), 7);
    wait_sent();

    // The second drain starts at least 16 cycles after the last single, so
    // every resident of the first drain must still be in
    remaining = 0;
    foreach (residents[i])
      remaining += frag_by_key.exists(frag_key(residents[i]));
    if (remaining != residents.size())
      fail($sformatf("%0d residents inserted during an idle drain were evicted by it", residents.size() - remaining));

    // Second drain
    waited = 0;
    remaining = 1;
    while (remaining > 0 && waited < 1500) begin
      wait_cycles(10);
      waited += 10;
      remaining = 0;
      foreach (residents[i])
        remaining += frag_by_key.exists(frag_key(residents[i]));
    end
    if (remaining > 0)
      fail($sformatf("second idle drain left %0d of the residents present at its start", remaining));
    wait_outstanding(500);
  endtask

  // A second idle drain restarts the first. During the first drain every set
  // of one bank takes a resident, in consecutive cycles so that the sweep is
  // held off, and the second pulse follows the first by fewer than 192
  // cycles, before the first drain can have moved on 64 times. Whichever
  // eviction operation is in flight at the second pulse then finds only a
  // resident stamped with the first drain's epoch, which the second drain
  // must still evict. The pulse follows a single to another bank, so that
  // the gap before it moves the pulse against this bank's operations, which
  // come every 3 cycles once its input stops.
  task automatic drain_restart(int bank, int gap);
    frag_t  residents [$];
    int     ids [$];
    longint first;
    longint second;
    longint late;
    longint last;
    int     remaining;

    // First idle drain
    send(frag_simple(fresh_any(), 16'hFFFF));
    wait_sent();
    first = core_cycle;
    wait_cycles(16 + 8);

    // One resident in every set of the bank
    for (int s = 0; s < 64; s++) begin
      residents.push_back(frag_simple(fresh_pos({6'(s), 2'(bank)}), 16'h0C00));
      send(residents[s]);
    end
    send(frag_simple(fresh_pos({6'(rnd()), 2'(bank + 1)}), 16'hFFFF), gap);
    wait_sent();
    second = core_cycle;
    foreach (residents[i])
      ids.push_back(frag_by_key[frag_key(residents[i])]);
    if (second - first >= 64 * EVICT_IDLE_CYCLES)
      fail($sformatf("testbench: bank %0d residents took %0d cycles, too late for a restart", bank, second - first));
    wait_cycles(8);
    remaining = still_in(residents);
    if (remaining != residents.size())
      fail($sformatf("bank %0d: %0d residents inserted during an idle drain were evicted by it", bank,
                     residents.size() - remaining));

    // Second drain, bounded by the sweep time with no input
    late = second + 16 + 320 * EVICT_IDLE_CYCLES + 2 + EVICT_LATENCY;
    while (remaining > 0 && core_cycle <= late) begin
      @(posedge clk);
      remaining = still_in(residents);
    end
    last = 0;
    foreach (ids[i])
      if (!frag_by_key.exists(frag_key(residents[i])) && frag_left_at[ids[i]] > last)
        last = frag_left_at[ids[i]];
    $display("idle: bank %0d restart %0d cycles after the first drain, last resident out %0d cycles after the last fragment, %0d left in",
             bank, second - first, last - second, remaining);
    if (remaining > 0)
      fail($sformatf("bank %0d: restarted idle drain left %0d of the residents present at its start", bank,
                     remaining));
    else
      wait_outstanding(500);
  endtask

  // Full sets in one bank, evicted by an idle drain with no input. One
  // eviction operation is in B1 or B2 at a time, so the singles of the bank
  // leave at least 3 cycles apart.
  task automatic eviction_spacing(int bank);
    logic [7:0] key;
    watch_times.delete();
    watch_bank = bank;

    for (int i = 0; i < 16; i++) begin
      key = {6'((i / 4) * 13 + bank), 2'(bank)};
      send(frag_simple(fresh_pos(key), 16'h0300));
    end
    wait_sent();
    wait_outstanding(1000);

    for (int i = 1; i < watch_times.size(); i++)
      if (watch_times[i] - watch_times[i - 1] < 3)
        fail($sformatf("bank %0d: drain evictions %0d cycles apart", bank, watch_times[i] - watch_times[i - 1]));
    if (watch_times.size() != 16)
      fail($sformatf("bank %0d: %0d quads from a drain of 16 residents", bank, watch_times.size()));
    watch_bank = -1;
  endtask

  task automatic test_idle();
    logic [51:0] old_keys [$];
    logic [7:0]  keys [$];
    logic [7:0]  data;
    frag_t       o;
    frag_t       n;
    int          waited;
    int          remaining;
    frag_t       residents [$];
    watchdog_cycles = 60000;
    start_block();
    ring_write(ADDR_AGE, 8'h00);
    wait_settled();

    // Residents, then an idle gap just past the timeout
    for (int i = 0; i < 48; i++) begin
      o = frag_simple(fresh_pos({6'(i), 2'(i)}), 16'h0300);
      old_keys.push_back(frag_key(o));
      send(o);
    end
    wait_sent();
    wait_cycles(16 * 16 + 4);

    // Full rate from fresh pairs whose older half is inserted during the drain
    rate_on = 1;
    for (int i = 0; i < 150; i++) begin
      o = frag_at(fresh_pos({6'(i + 5), 2'(i)}), 16'h000F, 24'h450000, 20'd7, 20'd9, new_seq(), 1'b0);
      n = frag_partner(o, 16'h00F0);
      pair_expect[frag_key(o)] = frag_key(n);
      send(o);
      send(n);
    end
    wait_sent();
    rate_on = 0;
    $display("idle: %0d of %0d cycles accepted a fragment after the gap", rate_accepts, rate_cycles);
    if (rate_accepts * 100 < rate_cycles * 98)
      fail("input held while the idle drain ran");

    // The drain ends with every old resident out
    all_keys(keys);
    send_pairs(100, keys, 10, 3);
    waited = 0;
    remaining = 1;
    while (remaining > 0 && waited < 3000) begin
      remaining = 0;
      foreach (old_keys[i])
        remaining += frag_by_key.exists(old_keys[i]);
      @(posedge clk);
      waited++;
    end
    if (remaining > 0)
      fail($sformatf("idle drain did not end: %0d residents left", remaining));
    wait_sent();
    wait_cycles(20);

    // One bank at full rate while the drain sweeps it
    for (int i = 0; i < 64; i++)
      send(frag_simple(fresh_pos({6'(i), 2'd0}), 16'h0300));
    wait_sent();
    wait_cycles(16 * 16 + 4);
    rate_cycles = 0;
    rate_accepts = 0;
    rate_on = 1;
    for (int i = 0; i < 150; i++) begin
      o = frag_at(fresh_pos({6'(i + 9), 2'd0}), 16'h000F, 24'h450000, 20'd7, 20'd9, new_seq(), 1'b0);
      send(o);
      send(frag_partner(o, 16'h00F0));
    end
    wait_sent();
    rate_on = 0;
    $display("idle: %0d of %0d cycles accepted a fragment with one bank loaded", rate_accepts, rate_cycles);
    if (rate_accepts * 100 < rate_cycles * 90)
      fail("the drain took the slots of a loaded bank");
    wait_cycles(400);

    // Residents survive epochs while the age evictor is off
    ring_write(ADDR_IDLE, 8'h00);
    wait_settled();
    residents.delete();
    for (int i = 0; i < 32; i++) begin
      residents.push_back(frag_at(fresh_pos({6'(i * 2 + 1), 2'(i)}), 16'h0033, 24'h450000, 20'd7, 20'd9, new_seq(), 1'b0));
      send(residents[i]);
    end
    wait_sent();
    wait_cycles(700);
    foreach (residents[i]) begin
      n = frag_partner(residents[i], 16'h00CC);
      pair_expect[frag_key(residents[i])] = frag_key(n);
      send(n);
    end
    wait_sent();
    wait_cycles(40);

    // Residents older than sixteen epochs, then an idle drain. Inserts are
    // spread over one epoch so that some stamps equal the drain's new epoch.
    residents.delete();
    for (int i = 0; i < 16; i++) begin
      residents.push_back(frag_simple(fresh_pos({6'(i * 3), 2'(i)}), 16'h0005));
      send(residents[i]);
      wait_cycles(16);
    end
    wait_sent();
    wait_cycles(15 * 256 - 100);
    ring_write(ADDR_IDLE, 8'h01);
    send(frag_simple(fresh_any(), 16'hFFFF));
    wait_sent();
    waited = 0;
    remaining = 1;
    while (remaining > 0 && waited < 800) begin
      wait_cycles(10);
      waited += 10;
      remaining = 0;
      foreach (residents[i])
        remaining += frag_by_key.exists(frag_key(residents[i]));
    end
    if (remaining > 0)
      fail($sformatf("idle drain left %0d of the residents present at its start", remaining));
    wait_outstanding(1000);

    // Drains in turn and restarted, and the eviction rate of a drain. The
    // first two calls start their first drains two epochs apart, so that
    // their drain epochs differ in bit 1.
    drain_inserts(300);
    drain_inserts(330);
    for (int bank = 0; bank < 4; bank++)
      drain_restart(bank, 3 + bank);
    for (int bank = 0; bank < 4; bank++)
      eviction_spacing(bank);
    ring_write(ADDR_IDLE, 8'h00);
    ring_write(ADDR_AGE, 8'h01);
    wait_settled();
    wait_cycles(600);
    ring_write(ADDR_AGE, 8'h00);

    // Age evictions over time, across the wrap of the epoch. Every bank
    // holds residents of every stamp, spread over the epoch.
    age_phase(3, 1, 256, 32);
    age_phase(2, 0, 8, 8);

    // Age evictions at the reset value of AGE
    age_phase(int'(REG_DEFAULT[ADDR_AGE][3:0]), int'(REG_DEFAULT[ADDR_AGE][6:4]), 8, 128);
    wait_sent();

    // Empty block, exact status
    wait_outstanding(1000);
    wait_reads();
    wait_cycles(300);
    ring_read(ADDR_STATUS, data);
    if (data != 8'h03)
      fail($sformatf("STATUS %02h on an empty block, expected 03", data));
    ring_read(ADDR_QUADS_LO, data);
    if (data != 8'(quads_count))
      fail($sformatf("QUADS_LO %02h, expected %02h", data, 8'(quads_count)));
    ring_read(ADDR_QUADS_HI, data);
    if (data != 8'(quads_count >> 8))
      fail($sformatf("QUADS_HI %02h, expected %02h", data, 8'(quads_count >> 8)));
    ring_read(ADDR_MERGED_LO, data);
    if (data != 8'(merged_count))
      fail($sformatf("MERGED_LO %02h, expected %02h", data, 8'(merged_count)));
    ring_read(ADDR_MERGED_HI, data);
    if (data != 8'(merged_count >> 8))
      fail($sformatf("MERGED_HI %02h, expected %02h", data, 8'(merged_count >> 8)));
  endtask

  // ===========================================================================
  // ring
  // ===========================================================================

  task automatic test_ring();
    logic [7:0] data;
    logic [7:0] value;
    logic [7:0] unused [$];
    int         id;
    frag_t      f;
    watchdog_cycles = 60000;
    start_block();
    make_pool(80, 10);
    send_random(500, 30);

    // Defaults and identifier
    check_defaults();
    ring_read(ADDR_ID, data);
    if (data != BLOCK_ID)
      fail($sformatf("ID reads %02h", data));

    // Unused addresses read zero and ignore writes
    unused = '{8'h08, 8'h0F, 8'h15, 8'h1E, 8'h20, 8'h7F, 8'h80, 8'hFF};
    foreach (unused[i]) begin
      ring_write(unused[i], 8'hA5);
      ring_read(unused[i], data);
    end
    for (int a = ADDR_STATUS; a <= ADDR_QUADS_HI; a++)
      ring_write(8'(a), 8'hFF);
    ring_write(ADDR_ID, 8'h00);
    ring_read(ADDR_ID, data);
    check_defaults();

    // Every register, every bit
    for (int a = 0; a < 8; a++) begin
      ring_write(8'(a), 8'hFF);
      ring_read(8'(a), data);
      value = 8'(rnd());
      ring_write(8'(a), value);
      ring_read(8'(a), data);
      ring_write(8'(a), 8'h00);
      ring_read(8'(a), data);
      ring_write(8'(a), REG_DEFAULT[a]);
    end

    // Packets for other nodes, with back-pressure on ring_out
    ring_ready_percent = 35;
    for (int i = 0; i < 60; i++) begin
      case (rnd() % 4)
        0: id = ring_send({2'(rnd()), 6'(rnd_range(1, 63))}, 8'(rnd()), 8'(rnd()));
        1: id = ring_send(8'h40, 8'(rnd()), 8'(rnd()));
        2: id = ring_send(8'h40, 8'(rnd() % 32), 8'(rnd()));
        default: id = ring_send({2'(rnd_range(2, 3)), 6'(rnd())}, 8'(rnd()), 8'(rnd()));
      endcase
    end
    ring_wait_idle();
    ring_ready_percent = 100;
    for (int i = 0; i < 20; i++)
      id = ring_send({2'(rnd()), 6'(rnd())}, 8'(rnd() % 32), 8'(rnd()));
    ring_wait_idle();
    for (int a = 0; a < 8; a++)
      ring_write(8'(a), REG_DEFAULT[a]);
    wait_sent();
    ring_read(ADDR_STATUS, data);
    ring_read(ADDR_QUADS_LO, data);
    ring_read(ADDR_MERGED_HI, data);

    // All empty is low with one resident in any set of any bank
    flush_all();
    ring_write(ADDR_AGE, 8'h00);
    ring_write(ADDR_IDLE, 8'h00);
    wait_settled();
    wait_cycles(400);
    for (int k = 0; k < 256; k++) begin
      f = frag_simple(fresh_pos(8'(k)), 16'h0003);
      send(f);
      wait_sent();
      wait_ring_cycles(16);
      ring_read(ADDR_STATUS, data);
      if (data[1])
        fail($sformatf("STATUS %02h shows all empty with one resident in bank %0d set %0d", data, k % 4, k / 4));
      send(frag_partner(f, 16'h000C));
      wait_sent();
      wait_outstanding(200);
    end
    ring_write(ADDR_AGE, REG_DEFAULT[ADDR_AGE]);
    ring_write(ADDR_IDLE, REG_DEFAULT[ADDR_IDLE]);
  endtask

  // ===========================================================================
  // random
  // ===========================================================================

  task automatic test_random();
    logic [7:0] data;
    start_block();
    write_depth_tol(16'(rnd_range(0, 16'h0200)));
    write_slope_tol(12'(rnd_range(0, 12'h040)));
    ring_write(ADDR_AGE, {1'b0, 3'(rnd_range(0, 1)), 4'(rnd_range(1, 3))});
    ring_write(ADDR_IDLE, 8'(rnd_range(1, 4)));
    wait_settled();
    make_pool(160, 40);
    exp_delay_min = 1;
    exp_delay_max = 25;
    disp_mode = DISP_RANDOM;
    background_on = 1;
    fork
      status_reader();
    join_none
    for (int part = 0; part < 5; part++) begin
      disp_percent = rnd_range(55, 95);
      send_random(500, 15);
      if (part == 2)
        write_depth_tol(16'(rnd_range(0, 16'h0200)));
      wait_sent();
    end
    background_on = 0;
    ring_wait_idle();
  endtask
