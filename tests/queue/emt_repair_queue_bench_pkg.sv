// Stimulus, checks and coverage of the repair queue's unit testbench.
package emt_repair_queue_bench_pkg;
  import emt_repair_queue_model_pkg::*;

  localparam int WRITE_SPACING = 8;             // cycles from one write to the next, at least
  localparam int AGE_GOAL = HAZARD_DEPTH + 2;   // an age past the stale value, in every entry
  localparam int POOL = 8;

  // Outputs of the queue after a rising edge
  typedef struct {
    bit head_valid;
    logic [1:0] head_way;
    logic [7:0] head_bucket;
    logic [1:0] head_slot;
    logic [WORD_W-1:0] head_word;
    logic [TAG_W-1:0] head_tag;
    bit head_parity_ok;
    bit head_stale;
    bit evt_written;
    bit evt_dropped;
    bit evt_lost;
  } outputs_t;

  // STIMULUS PROFILES
  // With turns set, the stimulus follows the sequencer: a held head (stale, bad parity or a
  // hazard) is dropped in its cycle, and learn writes and write-backs take turns. Without
  // it, a held head may wait and learn writes may follow each other, so ages pass 13.
  typedef struct {
    string name;
    int cycles;
    int arrive_percent;
    int repeat_percent;                         // the arrival names a queued request
    int pool_percent;                           // the arrival names one of a few places
    int bad_parity_percent;
    int hazard_percent;                         // a valid head is held in a cycle
    int learn_percent;                          // a learn command starts to wait in a cycle
    bit turns;
    int drop_percent;                           // a held head that may wait is dropped
    int write_back_percent;                     // a ready head is written back at an open slot
    int learn_write_percent;                    // a waiting learn command is sent at an open slot
    int reset_per_mille;
    int max_lag;                                // writes between the tag and sent_count
  } profile_t;

  class repair_queue_bench;
    repair_queue_model model;
    int seed;
    bit full_wait;                              // no limit on writes at a full queue
    int cycle;
    string phase;
    longint unsigned random_state;
    edge_t driven;                              // inputs of the last edge
    longint sent_total;
    int since_write;
    bit last_learn;
    bit learn_waiting;
    int full_writes;                            // writes without a pop at a full queue
    logic [1:0] pool_way [POOL];
    logic [7:0] pool_bucket [POOL];
    logic [1:0] pool_slot [POOL];

    // COVERAGE
    int covered_merges;
    int covered_merge_full;
    int covered_merge_leaving;
    int covered_freed_place;
    int covered_freed_write;
    int covered_freed_drop_learn;
    int covered_lost;
    int covered_pop_arrive_write;
    int covered_backlog;
    int covered_stale_heads;
    int covered_head_age_12;
    int covered_head_age_13;
    int covered_bad_parity;
    int covered_written;
    int covered_resets;
    int covered_ignored_fields;
    int covered_age [DEPTH];                    // largest age seen in each entry

    function new(int seed, bit full_wait);
      this.seed = seed;
      this.full_wait = full_wait;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      model = new();
      for (int i = 0; i < POOL; i++) begin
        pool_way[i] = 2'(random_word());
        pool_bucket[i] = 8'(random_word());
        pool_slot[i] = 2'(random_word());
      end
      driven = '{default: '0};
      restart();
    endfunction

    // Sequencer state at a reset
    function void restart();
      model.reset();
      sent_total = 0;
      since_write = WRITE_SPACING;
      last_learn = 1'b0;
      learn_waiting = 1'b0;
      full_writes = 0;
    endfunction

    // RANDOM NUMBERS
    // A generator of our own, so that a seed gives the same run in any simulator.
    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [WORD_W-1:0] random_data();
      logic [WORD_W-1:0] data;
      for (int i = 0; i < WORD_W / 32; i++) begin
        data[32*i +: 32] = random_word();
      end
      return data;
    endfunction

    // CHECKS
    function string describe_queue();
      string text;
      text = $sformatf("model queue of %0d (dropped events waiting %0d):", model.count(), model.backlog);
      foreach (model.entries[i]) begin
        text = {text, $sformatf("\n  entry %0d: request %0d way %0d bucket %0d slot %0d tag %0d age %0d parity %s",
                                i, model.entries[i].arrival, model.entries[i].way, model.entries[i].bucket,
                                model.entries[i].slot, model.entries[i].tag, model.entries[i].age,
                                parity_ok(model.entries[i].word) ? "good" : "bad")};
      end
      return text;
    endfunction

    function void fail(string text);
      $display("QUEUE FAIL seed %0d cycle %0d in %s: %s", seed, cycle, phase, text);
      $display("%s", describe_queue());
      $fatal(1, "QUEUE FAIL");
    endfunction

    function void compare(input string name, input logic [WORD_W-1:0] got, input logic [WORD_W-1:0] expected,
                          ref string errors);
      if (got !== expected) begin
        errors = {errors, $sformatf("\n  %s is 0x%0h, expected 0x%0h", name, got, expected)};
      end
    endfunction

    function void check_outputs(outputs_t out);
      string errors;
      request_t head;
      errors = "";
      compare("head_valid", out.head_valid, model.head_valid(), errors);
      compare("evt_written", out.evt_written, model.written, errors);
      compare("evt_dropped", out.evt_dropped, model.dropped, errors);
      compare("evt_lost", out.evt_lost, model.lost, errors);
      if (model.head_valid()) begin
        head = model.entries[0];
        compare("head_way", out.head_way, head.way, errors);
        compare("head_bucket", out.head_bucket, head.bucket, errors);
        compare("head_slot", out.head_slot, head.slot, errors);
        compare("head_word", out.head_word, head.word, errors);
        compare("head_tag", out.head_tag, head.tag, errors);
        compare("head_parity_ok", out.head_parity_ok, parity_ok(head.word), errors);
        compare("head_stale", out.head_stale, head.age > HAZARD_DEPTH, errors);
      end
      if (errors != "") begin
        fail({"outputs differ from the model", errors});
      end
    endfunction

    // Rules that the stimulus keeps, checked on every edge that it drives
    function void check_stimulus(edge_t in);
      if (in.write_sent && since_write < WRITE_SPACING) begin
        fail($sformatf("stimulus: write %0d cycles after the last", since_write));
      end
      if (in.sent_count != TAG_W'(sent_total)) begin
        fail("stimulus: sent_count is not the count of writes sent");
      end
      if (in.head_write && in.head_drop) begin
        fail("stimulus: head written back and dropped at once");
      end
      if ((in.head_write || in.head_drop) && !model.head_valid()) begin
        fail("stimulus: no head to write back or drop");
      end
      if (in.head_write && (!in.write_sent || model.head_stale() || !model.head_parity_ok())) begin
        fail("stimulus: write-back of a stale or bad head, or without a write");
      end
      if (in.arrive_valid && TAG_W'(in.sent_count - in.arrive_tag) > TAG_W'(HAZARD_DEPTH)) begin
        fail("stimulus: request older than the window on arrival");
      end
      if (!full_wait && model.count() == DEPTH && in.write_sent && !in.head_write && !in.head_drop
          && full_writes != 0) begin
        fail("stimulus: second write without a pop at a full queue");
      end
    endfunction

    // COVERAGE SAMPLE
    // Taken before the model's step, from the edge's inputs and the state that they meet.
    function void sample(edge_t in);
      bit merge;
      bit full;
      bit pop;
      pop = in.head_write || in.head_drop;
      full = model.count() == DEPTH;
      merge = in.arrive_valid && model.holds(in.arrive_way, in.arrive_bucket, in.arrive_slot);
      if (merge) begin
        covered_merges++;
        if (full) covered_merge_full++;
        if (pop && model.entries[0].way == in.arrive_way && model.entries[0].bucket == in.arrive_bucket
            && model.entries[0].slot == in.arrive_slot) begin
          covered_merge_leaving++;
        end
      end
      if (in.arrive_valid && !merge && full && pop) begin
        covered_freed_place++;
        if (in.head_write) covered_freed_write++;
        if (in.head_drop && in.write_sent) covered_freed_drop_learn++;
      end
      if (in.arrive_valid && !merge && full && !pop) covered_lost++;
      if (in.arrive_valid && pop && in.write_sent) covered_pop_arrive_write++;
      if (model.backlog >= 2) covered_backlog++;
      if (model.head_valid()) begin
        if (model.head_stale()) covered_stale_heads++;
        if (model.entries[0].age == HAZARD_DEPTH) covered_head_age_12++;
        if (model.entries[0].age == HAZARD_DEPTH + 1) covered_head_age_13++;
        if (!model.head_parity_ok()) covered_bad_parity++;
      end
      if (in.head_write) covered_written++;
      if (!in.arrive_valid && (in.arrive_tag != driven.arrive_tag || in.arrive_bucket != driven.arrive_bucket)) begin
        covered_ignored_fields++;
      end
    endfunction

    // EDGE
    // The outputs that the last rising edge made are checked, then the model and the
    // sequencer state take the inputs of the next one.
    function void apply(outputs_t out, edge_t in, bit in_reset);
      check_outputs(out);
      if (in_reset) begin
        restart();
      end else begin
        check_stimulus(in);
        sample(in);
        if (model.count() == DEPTH && in.write_sent && !in.head_write && !in.head_drop) begin
          full_writes++;
        end else if (in.head_write || in.head_drop || model.count() < DEPTH) begin
          full_writes = 0;
        end
        model.step(in);
        foreach (model.entries[i]) begin
          if (model.entries[i].age > covered_age[i]) begin
            covered_age[i] = model.entries[i].age;
          end
        end
        if (in.write_sent) begin
          sent_total++;
          since_write = 1;
          last_learn = !in.head_write;
        end else begin
          since_write++;
        end
      end
      driven = in;
      cycle++;
    endfunction

    // INPUTS OF ONE EDGE
    // An edge with nothing sent or taken. The request fields keep their old values or take
    // random ones, since the queue must ignore them.
    function edge_t idle_edge();
      edge_t in;
      in = driven;
      if (chance(50)) begin
        in.arrive_way = 2'(random_word());
        in.arrive_bucket = 8'(random_word());
        in.arrive_slot = 2'(random_word());
        in.arrive_word = random_data();
        in.arrive_tag = TAG_W'(random_word());
      end
      in.arrive_valid = 1'b0;
      in.sent_count = TAG_W'(sent_total);
      in.write_sent = 1'b0;
      in.head_write = 1'b0;
      in.head_drop = 1'b0;
      return in;
    endfunction

    function bit slot_open();
      return since_write >= WRITE_SPACING;
    endfunction

    function logic [WORD_W-1:0] request_word(bit good);
      logic [WORD_W-1:0] word;
      logic [3:0] groups;
      int flipped;
      word = random_data();
      groups = '0;
      for (int i = 0; i < ENTRY_BITS; i++) begin
        groups[i % 4] ^= word[i];
      end
      word[PARITY_LSB +: 4] = groups;
      if (!good) begin
        flipped = random_below(WORD_W);
        word[flipped] = !word[flipped];
      end
      return word;
    endfunction

    // A request for the given place, a lag of writes behind sent_count
    function void set_request(ref edge_t in, input logic [1:0] way, input logic [7:0] bucket,
                              input logic [1:0] slot, input int lag, input bit good);
      in.arrive_valid = 1'b1;
      in.arrive_way = way;
      in.arrive_bucket = bucket;
      in.arrive_slot = slot;
      in.arrive_word = request_word(good);
      in.arrive_tag = TAG_W'(sent_total - lag);
    endfunction

    // A request equal to queued entry n
    function void set_repeat(ref edge_t in, input int n);
      set_request(in, model.entries[n].way, model.entries[n].bucket, model.entries[n].slot, 0, 1'b1);
    endfunction

    function void random_request(ref edge_t in, input profile_t profile);
      int pick;
      int lag;
      bit good;
      lag = random_below(profile.max_lag + 1);
      good = !chance(profile.bad_parity_percent);
      if (model.count() != 0 && chance(profile.repeat_percent)) begin
        pick = random_below(model.count());
        set_request(in, model.entries[pick].way, model.entries[pick].bucket, model.entries[pick].slot, lag, good);
      end else if (chance(profile.pool_percent)) begin
        pick = random_below(POOL);
        set_request(in, pool_way[pick], pool_bucket[pick], pool_slot[pick], lag, good);
      end else begin
        set_request(in, 2'(random_word()), 8'(random_word()), 2'(random_word()), lag, good);
      end
    endfunction

    // The sequencer's choice for one edge under a profile
    function edge_t random_edge(profile_t profile);
      edge_t in;
      bit held;
      bit ready;
      bit learn_write;
      in = idle_edge();
      if (chance(profile.arrive_percent)) begin
        random_request(in, profile);
      end
      if (chance(profile.learn_percent)) begin
        learn_waiting = 1'b1;
      end

      held = model.head_valid() && (model.head_stale() || !model.head_parity_ok() || chance(profile.hazard_percent));
      ready = model.head_valid() && !held;

      if (profile.turns) begin
        in.head_drop = held;
        in.head_write = slot_open() && ready && (last_learn || !learn_waiting);
        learn_write = slot_open() && learn_waiting && (!last_learn || !ready);
      end else begin
        in.head_drop = held && chance(profile.drop_percent);
        in.head_write = slot_open() && ready && chance(profile.write_back_percent);
        learn_write = slot_open() && !in.head_write && learn_waiting && chance(profile.learn_write_percent);
        // The last entry relies on the sequencer's turns: at a full queue, one write at most
        // goes without a pop, unless the run lifts that limit.
        if (!full_wait && model.count() == DEPTH && full_writes != 0 && !in.head_drop) begin
          learn_write = 1'b0;
        end
      end
      if (learn_write) begin
        learn_waiting = 1'b0;
      end
      in.write_sent = in.head_write || learn_write;
      return in;
    endfunction

    // GOALS
    function void require(string name, int value, int least);
      $display("QUEUE COVER %-28s %0d (at least %0d)", name, value, least);
      if (value < least) begin
        fail($sformatf("coverage goal %s: %0d, at least %0d", name, value, least));
      end
    endfunction

    function void check_goals();
      phase = "goals";
      require("merges", covered_merges, 100);
      require("merges_at_full_queue", covered_merge_full, 5);
      require("merges_into_leaving_head", covered_merge_leaving, 5);
      require("freed_places", covered_freed_place, 20);
      require("freed_places_write_back", covered_freed_write, 3);
      require("freed_places_drop_learn", covered_freed_drop_learn, 3);
      require("lost", covered_lost, 20);
      require("pop_arrival_write", covered_pop_arrive_write, 20);
      require("dropped_events_waiting_2", covered_backlog, 3);
      require("stale_heads", covered_stale_heads, 50);
      require("head_age_12", covered_head_age_12, 10);
      require("head_age_13", covered_head_age_13, 10);
      require("bad_parity_heads", covered_bad_parity, 10);
      require("write_backs", covered_written, 100);
      require("resets", covered_resets, 2);
      require("ignored_request_fields", covered_ignored_fields, 1000);
      for (int i = 0; i < DEPTH; i++) begin
        if (i < DEPTH - 1 || full_wait) begin
          require($sformatf("largest_age_entry_%0d", i), covered_age[i], AGE_GOAL);
        end else begin
          $display("QUEUE COVER %-28s %0d", $sformatf("largest_age_entry_%0d", i), covered_age[i]);
        end
      end
    endfunction
  endclass

endpackage
