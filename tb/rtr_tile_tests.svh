  // COMMON TEST STEPS
  task automatic traffic_on(int percent);
    for (int p = 0; p < 4; p++) begin
      env.generator_on[p]  = 1;
      env.offer_percent[p] = percent;
    end
  endtask

  task automatic pools_on(logic [7:0] groups [$], int flows, int hot, int hot_share);
    for (int p = 0; p < 4; p++) begin
      env.fill_pool(p, flows, groups);
      env.hot_flows[p]   = hot;
      env.hot_percent[p] = hot_share;
    end
  endtask

  task automatic read_all_counters();
    cfg_packet packet;
    for (int p = 0; p < 4; p++)
      for (int a = int'(PREG_DECISIONS); a <= int'(PREG_NO_ROUTE); a++)
        packet = env.cfg_read(p, a);
    wait_done(packet);
  endtask

  task automatic set_flowlet(int threshold, int resolution);
    write_all_parts(int'(PREG_FLOWLET), {44'd0, 4'(resolution), 16'(threshold)});
  endtask

  task automatic set_score(int min_hops, int other_hops, int bias);
    write_all_parts(int'(PREG_SCORE), {48'd0, 8'(bias), 1'b0, 3'(other_hops), 1'b0, 3'(min_hops)});
  endtask

  task automatic set_ewma(int shift);
    cfg_packet packet;
    packet = env.cfg_write(int'(TARGET_TILE), int'(TREG_EWMA), 64'(shift));
    packet = env.cfg_read(int'(TARGET_TILE), int'(TREG_EWMA));
    wait_done(packet);
  endtask

  // Waits for the decision of the last descriptor queued on a port and returns it.
  task automatic next_decision(int port, output logic [DEC_WIDTH-1:0] decision);
    while (env.desc_queue[port].size() > 0 || env.delivered[port][0] < env.accepted_count[port])
      @(posedge clk);
    decision = env.last_decision[port];
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [7:0]  groups [$];
    int unsigned start_count [4];
    int unsigned total;
    real         rate;
    int          window;
    start_tile();
    env.pick_groups(32, groups);
    set_flowlet(6, 2);
    set_score(1, 2, 8);
    set_ewma(3);
    program_routes(groups, 90);
    pools_on(groups, 96, 12, 60);
    env.ntf_groups    = groups;
    env.reader_groups = groups;
    traffic_on(100);
    env.ntf_generator_on = 1;
    env.qd_period        = 6;
    env.cfg_reader_on    = 1;
    wait_cycles(200);

    window = 2000;
    for (int p = 0; p < 4; p++)
      start_count[p] = env.delivered[p][0];
    wait_cycles(window);
    total = 0;
    for (int p = 0; p < 4; p++)
      total += env.delivered[p][0] - start_count[p];
    rate = real'(total) / real'(4 * window);
    $display("FIGURE decisions_per_port_cycle %.3f", rate);
    if (total < 4 * window)
      env.fail($sformatf("%0d decisions in %0d cycles on four ports with ready held high", total,
                     window));

    stop_traffic();
    wait_quiet();
    $display("FIGURE latency_cycles %0d", env.latency_max);
    if (env.latency_max > 11)
      env.fail($sformatf("latency %0d cycles, above 11", env.latency_max));
    read_all_counters();
  endtask

  // FORWARD
  task automatic test_forward();
    logic [7:0]             groups [$];
    logic [TUPLE_WIDTH-1:0] first [4][24];
    logic [TUPLE_WIDTH-1:0] tuple;
    logic [TUPLE_WIDTH-1:0] other;
    logic [TUPLE_WIDTH-1:0] ring [7];
    logic [7:0]             group;
    int                     index;
    start_tile();
    env.pick_groups(8, groups);
    set_flowlet(8, 0);
    set_score(1, 1, 0);
    program_routes(groups, 100);
    env.qd_period = 3;

    // one index at every distance, fresh then stale
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < 4; p++)
        for (int distance = 1; distance <= 8; distance++)
          for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
            if (pass == 0) begin
              tuple = env.random_tuple();
              first[p][(distance - 1) * 3 + repeat_count] = tuple;
            end else
              tuple = first[p][(distance - 1) * 3 + repeat_count];
            group = groups[$urandom_range(groups.size() - 1)];
            other = env.tuple_with_index(flow_index({72'd0, tuple}), 10'h3FF);
            env.push_desc(p, env.make_desc(p, tuple, group), 3);
            env.push_desc(p, env.make_desc(p, tuple, group), distance - 1);
            env.push_desc(p, env.make_desc(p, other, group), distance - 1);
          end
      wait_quiet();
      wait_cycles(60);
    end

    // five, six and seven flows of one index in round-robin
    for (int flows = 5; flows <= 7; flows++) begin
      for (int p = 0; p < 4; p++) begin
        tuple = env.random_tuple();
        index = flow_index({72'd0, tuple});
        ring[0] = tuple;
        for (int f = 1; f < flows; f++)
          ring[f] = env.tuple_with_index(index, 10'h3FF);
        for (int round = 0; round < 5; round++)
          for (int f = 0; f < flows; f++)
            env.push_desc(p, env.make_desc(p, ring[f], groups[f % groups.size()]), 0);
      end
      wait_quiet();
      wait_cycles(40);
    end

    // flows that share a bank or a row
    for (int p = 0; p < 4; p++)
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        tuple = env.random_tuple();
        index = flow_index({72'd0, tuple});
        ring[0] = tuple;
        do
          ring[1] = env.tuple_with_index(index, 10'h380);
        while (flow_index({72'd0, ring[1]}) == index);
        do
          ring[2] = env.tuple_with_index(index, 10'h07F);
        while (flow_index({72'd0, ring[2]}) == index);
        for (int round = 0; round < 6; round++)
          for (int f = 0; f < 3; f++)
            env.push_desc(p, env.make_desc(p, ring[f], groups[(f + repeat_count) % groups.size()]),
                      (round % 2 == 0) ? 0 : 1);
      end
    wait_quiet();
    read_all_counters();
  endtask

  // REPLICA
  task automatic test_replica();
    logic [7:0] groups [$];
    logic [7:0] hot [$];
    cfg_packet  packet;
    start_tile();
    env.pick_groups(2, groups);
    set_flowlet(0, 0);
    set_score(1, 1, 0);
    set_ewma(0);
    program_routes(groups, 100);
    hot.push_back(groups[0]);
    env.random_groups = hot;
    env.ntf_groups    = hot;
    for (int p = 0; p < 4; p++)
      env.random_tuples[p] = 1;
    traffic_on(100);
    env.ntf_generator_on = 1;
    wait_cycles(800);

    // the second group alongside the first
    env.random_groups = groups;
    env.ntf_groups    = groups;
    wait_cycles(300);
    stop_traffic();
    wait_quiet();
    packet = env.cfg_congestion(groups[0]);
    packet = env.cfg_congestion(groups[1]);
    packet = env.cfg_read(int'(TARGET_TILE), int'(TREG_NTF_COUNT));
    wait_cfg_idle();
    if (packet.response != 64'(env.ntf_accepted))
      env.fail($sformatf("NTF_COUNT %0d, the bench counted %0d", packet.response, env.ntf_accepted));
    read_all_counters();
  endtask

  // ECC
  task automatic test_ecc();
    logic [7:0]             groups [$];
    logic [TUPLE_WIDTH-1:0] tuple [4];
    logic [7:0]             group [4];
    logic [63:0]            mask [4];
    int                     field_low [5];
    int                     field_width [5];
    int                     singles;
    int                     doubles;
    int                     low;
    int                     width;
    int                     bit_a;
    int                     bit_b;
    int                     spacing;
    int                     errors_in;
    int                     field;
    int                     offset;
    logic [23:0]            time_start;
    logic [23:0]            time_end;
    cfg_packet              packet;
    start_tile();
    env.pick_groups(8, groups);
    program_routes(groups, 100);
    env.qd_period = 5;

    // spacings 2 to 5 with the stamp moving
    for (spacing = 2; spacing <= 5; spacing++) begin
      for (int p = 0; p < 4; p++)
        for (int chain = 0; chain < 3; chain++) begin
          tuple[p] = env.random_tuple();
          group[p] = groups[$urandom_range(groups.size() - 1)];
          env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 4);
          for (int n = 0; n < 12; n++)
            env.push_desc(p, env.make_desc(p, tuple[p], group[p]), spacing - 1);
        end
      wait_quiet();
    end

    // one error at every bit of the entry in every partition, then two in each field
    // A threshold of zero on the coarsest stamp keeps a path only on an equal stamp, so a wrong
    // stamp bit in either direction makes a new flowlet. Slots have distinct ports, a wrong tag
    // bit sets the collision flag and a wrong valid bit makes a new flowlet. The model cannot
    // tell an equal stamp from the next one, so TIME is read around each round, and a round
    // inside one stamp unit must give a kept path with the corrected flag alone.
    set_flowlet(0, 8);
    field_low[0] = E_SLOT;   field_width[0] = 3;
    field_low[1] = E_STAMP;  field_width[1] = STAMP_WIDTH;
    field_low[2] = E_TAG;    field_width[2] = TAG_WIDTH;
    field_low[3] = E_VALID;  field_width[3] = 1;
    field_low[4] = ENTRY_DATA; field_width[4] = ENTRY_WIDTH - ENTRY_DATA;
    singles = 0;
    doubles = 0;
    for (int round = 0; round < ENTRY_WIDTH + 10; round++) begin
      errors_in = (round < ENTRY_WIDTH) ? 1 : 2;
      field = (round - ENTRY_WIDTH) / 2;

      // start early enough in the stamp unit for the round to end inside it
      packet = env.cfg_read(int'(TARGET_TILE), int'(TREG_TIME));
      wait_done(packet);
      offset = int'(packet.response[7:0]);
      if (offset > 256 - ROUND_TICKS) begin
        wait_cycles($rtoi((256 - offset + 4) * tbase_period_ns / period_ns));
        packet = env.cfg_read(int'(TARGET_TILE), int'(TREG_TIME));
        wait_done(packet);
      end
      time_start = packet.response[23:0];
      for (int p = 0; p < 4; p++) begin
        if (errors_in == 1)
          mask[p] = 64'd1 << ((round + 16 * p) % ENTRY_WIDTH);
        else begin
          low   = field_low[field];
          width = field_width[field];
          bit_a = low + $urandom_range(width - 1);
          // a one-bit field takes its second error from the check bits
          if (width == 1)
            bit_b = ENTRY_DATA + $urandom_range(ENTRY_WIDTH - ENTRY_DATA - 1);
          else
            do
              bit_b = low + $urandom_range(width - 1);
            while (bit_b == bit_a);
          mask[p] = (64'd1 << bit_a) | (64'd1 << bit_b);
        end
        packet = env.cfg_write(p, int'(PREG_INJECT), mask[p]);
        packet = env.cfg_read(p, int'(PREG_INJECT));
      end
      wait_cfg_idle();
      for (int p = 0; p < 4; p++) begin
        tuple[p] = env.random_tuple();
        group[p] = groups[$urandom_range(groups.size() - 1)];
        env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 0);
      end
      wait_quiet();
      for (int p = 0; p < 4; p++)
        packet = env.cfg_read(p, int'(PREG_INJECT));
      wait_cfg_idle();
      spacing = 2 + round % 4;
      for (int p = 0; p < 4; p++) begin
        env.marked_number[p] = env.accepted_count[p] + env.desc_queue[p].size();
        env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 0);
        env.push_desc(p, env.make_desc(p, tuple[p], group[p]), spacing - 1);
        env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 16);
      end
      wait_quiet();

      // single error read back inside one stamp unit
      packet = env.cfg_read(int'(TARGET_TILE), int'(TREG_TIME));
      wait_done(packet);
      time_end = packet.response[23:0];
      if (errors_in == 1) begin
        if ((time_start - 24'd2) >> 8 != (time_end + 24'd2) >> 8)
          env.fail($sformatf("round %0d ran from time %0d to %0d, outside one stamp unit", round,
                             time_start, time_end));
        for (int p = 0; p < 4; p++)
          if (env.marked_decision[p][O_FLAGS +: 5] != 5'(1 << F_CORRECTED))
            env.fail($sformatf("port %0d single error at bit %0d gives %s", p,
                               (round + 16 * p) % ENTRY_WIDTH,
                               env.decision_text(env.marked_decision[p])));
      end
      if (errors_in == 1)
        singles++;
      else
        doubles++;
    end
    for (int p = 0; p < 4; p++) begin
      expect_counter(p, int'(PREG_CORRECTED), singles);
      expect_counter(p, int'(PREG_UNCORRECT), doubles);
    end

    // an injected write-back followed within the forward window, then overwritten clean
    for (spacing = 2; spacing <= 5; spacing++) begin
      for (int p = 0; p < 4; p++) begin
        mask[p] = (64'd1 << $urandom_range(ENTRY_DATA - 1)) | (64'd1 << (ENTRY_DATA + p));
        packet = env.cfg_write(p, int'(PREG_INJECT), mask[p]);
      end
      packet = env.cfg_read(3, int'(PREG_INJECT));
      wait_cfg_idle();
      for (int p = 0; p < 4; p++) begin
        tuple[p] = env.random_tuple();
        group[p] = groups[$urandom_range(groups.size() - 1)];
        env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 0);
        env.push_desc(p, env.make_desc(p, tuple[p], group[p]), spacing - 1);
        env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 16);
      end
      wait_quiet();
    end
    for (int p = 0; p < 4; p++) begin
      expect_counter(p, int'(PREG_CORRECTED), singles);
      expect_counter(p, int'(PREG_UNCORRECT), doubles);
    end
    read_all_counters();
  endtask

  // COLLIDE
  task automatic test_collide();
    logic [7:0]             groups [$];
    logic [TUPLE_WIDTH-1:0] flow_a [4];
    logic [TUPLE_WIDTH-1:0] flow_b [4];
    logic [TUPLE_WIDTH-1:0] tuple;
    logic [TUPLE_WIDTH-1:0] other;
    logic [63:0]            word_a [2];
    logic [63:0]            word_b [2];
    int unsigned            news [4];
    int unsigned            collisions [4];
    cfg_packet              packet;
    start_tile();
    env.pick_groups(2, groups);
    set_score(1, 2, 200);

    // FLOWLET rewritten at its reset value after SCORE, which must keep its bias of 200
    set_flowlet(64, 0);
    env.qd_period = 4;
    env.qd_max_depth = 15;

    // two groups whose minimal paths leave on different ports
    for (int g = 0; g < 2; g++)
      env.make_route(groups[g], 100, word_a[g], word_b[g]);
    if (word_b[0][6:0] == word_b[1][6:0])
      word_b[1][6:0] = word_b[0][6:0] + 7'd1;
    for (int p = 0; p < 4; p++)
      for (int g = 0; g < 2; g++)
        packet = env.cfg_route(p, groups[g], word_a[g], word_b[g]);
    wait_cfg_idle();

    for (int p = 0; p < 4; p++) begin
      flow_a[p] = env.random_tuple();
      flow_b[p] = env.tuple_with_index(flow_index({72'd0, flow_a[p]}), 10'h3FF);
      news[p] = 0;
      collisions[p] = 0;
    end

    // interleaved every cycle, then every third cycle
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 20; n++) begin
        env.push_desc(p, env.make_desc(p, flow_a[p], groups[0]), 0);
        env.push_desc(p, env.make_desc(p, flow_b[p], groups[1]), 0);
      end
      for (int n = 0; n < 10; n++) begin
        env.push_desc(p, env.make_desc(p, flow_a[p], groups[0]), 2);
        env.push_desc(p, env.make_desc(p, flow_b[p], groups[1]), 2);
      end
      news[p] += 1;
      collisions[p] += 59;
    end
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      expect_counter(p, int'(PREG_NEW), news[p]);
      expect_counter(p, int'(PREG_COLLIDE), collisions[p]);
    end

    // the second group loses the shared slot: its flow takes a new path
    word_b[1][7] = 0;
    for (int p = 0; p < 4; p++)
      packet = env.cfg_route(p, groups[1], word_a[1], word_b[1]);
    wait_cfg_idle();
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 10; n++) begin
        env.push_desc(p, env.make_desc(p, flow_a[p], groups[0]), 0);
        env.push_desc(p, env.make_desc(p, flow_b[p], groups[1]), 1);
      end
    wait_quiet();

    // a third flow of another group on the same index
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 8; n++) begin
        env.push_desc(p, env.make_desc(p, flow_a[p], groups[0]), 0);
        env.push_desc(p, env.make_desc(p, env.tuple_with_index(flow_index({72'd0, flow_a[p]}), 10'h3FF),
                               groups[n % 2]), 0);
      end
    wait_quiet();

    // two flows on one index whose tags differ in one bit, for every tag bit
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < TAG_DELTAS; j++) begin
        tuple = env.random_tuple();
        other = tuple ^ TAG_DELTA[j];
        if ((flow_hash(tuple) ^ flow_hash(other)) != (64'd1 << (INDEX_WIDTH + j)))
          env.fail($sformatf("tag vector %0d does not change tag bit %0d alone", j, j));
        env.push_desc(p, env.make_desc(p, tuple, groups[0]), 2);
        env.push_desc(p, env.make_desc(p, other, groups[0]), 0);
      end
    wait_quiet();
    read_all_counters();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    logic [7:0]  groups [$];
    int unsigned start_count [4];
    int          lengths [4];
    start_tile();
    env.pick_groups(16, groups);
    program_routes(groups, 90);
    set_score(1, 2, 4);
    pools_on(groups, 64, 8, 50);
    traffic_on(100);
    env.qd_period = 8;
    env.ntf_groups = groups;
    env.ntf_generator_on = 1;
    wait_cycles(50);

    // ready low for 1, 2, 3 and 10 cycles
    lengths[0] = 1;
    lengths[1] = 2;
    lengths[2] = 3;
    lengths[3] = 10;
    for (int l = 0; l < 4; l++)
      for (int n = 0; n < 12; n++) begin
        for (int p = 0; p < 4; p++)
          env.ready_hold[p] = lengths[(l + p) % 4];
        wait_cycles(lengths[l] + 3 + $urandom_range(6));
      end

    // at random
    for (int p = 0; p < 4; p++)
      env.ready_low_percent[p] = 20 + 15 * p;
    wait_cycles(400);
    for (int p = 0; p < 4; p++)
      env.ready_low_percent[p] = 0;

    // held low until the south ports stop
    for (int p = 0; p < 4; p++) begin
      start_count[p] = env.accepted_count[p];
      env.ready_hold[p] = 80;
    end
    wait_cycles(82);
    for (int p = 0; p < 4; p++)
      if (env.accepted_count[p] - start_count[p] > 40)
        env.fail($sformatf("port %0d took %0d descriptors while its decisions were held for 80 cycles",
                       p, env.accepted_count[p] - start_count[p]));
    wait_cycles(40);

    // route writes under full traffic and random backpressure, flits with gaps
    for (int p = 0; p < 4; p++)
      env.ready_low_percent[p] = 25;
    env.cfg_gap_percent = 30;
    program_routes(groups, 80);
    env.cfg_gap_percent = 0;
    for (int p = 0; p < 4; p++)
      env.ready_low_percent[p] = 0;
    wait_cycles(50);
    stop_traffic();
    wait_quiet();
    read_all_counters();
  endtask

  // ROUTE
  task automatic test_route();
    logic [7:0]  groups [$];
    logic [7:0]  all_groups [$];
    logic [63:0] word_a;
    logic [63:0] word_b;
    cfg_packet   packet;
    cfg_packet   last;
    longint      start_cycle;
    longint      end_cycle;
    int unsigned start_count [4];
    int unsigned missed;
    start_tile();
    env.pick_groups(24, groups);
    program_routes(groups, 90);
    env.pick_groups(48, all_groups);
    foreach (groups[i])
      all_groups.push_back(groups[i]);
    pools_on(all_groups, 96, 0, 0);
    traffic_on(100);
    env.qd_period = 10;
    wait_cycles(40);

    // every entry of every partition, back to back
    start_cycle = cycle;
    for (int p = 0; p < 4; p++)
      start_count[p] = env.accepted_count[p];
    for (int g = 0; g < GROUPS; g++)
      for (int p = 0; p < 4; p++) begin
        env.make_route(8'(g), 85, word_a, word_b);
        last = env.cfg_route(p, 8'(g), word_a, word_b);
      end
    wait_done(last);
    wait_cycles(30);
    end_cycle = cycle;
    for (int p = 0; p < 4; p++) begin
      missed = int'(end_cycle - start_cycle) - (env.accepted_count[p] - start_count[p]);
      $display("route reload: port %0d lost %0d decision slots to %0d route writes in %0d cycles",
               p, missed, GROUPS, end_cycle - start_cycle);
      if (missed > GROUPS)
        env.fail($sformatf("port %0d lost %0d slots to %0d route writes", p, missed, GROUPS));
    end
    stop_traffic();
    wait_quiet();
    read_all_counters();
  endtask

  // NOTIFY
  task automatic test_notify();
    logic [7:0] groups [$];
    logic [7:0] group;
    int         slot;
    cfg_packet  packet;
    int unsigned start_count;
    start_tile();
    env.pick_groups(12, groups);
    program_routes(groups, 100);
    set_score(1, 1, 0);

    // the average over a sweep of shifts and samples
    for (int shift = 0; shift < 8; shift++) begin
      set_ewma(shift);
      group = groups[shift];
      slot  = shift;
      for (int n = 0; n < 48; n++) begin
        env.push_ntf(group, slot, 8'd100, 0);
        if (n % 6 == 5) begin
          wait_quiet();
          packet = env.cfg_congestion(group);
          wait_done(packet);
        end
      end
      wait_quiet();
      packet = env.cfg_congestion(group);
      wait_done(packet);
      if (shift <= 4 && packet.response[8*slot +: 8] != 8'd100)
        env.fail($sformatf("shift %0d: a steady sample of 100 gives %0d", shift,
                       packet.response[8*slot +: 8]));
      env.push_ntf(group, slot, 8'd7, 0);
      wait_quiet();
      packet = env.cfg_congestion(group);
      wait_done(packet);
      if (packet.response[8*slot +: 8] >= 8'd100)
        env.fail($sformatf("shift %0d: a sample of 7 leaves the average at %0d", shift,
                       packet.response[8*slot +: 8]));
      for (int n = 0; n < 12; n++)
        env.push_ntf(group, slot, 8'($urandom), $urandom_range(2));
      wait_quiet();
      packet = env.cfg_congestion(group);
      wait_done(packet);
    end

    // back to back: rows of one macro, one word, one byte, and the other macro
    set_ewma(1);
    start_count = env.ntf_accepted;
    for (int n = 0; n < 32; n++)
      env.push_ntf(groups[n % 8], n % 4, 8'($urandom), 0);
    for (int n = 0; n < 16; n++)
      env.push_ntf(groups[8], n % 4, 8'($urandom), 0);
    for (int n = 0; n < 16; n++)
      env.push_ntf(groups[9], 2, 8'($urandom), 0);
    for (int n = 0; n < 16; n++)
      env.push_ntf(groups[10], 4 + n % 4, 8'($urandom), 0);
    for (int n = 0; n < 16; n++)
      env.push_ntf(groups[11], (n % 2 == 0) ? 1 : 5, 8'($urandom), 0);
    wait_quiet();
    if (env.ntf_accepted - start_count != 96)
      env.fail($sformatf("%0d of 96 notifications accepted", env.ntf_accepted - start_count));
    foreach (groups[i])
      packet = env.cfg_congestion(groups[i]);
    packet = env.cfg_read(int'(TARGET_TILE), int'(TREG_NTF_COUNT));
    wait_cfg_idle();
    if (packet.response != 64'(env.ntf_accepted))
      env.fail($sformatf("NTF_COUNT %0d, the bench counted %0d", packet.response, env.ntf_accepted));

    // reads during updates, and descriptors that use the replicas
    env.random_groups = groups;
    env.ntf_groups    = groups;
    env.reader_groups = groups;
    for (int p = 0; p < 4; p++)
      env.random_tuples[p] = 1;
    traffic_on(70);
    env.ntf_generator_on = 1;
    env.cfg_reader_on    = 1;
    wait_cycles(500);
    stop_traffic();
    wait_quiet();
    foreach (groups[i])
      packet = env.cfg_congestion(groups[i]);
    wait_cfg_idle();
    read_all_counters();
  endtask

  // TBASE
  task automatic test_tbase();
    logic [7:0]             groups [$];
    logic [TUPLE_WIDTH-1:0] tuple [4];
    logic [7:0]             group [4];
    logic [DEC_WIDTH-1:0]   decision;
    start_tile();
    env.pick_groups(12, groups);
    set_flowlet(40, 0);
    program_routes(groups, 100);
    pools_on(groups, 24, 6, 70);
    traffic_on(100);
    env.qd_period = 12;
    env.cfg_reader_on = 1;
    env.reader_groups = groups;
    wait_cycles(100);

    // minimum resets in each phase of tbase_clk against clk
    env.reader_time_only = 1;
    for (int phase = 0; phase < 10; phase++) begin
      while (tbase_ticks % 5 != phase % 5)
        @(posedge tbase_clk);
      tbase_reset(4, 0.1 + 0.08 * phase);
      wait_cycles(120);
    end
    env.reader_time_only = 0;

    // a flowlet whose gap spans a reset keeps its path
    stop_traffic();
    wait_quiet();
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < 4; p++) begin
        tuple[p] = env.random_tuple();
        group[p] = groups[$urandom_range(groups.size() - 1)];
        env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 0);
      end
      wait_cycles(4 + 3 * n);
      tbase_reset(4 + 4 * n, 0.5);
      for (int p = 0; p < 4; p++)
        env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 3 * n);
      for (int p = 0; p < 4; p++) begin
        next_decision(p, decision);
        if (decision[O_FLAGS + F_NEW])
          env.fail($sformatf("port %0d: a flowlet across a time-base reset took a new path", p));
      end
      wait_quiet();
    end

    // a long reset in mid-traffic
    traffic_on(100);
    env.cfg_reader_on = 1;
    wait_cycles(50);
    tbase_reset(40, 0.7);
    wait_cycles(200);
    stop_traffic();
    wait_quiet();
    read_all_counters();
  endtask

  // WRAP AND THRESHOLD
  task automatic test_wrap();
    logic [7:0]             groups [$];
    logic [TUPLE_WIDTH-1:0] tuple [4];
    logic [7:0]             group [4];
    logic [DEC_WIDTH-1:0]   decision;
    int                     thresholds [3];
    int                     resolutions [3];
    int                     unit;
    int                     gap;
    longint                 start_ticks;
    start_tile();
    env.pick_groups(8, groups);
    program_routes(groups, 100);
    thresholds[0] = 30;  resolutions[0] = 0;
    thresholds[1] = 20;  resolutions[1] = 2;
    thresholds[2] = 10;  resolutions[2] = 3;

    // just under and just over the threshold, in stamp units
    for (int t = 0; t < 3; t++) begin
      set_flowlet(thresholds[t], resolutions[t]);
      unit = 1 << resolutions[t];
      for (int trial = 0; trial < 4; trial++) begin
        gap = (trial % 2 == 0) ? thresholds[t] * unit - 4 : (thresholds[t] + 1) * unit + 3;
        for (int p = 0; p < 4; p++) begin
          tuple[p] = env.random_tuple();
          group[p] = groups[$urandom_range(groups.size() - 1)];
          env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 0);
        end
        wait_quiet();
        start_ticks = env.tick_at[env.last_accept_cycle[0] % RING_DEPTH];
        for (int p = 1; p < 4; p++)
          if (env.tick_at[env.last_accept_cycle[p] % RING_DEPTH] > start_ticks)
            start_ticks = env.tick_at[env.last_accept_cycle[p] % RING_DEPTH];
        while (tbase_ticks < start_ticks + gap)
          @(posedge clk);
        for (int p = 0; p < 4; p++)
          env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 0);
        for (int p = 0; p < 4; p++) begin
          next_decision(p, decision);
          if (decision[O_FLAGS + F_NEW] != (trial % 2))
            env.fail($sformatf("port %0d: gap of %0d ticks against threshold %0d units of %0d gives new flag %0d",
                           p, gap, thresholds[t], unit, decision[O_FLAGS + F_NEW]));
        end
      end
    end

    // 2^16 + 10 ticks reads as 10, with a faster time base to keep the run short
    set_flowlet(64, 0);
    tbase_period_ns = 1.13 * period_ns;
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      tuple[p] = env.random_tuple();
      group[p] = groups[$urandom_range(groups.size() - 1)];
      env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 0);
    end
    wait_quiet();
    start_ticks = env.tick_at[env.last_accept_cycle[3] % RING_DEPTH];
    watchdog_cycle = cycle + 150000;
    while (tbase_ticks < start_ticks + 65536 + 10)
      @(posedge clk);
    for (int p = 0; p < 4; p++)
      env.push_desc(p, env.make_desc(p, tuple[p], group[p]), 0);
    for (int p = 0; p < 4; p++) begin
      next_decision(p, decision);
      if (decision[O_FLAGS + F_NEW])
        env.fail($sformatf("port %0d: a gap of 2^16 + 10 ticks took a new path", p));
    end
    tbase_period_ns = 3.2;
    wait_quiet();
    read_all_counters();
  endtask

  // RESET
  task automatic restart_traffic(logic [7:0] groups [$]);
    wait_reset_over();
    // every link had a transfer waiting in the first cycle of ready
    for (int i = 0; i < 6; i++)
      if (!env.offered_at_rise[i])
        env.fail($sformatf("link %0d had nothing offered when its ready rose at edge %0d", i,
                       env.ready_rise[i]));
    size_model();
    env.qd_pending.push_back(env.random_depths(15));
    program_routes(groups, 100);
  endtask

  task automatic test_reset();
    logic [7:0] groups [$];
    cfg_packet  packet;
    start_tile();
    env.pick_groups(3, groups);
    program_routes(groups, 100);
    pools_on(groups, 16, 4, 60);
    traffic_on(100);
    env.qd_period = 10;
    env.ntf_groups = groups;
    env.ntf_generator_on = 1;
    env.reader_groups = groups;
    env.cfg_reader_on = 1;
    wait_cycles(60);

    // rst_n alone, at its minimum and longer, in each cycle against tbase_clk
    for (int offset = 0; offset < 5; offset++) begin
      @(posedge tbase_clk);
      wait_cycles(offset);
      core_reset(offset == 4 ? 11 : 4);
      restart_traffic(groups);
      wait_cycles(60);
    end

    // tbase_rst_n alone, in mid-traffic
    for (int phase = 0; phase < 5; phase++) begin
      while (tbase_ticks % 5 != phase)
        @(posedge tbase_clk);
      tbase_reset(4, 0.2 * phase + 0.05);
      wait_cycles(80);
    end

    // both at their minimum, together and overlapping in either order
    for (int offset = 0; offset < 4; offset++) begin
      @(posedge tbase_clk);
      wait_cycles(offset);
      tbase_request_delay    = period_ns * (offset + 0.4);
      tbase_request_fraction = 0.3;
      tbase_request_periods  = 4;
      core_reset(4);
      wait (tbase_request_periods == 0);
      restart_traffic(groups);
      wait_cycles(40);
    end
    tbase_request_delay    = 0.0;
    tbase_request_fraction = 0.6;
    tbase_request_periods  = 4;
    wait_cycles(6);
    core_reset(4);
    wait (tbase_request_periods == 0);
    restart_traffic(groups);

    // a second reset during the clear
    core_reset(4);
    wait_cycles(100);
    core_reset(4);
    restart_traffic(groups);
    wait_cycles(60);
    stop_traffic();
    wait_quiet();
    read_all_counters();
    packet = env.cfg_read(int'(TARGET_TILE), int'(TREG_CFG_ERR));
    wait_done(packet);
  endtask

  // CANDIDATES AND REGISTERS
  task automatic test_candidates();
    logic [7:0]             groups [$];
    logic [TUPLE_WIDTH-1:0] tuple;
    logic [TUPLE_WIDTH-1:0] by_rotation [7][3];  // fixed: a task's queue array loses pushes when compiled
    int                     rotation_count [7];
    int                     rotation;
    logic [63:0]            word_a;
    logic [63:0]            word_b;
    logic [63:0]            flits [$];
    bit                     lasts [$];
    cfg_packet              packet;
    cfg_packet              errors_read;
    int                     found;
    int                     sent_routed [4];
    int                     sent_none [4];
    logic [7:0]             numbers [11];
    start_tile();

    // reset values, unused numbers and read-only registers
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 4; a++)
        packet = env.cfg_read(p, a);
      packet = env.cfg_read(p, 8'h05);
      packet = env.cfg_read(p, 8'h20);
      packet = env.cfg_read(p, 8'hFF);
    end
    for (int a = 0; a < 6; a++)
      packet = env.cfg_read(int'(TARGET_TILE), a);
    packet = env.cfg_read(int'(TARGET_TILE), 8'h80);
    packet = env.cfg_write(int'(TARGET_TILE), int'(TREG_ID), 64'h1234);
    packet = env.cfg_write(int'(TARGET_TILE), int'(TREG_NTF_COUNT), 64'h55);
    packet = env.cfg_write(0, int'(PREG_STATUS), 64'hFFFF);
    packet = env.cfg_write(1, int'(PREG_DECISIONS), 64'h77);
    packet = env.cfg_write(2, 8'h30, 64'h77);
    packet = env.cfg_write(3, int'(PREG_FLOWLET), 64'h000C_0020);
    packet = env.cfg_write(2, int'(PREG_SCORE), 64'hFFFF_FFFF_FFFF_FFFF);
    packet = env.cfg_read(int'(TARGET_TILE), int'(TREG_ID));
    packet = env.cfg_read(int'(TARGET_TILE), int'(TREG_NTF_COUNT));
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 4; a++)
        packet = env.cfg_read(p, a);
    packet = env.cfg_read(1, int'(PREG_DECISIONS));
    wait_cfg_idle();

    // every register read back after a write to each number
    // SCORE differs from the FLOWLET data in every field, so a FLOWLET write that also lands
    // in SCORE shows on the next read.
    for (int p = 0; p < 4; p++)
      packet = env.cfg_write(p, int'(PREG_SCORE), {48'd0, 8'(8'h5A + 8'(p)), 8'h61});
    numbers = '{PREG_FLOWLET, PREG_SCORE, PREG_INJECT, PREG_STATUS, PREG_DECISIONS, PREG_NEW,
                PREG_COLLIDE, PREG_CORRECTED, PREG_UNCORRECT, PREG_NO_ROUTE, 8'h16};
    foreach (numbers[n])
      for (int p = 0; p < 4; p++) begin
        if (numbers[n] == PREG_INJECT)
          packet = env.cfg_write(p, int'(numbers[n]), 64'hA5C3_0F96_3CF0_5AA5 >> p);
        else if (numbers[n] == PREG_SCORE)
          packet = env.cfg_write(p, int'(numbers[n]), {48'd0, 8'(8'hC3 - 8'(p)), 1'b0, 3'(p), 1'b0,
                                                       3'(6 - p)});
        else
          packet = env.cfg_write(p, int'(numbers[n]), 64'hFFFF_FFFF_FFF7_E1A5 - 64'(p));
        for (int r = 0; r < 4; r++)
          packet = env.cfg_read(p, r);
        for (int r = int'(PREG_DECISIONS); r <= int'(PREG_NO_ROUTE); r++)
          packet = env.cfg_read(p, r);
      end
    for (int p = 0; p < 4; p++)
      packet = env.cfg_write(p, int'(PREG_INJECT), 64'd0);
    wait_cfg_idle();

    // malformed packets are dropped and counted, with idle cycles between flits
    env.cfg_gap_percent = 40;
    flits = '{env.header(0, 0, 1)};
    lasts = '{1};
    packet = env.cfg_bad(flits, lasts);
    flits = '{env.header(9, 1, 0), 64'h1};
    lasts = '{0, 1};
    packet = env.cfg_bad(flits, lasts);
    flits = '{env.header(int'(OP_REG_RD), 6, 0)};
    lasts = '{1};
    packet = env.cfg_bad(flits, lasts);
    flits = '{env.header(int'(OP_REG_WR), 0, int'(PREG_SCORE))};
    lasts = '{1};
    packet = env.cfg_bad(flits, lasts);
    flits = '{env.header(int'(OP_REG_RD), 1, int'(PREG_FLOWLET)), 64'h5};
    lasts = '{0, 1};
    packet = env.cfg_bad(flits, lasts);
    flits = '{env.header(int'(OP_REG_WR), 2, int'(PREG_FLOWLET)), 64'h10, 64'h20};
    lasts = '{0, 0, 1};
    packet = env.cfg_bad(flits, lasts);
    flits = '{env.header(int'(OP_ROUTE_WR), 1, 5), 64'h1};
    lasts = '{0, 1};
    packet = env.cfg_bad(flits, lasts);
    flits = '{env.header(int'(OP_ROUTE_WR), 3, 6), 64'h1, 64'h2, 64'h3};
    lasts = '{0, 0, 0, 1};
    packet = env.cfg_bad(flits, lasts);
    errors_read = env.cfg_read(int'(TARGET_TILE), int'(TREG_CFG_ERR));
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 2; a++)
        packet = env.cfg_read(p, a);
    wait_done(packet);
    if (errors_read.response != 64'd8)
      env.fail($sformatf("CFG_ERR reads %0d after eight malformed packets", errors_read.response));

    env.cfg_gap_percent = 0;

    // slot 0 and slots 4 to 7 invalid, 1 to 3 valid, for every rotation
    set_flowlet(0, 0);
    set_score(1, 1, 0);
    set_ewma(0);
    env.pick_groups(6, groups);
    for (int g = 0; g < 6; g++) begin
      env.make_route(groups[g], 100, word_a, word_b);
      if (g < 3)
        for (int s = 0; s < SLOTS; s++)
          word_b[8*s+7] = (s >= 1 && s <= 3);
      if (g == 3)
        for (int s = 0; s < SLOTS; s++)
          word_b[8*s+7] = 0;
      for (int p = 0; p < 4; p++)
        packet = env.cfg_route(p, groups[g], word_a, word_b);
    end
    wait_cfg_idle();
    found = 0;
    foreach (rotation_count[r])
      rotation_count[r] = 0;
    while (found < 7 * 3) begin
      tuple = env.random_tuple();
      rotation = env.rotation_of(tuple);
      if (rotation_count[rotation] < 3) begin
        by_rotation[rotation][rotation_count[rotation]] = tuple;
        rotation_count[rotation]++;
        found++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      sent_routed[p] = 0;
      sent_none[p] = 0;
      for (int r = 0; r < 7; r++)
        for (int n = 0; n < 3; n++) begin
          env.push_desc(p, env.make_desc(p, by_rotation[r][n], groups[n]), $urandom_range(1));
          sent_routed[p]++;
        end
      for (int n = 0; n < 5; n++) begin
        env.push_desc(p, env.make_desc(p, env.random_tuple(), groups[3]), 0);
        sent_none[p]++;
      end
    end
    wait_quiet();
    for (int p = 0; p < 4; p++)
      expect_counter(p, int'(PREG_NO_ROUTE), sent_none[p]);

    // congestion that rewards a slot outside the rotation window
    for (int g = 4; g < 6; g++)
      for (int s = 0; s < SLOTS; s++)
        env.push_ntf(groups[g], s, 8'(240 - 30 * s), 0);
    wait_quiet();
    wait_cycles(20);
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 7; r++)
        for (int n = 0; n < 3; n++)
          env.push_desc(p, env.make_desc(p, by_rotation[r][n], groups[4 + n % 2]), 0);
    wait_quiet();
    read_all_counters();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "forward":      test_forward();
      "replica":      test_replica();
      "ecc":          test_ecc();
      "collide":      test_collide();
      "backpressure": test_backpressure();
      "route":        test_route();
      "notify":       test_notify();
      "tbase":        test_tbase();
      "wrap":         test_wrap();
      "reset":        test_reset();
      "candidates":   test_candidates();
      default:        env.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  endtask
