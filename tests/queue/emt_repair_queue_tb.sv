// Unit testbench of the repair queue: sequencer-like stimulus, a reference model and a check in every cycle.
`timescale 1ns / 1ps

module emt_repair_queue_tb;
  import emt_repair_queue_model_pkg::*;
  import emt_repair_queue_bench_pkg::*;

  localparam real PERIOD_NS = 1.0;

  // PORTS
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b0;
  logic arrive_valid = 1'b0;
  logic [1:0] arrive_way = '0;
  logic [7:0] arrive_bucket = '0;
  logic [1:0] arrive_slot = '0;
  logic [WORD_W-1:0] arrive_word = '0;
  logic [TAG_W-1:0] arrive_tag = '0;
  logic [TAG_W-1:0] sent_count = '0;
  logic write_sent = 1'b0;
  logic head_write = 1'b0;
  logic head_drop = 1'b0;
  outputs_t out;

  emt_repair_queue dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .arrive_valid   (arrive_valid),
    .arrive_way     (arrive_way),
    .arrive_bucket  (arrive_bucket),
    .arrive_slot    (arrive_slot),
    .arrive_word    (arrive_word),
    .arrive_tag     (arrive_tag),
    .sent_count     (sent_count),
    .write_sent     (write_sent),
    .head_write     (head_write),
    .head_drop      (head_drop),
    .head_valid     (out.head_valid),
    .head_way       (out.head_way),
    .head_bucket    (out.head_bucket),
    .head_slot      (out.head_slot),
    .head_word      (out.head_word),
    .head_tag       (out.head_tag),
    .head_parity_ok (out.head_parity_ok),
    .head_stale     (out.head_stale),
    .evt_written    (out.evt_written),
    .evt_dropped    (out.evt_dropped),
    .evt_lost       (out.evt_lost)
  );

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  repair_queue_bench bench;
  int reset_cycles;

  // EDGE
  // At the falling edge the outputs of the last rising edge are checked and the inputs of
  // the next one are set.
  task automatic drive(edge_t in, bit in_reset);
    @(negedge clk);
    bench.apply(out, in, in_reset);
    reset_n = !in_reset;
    arrive_valid = in.arrive_valid && !in_reset;
    arrive_way = in.arrive_way;
    arrive_bucket = in.arrive_bucket;
    arrive_slot = in.arrive_slot;
    arrive_word = in.arrive_word;
    arrive_tag = in.arrive_tag;
    sent_count = in_reset ? '0 : in.sent_count;
    write_sent = in.write_sent && !in_reset;
    head_write = in.head_write && !in_reset;
    head_drop = in.head_drop && !in_reset;
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive(bench.idle_edge(), 1'b0);
    end
  endtask

  task automatic reset_queue(int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive(bench.idle_edge(), 1'b1);
    end
  endtask

  task automatic run_profile(profile_t profile);
    bench.phase = profile.name;
    for (int i = 0; i < profile.cycles; i++) begin
      if (reset_cycles != 0) begin
        reset_cycles--;
        drive(bench.idle_edge(), 1'b1);
      end else if (profile.reset_per_mille != 0 && bench.random_below(1000) < profile.reset_per_mille) begin
        bench.covered_resets++;
        reset_cycles = bench.random_below(4);
        drive(bench.idle_edge(), 1'b1);
      end else begin
        drive(bench.random_edge(profile), 1'b0);
      end
    end
  endtask

  // DIRECTED: FULL QUEUE
  // Eight requests fill the queue, a ninth is lost, equal ones merge, and requests take the
  // place that a leaving head frees, with a write-back and with a drop beside a learn write.
  task automatic directed_full_queue();
    edge_t in;
    bench.phase = "full queue";
    reset_queue(2);
    idle(WRITE_SPACING);
    for (int i = 0; i < DEPTH; i++) begin
      in = bench.idle_edge();
      bench.set_request(in, 2'(i), 8'(16 * i + 1), 2'(i), i % 3, 1'b1);
      drive(in, 1'b0);
    end
    in = bench.idle_edge();
    bench.set_request(in, 2'd3, 8'd200, 2'd1, 0, 1'b1);
    drive(in, 1'b0);
    in = bench.idle_edge();
    bench.set_repeat(in, 3);
    drive(in, 1'b0);

    // freed place with a write-back
    in = bench.idle_edge();
    bench.set_request(in, 2'd2, 8'd201, 2'd2, 2, 1'b1);
    in.head_write = 1'b1;
    in.write_sent = 1'b1;
    drive(in, 1'b0);

    // merge into the leaving head, which a hazard drops
    in = bench.idle_edge();
    bench.set_repeat(in, 0);
    in.head_drop = 1'b1;
    drive(in, 1'b0);

    // freed place with a drop and a learn write
    in = bench.idle_edge();
    bench.set_request(in, 2'd0, 8'd203, 2'd3, 0, 1'b1);
    drive(in, 1'b0);
    idle(WRITE_SPACING);
    in = bench.idle_edge();
    bench.set_request(in, 2'd1, 8'd202, 2'd0, 1, 1'b0);
    in.head_drop = 1'b1;
    in.write_sent = 1'b1;
    drive(in, 1'b0);

    // merge and drop together, twice, so that dropped events wait
    for (int i = 0; i < 2; i++) begin
      in = bench.idle_edge();
      bench.set_repeat(in, DEPTH - 2);
      in.head_drop = 1'b1;
      drive(in, 1'b0);
    end
    idle(4);

    while (bench.model.head_valid()) begin
      in = bench.idle_edge();
      in.head_drop = 1'b1;
      drive(in, 1'b0);
    end
    idle(4);
  endtask

  // DIRECTED: LONG WAIT
  // Requests wait behind a held head while learn writes pass, until every entry is past 13,
  // then leave one by one, some beside a write. Seven requests unless the run lifts the
  // limit on writes at a full queue.
  task automatic directed_long_wait(int requests);
    edge_t in;
    bench.phase = $sformatf("long wait of %0d requests", requests);
    reset_queue(2);
    idle(WRITE_SPACING);
    for (int i = 0; i < requests; i++) begin
      in = bench.idle_edge();
      bench.set_request(in, 2'(bench.random_word()), 8'(i), 2'(bench.random_word()), bench.random_below(3), 1'b1);
      in.write_sent = i % 2 == 1 && bench.slot_open();
      drive(in, 1'b0);
    end
    for (int w = 0; w < AGE_GOAL + 3; w++) begin
      idle(WRITE_SPACING - 1);
      in = bench.idle_edge();
      in.write_sent = 1'b1;
      drive(in, 1'b0);
    end
    while (bench.model.head_valid()) begin
      in = bench.idle_edge();
      in.head_drop = 1'b1;
      in.write_sent = bench.slot_open() && bench.chance(50);
      drive(in, 1'b0);
      idle(bench.random_below(3));
    end
    idle(4);
  endtask

  // DIRECTED: WINDOW EDGE
  // Requests one write apart reach the head with 11 to 14 writes since their tags, so heads
  // are decided on both sides of the limit, and each write-back ages the requests behind it.
  task automatic directed_window_edge(int writes);
    edge_t in;
    bench.phase = $sformatf("window edge at %0d writes", writes);
    reset_queue(2);
    idle(WRITE_SPACING);
    for (int i = 0; i < 4; i++) begin
      in = bench.idle_edge();
      bench.set_request(in, 2'd0, 8'(i), 2'd0, 0, 1'b1);
      drive(in, 1'b0);
      idle(WRITE_SPACING - 1);
      in = bench.idle_edge();
      in.write_sent = 1'b1;
      drive(in, 1'b0);
    end
    for (int w = 4; w < writes; w++) begin
      idle(WRITE_SPACING - 1);
      in = bench.idle_edge();
      in.write_sent = 1'b1;
      drive(in, 1'b0);
    end
    idle(WRITE_SPACING);
    while (bench.model.head_valid()) begin
      in = bench.idle_edge();
      if (bench.model.head_stale()) begin
        in.head_drop = 1'b1;
      end else begin
        in.head_write = 1'b1;
        in.write_sent = 1'b1;
      end
      drive(in, 1'b0);
      if (in.write_sent) begin
        idle(WRITE_SPACING - 1);
      end
    end
    idle(4);
  endtask

  // RUN
  initial begin
    profile_t sequencer;
    profile_t merging;
    profile_t waiting;
    profile_t crowded;
    int seed;
    int rounds;
    string limit;

    seed = 1;
    rounds = 4;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    bench = new(seed, $test$plusargs("full_wait"));

    sequencer = '{name: "sequencer", cycles: 6000, arrive_percent: 20, repeat_percent: 15, pool_percent: 20,
                  bad_parity_percent: 5, hazard_percent: 2, learn_percent: 10, turns: 1, drop_percent: 0,
                  write_back_percent: 0, learn_write_percent: 0, reset_per_mille: 1, max_lag: 2};
    merging = '{name: "merging", cycles: 4000, arrive_percent: 60, repeat_percent: 40, pool_percent: 40,
                bad_parity_percent: 5, hazard_percent: 5, learn_percent: 20, turns: 1, drop_percent: 0,
                write_back_percent: 0, learn_write_percent: 0, reset_per_mille: 0, max_lag: 3};
    waiting = '{name: "waiting", cycles: 6000, arrive_percent: 8, repeat_percent: 10, pool_percent: 10,
                bad_parity_percent: 3, hazard_percent: 1, learn_percent: 50, turns: 0, drop_percent: 3,
                write_back_percent: 20, learn_write_percent: 90, reset_per_mille: 1, max_lag: 3};
    crowded = '{name: "crowded", cycles: 4000, arrive_percent: 70, repeat_percent: 10, pool_percent: 10,
                bad_parity_percent: 5, hazard_percent: 2, learn_percent: 50, turns: 0, drop_percent: 10,
                write_back_percent: 60, learn_write_percent: 70, reset_per_mille: 0, max_lag: 3};

    bench.phase = "reset";
    reset_queue(3);
    idle(2);
    for (int round = 0; round < rounds; round++) begin
      directed_full_queue();
      directed_long_wait(bench.full_wait ? DEPTH : DEPTH - 1);
      directed_window_edge(11 + round % 4);
      run_profile(sequencer);
      run_profile(merging);
      run_profile(waiting);
      run_profile(crowded);
    end
    idle(2);
    bench.check_goals();
    limit = bench.full_wait ? "no limit on writes at a full queue" : "one write without a pop at a full queue";
    $display("QUEUE PASS seed %0d, %0d cycles, %0d requests, %s", seed, bench.cycle, bench.model.arrivals, limit);
    $finish;
  end

endmodule
