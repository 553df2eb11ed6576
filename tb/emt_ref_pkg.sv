// Reference model of the exact-match table, written from the interface specification.
package emt_ref_pkg;

  // GEOMETRY
  localparam int WAYS = 4;
  localparam int BUCKETS = 256;
  localparam int SLOTS = emt_pkg::SLOTS;        // 4, or 3 in the three-slot derivative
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
    bit written;             // written since the core reset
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
      empty.written = 1'b0;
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
      word.written = 1'b1;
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
  // Judges the four buckets of a key as the interface specification describes a lookup. A slot
  // that failed in both copies flags the result only when no slot matches.
  function automatic result_t judge(slot_t buckets [WAYS][SLOTS], key_t key, bit scrub);
    result_t result;
    bit found;
    bit double_failure;
    result = '{default: 0};
    found = 1'b0;
    double_failure = 1'b0;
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
          double_failure = 1'b1;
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
    result.uncorrectable = double_failure && !found;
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

  // SRAM CONTENTS
  // Every write that the SRAM models record is checked against the word that the interface
  // specification says it stores. Learn writes are known from their commands, in command
  // order within each way, with the injected parity flips. A write-back is known only when it
  // lands, and must rewrite a slot that has exactly one copy failing parity with the word of
  // the other copy. Both copies of a way must take the same writes in the same order. After a
  // core reset every address of every SRAM must take an empty word (valid low, parity right)
  // before lkp_ready rises, in any order.
  // The SRAM models number their SRAMs way * 8 + SRAM of the way, so a way of the three-slot
  // derivative leaves numbers 6 and 7 unused.
  localparam int SRAMS = WAYS * 2 * SLOTS;
  localparam int SRAM_NUMBERS = WAYS * 8;

  function automatic bit sram_present(int number);
    return number % 8 < 2 * SLOTS;
  endfunction

  typedef struct {
    bit learn;
    bit parity_free;             // taken while inject_free was set
    int slot;
    logic [7:0] bucket;
    logic [127:0] primary;
    logic [127:0] mirror;
  } issued_t;

  localparam logic [127:0] INJECTED_BIT = {4'b0001, 124'h0};

  class emt_memory;
    logic [127:0] contents [SRAM_NUMBERS][BUCKETS];
    bit cleared [SRAM_NUMBERS][BUCKETS];           // an empty word since the core reset fell
    bit clearing;                                  // from the fall of rst_n until lkp_ready rises
    bit enrolled;
    bit inject_free;                               // INJECT written while learn writes may issue
    logic [127:0] copies [WAYS][BUCKETS][SLOTS][2];  // each copy's word after the writes issued so far
    issued_t writes [WAYS][$];                     // issue order, until both copies have taken them
    int taken [WAYS][2];                           // writes of the list taken by each copy
    string problems [$];
    longint learn_writes;
    longint write_backs;
    longint empty_words;
    logic [123:0] group_mask [4];

    function new();
      for (int g = 0; g < 4; g++) begin
        group_mask[g] = '0;
        for (int i = g; i < 124; i += 4) begin
          group_mask[g][i] = 1'b1;
        end
      end
      enrolled = 1'b0;
      learn_writes = 0;
      write_backs = 0;
      empty_words = 0;
      foreach (contents[n, a]) begin
        contents[n][a] = 'x;
      end
      reset_fall();
    endfunction

    // WORDS
    function automatic bit parity_ok(logic [127:0] word);
      logic [3:0] groups;
      for (int g = 0; g < 4; g++) begin
        groups[g] = ^(word[123:0] & group_mask[g]);
      end
      return groups === word[127:124];
    endfunction

    function automatic logic [127:0] good_word(logic [123:0] entry);
      logic [3:0] groups;
      for (int g = 0; g < 4; g++) begin
        groups[g] = ^(entry & group_mask[g]);
      end
      return {groups, entry};
    endfunction

    function automatic string describe(logic [127:0] word);
      return $sformatf("key %h index %h valid %b version %0d parity %b", word[103:0], word[119:104], word[120],
                       word[123:121], word[127:124]);
    endfunction

    function automatic string kind(issued_t item);
      if (item.learn) begin
        return "learn write";
      end
      return "write-back";
    endfunction

    function automatic string place(int number, logic [7:0] address);
      string copy;
      copy = "primary";
      if (number % 2 == 1) begin
        copy = "mirror";
      end
      return $sformatf("way %0d %s SRAM %0d address %h", number / 8, copy, number % 8, address);
    endfunction

    // CORE RESET AND SWEEP
    function void reset_fall();
      clearing = 1'b1;
      inject_free = 1'b0;
      foreach (cleared[n, a]) begin
        cleared[n][a] = 1'b0;
      end
      for (int w = 0; w < WAYS; w++) begin
        writes[w].delete();
        taken[w][0] = 0;
        taken[w][1] = 0;
      end
    endfunction

    // Called when lkp_ready rises: every word must have been cleared since the reset fell.
    function void sweep_done();
      int missing;
      int first;
      if (!enrolled) begin
        check_enrolment();
      end
      missing = 0;
      first = -1;
      foreach (cleared[n, a]) begin
        if (sram_present(n) && !cleared[n][a]) begin
          if (missing == 0) begin
            first = n * BUCKETS + a;
          end
          missing++;
        end
      end
      if (missing > 0) begin
        problems.push_back($sformatf("%0d SRAM words were not cleared after the core reset, the first at %s holding %s",
                                     missing, place(first / BUCKETS, 8'(first % BUCKETS)),
                                     describe(contents[first / BUCKETS][first % BUCKETS])));
      end
      clearing = 1'b0;
      foreach (copies[w, b, s]) begin
        copies[w][b][s][0] = contents[8 * w + 2 * s][b];
        copies[w][b][s][1] = contents[8 * w + 2 * s + 1][b];
      end
    endfunction

    // Every SRAM of the design must have one model instance that knows its way and number, and
    // no model may stand for an SRAM that the table size leaves out.
    function void check_enrolment();
      int count [SRAM_NUMBERS];
      int total;
      enrolled = 1'b1;
      foreach (count[n]) begin
        count[n] = 0;
      end
      foreach (emt_sram_record::numbers[i]) begin
        if (emt_sram_record::numbers[i] < 0) begin
          problems.push_back($sformatf("SRAM model %s: no way and SRAM number in its instance name",
                                       emt_sram_record::names[i]));
        end else begin
          count[emt_sram_record::numbers[i]]++;
        end
      end
      total = 0;
      foreach (count[n]) begin
        total += count[n];
        if (sram_present(n) && count[n] != 1) begin
          problems.push_back($sformatf("%0d SRAM models enrolled as way %0d SRAM %0d, not one", count[n], n / 8, n % 8));
        end
        if (!sram_present(n) && count[n] != 0) begin
          problems.push_back($sformatf("%0d SRAM models enrolled as way %0d SRAM %0d, which a table of %0d slots lacks",
                                       count[n], n / 8, n % 8, SLOTS));
        end
      end
      if (total != SRAMS) begin
        problems.push_back($sformatf("%0d SRAM models in the design, not %0d", total, SRAMS));
      end
    endfunction

    // LEARN WRITES
    // Taken in command order when the command is accepted, with the injection it carries.
    function void learn(write_t write);
      issued_t item;
      logic [127:0] good;
      good = good_word({write.version, write.valid, write.index, write.key});
      item.learn = 1'b1;
      item.parity_free = 1'b0;
      item.slot = write.slot;
      item.bucket = write.bucket;
      item.primary = write.inject[0] ? good ^ INJECTED_BIT : good;
      item.mirror = write.inject[1] ? good ^ INJECTED_BIT : good;
      writes[write.way].push_back(item);
    endfunction

    // ONE RECORDED WRITE
    function void write(int number, logic [7:0] address, logic [127:0] word, bit whole);
      int way;
      int copy;
      int slot;
      int position;
      logic [127:0] expected;
      if (number < 0) begin
        problems.push_back("write to an SRAM model that has no way and SRAM number");
        return;
      end
      if (whole) begin
        for (int a = 0; a < BUCKETS; a++) begin
          contents[number][a] = 'x;
          cleared[number][a] = 1'b0;
        end
        if (!clearing) begin
          problems.push_back($sformatf("%s: every word lost to an unknown address or write enable", place(number, address)));
        end
        return;
      end
      contents[number][address] = word;
      if (clearing) begin
        cleared[number][address] = !$isunknown(word) && word[120] === 1'b0 && parity_ok(word);
        empty_words += longint'(cleared[number][address]);
        return;
      end

      way = number / 8;
      copy = number % 2;
      slot = (number % 8) / 2;
      position = taken[way][copy];
      if (position < taken[way][1 - copy]) begin
        // The other copy has taken this write already, so its place and word are fixed.
        expected = (copy == 1) ? writes[way][position].mirror : writes[way][position].primary;
        if (writes[way][position].parity_free) begin
          expected[124] = word[124];
          copies[way][address][slot][copy] = word;
        end
        if (writes[way][position].slot != slot || writes[way][position].bucket != address || word !== expected) begin
          problems.push_back($sformatf("%s: wrote %s, expected the %s at bucket %h slot %0d, %s",
                                       place(number, address), describe(word),
                                       kind(writes[way][position]),
                                       writes[way][position].bucket, writes[way][position].slot, describe(expected)));
        end
        taken[way][copy]++;
      end else if (position < writes[way].size() && writes[way][position].slot == slot &&
                   writes[way][position].bucket == address && learn_word(writes[way][position], copy, word)) begin
        copies[way][address][slot][0] = writes[way][position].primary;
        copies[way][address][slot][1] = writes[way][position].mirror;
        if (inject_free) begin
          writes[way][position].parity_free = 1'b1;
          copies[way][address][slot][copy] = word;
        end
        taken[way][copy]++;
        learn_writes++;
      end else if (write_back(way, address, slot, word)) begin
        issued_t item;
        item.learn = 1'b0;
        item.slot = slot;
        item.bucket = address;
        item.primary = word;
        item.mirror = word;
        writes[way].insert(position, item);
        copies[way][address][slot][0] = word;
        copies[way][address][slot][1] = word;
        taken[way][copy]++;
        write_backs++;
      end else begin
        if (position < writes[way].size()) begin
          expected = (copy == 1) ? writes[way][position].mirror : writes[way][position].primary;
          problems.push_back($sformatf("%s: wrote %s, expected the learn write at bucket %h slot %0d, %s, or a write-back of a slot with one bad copy",
                                       place(number, address), describe(word), writes[way][position].bucket,
                                       writes[way][position].slot, describe(expected)));
          // A wrong word at the predicted place still takes that write, so later ones line up.
          if (writes[way][position].slot == slot && writes[way][position].bucket == address) begin
            copies[way][address][slot][0] = writes[way][position].primary;
            copies[way][address][slot][1] = writes[way][position].mirror;
            taken[way][copy]++;
          end
        end else begin
          problems.push_back($sformatf("%s: wrote %s with no learn write due and no slot with one bad copy there",
                                       place(number, address), describe(word)));
        end
      end

      // Writes that both copies have taken leave the list.
      while (taken[way][0] > 0 && taken[way][1] > 0) begin
        void'(writes[way].pop_front());
        taken[way][0]--;
        taken[way][1]--;
      end
    endfunction

    // The predicted word of a learn write, where an INJECT write of unknown timing may have
    // flipped parity bit 124.
    function automatic bit learn_word(issued_t item, int copy, logic [127:0] word);
      logic [127:0] expected;
      expected = (copy == 1) ? item.mirror : item.primary;
      if (inject_free) begin
        expected[124] = word[124];
      end
      return word === expected;
    endfunction

    // A write-back rewrites a slot that has exactly one copy failing parity with the good copy's word.
    function automatic bit write_back(int way, logic [7:0] bucket, int slot, logic [127:0] word);
      bit primary_ok;
      bit mirror_ok;
      primary_ok = parity_ok(copies[way][bucket][slot][0]);
      mirror_ok = parity_ok(copies[way][bucket][slot][1]);
      if (primary_ok == mirror_ok) begin
        return 1'b0;
      end
      return word === copies[way][bucket][slot][primary_ok ? 0 : 1];
    endfunction

    // QUIET POINT
    // Every learn write of an accepted command must have reached both copies, and the SRAMs
    // must hold the table of the model. A single bad copy that a lookup may have asked to
    // repair may hold either word. With all_done, write-backs must have reached both copies too.
    function void settled(emt_table model_table, bit all_done);
      int wrong;
      for (int w = 0; w < WAYS; w++) begin
        foreach (writes[w][i]) begin
          if (writes[w][i].learn || all_done) begin
            string missing;
            missing = "mirror";
            if (i >= taken[w][0]) begin
              missing = "primary";
            end
            if (i >= taken[w][0] && i >= taken[w][1]) begin
              missing = "primary or the mirror";
            end
            problems.push_back($sformatf("way %0d: the %s to bucket %h slot %0d has not reached the %s", w,
                                         kind(writes[w][i]), writes[w][i].bucket, writes[w][i].slot, missing));
            break;
          end
        end
      end
      wrong = 0;
      foreach (model_table.slots[w, b, s]) begin
        slot_t entry;
        logic [127:0] good;
        logic [127:0] flipped;
        logic [127:0] primary;
        logic [127:0] mirror;
        bit primary_right;
        bit mirror_right;
        entry = model_table.slots[w][b][s];
        primary = contents[8 * w + 2 * s][b];
        mirror = contents[8 * w + 2 * s + 1][b];
        if (inject_free && entry.written) begin
          good = good_word({entry.version, entry.valid, entry.index, entry.key});
          primary_right = primary === good || primary === (good ^ INJECTED_BIT);
          mirror_right = mirror === good || mirror === (good ^ INJECTED_BIT);
        end else if (!entry.written) begin
          primary_right = primary[120] === 1'b0 && parity_ok(primary);
          mirror_right = mirror[120] === 1'b0 && parity_ok(mirror);
          good = '0;
        end else begin
          good = good_word({entry.version, entry.valid, entry.index, entry.key});
          flipped = good ^ INJECTED_BIT;
          case (entry.health)
            PRIMARY_BAD: begin
              primary_right = primary === flipped || (entry.unsure && primary === good);
              mirror_right = mirror === good;
            end
            MIRROR_BAD: begin
              primary_right = primary === good;
              mirror_right = mirror === flipped || (entry.unsure && mirror === good);
            end
            BOTH_BAD: begin
              primary_right = primary === flipped;
              mirror_right = mirror === flipped;
            end
            default: begin
              primary_right = primary === good;
              mirror_right = mirror === good;
            end
          endcase
        end
        if (!primary_right || !mirror_right) begin
          if (wrong < 3) begin
            string expected;
            expected = "an empty word";
            if (entry.written) begin
              expected = $sformatf("%s, %s", describe(good), entry.health.name());
            end
            if (entry.unsure) begin
              expected = {expected, ", a repair may have landed"};
            end
            problems.push_back($sformatf("way %0d bucket %h slot %0d holds %s in the primary and %s in the mirror, expected %s",
                                         w, 8'(b), s, describe(primary), describe(mirror), expected));
          end
          wrong++;
        end
      end
      if (wrong > 3) begin
        problems.push_back($sformatf("%0d slots in all differ from the model", wrong));
      end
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
