// Reference model of the Clarion-RTR tile: decisions, tables, registers and the congestion average.
package rtr_model_pkg;

  import rtr_pkg::*;

  // TYPES
  typedef struct packed {
    longint ticks_low;                    // time-base edges since the start, at acceptance
    longint ticks_high;                   // later where the descriptor may have waited
    int     epoch;                        // advances at every reset of either domain
    bit     stable;                       // time_now follows the count at a fixed offset
  } time_mark_t;

  typedef struct packed {
    logic [DESC_WIDTH-1:0] data;
    longint                cycle;         // clk edge of acceptance at the south pins
    longint                late_cycle;    // latest edge at which it may still read the tables
    time_mark_t            mark;
  } accept_t;

  typedef struct packed {
    bit                    valid;
    logic [TAG_WIDTH-1:0]  tag;
    logic [2:0]            slot;
    time_mark_t            mark;
    longint                write_cycle;   // acceptance cycle of the descriptor that wrote it
    int                    error_bits;    // bits flipped by INJECT in the stored word
  } flowlet_t;

  typedef struct packed {
    int          group;
    longint      header_cycle;
    longint      done_cycle;              // -1 while the done flit is outstanding
    logic [63:0] word_a;
    logic [63:0] word_b;
  } route_write_t;

  typedef struct packed {
    longint      cycle;
    int          group;
    int          slot;
    logic [7:0]  value;                   // the byte after the update
  } notification_t;

  typedef struct packed {
    longint                cycle;
    logic [QD_WIDTH-1:0]   depth;
  } qd_load_t;

  // HASH
  function automatic logic [63:0] flow_hash(logic [TUPLE_WIDTH-1:0] tuple);
    logic [63:0] crc;
    logic        feedback;
    crc = '0;
    for (int i = TUPLE_WIDTH - 1; i >= 0; i--) begin
      feedback = crc[63] ^ tuple[i];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ HASH_POLY;
    end
    return crc;
  endfunction

  function automatic int flow_index(logic [DESC_WIDTH-1:0] desc);
    logic [63:0] hash;
    hash = flow_hash(desc[TUPLE_WIDTH-1:0]);
    return int'(hash[INDEX_WIDTH-1:0]);
  endfunction

  // CONGESTION AVERAGE
  function automatic logic [7:0] ewma_step(logic [7:0] average, logic [7:0] sample, int shift);
    int difference;
    int step;
    difference = int'(sample) - int'(average);
    if (difference > 0) begin
      step = (difference + (1 << shift) - 1) >> shift;
      return average + 8'(step);
    end
    if (difference < 0) begin
      step = (-difference + (1 << shift) - 1) >> shift;
      return average - 8'(step);
    end
    return average;
  endfunction

  function automatic int count_ones(logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // GAP AGAINST THRESHOLD
  // The stamp is within one tick of the count at acceptance, so a gap within one epoch is known to
  // two ticks. A gap across a reset of either clock only reads shorter than the time elapsed.
  function automatic void gap_outcomes(time_mark_t written, time_mark_t now, int threshold,
                                       int resolution, output bit keep_possible,
                                       output bit new_possible);
    longint low;
    longint high;
    longint unit;
    longint gap_low;
    longint gap_high;
    longint position;
    longint segment_end;
    if (written.epoch == now.epoch && written.stable && now.stable)
      low = now.ticks_low - written.ticks_high - 2;
    else
      low = 0;
    high = now.ticks_high - written.ticks_low + 2;
    if (low < 0)
      low = 0;
    if (high < 0)
      high = 0;
    unit     = longint'(1) << resolution;
    gap_low  = low / unit;
    gap_high = (high + unit - 1) / unit;
    keep_possible = 0;
    new_possible  = 0;
    if (gap_high - gap_low >= 65536) begin
      keep_possible = 1;
      new_possible  = 1;
      return;
    end
    position = gap_low;
    while (position <= gap_high) begin
      segment_end = position | 64'hFFFF;
      if (segment_end > gap_high)
        segment_end = gap_high;
      if ((position & 64'hFFFF) <= longint'(threshold))
        keep_possible = 1;
      if ((segment_end & 64'hFFFF) > longint'(threshold))
        new_possible = 1;
      position = segment_end + 1;
    end
  endfunction

  // PARTITION
  class rtr_part_model;
    int          id;
    int          candidates;

    int          threshold;
    int          resolution;
    int          min_hops;
    int          other_hops;
    int          bias;
    logic [63:0] inject;

    int unsigned decisions;
    int unsigned news;
    int unsigned collisions;
    int unsigned corrections;
    int unsigned uncorrectables;
    int unsigned no_routes;

    flowlet_t     flowlet [1 << INDEX_WIDTH];
    logic [63:0]  route_a [GROUPS];
    logic [63:0]  route_b [GROUPS];
    route_write_t route_writes [$];
    logic [7:0]   replica [GROUPS][SLOTS];
    int           ntf_pointer;            // first notification not yet in the replica
    int           qd_pointer;             // queue-depth load in use

    function new(int part_id);
      id = part_id;
      candidates = CANDIDATES;
      reset();
    endfunction

    function void reset();
      threshold  = 64;
      resolution = 0;
      min_hops   = 1;
      other_hops = 2;
      bias       = 0;
      inject     = '0;
      decisions      = 0;
      news           = 0;
      collisions     = 0;
      corrections    = 0;
      uncorrectables = 0;
      no_routes      = 0;
      foreach (flowlet[i])
        flowlet[i] = '0;
      foreach (route_a[g]) begin
        route_a[g] = '0;
        route_b[g] = '0;
      end
      route_writes.delete();
      foreach (replica[g, s])
        replica[g][s] = '0;
      ntf_pointer = 0;
      qd_pointer  = 0;
    endfunction

    function void write_register(logic [7:0] address, logic [63:0] data);
      case (address)
        PREG_FLOWLET: begin
          threshold  = int'(data[15:0]);
          resolution = (data[19:16] > 8) ? 8 : int'(data[19:16]);
        end
        PREG_SCORE: begin
          min_hops   = int'(data[2:0]);
          other_hops = int'(data[6:4]);
          bias       = int'(data[15:8]);
        end
        PREG_INJECT:
          inject = data;
        default: ;
      endcase
    endfunction

    // Registers whose value is fixed between accesses; counters are checked by the bench.
    function logic [63:0] read_register(logic [7:0] address);
      logic [63:0] value;
      value = '0;
      case (address)
        PREG_FLOWLET: begin
          value[15:0]  = 16'(threshold);
          value[19:16] = 4'(resolution);
        end
        PREG_SCORE: begin
          value[2:0]  = 3'(min_hops);
          value[6:4]  = 3'(other_hops);
          value[15:8] = 8'(bias);
        end
        PREG_INJECT:
          value = inject;
        PREG_STATUS: begin
          value[1:0] = 2'(id);
          value[6:4] = 3'(candidates);
        end
        default: ;
      endcase
      return value;
    endfunction

    function void route_header(int group, longint cycle, logic [63:0] word_a, logic [63:0] word_b);
      route_write_t write;
      write.group        = group;
      write.header_cycle = cycle;
      write.done_cycle   = -1;
      write.word_a       = word_a;
      write.word_b       = word_b;
      route_writes.push_back(write);
    endfunction

    function void route_done(longint cycle);
      foreach (route_writes[i])
        if (route_writes[i].done_cycle < 0) begin
          route_writes[i].done_cycle = cycle;
          return;
        end
    endfunction

    // Writes whose done edge lies before this acceptance are final for every later descriptor.
    function void commit_routes(longint cycle);
      while (route_writes.size() > 0 && route_writes[0].done_cycle >= 0 &&
             route_writes[0].done_cycle < cycle) begin
        route_a[route_writes[0].group] = route_writes[0].word_a;
        route_b[route_writes[0].group] = route_writes[0].word_b;
        void'(route_writes.pop_front());
      end
    endfunction

    function bit route_pending(int group);
      foreach (route_writes[i])
        if (route_writes[i].group == group)
          return 1;
      return 0;
    endfunction

    // One decision for fixed choices of every free input.
    function void decide(logic [DESC_WIDTH-1:0] desc, logic [63:0] word_a, logic [63:0] word_b,
                         logic [QD_WIDTH-1:0] depth, logic [7:0] congestion [SLOTS],
                         bit gap_within, int check_state, output logic [DEC_WIDTH-1:0] decision,
                         output flowlet_t written, input accept_t acc);
      logic [63:0] hash;
      int          index;
      logic [TAG_WIDTH-1:0] tag;
      int          first;
      int          chosen [SLOTS];
      int          chosen_count;
      int          taken;
      int          slot;
      int          score;
      int          best_slot;
      int          best_score;
      int          port;
      int          hops;
      flowlet_t    entry;
      bit          entry_valid;
      bit          keep;
      bit          no_route;
      int          sent_slot;
      logic [5:0]  flags;

      hash  = flow_hash(desc[TUPLE_WIDTH-1:0]);
      index = int'(hash[INDEX_WIDTH-1:0]);
      tag   = hash[INDEX_WIDTH+TAG_WIDTH-1:INDEX_WIDTH];
      first = 1 + int'(hash[ROT_LSB+3:ROT_LSB]) % 7;

      // candidates
      chosen_count = 0;
      if (word_b[7]) begin
        chosen[0] = 0;
        chosen_count = 1;
      end
      taken = 0;
      for (int step = 0; step < 7; step++) begin
        slot = ((first - 1 + step) % 7) + 1;
        if (word_b[8*slot+7] && taken < candidates - 1) begin
          chosen[chosen_count] = slot;
          chosen_count++;
          taken++;
        end
      end

      // scores and best
      best_slot  = -1;
      best_score = 0;
      for (int c = 0; c < chosen_count; c++) begin
        slot  = chosen[c];
        port  = int'(word_b[8*slot +: 7]);
        hops  = (slot == 0) ? min_hops : other_hops;
        score = hops * (int'(depth[QD_BITS*port +: QD_BITS]) + int'(congestion[slot]));
        if (slot != 0)
          score += bias;
        if (best_slot < 0 || score < best_score || (score == best_score && slot < best_slot)) begin
          best_slot  = slot;
          best_score = score;
        end
      end

      // flowlet entry after the check
      entry = flowlet[index];
      flags = '0;
      entry_valid = entry.valid;
      if (check_state == 1)
        flags[F_CORRECTED] = 1;
      if (check_state == 2) begin
        flags[F_UNCORRECT] = 1;
        entry_valid = 0;
      end

      // keep or choose
      keep = entry_valid && gap_within && word_b[8*entry.slot+7];
      if (entry_valid && gap_within && entry.tag != tag)
        flags[F_COLLISION] = 1;
      no_route  = 0;
      sent_slot = 0;
      if (keep) begin
        sent_slot = int'(entry.slot);
      end else if (best_slot >= 0) begin
        sent_slot = best_slot;
        flags[F_NEW] = 1;
      end else begin
        no_route = 1;
        flags[F_NEW] = 1;
        flags[F_NO_ROUTE] = 1;
      end

      decision = '0;
      decision[O_TAG +: 48]       = desc[D_TAG +: 48];
      decision[O_LENGTH +: 14]    = desc[D_LENGTH +: 14];
      decision[O_CLASS +: 2]      = desc[D_CLASS +: 2];
      decision[O_INDEX +: 10]     = 10'(index);
      decision[O_FLAGS +: 6]      = flags;
      if (no_route) begin
        decision[O_PORT +: 7]     = '0;
        decision[O_NONMIN]        = 0;
        decision[O_GROUP +: 8]    = desc[D_GROUP +: 8];
      end else begin
        decision[O_PORT +: 7]     = word_b[8*sent_slot +: 7];
        decision[O_NONMIN]        = (sent_slot != 0);
        decision[O_GROUP +: 8]    = word_a[8*sent_slot +: 8];
      end

      written.valid       = !no_route;
      written.tag         = tag;
      written.slot        = 3'(sent_slot);
      written.mark        = acc.mark;
      written.write_cycle = acc.cycle;
      written.error_bits  = count_ones(inject);
    endfunction
  endclass

  // TILE
  class rtr_tile_model;
    rtr_part_model  parts [4];
    int             ewma_shift;
    int unsigned    cfg_errors;
    logic [7:0]     master [GROUPS][SLOTS];
    notification_t  ntf_history [$];
    qd_load_t       qd_history [$];
    string          explanation;          // free inputs of the last decision that failed

    function new();
      for (int p = 0; p < 4; p++)
        parts[p] = new(p);
      reset(0);
    endfunction

    function void reset(longint cycle);
      qd_load_t load;
      foreach (parts[p])
        parts[p].reset();
      ewma_shift = 2;
      cfg_errors = 0;
      foreach (master[g, s])
        master[g][s] = '0;
      ntf_history.delete();
      qd_history.delete();
      load.cycle = cycle;
      load.depth = '0;
      qd_history.push_back(load);
    endfunction

    function void set_candidates(int count);
      foreach (parts[p])
        parts[p].candidates = count;
    endfunction

    function void qd_load(longint cycle, logic [QD_WIDTH-1:0] depth);
      qd_load_t load;
      load.cycle = cycle;
      load.depth = depth;
      qd_history.push_back(load);
    endfunction

    function void notify(longint cycle, logic [NTF_WIDTH-1:0] data);
      notification_t update;
      int group;
      int slot;
      group = int'(data[N_GROUP +: 8]);
      slot  = int'(data[N_SLOT +: 3]);
      master[group][slot] = ewma_step(master[group][slot], data[N_SAMPLE +: 8], ewma_shift);
      update.cycle = cycle;
      update.group = group;
      update.slot  = slot;
      update.value = master[group][slot];
      ntf_history.push_back(update);
    endfunction

    function int unsigned ntf_count_until(longint cycle);
      int unsigned count;
      count = 0;
      foreach (ntf_history[i])
        if (ntf_history[i].cycle <= cycle)
          count++;
      return count;
    endfunction

    // A congestion read may see any prefix of the updates to its word accepted from shortly
    // before the header up to the response.
    function bit congestion_read_ok(int group, longint header_cycle, longint response_cycle,
                                    logic [63:0] seen, output logic [63:0] expected);
      logic [63:0] word;
      longint      window_start;
      window_start = header_cycle - 8;
      word = '0;
      foreach (ntf_history[i])
        if (ntf_history[i].group == group && ntf_history[i].cycle < window_start)
          word[8*ntf_history[i].slot +: 8] = ntf_history[i].value;
      expected = word;
      if (seen == word)
        return 1;
      foreach (ntf_history[i])
        if (ntf_history[i].group == group && ntf_history[i].cycle >= window_start &&
            ntf_history[i].cycle <= response_cycle) begin
          word[8*ntf_history[i].slot +: 8] = ntf_history[i].value;
          if (seen == word)
            return 1;
        end
      return 0;
    endfunction

    // DECISION CHECK
    // Every free input (route write in its window, queue-depth vector, congestion updates, the
    // gap near the threshold, a forward or a read of an injected entry) is tried, and the first
    // outcome that equals the decision seen is followed.
    function bit check_decision(int port, accept_t acc, logic [DEC_WIDTH-1:0] seen,
                                output logic [DEC_WIDTH-1:0] expected);
      rtr_part_model part;
      logic [63:0]   hash;
      int            index;
      int            group;
      longint        cycle;
      logic [63:0]   route_words_a [2];
      logic [63:0]   route_words_b [2];
      int            route_options;
      int            qd_first;
      int            qd_last;
      int            window [$];
      logic [7:0]    base_congestion [SLOTS];
      logic [7:0]    congestion [SLOTS];
      bit            gap_option [2];
      bit            check_option [3];
      flowlet_t      entry;
      flowlet_t      written;
      logic [DEC_WIDTH-1:0] decision;
      bit            found_first;
      longint        distance;

      part  = parts[port];
      cycle = acc.cycle;
      hash  = flow_hash(acc.data[TUPLE_WIDTH-1:0]);
      index = int'(hash[INDEX_WIDTH-1:0]);
      group = int'(acc.data[D_GROUP +: 8]);

      // route entry, old and new within a write's window
      part.commit_routes(cycle);
      route_words_a[0] = part.route_a[group];
      route_words_b[0] = part.route_b[group];
      route_options = 1;
      foreach (part.route_writes[i])
        if (part.route_writes[i].group == group &&
            part.route_writes[i].header_cycle <= acc.late_cycle) begin
          route_words_a[1] = part.route_writes[i].word_a;
          route_words_b[1] = part.route_writes[i].word_b;
          route_options = 2;
        end

      // replica: final up to 16 cycles back, free after that
      while (part.ntf_pointer < ntf_history.size() &&
             ntf_history[part.ntf_pointer].cycle <= cycle - 16) begin
        part.replica[ntf_history[part.ntf_pointer].group][ntf_history[part.ntf_pointer].slot] =
          ntf_history[part.ntf_pointer].value;
        part.ntf_pointer++;
      end
      for (int i = part.ntf_pointer; i < ntf_history.size(); i++)
        if (ntf_history[i].cycle <= acc.late_cycle && ntf_history[i].group == group)
          window.push_back(i);
      for (int s = 0; s < SLOTS; s++)
        base_congestion[s] = part.replica[group][s];

      // queue depth: the vector in force before acceptance, or one loaded up to four edges after
      while (part.qd_pointer + 1 < qd_history.size() &&
             qd_history[part.qd_pointer + 1].cycle <= cycle - 1)
        part.qd_pointer++;
      qd_first = part.qd_pointer;
      qd_last  = part.qd_pointer;
      while (qd_last + 1 < qd_history.size() &&
             qd_history[qd_last + 1].cycle <= ((acc.late_cycle > cycle + 4) ? acc.late_cycle : cycle + 4))
        qd_last++;

      // flowlet entry: gap and check
      entry = part.flowlet[index];
      if (entry.valid)
        gap_outcomes(entry.mark, acc.mark, part.threshold, part.resolution,
                     gap_option[1], gap_option[0]);
      else begin
        gap_option[1] = 0;
        gap_option[0] = 1;
      end
      check_option[0] = 1;
      check_option[1] = 0;
      check_option[2] = 0;
      if (entry.error_bits > 0) begin
        distance = cycle - entry.write_cycle;
        check_option[0] = (distance <= 7);
        if (distance >= 7) begin
          check_option[1] = (entry.error_bits == 1);
          check_option[2] = (entry.error_bits >= 2);
        end
      end

      found_first = 0;
      expected = '0;
      for (int ro = 0; ro < route_options; ro++)
        for (int qo = qd_first; qo <= qd_last; qo++)
          for (int co = 0; co <= window.size(); co++) begin
            congestion = base_congestion;
            for (int w = 0; w < co; w++)
              congestion[ntf_history[window[w]].slot] = ntf_history[window[w]].value;
            for (int go = 1; go >= 0; go--) begin
              if (!gap_option[go])
                continue;
              for (int eo = 0; eo < 3; eo++) begin
                if (!check_option[eo])
                  continue;
                part.decide(acc.data, route_words_a[ro], route_words_b[ro], qd_history[qo].depth,
                            congestion, go[0], eo, decision, written, acc);
                if (!found_first) begin
                  expected = decision;
                  found_first = 1;
                end
                if (decision == seen ||
                    (decision[O_FLAGS + F_NO_ROUTE] &&
                     (decision ^ seen) == (96'd1 << (O_FLAGS + F_NEW)))) begin
                  commit(part, index, written, seen);
                  return 1;
                end
              end
            end
          end

      // no outcome matches: follow the first so that later checks stay meaningful
      explanation = {$sformatf("group %0d index %0d rotation start %0d; route A %h B %h", group,
                                index, 1 + int'(hash[ROT_LSB +: 4]) % 7, route_words_a[0],
                                route_words_b[0]),
                     (route_options > 1) ? $sformatf(" or A %h B %h", route_words_a[1],
                                                     route_words_b[1]) : "",
                     $sformatf("; entry valid %0d slot %0d tag %h errors %0d written at %0d",
                               entry.valid, entry.slot, entry.tag, entry.error_bits,
                               entry.write_cycle),
                     $sformatf("; gap keep %0d new %0d; %0d queue-depth vectors; %0d updates",
                               gap_option[1], gap_option[0], qd_last - qd_first + 1,
                               window.size()),
                     $sformatf("; candidates %0d bias %0d hops %0d/%0d", part.candidates,
                               part.bias, part.min_hops, part.other_hops)};
      part.decide(acc.data, route_words_a[0], route_words_b[0], qd_history[qd_first].depth,
                  base_congestion, gap_option[1], check_option[0] ? 0 : (check_option[1] ? 1 : 2),
                  decision, written, acc);
      commit(part, index, written, seen);
      return 0;
    endfunction

    function void commit(rtr_part_model part, int index, flowlet_t written,
                         logic [DEC_WIDTH-1:0] seen);
      part.flowlet[index] = written;
      part.inject = '0;
      part.decisions++;
      if (seen[O_FLAGS + F_NEW])
        part.news++;
      if (seen[O_FLAGS + F_COLLISION])
        part.collisions++;
      if (seen[O_FLAGS + F_CORRECTED])
        part.corrections++;
      if (seen[O_FLAGS + F_UNCORRECT])
        part.uncorrectables++;
      if (seen[O_FLAGS + F_NO_ROUTE])
        part.no_routes++;
    endfunction
  endclass

endpackage
