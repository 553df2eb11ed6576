// Reference model of the repair queue, written from the interface specification and the queue's port definitions.
package emt_repair_queue_model_pkg;

  // SIZES FROM THE SPECIFICATION
  localparam int DEPTH = 8;
  localparam int HAZARD_DEPTH = 12;
  localparam int TAG_W = 6;
  localparam int WORD_W = 128;
  localparam int ENTRY_BITS = 124;
  localparam int PARITY_LSB = 124;

  typedef struct {
    logic [1:0] way;
    logic [7:0] bucket;
    logic [1:0] slot;
    logic [WORD_W-1:0] word;
    logic [TAG_W-1:0] tag;
    int age;                                    // writes sent since the tag, never limited
    int arrival;                                // arrival number, for messages
  } request_t;

  // Inputs of one clock edge
  typedef struct {
    bit arrive_valid;
    logic [1:0] arrive_way;
    logic [7:0] arrive_bucket;
    logic [1:0] arrive_slot;
    logic [WORD_W-1:0] arrive_word;
    logic [TAG_W-1:0] arrive_tag;
    logic [TAG_W-1:0] sent_count;
    bit write_sent;
    bit head_write;
    bit head_drop;
  } edge_t;

  typedef enum int {ARRIVAL_NONE, ARRIVAL_QUEUED, ARRIVAL_FREED_PLACE, ARRIVAL_MERGED, ARRIVAL_LOST} arrival_t;

  // Parity bit 124 + g is the even parity of entry bits i with i mod 4 = g.
  function automatic bit parity_ok(logic [WORD_W-1:0] word);
    logic [3:0] groups;
    groups = '0;
    for (int i = 0; i < ENTRY_BITS; i++) begin
      groups[i % 4] ^= word[i];
    end
    return groups == word[PARITY_LSB +: 4];
  endfunction

  class repair_queue_model;
    request_t entries[$];
    int backlog;                                // dropped events not yet shown
    bit written;                                // registered counter events
    bit dropped;
    bit lost;
    int arrivals;
    arrival_t last_arrival;

    function new();
      reset();
    endfunction

    function void reset();
      entries.delete();
      backlog = 0;
      written = 0;
      dropped = 0;
      lost = 0;
      last_arrival = ARRIVAL_NONE;
    endfunction

    function int count();
      return entries.size();
    endfunction

    function bit head_valid();
      return entries.size() != 0;
    endfunction

    function bit head_stale();
      return entries.size() != 0 && entries[0].age > HAZARD_DEPTH;
    endfunction

    function bit head_parity_ok();
      return entries.size() != 0 && parity_ok(entries[0].word);
    endfunction

    function bit holds(logic [1:0] way, logic [7:0] bucket, logic [1:0] slot);
      foreach (entries[i]) begin
        if (entries[i].way == way && entries[i].bucket == bucket && entries[i].slot == slot) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // One clock edge. The arrival is judged against the entries before the edge, the leaving
    // head included, then the head leaves, every entry that stays counts the write sent at
    // the edge, and a queued request takes the last place.
    function void step(edge_t in);
      bit merge;
      bit full;
      bit pop;
      int new_drops;
      request_t arriving;

      pop = in.head_write || in.head_drop;
      full = entries.size() == DEPTH;
      merge = in.arrive_valid && holds(in.arrive_way, in.arrive_bucket, in.arrive_slot);

      // ARRIVAL
      last_arrival = ARRIVAL_NONE;
      if (in.arrive_valid) begin
        arrivals++;
        if (merge) begin
          last_arrival = ARRIVAL_MERGED;
        end else if (!full) begin
          last_arrival = ARRIVAL_QUEUED;
        end else if (pop) begin
          last_arrival = ARRIVAL_FREED_PLACE;
        end else begin
          last_arrival = ARRIVAL_LOST;
        end
      end

      // HEAD LEAVES
      if (pop) begin
        void'(entries.pop_front());
      end

      // AGES
      if (in.write_sent) begin
        foreach (entries[i]) begin
          entries[i].age++;
        end
      end

      // QUEUED REQUEST
      if (last_arrival inside {ARRIVAL_QUEUED, ARRIVAL_FREED_PLACE}) begin
        arriving.way = in.arrive_way;
        arriving.bucket = in.arrive_bucket;
        arriving.slot = in.arrive_slot;
        arriving.word = in.arrive_word;
        arriving.tag = in.arrive_tag;
        arriving.age = int'(TAG_W'(in.sent_count - in.arrive_tag)) + int'(in.write_sent);
        arriving.arrival = arrivals;
        entries.push_back(arriving);
      end

      // COUNTER EVENTS
      // Dropped events leave one per cycle, the rest wait.
      new_drops = int'(merge) + int'(in.head_drop);
      written = in.head_write;
      lost = last_arrival == ARRIVAL_LOST;
      dropped = backlog + new_drops > 0;
      backlog = backlog + new_drops - int'(dropped);
    endfunction
  endclass

endpackage
