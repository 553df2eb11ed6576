// Sequences and checks of the top-level testbench, run by one object on the bench interface.
`timescale 1ns / 1ps

package emt_bench_pkg;
  import emt_ref_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_SEED0 = 12'h010;
  localparam logic [11:0] ADDR_INJECT = 12'h020;
  localparam logic [11:0] ADDR_COUNTER0 = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h454D5401;
  localparam int COUNTERS = 6;
  localparam int PRIMARY_ERRORS = 0;
  localparam int MIRROR_ERRORS = 1;
  localparam int UNCORRECTABLE = 2;
  localparam int REPAIR_WRITTEN = 3;
  localparam int REPAIR_DROPPED = 4;
  localparam int REPAIR_LOST = 5;
  localparam string COUNTER_NAME [COUNTERS] = '{"PRIMARY_ERRORS", "MIRROR_ERRORS", "UNCORRECTABLE",
                                                "REPAIR_WRITTEN", "REPAIR_DROPPED", "REPAIR_LOST"};

  // APB STATUS OF AN ACCESS
  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABORTED = 2;

  // INJECT BITS
  localparam logic [2:0] INJECT_PRIMARY = 3'b001;
  localparam logic [2:0] INJECT_MIRROR = 3'b010;
  localparam logic [2:0] INJECT_CONTINUOUS = 3'b100;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd1;
  localparam logic [1:0] OP_MOVE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  class emt_bench;
    // BENCH STATE
    typedef enum int {RESETTING, SWEEPING, RUNNING} phase_t;

    typedef struct {
      key_t key;
      logic [11:0] ctx;
    } offer_t;

    typedef struct {
      key_t key;
      logic [11:0] ctx;
      longint accept_cycle;
      int lowest;
      int highest;
      bit scrub;
    } lookup_t;

    typedef struct {
      logic [159:0] bits;
      logic [11:0] tag;
      logic [3:0] status;
      int writes;
      write_t write [2];
      longint accept_cycle;
    } command_t;

    virtual emt_bench_if vif;
    real period_ns = 0.943;
    real apb_period_ns = 4.0;
    emt_model model;
    emt_memory memory;
    string test_name = "";
    string stage = "";                 // case under way, named in failures
    bit keep_going = 1'b0;             // run to the end after a failure
    int errors = 0;
    longint first_error_cycle = 0;
    longint cycle = 0;
    phase_t phase = RESETTING;
    longint fall_cycle = 0;
    longint rise_cycle = 0;
    realtime fall_time = 0.0;
    realtime rise_time = 0.0;
    realtime running_time = 0.0;
    int core_resets = 0;
    bit outputs_checked = 1'b0;
    int trace = 0;
    event monitor_done;

    // Lookup source
    offer_t lookup_queue [$];
    bit lkp_offer = 1'b0;
    key_t offer_key = '0;
    logic [11:0] offer_ctx = '0;
    int background = 0;                 // 0 off, 1 every cycle, 2 about half the cycles
    key_t pool [$];
    int lookup_count = 0;               // lookups accepted since the core came out of reset
    lookup_t inflight [$];
    bit strict_latency = 1'b0;

    // Learn source
    command_t commands [$];
    command_t outstanding [$];
    bit learn_pause = 1'b0;
    bit learn_traffic = 1'b0;
    int learn_target = 1200;
    logic [11:0] next_tag = '0;
    bit enable_possible = 1'b0;        // CTRL.ENABLE may be set
    bit enable_known = 1'b0;           // CTRL.ENABLE is set
    longint enable_write_cycle = 0;
    bit keep_learn_waiting = 1'b0;
    bit pair_learn = 1'b0;             // release the paused commands when this key is offered
    key_t pair_key = '0;
    longint writebacks = 0;            // write-backs since the core reset, as the counter reads
    int max_outstanding = 0;
    int learn_refused = 0;
    bit ready_was_high = 1'b1;
    int idle_cycles = 0;
    longint running_cycles = 0;

    // Figures
    int min_per8 = 8;
    bit windows_seen = 1'b0;
    int max_latency = 0;
    bit results_seen = 1'b0;
    logic [7:0] window_offered = '0;
    logic [7:0] window_accepted = '0;
    int window_fill = 0;
    longint results_checked = 0;
    longint hits_checked = 0;
    longint latency13 = 0;

    // Counters: bounds on each, and on the sum of repair outcomes
    longint counter_low [COUNTERS];
    longint counter_high [COUNTERS];
    longint counter_read [COUNTERS];
    longint request_low = 0;
    longint request_high = 0;
    longint repair_sum_read = 0;
    bit repair_sum_known = 1'b1;
    longint uncorrectable_results = 0;
    longint result_issue [key_t];       // acceptance cycle plus latency minus 12, of each key's last result

    // Core registers: CTRL, SEED0 to SEED3, INJECT, with a second legal value after an interrupted write
    logic [31:0] reg_value [6];
    logic [31:0] reg_alt [6];
    bit reg_has_alt [6];

    // APB
    int apb_resets = 0;
    realtime apb_fall_time = 0.0;
    realtime apb_rise_time = 0.0;
    bit apb_checked = 1'b0;
    int apb_edges_since_fall = 0;
    int core_access_cycles = 0;

    // Scenario bucket reservations
    bit reserved [WAYS][BUCKETS];

    function new(virtual emt_bench_if bench_if);
      vif = bench_if;
      model = new();
      memory = new();
    endfunction

    // SAMPLING AND DRIVING
    // Outputs are sampled in the middle of the cycle and inputs change a fifth of a period after
    // the edge, so that no input moves at the edge that samples it.
    localparam real DRIVE_DELAY = 0.2;
    logic sampled_lkp_ready = 1'b0;
    logic sampled_res_valid = 1'b0;
    logic sampled_res_hit = 1'b0;
    logic [15:0] sampled_res_index = '0;
    logic [11:0] sampled_res_ctx = '0;
    logic sampled_res_uncorrectable = 1'b0;
    logic sampled_lrn_ready = 1'b0;
    logic sampled_lrn_cpl_valid = 1'b0;
    logic [15:0] sampled_lrn_cpl = '0;
    logic [31:0] sampled_prdata = '0;
    logic sampled_pready = 1'b0;
    logic sampled_pslverr = 1'b0;
    logic next_lkp_valid = 1'b0;
    logic [103:0] next_lkp_key = '0;
    logic [11:0] next_lkp_ctx = '0;
    logic next_lrn_valid = 1'b0;
    logic [159:0] next_lrn_cmd = '0;

    task automatic sample_core();
      forever begin
        @(negedge vif.clk);
        sampled_lkp_ready = vif.lkp_ready;
        sampled_res_valid = vif.res_valid;
        sampled_res_hit = vif.res_hit;
        sampled_res_index = vif.res_index;
        sampled_res_ctx = vif.res_ctx;
        sampled_res_uncorrectable = vif.res_uncorrectable;
        sampled_lrn_ready = vif.lrn_ready;
        sampled_lrn_cpl_valid = vif.lrn_cpl_valid;
        sampled_lrn_cpl = vif.lrn_cpl;
      end
    endtask

    task automatic sample_apb();
      forever begin
        @(negedge vif.apb_pclk);
        sampled_prdata = vif.apb_prdata;
        sampled_pready = vif.apb_pready;
        sampled_pslverr = vif.apb_pslverr;
      end
    endtask

    task automatic drive_core();
      forever begin
        @(posedge vif.clk);
        #(period_ns * DRIVE_DELAY);
        vif.lkp_valid = next_lkp_valid;
        vif.lkp_key = next_lkp_key;
        vif.lkp_ctx = next_lkp_ctx;
        vif.lrn_valid = next_lrn_valid;
        vif.lrn_cmd = next_lrn_cmd;
      end
    endtask

    // REPORTING
    function automatic void fail(string text);
      if (errors == 0) begin
        first_error_cycle = cycle;
      end
      errors++;
      if (stage == "") begin
        $display("BENCH FAIL %s %0.3f ns cycle %0d: %s", test_name, $realtime, cycle, text);
      end else begin
        $display("BENCH FAIL %s %0.3f ns cycle %0d: %s (in %s)", test_name, $realtime, cycle, text, stage);
      end
    endfunction

    // SRAM WRITES
    // Takes the writes that the SRAM models recorded since the last call, in order.
    function automatic void take_writes();
      while (emt_sram_record::writes.size() > 0) begin
        emt_sram_record::write_t write;
        write = emt_sram_record::writes.pop_front();
        memory.write(write.number, write.address, write.word, write.whole);
      end
      report_memory();
    endfunction

    function automatic void report_memory();
      while (memory.problems.size() > 0) begin
        fail(memory.problems.pop_front());
      end
    endfunction

    task automatic finish_run();
      if (phase == RUNNING && errors == 0) begin
        take_writes();
        model.commit_all();
        memory.settled(model.base, 1'b1);
        report_memory();
      end
      $display("SRAM writes checked: %0d learn writes, %0d write-backs, %0d empty words after core resets",
               memory.learn_writes, memory.write_backs, memory.empty_words);
      if (windows_seen) begin
        $display("FIGURE lookups_per_8_cycles %0d", min_per8);
      end
      if (results_seen) begin
        $display("FIGURE latency_cycles %0d", max_latency);
      end
      $display("%s: %0d cycles, %0d results checked (%0d hits, %0d at latency 13), %0d core resets",
               test_name, cycle, results_checked, hits_checked, latency13, core_resets);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
      $finish;
    endtask


    // RANDOM VALUES
    function automatic key_t random_key();
      logic [127:0] bits;
      bits = {$urandom(), $urandom(), $urandom(), $urandom()};
      return bits[103:0];
    endfunction

    function automatic key_t pool_key();
      return (pool.size() > 0) ? pool[$urandom_range(pool.size() - 1)] : random_key();
    endfunction

    function automatic logic [15:0] random_index();
      logic [15:0] value;
      value = 16'($urandom());
      if (value == 16'd0) begin
        value = 16'd1;
      end
      return value;
    endfunction

    // CORE RESET TRACKING
    task automatic reset_bench_state();
      model.reset();
      inflight.delete();
      outstanding.delete();
      commands.delete();
      lookup_count = 0;
      enable_possible = 1'b0;
      enable_known = 1'b0;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_low[i] = 0;
        counter_high[i] = 0;
        counter_read[i] = 0;
      end
      request_low = 0;
      request_high = 0;
      repair_sum_read = 0;
      repair_sum_known = 1'b1;
      uncorrectable_results = 0;
      writebacks = 0;
      pair_learn = 1'b0;
      reg_value[0] = 32'h0;
      for (int w = 0; w < WAYS; w++) begin
        reg_value[1 + w] = {16'h0, SEED_RESET};
      end
      reg_value[5] = 32'h0;
      for (int r = 0; r < 6; r++) begin
        reg_has_alt[r] = 1'b0;
      end
    endtask

    task automatic watch_reset_fall();
      forever begin
        @(negedge vif.rst_n);
        take_writes();
        memory.reset_fall();
        fall_cycle = cycle;
        fall_time = $realtime;
        phase = RESETTING;
        core_resets++;
        window_fill = 0;
        reset_bench_state();
        if (keep_learn_waiting) begin
          void'(plan_insert(random_key(), random_index(), 0, 0));
        end
      end
    endtask

    task automatic watch_reset_rise();
      forever begin
        @(posedge vif.rst_n);
        rise_cycle = cycle;
        rise_time = $realtime;
        phase = SWEEPING;
      end
    endtask

    // CORE MONITOR AND DRIVERS
    task automatic monitor_core();
      longint since_fall;
      forever begin
        @(posedge vif.clk);
        cycle++;
        since_fall = cycle - fall_cycle;
        take_writes();

        // OUTPUT RULES
        if (outputs_checked) begin
          if ($isunknown({sampled_lkp_ready, sampled_lrn_ready, sampled_res_valid, sampled_lrn_cpl_valid})) begin
            fail("unknown value on a valid or ready output");
          end
          if (sampled_res_valid !== 1'b1 && (sampled_res_hit !== 1'b0 || sampled_res_index !== 16'h0 || sampled_res_ctx !== 12'h0 || sampled_res_uncorrectable !== 1'b0)) begin
            fail($sformatf("result fields not zero without res_valid (hit %b index %h ctx %h uncorrectable %b)",
                           sampled_res_hit, sampled_res_index, sampled_res_ctx, sampled_res_uncorrectable));
          end
          if (sampled_res_valid === 1'b1 && sampled_res_hit !== 1'b1 && sampled_res_index !== 16'h0) begin
            fail($sformatf("res_index %h on a miss", sampled_res_index));
          end
          if (sampled_lrn_cpl_valid !== 1'b1 && sampled_lrn_cpl !== 16'h0) begin
            fail($sformatf("lrn_cpl %h without lrn_cpl_valid", sampled_lrn_cpl));
          end
        end

        // RESET AND SWEEP
        if (phase == RESETTING && since_fall >= 7) begin
          outputs_checked = 1'b1;
          if (sampled_lkp_ready || sampled_lrn_ready || sampled_res_valid || sampled_lrn_cpl_valid) begin
            fail("lkp_ready, lrn_ready, res_valid or lrn_cpl_valid high from the sixth edge of a core reset");
          end
        end
        if (phase == SWEEPING) begin
          if (sampled_lrn_ready || sampled_res_valid || sampled_lrn_cpl_valid) begin
            fail("lrn_ready, res_valid or lrn_cpl_valid high during the sweep");
          end
          if (sampled_lkp_ready) begin
            longint rise_edges;
            ready_was_high = 1'b1;
            idle_cycles = 0;
            running_cycles = 0;
            rise_edges = cycle - 1 - rise_cycle;
            if (rise_edges < 256 || rise_edges > 300) begin
              fail($sformatf("lkp_ready rose %0d cycles after rst_n, not 256 to 300", rise_edges));
            end
            phase = RUNNING;
            running_time = $realtime;
            memory.sweep_done();
            report_memory();
          end
        end

        if (phase == RUNNING) begin
          // COMPLETIONS
          if (sampled_lrn_cpl_valid) begin
            if (outstanding.size() == 0) begin
              fail($sformatf("completion %h with no command outstanding", sampled_lrn_cpl));
            end else begin
              command_t command;
              command = outstanding.pop_front();
              if (sampled_lrn_cpl !== {command.status, command.tag}) begin
                fail($sformatf("completion %h, expected tag %h status %0d", sampled_lrn_cpl, command.tag, command.status));
              end
              model.completed += command.writes;
            end
          end
          if (outstanding.size() > 0 && cycle > outstanding[0].accept_cycle + 600) begin
            fail($sformatf("no completion for tag %h after 600 cycles", outstanding[0].tag));
            outstanding.delete();
          end

          // RESULTS
          if (sampled_res_valid) begin
            if ($isunknown({sampled_res_hit, sampled_res_index, sampled_res_ctx, sampled_res_uncorrectable})) begin
              fail("unknown value on a result field");
            end
            if (inflight.size() == 0) begin
              fail("result with no lookup in flight");
            end else begin
              lookup_t lookup;
              result_t expected;
              int chosen;
              int latency;
              lookup = inflight.pop_front();
              latency = int'(cycle - 1 - lookup.accept_cycle);
              results_seen = 1'b1;
              results_checked++;
              if (latency > max_latency) begin
                max_latency = latency;
              end
              if (latency == 13) begin
                latency13++;
              end
              result_issue[lookup.key] = lookup.accept_cycle + latency - 12;
              if (latency < 12 || latency > 13 || (strict_latency && latency != 12)) begin
                fail($sformatf("latency %0d cycles", latency));
              end
              if (sampled_res_ctx !== lookup.ctx) begin
                fail($sformatf("res_ctx %h, expected %h (results out of order)", sampled_res_ctx, lookup.ctx));
              end
              if (!model.check(lookup.key, lookup.lowest, lookup.highest, lookup.scrub, sampled_res_hit, sampled_res_index,
                               sampled_res_uncorrectable, expected, chosen)) begin
                fail($sformatf("key %h: hit %b index %h uncorrectable %b, expected hit %b index %h uncorrectable %b (writes %0d to %0d)",
                               lookup.key, sampled_res_hit, sampled_res_index, sampled_res_uncorrectable, expected.hit, expected.index,
                               expected.uncorrectable, lookup.lowest, lookup.highest));
              end
              if (sampled_res_hit) begin
                hits_checked++;
              end
              counter_low[PRIMARY_ERRORS] += expected.primary_min;
              counter_high[PRIMARY_ERRORS] += expected.primary_max;
              counter_low[MIRROR_ERRORS] += expected.mirror_min;
              counter_high[MIRROR_ERRORS] += expected.mirror_max;
              counter_low[UNCORRECTABLE] += int'(sampled_res_uncorrectable);
              counter_high[UNCORRECTABLE] += int'(sampled_res_uncorrectable);
              uncorrectable_results += int'(sampled_res_uncorrectable);
              counter_low[REPAIR_LOST] += expected.lost_min;
              for (int i = REPAIR_WRITTEN; i <= REPAIR_LOST; i++) begin
                counter_high[i] += expected.request_max;
              end
              request_low += expected.request_min;
              request_high += expected.request_max;
            end
          end
          if (inflight.size() > 0 && cycle > inflight[0].accept_cycle + 14) begin
            fail($sformatf("no result for key %h accepted at cycle %0d", inflight[0].key, inflight[0].accept_cycle));
            inflight.pop_front();
          end

          // LOOKUP ACCEPTANCE
          if (vif.lkp_valid && sampled_lkp_ready) begin
            lookup_t lookup;
            lookup_count++;
            lookup.key = vif.lkp_key;
            lookup.ctx = vif.lkp_ctx;
            lookup.accept_cycle = cycle;
            lookup.lowest = model.completed;
            lookup.highest = model.accepted;
            lookup.scrub = (lookup_count % 8 == 0);
            inflight.push_back(lookup);
          end

          // LEARN ACCEPTANCE
          // With the queue empty and the table enabled, only the credit return may hold lrn_ready low.
          if (vif.lrn_valid && !sampled_lrn_ready && enable_known && outstanding.size() == 0) begin
            learn_refused++;
            if (learn_refused == 20) begin
              fail("lrn_ready low for 20 cycles with the learn queue empty and CTRL.ENABLE set");
            end
          end else begin
            learn_refused = 0;
          end
          if (sampled_lrn_ready && !enable_possible) begin
            fail("lrn_ready high while CTRL.ENABLE is clear");
          end
          if (vif.lrn_valid && sampled_lrn_ready) begin
            if (commands.size() == 0) begin
              fail("learn command accepted that the bench did not offer");
            end else begin
              command_t command;
              command = commands.pop_front();
              command.accept_cycle = cycle;
              for (int i = 0; i < command.writes; i++) begin
                command.write[i].bucket = model.bucket(command.write[i].way, command.write[i].key);
                model.accept(command.write[i]);
                memory.learn(model.pending[$]);
              end
              if (model.inject_continuous == 1'b0) begin
                reg_value[5] = {29'h0, model.inject_continuous, model.inject_bits};
              end
              outstanding.push_back(command);
              if (outstanding.size() > max_outstanding) begin
                max_outstanding = outstanding.size();
              end
            end
          end

          // LOOKUP READY
          // Writes are at least 8 cycles apart, so lkp_ready is never low twice in a row, and with no
          // lookup offered for three cycles the input register and skid buffer are empty.
          if (!sampled_lkp_ready && !ready_was_high && running_cycles > 1) begin
            fail("lkp_ready low for two cycles in a row");
          end
          if (!sampled_lkp_ready && idle_cycles >= 3) begin
            fail("lkp_ready low with no lookup offered for three cycles");
          end
          ready_was_high = sampled_lkp_ready;
          idle_cycles = vif.lkp_valid ? 0 : idle_cycles + 1;
          running_cycles++;

          // THROUGHPUT
          window_offered = {window_offered[6:0], vif.lkp_valid};
          window_accepted = {window_accepted[6:0], vif.lkp_valid & sampled_lkp_ready};
          if (window_fill < 8) begin
            window_fill++;
          end
          if (window_fill == 8 && window_offered == 8'hFF) begin
            int accepted;
            accepted = $countones(window_accepted);
            windows_seen = 1'b1;
            if (accepted < min_per8) begin
              min_per8 = accepted;
            end
            if (accepted < 7) begin
              fail($sformatf("%0d lookups accepted in 8 cycles with a lookup offered in each", accepted));
            end
          end
        end

        // LOOKUP DRIVE
        if (!lkp_offer || (vif.lkp_valid && sampled_lkp_ready)) begin
          lkp_offer = 1'b0;
          if (lookup_queue.size() > 0) begin
            offer_t offer;
            offer = lookup_queue.pop_front();
            lkp_offer = 1'b1;
            offer_key = offer.key;
            offer_ctx = offer.ctx;
          end else if (background == 1 || (background == 2 && $urandom_range(1) == 0)) begin
            lkp_offer = 1'b1;
            offer_key = (pool.size() > 0 && $urandom_range(9) < 8) ? pool[$urandom_range(pool.size() - 1)] : random_key();
            offer_ctx = 12'($urandom());
          end
        end
        next_lkp_valid = lkp_offer;
        next_lkp_key = lkp_offer ? offer_key : random_key();
        next_lkp_ctx = lkp_offer ? offer_ctx : 12'($urandom());

        // LEARN DRIVE
        if (pair_learn && lkp_offer && offer_key == pair_key) begin
          learn_pause = 1'b0;
          pair_learn = 1'b0;
        end
        if (commands.size() > 0 && !learn_pause) begin
          next_lrn_valid = 1'b1;
          next_lrn_cmd = commands[0].bits;
        end else begin
          next_lrn_valid = 1'b0;
          next_lrn_cmd = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        end

        if (trace > 0 && cycle % trace == 0) begin
          $display("trace %0d: phase %s lookups %0d queued %0d in flight %0d, commands %0d outstanding %0d, lkp_ready %b lrn_ready %b enable %b",
                   cycle, phase.name(), lookup_count, lookup_queue.size(), inflight.size(), commands.size(),
                   outstanding.size(), sampled_lkp_ready, sampled_lrn_ready, enable_known);
        end
        -> monitor_done;
        // A failing run stops 2,000 cycles after its first error.
        if (!keep_going && (errors >= 20 || (errors > 0 && cycle > first_error_cycle + 2000))) begin
          finish_run();
        end
      end
    endtask

    // LEARN ENGINE
    function automatic logic [159:0] encode(logic [1:0] opcode, key_t key, logic [15:0] index, logic [2:0] version,
                                            int way, int slot, logic [2:0] old_version, int old_way, int old_slot,
                                            logic [11:0] tag);
      logic [159:0] bits;
      bits = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      bits[103:0] = key;
      bits[119:104] = index;
      bits[122:120] = version;
      bits[124:123] = 2'(way);
      bits[126:125] = 2'(slot);
      bits[129:127] = old_version;
      bits[131:130] = 2'(old_way);
      bits[133:132] = 2'(old_slot);
      bits[135:134] = opcode;
      bits[147:136] = tag;
      return bits;
    endfunction

    // version: the bucket's next version unless one is given
    function automatic write_t plan_write(int way, int slot, key_t key, logic [15:0] index, bit valid, int version = -1);
      write_t write;
      write.way = way;
      write.slot = slot;
      write.bucket = model.bucket(way, key);
      write.key = key;
      write.index = index;
      write.valid = valid;
      if (version >= 0) begin
        write.version = 3'(version);
        model.plan_version[way][write.bucket] = 3'(version);
      end else begin
        write.version = model.next_version(way, write.bucket);
      end
      write.inject = 2'b00;
      write.unsure = 1'b0;
      model.plan.apply(write);
      return write;
    endfunction

    function automatic int least_loaded_way(key_t key);
      int best_way;
      int best_free;
      best_way = -1;
      best_free = 0;
      for (int w = 0; w < WAYS; w++) begin
        int free;
        free = model.plan.free_slots(w, model.bucket(w, key));
        if (free > best_free) begin
          best_free = free;
          best_way = w;
        end
      end
      return best_way;
    endfunction

    // Places the key in its least-loaded way unless a way and slot are given.
    function automatic bit plan_insert(key_t key, logic [15:0] index, int way = -1, int slot = -1, int version = -1);
      command_t command;
      if (way < 0) begin
        way = least_loaded_way(key);
        if (way < 0) begin
          return 1'b0;
        end
      end
      if (slot < 0) begin
        slot = model.plan.first_free(way, model.bucket(way, key));
        if (slot < 0) begin
          return 1'b0;
        end
      end
      command.tag = next_tag;
      next_tag++;
      command.status = 4'd0;
      command.writes = 1;
      command.write[0] = plan_write(way, slot, key, index, 1'b1, version);
      command.bits = encode(OP_INSERT, key, index, command.write[0].version, way, slot,
                            3'($urandom()), $urandom_range(3), $urandom_range(3), command.tag);
      commands.push_back(command);
      pool.push_back(key);
      if (pool.size() > 3000) begin
        pool.delete($urandom_range(pool.size() - 1));
      end
      return 1'b1;
    endfunction

    function automatic void plan_delete(int way, logic [7:0] bucket, int slot, int version = -1);
      command_t command;
      slot_t word;
      word = model.plan.slots[way][bucket][slot];
      command.tag = next_tag;
      next_tag++;
      command.status = 4'd0;
      command.writes = 1;
      command.write[0] = plan_write(way, slot, word.key, word.index, 1'b0, version);
      command.bits = encode(OP_DELETE, word.key, word.index, command.write[0].version, way, slot,
                            3'($urandom()), $urandom_range(3), $urandom_range(3), command.tag);
      commands.push_back(command);
    endfunction

    // The moved entry keeps its index unless a new one is given.
    function automatic void plan_move(int old_way, logic [7:0] old_bucket, int old_slot, int way, int slot,
                                      int new_index = -1);
      command_t command;
      slot_t word;
      logic [15:0] index;
      word = model.plan.slots[old_way][old_bucket][old_slot];
      index = (new_index >= 0) ? 16'(new_index) : word.index;
      command.tag = next_tag;
      next_tag++;
      command.status = 4'd0;
      command.writes = 2;
      command.write[0] = plan_write(way, slot, word.key, index, 1'b1);
      command.write[1] = plan_write(old_way, old_slot, word.key, index, 1'b0);
      command.bits = encode(OP_MOVE, word.key, index, command.write[0].version, way, slot,
                            command.write[1].version, old_way, old_slot, command.tag);
      commands.push_back(command);
    endfunction

    // A reserved command, carrying a random key and place unless a way is given.
    function automatic void plan_reserved(key_t key = '0, int way = -1, int slot = 0);
      command_t command;
      command.tag = next_tag;
      next_tag++;
      command.status = 4'd1;
      command.writes = 0;
      if (way < 0) begin
        key = random_key();
        way = $urandom_range(3);
        slot = $urandom_range(3);
      end
      command.bits = encode(OP_RESERVED, key, random_index(), 3'($urandom()), way, slot, 3'($urandom()),
                            $urandom_range(3), $urandom_range(3), command.tag);
      commands.push_back(command);
    endfunction

    // A command that names slot 3 in the three-slot derivative: an insert or delete with slot 3, or
    // a move with slot 3 or old slot 3. It writes nothing and completes with status 1.
    function automatic void plan_rejected(logic [1:0] opcode, key_t key, int way, int slot, int old_way, int old_slot);
      command_t command;
      command.tag = next_tag;
      next_tag++;
      command.status = 4'd1;
      command.writes = 0;
      command.bits = encode(opcode, key, random_index(), 3'($urandom()), way, slot, 3'($urandom()), old_way, old_slot,
                            command.tag);
      commands.push_back(command);
    endfunction

    // One of the four kinds of slot 3 command, naming a valid entry where one is found.
    function automatic void plan_random_rejected();
      int kind;
      int way;
      int slot;
      logic [7:0] bucket;
      key_t key;
      kind = $urandom_range(3);
      if (kind != 0 && random_entry(way, bucket, slot)) begin
        key = model.plan.slots[way][bucket][slot].key;
        case (kind)
          1: plan_rejected(OP_DELETE, key, way, 3, $urandom_range(WAYS - 1), $urandom_range(3));
          2: plan_rejected(OP_MOVE, key, $urandom_range(WAYS - 1), 3, way, slot);
          default: plan_rejected(OP_MOVE, key, way, slot, $urandom_range(WAYS - 1), 3);
        endcase
      end else begin
        plan_rejected(OP_INSERT, random_key(), $urandom_range(WAYS - 1), 3, $urandom_range(WAYS - 1), $urandom_range(3));
      end
    endfunction

    // Rebuilds the plan from the queued commands after the seeds changed on an empty table.
    function automatic void rebuild_plan();
      model.plan.clear();
      foreach (commands[i]) begin
        for (int j = 0; j < commands[i].writes; j++) begin
          commands[i].write[j].bucket = model.bucket(commands[i].write[j].way, commands[i].write[j].key);
          model.plan.apply(commands[i].write[j]);
        end
      end
    endfunction

    function automatic int plan_entries();
      int count;
      count = 0;
      foreach (model.plan.slots[w, b, s]) begin
        count += int'(model.plan.slots[w][b][s].valid);
      end
      return count;
    endfunction

    // A random valid entry of the plan, found by sampling.
    function automatic bit random_entry(output int way, output logic [7:0] bucket, output int slot);
      for (int tries = 0; tries < 400; tries++) begin
        way = $urandom_range(WAYS - 1);
        bucket = 8'($urandom());
        slot = $urandom_range(SLOTS - 1);
        if (model.plan.slots[way][bucket][slot].valid) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // One random insert, delete or move, keeping the table near the target size.
    function automatic void plan_random(int entries);
      int choice;
      int way;
      int slot;
      logic [7:0] bucket;
      choice = $urandom_range(99);
      if ((entries < learn_target && choice < 60) || choice < 20) begin
        void'(plan_insert(random_key(), random_index()));
      end else if (choice < 70 && random_entry(way, bucket, slot)) begin
        plan_delete(way, bucket, slot);
      end else if (choice < 98 && random_entry(way, bucket, slot)) begin
        key_t key;
        int new_way;
        int new_slot;
        key = model.plan.slots[way][bucket][slot].key;
        new_way = $urandom_range(WAYS - 1);
        new_slot = model.plan.first_free(new_way, model.bucket(new_way, key));
        if (new_slot >= 0) begin
          plan_move(way, bucket, slot, new_way, new_slot);
        end else begin
          plan_delete(way, bucket, slot);
        end
      end else if (SLOTS < 4) begin
        if ($urandom_range(1) == 0) begin
          plan_random_rejected();
        end else begin
          plan_reserved();
        end
      end else begin
        plan_reserved();
      end
    endfunction

    // Keeps learn commands waiting while learn_traffic is set.
    task automatic learn_source();
      int entries;
      entries = 0;
      forever begin
        @(monitor_done);
        if (learn_traffic && !learn_pause && phase == RUNNING && enable_known) begin
          if (cycle % 64 == 0) begin
            entries = plan_entries();
          end
          while (commands.size() < 4) begin
            plan_random(entries);
            entries++;
          end
        end
      end
    endtask

    // APB MASTER
    // Records the time of the capture edge, the first edge of the access phase.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int status, output int waits,
                              output realtime capture_time);
      int resets;
      read_data = '0;
      status = APB_ABORTED;
      waits = 0;
      capture_time = 0.0;
      @(posedge vif.apb_pclk);
      while (!vif.apb_presetn) begin
        @(posedge vif.apb_pclk);
      end
      resets = apb_resets;
      #(apb_period_ns * DRIVE_DELAY);
      if (apb_resets != resets) begin
        return;
      end
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = write;
      vif.apb_paddr = address;
      vif.apb_pwdata = write ? data : $urandom();
      @(posedge vif.apb_pclk);
      #(apb_period_ns * DRIVE_DELAY);
      if (apb_resets != resets) begin
        return;
      end
      vif.apb_penable = 1'b1;
      forever begin
        @(posedge vif.apb_pclk);
        if (apb_resets != resets) begin
          return;
        end
        if (waits == 0) begin
          capture_time = $realtime;
        end
        if (sampled_pready) begin
          if (waits == 0) begin
            fail($sformatf("APB access to %h completed without a wait state", address));
          end
          read_data = sampled_prdata;
          status = sampled_pslverr ? APB_ERROR : APB_OKAY;
          #(apb_period_ns * DRIVE_DELAY);
          if (apb_resets == resets) begin
            vif.apb_psel = 1'b0;
            vif.apb_penable = 1'b0;
            vif.apb_pwrite = 1'b0;
            vif.apb_paddr = 12'($urandom());
            vif.apb_pwdata = $urandom();
          end
          return;
        end
        waits++;
        if (waits > 400) begin
          fail($sformatf("APB access to %h never completed", address));
          vif.apb_psel = 1'b0;
          vif.apb_penable = 1'b0;
          return;
        end
      end
    endtask

    task automatic monitor_apb();
      forever begin
        @(posedge vif.apb_pclk);
        apb_edges_since_fall++;
        if (trace > 0 && vif.apb_psel) begin
          $display("apb %0.3f: psel %b penable %b pwrite %b paddr %h pwdata %h | pready %b pslverr %b prdata %h",
                   $realtime, vif.apb_psel, vif.apb_penable, vif.apb_pwrite, vif.apb_paddr, vif.apb_pwdata,
                   sampled_pready, sampled_pslverr, sampled_prdata);
        end
        if (!vif.apb_presetn && apb_edges_since_fall >= 3) begin
          apb_checked = 1'b1;
        end
        if (apb_checked && apb_edges_since_fall >= 3) begin
          if ($isunknown({sampled_pready, sampled_pslverr})) begin
            fail("unknown value on apb_pready or apb_pslverr");
          end
          if (sampled_pslverr === 1'b1 && sampled_pready !== 1'b1) begin
            fail("apb_pslverr high without apb_pready");
          end
          if (!(vif.apb_psel && vif.apb_penable && sampled_pready === 1'b1 && !vif.apb_pwrite && sampled_pslverr === 1'b0) && sampled_prdata !== 32'h0) begin
            fail($sformatf("apb_prdata %h outside a completing read", sampled_prdata));
          end
        end
      end
    endtask

    // The master leaves the bus at once, as a master in the same reset would.
    task automatic apb_reset_pulse(int edges);
      apb_resets++;
      apb_fall_time = $realtime;
      apb_edges_since_fall = 0;
      vif.apb_presetn = 1'b0;
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      repeat (edges) @(posedge vif.apb_pclk);
      #(apb_period_ns * 0.3);
      vif.apb_presetn = 1'b1;
      apb_rise_time = $realtime;
    endtask

    task automatic core_reset_pulse(int edges);
      #(period_ns * 0.3);
      vif.rst_n = 1'b0;
      repeat (edges) @(posedge vif.clk);
      #(period_ns * 0.3);
      vif.rst_n = 1'b1;
    endtask

    // REGISTER ACCESS
    function automatic string status_name(int status);
      case (status)
        APB_OKAY: return "okay";
        APB_ERROR: return "pslverr";
        default: return "aborted";
      endcase
    endfunction

    function automatic string alternative_text(int number);
      if (reg_has_alt[number]) begin
        return $sformatf(" or %h", reg_alt[number]);
      end
      return "";
    endfunction

    function automatic int register_number(logic [11:0] address);
      if (address == ADDR_CTRL) begin
        return 0;
      end
      if (address >= ADDR_SEED0 && address <= ADDR_SEED0 + 12'hC) begin
        return 1 + int'((address - ADDR_SEED0) >> 2);
      end
      if (address == ADDR_INJECT) begin
        return 5;
      end
      return -1;
    endfunction

    function automatic int counter_number(logic [11:0] address);
      if (address >= ADDR_COUNTER0 && address <= ADDR_COUNTER0 + 12'h14) begin
        return int'((address - ADDR_COUNTER0) >> 2);
      end
      return -1;
    endfunction

    function automatic bit is_core_register(logic [11:0] address);
      return register_number(address) >= 0 || counter_number(address) >= 0;
    endfunction

    function automatic bit is_mapped(logic [11:0] address);
      return address == ADDR_ID || address == ADDR_STATUS || is_core_register(address);
    endfunction

    function automatic logic [31:0] register_mask(int number);
      case (number)
        0: return 32'h1;
        5: return 32'h7;
        default: return 32'hFFFF;
      endcase
    endfunction

    // Applies a register value to the model: seeds and injection.
    function automatic void apply_register(int number, logic [31:0] value);
      reg_value[number] = value;
      reg_has_alt[number] = 1'b0;
      if (number >= 1 && number <= 4) begin
        model.seed[number - 1] = value[15:0];
      end
      if (number == 5) begin
        model.inject_bits = value[1:0];
        model.inject_continuous = value[2];
      end
      if (number == 0) begin
        enable_known = value[0];
        enable_possible = value[0];
      end
    endfunction

    // The core answers for certain from well inside the running state, and refuses for certain
    // from well inside the reset and the sweep; between them either answer is accepted.
    function automatic int core_expectation(realtime start);
      if (phase == RUNNING && start > running_time + 80.0) begin
        return APB_OKAY;
      end
      if (phase == RESETTING && start > fall_time + 3.0 * apb_period_ns) begin
        return APB_ERROR;
      end
      if (phase == SWEEPING && start < rise_time + 200.0 * period_ns) begin
        return APB_ERROR;
      end
      return -1;
    endfunction

    task automatic reg_write(logic [11:0] address, logic [31:0] data, output int status);
      logic [31:0] ignored;
      int waits;
      int expected;
      int number;
      int counter;
      int resets;
      realtime capture;
      realtime start;
      logic [31:0] old_value;
      number = register_number(address);
      counter = counter_number(address);
      resets = core_resets;
      start = $realtime;
      expected = is_mapped(address) ? core_expectation(start) : APB_ERROR;
      if (number >= 1 && number <= 4 && (enable_known || enable_possible)) begin
        expected = (expected == APB_OKAY && enable_known) ? APB_ERROR : -1;
      end
      if (number == 0 && data[0]) begin
        enable_possible = 1'b1;
        enable_write_cycle = cycle;
      end
      old_value = (number >= 0) ? reg_value[number] : 32'h0;
      // Learn writes that may issue during this access take the old or the new injection.
      if (number == 5 && (learn_traffic || outstanding.size() > 0 || (commands.size() > 0 && !learn_pause))) begin
        memory.inject_free = 1'b1;
      end
      apb_access(1'b1, address, data, ignored, status, waits, capture);
      if (core_resets != resets) begin
        return;
      end
      if (status == APB_ABORTED) begin
        // Carried out only if the APB reset came three edges after the capture or later
        bit may_happen;
        may_happen = capture > 0.0 && apb_fall_time > capture + 3.0 * apb_period_ns;
        if (number >= 0 && may_happen) begin
          logic [31:0] new_value;
          new_value = data & register_mask(number);
          if (number == 0) begin
            new_value = old_value | (data & 32'h1);
          end
          if (!(number >= 1 && number <= 4 && enable_known)) begin
            reg_alt[number] = new_value;
            reg_has_alt[number] = 1'b1;
          end
        end
        if (number == 0 && !may_happen) begin
          enable_possible = enable_known;
        end
        if (counter >= 0 && may_happen) begin
          counter_low[counter] = 0;
          repair_sum_known = 1'b0;
        end
        return;
      end
      if (expected >= 0 && status != expected) begin
        fail($sformatf("APB write %h to %h: %s, expected %s", data, address, status_name(status),
                       status_name(expected)));
      end
      if (is_core_register(address) && status == APB_OKAY) begin
        core_access_cycles = waits + 2;
      end
      if (status == APB_OKAY && number >= 0) begin
        logic [31:0] new_value;
        new_value = data & register_mask(number);
        if (number == 0) begin
          new_value = old_value | (data & 32'h1);
        end
        apply_register(number, new_value);
      end
      if (status == APB_OKAY && counter >= 0) begin
        if (counter >= REPAIR_WRITTEN) begin
          repair_sum_read -= counter_read[counter];
        end
        counter_low[counter] = 0;
        counter_high[counter] = 0;
        counter_read[counter] = 0;
      end
      if (status != APB_OKAY && number == 0) begin
        enable_possible = enable_known;
      end
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data, output int status);
      int waits;
      int expected;
      int number;
      int resets;
      realtime capture;
      realtime start;
      number = register_number(address);
      resets = core_resets;
      start = $realtime;
      expected = is_mapped(address) ? core_expectation(start) : APB_ERROR;
      if (address == ADDR_ID || address == ADDR_STATUS) begin
        expected = APB_OKAY;
      end
      apb_access(1'b0, address, 32'h0, data, status, waits, capture);
      if (status == APB_ABORTED) begin
        return;
      end
      if (expected >= 0 && status != expected && core_resets == resets) begin
        fail($sformatf("APB read of %h: %s, expected %s", address, status_name(status),
                       status_name(expected)));
      end
      // The slave may still be leaving its synchronized reset in the first cycles after apb_presetn rises.
      if ((address == ADDR_ID || address == ADDR_STATUS) && start > apb_rise_time + 3.0 * apb_period_ns) begin
        if (waits != 1) begin
          fail($sformatf("APB read of %h took %0d wait states, not one", address, waits));
        end
      end
      if (status != APB_OKAY) begin
        return;
      end
      if (address == ADDR_ID && data !== ID_VALUE) begin
        fail($sformatf("ID reads %h", data));
      end
      if (address == ADDR_STATUS) begin
        int ready;
        ready = core_expectation(start);
        if (data[31:1] !== 31'h0 || (ready == APB_OKAY && data[0] !== 1'b1) || (ready == APB_ERROR && data[0] !== 1'b0)) begin
          fail($sformatf("STATUS reads %h", data));
        end
      end
      if (number >= 0 && core_resets == resets) begin
        logic [31:0] expected_value;
        expected_value = reg_value[number];
        if (number == 0 && enable_possible && !enable_known) begin
          if (data !== 32'h0 && data !== 32'h1) begin
            fail($sformatf("CTRL reads %h", data));
          end
          apply_register(0, data);
        end else if (data === expected_value || (reg_has_alt[number] && data === reg_alt[number])) begin
          apply_register(number, data);
        end else begin
          fail($sformatf("register %h reads %h, expected %h%s", address, data, expected_value,
                         alternative_text(number)));
          apply_register(number, data);
        end
      end
    endtask

    task automatic expect_write(logic [11:0] address, logic [31:0] data, int expected);
      int status;
      reg_write(address, data, status);
      if (status != expected) begin
        fail($sformatf("APB write %h to %h gave status %0d, expected %0d", data, address, status, expected));
      end
    endtask

    task automatic check_read(logic [11:0] address);
      logic [31:0] data;
      int status;
      reg_read(address, data, status);
    endtask

    // Checks every core register against the model, resolving the values left open by an APB reset.
    task automatic check_registers();
      check_read(ADDR_CTRL);
      for (int w = 0; w < WAYS; w++) begin
        check_read(ADDR_SEED0 + 12'(4 * w));
      end
      check_read(ADDR_INJECT);
    endtask

    // Reads every counter at a quiet point and checks it against the bounds the model gives.
    task automatic read_counters(output longint delta [COUNTERS]);
      longint value [COUNTERS];
      longint repair_sum;
      for (int i = 0; i < COUNTERS; i++) begin
        logic [31:0] data;
        int status;
        int waits;
        realtime capture;
        apb_access(1'b0, ADDR_COUNTER0 + 12'(4 * i), 32'h0, data, status, waits, capture);
        if (status != APB_OKAY) begin
          fail($sformatf("counter %s read failed", COUNTER_NAME[i]));
        end
        value[i] = data;
        if (value[i] < counter_low[i] || value[i] > counter_high[i]) begin
          fail($sformatf("%s is %0d, expected %0d to %0d", COUNTER_NAME[i], value[i], counter_low[i], counter_high[i]));
        end
        delta[i] = value[i] - counter_read[i];
      end
      writebacks += delta[REPAIR_WRITTEN];
      repair_sum = value[REPAIR_WRITTEN] + value[REPAIR_DROPPED] + value[REPAIR_LOST];
      if (repair_sum_known && (repair_sum - repair_sum_read < request_low || repair_sum - repair_sum_read > request_high)) begin
        fail($sformatf("repair requests written, dropped and lost add to %0d, expected %0d to %0d raised",
                       repair_sum - repair_sum_read, request_low, request_high));
      end
      for (int i = 0; i < COUNTERS; i++) begin
        counter_low[i] = value[i];
        counter_high[i] = value[i];
        counter_read[i] = value[i];
      end
      repair_sum_read = repair_sum;
      repair_sum_known = 1'b1;
      request_low = 0;
      request_high = 0;
    endtask

    task automatic expect_counters(string name, int primary, int mirror, int uncorrectable, int written, int dropped,
                                   int lost, output longint delta [COUNTERS]);
      int expected [COUNTERS];
      read_counters(delta);
      expected = '{primary, mirror, uncorrectable, written, dropped, lost};
      for (int i = 0; i < COUNTERS; i++) begin
        if (expected[i] >= 0 && delta[i] != expected[i]) begin
          fail($sformatf("%s: %s rose by %0d, expected %0d", name, COUNTER_NAME[i], delta[i], expected[i]));
        end
      end
      $display("%s: counters rose by %0d %0d %0d %0d %0d %0d", name, delta[0], delta[1], delta[2], delta[3], delta[4], delta[5]);
    endtask

    // SEQUENCES
    task automatic wait_cycles(int count);
      repeat (count) @(monitor_done);
    endtask

    task automatic wait_running();
      int guard;
      guard = 0;
      while (phase != RUNNING) begin
        @(monitor_done);
        guard++;
        if (guard > 2000) begin
          fail("lkp_ready never rose after a core reset");
          finish_run();
        end
      end
    endtask

    task automatic wait_learn_idle();
      int guard;
      guard = 0;
      while (commands.size() > 0 || outstanding.size() > 0 || vif.lrn_valid) begin
        @(monitor_done);
        guard++;
        if (guard > 40000) begin
          fail("learn commands never drained");
          finish_run();
        end
      end
    endtask

    task automatic wait_lookups_done();
      int guard;
      guard = 0;
      while (lookup_queue.size() > 0 || lkp_offer || vif.lkp_valid || inflight.size() > 0) begin
        @(monitor_done);
        guard++;
        if (guard > 40000) begin
          fail("lookups never drained");
          finish_run();
        end
      end
    endtask

    // Stops the traffic, lets the repair queue drain, and folds every write into the model.
    task automatic quiet(int drain = 200);
      background = 0;
      learn_traffic = 1'b0;
      wait_learn_idle();
      wait_lookups_done();
      wait_cycles(drain);
      model.commit_all();
      if (phase == RUNNING) begin
        take_writes();
        memory.settled(model.base, 1'b0);
        report_memory();
      end
    endtask

    task automatic set_inject(logic [2:0] value);
      learn_pause = 1'b1;
      wait_cycles(2);
      while (outstanding.size() > 0) begin
        @(monitor_done);
      end
      expect_write(ADDR_INJECT, {29'h0, value}, APB_OKAY);
      memory.inject_free = 1'b0;
      learn_pause = 1'b0;
    endtask

    task automatic configure(bit random_seeds);
      for (int w = 0; w < WAYS; w++) begin
        expect_write(ADDR_SEED0 + 12'(4 * w), random_seeds ? $urandom() : {16'h0, SEED_RESET}, APB_OKAY);
      end
      expect_write(ADDR_CTRL, 32'h1, APB_OKAY);
    endtask

    task automatic start_up(int core_edges, int apb_edges);
      fork
        begin
          repeat (apb_edges) @(posedge vif.apb_pclk);
          #(apb_period_ns * 0.3);
          vif.apb_presetn = 1'b1;
          apb_rise_time = $realtime;
        end
        begin
          repeat (core_edges) @(posedge vif.clk);
          #(period_ns * 0.3);
          vif.rst_n = 1'b1;
        end
      join
      wait_running();
    endtask

    function automatic void push_lookup(key_t key);
      offer_t offer;
      offer.key = key;
      offer.ctx = 12'($urandom());
      lookup_queue.push_back(offer);
    endfunction

    function automatic int planned_lookups();
      return lookup_count + lookup_queue.size() + int'(lkp_offer);
    endfunction

    // A key that is in no bucket with a bad slot, used to move a lookup onto or off a scrub position.
    function automatic key_t clean_key();
      for (int tries = 0; tries < 10000; tries++) begin
        key_t key;
        bit clean;
        key = random_key();
        clean = 1'b1;
        for (int w = 0; w < WAYS; w++) begin
          logic [7:0] b;
          b = model.bucket(w, key);
          if (reserved[w][b]) begin
            clean = 1'b0;
          end
          for (int s = 0; s < SLOTS; s++) begin
            if (model.base.slots[w][b][s].health != CLEAN || model.plan.slots[w][b][s].valid && model.plan.slots[w][b][s].key == key) begin
              clean = 1'b0;
            end
          end
        end
        if (clean) begin
          return key;
        end
      end
      fail("no clean key found");
      return '0;
    endfunction

    // scrub: 1 puts the lookup on a scrub position, 0 off one.
    function automatic void push_positioned(key_t key, bit scrub);
      key_t filler;
      filler = clean_key();
      while (((planned_lookups() + 1) % 8 == 0) != scrub) begin
        push_lookup(filler);
      end
      push_lookup(key);
    endfunction

    // A key whose bucket in the given way is the given one, and whose other buckets are unreserved and clean.
    function automatic key_t key_for(int way, logic [7:0] bucket);
      for (int tries = 0; tries < 200000; tries++) begin
        key_t key;
        bit clean;
        key = random_key();
        if (model.bucket(way, key) == bucket) begin
          clean = 1'b1;
          for (int w = 0; w < WAYS; w++) begin
            logic [7:0] b;
            b = model.bucket(w, key);
            if (w != way && reserved[w][b]) begin
              clean = 1'b0;
            end
            for (int s = 0; s < SLOTS; s++) begin
              if (w != way && model.base.slots[w][b][s].health != CLEAN) begin
                clean = 1'b0;
              end
            end
          end
          if (clean) begin
            for (int w = 0; w < WAYS; w++) begin
              reserved[w][model.bucket(w, key)] = 1'b1;
            end
            return key;
          end
        end
      end
      fail("no key found for a bucket");
      return '0;
    endfunction

    // A key whose four buckets are unreserved and clean, reserved from now on.
    function automatic key_t fresh_key();
      key_t key;
      key = clean_key();
      for (int w = 0; w < WAYS; w++) begin
        reserved[w][model.bucket(w, key)] = 1'b1;
      end
      return key;
    endfunction

    function automatic void clear_reservations();
      foreach (reserved[w, b]) begin
        reserved[w][b] = 1'b0;
      end
    endfunction

    // Where the plan put a key: way, bucket and slot of its lowest valid copy.
    function automatic bit locate(key_t key, output int way, output logic [7:0] bucket, output int slot);
      for (way = 0; way < WAYS; way++) begin
        bucket = model.bucket(way, key);
        for (slot = 0; slot < SLOTS; slot++) begin
          if (model.plan.slots[way][bucket][slot].valid && model.plan.slots[way][bucket][slot].key == key) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Inserts keys with the given injection, each in its least-loaded way unless one is given.
    task automatic insert_injected(key_t keys [$], logic [1:0] inject, int way = -1);
      set_inject({1'b1, inject});
      foreach (keys[i]) begin
        if (!plan_insert(keys[i], random_index(), way)) begin
          fail("no room for a scenario key");
        end
      end
      wait_learn_idle();
      set_inject(3'b000);
    endtask

    // Looks up, at scrub positions, one key for every bucket that holds a bad slot, until a pass
    // finds no parity error; a bucket that failed in both copies is rewritten by a delete first.
    task automatic settle(string name);
      longint delta [COUNTERS];
      int passes;
      passes = 0;
      quiet();
      foreach (model.base.slots[w, b, s]) begin
        if (model.base.slots[w][b][s].health == BOTH_BAD) begin
          plan_delete(w, b, s);
        end
      end
      quiet();
      read_counters(delta);
      while (model.bad_slots() > 0) begin
        key_t keys [$];
        int list [$];
        foreach (model.base.slots[w, b, s]) begin
          if (model.base.slots[w][b][s].health != CLEAN) begin
            keys.push_back(model.base.slots[w][b][s].key);
            list.push_back((w << 10) | (b << 2) | s);
          end
        end
        foreach (keys[i]) begin
          push_positioned(keys[i], 1'b1);
        end
        quiet();
        read_counters(delta);
        if (delta[PRIMARY_ERRORS] == 0 && delta[MIRROR_ERRORS] == 0) begin
          foreach (list[i]) begin
            model.set_clean(list[i] >> 10, 8'(list[i] >> 2), list[i] & 3);
          end
        end
        passes++;
        if (passes > 16) begin
          fail($sformatf("%s: %0d bad slots left after 16 passes", name, model.bad_slots()));
          break;
        end
      end
      $display("%s: settled in %0d passes", name, passes);
    endtask

    // Looks up every valid entry of the model and some absent keys, one per cycle.
    task automatic verify_table();
      quiet();
      foreach (model.base.slots[w, b, s]) begin
        if (model.base.slots[w][b][s].valid) begin
          push_lookup(model.base.slots[w][b][s].key);
          if ($urandom_range(7) == 0) begin
            push_lookup(random_key());
          end
        end
      end
      quiet(20);
    endtask

    task automatic final_checks();
      longint delta [COUNTERS];
      quiet();
      read_counters(delta);
      check_registers();
    endtask

    // RUN: LOOKUP
    // Fills the table, then offers one lookup per cycle with no writes, so every latency is 12.
    task automatic run_lookup();
      logic [11:0] unmapped [6] = '{12'h00C, 12'h024, 12'h03C, 12'h058, 12'h800, 12'hFFC};
      int placed;
      longint delta [COUNTERS];
      start_up(40, 6);
      configure(1'b1);
      background = 1;
      placed = 0;
      for (int i = 0; i < 2600; i++) begin
        if (plan_insert(random_key(), random_index())) begin
          placed++;
        end
        while (commands.size() > 4) begin
          @(monitor_done);
        end
      end
      quiet();
      $display("lookup: %0d entries placed", placed);
      strict_latency = 1'b1;
      for (int i = 0; i < 6000; i++) begin
        push_lookup(($urandom_range(9) < 8) ? pool[$urandom_range(pool.size() - 1)] : random_key());
      end
      quiet(20);
      strict_latency = 1'b0;
      expect_counters("lookup", 0, 0, 0, 0, 0, 0, delta);
      check_registers();

      // UNMAPPED ADDRESSES AND UNLISTED BITS
      foreach (unmapped[i]) begin
        expect_write(unmapped[i], $urandom(), APB_ERROR);
        check_read(unmapped[i]);
      end
      expect_write(ADDR_INJECT, 32'hFFFF_FFF8, APB_OKAY);
      expect_write(ADDR_CTRL, 32'hFFFF_FFFE, APB_OKAY);
      check_registers();
    endtask

    // RUN: ORDER
    task automatic run_order();
      key_t colliding [$];
      key_t storm [$];
      key_t key;
      int way;
      int slot;
      logic [7:0] bucket;
      logic [7:0] target;
      start_up(40, 6);
      configure(1'b1);
      for (int i = 0; i < 300; i++) begin
        void'(plan_insert(random_key(), random_index()));
      end
      background = 1;
      wait_learn_idle();

      // COLLISIONS IN WAY 0
      // Eight keys share a way-0 bucket, which takes one in each of its slots. Two of them go to
      // slot 0 of way 1, which only works when way 1 hashes them apart.
      target = 8'($urandom());
      while (colliding.size() < 8) begin
        key = random_key();
        if (model.bucket(0, key) == target) begin
          if (colliding.size() == 5 && model.bucket(1, key) == model.bucket(1, colliding[4])) begin
            continue;
          end
          colliding.push_back(key);
        end
      end
      pool.delete();
      foreach (colliding[i]) begin
        pool.push_back(colliding[i]);
      end
      for (int i = 0; i < 4; i++) begin
        if (i < SLOTS) begin
          void'(plan_insert(colliding[i], random_index(), 0, i));
        end else begin
          void'(plan_insert(colliding[i], random_index()));
        end
      end
      void'(plan_insert(colliding[4], random_index(), 1, 0));
      void'(plan_insert(colliding[5], random_index(), 1, 0));
      for (int i = 6; i < 8; i++) begin
        void'(plan_insert(colliding[i], random_index()));
      end
      wait_learn_idle();
      wait_cycles(40);

      // WRITE STORM ON ONE BUCKET
      // Thirty writes to one way-2 bucket wrap its 3-bit version several times.
      target = 8'($urandom());
      while (storm.size() < 6) begin
        key = random_key();
        if (model.bucket(2, key) == target) begin
          storm.push_back(key);
        end
      end
      pool.delete();
      foreach (storm[i]) begin
        pool.push_back(storm[i]);
      end
      for (int i = 0; i < 30; i++) begin
        int choice;
        choice = $urandom_range(3);
        slot = $urandom_range(SLOTS - 1);
        key = storm[$urandom_range(5)];
        if (choice == 0 || !model.plan.slots[2][target][slot].valid) begin
          void'(plan_insert(key, random_index(), 2, slot));
        end else if (choice == 1) begin
          plan_delete(2, target, slot);
        end else begin
          int new_way;
          new_way = (choice == 2) ? 2 : $urandom_range(3);
          plan_move(2, target, slot, new_way, $urandom_range(SLOTS - 1));
        end
        if ($urandom_range(3) == 0) begin
          wait_cycles($urandom_range(30));
        end
      end
      wait_learn_idle();
      wait_cycles(40);

      // MOVES
      // The moving key is looked up every cycle and must never miss.
      key = random_key();
      pool.delete();
      pool.push_back(key);
      background = 0;
      void'(plan_insert(key, random_index(), 3, 2));
      for (int i = 0; i < 8; i++) begin
        int new_way;
        int new_slot;
        void'(locate(key, way, bucket, slot));
        new_way = (i % 4 == 2) ? way : $urandom_range(3);
        new_slot = (new_way == way) ? (slot + 1) % SLOTS : $urandom_range(SLOTS - 1);
        plan_move(way, bucket, slot, new_way, new_slot);
        for (int j = 0; j < 30; j++) begin
          push_lookup(key);
        end
        wait_learn_idle();
      end
      wait_lookups_done();

      // DUPLICATES
      // The lowest way wins, then the lowest slot.
      key = random_key();
      pool.delete();
      pool.push_back(key);
      background = 1;
      void'(plan_insert(key, random_index(), 2, 1));
      void'(plan_insert(key, random_index(), 1, SLOTS - 1));
      void'(plan_insert(key, random_index(), 1, SLOTS - 2));
      void'(plan_insert(key, random_index(), 3, 0));
      wait_learn_idle();
      wait_cycles(30);
      plan_delete(1, model.bucket(1, key), SLOTS - 2);
      wait_learn_idle();
      wait_cycles(30);
      plan_delete(1, model.bucket(1, key), SLOTS - 1);
      plan_reserved();
      plan_delete(2, model.bucket(2, key), 1);
      wait_learn_idle();
      wait_cycles(30);

      // RANDOM MIX
      pool.delete();
      foreach (model.plan.slots[w, b, s]) begin
        if (model.plan.slots[w][b][s].valid) begin
          pool.push_back(model.plan.slots[w][b][s].key);
        end
      end
      learn_target = 400;
      learn_traffic = 1'b1;
      wait_cycles(4000);
      background = 2;
      wait_cycles(2000);
      verify_table();
      final_checks();
    endtask

    // RUN: PARITY
    task automatic run_parity();
      longint delta [COUNTERS];
      key_t keys [$];
      key_t key;
      key_t other;
      int way;
      int slot;
      logic [7:0] bucket;
      start_up(40, 6);
      configure(1'b1);
      for (int i = 0; i < 600; i++) begin
        void'(plan_insert(random_key(), random_index()));
      end
      background = 1;
      wait_learn_idle();
      quiet();
      read_counters(delta);

      // SINGLE PRIMARY ERROR
      stage = "single primary error";
      clear_reservations();
      keys = '{fresh_key(), fresh_key()};
      insert_injected(keys, 2'b01);
      quiet();
      read_counters(delta);
      push_positioned(keys[0], 1'b0);
      quiet();
      expect_counters("primary error", 1, 0, 0, 1, 0, 0, delta);
      void'(locate(keys[0], way, bucket, slot));
      model.set_clean(way, bucket, slot);
      push_positioned(keys[0], 1'b0);
      quiet();
      expect_counters("primary repaired", 0, 0, 0, 0, 0, 0, delta);
      push_positioned(keys[1], 1'b1);
      quiet();
      expect_counters("primary error on a scrub", 1, 0, 0, 1, 0, 0, delta);
      void'(locate(keys[1], way, bucket, slot));
      model.set_clean(way, bucket, slot);

      // MIRROR ERROR FOUND BY THE SCRUB
      stage = "mirror error";
      clear_reservations();
      keys = '{fresh_key()};
      insert_injected(keys, 2'b10);
      quiet();
      read_counters(delta);
      for (int i = 0; i < 3; i++) begin
        push_positioned(keys[0], 1'b0);
      end
      quiet();
      expect_counters("mirror error off the scrub", 0, 0, 0, 0, 0, 0, delta);
      push_positioned(keys[0], 1'b1);
      quiet();
      expect_counters("mirror error on the scrub", 0, 1, 0, 1, 0, 0, delta);
      void'(locate(keys[0], way, bucket, slot));
      model.set_clean(way, bucket, slot);
      push_positioned(keys[0], 1'b1);
      quiet();
      expect_counters("mirror repaired", 0, 0, 0, 0, 0, 0, delta);

      // DOUBLE ERROR
      // Slot 0 of a way-0 bucket fails in both copies and a later slot of it in the primary only;
      // the key also sits clean in way 2 with another index. A hit is never flagged, so only a
      // miss on the bucket counts as uncorrectable.
      stage = "double error";
      clear_reservations();
      key = fresh_key();
      bucket = model.bucket(0, key);
      for (int s = 0; s < SLOTS; s++) begin
        if (model.plan.slots[0][bucket][s].valid) begin
          plan_delete(0, bucket, s);
        end
      end
      wait_learn_idle();
      set_inject(3'b011);
      void'(plan_insert(key, random_index(), 0, 0));
      wait_learn_idle();
      other = key_for(0, bucket);
      set_inject(3'b001);
      void'(plan_insert(other, random_index(), 0, 2));
      wait_learn_idle();
      void'(plan_insert(key, random_index(), 2, -1));
      wait_learn_idle();
      quiet();
      read_counters(delta);
      push_positioned(key, 1'b0);
      quiet();
      expect_counters("double error, hit in another way", 1, 1, 0, 1, 0, 0, delta);
      model.set_clean(0, bucket, 2);
      push_positioned(other, 1'b0);
      quiet();
      expect_counters("double error, hit in the same bucket", 1, 1, 0, 0, 0, 0, delta);
      push_positioned(key, 1'b1);
      quiet();
      expect_counters("double error, hit on a scrub", 1, 1, 0, 0, 0, 0, delta);
      double_error_flag(key, bucket);
      settle("double error");

      // LOWEST SLOT AND LOWEST WAY
      // Two bad primaries in one bucket take two lookups; a key with bad slots in ways 1 and 2
      // queues the way-1 request and loses the way-2 one.
      stage = "lowest slot and way";
      clear_reservations();
      key = fresh_key();
      bucket = model.bucket(3, key);
      for (int s = 0; s < SLOTS; s++) begin
        if (model.plan.slots[3][bucket][s].valid) begin
          plan_delete(3, bucket, s);
        end
      end
      wait_learn_idle();
      other = key_for(3, bucket);
      set_inject(3'b101);
      void'(plan_insert(key, random_index(), 3, 1));
      void'(plan_insert(other, random_index(), 3, SLOTS - 1));
      wait_learn_idle();
      set_inject(3'b000);
      quiet();
      read_counters(delta);
      push_positioned(other, 1'b0);
      quiet();
      expect_counters("two bad slots, first lookup", 1, 0, 0, 1, 0, 0, delta);
      model.set_clean(3, bucket, 1);
      push_positioned(other, 1'b0);
      quiet();
      expect_counters("two bad slots, second lookup", 1, 0, 0, 1, 0, 0, delta);
      model.set_clean(3, bucket, SLOTS - 1);

      clear_reservations();
      key = fresh_key();
      keys = '{key_for(1, model.bucket(1, key)), key_for(2, model.bucket(2, key))};
      set_inject(3'b101);
      void'(plan_insert(keys[0], random_index(), 1));
      void'(plan_insert(keys[1], random_index(), 2));
      wait_learn_idle();
      set_inject(3'b000);
      quiet();
      read_counters(delta);
      push_positioned(key, 1'b0);
      quiet();
      expect_counters("two ways in one lookup", 1, 0, 0, 1, 0, 1, delta);
      void'(locate(keys[0], way, bucket, slot));
      model.set_clean(way, bucket, slot);
      push_positioned(key, 1'b0);
      quiet();
      expect_counters("the lost way again", 1, 0, 0, 1, 0, 0, delta);
      void'(locate(keys[1], way, bucket, slot));
      model.set_clean(way, bucket, slot);

      // HOT KEY
      // Forty lookups of one bad word in a row give exactly one write-back.
      stage = "hot key";
      clear_reservations();
      keys = '{fresh_key()};
      insert_injected(keys, 2'b01);
      quiet();
      read_counters(delta);
      for (int i = 0; i < 40; i++) begin
        push_lookup(keys[0]);
      end
      quiet();
      expect_counters("hot key", -1, 0, 0, 1, -1, 0, delta);
      if (delta[REPAIR_DROPPED] != delta[PRIMARY_ERRORS] - 1 || delta[PRIMARY_ERRORS] < 1) begin
        fail($sformatf("hot key: %0d primary errors and %0d dropped", delta[PRIMARY_ERRORS], delta[REPAIR_DROPPED]));
      end
      void'(locate(keys[0], way, bucket, slot));
      model.set_clean(way, bucket, slot);

      // STALE WRITE-BACKS
      // The last key's slot is deleted by a command accepted after its lookup. With three
      // requests queued ahead of it the delete is issued first, so its write-back is dropped.
      stage = "stale write-backs";
      for (int ahead = 3; ahead <= 7; ahead++) begin
        key_t fillers [$];
        int target_count;
        clear_reservations();
        keys.delete();
        for (int i = 0; i <= ahead; i++) begin
          keys.push_back(fresh_key());
        end
        insert_injected(keys, 2'b01);
        for (int i = 0; i < 10; i++) begin
          fillers.push_back(fresh_key());
        end
        quiet();
        read_counters(delta);
        foreach (keys[i]) begin
          push_lookup(keys[i]);
        end
        target_count = planned_lookups();
        while (lookup_count < target_count) begin
          @(monitor_done);
        end
        void'(locate(keys[ahead], way, bucket, slot));
        plan_delete(way, bucket, slot);
        if (ahead > 3) begin
          foreach (fillers[i]) begin
            void'(plan_insert(fillers[i], random_index()));
          end
        end
        wait_learn_idle();
        for (int i = 0; i < 20; i++) begin
          push_lookup(keys[ahead]);
          wait_cycles(6);
        end
        quiet();
        for (int i = 0; i < 8; i++) begin
          push_lookup(keys[ahead]);
        end
        quiet();
        if (ahead == 3) begin
          expect_counters("stale write-back", ahead + 1, 0, 0, ahead, 1, 0, delta);
        end else begin
          expect_counters($sformatf("stale write-back behind %0d requests and learn writes", ahead),
                          ahead + 1, 0, 0, -1, -1, 0, delta);
          if (delta[REPAIR_WRITTEN] > ahead || delta[REPAIR_DROPPED] < 1) begin
            fail($sformatf("stale write-back: %0d written, %0d dropped", delta[REPAIR_WRITTEN], delta[REPAIR_DROPPED]));
          end
        end
        settle("stale write-back");
      end

      // FULL REPAIR QUEUE WITH A FULL LEARN QUEUE
      // Sixteen requests meet an 8-entry queue on the consecutive edges at which their lookups
      // were issued, spread by the writes that took issue slots. Each head that leaves at one of
      // those edges lets one more request in, and heads leave at most once in 8 cycles.
      stage = "full repair queue";
      clear_reservations();
      keys.delete();
      for (int i = 0; i < 16; i++) begin
        keys.push_back(fresh_key());
      end
      insert_injected(keys, 2'b01);
      quiet();
      read_counters(delta);
      for (int i = 0; i < 14; i++) begin
        void'(plan_insert(fresh_key(), random_index()));
      end
      wait_cycles(12);
      foreach (keys[i]) begin
        push_lookup(keys[i]);
      end
      quiet();
      expect_counters("full repair queue", 16, 0, 0, -1, -1, -1, delta);
      begin
        longint span;
        longint least;
        span = result_issue[keys[15]] - result_issue[keys[0]] + 1;
        least = 16 - 8 - (span + 7) / 8;
        $display("full repair queue: 16 requests over %0d edges, %0d lost, at least %0d", span, delta[REPAIR_LOST], least);
        if (delta[REPAIR_LOST] < least || delta[REPAIR_LOST] > 8) begin
          fail($sformatf("full repair queue: %0d requests lost over %0d edges, expected %0d to 8", delta[REPAIR_LOST],
                         span, least));
        end
      end
      settle("full repair queue");

      stage = "every way and slot";
      slot_matrix();

      if (SLOTS < 4) begin
        stage = "slot 3 commands";
        slot_three_copies();
      end

      // COUNTER CLEAR
      // Writing any value clears a counter.
      stage = "counter clear";
      quiet();
      for (int i = 0; i < COUNTERS; i++) begin
        expect_write(ADDR_COUNTER0 + 12'(4 * i), $urandom(), APB_OKAY);
      end
      read_counters(delta);

      stage = "";
      verify_table();
      final_checks();
    endtask

    // DOUBLE ERROR ON A MISS
    // Slot 0 of the way-0 bucket fails in both copies and the key hits in way 2. A key absent
    // from the table that shares the bucket misses with the flag set, on and off a scrub. Then
    // that miss and the hit alternate every cycle while UNCORRECTABLE is written. Every result
    // keeps its flag, and the counter ends between the flagged misses after the write completed
    // and those after it started.
    task automatic double_error_flag(key_t key, logic [7:0] bucket);
      longint delta [COUNTERS];
      longint flagged_start;
      longint flagged_done;
      key_t absent;
      int status;
      stage = "double error on a miss";
      absent = key_for(0, bucket);
      quiet();
      read_counters(delta);
      push_positioned(absent, 1'b0);
      quiet();
      expect_counters("double error, miss", 1, 1, 1, 0, 0, 0, delta);
      push_positioned(absent, 1'b1);
      quiet();
      expect_counters("double error, miss on a scrub", 1, 1, 1, 0, 0, 0, delta);

      for (int i = 0; i < 200; i++) begin
        push_lookup((i % 2 == 0) ? absent : key);
      end
      wait_cycles(60);
      flagged_start = uncorrectable_results;
      reg_write(ADDR_COUNTER0 + 12'(4 * UNCORRECTABLE), $urandom(), status);
      flagged_done = uncorrectable_results;
      if (status != APB_OKAY || flagged_done - flagged_start < 4 || lookup_queue.size() < 20) begin
        fail($sformatf("double error: counter write %s with %0d flagged results during it and %0d lookups after it",
                       status_name(status), flagged_done - flagged_start, lookup_queue.size()));
      end
      counter_high[UNCORRECTABLE] += flagged_done - flagged_start;
      quiet();
      expect_counters("double error, counter written among flagged misses", 200, 200, -1, 0, 0, 0, delta);
      if (delta[UNCORRECTABLE] < 1 || delta[UNCORRECTABLE] >= 100) begin
        fail($sformatf("double error: UNCORRECTABLE reads %0d after the write", delta[UNCORRECTABLE]));
      end
    endtask

    // EVERY WAY AND SLOT
    // One bucket of each way holds a distinct key in every slot. For each slot in turn, a key with
    // a bad primary is written there and then another slot of the bucket is written, which must
    // leave the first slot's mirror alone; the lookup hits from the mirror and its write-back must
    // land in that slot. Then a key with a bad mirror is written there, which only a scrub finds
    // and repairs, and then one bad in both copies, which misses and is uncorrectable until a
    // clean rewrite. Every key of the bucket is looked up after each repair.
    task automatic slot_matrix();
      longint delta [COUNTERS];
      for (int w = 0; w < WAYS; w++) begin
        key_t slot_keys [SLOTS];
        logic [7:0] bucket;
        clear_reservations();
        slot_keys[0] = fresh_key();
        bucket = model.bucket(w, slot_keys[0]);
        for (int s = 1; s < SLOTS; s++) begin
          slot_keys[s] = key_for(w, bucket);
        end
        for (int s = 0; s < SLOTS; s++) begin
          void'(plan_insert(slot_keys[s], random_index(), w, s));
        end
        quiet(40);
        read_counters(delta);

        for (int s = 0; s < SLOTS; s++) begin
          int other;
          string place;
          other = (s + 1) % SLOTS;
          place = $sformatf("way %0d slot %0d", w, s);

          // BAD PRIMARY, THEN A WRITE TO ANOTHER SLOT
          slot_keys[s] = key_for(w, bucket);
          set_inject(INJECT_PRIMARY);
          void'(plan_insert(slot_keys[s], random_index(), w, s));
          slot_keys[other] = key_for(w, bucket);
          void'(plan_insert(slot_keys[other], random_index(), w, other));
          quiet(40);
          read_counters(delta);
          push_positioned(slot_keys[s], 1'b0);
          quiet(40);
          expect_counters({place, ", bad primary"}, 1, 0, 0, 1, 0, 0, delta);
          model.set_clean(w, bucket, s);
          for (int k = 0; k < SLOTS; k++) begin
            push_positioned(slot_keys[k], 1'(k % 2));
          end
          quiet(40);
          expect_counters({place, ", bucket after the primary repair"}, 0, 0, 0, 0, 0, 0, delta);

          // BAD MIRROR
          slot_keys[s] = key_for(w, bucket);
          set_inject(INJECT_MIRROR);
          void'(plan_insert(slot_keys[s], random_index(), w, s));
          quiet(40);
          read_counters(delta);
          push_positioned(slot_keys[s], 1'b0);
          push_positioned(slot_keys[s], 1'b1);
          quiet(40);
          expect_counters({place, ", bad mirror"}, 0, 1, 0, 1, 0, 0, delta);
          model.set_clean(w, bucket, s);

          // BOTH COPIES BAD, THEN A CLEAN REWRITE
          slot_keys[s] = key_for(w, bucket);
          set_inject(INJECT_PRIMARY | INJECT_MIRROR);
          void'(plan_insert(slot_keys[s], random_index(), w, s));
          quiet(40);
          read_counters(delta);
          push_positioned(slot_keys[s], 1'b0);
          quiet(40);
          expect_counters({place, ", both copies bad"}, 1, 1, 1, 0, 0, 0, delta);
          slot_keys[s] = key_for(w, bucket);
          void'(plan_insert(slot_keys[s], random_index(), w, s));
          quiet(40);
          read_counters(delta);
          for (int k = 0; k < SLOTS; k++) begin
            push_positioned(slot_keys[k], 1'(k % 2 == 0));
          end
          quiet(40);
          expect_counters({place, ", bucket after the mirror repair and the rewrite"}, 0, 0, 0, 0, 0, 0, delta);
        end
      end
    endtask

    // SLOT 3 COMMANDS AND BOTH COPIES
    // Three-slot derivative only. In one bucket of each way, slot 0 holds a key with a bad
    // primary, slot 1 one with a bad mirror and slot 2 one with a bad primary. Between accepted
    // inserts and a delete that carry an old slot of 3, an insert of a new key K and a delete of
    // the third key naming slot 3, a move of the first key to slot 3 and a move of K from slot 3
    // onto the third key's place follow back to back. Each completes with status 1 in order,
    // changes no counter and writes neither copy of any slot. The first and third keys must still
    // hit from their mirrors with their primaries failing, the second must still hit with a scrub
    // finding its mirror bad, and K must miss.
    task automatic slot_three_copies();
      longint delta [COUNTERS];
      for (int w = 0; w < WAYS; w++) begin
        key_t keys [SLOTS];
        key_t accepted [3];
        key_t key;
        logic [7:0] bucket;
        int way;
        int slot;
        logic [7:0] place;
        string name;
        name = $sformatf("slot 3 commands in way %0d", w);
        clear_reservations();
        key = fresh_key();
        bucket = model.bucket(w, key);
        for (int s = 0; s < SLOTS; s++) begin
          keys[s] = key_for(w, bucket);
          set_inject((s == 1) ? INJECT_MIRROR : INJECT_PRIMARY);
          void'(plan_insert(keys[s], random_index(), w, s));
          wait_learn_idle();
        end
        foreach (accepted[i]) begin
          accepted[i] = fresh_key();
        end
        quiet(40);
        read_counters(delta);

        // COMMANDS
        void'(plan_insert(accepted[0], random_index()));
        commands[$].bits[133:132] = 2'd3;
        plan_rejected(OP_INSERT, key, w, 3, $urandom_range(WAYS - 1), $urandom_range(3));
        plan_rejected(OP_DELETE, keys[2], w, 3, $urandom_range(WAYS - 1), $urandom_range(3));
        void'(plan_insert(accepted[1], random_index()));
        commands[$].bits[133:132] = 2'd3;
        void'(locate(accepted[0], way, place, slot));
        plan_delete(way, place, slot);
        commands[$].bits[133:132] = 2'd3;
        plan_rejected(OP_MOVE, keys[0], $urandom_range(WAYS - 1), 3, w, 0);
        plan_rejected(OP_MOVE, key, w, 2, $urandom_range(WAYS - 1), 3);
        void'(plan_insert(accepted[2], random_index()));
        commands[$].bits[133:132] = 2'd3;
        quiet(40);
        expect_counters({name, ", commands"}, 0, 0, 0, 0, 0, 0, delta);

        // BOTH COPIES OF EVERY SLOT
        push_positioned(keys[0], 1'b0);
        quiet(40);
        expect_counters({name, ", first key from its mirror"}, 1, 0, 0, 1, 0, 0, delta);
        model.set_clean(w, bucket, 0);
        push_positioned(keys[2], 1'b0);
        quiet(40);
        expect_counters({name, ", third key from its mirror"}, 1, 0, 0, 1, 0, 0, delta);
        model.set_clean(w, bucket, 2);
        push_positioned(keys[1], 1'b1);
        quiet(40);
        expect_counters({name, ", second key's bad mirror on a scrub"}, 0, 1, 0, 1, 0, 0, delta);
        model.set_clean(w, bucket, 1);
        for (int s = 0; s < SLOTS; s++) begin
          push_positioned(keys[s], 1'(s % 2));
        end
        push_positioned(key, 1'b0);
        push_positioned(key, 1'b1);
        foreach (accepted[i]) begin
          push_lookup(accepted[i]);
        end
        quiet(40);
        expect_counters({name, ", every key again"}, 0, 0, 0, 0, 0, 0, delta);
      end
    endtask

    // RUN: REPAIR
    // The cases that the protocol models found, and the hazard buffer in every position.
    task automatic run_repair();
      start_up(40, 6);
      configure(1'b1);
      stage = "same version";
      same_version(0, 0);
      same_version(5, 2);
      stage = "hazard positions";
      hazard_positions();
      stage = "retry after a write";
      retry_after_write();
      stage = "move from a bad place";
      move_from_bad_place();
      stage = "completion order";
      completion_order();
      stage = "reserved commands";
      reserved_writes_nothing();
      stage = "merge compare";
      merge_bucket_bits();
      stage = "exact turns";
      turns_exact();
      stage = "arrival at a drop";
      arrival_at_drop();
      stage = "freed place, head written back";
      freed_place(FREED_WRITTEN);
      stage = "freed place, two ways";
      freed_place(FREED_TWO_WAYS);
      stage = "freed place, head dropped";
      freed_place(FREED_DROPPED);
      stage = "freed place, rewrite";
      freed_place(FREED_AGE);
      stage = "deep queue";
      deep_queue();
      stage = "aged out";
      aged_out();
      stage = "window edge";
      window_edge();
      stage = "learn and repair turns";
      learn_and_repair_turns();
      stage = "";
      verify_table();
      final_checks();
    endtask

    function automatic int modulo(int value, int base);
      return ((value % base) + base) % base;
    endfunction

    // Writes issued since the core reset, exact at a quiet point after the counters were read.
    function automatic longint writes_issued();
      return longint'(model.accepted) + writebacks;
    endfunction

    // Inserts keys with a bad primary, each in the given way or, with -1, its least-loaded way.
    task automatic insert_bad(key_t keys [$], int ways [$]);
      wait_learn_idle();
      set_inject(INJECT_CONTINUOUS | INJECT_PRIMARY);
      foreach (keys[i]) begin
        if (!plan_insert(keys[i], random_index(), ways[i])) begin
          fail("no room for a scenario key");
        end
      end
      wait_learn_idle();
      set_inject(3'b000);
    endtask

    task automatic clean_keys(key_t keys [$]);
      foreach (keys[i]) begin
        int way;
        int slot;
        logic [7:0] bucket;
        if (locate(keys[i], way, bucket, slot)) begin
          model.set_clean(way, bucket, slot);
        end
      end
    endtask

    task automatic wait_accepted(int count);
      while (lookup_count < count) begin
        @(monitor_done);
      end
    endtask

    // A way above the given one with a free slot in the key's bucket, or -1.
    function automatic int free_way_above(key_t key, int way);
      for (int w = way + 1; w < WAYS; w++) begin
        if (model.plan.first_free(w, model.bucket(w, key)) >= 0) begin
          return w;
        end
      end
      return -1;
    endfunction

    // SAME VERSION
    // Key K is written with a bad primary and the given version, then looked up once behind one
    // other request, and deleted with the same version by a command accepted 2 + delay cycles
    // after the lookup. The delete takes its turn before K's request is decided, so the request
    // is dropped although its word carries the version of the delete. With version 0 and no
    // write before it, the insert is the first write after the core reset.
    task automatic same_version(int version, int delay);
      longint delta [COUNTERS];
      key_t key;
      key_t ahead;
      key_t keys [$];
      int way;
      int slot;
      logic [7:0] bucket;
      clear_reservations();
      key = fresh_key();
      ahead = fresh_key();
      keys.push_back(ahead);
      wait_learn_idle();
      set_inject(INJECT_CONTINUOUS | INJECT_PRIMARY);
      if (!plan_insert(key, random_index(), -1, -1, version) || !plan_insert(ahead, random_index())) begin
        fail("no room for a scenario key");
      end
      wait_learn_idle();
      set_inject(3'b000);
      quiet(40);
      read_counters(delta);
      push_lookup(ahead);
      push_lookup(key);
      wait_accepted(planned_lookups());
      wait_cycles(delay);
      void'(locate(key, way, bucket, slot));
      plan_delete(way, bucket, slot, version);
      wait_learn_idle();
      wait_cycles(40);
      for (int i = 0; i < 4; i++) begin
        push_lookup(key);
      end
      quiet(40);
      expect_counters($sformatf("same version %0d", version), 2, 0, 0, 1, 1, 0, delta);
      clean_keys(keys);
    endtask

    // HAZARD BUFFER POSITIONS
    // Four requests are queued ahead of four targets, one in each way, and each target's key is
    // deleted by a command accepted with its lookup. Learn writes and write-backs take turns, so
    // every delete is issued before its target is decided and every target is dropped. Padding
    // writes move the first delete through every position of the 12 buffered writes. The
    // deletes are two writes apart, so every way meets every position, and write-backs follow
    // each delete before its target is decided.
    task automatic hazard_positions();
      longint delta [COUNTERS];
      for (int position = 0; position < 12; position++) begin
        key_t ahead [$];
        key_t targets [$];
        int ways [$];
        int padding;
        clear_reservations();
        quiet(40);
        read_counters(delta);
        padding = modulo(position - int'(writes_issued()) - 8, 12);
        for (int i = 0; i < padding; i++) begin
          void'(plan_insert(fresh_key(), random_index()));
        end
        for (int i = 0; i < 4; i++) begin
          ahead.push_back(fresh_key());
          ways.push_back(-1);
        end
        for (int w = 0; w < WAYS; w++) begin
          targets.push_back(fresh_key());
          ways.push_back(w);
        end
        begin
          key_t keys [$];
          keys = ahead;
          foreach (targets[i]) begin
            keys.push_back(targets[i]);
          end
          insert_bad(keys, ways);
        end
        quiet(40);
        read_counters(delta);
        if (modulo(int'(writes_issued()), 12) != position) begin
          fail($sformatf("hazard position %0d: %0d writes issued before the first delete", position, writes_issued()));
        end

        foreach (ahead[i]) begin
          push_lookup(ahead[i]);
        end
        foreach (targets[i]) begin
          push_lookup(targets[i]);
        end
        learn_pause = 1'b1;
        foreach (targets[i]) begin
          int way;
          int slot;
          logic [7:0] bucket;
          void'(locate(targets[i], way, bucket, slot));
          plan_delete(way, bucket, slot);
        end
        pair_key = targets[0];
        pair_learn = 1'b1;
        quiet(60);
        expect_counters($sformatf("hazard position %0d", position), 8, 0, 0, 4, 4, 0, delta);
        clean_keys(ahead);

        // The four ahead hit and the four targets miss.
        foreach (ahead[i]) begin
          push_lookup(ahead[i]);
        end
        foreach (targets[i]) begin
          push_lookup(targets[i]);
        end
        quiet(40);
        expect_counters($sformatf("hazard position %0d, keys again", position), 0, 0, 0, 0, 0, 0, delta);
      end
    endtask

    // LOOKUP AFTER A WRITE WITH A BAD PRIMARY
    // Lookups of K every cycle from 5 cycles before the insert's acceptance to 20 after. Those
    // issued before the write miss, those after it hit from the mirror, and exactly one
    // write-back follows.
    task automatic retry_after_write();
      longint delta [COUNTERS];
      key_t keys [$];
      for (int w = 0; w < WAYS; w++) begin
        key_t key;
        clear_reservations();
        key = fresh_key();
        quiet(40);
        read_counters(delta);
        set_inject(INJECT_PRIMARY);
        learn_pause = 1'b1;
        if (!plan_insert(key, random_index(), w)) begin
          fail("no room for a scenario key");
        end
        for (int i = 0; i < 26; i++) begin
          push_lookup(key);
        end
        wait_cycles(5);
        learn_pause = 1'b0;
        quiet(40);
        expect_counters($sformatf("retry after the write in way %0d", w), -1, 0, 0, 1, -1, 0, delta);
        if (delta[PRIMARY_ERRORS] < 1 || delta[REPAIR_DROPPED] != delta[PRIMARY_ERRORS] - 1) begin
          fail($sformatf("retry after the write: %0d primary errors and %0d dropped", delta[PRIMARY_ERRORS],
                         delta[REPAIR_DROPPED]));
        end
        keys.delete();
        keys.push_back(key);
        clean_keys(keys);
      end
    endtask

    // MOVE FROM A BAD PLACE
    // K sits with a bad primary in a lower way and moves to a higher way with a new index. In
    // separate trials K is looked up from 12 cycles before to 12 cycles after the move's
    // acceptance. A write-back of the old word after the move's delete would bring the old index
    // back from the lower way. Afterwards K hits with the new index, and a new key written at
    // the old place reads back as written.
    task automatic move_from_bad_place();
      longint delta [COUNTERS];
      for (int offset = -12; offset <= 12; offset++) begin
        key_t key;
        key_t other;
        int old_way;
        int new_way;
        int way;
        int slot;
        logic [7:0] bucket;
        clear_reservations();
        key = fresh_key();
        old_way = $urandom_range(2);
        new_way = free_way_above(key, $urandom_range(old_way, 2));
        if (new_way < 0) begin
          new_way = free_way_above(key, old_way);
        end
        if (new_way < 0) begin
          fail("no free place above the old way for a move");
          continue;
        end
        wait_learn_idle();
        set_inject(INJECT_PRIMARY);
        if (!plan_insert(key, random_index(), old_way)) begin
          fail("no room for a scenario key");
        end
        quiet(20);
        void'(locate(key, way, bucket, slot));
        learn_pause = 1'b1;
        plan_move(way, bucket, slot, new_way, model.plan.first_free(new_way, model.bucket(new_way, key)),
                  int'(random_index()));
        if (offset < 0) begin
          push_lookup(key);
          wait_cycles(-offset);
          learn_pause = 1'b0;
        end else begin
          learn_pause = 1'b0;
          wait_cycles(offset);
          push_lookup(key);
        end
        wait_learn_idle();
        wait_lookups_done();
        wait_cycles(40);
        for (int i = 0; i < 8; i++) begin
          push_lookup(key);
        end
        other = key_for(way, bucket);
        void'(plan_insert(other, random_index(), way, slot));
        wait_learn_idle();
        push_lookup(other);
        quiet(40);
        if (offset % 6 == 0) begin
          read_counters(delta);
        end
      end
    endtask

    // COMPLETIONS AROUND REJECTED COMMANDS
    // Insert, reserved, move, reserved and delete of one key back to back, with four write-backs
    // waiting, so that the learn writes wait for their turns. Lookups of the key every cycle see
    // each command's writes from the cycle of its completion on.
    task automatic completion_order();
      longint delta [COUNTERS];
      key_t ahead [$];
      int ways [$];
      key_t key;
      int way;
      int slot;
      int new_way;
      logic [7:0] bucket;
      clear_reservations();
      for (int i = 0; i < 4; i++) begin
        ahead.push_back(fresh_key());
        ways.push_back(-1);
      end
      key = fresh_key();
      insert_bad(ahead, ways);
      quiet(40);
      read_counters(delta);
      foreach (ahead[i]) begin
        push_lookup(ahead[i]);
      end
      for (int i = 0; i < 160; i++) begin
        push_lookup(key);
      end
      way = $urandom_range(2);
      if (!plan_insert(key, random_index(), way)) begin
        fail("no room for a scenario key");
      end
      plan_reserved();
      void'(locate(key, way, bucket, slot));
      new_way = free_way_above(key, way);
      if (new_way < 0) begin
        fail("no free place above the old way for a move");
        return;
      end
      plan_move(way, bucket, slot, new_way, model.plan.first_free(new_way, model.bucket(new_way, key)),
                int'(random_index()));
      plan_reserved();
      void'(locate(key, way, bucket, slot));
      plan_delete(way, bucket, slot);
      quiet(40);
      expect_counters("completions around rejected commands", 4, 0, 0, 4, 0, 0, delta);
      clean_keys(ahead);
    endtask

    // RESERVED COMMANDS
    // In each way, a reserved command carries a new key K and the place of a valid entry E in
    // K's bucket, and arrives with the write slot free. It writes nothing: K must miss and E
    // must still hit, from the cycle of the rejected completion on. In the three-slot derivative
    // four commands that name slot 3 follow back to back (insert of K, delete of E, move of E to
    // slot 3 and move of K from slot 3 onto E's place), with K and E looked up in turn every cycle.
    task automatic reserved_writes_nothing();
      for (int w = 0; w < WAYS; w++) begin
        key_t key;
        key_t entry;
        int slot;
        clear_reservations();
        key = fresh_key();
        entry = key_for(w, model.bucket(w, key));
        slot = model.plan.first_free(w, model.bucket(w, key));
        if (slot < 0 || !plan_insert(entry, random_index(), w, slot)) begin
          fail("no room for a scenario key");
          continue;
        end
        quiet(20);
        plan_reserved(key, w, slot);
        for (int i = 0; i < 24; i++) begin
          push_lookup((i % 2 == 0) ? key : entry);
        end
        quiet(20);
        if (SLOTS < 4) begin
          plan_rejected(OP_INSERT, key, w, 3, $urandom_range(WAYS - 1), $urandom_range(3));
          plan_rejected(OP_DELETE, entry, w, 3, $urandom_range(WAYS - 1), $urandom_range(3));
          plan_rejected(OP_MOVE, entry, $urandom_range(WAYS - 1), 3, w, slot);
          plan_rejected(OP_MOVE, key, w, slot, $urandom_range(WAYS - 1), 3);
          for (int i = 0; i < 48; i++) begin
            push_lookup((i % 2 == 0) ? key : entry);
          end
          quiet(20);
        end
      end
    endtask

    // An unreserved bucket with no bad slot and the given slot free.
    function automatic bit open_bucket(int way, logic [7:0] bucket, int slot);
      if (reserved[way][bucket] || model.plan.slots[way][bucket][slot].valid) begin
        return 1'b0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (model.base.slots[way][bucket][s].health != CLEAN) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // MERGE COMPARE ON EVERY BUCKET BIT
    // Two keys with a bad primary at the same way and slot, in buckets that differ in one bit,
    // are looked up back to back, behind one to six other bad keys, so that the first of the
    // pair waits at a different queue entry from pair to pair when the second arrives. The two
    // requests name different buckets, so neither merges, and with at most eight requests none
    // is lost: every request must be written back. Every bit is tried with the lower bucket looked up first and
    // with the higher one first.
    task automatic merge_bucket_bits();
      longint delta [COUNTERS];
      key_t keys [$];
      key_t ahead [16][$];
      clear_reservations();
      wait_learn_idle();
      set_inject(INJECT_CONTINUOUS | INJECT_PRIMARY);
      for (int pair = 0; pair < 16; pair++) begin
        int bit_number;
        int way;
        int slot;
        logic [7:0] first;
        logic [7:0] second;
        bit_number = pair % 8;
        way = pair % WAYS;
        slot = (pair / WAYS) % SLOTS;
        for (int tries = 0; tries < 1000; tries++) begin
          first = 8'($urandom());
          first[bit_number] = pair / 8;
          second = first ^ (8'd1 << bit_number);
          if (open_bucket(way, first, slot) && open_bucket(way, second, slot)) begin
            break;
          end
        end
        keys.push_back(key_for(way, first));
        keys.push_back(key_for(way, second));
        void'(plan_insert(keys[2 * pair], random_index(), way, slot));
        void'(plan_insert(keys[2 * pair + 1], random_index(), way, slot));
      end
      for (int pair = 0; pair < 16; pair++) begin
        for (int i = 0; i < 1 + (pair % 8 + 3 + 3 * (pair / 8)) % 6; i++) begin
          key_t key;
          key = fresh_key();
          ahead[pair].push_back(key);
          keys.push_back(key);
          void'(plan_insert(key, random_index()));
        end
      end
      wait_learn_idle();
      set_inject(3'b000);
      quiet(40);
      read_counters(delta);
      for (int pair = 0; pair < 16; pair++) begin
        foreach (ahead[pair][i]) begin
          push_lookup(ahead[pair][i]);
        end
        push_lookup(keys[2 * pair]);
        push_lookup(keys[2 * pair + 1]);
        wait_lookups_done();
        wait_cycles(40);
      end
      quiet(40);
      expect_counters("merge compare on every bucket bit", keys.size(), 0, 0, keys.size(), 0, 0, delta);
      clean_keys(keys);
    endtask

    // EXACT TURNS
    // Four requests from consecutive lookups meet a full learn queue with 20 commands behind
    // it. In turn with learn writes, the last request is decided after at most 10 writes since
    // its lookup: three while the requests travel, three write-backs and four learn writes. All
    // four must be written back. Were learn writes always first, all four would age out.
    task automatic turns_exact();
      longint delta [COUNTERS];
      key_t keys [$];
      int ways [$];
      clear_reservations();
      for (int i = 0; i < 4; i++) begin
        keys.push_back(fresh_key());
        ways.push_back(-1);
      end
      insert_bad(keys, ways);
      quiet(40);
      read_counters(delta);
      for (int i = 0; i < 28; i++) begin
        void'(plan_insert(fresh_key(), random_index()));
      end
      while (outstanding.size() < 8) begin
        @(monitor_done);
      end
      foreach (keys[i]) begin
        push_lookup(keys[i]);
      end
      quiet(60);
      expect_counters("exact turns", 4, 0, 0, 4, 0, 0, delta);
      clean_keys(keys);
    endtask

    // ARRIVAL AT A DROP
    // A request ahead, key K and key X are looked up back to back, and K is deleted by a command
    // accepted 2 cycles after its lookup. The delete takes its turn before K's request is
    // decided, so K's request is dropped while X waits behind it. Key Y is looked up 0 to 15
    // cycles after K, so that its request arrives in every cycle around the drop. The ahead, X
    // and Y requests name untouched buckets and must be written back: 3 written and 1 dropped.
    task automatic arrival_at_drop();
      longint delta [COUNTERS];
      for (int delay = 0; delay < 16; delay++) begin
        key_t keys [$];
        int ways [$];
        int way;
        int slot;
        logic [7:0] bucket;
        clear_reservations();
        for (int i = 0; i < 4; i++) begin
          keys.push_back(fresh_key());
          ways.push_back(-1);
        end
        insert_bad(keys, ways);
        quiet(40);
        read_counters(delta);
        for (int i = 0; i < 3; i++) begin
          push_lookup(keys[i]);
        end
        wait_accepted(planned_lookups() - 1);
        void'(locate(keys[1], way, bucket, slot));
        for (int cycle = 0; cycle <= 16; cycle++) begin
          if (cycle == 2) begin
            plan_delete(way, bucket, slot);
          end
          if (cycle == delay) begin
            push_lookup(keys[3]);
          end
          wait_cycles(1);
        end
        quiet(60);
        expect_counters($sformatf("arrival at a drop, %0d cycles after", delay), 4, 0, 0, 3, 1, 0, delta);
        keys.delete(1);
        clean_keys(keys);
      end
    endtask

    // FREED PLACE
    // Requests Q0 to Q7 from consecutive lookups and Q8 fill the queue while one learn command
    // waits, so that Q0 is written back, the learn write takes its turn and the head Q1 leaves
    // at an edge D some cycles after Q7 arrived. Q8, R9, a second lookup of Q1's key, and R10
    // follow on consecutive edges, behind 0 to 12 lookups of clean keys in separate trials. Q8
    // finds 7 entries whenever R9 can merge, and its lookup shares R10's count of writes. R9 merges
    // whenever it arrives at or before D, the edge of the leaving head included, and then takes
    // no place. R10 finds 8 entries unless R9 arrived at D, and is queued only when it arrives
    // at D itself or R9 merged at D. Each request meets the queue a fixed number of cycles
    // after its lookup was issued, so over the trials R10 must be queued exactly where the
    // issue times of R9 and R10 enclose one edge, the same in every trial, and lost elsewhere.
    //
    // Variants: the head written back; R10 with bad slots in two ways, of which the lower
    // meets the queue and the higher is lost; the head dropped by the hazard rule because the
    // learn command rewrites another slot of Q1's bucket; and the learn command rewriting R10's
    // slot with a new index, followed by six more commands in turn, so that R10 is decided
    // about 13 writes after its lookup, with the rewrite no longer buffered, and must never be
    // written back.
    localparam int FREED_WRITTEN = 0;
    localparam int FREED_TWO_WAYS = 1;
    localparam int FREED_DROPPED = 2;
    localparam int FREED_AGE = 3;
    localparam int FREED_TRIALS = 13;

    task automatic freed_place(int variant);
      string variant_name [4] = '{"head written back", "two ways", "head dropped", "rewrite of R10's slot"};
      longint issue9 [FREED_TRIALS];
      longint issue10 [FREED_TRIALS];
      bit queued [FREED_TRIALS];
      bit counted [FREED_TRIALS];
      int fits;
      longint departure;
      bit taken_at_departure;
      bit merged_at_departure;
      bit lost_before;
      string pattern;
      longint delta [COUNTERS];
      quiet(40);
      read_counters(delta);
      for (int trial = 0; trial < FREED_TRIALS; trial++) begin
        key_t requests [$];
        key_t bad [$];
        int ways [$];
        key_t probe;
        key_t lower;
        key_t higher;
        key_t neighbour;
        int way;
        int slot;
        int target_way;
        int target_slot;
        logic [7:0] bucket;
        logic [7:0] target_bucket;
        longint base;
        int raised;
        int lost_other;
        string name;
        name = $sformatf("freed place, %s, %0d lookups between", variant_name[variant], trial);
        clear_reservations();
        for (int i = 0; i < 9; i++) begin
          requests.push_back(fresh_key());
          bad.push_back(requests[i]);
          ways.push_back(-1);
        end
        probe = fresh_key();
        if (variant == FREED_TWO_WAYS) begin
          lower = key_for(1, model.bucket(1, probe));
          higher = key_for(2, model.bucket(2, probe));
          bad.push_back(lower);
          ways.push_back(1);
          bad.push_back(higher);
          ways.push_back(2);
        end else begin
          bad.push_back(probe);
          ways.push_back(-1);
        end
        insert_bad(bad, ways);
        if (variant == FREED_DROPPED) begin
          void'(locate(requests[1], way, bucket, slot));
          neighbour = key_for(way, bucket);
          if (!plan_insert(neighbour, random_index(), way)) begin
            fail("no room for a scenario key");
          end
        end
        quiet(40);

        // The learn command waits until Q0 has reached the queue.
        learn_pause = 1'b1;
        case (variant)
          FREED_DROPPED: begin
            void'(locate(neighbour, target_way, target_bucket, target_slot));
            void'(plan_insert(neighbour, random_index(), target_way, target_slot));
          end
          FREED_AGE: begin
            void'(locate(probe, target_way, target_bucket, target_slot));
            void'(plan_insert(probe, random_index(), target_way, target_slot));
            for (int i = 0; i < 6; i++) begin
              void'(plan_insert(fresh_key(), random_index()));
            end
          end
          default: begin
            void'(plan_insert(fresh_key(), random_index()));
          end
        endcase
        base = cycle;
        for (int i = 0; i < 8; i++) begin
          push_lookup(requests[i]);
        end
        for (int i = 0; i < trial; i++) begin
          push_lookup(clean_key());
        end
        push_lookup(requests[8]);
        push_lookup(requests[1]);
        push_lookup(probe);
        wait_cycles(14);
        learn_pause = 1'b0;
        wait_learn_idle();
        wait_lookups_done();
        issue9[trial] = result_issue[requests[1]] - base;
        issue10[trial] = result_issue[probe] - base;
        quiet(60);

        // R10's lookup raises a request unless the rewrite of its slot came first.
        read_counters(delta);
        raised = int'(delta[PRIMARY_ERRORS]) - 10;
        lost_other = (variant == FREED_TWO_WAYS) ? 1 : 0;
        counted[trial] = (raised == 1);
        queued[trial] = (delta[REPAIR_LOST] == lost_other);
        if (raised < 0 || raised > 1 || (variant != FREED_AGE && raised != 1) ||
            delta[REPAIR_LOST] < lost_other || delta[REPAIR_LOST] > lost_other + raised) begin
          fail($sformatf("%s: %0d primary errors and %0d lost", name, delta[PRIMARY_ERRORS], delta[REPAIR_LOST]));
        end
        case (variant)
          FREED_WRITTEN, FREED_TWO_WAYS: begin
            if (delta[REPAIR_WRITTEN] != 9 + int'(queued[trial]) || delta[REPAIR_DROPPED] != 1) begin
              fail($sformatf("%s: %0d written and %0d dropped, expected %0d and 1", name, delta[REPAIR_WRITTEN],
                             delta[REPAIR_DROPPED], 9 + int'(queued[trial])));
            end
          end
          FREED_DROPPED: begin
            if (delta[REPAIR_WRITTEN] + delta[REPAIR_DROPPED] != 10 + int'(queued[trial]) || delta[REPAIR_DROPPED] < 1 ||
                delta[REPAIR_WRITTEN] < 8 + int'(queued[trial])) begin
              fail($sformatf("%s: %0d written and %0d dropped", name, delta[REPAIR_WRITTEN], delta[REPAIR_DROPPED]));
            end
          end
          default: begin
            // R10 may be written back only if its slot was not rewritten after its lookup, which
            // the SRAM check and the later lookups of R10's key decide.
            if (delta[REPAIR_WRITTEN] + delta[REPAIR_DROPPED] != 10 + int'(counted[trial] && queued[trial]) ||
                delta[REPAIR_DROPPED] < 1 + int'(counted[trial] && queued[trial])) begin
              fail($sformatf("%s: %0d written and %0d dropped", name, delta[REPAIR_WRITTEN], delta[REPAIR_DROPPED]));
            end
          end
        endcase
        $display("%s: R9 issued at %0d, R10 at %0d, R10 %s, %0d written, %0d dropped, %0d lost", name, issue9[trial],
                 issue10[trial], !counted[trial] ? "raised no request" : queued[trial] ? "queued" : "lost",
                 delta[REPAIR_WRITTEN], delta[REPAIR_DROPPED], delta[REPAIR_LOST]);
      end

      // The first departure edge D must explain every trial: R10 is queued when the issue times
      // of R9 and R10 enclose it, or when R9 came after D and R10 arrives at or after the next
      // departure E, and is lost otherwise. The trials must include R10 taken at D, R9 merged at
      // D, and R10 lost before D with none leaving.
      fits = 0;
      departure = 0;
      for (longint first = -10; first <= 80; first++) begin
        bit fit;
        fit = 1'b0;
        for (longint next = first + 1; next <= 90 && !fit; next++) begin
          fit = 1'b1;
          for (int trial = 0; trial < FREED_TRIALS; trial++) begin
            bit expected;
            expected = (issue9[trial] <= first && first <= issue10[trial]) || (issue9[trial] > first && issue10[trial] >= next);
            if (counted[trial] && queued[trial] != expected) begin
              fit = 1'b0;
            end
          end
        end
        if (fit) begin
          fits++;
          departure = first;
        end
      end
      taken_at_departure = 1'b0;
      merged_at_departure = 1'b0;
      lost_before = 1'b0;
      pattern = "";
      for (int trial = 0; trial < FREED_TRIALS; trial++) begin
        if (counted[trial] && queued[trial] && issue10[trial] == departure && issue9[trial] < departure) begin
          taken_at_departure = 1'b1;
        end
        if (counted[trial] && queued[trial] && issue9[trial] == departure) begin
          merged_at_departure = 1'b1;
        end
        if (counted[trial] && !queued[trial] && issue10[trial] < departure) begin
          lost_before = 1'b1;
        end
        pattern = {pattern, !counted[trial] ? "-" : queued[trial] ? "Q" : "L"};
      end
      $display("freed place, %s: R10 by trial %s, %0d first departure edges fit, the last at %0d", variant_name[variant],
               pattern, fits, departure);
      if (fits != 1 || !taken_at_departure || !merged_at_departure || !lost_before) begin
        fail($sformatf("freed place, %s: R10 by trial %s fits %0d first departure edges (taken at it %b, R9 merged at it %b, lost before it %b)",
                       variant_name[variant], pattern, fits, taken_at_departure, merged_at_departure, lost_before));
      end
      settle($sformatf("freed place, %s", variant_name[variant]));
    endtask

    // AGED-OUT REQUESTS
    // Eight requests from eight lookups meet a full learn queue, so write-backs and learn writes
    // take turns. Were all eight written back, the last would wait for seven write-backs and six
    // learn writes between them, more than 12 writes after its lookup, so at least one request
    // is dropped by its age although no write touched its bucket. A later lookup repairs it.
    task automatic aged_out();
      longint delta [COUNTERS];
      key_t keys [$];
      int ways [$];
      clear_reservations();
      for (int i = 0; i < 8; i++) begin
        keys.push_back(fresh_key());
        ways.push_back(-1);
      end
      insert_bad(keys, ways);
      quiet(40);
      read_counters(delta);
      for (int i = 0; i < 20; i++) begin
        void'(plan_insert(fresh_key(), random_index()));
      end
      while (outstanding.size() < 8) begin
        @(monitor_done);
      end
      foreach (keys[i]) begin
        push_lookup(keys[i]);
      end
      quiet(60);
      expect_counters("aged-out requests", 8, 0, 0, -1, -1, 0, delta);
      if (delta[REPAIR_WRITTEN] + delta[REPAIR_DROPPED] != 8 || delta[REPAIR_DROPPED] < 1) begin
        fail($sformatf("aged-out requests: %0d written and %0d dropped of 8", delta[REPAIR_WRITTEN],
                       delta[REPAIR_DROPPED]));
      end
      settle("aged-out requests");
    endtask

    // DEEP QUEUE WITH A BOUNDED WRITE COUNT
    // Six to eight requests from consecutive lookups queue up while 13 - n learn commands are
    // written in turn with them. Only those learn writes and the write-backs queued ahead can
    // fall between the last lookup and its decision, at most 12 writes, and no write touches a
    // requested bucket, so every request must be written back. The commands start at several
    // offsets, so the requests age through every queue entry at different counts.
    task automatic deep_queue();
      longint delta [COUNTERS];
      for (int requests = 6; requests <= 8; requests++) begin
        for (int offset = (requests == 8) ? -8 : -4; offset <= 4; offset += (requests == 8) ? 1 : 2) begin
          key_t keys [$];
          int ways [$];
          clear_reservations();
          for (int i = 0; i < requests; i++) begin
            keys.push_back(fresh_key());
            ways.push_back(-1);
          end
          insert_bad(keys, ways);
          quiet(40);
          read_counters(delta);
          learn_pause = 1'b1;
          for (int i = 0; i < 13 - requests; i++) begin
            void'(plan_insert(fresh_key(), random_index()));
          end
          foreach (keys[i]) begin
            push_lookup(keys[i]);
          end
          wait_cycles(requests - 1 + offset);
          learn_pause = 1'b0;
          quiet(60);
          expect_counters($sformatf("deep queue, %0d requests, commands %0d cycles after", requests, offset),
                          requests, 0, 0, requests, 0, 0, delta);
          clean_keys(keys);
        end
      end
    endtask

    // WINDOW EDGE
    // Seven, eight or nine requests from consecutive lookups, and learn commands accepted 0 to
    // 8 cycles after the last lookup in separate trials. The first command rewrites the last
    // key's slot with a new index and the others keep learn writes waiting. The count of writes
    // between the last lookup and its decision then lies around 12 and 13, and the rewrite sits
    // at either end of the buffered writes or has just left it, so the last request must be
    // dropped by the hazard match or by its age. Its old word must never come back.
    //
    // Further trials start the commands 0 to 4 cycles before the last lookup, so that the rewrite
    // is the first write after it and has left the buffer when the last request is decided. In
    // seven of them a younger request is looked up 32 to 56 cycles after the last one and
    // arrives while the last request waits in a middle entry of the queue. In four a later
    // command rewrites the slot of the request just ahead of the last one, which is then dropped
    // by the hazard match between two writes, so that the last request reaches the head 13
    // writes after its lookup and no write comes before its decision. Only an age counted from
    // its own lookup, and raised by every write, drops it.
    task automatic window_edge();
      for (int requests = 7; requests <= 9; requests++) begin
        for (int offset = 0; offset <= 8; offset++) begin
          edge_trial(requests, offset, -1);
        end
      end
      for (int delay = 32; delay <= 44; delay += 4) begin
        edge_trial(8, -2, delay);
      end
      for (int delay = 48; delay <= 56; delay += 4) begin
        edge_trial(9, -2, delay);
      end
      edge_trial(8, -4, -1, 6, 5);
      edge_trial(8, -2, -1, 7, 5);
      edge_trial(8, 0, -1, 8, 5);
      edge_trial(9, -2, -1, 4, 1);
      settle("window edge");
    endtask

    // younger: cycles from the last lookup to that of a younger request, or -1 for none
    // commands: learn commands after the rewrite, besides a second rewrite
    // ahead: the command before which the slot of the request ahead of the last one is
    // rewritten, or -1 for none
    task automatic edge_trial(int requests, int offset, int younger, int commands = 15, int ahead = -1);
      longint delta [COUNTERS];
      key_t keys [$];
      int ways [$];
      key_t extra;
      int raised;
      int way;
      int slot;
      logic [7:0] bucket;
      string name;
      name = $sformatf("window edge, %0d requests, commands %0d cycles after", requests, offset);
      if (offset < 0) begin
        name = $sformatf("window edge, %0d requests, commands %0d cycles before", requests, -offset);
      end
      if (younger >= 0) begin
        name = $sformatf("%s, a younger request %0d cycles after", name, younger);
      end
      if (ahead >= 0) begin
        name = $sformatf("%s, %0d commands, the request ahead rewritten before command %0d", name, commands, ahead);
      end
      raised = (younger >= 0) ? requests + 1 : requests;
      clear_reservations();
      for (int i = 0; i < raised; i++) begin
        keys.push_back(fresh_key());
        ways.push_back(-1);
      end
      insert_bad(keys, ways);
      if (younger >= 0) begin
        extra = keys.pop_back();
      end
      quiet(40);
      read_counters(delta);
      learn_pause = 1'b1;
      void'(locate(keys[requests - 1], way, bucket, slot));
      void'(plan_insert(keys[requests - 1], random_index(), way, slot));
      for (int i = 0; i < commands; i++) begin
        if (i == ahead) begin
          void'(locate(keys[requests - 2], way, bucket, slot));
          void'(plan_insert(keys[requests - 2], random_index(), way, slot));
        end
        void'(plan_insert(fresh_key(), random_index()));
      end
      foreach (keys[i]) begin
        push_lookup(keys[i]);
      end
      wait_cycles(requests - 1 + offset);
      learn_pause = 1'b0;
      if (younger >= 0) begin
        wait_cycles(younger - offset);
        push_lookup(extra);
      end
      wait_learn_idle();
      for (int i = 0; i < 4; i++) begin
        push_lookup(keys[requests - 1]);
      end
      quiet(60);
      expect_counters(name, raised, 0, 0, -1, -1, (raised <= 8) ? 0 : -1, delta);
      if (delta[REPAIR_WRITTEN] + delta[REPAIR_DROPPED] + delta[REPAIR_LOST] != raised) begin
        fail($sformatf("%s: %0d written, %0d dropped and %0d lost of %0d", name, delta[REPAIR_WRITTEN],
                       delta[REPAIR_DROPPED], delta[REPAIR_LOST], raised));
      end
    endtask

    // LEARN WRITES AND WRITE-BACKS IN TURN
    // Every learn write stores a bad primary, and lookups of the new keys every cycle keep
    // write-backs waiting. While commands wait, completions of inserts are at most 16 cycles
    // apart: a write every 8 cycles, every other one a learn write.
    task automatic learn_and_repair_turns();
      longint last_completion;
      int checked;
      int longest;
      wait_learn_idle();
      set_inject(INJECT_CONTINUOUS | INJECT_PRIMARY);
      pool.delete();
      background = 1;
      last_completion = -1;
      checked = 0;
      longest = 0;
      for (int i = 0; i < 2000; i++) begin
        while (commands.size() < 6) begin
          void'(plan_insert(random_key(), random_index()));
          while (pool.size() > 12) begin
            pool.pop_front();
          end
        end
        @(monitor_done);
        if (sampled_lrn_cpl_valid) begin
          if (last_completion >= 0) begin
            checked++;
            longest = (cycle - last_completion > longest) ? int'(cycle - last_completion) : longest;
            if (cycle - last_completion > 16) begin
              fail($sformatf("completions %0d cycles apart while commands wait", cycle - last_completion));
            end
          end
          last_completion = (outstanding.size() > 1) ? cycle : -1;
        end
      end
      $display("learn and repair turns: %0d completion gaps checked, the longest %0d cycles", checked, longest);
      if (checked < 100) begin
        fail($sformatf("learn and repair turns: only %0d completion gaps checked", checked));
      end
      wait_learn_idle();
      set_inject(3'b000);
      settle("learn and repair turns");
    endtask

    // RUN: CORE RESET
    task automatic run_reset_core();
      int status;
      logic [31:0] data;
      logic [15:0] seeds [WAYS];
      longint delta [COUNTERS];
      start_up(40, 6);
      configure(1'b1);
      for (int w = 0; w < WAYS; w++) begin
        seeds[w] = model.seed[w];
      end
      background = 1;
      learn_target = 300;
      learn_traffic = 1'b1;
      keep_learn_waiting = 1'b1;
      set_inject(3'b101);
      wait_cycles(1500);
      for (int round = 0; round < 4; round++) begin
        // Round 1 resets during an APB write to a core register, round 2 during a read.
        wait_cycles($urandom_range(200));
        if (round == 1 || round == 2) begin
          fork
            begin
              if (round == 1) begin
                reg_write(ADDR_COUNTER0, 32'h0, status);
              end else begin
                reg_read(ADDR_INJECT, data, status);
              end
            end
            begin
              #(apb_period_ns * (2.5 + 2 * round));
              core_reset_pulse(32);
            end
          join
        end else begin
          core_reset_pulse(32);
        end
        learn_traffic = 1'b0;

        // An access that starts in the sweep fails.
        reg_read(ADDR_SEED0, data, status);
        if (status != APB_ERROR) begin
          fail("a core register read in the sweep did not fail");
        end
        reg_read(ADDR_STATUS, data, status);
        wait_running();

        // The table is empty and every register is back at its reset value.
        background = 0;
        for (int i = 0; i < 64; i++) begin
          push_lookup(pool_key());
        end
        wait_lookups_done();
        background = 1;
        wait_cycles(100);
        check_registers();
        read_counters(delta);
        reg_read(ADDR_STATUS, data, status);

        // Learn commands wait until the seeds are back and ENABLE is set.
        wait_cycles(200);
        for (int w = 0; w < WAYS; w++) begin
          expect_write(ADDR_SEED0 + 12'(4 * w), {16'h0, seeds[w]}, APB_OKAY);
        end
        rebuild_plan();
        expect_write(ADDR_CTRL, 32'h1, APB_OKAY);
        while (commands.size() > 0) begin
          @(monitor_done);
          if (cycle > enable_write_cycle + 300) begin
            fail("lrn_ready did not rise after CTRL.ENABLE was set");
            break;
          end
        end
        expect_write(ADDR_SEED0 + 12'(4 * $urandom_range(3)), $urandom(), APB_ERROR);
        check_registers();
        learn_traffic = 1'b1;
        set_inject(3'b101);
        wait_cycles(600);
      end
      keep_learn_waiting = 1'b0;
      set_inject(3'b000);
      settle("core reset");
      verify_table();
      final_checks();

      // Core reset in each clk cycle of a core register access
      reset_across_accesses();
    endtask

    // CORE RESET ACROSS ONE ACCESS
    task automatic wait_core_ready();
      logic [31:0] data;
      int status;
      int polls;
      wait_running();
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, data, status);
        polls++;
        if (polls > 50) begin
          fail("STATUS.CORE_READY still clear after the sweep");
          break;
        end
      end while (status != APB_OKAY || data[0] !== 1'b1);
    endtask

    // A core reset of minimum length falls k clk cycles after the APB edge before the access
    // starts, for k = 0, 1, 2 and on until two positions after the access has completed. The
    // core sweeps and the register is set up again at every position. A read must end with
    // pslverr or the value from before the reset. A seed write with CTRL.ENABLE set must end
    // with pslverr, and the seed must read its reset value once the core is ready again.
    task automatic reset_across_access(string name, bit write, logic [11:0] base, output int tried,
                                       output int refused, output int kept, output string span);
      int after;
      real first_offset;
      tried = 0;
      refused = 0;
      kept = 0;
      after = 0;
      first_offset = 0.0;
      span = "";
      for (int k = 0; after < 2; k++) begin
        logic [11:0] address;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] data;
        int status;
        int waits;
        int number;
        realtime capture;
        realtime start;
        realtime done;
        real offset;
        if (k == 150) begin
          fail($sformatf("%s still not complete when rst_n fell %0d clk cycles after its start", name, k));
          break;
        end
        address = write ? base + 12'(4 * (k % WAYS)) : base;
        number = register_number(address);

        // Value under test
        if (write || address == ADDR_CTRL) begin
          expect_write(ADDR_CTRL, 32'h1, APB_OKAY);
        end else begin
          expect_write(address, 32'($urandom_range(32'hFFFE, 32'h1)), APB_OKAY);
        end
        old_value = reg_value[number];
        value = write ? 32'($urandom_range(32'hFFFE, 32'h1)) : 32'h0;

        // Access and reset
        @(posedge vif.apb_pclk);
        start = $realtime;
        fork
          begin
            apb_access(write, address, value, data, status, waits, capture);
            done = $realtime;
          end
          begin
            repeat (k) @(posedge vif.clk);
            core_reset_pulse(32);
          end
        join
        offset = fall_time - (start + apb_period_ns);
        if (k == 0) begin
          first_offset = offset;
        end
        span = $sformatf("rst_n %0.1f to %0.1f ns after the start", first_offset, offset);
        after += int'(fall_time > done);
        tried++;
        if (write) begin
          if (status == APB_ERROR) begin
            refused++;
          end else begin
            fail($sformatf("%s of %h to %h with rst_n falling %0.3f ns (%0d clk) after its start: %s, expected pslverr",
                           name, value, address, offset, k, status_name(status)));
          end
        end else if (status == APB_OKAY && data === old_value) begin
          kept++;
        end else if (status == APB_ERROR && fall_time <= done) begin
          refused++;
        end else if (fall_time > done) begin
          // Completed before the reset fell
          fail($sformatf("%s with rst_n falling %0.3f ns (%0d clk) after its start, after it completed: %s with %h, expected okay with %h",
                         name, offset, k, status_name(status), data, old_value));
        end else begin
          fail($sformatf("%s with rst_n falling %0.3f ns (%0d clk) after its start: %s with %h, expected pslverr or %h",
                         name, offset, k, status_name(status), data, old_value));
        end

        // Refused write not carried out after the reset
        wait_core_ready();
        if (write) begin
          reg_read(address, data, status);
          if (status != APB_OKAY) begin
            fail($sformatf("read of %h after the reset: %s with STATUS.CORE_READY set", address, status_name(status)));
          end
        end
      end
    endtask

    task automatic reset_across_accesses();
      int tried [3];
      int refused [3];
      int kept [3];
      string span [3];
      background = 0;
      learn_traffic = 1'b0;
      core_reset_pulse(32);
      wait_core_ready();
      stage = "core reset across a SEED0 read";
      reset_across_access("SEED0 read", 1'b0, ADDR_SEED0, tried[0], refused[0], kept[0], span[0]);
      stage = "core reset across a CTRL read";
      reset_across_access("CTRL read", 1'b0, ADDR_CTRL, tried[1], refused[1], kept[1], span[1]);
      stage = "core reset across a refused seed write";
      reset_across_access("refused seed write", 1'b1, ADDR_SEED0, tried[2], refused[2], kept[2], span[2]);
      stage = "";
      $display("reset_core: core reset in each clk cycle of an access, %0d positions: SEED0 read %0d (%0d pslverr, %0d old value, %s), CTRL read %0d (%0d pslverr, %0d old value, %s), refused seed write %0d (%0d pslverr, %s)",
               tried[0] + tried[1] + tried[2], tried[0], refused[0], kept[0], span[0], tried[1], refused[1], kept[1], span[1],
               tried[2], refused[2], span[2]);

      // Registers and counters at reset values, table empty
      for (int i = 0; i < 32; i++) begin
        push_lookup(pool_key());
      end
      final_checks();
    endtask

    // RUN: APB RESET
    // An APB reset of minimum length falls in each cycle of a write to a core register.
    task automatic run_reset_apb();
      int status;
      int span;
      logic [31:0] data;
      start_up(40, 6);
      background = 2;
      reg_write(ADDR_SEED0, 32'h1234, status);
      span = core_access_cycles + 2;
      $display("reset_apb: a core register write takes %0d APB cycles", span);
      for (int k = 0; k <= span; k++) begin
        int number;
        number = 1 + (k % 4);
        fork
          reg_write(ADDR_SEED0 + 12'(4 * (number - 1)), $urandom(), status);
          begin
            @(posedge vif.apb_pclk);
            #(apb_period_ns * (0.6 + k));
            apb_reset_pulse(4);
          end
        join
        // Accesses in the first cycle after the reset
        if (k % 2 == 0) begin
          reg_read(ADDR_ID, data, status);
        end else begin
          reg_read(ADDR_SEED0 + 12'(4 * (number - 1)), data, status);
        end
        check_registers();
      end

      expect_write(ADDR_CTRL, 32'h1, APB_OKAY);
      learn_target = 500;
      learn_traffic = 1'b1;
      background = 1;
      wait_cycles(500);
      for (int k = 0; k <= span; k++) begin
        learn_pause = 1'b1;
        wait_cycles(2);
        while (outstanding.size() > 0) begin
          @(monitor_done);
        end
        fork
          reg_write(ADDR_INJECT, 32'($urandom_range(1, 7)), status);
          begin
            @(posedge vif.apb_pclk);
            #(apb_period_ns * (0.6 + k));
            apb_reset_pulse(4);
          end
        join
        check_registers();
        expect_write(ADDR_INJECT, 32'h0, APB_OKAY);
        learn_pause = 1'b0;
        wait_cycles(150);
        if (k % 4 == 0) begin
          apb_reset_pulse(4);
          wait_cycles(100);
        end
      end
      settle("APB reset");
      verify_table();
      final_checks();
    endtask

    // RUN: BOTH RESETS
    // Both resets at their minimum lengths, from random traffic and register values, in each cycle
    // of a write to a core register.
    task automatic run_reset_both();
      int status;
      int span;
      logic [31:0] data;
      longint delta [COUNTERS];
      start_up(32, 4);
      configure(1'b1);
      background = 1;
      learn_target = 200;
      learn_traffic = 1'b1;
      wait_cycles(300);
      span = core_access_cycles + 2;
      for (int k = 0; k <= span; k++) begin
        logic [11:0] address;
        logic [31:0] value;
        int choice;
        choice = $urandom_range(3);
        address = (choice == 0) ? ADDR_CTRL : (choice == 1) ? ADDR_INJECT :
                  (choice == 2) ? ADDR_COUNTER0 + 12'(4 * $urandom_range(5)) : ADDR_SEED0;
        value = $urandom();
        if (k > 0) begin
          learn_pause = 1'b1;
          wait_cycles(2);
          while (outstanding.size() > 0) begin
            @(monitor_done);
          end
          if ($urandom_range(1) == 0) begin
            expect_write(ADDR_INJECT, 32'($urandom_range(7)), APB_OKAY);
          end
          configure_if_disabled();
          learn_pause = 1'b0;
          learn_traffic = 1'b1;
          background = 1 + $urandom_range(1);
          wait_cycles(100 + $urandom_range(300));
        end
        fork
          reg_write(address, value, status);
          begin
            @(posedge vif.apb_pclk);
            #(apb_period_ns * (0.6 + k));
            fork
              core_reset_pulse(32);
              apb_reset_pulse(4);
            join
          end
        join
        learn_traffic = 1'b0;
        wait_running();
        reg_read(ADDR_ID, data, status);
        background = 0;
        for (int i = 0; i < 32; i++) begin
          push_lookup(pool_key());
        end
        wait_lookups_done();
        check_registers();
        if (k % 4 == 0) begin
          read_counters(delta);
        end
      end
      configure_if_disabled();
      learn_traffic = 1'b1;
      wait_cycles(800);
      verify_table();
      final_checks();
    endtask

    task automatic configure_if_disabled();
      if (!enable_known) begin
        configure(1'b1);
      end
    endtask

    // RUN: BURSTS
    // Bursts of lookups after idle spells while learn commands always wait.
    task automatic run_burst();
      start_up(40, 6);
      configure(1'b1);
      for (int i = 0; i < 400; i++) begin
        void'(plan_insert(random_key(), random_index()));
      end
      learn_target = 500;
      learn_traffic = 1'b1;
      for (int burst = 0; burst < 60; burst++) begin
        wait_cycles(4 + $urandom_range(60));
        for (int i = 0; i < 8 + $urandom_range(56); i++) begin
          push_lookup((pool.size() > 0 && $urandom_range(9) < 8) ? pool[$urandom_range(pool.size() - 1)] : random_key());
        end
        wait_lookups_done();
      end
      verify_table();
      final_checks();
    endtask

    // RUN: WORKLOAD
    // A lookup is offered in every cycle, learn commands always wait, and continuous injection
    // keeps the repair queue busy.
    task automatic run_workload();
      longint previous [COUNTERS];
      start_up(40, 6);
      configure(1'b1);
      for (int i = 0; i < 800; i++) begin
        void'(plan_insert(random_key(), random_index()));
      end
      background = 1;
      learn_target = 1200;
      learn_traffic = 1'b1;
      wait_cycles(2000);
      set_inject(INJECT_CONTINUOUS | INJECT_PRIMARY);
      for (int i = 0; i < COUNTERS; i++) begin
        previous[i] = counter_read[i];
      end
      for (int segment = 0; segment < 4; segment++) begin
        wait_cycles(1500);
        // Counters read in mid-traffic only grow.
        for (int i = 0; i < COUNTERS; i++) begin
          logic [31:0] data;
          int status;
          reg_read(ADDR_COUNTER0 + 12'(4 * i), data, status);
          if (status != APB_OKAY || data < previous[i]) begin
            fail($sformatf("%s read %0d in mid-traffic after %0d", COUNTER_NAME[i], data, previous[i]));
          end
          previous[i] = data;
        end
        if (segment == 1) begin
          set_inject(INJECT_CONTINUOUS | INJECT_MIRROR);
        end
      end
      set_inject(INJECT_PRIMARY | INJECT_MIRROR);
      wait_cycles(1500);
      set_inject(3'b000);
      wait_cycles(1500);
      quiet();
      begin
        longint delta [COUNTERS];
        read_counters(delta);
        for (int i = 0; i < COUNTERS; i++) begin
          if (counter_read[i] < previous[i]) begin
            fail($sformatf("%s fell from %0d to %0d", COUNTER_NAME[i], previous[i], counter_read[i]));
          end
        end
        $display("workload: counters %0d %0d %0d %0d %0d %0d", counter_read[0], counter_read[1], counter_read[2],
                 counter_read[3], counter_read[4], counter_read[5]);
      end
      settle("workload");
      verify_table();
      final_checks();
    endtask

    // RUN: FILL
    // Checks the model's hash against published CRC-16 check values and the package's functions,
    // then fills a table with random keys, least-loaded way first. The bar is 3,000 of 4,096
    // entries, and the same share (2,250 of 3,072) in the three-slot derivative.
    task automatic run_fill();
      logic [71:0] digits;
      int per_way;
      int single;
      int least;
      least = ENTRIES * 3000 / 4096;
      digits = "123456789";
      if (crc_bits(104'(digits), 72, 16'hFFFF, 16'h1021) != 16'h29B1 ||
          crc_bits(104'(digits), 72, 16'hFFFF, 16'h8005) != 16'hAEE7 ||
          crc_bits(104'(digits), 72, 16'h0000, 16'h8BB7) != 16'hD0DB ||
          crc_bits(104'(digits), 72, 16'h0000, 16'h3D65) != 16'h3D48) begin
        fail("model CRC-16 misses a published check value");
      end
      for (int i = 0; i < 2000; i++) begin
        key_t key;
        logic [15:0] seed;
        logic [123:0] entry;
        int w;
        key = random_key();
        seed = 16'($urandom());
        w = $urandom_range(3);
        if (emt_pkg::crc16(key, seed, emt_pkg::CRC_POLY[w]) != crc_bits(key, 104, seed, POLYNOMIAL[w])) begin
          fail($sformatf("package CRC differs from the model for key %h seed %h way %0d", key, seed, w));
          break;
        end
        entry = {$urandom(), $urandom(), $urandom(), $urandom()};
        if (emt_pkg::parity(entry) != group_parity(entry)) begin
          fail($sformatf("package parity differs from the model for entry %h", entry));
          break;
        end
      end
      per_way = 0;
      single = 0;
      for (int trial = 0; trial < 4; trial++) begin
        int count;
        count = fill_count(1'b0);
        per_way = (trial == 0 || count < per_way) ? count : per_way;
        count = fill_count(1'b1);
        single = (trial == 0 || count > single) ? count : single;
      end
      $display("fill: first failed insert after %0d entries at worst with a polynomial per way, %0d at best with one polynomial",
               per_way, single);
      $display("FIGURE fill_entries %0d", per_way);
      if (per_way < least) begin
        fail($sformatf("fill stopped at %0d entries of %0d, below %0d", per_way, ENTRIES, least));
      end
      if (single >= least) begin
        fail("the fill check passes one polynomial with four seeds, which it must reject");
      end
    endtask


    // MAIN SEQUENCE AND WATCHDOG
    task automatic start();
      real limit_us;
      int seed;
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("apb_ns=%f", apb_period_ns));
      void'($value$plusargs("trace=%d", trace));
      keep_going = $test$plusargs("keep_going");
      reset_bench_state();
      emt_sram_record::enabled = 1'b1;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      case (test_name)
        "order", "burst": limit_us = 40.0;
        "fill": limit_us = 10.0;
        "parity": limit_us = 150.0;
        "repair": limit_us = 250.0;
        default: limit_us = 100.0;
      endcase
      void'($value$plusargs("watchdog_us=%f", limit_us));
      fork
        begin
          #(limit_us * 1000.0);
          fail($sformatf("watchdog: still running after %0.0f us", limit_us));
          finish_run();
        end
        sample_core();
        sample_apb();
        drive_core();
        monitor_core();
        monitor_apb();
        watch_reset_fall();
        watch_reset_rise();
        learn_source();
      join_none
      case (test_name)
        "lookup": run_lookup();
        "order": run_order();
        "parity": run_parity();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "reset_both": run_reset_both();
        "burst": run_burst();
        "workload": run_workload();
        "fill": run_fill();
        "repair": run_repair();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

endpackage
