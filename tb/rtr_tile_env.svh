  // CONSTANTS
  localparam int RING_DEPTH     = 4096;   // history of per-edge samples
  localparam int CLEAR_CYCLES   = 256;
  localparam int RESET_GRACE    = 3;      // edges after rst_n falls before outputs are judged
  localparam int TBASE_SETTLE   = 48;     // cycles after tbase_rst_n rises until time_now steps again
  localparam int CORE_SETTLE    = 20;
  localparam int ROUND_TICKS    = 96;     // longest error round of the ecc run, in time-base ticks

  localparam int PK_WRITE       = 0;
  localparam int PK_READ        = 1;
  localparam int PK_ROUTE       = 2;
  localparam int PK_CONG        = 3;
  localparam int PK_BAD         = 4;

  typedef struct packed {
    logic [DESC_WIDTH-1:0] data;
    int                    idle;
  } desc_item_t;

  typedef struct packed {
    logic [NTF_WIDTH-1:0]  data;
    int                    idle;
  } ntf_item_t;

  typedef struct packed {
    logic [TUPLE_WIDTH-1:0] tuple;
    logic [7:0]             group;
  } flow_t;

  // CONFIGURATION PACKET
  class cfg_packet;
    int          kind;
    int          target;
    int          address;
    logic [63:0] flits [$];
    bit          lasts [$];
    logic [63:0] data;
    logic [63:0] word_a;
    logic [63:0] word_b;
    longint      header_cycle;
    longint      last_cycle;
    longint      done_cycle;
    longint      header_ticks;
    bit          done;
    logic [63:0] response;
    int unsigned delivered_low [6];       // target port's decision and flag counts at the header

    function new(int kind, int target, int address);
      this.kind    = kind;
      this.target  = target;
      this.address = address;
      header_cycle = -1;
      last_cycle   = -1;
      done_cycle   = -1;
      done         = 0;
    endfunction
  endclass

  // BENCH ENVIRONMENT
  // State, checks and drivers of the bench, kept in a class so that the simulator builds each
  // function once rather than at every call.
  class rtr_tile_env;

    rtr_tile_model model;
    longint        cycle;                   // last rising edge of clk
    longint        tick_at [RING_DEPTH];
    logic          rst_at [RING_DEPTH];
    int            errors;

    desc_item_t    desc_queue [4][$];
    bit            generator_on [4];
    int            offer_percent [4];
    flow_t         flow_pool [4][$];
    int            hot_flows [4];
    int            hot_percent [4];
    bit            random_tuples [4];
    logic [7:0]    random_groups [$];
    longint        tag_sequence;
    accept_t       expected [4][$];
    int unsigned   accepted_count [4];
    int unsigned   delivered [4][6];        // decisions, then the five flags
    longint        last_accept_cycle [4];
    longint        last_south_stall [4];
    longint        stall_count [4];         // edges with the south ready low
    longint        expected_stalls [4][$];  // stall_count at each acceptance
    logic [DEC_WIDTH-1:0] last_decision [4];
    int unsigned   marked_number [4];       // decision kept in marked_decision, counted from 0
    logic [DEC_WIDTH-1:0] marked_decision [4];
    int            latency_max;
    int            ready_hold [4];
    int            ready_low_percent [4];

    ntf_item_t     ntf_queue [$];
    bit            ntf_generator_on;
    logic [7:0]    ntf_groups [$];
    int unsigned   ntf_accepted;
    longint        last_ntf_cycle;

    int            qd_period;
    logic [QD_WIDTH-1:0] qd_pending [$];
    int            qd_max_depth;

    cfg_packet     cfg_queue [$];
    int            cfg_flit_index;
    cfg_packet     response_wait [$];
    cfg_packet     route_wait;
    bit            cfg_reader_on;
    bit            reader_time_only;
    int            cfg_gap_percent;
    logic [7:0]    reader_groups [$];

    // reset tracking
    longint        reset_fall;              // first edge with rst_n low, or -1
    longint        reset_rise;              // first edge with rst_n high after it
    bit            reset_holding;           // readies must stay low
    bit            previous_in_reset;
    bit            ready_free [6];          // desc 0 to 3, ntf, cfg
    longint        ready_rise [6];
    bit            offered_at_rise [6];
    bit            reported_in_reset [4];
    longint        disturb_start [$];
    longint        disturb_end [$];

    // time register checks
    bit            time_seen;
    longint        last_core_fall;
    logic [23:0]   time_last;
    longint        time_last_header;
    longint        time_last_header_ticks;
    longint        time_last_response_ticks;

    // values driven for the coming edge and outputs seen before it
    logic          drv_desc_valid [4];
    logic          drv_dec_ready [4];
    logic          drv_ntf_valid;
    logic          drv_cfg_valid;
    logic          drv_qd_valid;
    logic [QD_WIDTH-1:0] drv_qd_depth;
    logic [DESC_WIDTH-1:0] out_desc_data [4];
    logic [NTF_WIDTH-1:0] out_ntf_data;
    logic [63:0]   out_cfg_data;
    logic          out_cfg_last;
    logic          seen_desc_ready [4];
    logic          seen_dec_valid [4];
    logic [DEC_WIDTH-1:0] seen_dec_data [4];
    logic          seen_ntf_ready;
    logic          seen_cfg_ready;
    logic          seen_rsp_valid;
    logic [63:0]   seen_rsp_data;

    function new();
      model          = new();
      errors         = 0;
      cycle          = 0;
      tag_sequence   = 0;
      latency_max    = 0;
      reset_fall     = -1;
      reset_rise     = -1;
      reset_holding  = 0;
      previous_in_reset = 0;
      route_wait     = null;
      cfg_flit_index = 0;
      last_ntf_cycle = -10;
      ntf_accepted   = 0;
      qd_period      = 0;
      qd_max_depth   = 15;
      time_seen      = 0;
      last_core_fall = -1;
      ntf_generator_on = 0;
      cfg_reader_on  = 0;
      reader_time_only = 0;
      cfg_gap_percent  = 0;
      for (int p = 0; p < 4; p++) begin
        generator_on[p]      = 0;
        offer_percent[p]     = 100;
        hot_flows[p]         = 0;
        hot_percent[p]       = 0;
        random_tuples[p]     = 0;
        ready_hold[p]        = 0;
        ready_low_percent[p] = 0;
        drv_desc_valid[p]    = 0;
        drv_dec_ready[p]     = 0;
        seen_desc_ready[p]   = 0;
        seen_dec_valid[p]    = 0;
        seen_dec_data[p]     = '0;
        out_desc_data[p]     = '0;
        accepted_count[p]    = 0;
        last_accept_cycle[p] = 0;
        last_south_stall[p]  = 0;
        stall_count[p]       = 0;
        last_decision[p]     = '0;
        marked_number[p]     = '1;
        marked_decision[p]   = '0;
        for (int i = 0; i < 6; i++)
          delivered[p][i] = 0;
      end
      drv_ntf_valid  = 0;
      drv_cfg_valid  = 0;
      drv_qd_valid   = 0;
      drv_qd_depth   = '0;
      out_ntf_data   = '0;
      out_cfg_data   = '0;
      out_cfg_last   = 0;
      seen_ntf_ready = 0;
      seen_cfg_ready = 0;
      seen_rsp_valid = 0;
      seen_rsp_data  = '0;
      foreach (rst_at[i])
        rst_at[i] = 0;
      foreach (tick_at[i])
        tick_at[i] = 0;
    endfunction

    function void record_edge(longint edge_count, longint ticks, logic reset_pin);
      cycle = edge_count;
      tick_at[cycle % RING_DEPTH] = ticks;
      rst_at[cycle % RING_DEPTH]  = reset_pin;
    endfunction

    function void step();
      resolve_edge();
    endfunction

    // REPORTING
    function automatic void fail(string message);
      errors++;
      $display("[cycle %0d] MISMATCH %s", cycle, message);
      if (errors == 1)
        $display("BENCH FAIL");
      $error("%s", message);
    endfunction

    function automatic string decision_text(logic [DEC_WIDTH-1:0] d);
      return $sformatf("tag %h port %0d nonmin %0d group %0d length %0d class %0d index %0d flags %b",
                       d[O_TAG +: 48], d[O_PORT +: 7], d[O_NONMIN], d[O_GROUP +: 8],
                       d[O_LENGTH +: 14], d[O_CLASS +: 2], d[O_INDEX +: 10], d[O_FLAGS +: 6]);
    endfunction

    // TIME MARKS
    function automatic time_mark_t mark_of(longint at_cycle, longint ticks, longint ticks_late);
      time_mark_t mark;
      mark.ticks_low  = ticks;
      mark.ticks_high = ticks_late;
      mark.epoch  = 0;
      mark.stable = 1;
      foreach (disturb_start[i])
        if (disturb_start[i] <= at_cycle) begin
          mark.epoch++;
          if (disturb_end[i] < 0 || at_cycle <= disturb_end[i])
            mark.stable = 0;
        end
      return mark;
    endfunction

    function automatic void disturb_begin(longint at_cycle);
      disturb_start.push_back(at_cycle - 4);
      disturb_end.push_back(-1);
    endfunction

    function automatic void disturb_finish(longint until_cycle);
      foreach (disturb_end[i])
        if (disturb_end[i] < 0)
          disturb_end[i] = until_cycle;
    endfunction

    // STIMULUS
    function automatic logic [QD_WIDTH-1:0] random_depths(int maximum);
      logic [QD_WIDTH-1:0] depth;
      for (int p = 0; p < PORTS; p++)
        depth[QD_BITS*p +: QD_BITS] = 4'($urandom_range(maximum));
      return depth;
    endfunction

    function automatic logic [TUPLE_WIDTH-1:0] random_tuple();
      logic [TUPLE_WIDTH-1:0] tuple;
      tuple = {$urandom, $urandom, $urandom, $urandom};
      tuple[D_PROTO +: 8] = ($urandom_range(1)) ? 8'd6 : 8'd17;
      return tuple;
    endfunction

    function automatic logic [DESC_WIDTH-1:0] make_desc(int port, logic [TUPLE_WIDTH-1:0] tuple,
                                                         logic [7:0] group);
      logic [DESC_WIDTH-1:0] desc;
      tag_sequence++;
      desc = '0;
      desc[TUPLE_WIDTH-1:0]  = tuple;
      desc[D_GROUP +: 8]     = group;
      desc[D_LENGTH +: 14]   = 14'($urandom_range(16383, 64));
      desc[D_TAG +: 48]      = {8'(port), 8'($urandom), 32'(tag_sequence)};
      desc[D_CLASS +: 2]     = 2'($urandom);
      return desc;
    endfunction

    function automatic logic [DESC_WIDTH-1:0] generate_desc(int port);
      flow_t flow;
      int    pick;
      if (random_tuples[port] || flow_pool[port].size() == 0) begin
        flow.tuple = random_tuple();
        flow.group = random_groups[$urandom_range(random_groups.size() - 1)];
      end else begin
        if (hot_flows[port] > 0 && $urandom_range(99) < hot_percent[port])
          pick = $urandom_range(hot_flows[port] - 1);
        else
          pick = $urandom_range(flow_pool[port].size() - 1);
        flow = flow_pool[port][pick];
      end
      return make_desc(port, flow.tuple, flow.group);
    endfunction

    function automatic void push_desc(int port, logic [DESC_WIDTH-1:0] data, int idle);
      desc_item_t item;
      item.data = data;
      item.idle = idle;
      desc_queue[port].push_back(item);
    endfunction

    function automatic void push_ntf(logic [7:0] group, int slot, logic [7:0] sample, int idle);
      ntf_item_t item;
      item.data = '0;
      item.data[N_GROUP +: 8]  = group;
      item.data[N_SLOT +: 3]   = 3'(slot);
      item.data[N_SAMPLE +: 8] = sample;
      item.idle = idle;
      ntf_queue.push_back(item);
    endfunction

    // Route entry with distinct egress ports, so that a decision names its slot.
    function automatic void make_route(logic [7:0] group, int valid_percent,
                                       output logic [63:0] word_a, output logic [63:0] word_b);
      bit used [PORTS];
      int port;
      foreach (used[i])
        used[i] = 0;
      word_a = '0;
      word_b = '0;
      word_a[7:0] = group;
      for (int s = 1; s < SLOTS; s++) begin
        word_a[8*s +: 8] = 8'($urandom);
        if (word_a[8*s +: 8] == group)
          word_a[8*s +: 8] = group + 8'd1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        do
          port = $urandom_range(PORTS - 1);
        while (used[port]);
        used[port] = 1;
        word_b[8*s +: 8] = {($urandom_range(99) < valid_percent) ? 1'b1 : 1'b0, 7'(port)};
      end
    endfunction

    // CONFIGURATION PACKETS
    function automatic logic [63:0] header(int opcode, int target, int address);
      logic [63:0] flit;
      flit = '0;
      flit[C_OP +: 4]     = 4'(opcode);
      flit[C_TARGET +: 3] = 3'(target);
      flit[C_ADDR +: 8]   = 8'(address);
      return flit;
    endfunction

    function automatic cfg_packet cfg_write(int target, int address, logic [63:0] data);
      cfg_packet packet;
      packet = new(PK_WRITE, target, address);
      packet.data = data;
      packet.flits.push_back(header(OP_REG_WR, target, address));
      packet.lasts.push_back(0);
      packet.flits.push_back(data);
      packet.lasts.push_back(1);
      cfg_queue.push_back(packet);
      return packet;
    endfunction

    function automatic cfg_packet cfg_read(int target, int address);
      cfg_packet packet;
      packet = new(PK_READ, target, address);
      packet.flits.push_back(header(OP_REG_RD, target, address));
      packet.lasts.push_back(1);
      cfg_queue.push_back(packet);
      return packet;
    endfunction

    function automatic cfg_packet cfg_route(int part, logic [7:0] group, logic [63:0] word_a,
                                            logic [63:0] word_b);
      cfg_packet packet;
      packet = new(PK_ROUTE, part, int'(group));
      packet.word_a = word_a;
      packet.word_b = word_b;
      packet.flits.push_back(header(OP_ROUTE_WR, part, int'(group)));
      packet.lasts.push_back(0);
      packet.flits.push_back(word_a);
      packet.lasts.push_back(0);
      packet.flits.push_back(word_b);
      packet.lasts.push_back(1);
      cfg_queue.push_back(packet);
      return packet;
    endfunction

    function automatic cfg_packet cfg_congestion(logic [7:0] group);
      cfg_packet packet;
      packet = new(PK_CONG, int'(TARGET_TILE), int'(group));
      packet.flits.push_back(header(OP_CONG_RD, int'(TARGET_TILE), int'(group)));
      packet.lasts.push_back(1);
      cfg_queue.push_back(packet);
      return packet;
    endfunction

    function automatic cfg_packet cfg_bad(logic [63:0] flits [$], bit lasts [$]);
      cfg_packet packet;
      packet = new(PK_BAD, 0, 0);
      packet.flits = flits;
      packet.lasts = lasts;
      cfg_queue.push_back(packet);
      return packet;
    endfunction

    // RESPONSE CHECKS
    function automatic void check_counter(cfg_packet packet, int which, logic [63:0] value);
      int unsigned low;
      int unsigned high;
      low  = packet.delivered_low[which];
      high = low + (accepted_count[packet.target] - packet.delivered_low[0]);
      if (value[63:32] != 0 || value[31:0] < low || value[31:0] > high)
        fail($sformatf("partition %0d counter 0x%02h reads %0d, expected %0d to %0d",
                       packet.target, packet.address, value, low, high));
    endfunction

    function automatic void check_time(cfg_packet packet, logic [63:0] value, longint at_cycle);
      longint low;
      longint high;
      longint step;
      if (value[63:24] != 0)
        fail($sformatf("TIME reads 0x%h with bits above 23 set", value));
      // a read begun before a core reset answers from the old time, which may run ahead
      if (packet.header_cycle < last_core_fall)
        return;
      if (time_seen) begin
        step = longint'(value[23:0]) - longint'(time_last);
        if (step < 0)
          fail($sformatf("time_now went backwards from %0d to %0d", time_last, value[23:0]));
        if (mark_of(time_last_header, 0, 0).stable && mark_of(at_cycle, 0, 0).stable &&
            mark_of(time_last_header, 0, 0).epoch == mark_of(at_cycle, 0, 0).epoch) begin
          low  = packet.header_ticks - time_last_response_ticks - 2;
          high = tick_at[at_cycle % RING_DEPTH] - time_last_header_ticks + 2;
          if (step < low || step > high)
            fail($sformatf("TIME advanced by %0d ticks, expected %0d to %0d", step, low, high));
        end
      end
      time_seen          = 1;
      time_last          = value[23:0];
      time_last_header         = packet.header_cycle;
      time_last_header_ticks   = packet.header_ticks;
      time_last_response_ticks = tick_at[at_cycle % RING_DEPTH];
    endfunction

    function automatic void check_response(cfg_packet packet, logic [63:0] value, longint at_cycle);
      logic [63:0] wanted;
      rtr_part_model part;
      packet.response = value;
      if ($isunknown(value)) begin
        fail($sformatf("read response has unknown bits: %h", value));
        return;
      end
      if (packet.kind == PK_CONG) begin
        if (!model.congestion_read_ok(packet.address, packet.header_cycle, at_cycle, value, wanted))
          fail($sformatf("congestion read of group %0d returns %h, expected %h",
                         packet.address, value, wanted));
        return;
      end
      if (packet.target == int'(TARGET_TILE)) begin
        case (8'(packet.address))
          TREG_ID:        wanted = 64'(TILE_ID);
          TREG_EWMA:      wanted = 64'(model.ewma_shift);
          TREG_CFG_ERR:   wanted = 64'(model.cfg_errors);
          TREG_NTF_COUNT: begin
            if (value[31:0] < model.ntf_count_until(packet.header_cycle - 2) ||
                value[31:0] > model.ntf_count_until(at_cycle) || value[63:32] != 0)
              fail($sformatf("NTF_COUNT reads %0d, expected %0d to %0d", value,
                             model.ntf_count_until(packet.header_cycle - 2),
                             model.ntf_count_until(at_cycle)));
            return;
          end
          TREG_TIME: begin
            check_time(packet, value, at_cycle);
            return;
          end
          default:        wanted = '0;
        endcase
        if (value != wanted)
          fail($sformatf("tile register 0x%02h reads %h, expected %h", packet.address, value, wanted));
        return;
      end
      part = model.parts[packet.target];
      case (8'(packet.address))
        PREG_DECISIONS: check_counter(packet, 0, value);
        PREG_NEW:       check_counter(packet, 1 + F_NEW, value);
        PREG_COLLIDE:   check_counter(packet, 1 + F_COLLISION, value);
        PREG_CORRECTED: check_counter(packet, 1 + F_CORRECTED, value);
        PREG_UNCORRECT: check_counter(packet, 1 + F_UNCORRECT, value);
        PREG_NO_ROUTE:  check_counter(packet, 1 + F_NO_ROUTE, value);
        default: begin
          wanted = part.read_register(8'(packet.address));
          if (value != wanted)
            fail($sformatf("partition %0d register 0x%02h reads %h, expected %h",
                           packet.target, packet.address, value, wanted));
        end
      endcase
    endfunction

    // EDGE RESOLUTION
    // Every transfer of the last rising edge follows from what was driven before it and from the
    // outputs seen in the cycle before it, so nothing is sampled at an edge.
    function automatic void resolve_edge();
      longint  k;
      bit      in_reset;
      bit      grace;
      accept_t acc;
      logic [DEC_WIDTH-1:0] wanted;
      longint  stalls;
      cfg_packet packet;
      logic    readies [6];

      k = cycle;
      in_reset = (rst_at[k % RING_DEPTH] !== 1'b1);
      if (in_reset && !previous_in_reset) begin
        reset_fall = k;
        last_core_fall = k;
        reset_rise = -1;
        reset_holding = 1;
        foreach (ready_free[i])
          ready_free[i] = 0;
        foreach (reported_in_reset[i])
          reported_in_reset[i] = 0;
        disturb_begin(k);
        flush_configuration();
      end
      if (!in_reset && previous_in_reset) begin
        reset_rise = k;
        disturb_finish(k + CORE_SETTLE);
      end
      previous_in_reset = in_reset;
      grace = (reset_fall >= 0) && (k < reset_fall + RESET_GRACE + 1) && (k >= reset_fall);

      // readies through reset and clear
      for (int p = 0; p < 4; p++)
        readies[p] = seen_desc_ready[p];
      readies[4] = seen_ntf_ready;
      readies[5] = seen_cfg_ready;
      if (reset_holding && !grace) begin
        for (int i = 0; i < 6; i++)
          if (!ready_free[i]) begin
            if (readies[i] === 1'b1) begin
              if (reset_rise < 0 || k < reset_rise + CLEAR_CYCLES)
                fail($sformatf("ready %0d high at edge %0d, before the clear after reset is over",
                               i, k));
              ready_free[i] = 1;
              ready_rise[i] = k;
              if (i < 4)
                offered_at_rise[i] = drv_desc_valid[i];
              else if (i == 4)
                offered_at_rise[i] = drv_ntf_valid;
              else
                offered_at_rise[i] = drv_cfg_valid;
            end else if (readies[i] !== 1'b0)
              fail($sformatf("ready %0d unknown during reset", i));
          end
        if (ready_free[0] && ready_free[1] && ready_free[2] && ready_free[3] && ready_free[4] &&
            ready_free[5]) begin
          reset_holding = 0;
          reset_fall = -1;
        end else if (reset_rise >= 0 && k > reset_rise + CLEAR_CYCLES + 200) begin
          fail("readies stay low long after the clear");
          $finish;
        end
      end

      // control outputs known outside reset
      if (!reset_holding && !grace)
        for (int i = 0; i < 6; i++)
          if (readies[i] !== 1'b0 && readies[i] !== 1'b1)
            fail($sformatf("ready %0d unknown", i));

      // north links
      for (int p = 0; p < 4; p++) begin
        if (!reset_holding && !grace && seen_dec_valid[p] !== 1'b0 && seen_dec_valid[p] !== 1'b1)
          fail($sformatf("dec%0d_valid unknown", p));
        if (reset_holding && !grace && seen_dec_valid[p] !== 1'b0 && expected[p].size() == 0 &&
            !reported_in_reset[p]) begin
          fail($sformatf("dec%0d_valid not low during reset", p));
          reported_in_reset[p] = 1;
        end
        if (seen_dec_valid[p] === 1'b1 && drv_dec_ready[p]) begin
          if (expected[p].size() == 0) begin
            if (!grace && !reset_holding)
              fail($sformatf("port %0d decision with no descriptor: %s", p,
                             decision_text(seen_dec_data[p])));
          end else begin
            acc = expected[p].pop_front();
            stalls = stall_count[p] - expected_stalls[p].pop_front();
            // A descriptor held in the two-entry south skid behind a stalled partition reads
            // its tables and stamp later, by up to two cycles plus each cycle of low ready.
            if (last_south_stall[p] >= acc.cycle - 2) begin
              acc.late_cycle = acc.cycle + 2 + stalls;
              if (acc.late_cycle > k)
                acc.late_cycle = k;
              acc.mark = mark_of(acc.cycle, acc.mark.ticks_low,
                                 tick_at[acc.late_cycle % RING_DEPTH]);
            end else begin
              acc.late_cycle = acc.cycle;
              acc.mark = mark_of(acc.cycle, acc.mark.ticks_low, acc.mark.ticks_low);
            end
            if ($isunknown(seen_dec_data[p]))
              fail($sformatf("port %0d decision has unknown bits: %h", p, seen_dec_data[p]));
            else if (!model.check_decision(p, acc, seen_dec_data[p], wanted))
              fail($sformatf("port %0d descriptor of edge %0d:\n    seen     %s\n    expected %s\n    %s",
                             p, acc.cycle, decision_text(seen_dec_data[p]), decision_text(wanted),
                             model.explanation));
            if (int'(k - acc.cycle) > latency_max)
              latency_max = int'(k - acc.cycle);
            if (delivered[p][0] == marked_number[p])
              marked_decision[p] = seen_dec_data[p];
            delivered[p][0]++;
            last_decision[p] = seen_dec_data[p];
            for (int f = 0; f < 5; f++)
              if (seen_dec_data[p][O_FLAGS + f])
                delivered[p][1 + f]++;
          end
        end
      end
      if (grace && k == reset_fall + RESET_GRACE) begin
        for (int p = 0; p < 4; p++) begin
          expected[p].delete();
          expected_stalls[p].delete();
        end
        core_reset_model(k);
      end

      // south links
      for (int p = 0; p < 4; p++)
        if (seen_desc_ready[p] !== 1'b1) begin
          last_south_stall[p] = k;
          stall_count[p]++;
        end
      for (int p = 0; p < 4; p++)
        if (drv_desc_valid[p] && seen_desc_ready[p] === 1'b1) begin
          if (!in_reset) begin
            acc.data       = desc_queue[p][0].data;
            acc.cycle      = k;
            acc.mark.ticks_low  = tick_at[k % RING_DEPTH];
            acc.mark.ticks_high = acc.mark.ticks_low;
            acc.mark.epoch = 0;
            acc.mark.stable = 1;
            expected[p].push_back(acc);
            expected_stalls[p].push_back(stall_count[p]);
            accepted_count[p]++;
            last_accept_cycle[p] = k;
          end
          void'(desc_queue[p].pop_front());
          drv_desc_valid[p] = 0;
        end

      // notifications
      if (last_ntf_cycle == k - 1 && seen_ntf_ready !== 1'b0 && !in_reset)
        fail("ntf_ready high in the cycle after an accepted notification");
      if (drv_ntf_valid && seen_ntf_ready === 1'b1) begin
        if (!in_reset) begin
          model.notify(k, ntf_queue[0].data);
          ntf_accepted++;
          last_ntf_cycle = k;
        end
        void'(ntf_queue.pop_front());
        drv_ntf_valid = 0;
      end

      // queue depth
      if (drv_qd_valid && !in_reset)
        model.qd_load(k, drv_qd_depth);

      // route write done
      if (route_wait != null && k > route_wait.last_cycle && seen_cfg_ready === 1'b1) begin
        route_wait.done_cycle = k;
        route_wait.done = 1;
        model.parts[route_wait.target].route_done(k);
        route_wait = null;
      end

      // configuration flits, never taken while a read or a route write is outstanding
      if (drv_cfg_valid && seen_cfg_ready === 1'b1 && cfg_queue.size() > 0) begin
        packet = cfg_queue[0];
        if (!in_reset && (route_wait != null ||
                          response_wait.size() > ((seen_rsp_valid === 1'b1) ? 1 : 0)))
          fail("cfg_ready high while a read or a route write is outstanding");
        if (!in_reset) begin
          if (cfg_flit_index == 0) begin
            packet.header_cycle = k;
            packet.header_ticks = tick_at[k % RING_DEPTH];
            if (packet.target < 4) begin
              for (int i = 0; i < 6; i++)
                packet.delivered_low[i] = delivered[packet.target][i];
            end
            if (packet.kind == PK_ROUTE)
              model.parts[packet.target].route_header(packet.address, k, packet.word_a,
                                                      packet.word_b);
          end
        end
        cfg_flit_index++;
        drv_cfg_valid = 0;
        if (cfg_flit_index == packet.flits.size()) begin
          void'(cfg_queue.pop_front());
          cfg_flit_index = 0;
          packet.last_cycle = k;
          if (!in_reset)
            case (packet.kind)
              PK_WRITE: begin
                if (packet.target == int'(TARGET_TILE)) begin
                  if (8'(packet.address) == TREG_EWMA)
                    model.ewma_shift = int'(packet.data[2:0]);
                end else
                  model.parts[packet.target].write_register(8'(packet.address), packet.data);
                packet.done = 1;
              end
              PK_READ, PK_CONG:
                response_wait.push_back(packet);
              PK_ROUTE:
                route_wait = packet;
              default: begin
                model.cfg_errors++;
                packet.done = 1;
              end
            endcase
          else
            packet.done = 1;
        end
      end

      // read responses
      if (seen_rsp_valid === 1'b1) begin
        if (response_wait.size() == 0) begin
          if (!grace)
            fail($sformatf("read response with no read: %h", seen_rsp_data));
        end else begin
          packet = response_wait.pop_front();
          check_response(packet, seen_rsp_data, k);
          packet.done_cycle = k;
          packet.done = 1;
        end
      end else if (seen_rsp_valid !== 1'b0 && !grace)
        fail("cfg_rsp_valid unknown");
      if (grace && k == reset_fall + RESET_GRACE) begin
        foreach (response_wait[i])
          response_wait[i].done = 1;
        response_wait.delete();
      end
    endfunction

    function automatic void core_reset_model(longint k);
      model.reset(k);
      for (int p = 0; p < 4; p++) begin
        accepted_count[p] = 0;
        for (int i = 0; i < 6; i++)
          delivered[p][i] = 0;
      end
      ntf_accepted = 0;
    endfunction

    function automatic void flush_configuration();
      foreach (cfg_queue[i])
        cfg_queue[i].done = 1;
      cfg_queue.delete();
      cfg_flit_index = 0;
      if (route_wait != null)
        route_wait.done = 1;
      route_wait = null;
      time_seen = 0;
    endfunction

    // DRIVERS
    function automatic void drive_inputs();
      desc_item_t item;
      ntf_item_t  note;
      cfg_packet  packet;
      cfg_packet  read;

      for (int p = 0; p < 4; p++) begin
        if (!drv_desc_valid[p]) begin
          if (desc_queue[p].size() == 0 && generator_on[p] && $urandom_range(99) < offer_percent[p])
            push_desc(p, generate_desc(p), 0);
          if (desc_queue[p].size() > 0) begin
            item = desc_queue[p][0];
            if (item.idle > 0) begin
              item.idle--;
              desc_queue[p][0] = item;
            end else
              drv_desc_valid[p] = 1;
          end
        end
        if (drv_desc_valid[p])
          out_desc_data[p] = desc_queue[p][0].data;

        drv_dec_ready[p] = 1;
        if (ready_hold[p] > 0) begin
          drv_dec_ready[p] = 0;
          ready_hold[p]--;
        end else if (ready_low_percent[p] > 0 && $urandom_range(99) < ready_low_percent[p])
          drv_dec_ready[p] = 0;
      end

      if (!drv_ntf_valid) begin
        if (ntf_queue.size() == 0 && ntf_generator_on && ntf_groups.size() > 0)
          push_ntf(ntf_groups[$urandom_range(ntf_groups.size() - 1)], $urandom_range(7),
                   8'($urandom), 0);
        if (ntf_queue.size() > 0) begin
          note = ntf_queue[0];
          if (note.idle > 0) begin
            note.idle--;
            ntf_queue[0] = note;
          end else
            drv_ntf_valid = 1;
        end
      end
      if (drv_ntf_valid)
        out_ntf_data = ntf_queue[0].data;

      drv_qd_valid = 0;
      if (qd_pending.size() > 0) begin
        drv_qd_valid = 1;
        drv_qd_depth = qd_pending.pop_front();
      end else if (qd_period > 0 && $urandom_range(qd_period - 1) == 0) begin
        drv_qd_valid = 1;
        drv_qd_depth = random_depths(qd_max_depth);
      end

      if (cfg_queue.size() == 0 && cfg_reader_on && route_wait == null &&
          response_wait.size() == 0) begin
        case (reader_time_only ? 0 : $urandom_range(5))
          0:       read = cfg_read(int'(TARGET_TILE), int'(TREG_TIME));
          1:       read = cfg_read(int'(TARGET_TILE), int'(TREG_NTF_COUNT));
          2, 3:    read = cfg_congestion(reader_groups[$urandom_range(reader_groups.size() - 1)]);
          default: read = cfg_read($urandom_range(3), int'(PREG_DECISIONS) + $urandom_range(5));
        endcase
      end
      // an offered flit stays until taken; a new one may wait a cycle
      if (!drv_cfg_valid && cfg_gap_percent > 0 && $urandom_range(99) < cfg_gap_percent)
        return;
      drv_cfg_valid = 0;
      if (cfg_queue.size() > 0) begin
        packet = cfg_queue[0];
        drv_cfg_valid = 1;
        out_cfg_data = packet.flits[cfg_flit_index];
        out_cfg_last = packet.lasts[cfg_flit_index];
      end
    endfunction

    function automatic bit traffic_idle();
      for (int p = 0; p < 4; p++)
        if (desc_queue[p].size() > 0 || expected[p].size() > 0 || drv_desc_valid[p])
          return 0;
      return (ntf_queue.size() == 0 && !drv_ntf_valid);
    endfunction

    function automatic void pick_groups(int count, output logic [7:0] groups [$]);
      bit taken [GROUPS];
      int group;
      foreach (taken[i])
        taken[i] = 0;
      groups.delete();
      while (groups.size() < count) begin
        group = $urandom_range(GROUPS - 1);
        if (!taken[group]) begin
          taken[group] = 1;
          groups.push_back(8'(group));
        end
      end
    endfunction

    function automatic void fill_pool(int port, int count, logic [7:0] groups [$]);
      flow_t flow;
      flow_pool[port].delete();
      for (int i = 0; i < count; i++) begin
        flow.tuple = random_tuple();
        flow.group = groups[$urandom_range(groups.size() - 1)];
        flow_pool[port].push_back(flow);
      end
    endfunction

    // A tuple whose index has the given bank or row, or both.
    function automatic logic [TUPLE_WIDTH-1:0] tuple_with_index(int index, int mask);
      logic [TUPLE_WIDTH-1:0] tuple;
      do
        tuple = random_tuple();
      while ((flow_index({72'd0, tuple}) & mask) != (index & mask));
      return tuple;
    endfunction

    function automatic int rotation_of(logic [TUPLE_WIDTH-1:0] tuple);
      logic [63:0] hash;
      hash = flow_hash(tuple);
      return int'(hash[ROT_LSB +: 4]) % 7;
    endfunction
  endclass
