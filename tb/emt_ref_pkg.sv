// Reference model of the exact-match table, written from the interface specification.
package emt_ref_pkg;

  // GEOMETRY
  localparam int WAYS = 4;
  localparam int BUCKETS = 256;
  localparam int SLOTS = 4;
  localparam int ENTRIES = WAYS * BUCKETS * SLOTS;
  localparam logic [15:0] POLYNOMIAL [WAYS] = '{16'h1021, 16'h8005, 16'h8BB7, 16'h3D65};
  localparam logic [15:0] SEED_RESET = 16'hFFFF;

  typedef logic [103:0] key_t;

  // HASH
  // Feeds the low `bits` bits of data, most significant first, with no reflection and no final inversion.
  function automatic logic [15:0] crc_bits(logic [103:0] data, int bits, logic [15:0] seed, logic [15:0] poly);
    logic [15:0] remainder;
    logic feedback;
    remainder = seed;
    for (int b = bits - 1; b >= 0; b--) begin
      feedback = remainder[15] ^ data[b];
      remainder = remainder << 1;
      if (feedback) begin
        remainder = remainder ^ poly;
      end
    end
    return remainder;
  endfunction

  function automatic logic [7:0] bucket_hash(key_t key, logic [15:0] seed, logic [15:0] poly);
    logic [15:0] remainder;
    remainder = crc_bits(key, 104, seed, poly);
    return remainder[7:0];
  endfunction

  // PARITY AND WORDS
  function automatic logic [3:0] group_parity(logic [123:0] entry);
    logic [3:0] groups;
    groups = 4'b0;
    for (int i = 0; i < 124; i++) begin
      groups[i % 4] ^= entry[i];
    end
    return groups;
  endfunction

  function automatic logic [127:0] make_word(key_t key, logic [15:0] index, bit valid, logic [2:0] version);
    logic [123:0] entry;
    entry = {version, valid, index, key};
    return {group_parity(entry), entry};
  endfunction

  // SLOT STATE
  // A single bad copy becomes unsure once a lookup has raised a repair request for it,
  // because the write-back may or may not have landed yet.
  typedef enum int {CLEAN, PRIMARY_BAD, MIRROR_BAD, BOTH_BAD} health_t;

  typedef struct {
    key_t key;
    logic [15:0] index;
    bit valid;
    logic [2:0] version;
    health_t health;
    bit unsure;
  } slot_t;

  typedef struct {
    int way;
    int slot;
    logic [7:0] bucket;
    key_t key;
    logic [15:0] index;
    bit valid;
    logic [2:0] version;
    logic [1:0] inject;
    bit unsure;              // a lookup may have raised a repair request for this word
  } write_t;

  typedef struct {
    bit hit;
    logic [15:0] index;
    bit uncorrectable;
    int primary_min;
    int primary_max;
    int mirror_min;
    int mirror_max;
    int request_min;
    int request_max;
    int lost_min;
  } result_t;

  function automatic health_t health_of(logic [1:0] inject);
    case (inject)
      2'd1: return PRIMARY_BAD;
      2'd2: return MIRROR_BAD;
      2'd3: return BOTH_BAD;
      default: return CLEAN;
    endcase
  endfunction

  // TABLE
  class emt_table;
    slot_t slots [WAYS][BUCKETS][SLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      slot_t empty;
      empty.key = '0;
      empty.index = '0;
      empty.valid = 1'b0;
      empty.version = '0;
      empty.health = CLEAN;
      empty.unsure = 1'b0;
      foreach (slots[w, b, s]) begin
        slots[w][b][s] = empty;
      end
    endfunction

    function void apply(write_t write);
      slot_t word;
      word.key = write.key;
      word.index = write.index;
      word.valid = write.valid;
      word.version = write.version;
      word.health = health_of(write.inject);
      word.unsure = write.unsure && word.health != BOTH_BAD;
      slots[write.way][write.bucket][write.slot] = word;
    endfunction

    function int free_slots(int way, logic [7:0] bucket);
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (!slots[way][bucket][s].valid) begin
          count++;
        end
      end
      return count;
    endfunction

    function int first_free(int way, logic [7:0] bucket);
      for (int s = 0; s < SLOTS; s++) begin
        if (!slots[way][bucket][s].valid) begin
          return s;
        end
      end
      return -1;
    endfunction
  endclass

  // RESULT OF ONE LOOKUP
  // Judges the four buckets of a key as the interface specification describes a lookup.
  function automatic result_t judge(slot_t buckets [WAYS][SLOTS], key_t key, bit scrub);
    result_t result;
    bit found;
    result = '{default: 0};
    found = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      bit way_definite;
      bit way_possible;
      way_definite = 1'b0;
      way_possible = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_t word;
        bit eligible;
        word = buckets[w][s];

        // MATCH
        if (word.health != BOTH_BAD && word.valid && word.key == key && !found) begin
          found = 1'b1;
          result.hit = 1'b1;
          result.index = word.index;
        end

        // PARITY
        if (word.health == BOTH_BAD) begin
          result.uncorrectable = 1'b1;
          result.primary_min = 1;
          result.primary_max = 1;
          result.mirror_min = 1;
          result.mirror_max = 1;
        end
        if (word.health == PRIMARY_BAD) begin
          result.primary_max = 1;
          if (!word.unsure) begin
            result.primary_min = 1;
          end
        end
        if (word.health == MIRROR_BAD && scrub) begin
          result.mirror_max = 1;
          if (!word.unsure) begin
            result.mirror_min = 1;
          end
        end

        // REPAIR REQUEST
        eligible = (word.health == PRIMARY_BAD) || (word.health == MIRROR_BAD && scrub);
        if (eligible) begin
          way_possible = 1'b1;
          if (!word.unsure) begin
            way_definite = 1'b1;
          end
        end
      end
      result.request_min += int'(way_definite);
      result.request_max += int'(way_possible);
    end
    result.lost_min = (result.request_min > 1) ? result.request_min - 1 : 0;
    return result;
  endfunction

  // MODEL WITH WRITE ORDERING
  // Learn writes are kept in command order. A lookup sees a prefix of them, never shorter than
  // that of the lookup before it; each result is checked against the shortest prefix it allows.
  class emt_model;
    emt_table base;          // table after the committed writes
    emt_table plan;          // table after every planned command, for the learn engine
    logic [15:0] seed [WAYS];
    logic [2:0] plan_version [WAYS][BUCKETS];
    write_t pending [$];
    int committed;           // learn writes folded into base
    int accepted;            // learn writes of accepted commands
    int completed;           // learn writes of completed commands
    int floor;               // prefix seen by the last checked lookup

    // Injection as the core applies it to the next learn write
    logic [1:0] inject_bits;
    bit inject_continuous;

    function new();
      base = new();
      plan = new();
      reset();
    endfunction

    function void reset();
      base.clear();
      plan.clear();
      foreach (seed[w]) begin
        seed[w] = SEED_RESET;
      end
      foreach (plan_version[w, b]) begin
        plan_version[w][b] = '0;
      end
      pending.delete();
      committed = 0;
      accepted = 0;
      completed = 0;
      floor = 0;
      inject_bits = '0;
      inject_continuous = 1'b0;
    endfunction

    function logic [7:0] bucket(int way, key_t key);
      return bucket_hash(key, seed[way], POLYNOMIAL[way]);
    endfunction

    function logic [2:0] next_version(int way, logic [7:0] bucket);
      plan_version[way][bucket] = plan_version[way][bucket] + 3'd1;
      return plan_version[way][bucket];
    endfunction

    // ACCEPTED LEARN WRITE
    function void accept(write_t write);
      write.inject = inject_bits;
      if (!inject_continuous) begin
        inject_bits = '0;
      end
      pending.push_back(write);
      accepted++;
    endfunction

    // STATE AT A PREFIX
    function void buckets_at(key_t key, int prefix, output slot_t buckets [WAYS][SLOTS]);
      logic [7:0] b [WAYS];
      for (int w = 0; w < WAYS; w++) begin
        b[w] = bucket(w, key);
        for (int s = 0; s < SLOTS; s++) begin
          buckets[w][s] = base.slots[w][b[w]][s];
        end
      end
      for (int i = 0; i < prefix - committed; i++) begin
        write_t write;
        write = pending[i];
        if (write.bucket == b[write.way]) begin
          buckets[write.way][write.slot].key = write.key;
          buckets[write.way][write.slot].index = write.index;
          buckets[write.way][write.slot].valid = write.valid;
          buckets[write.way][write.slot].version = write.version;
          buckets[write.way][write.slot].health = health_of(write.inject);
          buckets[write.way][write.slot].unsure = write.unsure && write.inject != 2'b11;
        end
      end
    endfunction

    function result_t predict(key_t key, int prefix, bit scrub);
      slot_t buckets [WAYS][SLOTS];
      buckets_at(key, prefix, buckets);
      return judge(buckets, key, scrub);
    endfunction

    function void commit(int prefix);
      while (committed < prefix) begin
        base.apply(pending.pop_front());
        committed++;
      end
    endfunction

    function void commit_all();
      commit(accepted);
      floor = accepted;
    endfunction

    // Marks the single bad copies that this lookup may have had repaired, lowest way first,
    // up to the first way whose request is certain.
    function void mark_requests(key_t key, bit scrub);
      for (int w = 0; w < WAYS; w++) begin
        logic [7:0] b;
        bit certain;
        b = bucket(w, key);
        certain = 1'b0;
        for (int s = 0; s < SLOTS && !certain; s++) begin
          slot_t word;
          word = base.slots[w][b][s];
          if (word.health == PRIMARY_BAD || (word.health == MIRROR_BAD && scrub)) begin
            certain = !word.unsure;
            base.slots[w][b][s].unsure = 1'b1;
          end
        end
        if (certain) begin
          break;
        end
      end
    endfunction

    // CHECK ONE RESULT
    // lowest and highest: prefixes allowed by the ports' ordering rules at acceptance. The
    // shortest matching prefix is kept; the error figures are bounded over every matching one, and
    // the later writes of those prefixes to the key's buckets become unsure.
    function bit check(key_t key, int lowest, int highest, bit scrub, bit hit, logic [15:0] index,
                       bit uncorrectable, output result_t result, output int chosen);
      int start;
      int last;
      bit found;
      result_t other;
      start = (lowest > floor) ? lowest : floor;
      found = 1'b0;
      last = start;
      for (int p = start; p <= highest; p++) begin
        other = predict(key, p, scrub);
        if (other.hit == hit && other.index == index && other.uncorrectable == uncorrectable) begin
          if (!found) begin
            result = other;
            chosen = p;
          end else begin
            result.primary_min = (other.primary_min < result.primary_min) ? other.primary_min : result.primary_min;
            result.primary_max = (other.primary_max > result.primary_max) ? other.primary_max : result.primary_max;
            result.mirror_min = (other.mirror_min < result.mirror_min) ? other.mirror_min : result.mirror_min;
            result.mirror_max = (other.mirror_max > result.mirror_max) ? other.mirror_max : result.mirror_max;
            result.request_min = (other.request_min < result.request_min) ? other.request_min : result.request_min;
            result.request_max = (other.request_max > result.request_max) ? other.request_max : result.request_max;
            result.lost_min = (other.lost_min < result.lost_min) ? other.lost_min : result.lost_min;
          end
          found = 1'b1;
          last = p;
        end
      end
      if (!found) begin
        result = predict(key, start, scrub);
        chosen = start;
        return 1'b0;
      end
      floor = chosen;
      commit(chosen);
      mark_requests(key, scrub);
      for (int i = 0; i < last - committed; i++) begin
        if (pending[i].bucket == bucket(pending[i].way, key)) begin
          pending[i].unsure = 1'b1;
        end
      end
      return 1'b1;
    endfunction

    // SETTLED STATE
    function void set_clean(int way, logic [7:0] bucket, int slot);
      base.slots[way][bucket][slot].health = CLEAN;
      base.slots[way][bucket][slot].unsure = 1'b0;
    endfunction

    function int bad_slots();
      int count;
      count = 0;
      foreach (base.slots[w, b, s]) begin
        if (base.slots[w][b][s].health != CLEAN) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  // FILL TEST
  // Inserts random keys into the least-loaded of their four buckets, lowest way on a tie, and
  // returns the number placed before the first key that finds all four buckets full.
  function automatic int fill_count(bit single_polynomial);
    int load [WAYS][BUCKETS];
    logic [15:0] seeds [WAYS];
    logic [15:0] polys [WAYS];
    int placed;
    seeds = '{16'hFFFF, 16'h1D0F, 16'hA55A, 16'h3C3C};
    for (int w = 0; w < WAYS; w++) begin
      polys[w] = single_polynomial ? POLYNOMIAL[0] : POLYNOMIAL[w];
      for (int b = 0; b < BUCKETS; b++) begin
        load[w][b] = 0;
      end
    end
    placed = 0;
    forever begin
      key_t key;
      int best_way;
      int best_load;
      logic [7:0] best_bucket;
      key = {$urandom(), $urandom(), $urandom(), $urandom()};
      best_way = -1;
      best_load = SLOTS;
      for (int w = 0; w < WAYS; w++) begin
        logic [7:0] b;
        b = bucket_hash(key, seeds[w], polys[w]);
        if (load[w][b] < best_load) begin
          best_load = load[w][b];
          best_way = w;
          best_bucket = b;
        end
      end
      if (best_way < 0) begin
        return placed;
      end
      load[best_way][best_bucket]++;
      placed++;
    end
  endfunction

endpackage
