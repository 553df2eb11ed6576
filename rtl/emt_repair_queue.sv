// Repair queue of eight requests, with merge at enqueue, saturating ages and the repair counter events.
module emt_repair_queue
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  // request from the input register
  input  logic arrive_valid,
  input  logic [WAY_W-1:0] arrive_way,
  input  logic [BUCKET_W-1:0] arrive_bucket,
  input  logic [SLOT_W-1:0] arrive_slot,
  input  logic [WORD_W-1:0] arrive_word,
  input  logic [SEQ_W-1:0] arrive_tag,
  // sequencer
  input  logic [SEQ_W-1:0] sent_count,      // writes sent before this edge
  input  logic write_sent,                  // a write is sent at this edge
  input  logic head_write,                  // the head is written back at this edge
  input  logic head_drop,                   // the head is dropped at this edge
  output logic head_valid,
  output logic [WAY_W-1:0] head_way,
  output logic [BUCKET_W-1:0] head_bucket,
  output logic [SLOT_W-1:0] head_slot,
  output logic [WORD_W-1:0] head_word,
  output logic [SEQ_W-1:0] head_tag,
  output logic head_parity_ok,
  output logic head_stale,                  // more than HAZARD_DEPTH writes sent since its tag
  // counter events
  output logic evt_written,
  output logic evt_dropped,
  output logic evt_lost
);

  localparam int RECORD_W = WAY_W + BUCKET_W + SLOT_W + WORD_W + SEQ_W + 1;
  localparam int AGE_W = 4;
  localparam logic [AGE_W-1:0] AGE_STALE = AGE_W'(HAZARD_DEPTH + 1);
  localparam int BACKLOG_W = 4;             // at most REPAIR_QUEUE_DEPTH

  logic [REPAIR_QUEUE_DEPTH-1:0] valid;     // entries 0 up to the tail
  logic [REPAIR_QUEUE_DEPTH-1:0] valid_next;
  logic [REPAIR_QUEUE_DEPTH-1:0] tail;      // first free entry
  logic [REPAIR_QUEUE_DEPTH-1:0] tail_after_pop;
  logic [REPAIR_QUEUE_DEPTH-1:0][RECORD_W-1:0] entries;
  logic [REPAIR_QUEUE_DEPTH-1:0][AGE_W-1:0] ages;
  logic [RECORD_W-1:0] arrive_entry;
  logic arrive_parity_ok;
  logic [AGE_W-1:0] arrive_age;             // with no write sent at this edge
  logic [AGE_W-1:0] arrive_age_after;       // with a write sent at this edge
  logic [REPAIR_QUEUE_DEPTH-1:0] equal;
  logic merge;
  logic full;
  logic enqueue;
  logic take_freed;                         // a full queue whose head leaves takes the request
  logic pop;
  logic [BACKLOG_W-1:0] backlog;

  // one write older, saturating at stale
  function automatic logic [AGE_W-1:0] older(input logic [AGE_W-1:0] age);
    if (age == AGE_STALE) begin
      return age;
    end
    return age + 1'b1;
  endfunction

  // ENQUEUE
  // A request equal to any queued entry merges, even into one that leaves at this edge. A
  // full queue takes a request into the place that its head frees at this edge, and loses
  // one only while no entry leaves.
  assign arrive_parity_ok = parity(arrive_word[ENTRY_W-1:0]) == arrive_word[PARITY_LSB +: PARITY_W];
  assign arrive_entry = {arrive_way, arrive_bucket, arrive_slot, arrive_word, arrive_tag, arrive_parity_ok};

  // A request arrives 12 edges after its lookup's issue, so at most two writes were sent since
  // its tag and its age needs no limit here.
  assign arrive_age = AGE_W'(sent_count - arrive_tag);
  assign arrive_age_after = AGE_W'(sent_count + 1'b1 - arrive_tag);

  for (genvar i = 0; i < REPAIR_QUEUE_DEPTH; i++) begin : gen_equal
    assign equal[i] = valid[i] && entries[i][RECORD_W-1 -: WAY_W + BUCKET_W + SLOT_W] == {arrive_way, arrive_bucket, arrive_slot};
  end

  assign merge = arrive_valid && |equal;
  assign full = valid[REPAIR_QUEUE_DEPTH-1];
  assign enqueue = arrive_valid && !merge && !full;
  assign take_freed = arrive_valid && !merge && full && pop;
  assign pop = head_write || head_drop;

  // TAIL
  // The valid entries fill the queue from entry 0, so the first free one is found from two
  // neighbours, before and after the head leaves.
  assign tail = valid ^ {valid[REPAIR_QUEUE_DEPTH-2:0], 1'b1};
  assign tail_after_pop = valid ^ {1'b0, valid[REPAIR_QUEUE_DEPTH-1:1]};

  // ENTRIES
  // The head stays at entry 0, so the hazard match starts from registers. An entry takes the
  // one above it when the head leaves, or the arriving request at the first free place. The
  // request is written there even when it merges or is lost, because the place stays free,
  // and so the slow merge match reaches only the valid bits.
  for (genvar i = 0; i < REPAIR_QUEUE_DEPTH; i++) begin : gen_entry
    logic take_arrival;
    logic take_above;
    logic entry_clk;
    logic [RECORD_W-1:0] entry;
    logic [RECORD_W-1:0] above;
    logic [AGE_W-1:0] age_above;

    if (i == REPAIR_QUEUE_DEPTH - 1) begin : gen_top
      assign take_above = 1'b0;
      assign above = arrive_entry;
    end else begin : gen_below
      assign take_above = pop && valid[i + 1];
      assign above = entries[i + 1];
      assign age_above = ages[i + 1];
    end

    assign take_arrival = arrive_valid && (pop ? tail_after_pop[i] : tail[i]);

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_arrival || take_above || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        entry <= '0;
      end else if (take_arrival) begin
        entry <= arrive_entry;
      end else begin
        entry <= above;
      end
    end

    assign entries[i] = entry;

    // AGE
    // Every outcome is formed ahead, because pop and write_sent settle last and only select.
    logic [AGE_W-1:0] age_next;

    // The last entry never takes an entry above it, and its age stays far below the limit,
    // so it ages by a plain increment.
    if (i == REPAIR_QUEUE_DEPTH - 1) begin : gen_last_age
      always_comb begin
        if (take_arrival) begin
          age_next = write_sent ? arrive_age_after : arrive_age;
        end else begin
          age_next = ages[i] + AGE_W'(write_sent);
        end
      end
    end else begin : gen_age
      logic take_kept;
      logic take_shifted;

      assign take_kept = arrive_valid && tail[i];
      assign take_shifted = arrive_valid && tail_after_pop[i];

      always_comb begin
        case ({pop, write_sent})
          2'b11: age_next = take_shifted ? arrive_age_after : older(age_above);
          2'b10: age_next = take_shifted ? arrive_age : age_above;
          2'b01: age_next = take_kept ? arrive_age_after : older(ages[i]);
          default: age_next = take_kept ? arrive_age : ages[i];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ages[i] <= '0;
      end else begin
        ages[i] <= age_next;
      end
    end
  end

  // VALID ENTRIES
  // The request that a full queue takes has already been written into the last entry, which
  // the shift frees, so only that entry's valid bit is set again.
  always_comb begin
    valid_next = pop ? {1'b0, valid[REPAIR_QUEUE_DEPTH-1:1]} : valid;
    if (enqueue) begin
      valid_next = pop ? valid : {valid[REPAIR_QUEUE_DEPTH-2:0], 1'b1};
    end
    if (take_freed) begin
      valid_next[REPAIR_QUEUE_DEPTH-1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // HEAD
  assign head_valid = valid[0];
  assign {head_way, head_bucket, head_slot, head_word, head_tag, head_parity_ok} = entries[0];
  assign head_stale = ages[0] == AGE_STALE;

  // COUNTER EVENTS
  // A merge and a head drop can fall in one cycle, so dropped events wait in a backlog and
  // leave one per cycle. The backlog grows only in such a cycle, in which the queue shrinks
  // by one, so backlog and queue count together never exceed the queue depth. Merge and
  // head drop settle last and only select between outcomes formed ahead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      backlog <= '0;
      evt_written <= 1'b0;
      evt_dropped <= 1'b0;
      evt_lost <= 1'b0;
    end else begin
      if (merge && head_drop) begin
        backlog <= backlog + 1'b1;
      end else if (!merge && !head_drop && backlog != '0) begin
        backlog <= backlog - 1'b1;
      end
      evt_written <= head_write;
      evt_dropped <= merge || head_drop || backlog != '0;
      evt_lost <= arrive_valid && !merge && full && !pop;
    end
  end

endmodule
