// Correlator reference model

package correlator_model_pkg;

  import correlator_pkg::*;

  localparam int WAYS = 8;
  localparam int HISTORY = 4096;
  localparam int COUNTERS = 10;
  localparam int CLEAR_CYCLES = 128;

  // The model keeps its own identifier, so that a wrong ID_VALUE in the package is caught.
  localparam logic [31:0] BLOCK_ID = 32'h4C54_4302;

  // counter slots, lane 1 at CNT_LANE1 above lane 0
  localparam int CNT_POSTCARDS = 0;
  localparam int CNT_RECORDS = 1;
  localparam int CNT_DROPS = 2;
  localparam int CNT_EVICTIONS = 3;
  localparam int CNT_LANE1 = 4;
  localparam int CNT_EXPORT_BEATS = 8;
  localparam int CNT_EXPORT_RECORDS = 9;

  typedef struct packed {
    logic        valid;
    logic [15:0] signature;
    logic [7:0]  bin;
    logic [15:0] port;
    logic [7:0]  queue;
    logic [7:0]  count;
    logic [6:0]  age;
  } entry_t;

  typedef struct {
    logic [127:0] record;
    int           lane;
    longint       sample_edge;
    longint       buffer_edge;
    bit           optional;
    int           token;
    bit           stale;
    bit           entered;
    bit           ready;
    longint       accepted_before;
  } expected_t;

  typedef struct {
    int           lane;
    logic [223:0] data;
    longint       sample_edge;
    bit           threshold_either;
    logic [7:0]   threshold_old;
    logic [7:0]   threshold_new;
    bit           accept_either;
  } sample_t;

  typedef struct {
    int           token;
    int           lane;
    int           set;
    int           way;
    entry_t       entry;
    logic [103:0] key;
    bit           acceptance;
    bit           evicted;
    bit           miss;
  } pending_t;

  typedef struct packed {
    logic [1:0]  control;
    logic [7:0]  threshold;
    logic [4:0]  epoch_shift;
    logic [15:0] flush_time;
    logic [7:0]  batch_beats;
    logic [6:0]  epoch;
    logic        epoch_exact;
    logic        clearing;
  } snapshot_t;

  // drop that sets DROPPED at its edge, and clear that acts at one edge of its window
  typedef struct {
    longint at;
    int     lane;
    bit     sure;
  } drop_t;

  typedef struct {
    longint first;
    longint last;
  } clear_t;

  // CRC-32 of IEEE 802.3, reflected, over a byte string
  function automatic logic [31:0] crc32_bytes(byte unsigned bytes[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc = crc ^ {24'd0, bytes[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // flow key hash, key[103:96] first
  function automatic logic [31:0] flow_crc(logic [103:0] key);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int index = 12; index >= 0; index--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = crc[0] ^ key[8 * index + bit_index];
        crc = crc >> 1;
        if (feedback) begin
          crc = crc ^ 32'hEDB8_8320;
        end
      end
    end
    return ~crc;
  endfunction

  function automatic int flow_set(logic [103:0] key);
    logic [31:0] crc;
    crc = flow_crc(key);
    return int'(crc[6:0]);
  endfunction

  function automatic logic [15:0] flow_signature(logic [103:0] key);
    logic [31:0] crc;
    crc = flow_crc(key);
    return crc[31:16];
  endfunction

  // latency bin from the two timestamps
  function automatic logic [7:0] latency_bin(logic [47:0] ingress, logic [47:0] egress);
    logic [47:0] latency;
    logic [49:0] shifted;
    int lead;
    latency = egress - ingress;
    if (latency == 48'd0) begin
      return 8'd0;
    end
    lead = 0;
    for (int index = 0; index < 48; index++) begin
      if (latency[index]) begin
        lead = index;
      end
    end
    shifted = {latency, 2'b00} >> lead;
    return 8'(1 + 4 * lead + int'(shifted[1:0]));
  endfunction

  function automatic logic [223:0] make_postcard(logic [103:0] key, logic [47:0] ingress,
                                                 logic [47:0] egress, logic [15:0] port,
                                                 logic [7:0] queue);
    return {key, ingress, egress, port, queue};
  endfunction

  function automatic logic [127:0] make_record(logic [103:0] key, logic [7:0] new_bin,
                                               logic [7:0] aux, logic [1:0] kind, int lane,
                                               bit evicted);
    return {key, new_bin, aux, kind, 1'(lane), evicted, 4'd0};
  endfunction

  function automatic string record_text(logic [127:0] record);
    string kind;
    case (record[7:6])
      KIND_NEW: kind = "NEW";
      KIND_BIN: kind = "BIN";
      KIND_PATH: kind = "PATH";
      default: kind = "BAD";
    endcase
    return $sformatf("%s lane %0d key %h bin %0d aux %0d evicted %0d low %h", kind, record[5],
                     record[127:24], record[23:16], record[15:8], record[4], record[3:0]);
  endfunction

  class correlator_model;

    // registers
    logic [1:0] control;
    logic [7:0] threshold;
    logic [4:0] epoch_shift;
    logic [15:0] flush_time;
    logic [7:0] batch_beats;

    // register writes between request and acknowledge
    bit control_pending;
    logic [1:0] control_next;
    bit threshold_pending;
    logic [7:0] threshold_next;

    // registers whose value is one of several after a reset hit a write
    bit choice_open[256];
    logic [31:0] choice_a[256];
    logic [31:0] choice_b[256];

    // flow tables
    entry_t table_entry[2][SETS][WAYS];
    logic [103:0] table_key[2][SETS][WAYS];
    int locked[2][SETS];
    int acceptance_open[2];
    logic [2:0] start_way[2];

    // time and reset
    longint edge_count;
    bit in_reset;
    longint reset_edge;
    longint capture_edge;
    longint first_accept;
    longint uncertain_accept;
    longint prescaler_start;
    logic [6:0] epoch;
    bit epoch_exact;
    int resets_seen;

    // coverage of misses that take the way written one edge earlier on the lane:
    // [0] same epoch, [1] epoch step with a tie, [2] epoch step, forwarded way alone oldest
    int forward_choices[2][WAYS][3];
    longint last_write_edge[2];
    int last_write_set[2];
    int last_write_way[2];
    logic [6:0] last_write_epoch[2];

    // postcards on their way to the decision, records on their way out
    sample_t pipe[$];
    expected_t expected[$];
    pending_t pending[$];
    int next_token;

    // counters as cumulative lower and upper event counts per edge
    longint total_lo[COUNTERS];
    longint total_hi[COUNTERS];
    longint cum_lo[COUNTERS][HISTORY];
    longint cum_hi[COUNTERS][HISTORY];
    longint base_edge[COUNTERS];
    longint base_lo[COUNTERS];
    longint base_hi[COUNTERS];
    longint old_base_lo[COUNTERS];
    longint old_base_hi[COUNTERS];

    // buffer fill bounds
    longint entered_upper;
    longint entered_sure;
    longint accepted_records;
    longint kept_records;
    longint held_hi[HISTORY];
    longint held_lo[HISTORY];
    longint last_lane0_drop_edge;

    snapshot_t snapshot[HISTORY];

    // drops that may have set DROPPED, oldest first, and the STATUS writes and resets that clear it
    drop_t drops[$];
    clear_t dropped_clears[$];

    // problems of the model itself, not of the design
    int model_errors;
    string last_model_error;

    function new();
      edge_count = 0;
      model_errors = 0;
      resets_seen = 0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int way = 0; way < WAYS; way++) begin
          for (int kind = 0; kind < 3; kind++) begin
            forward_choices[lane][way][kind] = 0;
          end
        end
      end
      next_token = 1;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        total_lo[counter] = 0;
        total_hi[counter] = 0;
        for (int slot = 0; slot < HISTORY; slot++) begin
          cum_lo[counter][slot] = 0;
          cum_hi[counter][slot] = 0;
        end
      end
      for (int slot = 0; slot < HISTORY; slot++) begin
        held_hi[slot] = 0;
        held_lo[slot] = 0;
        snapshot[slot] = '0;
      end
      for (int address = 0; address < 256; address++) begin
        choice_open[address] = 0;
        choice_a[address] = 0;
        choice_b[address] = 0;
      end
      enter_reset();
      in_reset = 1;
      reset_edge = 0;
      capture_edge = 0;
      first_accept = 0;
      prescaler_start = 0;
      uncertain_accept = -1;
    endfunction

    function void model_error(string text);
      model_errors++;
      last_model_error = text;
      $display("MODEL %0d: %s", edge_count, text);
    endfunction

    // reset of the core: registers, counters, tables, records in flight
    function void enter_reset();
      in_reset = 1;
      reset_edge = edge_count;
      resets_seen++;
      uncertain_accept = -1;
      control = CONTROL_RESET;
      threshold = THRESHOLD_RESET;
      epoch_shift = EPOCH_SHIFT_RESET;
      flush_time = FLUSH_TIME_RESET;
      batch_beats = BATCH_BEATS_RESET;
      epoch = 0;
      epoch_exact = 1;
      for (int lane = 0; lane < 2; lane++) begin
        start_way[lane] = 0;
        last_write_edge[lane] = -1;
        acceptance_open[lane] = 0;
        for (int set = 0; set < SETS; set++) begin
          locked[lane][set] = 0;
          for (int way = 0; way < WAYS; way++) begin
            table_entry[lane][set][way] = '0;
            table_key[lane][set][way] = '0;
          end
        end
      end
      pipe.delete();
      pending.delete();
      foreach (expected[index]) begin
        expected[index].stale = 1;
      end
      for (int counter = 0; counter < COUNTERS; counter++) begin
        old_base_lo[counter] = base_lo[counter];
        old_base_hi[counter] = base_hi[counter];
        base_edge[counter] = edge_count;
        base_lo[counter] = total_lo[counter];
        base_hi[counter] = total_hi[counter];
      end
      entered_upper = 0;
      entered_sure = 0;
      accepted_records = 0;
      kept_records = 0;
      last_lane0_drop_edge = -1;
      // clear DROPPED behind the reset synchronizer
      dropped_clears.push_back('{edge_count + 1, edge_count + 2});
    endfunction

    // rst_n rose on a clk edge: the edge before the first sure one may be accepted too
    function void release_uncertain();
      uncertain_accept = first_accept - 1;
    endfunction

    function bit accepting();
      return !in_reset && edge_count >= first_accept;
    endfunction

    function bit clearing();
      return in_reset || edge_count < first_accept;
    endfunction

    function void count(int counter, int lower, int upper);
      total_lo[counter] += lower;
      total_hi[counter] += upper;
    endfunction

    // one rising edge_count of clk, with the inputs that it samples
    // tvalid is export_tvalid in the cycle that ends at this edge: with tready, it tells whether
    // the buffer issued a read in that cycle (export_tready high or export_tvalid low)
    function void tick(bit rst_n, bit valid0, logic [223:0] data0, bit valid1,
                       logic [223:0] data1, bit tready, bit tvalid);
      int slot;
      longint phase;
      longint mask;
      bit read_cycle;
      read_cycle = tready || !tvalid;
      edge_count++;
      slot = int'(edge_count % HISTORY);

      // reset and its release
      if (!rst_n) begin
        if (!in_reset) begin
          enter_reset();
        end
      end else if (in_reset) begin
        in_reset = 0;
        capture_edge = edge_count;
        prescaler_start = edge_count + 2;
        first_accept = edge_count + 2 + CLEAR_CYCLES;
      end

      // records entering the buffer at this edge_count
      for (int index = expected.size() - 1; index >= 0 && index >= expected.size() - 8; index--) begin
        if (!expected[index].entered && expected[index].buffer_edge == edge_count) begin
          expected[index].entered = 1;
          expected[index].ready = read_cycle;
          expected[index].accepted_before = accepted_records;
          if (!expected[index].stale) begin
            entered_upper++;
            if (read_cycle && !expected[index].optional) begin
              entered_sure++;
            end
            if (!read_cycle && !expected[index].optional) begin
              count(expected[index].lane * CNT_LANE1 + CNT_DROPS, 0, 1);
            end
            if (!read_cycle) begin
              drops.push_back('{edge_count + 1, expected[index].lane, 1'b0});
            end
          end
        end
      end

      // decisions of postcards sampled four edges ago
      while (pipe.size() > 0 && pipe[0].sample_edge + 4 <= edge_count) begin
        sample_t sample;
        sample = pipe.pop_front();
        decide(sample);
      end

      // epoch at the end of this cycle
      if (!in_reset && edge_count >= prescaler_start) begin
        phase = edge_count - prescaler_start;
        mask = (longint'(1) << epoch_shift) - 1;
        if ((phase & mask) == mask) begin
          epoch++;
        end
      end

      // postcards sampled at this edge_count
      if (accepting() || edge_count == uncertain_accept) begin
        if (valid0) begin
          sample_lane(0, data0);
        end
        if (valid1) begin
          sample_lane(1, data1);
        end
      end

      // history for register reads
      for (int counter = 0; counter < COUNTERS; counter++) begin
        cum_lo[counter][slot] = total_lo[counter];
        cum_hi[counter][slot] = total_hi[counter];
      end
      snapshot[slot].control = control;
      snapshot[slot].threshold = threshold;
      snapshot[slot].epoch_shift = epoch_shift;
      snapshot[slot].flush_time = flush_time;
      snapshot[slot].batch_beats = batch_beats;
      snapshot[slot].epoch = epoch;
      snapshot[slot].epoch_exact = epoch_exact;
      snapshot[slot].clearing = clearing();
      held_hi[slot] = entered_upper - accepted_records;
      held_lo[slot] = entered_sure - accepted_records - 16;

      // forget the drops and clears that no read can reach any more
      while (dropped_clears.size() > 0 && dropped_clears[0].last < edge_count - HISTORY) begin
        while (drops.size() > 0 && drops[0].at < dropped_clears[0].first) begin
          void'(drops.pop_front());
        end
        if (drops.size() > 0 && drops[0].at < dropped_clears[0].last) begin
          break;
        end
        void'(dropped_clears.pop_front());
      end
    endfunction

    function void sample_lane(int lane, logic [223:0] data);
      sample_t sample;
      bit enabled_now;
      bit enabled_next;
      enabled_now = control[lane];
      enabled_next = control_next[lane];
      if (choice_open[ADDR_CONTROL] || choice_open[ADDR_THRESHOLD]) begin
        model_error("postcard while CONTROL or THRESHOLD is unresolved");
      end
      sample.lane = lane;
      sample.data = data;
      sample.sample_edge = edge_count;
      sample.accept_either = (control_pending && (enabled_now != enabled_next)) ||
                             edge_count == uncertain_accept;
      sample.threshold_either = threshold_pending && (threshold != threshold_next);
      sample.threshold_old = threshold;
      sample.threshold_new = threshold_pending ? threshold_next : threshold;
      if (!enabled_now && !sample.accept_either) begin
        return;
      end
      if (sample.accept_either) begin
        count(lane * CNT_LANE1 + CNT_POSTCARDS, 0, 1);
      end else begin
        count(lane * CNT_LANE1 + CNT_POSTCARDS, 1, 1);
      end
      pipe.push_back(sample);
    endfunction

    function bit bin_record(logic [7:0] threshold_value, logic [7:0] new_bin, logic [7:0] old_bin);
      int difference;
      difference = int'(new_bin) - int'(old_bin);
      if (difference < 0) begin
        difference = -difference;
      end
      return threshold_value != 0 && difference >= int'(threshold_value);
    endfunction

    // lookup, update and record of one postcard
    function void decide(sample_t sample);
      logic [103:0] key;
      logic [15:0] port;
      logic [7:0] queue;
      logic [7:0] new_bin;
      logic [15:0] signature;
      int set;
      int lane;
      int hit_way;
      int way;
      entry_t entry;
      entry_t earlier;
      bit has_record;
      bit optional;
      bit evicted;
      logic [127:0] record;
      pending_t open;
      int token;
      bit full_set;
      bit tie;

      lane = sample.lane;
      key = sample.data[KEY_LSB +: KEY_BITS];
      port = sample.data[PORT_LSB +: PORT_BITS];
      queue = sample.data[0 +: QUEUE_BITS];
      new_bin = latency_bin(sample.data[INGRESS_LSB +: TIMESTAMP_BITS],
                            sample.data[EGRESS_LSB +: TIMESTAMP_BITS]);
      signature = flow_signature(key);
      set = flow_set(key);
      if (locked[lane][set] != 0) begin
        model_error($sformatf("lane %0d set %0d used before an earlier postcard resolved", lane, set));
      end

      hit_way = -1;
      for (int index = WAYS - 1; index >= 0; index--) begin
        if (table_entry[lane][set][index].valid && table_entry[lane][set][index].signature == signature) begin
          hit_way = index;
        end
      end

      has_record = 0;
      full_set = 0;
      tie = 0;
      optional = sample.accept_either;
      evicted = 0;
      token = 0;
      open.acceptance = sample.accept_either;
      open.lane = lane;
      open.set = set;
      open.key = key;
      open.evicted = 0;
      open.miss = hit_way < 0;

      if (hit_way >= 0) begin
        way = hit_way;
        earlier = table_entry[lane][set][way];
        entry = earlier;
        if (entry.count != 8'hFF) begin
          entry.count = entry.count + 1;
        end
        entry.port = port;
        entry.queue = queue;
        entry.age = epoch;
        if (port != earlier.port || queue != earlier.queue) begin
          has_record = 1;
          record = make_record(key, new_bin, earlier.bin, KIND_PATH, lane, 0);
          entry.bin = new_bin;
        end else begin
          bit with_old;
          bit with_new;
          with_old = bin_record(sample.threshold_old, new_bin, earlier.bin);
          with_new = bin_record(sample.threshold_new, new_bin, earlier.bin);
          if (with_old || with_new) begin
            has_record = 1;
            record = make_record(key, new_bin, earlier.bin, KIND_BIN, lane, 0);
            if (sample.threshold_either && with_old != with_new) begin
              optional = 1;
            end else begin
              entry.bin = new_bin;
            end
          end
        end
        if (optional && !sample.accept_either) begin
          // threshold either way: write the entry without the record, keep the record's bin aside
          table_entry[lane][set][way] = entry;
          open.entry = entry;
          open.entry.bin = new_bin;
        end else if (!sample.accept_either) begin
          table_entry[lane][set][way] = entry;
        end else begin
          open.entry = entry;
        end
      end else begin
        int best_distance;
        way = -1;
        for (int index = WAYS - 1; index >= 0; index--) begin
          if (!table_entry[lane][set][index].valid) begin
            way = index;
          end
        end
        if (way < 0) begin
          if (acceptance_open[lane] != 0) begin
            model_error($sformatf("lane %0d start way unknown at a full set", lane));
          end
          full_set = 1;
          best_distance = -1;
          for (int step = 0; step < WAYS; step++) begin
            int candidate;
            int distance;
            candidate = (int'(start_way[lane]) + step) % WAYS;
            distance = int'(7'(epoch - table_entry[lane][set][candidate].age));
            if (distance > best_distance) begin
              best_distance = distance;
              way = candidate;
            end
          end
          for (int index = 0; index < WAYS; index++) begin
            if (index != way && int'(7'(epoch - table_entry[lane][set][index].age)) == best_distance) begin
              tie = 1;
            end
          end
        end
        earlier = table_entry[lane][set][way];
        evicted = earlier.valid;
        entry.valid = 1;
        entry.signature = signature;
        entry.bin = new_bin;
        entry.port = port;
        entry.queue = queue;
        entry.count = 8'd1;
        entry.age = epoch;
        has_record = 1;
        record = make_record(key, new_bin, evicted ? earlier.count : 8'd0, KIND_NEW, lane, evicted);
        open.entry = entry;
        open.evicted = evicted;
        if (!sample.accept_either) begin
          table_entry[lane][set][way] = entry;
          table_key[lane][set][way] = key;
          start_way[lane] = start_way[lane] + 1;
        end else begin
          acceptance_open[lane]++;
        end
      end

      if (sample.accept_either && !has_record) begin
        model_error("postcard of uncertain acceptance leaves no record");
      end

      // note a victim forwarded from the decision one edge earlier
      if (full_set && !sample.accept_either && last_write_edge[lane] == edge_count - 1 &&
          last_write_set[lane] == set && last_write_way[lane] == way) begin
        if (last_write_epoch[lane] == epoch) begin
          forward_choices[lane][way][0]++;
        end else begin
          forward_choices[lane][way][tie ? 1 : 2]++;
        end
      end
      last_write_edge[lane] = sample.accept_either ? -1 : edge_count;
      last_write_set[lane] = set;
      last_write_way[lane] = way;
      last_write_epoch[lane] = epoch;

      // counters at the decision
      if (has_record) begin
        count(lane * CNT_LANE1 + CNT_RECORDS, optional ? 0 : 1, 1);
      end
      if (evicted) begin
        count(lane * CNT_LANE1 + CNT_EVICTIONS, optional ? 0 : 1, 1);
      end

      if (optional) begin
        token = next_token++;
        open.token = token;
        open.way = way;
        pending.push_back(open);
        locked[lane][set] = token;
      end

      if (has_record) begin
        expected_t item;
        item.record = record;
        item.lane = lane;
        item.sample_edge = sample.sample_edge;
        item.buffer_edge = edge_count + 2;
        item.optional = optional;
        item.token = token;
        item.stale = 0;
        item.entered = 0;
        item.ready = 0;
        item.accepted_before = 0;
        expected.push_back(item);
      end
    endfunction

    // outcome of a record that the specification lets either appear or not
    function void resolve(int token, bit present);
      int found;
      pending_t open;
      found = -1;
      foreach (pending[index]) begin
        if (pending[index].token == token) begin
          found = index;
        end
      end
      if (found < 0) begin
        return;
      end
      open = pending[found];
      pending.delete(found);
      locked[open.lane][open.set] = 0;
      if (open.acceptance) begin
        if (open.miss) begin
          acceptance_open[open.lane]--;
        end
        count(open.lane * CNT_LANE1 + CNT_POSTCARDS, present ? 1 : 0, present ? 0 : -1);
        count(open.lane * CNT_LANE1 + CNT_RECORDS, present ? 1 : 0, present ? 0 : -1);
        if (open.evicted) begin
          count(open.lane * CNT_LANE1 + CNT_EVICTIONS, present ? 1 : 0, present ? 0 : -1);
        end
        if (present) begin
          if (open.miss) begin
            table_key[open.lane][open.set][open.way] = open.key;
            start_way[open.lane] = start_way[open.lane] + 1;
          end
          table_entry[open.lane][open.set][open.way] = open.entry;
        end
      end else begin
        count(open.lane * CNT_LANE1 + CNT_RECORDS, present ? 1 : 0, present ? 0 : -1);
        if (present) begin
          table_entry[open.lane][open.set][open.way].bin = open.entry.bin;
        end
      end
    endfunction

    // export bookkeeping, called by the bench after tick()
    function void export_beat(int records);
      count(CNT_EXPORT_BEATS, 1, 1);
      count(CNT_EXPORT_RECORDS, records, records);
      accepted_records += records;
    endfunction

    function void record_kept(expected_t item);
      kept_records++;
      if (item.entered && !item.ready && !item.optional && !item.stale) begin
        count(item.lane * CNT_LANE1 + CNT_DROPS, 0, -1);
      end
      if (item.entered && !item.ready && !item.stale) begin
        drop_resolved(item.lane, item.buffer_edge + 1, 0);
      end
    endfunction

    // a record found missing: returns an empty string when the drop is allowed
    function string record_dropped(expected_t item);
      string problem;
      problem = "";
      if (!item.entered || item.ready) begin
        return "record missing although the buffer issued a read in the cycle of its buffer edge_count";
      end
      count(item.lane * CNT_LANE1 + CNT_DROPS, 1, 0);
      drop_resolved(item.lane, item.buffer_edge + 1, 1);
      if (kept_records - item.accepted_before < 254) begin
        problem = $sformatf("record dropped with at most %0d records in the buffer",
                            kept_records - item.accepted_before);
      end
      if (item.lane == 0) begin
        last_lane0_drop_edge = item.buffer_edge;
      end
      return problem;
    endfunction

    // index of the last drop at or before an edge, or -1
    function int last_drop(longint at);
      int low;
      int high;
      low = 0;
      high = drops.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (drops[middle].at <= at) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return low - 1;
    endfunction

    function void drop_resolved(int lane, longint at, bit dropped);
      for (int index = last_drop(at); index >= 0 && drops[index].at == at; index--) begin
        if (drops[index].lane == lane) begin
          if (dropped) begin
            drops[index].sure = 1;
          end else begin
            drops.delete(index);
          end
          return;
        end
      end
      model_error($sformatf("no drop noted for lane %0d at edge %0d", lane, at));
    endfunction

    // A clear at edge c takes the drops before c, and a drop at c itself stays.
    function bit cleared_surely(longint drop_at, longint at);
      foreach (dropped_clears[index]) begin
        if (dropped_clears[index].first > drop_at && dropped_clears[index].last <= at) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit cleared_maybe(longint drop_at, longint at);
      foreach (dropped_clears[index]) begin
        if (dropped_clears[index].last > drop_at && dropped_clears[index].first <= at) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // DROPPED after an edge, 1 in some outcome and 1 in every outcome
    function bit dropped_may(longint at);
      int index;
      index = last_drop(at);
      return index >= 0 && !cleared_surely(drops[index].at, at);
    endfunction

    function bit dropped_must(longint at);
      for (int index = last_drop(at); index >= 0; index--) begin
        if (drops[index].sure) begin
          return !cleared_maybe(drops[index].at, at);
        end
      end
      return 0;
    endfunction

    function string dropped_text(longint at);
      if (dropped_must(at)) begin
        return "1";
      end
      return dropped_may(at) ? "0 or 1" : "0";
    endfunction

    function bit lane1_kept_over_lane0(expected_t item);
      return item.lane == 1 && last_lane0_drop_edge == item.buffer_edge;
    endfunction

    // register writes, seen at the request and at the acknowledge
    function void write_begin(logic [7:0] address, logic [31:0] data);
      if (address == ADDR_CONTROL) begin
        control_pending = 1;
        control_next = data[1:0];
      end
      if (address == ADDR_THRESHOLD) begin
        threshold_pending = 1;
        threshold_next = data[7:0];
      end
    endfunction

    function logic [31:0] register_now(logic [7:0] address);
      case (address)
        ADDR_CONTROL: return {30'd0, control};
        ADDR_THRESHOLD: return {24'd0, threshold};
        ADDR_EPOCH_SHIFT: return {27'd0, epoch_shift};
        ADDR_FLUSH_TIME: return {16'd0, flush_time};
        ADDR_BATCH_BEATS: return {24'd0, batch_beats};
        default: return 32'd0;
      endcase
    endfunction

    function logic [31:0] register_reset(logic [7:0] address);
      case (address)
        ADDR_CONTROL: return {30'd0, CONTROL_RESET};
        ADDR_THRESHOLD: return {24'd0, THRESHOLD_RESET};
        ADDR_EPOCH_SHIFT: return {27'd0, EPOCH_SHIFT_RESET};
        ADDR_FLUSH_TIME: return {16'd0, FLUSH_TIME_RESET};
        ADDR_BATCH_BEATS: return {24'd0, BATCH_BEATS_RESET};
        default: return 32'd0;
      endcase
    endfunction

    function void set_register(logic [7:0] address, logic [31:0] data);
      case (address)
        ADDR_CONTROL: control = data[1:0];
        ADDR_THRESHOLD: threshold = data[7:0];
        ADDR_FLUSH_TIME: flush_time = data[15:0];
        ADDR_BATCH_BEATS: batch_beats = data[7:0];
        ADDR_EPOCH_SHIFT: epoch_shift = data[4:0];
        default: ;
      endcase
    endfunction

    function bit is_counter(logic [7:0] address);
      return counter_slot(address) >= 0;
    endfunction

    // A lane's events are counted here on the edge that decides them, one edge before the
    // block's counter takes them; the export's counts and every other register keep the
    // block's edge.
    function int count_lead(logic [7:0] address);
      int counter;
      counter = counter_slot(address);
      return counter >= 0 && counter != CNT_EXPORT_BEATS && counter != CNT_EXPORT_RECORDS ? 1 : 0;
    endfunction

    function int counter_slot(logic [7:0] address);
      case (address)
        ADDR_LANE0_POSTCARDS: return CNT_POSTCARDS;
        ADDR_LANE0_RECORDS: return CNT_RECORDS;
        ADDR_LANE0_DROPS: return CNT_DROPS;
        ADDR_LANE0_EVICTIONS: return CNT_EVICTIONS;
        ADDR_LANE1_POSTCARDS: return CNT_LANE1 + CNT_POSTCARDS;
        ADDR_LANE1_RECORDS: return CNT_LANE1 + CNT_RECORDS;
        ADDR_LANE1_DROPS: return CNT_LANE1 + CNT_DROPS;
        ADDR_LANE1_EVICTIONS: return CNT_LANE1 + CNT_EVICTIONS;
        ADDR_EXPORT_BEATS: return CNT_EXPORT_BEATS;
        ADDR_EXPORT_RECORDS: return CNT_EXPORT_RECORDS;
        default: return -1;
      endcase
    endfunction

    // true when an epoch step falls between two edges under the shift k
    function bit epoch_step_between(longint from_edge, longint to_edge, int k);
      longint mask;
      mask = (longint'(1) << k) - 1;
      for (longint at = from_edge; at <= to_edge; at++) begin
        if (at >= prescaler_start && (((at - prescaler_start) & mask) == mask)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // request_edge: last clk edge before reg_req rose
    // first_edge and last_edge, where the bench gives them, bound the edge of a counter's or
    // DROPPED's clear as the synchronizers place it; else any edge to the acknowledge may be
    // the one.
    function void write_end(logic [7:0] address, logic [31:0] data, longint request_edge,
                            longint first_edge = -1, longint last_edge = -1);
      bit reset_inside;
      int counter;
      longint final_edge;
      reset_inside = reset_edge > request_edge;
      counter = counter_slot(address);
      final_edge = edge_count;
      if (!reset_inside && first_edge >= 0) begin
        request_edge = first_edge - 1;
        final_edge = last_edge;
      end
      if (address == ADDR_STATUS && data[1]) begin
        dropped_clears.push_back('{reset_inside ? reset_edge : request_edge + 1, final_edge});
      end
      if (address == ADDR_CONTROL) begin
        control_pending = 0;
      end
      if (address == ADDR_THRESHOLD) begin
        threshold_pending = 0;
      end
      if (counter >= 0) begin
        longint from_edge;
        from_edge = reset_inside ? reset_edge : request_edge + 1;
        old_base_lo[counter] = base_lo[counter];
        old_base_hi[counter] = base_hi[counter];
        // a clear at the last possible edge_count keeps that edge_count's increment
        base_edge[counter] = from_edge;
        base_lo[counter] = cum_lo[counter][int'((final_edge - 1) % HISTORY)];
        base_hi[counter] = cum_hi[counter][int'((from_edge - 1) % HISTORY)];
        return;
      end
      if (address == ADDR_EPOCH_SHIFT) begin
        if (epoch_step_between(request_edge + 1, edge_count + 1, int'(epoch_shift)) ||
            epoch_step_between(request_edge + 1, edge_count + 1, int'(data[4:0]))) begin
          epoch_exact = 0;
        end
      end
      if (address == ADDR_CONTROL || address == ADDR_THRESHOLD || address == ADDR_EPOCH_SHIFT ||
          address == ADDR_FLUSH_TIME || address == ADDR_BATCH_BEATS) begin
        if (reset_inside) begin
          choice_open[address] = 1;
          choice_a[address] = register_reset(address);
          choice_b[address] = register_now_of(address, data);
          set_register(address, data);
          if (address == ADDR_EPOCH_SHIFT) begin
            epoch_exact = 0;
          end
        end else begin
          set_register(address, data);
        end
      end
    endfunction

    // a write cut short by reg_rst_n may or may not have been made
    function void write_abandoned(logic [7:0] address, logic [31:0] data);
      if (address == ADDR_CONTROL) begin
        control_pending = 0;
      end
      if (address == ADDR_THRESHOLD) begin
        threshold_pending = 0;
      end
      if (is_counter(address)) begin
        model_error("abandoned counter clear is not modelled");
        return;
      end
      if (address == ADDR_STATUS && data[1]) begin
        model_error("abandoned STATUS clear is not modelled");
        return;
      end
      if (address == ADDR_CONTROL || address == ADDR_THRESHOLD || address == ADDR_EPOCH_SHIFT ||
          address == ADDR_FLUSH_TIME || address == ADDR_BATCH_BEATS) begin
        choice_open[address] = 1;
        choice_a[address] = register_now(address);
        choice_b[address] = register_now_of(address, data);
        if (address == ADDR_EPOCH_SHIFT) begin
          epoch_exact = 0;
        end
      end
    endfunction

    function logic [31:0] register_now_of(logic [7:0] address, logic [31:0] data);
      case (address)
        ADDR_CONTROL: return {30'd0, data[1:0]};
        ADDR_THRESHOLD: return {24'd0, data[7:0]};
        ADDR_EPOCH_SHIFT: return {27'd0, data[4:0]};
        ADDR_FLUSH_TIME: return {16'd0, data[15:0]};
        ADDR_BATCH_BEATS: return {24'd0, data[7:0]};
        default: return 32'd0;
      endcase
    endfunction

    function logic [31:0] snapshot_value(logic [7:0] address, snapshot_t entry);
      case (address)
        ADDR_CONTROL: return {30'd0, entry.control};
        ADDR_THRESHOLD: return {24'd0, entry.threshold};
        ADDR_EPOCH_SHIFT: return {27'd0, entry.epoch_shift};
        ADDR_FLUSH_TIME: return {16'd0, entry.flush_time};
        ADDR_BATCH_BEATS: return {24'd0, entry.batch_beats};
        default: return 32'd0;
      endcase
    endfunction

    // checks a read whose access fell between two clk edges; returns "" or the expectation
    function string read_check(logic [7:0] address, logic [31:0] value, longint from_edge,
                               longint to_edge);
      int counter;
      string expectation;
      counter = counter_slot(address);
      if (to_edge > edge_count) begin
        to_edge = edge_count;
      end
      if (from_edge < edge_count - HISTORY + 8) begin
        from_edge = edge_count - HISTORY + 8;
      end

      if (address == ADDR_ID) begin
        return value == BLOCK_ID ? "" : $sformatf("%h", BLOCK_ID);
      end

      if (choice_open[address]) begin
        choice_open[address] = 0;
        if (value == choice_a[address] || value == choice_b[address]) begin
          set_register(address, value);
          return "";
        end
        set_register(address, choice_b[address]);
        return $sformatf("%h or %h", choice_a[address], choice_b[address]);
      end

      if (address == ADDR_CONTROL || address == ADDR_THRESHOLD || address == ADDR_EPOCH_SHIFT ||
          address == ADDR_FLUSH_TIME || address == ADDR_BATCH_BEATS) begin
        expectation = "";
        for (longint at = from_edge; at <= to_edge; at++) begin
          logic [31:0] expected_value;
          expected_value = snapshot_value(address, snapshot[int'(at % HISTORY)]);
          if (value == expected_value) begin
            return "";
          end
          expectation = $sformatf("%h", expected_value);
        end
        return expectation;
      end

      if (address == ADDR_EPOCH) begin
        expectation = "";
        for (longint at = from_edge; at <= to_edge; at++) begin
          snapshot_t entry;
          entry = snapshot[int'(at % HISTORY)];
          if (!entry.epoch_exact && value[31:7] == 0) begin
            return "";
          end
          if (value == {25'd0, entry.epoch}) begin
            return "";
          end
          expectation = $sformatf("%h", entry.epoch);
        end
        return expectation;
      end

      if (address == ADDR_STATUS) begin
        longint held;
        held = longint'(value[24:16]);
        expectation = "";
        for (longint at = from_edge; at <= to_edge; at++) begin
          snapshot_t entry;
          longint upper;
          longint lower;
          int slot;
          slot = int'(at % HISTORY);
          entry = snapshot[slot];
          upper = held_hi[slot] > 256 ? 256 : held_hi[slot];
          lower = held_lo[slot] < 0 ? 0 : held_lo[slot];
          if (value[0] == entry.clearing && value[15:2] == 0 && value[31:25] == 0 &&
              (value[1] ? dropped_may(at) : !dropped_must(at)) && held >= lower && held <= upper) begin
            return "";
          end
          expectation = $sformatf("clearing %0d, dropped %s, %0d to %0d records", entry.clearing,
                                  dropped_text(at), lower, upper);
        end
        return expectation;
      end

      if (counter >= 0) begin
        expectation = "";
        for (longint at = from_edge; at <= to_edge; at++) begin
          longint lower;
          longint upper;
          int slot;
          slot = int'(at % HISTORY);
          if (at < base_edge[counter]) begin
            lower = cum_lo[counter][slot] - old_base_hi[counter];
            upper = cum_hi[counter][slot] - old_base_lo[counter];
          end else begin
            lower = cum_lo[counter][slot] - base_lo[counter];
            upper = cum_hi[counter][slot] - base_hi[counter];
          end
          if (lower < 0) begin
            lower = 0;
          end
          if (longint'(value) >= lower && longint'(value) <= upper) begin
            return "";
          end
          expectation = $sformatf("%0d to %0d", lower, upper);
        end
        return expectation;
      end

      return value == 0 ? "" : "0";
    endfunction

    // exact counter value when nothing is pending
    function longint counter_value(int counter);
      return total_lo[counter] - base_lo[counter];
    endfunction

    function bit counter_exact(int counter);
      return total_lo[counter] - base_lo[counter] == total_hi[counter] - base_hi[counter];
    endfunction

    function int valid_entries(int lane);
      int total;
      total = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (table_entry[lane][set][way].valid) begin
            total++;
          end
        end
      end
      return total;
    endfunction

  endclass

endpackage
