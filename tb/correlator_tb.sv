// Correlator testbench

`timescale 1ns / 1ps

module correlator_tb;

  import correlator_pkg::*;
  import correlator_model_pkg::*;

  typedef struct {
    logic [103:0] key;
    logic [15:0]  port;
    logic [7:0]   queue;
    int           bin;
  } flow_t;

  typedef struct {
    longint present_edge;
    longint accept_edge;
    int     records;
    bit     last;
    longint first_buffer;
    longint last_buffer;
  } beat_t;

  typedef struct {
    longint sample_edge;
    int     lane;
    bit     present;
  } outcome_t;

  // clocks, resets and pins
  real clk_period;
  real reg_period;
  real reg_start;
  real drive_delay;
  real reg_drive_delay;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic postcard0_valid;
  logic [223:0] postcard0_data;
  logic postcard1_valid;
  logic [223:0] postcard1_data;
  logic export_tready;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic export_tvalid;
  logic [511:0] export_tdata;
  logic [63:0] export_tkeep;
  logic export_tlast;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  correlator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .postcard0_valid (postcard0_valid),
    .postcard0_data  (postcard0_data),
    .postcard1_valid (postcard1_valid),
    .postcard1_data  (postcard1_data),
    .export_tvalid   (export_tvalid),
    .export_tready   (export_tready),
    .export_tdata    (export_tdata),
    .export_tkeep    (export_tkeep),
    .export_tlast    (export_tlast),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // bench state
  correlator_model model;
  string test_name;
  int seed;
  longint unsigned rng;
  int errors;
  int error_prints;
  longint clk_edges;
  longint reg_edges;
  longint clk_edges_at_reg_edge;
  real watchdog_ns;
  bit sampled_rst_n;
  bit sampled_valid[2];
  logic [223:0] sampled_data[2];
  bit sampled_tready;
  bit rst_n_on_edge;

  // reg_clk phase against clk
  realtime last_clk_rise;
  realtime last_reg_rise;
  longint last_reset_edge;
  longint last_reg_reset_edge;
  int transfers_timed;
  int transfers_untimed;
  bit request_seen;
  bit phase_sweep;
  int request_phases[10];

  // export monitor
  bit export_judged;
  bit rst_low;
  longint rst_low_since;
  longint rst_last_low;
  bit prev_valid;
  bit prev_ready;
  bit prev_handshake;
  logic [511:0] prev_data;
  logic [63:0] prev_keep;
  logic prev_last;
  longint present_edge;
  int ready_run;
  int ready_run_at_present;
  int beats_since_last;
  bit batch_changed;
  longint flush_change_edge;
  int flush_before;
  bit have_prev_beat;
  beat_t prev_beat;
  bit prev_beat_full;
  bit prev_beat_nth;

  // receiver that waits for export_tvalid (test=waiting)
  bit receiver_waits;
  bit receiver_next;
  int prev_beat_run;
  beat_t beats[$];
  longint records_exported;
  longint records_dropped[2];
  longint stale_exported;
  longint kind_exported[4];
  outcome_t outcomes[$];

  // register port monitor
  bit reg_judged;
  bit reg_ack_prev;
  bit reg_req_prev;
  longint reg_reset_fall;
  bit reg_in_reset;
  bit reg_ack_excused;
  bit reg_busy;

  // traffic bookkeeping
  longint postcards_sent;
  flow_t hot_flows[2][$];
  flow_t warm_flows[2][$];
  logic [15:0] round_signatures[2][$];

  // reporting
  function automatic void fail(string text);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR %0t edge %0d: %s", $realtime, clk_edges + 1, text);
    end
    error_prints++;
  endfunction

  function automatic void note(string text);
    $display("TEST %s %0t: %s", test_name, $realtime, text);
    $fflush();
  endfunction

  // pseudo-random numbers, independent of the simulator's own seed
  function automatic longint unsigned random64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int random_below(int limit);
    longint unsigned value;
    value = random64();
    return int'(value % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [103:0] random_key();
    return {random64(), random64()};
  endfunction

  function automatic logic [103:0] key_in_set(int set);
    logic [103:0] key;
    key = random_key();
    if (set < 0) begin
      return key;
    end
    for (int attempt = 0; attempt < 100000 && flow_set(key) != set; attempt++) begin
      key = random_key();
    end
    return key;
  endfunction

  // a latency whose bin is the one asked for (bins 2, 3, 4, 6 and 8 do not exist)
  function automatic logic [47:0] latency_for_bin(int bin);
    int lead;
    int below;
    logic [47:0] latency;
    if (bin <= 0) begin
      return 48'd0;
    end
    if (bin < 9) begin
      return bin == 1 ? 48'd1 : (bin == 5 ? 48'd2 : 48'd3);
    end
    lead = (bin - 1) / 4;
    below = (bin - 1) % 4;
    latency = (48'd1 << lead) | (48'(below) << (lead - 2));
    if (lead > 2) begin
      latency = latency | (48'(random64()) & ((48'd1 << (lead - 2)) - 1));
    end
    return latency;
  endfunction

  function automatic logic [223:0] postcard_with_latency(logic [103:0] key, logic [47:0] latency,
                                                         logic [15:0] port, logic [7:0] queue);
    logic [47:0] ingress;
    ingress = 48'(random64());
    return make_postcard(key, ingress, ingress + latency, port, queue);
  endfunction

  function automatic logic [223:0] postcard(flow_t flow);
    return postcard_with_latency(flow.key, latency_for_bin(flow.bin), flow.port, flow.queue);
  endfunction

  function automatic flow_t new_flow(int set);
    flow_t flow;
    flow.key = key_in_set(set);
    flow.port = 16'(random64());
    flow.queue = 8'(random64());
    flow.bin = 40 + random_below(80);
    return flow;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    clk_period = 1.0;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // reg_clk starts on its own phase, which a period other than 10 ns moves from edge to edge
  initial begin
    reg_clk = 1'b0;
    reg_period = 10.0;
    reg_start = 3.37;
    if ($value$plusargs("reg_period_ns=%f", reg_period)) begin
    end
    if ($value$plusargs("reg_start_ns=%f", reg_start)) begin
    end
    #(reg_start);
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  always @(posedge clk) begin
    check_input_timing();
    clk_edges = clk_edges + 1;
    last_clk_rise = $realtime;
    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1) begin
      last_reset_edge = clk_edges;
    end
  end

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
    clk_edges_at_reg_edge = clk_edges;
    last_reg_rise = $realtime;
    if (reg_rst_n !== 1'b1) begin
      last_reg_reset_edge = reg_edges;
    end
    note_request_phase();
  end

  // count the clk phases at which u_request_sync sees the request rise
  function automatic void note_request_phase();
    int bin;
    if (reg_req !== 1'b1 || reg_rst_n !== 1'b1) begin
      request_seen = 0;
      return;
    end
    if (request_seen) begin
      return;
    end
    request_seen = 1;
    bin = int'($floor(10.0 * ($realtime - last_clk_rise) / clk_period));
    if (bin >= 0 && bin < 10) begin
      request_phases[bin]++;
    end
  endfunction

  // report the phases, and fail a swept run that left a tenth of the clk period out
  function automatic void report_request_phases();
    int reached;
    string counts;
    reached = 0;
    counts = "";
    for (int bin = 0; bin < 10; bin++) begin
      if (request_phases[bin] > 0) begin
        reached++;
      end
      counts = {counts, $sformatf(" %0d", request_phases[bin])};
    end
    note($sformatf("reg_clk %0.3f ns from %0.3f ns, requests by tenth of the clk period:%s",
                   reg_period, reg_start, counts));
    if (phase_sweep && reached < 10) begin
      fail($sformatf("requests reached %0d of 10 clk phases in a swept run", reached));
    end
  endfunction

  // clk monitor, a quarter period before each rising edge
  initial begin
    #(0.01);
    wait (model != null);
    #(clk_period / 4.0 - 0.01);
    forever begin
      monitor_edge();
      #(clk_period);
    end
  end

  // reg_clk monitor, shortly after each rising edge and before the bench drives
  initial begin
    #(0.01);
    wait (model != null);
    forever begin
      @(posedge reg_clk);
      #(reg_drive_delay / 2.0);
      monitor_reg_edge();
    end
  end

  initial begin
    #(0.01);
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
    end
    #(watchdog_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // The model samples the clk-side inputs a quarter period before each edge, so an input
  // that changes between that sample and the edge reaches the block but not the model. A
  // rise of rst_n on the edge itself is allowed where the test says so, because the model
  // then treats the first accept as uncertain.
  function automatic void check_input_timing();
    if (model == null) begin
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      bit valid;
      logic [223:0] data;
      valid = lane == 0 ? postcard0_valid : postcard1_valid;
      data = lane == 0 ? postcard0_data : postcard1_data;
      if (valid !== sampled_valid[lane] || (valid && data !== sampled_data[lane])) begin
        fail($sformatf("postcard%0d input changed between the model's sample and the clk edge", lane));
      end
    end
    if (export_tready !== sampled_tready) begin
      fail("export_tready changed between the model's sample and the clk edge");
    end
    if (rst_n !== sampled_rst_n && !rst_n_on_edge) begin
      fail("rst_n changed between the model's sample and the clk edge");
    end
  endfunction

  // export checks and model step for the edge that comes next
  function automatic void monitor_edge();
    longint now;
    bit handshake;
    now = clk_edges + 1;
    sampled_rst_n = rst_n;
    sampled_valid[0] = postcard0_valid;
    sampled_valid[1] = postcard1_valid;
    sampled_data[0] = postcard0_data;
    sampled_data[1] = postcard1_data;
    sampled_tready = export_tready;
    model.tick(rst_n, postcard0_valid, postcard0_data, postcard1_valid, postcard1_data, export_tready,
               export_tvalid === 1'b1);
    if (model.edge_count != now) begin
      fail($sformatf("model edge %0d out of step", model.edge_count));
    end

    // core reset as seen at the pins
    if (!rst_n) begin
      if (!rst_low) begin
        rst_low = 1;
        rst_low_since = now;
        beats_since_last = 0;
        have_prev_beat = 0;
        batch_changed = 0;
        flush_change_edge = -1;
      end
      rst_last_low = now;
      if (now >= rst_low_since + 3) begin
        export_judged = 1;
      end
    end else begin
      rst_low = 0;
    end

    if (export_judged) begin
      if (rst_low && now >= rst_low_since + 3 && export_tvalid !== 1'b0) begin
        fail("export_tvalid high three cycles into rst_n");
      end
      if (prev_valid && !prev_ready && now > rst_last_low + 1 && !rst_low) begin
        if (export_tvalid !== 1'b1) begin
          fail("export_tvalid fell before export_tready");
        end else if (export_tdata !== prev_data || export_tkeep !== prev_keep ||
                     export_tlast !== prev_last) begin
          fail("export beat changed while export_tready was low");
        end
      end
      if (export_tvalid === 1'b1 && (!prev_valid || prev_handshake)) begin
        present_edge = now;
        ready_run_at_present = ready_run;
      end
      handshake = export_tvalid === 1'b1 && export_tready === 1'b1;
      if (handshake) begin
        accept_beat(now);
      end
      prev_valid = export_tvalid === 1'b1;
      prev_ready = export_tready === 1'b1;
      prev_handshake = handshake;
      prev_data = export_tdata;
      prev_keep = export_tkeep;
      prev_last = export_tlast;
    end
    ready_run = export_tready ? ready_run + 1 : 0;

    // the waiting receiver raises export_tready after an edge at which it saw export_tvalid high
    // and took no beat, and lowers it after the edge that takes the beat
    receiver_next = export_tvalid === 1'b1 && export_tready !== 1'b1;

    // records of the old traffic may leave only in the first cycles of rst_n
    while (model.expected.size() > 0 && model.expected[0].stale &&
           (rst_low ? now > rst_low_since + 3 : 1)) begin
      void'(model.expected.pop_front());
    end

    if (model.model_errors > 0) begin
      fail($sformatf("model: %s", model.last_model_error));
      model.model_errors = 0;
    end
  endfunction

  // one record of an accepted beat against the model's stream
  function automatic bit match_record(logic [127:0] got, longint now, output longint buffer_edge);
    expected_t head;
    string problem;
    buffer_edge = 0;
    forever begin
      if (model.expected.size() == 0) begin
        fail($sformatf("record the model does not expect: %s", record_text(got)));
        return 0;
      end
      head = model.expected[0];
      if (head.stale) begin
        void'(model.expected.pop_front());
        if (head.record == got) begin
          stale_exported++;
          return 0;
        end
        continue;
      end
      if (head.record == got && head.entered) begin
        void'(model.expected.pop_front());
        if (head.optional) begin
          outcomes.push_back('{head.sample_edge, head.lane, 1'b1});
          model.resolve(head.token, 1);
        end
        if (model.lane1_kept_over_lane0(head)) begin
          fail("lane 1 record kept while lane 0 record of the same cycle was dropped");
        end
        model.record_kept(head);
        kind_exported[got[7:6]]++;
        if (now <= head.buffer_edge) begin
          fail($sformatf("record exported at edge %0d, before its buffer edge %0d", now,
                         head.buffer_edge));
        end
        buffer_edge = head.buffer_edge;
        return 1;
      end
      if (head.optional) begin
        void'(model.expected.pop_front());
        outcomes.push_back('{head.sample_edge, head.lane, 1'b0});
        model.resolve(head.token, 0);
        continue;
      end
      if (head.entered && !head.ready) begin
        void'(model.expected.pop_front());
        problem = model.record_dropped(head);
        records_dropped[head.lane]++;
        if (problem != "") begin
          fail(problem);
        end
        continue;
      end
      void'(model.expected.pop_front());
      fail($sformatf("record mismatch\n    got      %s\n    expected %s (postcard at edge %0d, buffer edge %0d, ready %0d)",
                     record_text(got), record_text(head.record), head.sample_edge,
                     head.buffer_edge, head.ready));
      return 0;
    end
  endfunction

  function automatic int flush_effective();
    int value;
    value = model.flush_time == 0 ? 1 : int'(model.flush_time);
    return value;
  endfunction

  function automatic int batch_effective();
    return model.batch_beats == 0 ? 256 : int'(model.batch_beats);
  endfunction

  function automatic void accept_beat(longint now);
    int records;
    bit gap;
    bit bad;
    bit all_found;
    longint buffer_edge;
    beat_t beat;
    bit nth;
    int flush;
    records = 0;
    gap = 0;
    bad = 0;
    for (int index = 0; index < 4; index++) begin
      logic [15:0] group;
      group = export_tkeep[16 * index +: 16];
      if (group == 16'hFFFF) begin
        if (gap) begin
          bad = 1;
        end
        records++;
      end else if (group == 16'h0000) begin
        gap = 1;
      end else begin
        bad = 1;
      end
    end
    if (bad || records == 0) begin
      fail($sformatf("export_tkeep %h is not a run of whole records from record 0", export_tkeep));
    end

    beat.present_edge = present_edge;
    beat.accept_edge = now;
    beat.records = records;
    beat.last = export_tlast;
    all_found = 1;
    for (int index = 0; index < records; index++) begin
      if (match_record(export_tdata[128 * index +: 128], now, buffer_edge)) begin
        if (index == 0) begin
          beat.first_buffer = buffer_edge;
        end
        beat.last_buffer = buffer_edge;
      end else begin
        all_found = 0;
      end
    end
    // beats taken while rst_n is low count for nothing: the counters are about to clear
    if (!rst_low) begin
      model.export_beat(records);
    end
    records_exported += records;
    if (!all_found) begin
      return;
    end
    beats.push_back(beat);

    // the previous beat's tlast against the time the next record arrived
    if (have_prev_beat) begin
      check_previous_last(beat.first_buffer);
    end

    beats_since_last++;
    nth = beats_since_last == batch_effective();
    if (nth && !beat.last && !batch_changed) begin
      fail($sformatf("no tlast on beat %0d of a batch of BATCH_BEATS %0d", beats_since_last,
                     batch_effective()));
    end
    if (records < 4) begin
      if (!beat.last) begin
        fail("partial beat without tlast");
      end
      flush = flush_effective();
      if (beat.first_buffer <= flush_change_edge + 2 && flush_before < flush) begin
        flush = flush_before;
      end
      if (beat.present_edge < beat.first_buffer + flush - 1) begin
        fail($sformatf("partial beat at edge %0d, its first record entered at edge %0d, FLUSH_TIME %0d",
                       beat.present_edge, beat.first_buffer, flush));
      end
    end
    if (beat.last) begin
      beats_since_last = 0;
      batch_changed = 0;
    end
    have_prev_beat = 1;
    prev_beat = beat;
    prev_beat_full = records == 4;
    prev_beat_nth = nth;
    prev_beat_run = ready_run_at_present;
  endfunction

  // next_entry: buffer edge of the next record kept, or -1 when the stream is quiet
  function automatic void check_previous_last(longint next_entry);
    if (!have_prev_beat || !prev_beat_full || prev_beat_nth) begin
      have_prev_beat = 0;
      return;
    end
    if (!prev_beat.last && (next_entry < 0 || next_entry >= prev_beat.present_edge)) begin
      fail($sformatf("no tlast on the beat at edge %0d, after which the buffer was empty",
                     prev_beat.present_edge));
    end
    if (prev_beat.last && next_entry >= 0 && next_entry <= prev_beat.present_edge - 16 &&
        prev_beat_run >= 16) begin
      fail($sformatf("tlast on the full beat at edge %0d while the record of edge %0d waited",
                     prev_beat.present_edge, next_entry));
    end
    have_prev_beat = 0;
  endfunction

  // four-phase handshake checks on reg_clk
  function automatic void monitor_reg_edge();
    bit ack;
    bit request;
    if (!reg_rst_n) begin
      if (!reg_in_reset) begin
        reg_in_reset = 1;
        reg_reset_fall = reg_edges;
      end
      if (reg_edges >= reg_reset_fall + 3) begin
        reg_judged = 1;
      end
    end else begin
      reg_in_reset = 0;
    end
    ack = reg_ack === 1'b1;
    request = reg_req === 1'b1;
    if (reg_judged) begin
      if (reg_in_reset && reg_edges >= reg_reset_fall + 3 && ack) begin
        fail("reg_ack high three reg_clk edges into reg_rst_n");
      end
      if (reg_edges > reg_reset_fall + 2 && !reg_in_reset) begin
        if (reg_ack === 1'bx) begin
          fail("reg_ack unknown");
        end
        if (ack && !reg_ack_prev && !request && !reg_ack_excused) begin
          fail("reg_ack rose without reg_req");
        end
        if (!ack && reg_ack_prev && request && !reg_ack_excused) begin
          fail("reg_ack fell while reg_req was high");
        end
      end
    end
    reg_ack_prev = ack;
    reg_req_prev = request;
  endfunction

  // waits
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(drive_delay);
    end
  endtask

  // the waiting receiver drives export_tready at the bench's drive time
  always @(posedge clk) begin
    if (receiver_waits) begin
      #(drive_delay);
      export_tready = receiver_next;
    end
  end

  task automatic reg_step(int cycles = 1);
    repeat (cycles) begin
      @(posedge reg_clk);
      #(reg_drive_delay);
    end
  endtask

  // Return to the clk drive time after work on reg_clk. Callers go on to drive clk-side
  // inputs, and reg_clk's phase against clk differs from one edge to the next.
  task automatic clk_align();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic lanes(bit valid0, logic [223:0] data0, bit valid1, logic [223:0] data1);
    postcard0_valid = valid0;
    postcard0_data = data0;
    postcard1_valid = valid1;
    postcard1_data = data1;
    if (valid0) begin
      postcards_sent++;
    end
    if (valid1) begin
      postcards_sent++;
    end
    step();
    postcard0_valid = 0;
    postcard1_valid = 0;
  endtask

  task automatic idle(int cycles);
    postcard0_valid = 0;
    postcard1_valid = 0;
    postcard0_data = '0;
    postcard1_data = '0;
    step(cycles);
  endtask

  task automatic wait_clear();
    step();
    while (model.in_reset || clk_edges + 1 < model.first_accept) begin
      step();
    end
  endtask

  // register transfers
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] read_data);
    longint request_edge;
    longint ack_edge;
    longint request_reg_edge;
    longint access_first;
    longint access_last;
    longint ack_first;
    longint ack_last;
    longint ack_reg_edge;
    longint release_first;
    longint release_last;
    longint drop_first;
    longint drop_last;
    bit timed;
    int lead;
    int waited;
    string expectation;
    wait (!reg_busy);
    reg_busy = 1;
    reg_step();
    waited = 0;
    while (reg_ack === 1'b1 && waited < 20) begin
      reg_step();
      waited++;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    request_edge = clk_edges;
    request_reg_edge = reg_edges;
    predict_access(access_first, access_last);
    predict_ack(access_first, access_last, ack_first, ack_last);
    if (write) begin
      model.write_begin(address, data);
      if (address == ADDR_BATCH_BEATS) begin
        batch_changed = 1;
      end
      if (address == ADDR_FLUSH_TIME) begin
        flush_before = flush_effective();
      end
    end
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    ack_edge = clk_edges_at_reg_edge;
    ack_reg_edge = reg_edges;
    read_data = reg_rdata;

    // Judge the access at the edges that the synchronizers give it, unless a reset came near.
    // A read returns the block's state after the edge before the access edge, and a clear acts
    // on the access edge; the model's edges for both lead by its count lead.
    timed = last_reset_edge + 4 < request_edge && last_reg_reset_edge + 3 < request_reg_edge;
    lead = model.count_lead(address);
    reg_req = 0;
    predict_release(release_first, release_last);
    predict_ack(release_first, release_last, drop_first, drop_last);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
    end else if (write) begin
      if (timed) begin
        model.write_end(address, data, request_edge, access_first - lead, access_last - lead);
      end else begin
        model.write_end(address, data, request_edge);
      end
      if (address == ADDR_FLUSH_TIME) begin
        flush_change_edge = clk_edges;
        if (flush_effective() < flush_before) begin
          flush_before = flush_effective();
        end
      end
    end else begin
      if (!timed) begin
        expectation = model.read_check(address, read_data, request_edge - 1, ack_edge + 1);
      end else begin
        expectation = model.read_check(address, read_data, access_first - 1 - lead,
                                       access_last - 1 - lead);
      end
      if (expectation != "") begin
        fail($sformatf("read of address %h returned %h, expected %s", address, read_data, expectation));
      end
    end
    waited = 0;
    while (reg_ack === 1'b1 && waited < 40) begin
      reg_step();
      if (!write && reg_ack === 1'b1 && reg_rdata !== read_data) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      waited++;
    end
    if (reg_ack === 1'b1) begin
      fail("reg_ack stuck high");
    end

    // judge the handshake's timing unless a reset was near it
    if (!timed || last_reset_edge + 4 >= request_edge || last_reg_reset_edge + 3 >= request_reg_edge) begin
      transfers_untimed++;
    end else begin
      transfers_timed++;
      if (ack_reg_edge < ack_first || ack_reg_edge > ack_last) begin
        fail($sformatf("reg_ack rose on reg_clk edge %0d, predicted %0d to %0d", ack_reg_edge,
                       ack_first, ack_last));
      end
      if (reg_edges < drop_first || reg_edges > drop_last) begin
        fail($sformatf("reg_ack fell on reg_clk edge %0d, predicted %0d to %0d", reg_edges,
                       drop_first, drop_last));
      end
    end
    reg_busy = 0;
    clk_align();
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(0, address, 32'd0, data);
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_check(logic [7:0] address);
    logic [31:0] unused;
    reg_access(0, address, 32'd0, unused);
  endtask

  task automatic check_all_registers();
    logic [7:0] addresses[$];
    addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_THRESHOLD, ADDR_EPOCH_SHIFT, ADDR_FLUSH_TIME,
                  ADDR_BATCH_BEATS, ADDR_STATUS, ADDR_EPOCH, ADDR_LANE0_POSTCARDS,
                  ADDR_LANE0_RECORDS, ADDR_LANE0_DROPS, ADDR_LANE0_EVICTIONS,
                  ADDR_LANE1_POSTCARDS, ADDR_LANE1_RECORDS, ADDR_LANE1_DROPS,
                  ADDR_LANE1_EVICTIONS, ADDR_EXPORT_BEATS, ADDR_EXPORT_RECORDS};
    foreach (addresses[index]) begin
      reg_check(addresses[index]);
    end
  endtask

  // resets
  task automatic core_reset(int cycles);
    rst_n = 0;
    step(cycles);
    rst_n = 1;
  endtask

  task automatic power_on(int core_cycles, int reg_cycles);
    // both resets are low from time 0
    fork
      begin
        step(core_cycles);
        rst_n = 1;
      end
      begin
        reg_step(reg_cycles);
        reg_rst_n = 1;
      end
    join
    clk_align();
  endtask

  // stream bookkeeping once the export has gone quiet
  task automatic drain(int extra = 0);
    int limit;
    int waited;
    idle(1);
    export_tready = 1;
    // a full buffer needs 128 cycles to drain, and a partial beat FLUSH_TIME more
    limit = flush_effective() + 300 + extra;
    waited = 0;
    while (waited < limit && (model.expected.size() > 0 || export_tvalid === 1'b1)) begin
      step();
      waited++;
    end
    step(8);
    settle_stream();
  endtask

  function automatic void settle_stream();
    expected_t head;
    string problem;
    while (model.expected.size() > 0) begin
      head = model.expected.pop_front();
      if (head.stale) begin
        continue;
      end
      if (head.optional) begin
        outcomes.push_back('{head.sample_edge, head.lane, 1'b0});
        model.resolve(head.token, 0);
        continue;
      end
      if (head.entered && !head.ready) begin
        problem = model.record_dropped(head);
        records_dropped[head.lane]++;
        if (problem != "") begin
          fail(problem);
        end
        continue;
      end
      fail($sformatf("record never exported: %s (postcard at edge %0d)", record_text(head.record),
                     head.sample_edge));
    end
    check_previous_last(-1);
  endfunction

  function automatic bit drops_open();
    foreach (model.expected[index]) begin
      if (model.expected[index].entered && !model.expected[index].ready) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // uncertain outcomes of one register write must change over once, in sample order
  function automatic void check_outcomes(int lane, bit first_present, string what);
    bit seen_second;
    int present;
    int absent;
    seen_second = 0;
    present = 0;
    absent = 0;
    foreach (outcomes[index]) begin
      if (outcomes[index].lane != lane) begin
        continue;
      end
      if (outcomes[index].present) begin
        present++;
      end else begin
        absent++;
      end
      if (outcomes[index].present != first_present) begin
        seen_second = 1;
      end else if (seen_second) begin
        fail($sformatf("%s: lane %0d postcard at edge %0d went back to the old value", what, lane,
                       outcomes[index].sample_edge));
      end
    end
    note($sformatf("%s, lane %0d: %0d uncertain postcards took the old value, %0d the new", what,
                   lane, first_present ? present : absent, first_present ? absent : present));
  endfunction

  // probes: a changed port on every entry gives a PATH record with its reported bin
  task automatic probe_tables(int set_step);
    flow_t probes[2][$];
    int count;
    for (int lane = 0; lane < 2; lane++) begin
      for (int set = 0; set < SETS; set += set_step) begin
        for (int way = 0; way < WAYS; way++) begin
          if (model.table_entry[lane][set][way].valid) begin
            flow_t flow;
            flow.key = model.table_key[lane][set][way];
            flow.port = model.table_entry[lane][set][way].port ^ 16'h8001;
            flow.queue = model.table_entry[lane][set][way].queue;
            flow.bin = 9 + random_below(180);
            probes[lane].push_back(flow);
          end
        end
      end
    end
    count = probes[0].size() > probes[1].size() ? probes[0].size() : probes[1].size();
    note($sformatf("probing %0d and %0d entries", probes[0].size(), probes[1].size()));
    for (int index = 0; index < count; index++) begin
      lanes(index < probes[0].size(), index < probes[0].size() ? postcard(probes[0][index]) : '0,
            index < probes[1].size(), index < probes[1].size() ? postcard(probes[1][index]) : '0);
    end
    idle(1);

    // evict a few sets to show their counts
    for (int set = 3; set < SETS; set += 29) begin
      for (int way = 0; way < WAYS; way++) begin
        lanes(1, postcard(new_flow(set)), 1, postcard(new_flow(set)));
      end
    end
    idle(1);
  endtask

  task automatic finish_checks();
    drain();
    check_all_registers();
  endtask

  // sustained workload
  task automatic make_pools(int hot, int warm);
    for (int lane = 0; lane < 2; lane++) begin
      hot_flows[lane].delete();
      warm_flows[lane].delete();
      for (int index = 0; index < hot; index++) begin
        hot_flows[lane].push_back(new_flow(-1));
      end
      for (int index = 0; index < warm; index++) begin
        warm_flows[lane].push_back(new_flow(-1));
      end
    end
  endtask

  function automatic flow_t pick_flow_fast(int lane, ref int hot_index, ref int warm_index);
    int roll;
    flow_t flow;
    roll = random_below(1000);
    hot_index = -1;
    warm_index = -1;
    if (roll < 30) begin
      flow = new_flow(-1);
      warm_index = random_below(warm_flows[lane].size());
      return flow;
    end
    if (roll < 620) begin
      hot_index = random_below(hot_flows[lane].size());
      flow = hot_flows[lane][hot_index];
    end else begin
      warm_index = random_below(warm_flows[lane].size());
      flow = warm_flows[lane][warm_index];
    end
    roll = random_below(1000);
    if (roll < 12) begin
      flow.port = 16'(random64());
    end else if (roll < 18) begin
      flow.queue = 8'(random64());
    end else if (roll < 50) begin
      flow.bin = 30 + random_below(120);
    end else if (roll < 400) begin
      flow.bin = flow.bin + random_below(3) - 1;
      if (flow.bin < 20) begin
        flow.bin = 20;
      end
      if (flow.bin > 180) begin
        flow.bin = 180;
      end
    end
    return flow;
  endfunction

  task automatic traffic_cycle(int percent0, int percent1);
    flow_t flow[2];
    bit valid[2];
    int hot_index;
    int warm_index;
    int percent[2];
    percent[0] = percent0;
    percent[1] = percent1;
    for (int lane = 0; lane < 2; lane++) begin
      valid[lane] = chance(percent[lane]);
      if (valid[lane]) begin
        flow[lane] = pick_flow_fast(lane, hot_index, warm_index);
        if (hot_index >= 0) begin
          hot_flows[lane][hot_index] = flow[lane];
        end
        if (warm_index >= 0) begin
          warm_flows[lane][warm_index] = flow[lane];
        end
      end
    end
    lanes(valid[0], valid[0] ? postcard(flow[0]) : '0, valid[1], valid[1] ? postcard(flow[1]) : '0);
  endtask

  task automatic test_workload();
    int cycles;
    longint sent_before;
    logic [31:0] accepted0;
    logic [31:0] accepted1;
    logic [31:0] drops0;
    logic [31:0] drops1;
    real per_cycle;
    longint lost;
    longint dropped;
    cycles = 14000;
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    power_on(40, 5);
    note("EPOCH_SHIFT 8 during the table clear");
    reg_write_word(ADDR_EPOCH_SHIFT, 32'd8);
    make_pools(300, 1500);
    wait_clear();
    export_tready = 1;
    sent_before = postcards_sent;
    note($sformatf("both lanes valid for %0d cycles, export_tready high", cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      traffic_cycle(100, 100);
      if (cycle % 2000 == 1999) begin
        note($sformatf("%0d cycles, %0d records exported", cycle + 1, records_exported));
      end
    end
    drain();
    reg_read(ADDR_LANE0_POSTCARDS, accepted0);
    reg_read(ADDR_LANE1_POSTCARDS, accepted1);
    reg_read(ADDR_LANE0_DROPS, drops0);
    reg_read(ADDR_LANE1_DROPS, drops1);
    check_all_registers();
    per_cycle = real'(longint'(accepted0) + longint'(accepted1)) / real'(cycles);
    lost = (postcards_sent - sent_before) - (longint'(accepted0) + longint'(accepted1));
    dropped = longint'(drops0) + longint'(drops1);
    if (records_dropped[0] + records_dropped[1] > dropped) begin
      dropped = records_dropped[0] + records_dropped[1];
    end
    $display("FIGURE postcards_per_cycle %0.4f", per_cycle);
    $display("FIGURE postcards_lost %0d", lost);
    $display("FIGURE records_dropped %0d", dropped);
    $display("FIGURE cycles %0d", cycles);
    if (lost != 0 || dropped != 0) begin
      fail("workload lost postcards or dropped records");
    end
    probe_tables(1);
    finish_checks();
  endtask

  // export stalls and drops
  task automatic flood(int cycles, int percent0 = 100, int percent1 = 100);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bit valid0;
      bit valid1;
      valid0 = chance(percent0);
      valid1 = chance(percent1);
      lanes(valid0, valid0 ? postcard(new_flow(-1)) : '0, valid1, valid1 ? postcard(new_flow(-1)) : '0);
    end
  endtask

  task automatic test_stalls();
    logic [31:0] status;
    longint sent_earlier;
    power_on(40, 5);
    wait_clear();
    export_tready = 1;
    note("flood with export_tready high");
    flood(200);
    drain();
    if (records_dropped[0] + records_dropped[1] != 0) begin
      fail("records dropped with export_tready high");
    end

    for (int round = 0; round < 3; round++) begin
      note($sformatf("stall %0d: flood with export_tready low", round));
      export_tready = 0;
      if (round == 1) begin
        lanes(1, postcard(new_flow(-1)), 0, '0);
      end
      if (round == 2) begin
        lanes(0, '0, 1, postcard(new_flow(-1)));
      end
      flood(200);
      fork
        flood(200);
        begin
          reg_read(ADDR_STATUS, status);
          if (status[24:16] < 254 || status[24:16] > 256) begin
            fail($sformatf("STATUS shows %0d records in a buffer that should be full", status[24:16]));
          end
          reg_check(ADDR_LANE0_DROPS);
        end
      join
      note("export_tready rises while the flood goes on");
      export_tready = 1;
      flood(300);
      if (round == 0) begin
        note("export_tready random while the flood goes on");
        for (int cycle = 0; cycle < 1500; cycle++) begin
          bit valid0;
          bit valid1;
          if (cycle % 100 < 50) begin
            export_tready = chance(50);
          end else begin
            export_tready = (cycle / 10) % 3 != 0;
          end
          valid0 = chance(90);
          valid1 = chance(90);
          lanes(valid0, valid0 ? postcard(new_flow(-1)) : '0, valid1, valid1 ? postcard(new_flow(-1)) : '0);
        end
      end
      drain();
      note($sformatf("dropped so far: lane 0 %0d, lane 1 %0d", records_dropped[0], records_dropped[1]));
      check_all_registers();
    end

    note("one lane floods alone during a stall");
    export_tready = 0;
    flood(300, 100, 0);
    export_tready = 1;
    flood(100, 0, 100);
    export_tready = 0;
    flood(300, 0, 100);
    export_tready = 1;
    drain();

    note("stall with a held beat, then idle and drain");
    export_tready = 0;
    flood(20);
    idle(300);
    export_tready = 1;
    drain();
    if (records_dropped[0] == 0 || records_dropped[1] == 0) begin
      fail("the stalls never filled the buffer on both lanes");
    end
    check_all_registers();
    note("clear the drop counters");
    reg_write_word(ADDR_LANE0_DROPS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_LANE1_DROPS, 32'd0);
    check_all_registers();
    probe_tables(3);
    finish_checks();
  endtask

  // resets
  task automatic check_first_accept(bit late, string what);
    flow_t flow;
    longint capture;
    // spec edge 1 is the capture edge, or one earlier for a rise inside the setup window
    idle(1);
    while (model.in_reset) begin
      idle(1);
    end
    capture = model.capture_edge;
    while (clk_edges + 1 < capture + 127) begin
      idle(1);
    end
    note($sformatf("%s: postcards at edges 128 to 134 after the rise of rst_n", what));
    for (int spec_edge = 128; spec_edge <= 134; spec_edge++) begin
      longint edge_index;
      edge_index = late ? capture + spec_edge - 2 : capture + spec_edge - 1;
      while (clk_edges + 1 < edge_index) begin
        idle(1);
      end
      lanes(1, postcard(new_flow(spec_edge % SETS)), 1, postcard(new_flow((spec_edge + 20) % SETS)));
      if (spec_edge == 130 && model.first_accept <= edge_index) begin
        fail("model accepts at edge 130");
      end
    end
    idle(1);
  endtask

  task automatic reset_during_read(int offset_ns, int kind);
    logic [31:0] data;
    fork
      begin
        case (kind)
          0: reg_check(ADDR_ID);
          1: reg_check(ADDR_THRESHOLD);
          2: reg_write_word(ADDR_THRESHOLD, 32'h33);
          default: reg_write_word(ADDR_FLUSH_TIME, 32'h1234);
        endcase
      end
      begin
        wait (reg_req === 1'b1);
        #(offset_ns);
        @(posedge clk);
        #(drive_delay);
        core_reset(4 + offset_ns % 3);
      end
    join
    wait_clear();
    if (kind == 2) begin
      reg_check(ADDR_THRESHOLD);
    end
    if (kind == 3) begin
      reg_check(ADDR_FLUSH_TIME);
    end
  endtask

  task automatic reg_reset_during(int offset_cycles, int kind, bit keep_request);
    logic [31:0] first_data;
    bit acked;
    int waited;
    string expectation;
    longint request_edge;
    logic [7:0] address;
    logic [31:0] data;
    address = kind == 0 ? ADDR_ID : ADDR_THRESHOLD;
    data = 32'h5A + offset_cycles;
    wait (!reg_busy);
    reg_busy = 1;
    reg_step();
    reg_write = kind == 2;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    request_edge = clk_edges;
    if (kind == 2) begin
      model.write_begin(address, data);
    end
    acked = 0;
    repeat (offset_cycles) begin
      reg_step();
      if (reg_ack === 1'b1 && !acked) begin
        acked = 1;
        first_data = reg_rdata;
        reg_req = 0;
        if (kind == 2) begin
          model.write_end(address, data, request_edge);
        end else begin
          expectation = model.read_check(address, first_data, request_edge - 1, clk_edges_at_reg_edge + 1);
          if (expectation != "") begin
            fail($sformatf("read of %h returned %h, expected %s", address, first_data, expectation));
          end
        end
      end
    end

    // reg_rst_n falls, and the requester is reset with it unless it keeps reg_req
    reg_ack_excused = 1;
    reg_rst_n = 0;
    if (!keep_request || acked) begin
      reg_req = 0;
    end
    for (int cycle = 1; cycle <= 3; cycle++) begin
      reg_step();
      if (reg_ack === 1'b1 && cycle < 3 && kind != 2 && !acked) begin
        expectation = model.read_check(address, reg_rdata, request_edge - 1, clk_edges_at_reg_edge + 1);
        if (expectation != "") begin
          fail($sformatf("late reg_ack after reg_rst_n with data %h, expected %s", reg_rdata, expectation));
        end
      end
    end
    reg_rst_n = 1;
    reg_ack_excused = 0;
    if (kind == 2 && !acked) begin
      model.write_abandoned(address, data);
    end

    // a request held through the reset is served once it ends
    if (keep_request && !acked) begin
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 16) begin
        reg_step();
        waited++;
      end
      if (reg_ack !== 1'b1) begin
        fail("request held through reg_rst_n was not served");
      end else if (kind != 2) begin
        expectation = model.read_check(address, reg_rdata, request_edge - 1, clk_edges_at_reg_edge + 1);
        if (expectation != "") begin
          fail($sformatf("read after reg_rst_n returned %h, expected %s", reg_rdata, expectation));
        end
      end
      reg_req = 0;
      waited = 0;
      while (reg_ack === 1'b1 && waited < 16) begin
        reg_step();
        waited++;
      end
    end
    reg_busy = 0;
    reg_ack_excused = 0;
    reg_check(address);
  endtask

  // a request raised while reg_rst_n is low is served once the reset ends
  task automatic held_request_through_reset(logic [7:0] address, bit raise_first);
    int waited;
    longint request_edge;
    string expectation;
    wait (!reg_busy);
    reg_busy = 1;
    reg_step();
    reg_ack_excused = 1;
    if (raise_first) begin
      reg_addr = address;
      reg_write = 0;
      reg_req = 1;
      request_edge = clk_edges;
      reg_step();
      reg_rst_n = 0;
    end else begin
      reg_rst_n = 0;
      reg_step();
      reg_addr = address;
      reg_write = 0;
      reg_req = 1;
      request_edge = clk_edges;
    end
    reg_step(3);
    reg_rst_n = 1;
    reg_ack_excused = 0;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 16) begin
      reg_step();
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("request to %h held through reg_rst_n was not served", address));
    end else begin
      expectation = model.read_check(address, reg_rdata, request_edge - 1, clk_edges_at_reg_edge + 1);
      if (expectation != "") begin
        fail($sformatf("read of %h after reg_rst_n returned %h, expected %s", address, reg_rdata,
                       expectation));
      end
      note($sformatf("request held through reg_rst_n served %0d reg_clk cycles after the release",
                     waited));
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < 16) begin
      reg_step();
      waited++;
    end
    reg_busy = 0;
    clk_align();
  endtask

  // a request abandoned at reg_rst_n, then one to another address raised during the reset
  task automatic request_after_abandoned(logic [7:0] first, logic [7:0] second, int offset);
    int waited;
    longint request_edge;
    string expectation;
    wait (!reg_busy);
    reg_busy = 1;
    reg_step();
    reg_ack_excused = 1;
    reg_addr = first;
    reg_write = 0;
    reg_req = 1;
    reg_step(offset);

    // the requester is reset with the port and comes back with the other address
    reg_rst_n = 0;
    reg_req = 0;
    reg_step(2);
    reg_addr = second;
    reg_req = 1;
    request_edge = clk_edges;
    reg_step(3);
    reg_rst_n = 1;
    reg_ack_excused = 0;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 16) begin
      reg_step();
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("request to %h raised in reg_rst_n was not served", second));
    end else begin
      expectation = model.read_check(second, reg_rdata, request_edge - 1, clk_edges_at_reg_edge + 1);
      if (expectation != "") begin
        fail($sformatf("read of %h raised in reg_rst_n after a request to %h returned %h, expected %s",
                       second, first, reg_rdata, expectation));
      end
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < 16) begin
      reg_step();
      waited++;
    end
    reg_busy = 0;
    clk_align();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    note("both resets at their minimum length from the start state");
    fork
      begin
        step(3);
        rst_n = 1;
      end
      begin
        reg_step(3);
        reg_rst_n = 1;
        // request raised in the cycle after the release
        reg_check(ADDR_STATUS);
      end
    join
    export_tready = 1;
    check_first_accept(0, "first reset");
    idle(20);
    reg_write_word(ADDR_THRESHOLD, 32'd9);

    note("rst_n alone, late synchronizer outcome");
    core_reset(6);
    idle(3);
    rst_n = 0;
    step(5);
    // rst_n rises on the clk edge itself, so either synchronizer outcome is allowed
    @(posedge clk);
    rst_n_on_edge = 1;
    rst_n = 1'b1;
    #(drive_delay);
    rst_n_on_edge = 0;
    step();
    model.release_uncertain();
    outcomes.delete();
    check_first_accept(1, "late outcome");
    idle(20);
    foreach (outcomes[index]) begin
      note($sformatf("postcard at edge 131 on lane %0d %s", outcomes[index].lane,
                     outcomes[index].present ? "accepted" : "ignored"));
    end
    idle(10);

    note("rst_n with a stalled export and a queued buffer");
    export_tready = 0;
    flood(40);
    idle(10);
    fork
      flood(30);
      begin
        step(12);
        core_reset(4);
      end
    join
    idle(20);
    export_tready = 1;
    idle(20);
    if (stale_exported != 0) begin
      fail($sformatf("%0d records of the old traffic left after rst_n", stale_exported));
    end
    wait_clear();
    flood(40);
    drain();
    check_all_registers();

    note("rst_n during traffic with the export running");
    fork
      flood(120, 80, 80);
      begin
        step(60);
        core_reset(5);
      end
    join
    wait_clear();
    flood(30);
    drain();

    note("reg_rst_n alone during traffic");
    reg_write_word(ADDR_THRESHOLD, 32'd7);
    reg_write_word(ADDR_FLUSH_TIME, 32'd20);
    fork
      begin
        for (int cycle = 0; cycle < 400; cycle++) begin
          export_tready = chance(70);
          traffic_cycle(70, 70);
        end
      end
      begin
        reg_step(5);
        reg_rst_n = 0;
        reg_step(3);
        reg_rst_n = 1;
        reg_check(ADDR_THRESHOLD);
        reg_check(ADDR_LANE0_POSTCARDS);
        reg_step(4);
        reg_rst_n = 0;
        reg_step(6);
        reg_rst_n = 1;
        reg_check(ADDR_FLUSH_TIME);
      end
    join
    drain();
    check_all_registers();

    note("rst_n in each cycle of a register transfer");
    reg_write_word(ADDR_THRESHOLD, 32'd9);
    for (int offset = 0; offset < 80; offset += 3) begin
      if ((offset / 3) % 4 == 1) begin
        reg_write_word(ADDR_THRESHOLD, 32'd9);
      end
      reset_during_read(offset, (offset / 3) % 4);
    end
    check_all_registers();

    note("reg_rst_n in each cycle of a register transfer");
    for (int offset = 0; offset < 8; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        reg_reset_during(offset, kind, 0);
      end
      reg_reset_during(offset, offset % 3, 1);
    end

    note("a request raised in reg_rst_n after an abandoned one to another address");
    for (int offset = 0; offset < 4; offset++) begin
      request_after_abandoned(ADDR_ID, ADDR_THRESHOLD, offset);
      request_after_abandoned(ADDR_THRESHOLD, ADDR_ID, offset);
    end

    note("both resets together at minimum length, and overlapping");
    fork
      begin
        core_reset(4);
        check_first_accept(0, "both resets");
      end
      begin
        reg_step();
        reg_rst_n = 0;
        reg_step(3);
        reg_rst_n = 1;
        reg_check(ADDR_STATUS);
      end
    join
    idle(10);
    fork
      begin
        rst_n = 0;
        step(30);
        rst_n = 1;
      end
      begin
        held_request_through_reset(ADDR_ID, 1);
        held_request_through_reset(ADDR_STATUS, 0);
      end
    join
    wait_clear();
    flood(20);
    note("rst_n again during the table clear");
    core_reset(4);
    step(60);
    core_reset(4);
    check_first_accept(0, "reset during the clear");
    flood(50);
    drain();
    check_all_registers();
    probe_tables(1);
    finish_checks();
  endtask

  // table behaviour
  task automatic send_one(int lane, flow_t flow);
    if (lane == 0) begin
      lanes(1, postcard(flow), 0, '0);
    end else begin
      lanes(0, '0, 1, postcard(flow));
    end
  endtask

  task automatic send_pair(flow_t flow0, flow_t flow1);
    lanes(1, postcard(flow0), 1, postcard(flow1));
  endtask

  task automatic wait_epoch_safe();
    longint mask;
    longint phase;
    mask = (longint'(1) << model.epoch_shift) - 1;
    forever begin
      bit safe;
      safe = 1;
      for (longint at = clk_edges + 3; at <= clk_edges + 5; at++) begin
        phase = at - model.prescaler_start;
        if ((phase & mask) == mask) begin
          safe = 0;
        end
      end
      if (safe) begin
        return;
      end
      idle(1);
    end
  endtask

  // idle until a postcard sent next decides at this prescaler phase
  task automatic wait_decision_phase(int phase);
    longint mask;
    mask = (longint'(1) << model.epoch_shift) - 1;
    while (((clk_edges + 5 - model.prescaler_start) & mask) != longint'(phase)) begin
      idle(1);
    end
  endtask

  // misses in sets 120 to 127 until each lane's start way is the one asked for
  task automatic move_start_way(int target0, int target1);
    int needed[2];
    idle(5);
    needed[0] = (target0 - int'(model.start_way[0]) + WAYS) % WAYS;
    needed[1] = (target1 - int'(model.start_way[1]) + WAYS) % WAYS;
    for (int index = 0; index < needed[0] || index < needed[1]; index++) begin
      lanes(index < needed[0], index < needed[0] ? postcard(new_flow(120 + random_below(8))) : '0,
            index < needed[1], index < needed[1] ? postcard(new_flow(120 + random_below(8))) : '0);
    end
  endtask

  // a new flow whose signature the lane has not used in this round, so that it misses
  function automatic flow_t unique_flow(int lane, int set);
    flow_t flow;
    bit taken;
    do begin
      flow = new_flow(set);
      taken = 0;
      foreach (round_signatures[lane][index]) begin
        if (round_signatures[lane][index] == flow_signature(flow.key)) begin
          taken = 1;
        end
      end
    end while (taken);
    round_signatures[lane].push_back(flow_signature(flow.key));
    return flow;
  endfunction

  // set one bit of the port (positions 0 to 15) or of the queue (16 to 23)
  function automatic flow_t with_path_bit(flow_t flow, int position, bit value);
    if (position < 16) begin
      flow.port[position] = value;
    end else begin
      flow.queue[position - 16] = value;
    end
    return flow;
  endfunction

  task automatic test_table();
    flow_t flow[2];
    flow_t others[2][$];
    flow_t ramp;
    longint bin_records;
    longint path_records;
    int set;
    power_on(40, 5);
    wait_clear();
    export_tready = 1;

    note("one postcard, then idle");
    flow[0] = new_flow(17);
    flow[1] = new_flow(90);
    send_pair(flow[0], flow[1]);
    idle(60);
    reg_check(ADDR_LANE0_POSTCARDS);
    reg_check(ADDR_LANE1_POSTCARDS);
    if (model.table_entry[0][17][0].count != 1 || model.table_entry[1][90][0].count != 1) begin
      fail("model does not hold count 1 after a single postcard");
    end
    for (int way = 0; way < WAYS; way++) begin
      send_pair(new_flow(17), new_flow(90));
    end
    idle(20);
    foreach (model.expected[index]) begin
      if (model.expected[index].record[4] && model.expected[index].record[15:8] != 8'd1) begin
        fail("the test expected the single postcard's entry to be evicted with count 1");
      end
    end
    drain();

    note("back-to-back postcards to one set at distances 1 to 4");
    for (int distance = 1; distance <= 4; distance++) begin
      flow_t first[2];
      flow_t second[2];
      set = 30 + distance;
      for (int lane = 0; lane < 2; lane++) begin
        first[lane] = new_flow(set);
        second[lane] = new_flow(set);
      end
      // miss then hit of the same flow
      send_pair(first[0], first[1]);
      idle(distance - 1);
      first[0].port++;
      first[1].bin += 10;
      send_pair(first[0], first[1]);
      idle(distance - 1);
      // two misses into one set
      send_pair(second[0], second[1]);
      idle(distance - 1);
      send_pair(new_flow(set), new_flow(set));
      idle(distance - 1);
      // repeated hits build the count
      for (int repeat_index = 0; repeat_index < 5; repeat_index++) begin
        send_pair(first[0], first[1]);
        idle(distance - 1);
        first[0].queue++;
        send_pair(second[0], second[1]);
        idle(distance - 1);
      end
      // fill the set and evict at this distance
      for (int index = 0; index < 12; index++) begin
        send_pair(new_flow(set), new_flow(set));
        idle(distance - 1);
        send_pair(first[0], second[1]);
        idle(distance - 1);
      end
      // both lanes in one set index, changing path on alternate cycles
      for (int index = 0; index < 8; index++) begin
        first[0].port++;
        send_pair(first[0], first[1]);
        idle(distance - 1);
      end
    end
    idle(10);

    note("saturating count, evicted with its count");
    flow[0] = new_flow(50);
    flow[1] = new_flow(51);
    for (int index = 0; index < 300; index++) begin
      send_pair(flow[0], flow[1]);
    end
    for (int index = 0; index < 10; index++) begin
      send_pair(new_flow(50), new_flow(51));
    end
    drain();

    note("a ramp of bins in steps of 1 at THRESHOLD 4");
    bin_records = kind_exported[KIND_BIN];
    ramp = new_flow(60);
    ramp.bin = 41;
    for (int step_index = 0; step_index <= 40; step_index++) begin
      ramp.bin = 41 + step_index;
      send_one(0, ramp);
      idle(step_index % 3);
    end
    for (int step_index = 0; step_index <= 40; step_index++) begin
      ramp.bin = 81 - step_index;
      send_one(1, ramp);
    end
    drain();
    if (kind_exported[KIND_BIN] - bin_records != 20) begin
      fail($sformatf("the two ramps gave %0d BIN records, not 20", kind_exported[KIND_BIN] - bin_records));
    end

    note("PATH before BIN, THRESHOLD 0, 1 and 255");
    flow[0] = new_flow(70);
    flow[1] = new_flow(71);
    send_pair(flow[0], flow[1]);
    flow[0].bin += 30;
    flow[0].port++;
    flow[1].bin -= 30;
    flow[1].queue++;
    send_pair(flow[0], flow[1]);
    idle(4);
    for (int setting = 0; setting < 3; setting++) begin
      reg_write_word(ADDR_THRESHOLD, setting == 0 ? 32'd0 : (setting == 1 ? 32'd1 : 32'hFF));
      for (int index = 0; index < 6; index++) begin
        flow[0].bin = 20 + random_below(160);
        flow[1].bin = 20 + random_below(160);
        send_pair(flow[0], flow[1]);
      end
      flow[0].port++;
      send_pair(flow[0], flow[1]);
      idle(6);
    end
    reg_write_word(ADDR_THRESHOLD, 32'd4);
    drain();

    note("PATH records from a single changed bit of the port or the queue");
    path_records = kind_exported[KIND_PATH];
    for (int spaced = 0; spaced < 2; spaced++) begin
      for (int position = 0; position < 24; position++) begin
        flow[0] = with_path_bit(new_flow(-1), position, 0);
        flow[1] = with_path_bit(new_flow(-1), position, 0);
        // the bit goes 0, 1, 1, 0, 0: a PATH record on each change only
        for (int change = 0; change < 5; change++) begin
          bit value;
          value = change == 1 || change == 2;
          flow[0] = with_path_bit(flow[0], position, value);
          flow[1] = with_path_bit(flow[1], position, value);
          send_pair(flow[0], flow[1]);
          idle(spaced ? 6 : 0);
        end
      end
    end
    drain();
    if (kind_exported[KIND_PATH] - path_records != 192) begin
      fail($sformatf("single-bit path changes gave %0d PATH records, not 192",
                     kind_exported[KIND_PATH] - path_records));
    end

    note("latency bins at the boundaries, with timestamp wrap");
    for (int lead = 0; lead < 48; lead++) begin
      logic [47:0] latency[4];
      logic [47:0] ingress;
      latency[0] = (48'd1 << lead) - 1;
      latency[1] = 48'd1 << lead;
      latency[2] = (48'd1 << lead) | ((48'd1 << lead) >> 1);
      latency[3] = (48'd1 << lead) | ((48'd1 << lead) >> 2);
      for (int index = 0; index < 4; index += 2) begin
        ingress = 48'hFFFF_FFFF_FFFF - 48'(random_below(4));
        lanes(1, make_postcard(random_key(), ingress, ingress + latency[index], 16'd1, 8'd1),
              1, make_postcard(random_key(), 48'(random64()), 48'd0, 16'd2, 8'd2));
        lanes(1, postcard_with_latency(random_key(), latency[index + 1], 16'd3, 8'd3),
              1, postcard_with_latency(random_key(), 48'hFFFF_FFFF_FFFF, 16'd4, 8'd4));
      end
    end
    drain();

    note("new flows in a full set of one epoch take different ways");
    set = 80;
    for (int index = 0; index < 8; index++) begin
      send_pair(new_flow(set), new_flow(set));
    end
    for (int index = 0; index < 20; index++) begin
      send_pair(new_flow(set), new_flow(set));
      idle(index % 3);
    end
    drain();

    note("a signature shared by two keys");
    begin
      logic [103:0] keys[$];
      logic [15:0] signatures[$];
      bit found;
      found = 0;
      for (int index = 0; index < 600 && !found; index++) begin
        logic [103:0] key;
        key = key_in_set(100);
        foreach (signatures[other]) begin
          if (signatures[other] == flow_signature(key) && !found) begin
            found = 1;
            flow[0] = new_flow(100);
            flow[0].key = keys[other];
            flow[1] = flow[0];
            flow[1].key = key;
            flow[1].port++;
          end
        end
        keys.push_back(key);
        signatures.push_back(flow_signature(key));
      end
      if (found) begin
        send_pair(flow[0], flow[0]);
        idle(2);
        send_pair(flow[1], flow[1]);
      end else begin
        note("no shared signature found");
      end
    end
    drain();
    probe_tables(1);
    drain();
    check_all_registers();

    note("epoch step from 127 to 0 with EPOCH_SHIFT 2");
    fork
      core_reset(10);
      begin
        step(2);
        reg_write_word(ADDR_EPOCH_SHIFT, 32'd2);
      end
    join
    wait_clear();
    for (int round = 0; round < 2; round++) begin
      set = 110 + round;
      for (int index = 0; index < 8; index++) begin
        others[0].push_back(new_flow(set));
        others[1].push_back(new_flow(set));
        wait_epoch_safe();
        send_pair(others[0][$], others[1][$]);
        idle(60);
      end
      // refresh two entries, then new flows take the oldest
      wait_epoch_safe();
      send_pair(others[0][$ - 7], others[1][$ - 6]);
      idle(30);
      for (int index = 0; index < 10; index++) begin
        wait_epoch_safe();
        send_pair(new_flow(set), new_flow(set));
        idle(25);
      end
    end
    drain();
    probe_tables(1);
    drain();

    note("EPOCH_SHIFT 0, ages one cycle apart");
    fork
      core_reset(10);
      begin
        step(2);
        reg_write_word(ADDR_EPOCH_SHIFT, 32'd0);
      end
    join
    wait_clear();
    for (int round = 0; round < 3; round++) begin
      set = 5 + round;
      for (int index = 0; index < 8; index++) begin
        send_pair(new_flow(set), new_flow(set));
        idle(round * 9);
      end
      idle(round == 2 ? 100 : 20);
      for (int index = 0; index < 12; index++) begin
        send_pair(new_flow(set), new_flow(set));
        idle(index % 4);
      end
    end
    drain();
    probe_tables(1);
    drain();

    note("EPOCH_SHIFT 4, misses that evict the way written one edge earlier");
    fork
      core_reset(10);
      begin
        step(2);
        reg_write_word(ADDR_EPOCH_SHIFT, 32'd4);
      end
    join
    wait_clear();

    // all ways of one age: the tie-break from the start way picks the forwarded way
    for (int across = 0; across < 2; across++) begin
      for (int way = 0; way < WAYS; way++) begin
        flow_t resident[2][WAYS];
        set = 8 + 8 * across + way;
        round_signatures[0].delete();
        round_signatures[1].delete();
        for (int index = 0; index < WAYS; index++) begin
          resident[0][index] = unique_flow(0, set);
          resident[1][index] = unique_flow(1, set);
          send_pair(resident[0][index], resident[1][index]);
        end
        move_start_way((way + WAYS - 1) % WAYS, (way + WAYS - 1) % WAYS);
        wait_decision_phase(0);
        if (across != 0) begin
          wait_decision_phase(8);
        end
        // refresh all but the target way, then two misses (across an epoch step in the second pass)
        for (int index = 0; index < WAYS; index++) begin
          if (index != way) begin
            send_pair(resident[0][index], resident[1][index]);
          end
        end
        send_pair(unique_flow(0, set), unique_flow(1, set));
        send_pair(unique_flow(0, set), unique_flow(1, set));
        idle(4);
      end
    end

    // every way written 127 epochs before the first miss, so that after the epoch step
    // the forwarded way is the only old one
    begin
      longint fill_edge[WAYS];
      longint miss_edge;
      for (int way = 0; way < WAYS; way++) begin
        wait_decision_phase(0);
        fill_edge[way] = clk_edges + 5;
        round_signatures[0].delete();
        round_signatures[1].delete();
        for (int index = 0; index < WAYS; index++) begin
          send_pair(unique_flow(0, 40 + way), unique_flow(1, 40 + way));
        end
        idle(16);
      end
      for (int way = 0; way < WAYS; way++) begin
        move_start_way(way, way);
        miss_edge = fill_edge[way] + (longint'(128) << model.epoch_shift) - 1;
        if (clk_edges + 5 > miss_edge) begin
          fail($sformatf("missed the last edge of the epoch before set %0d ages out", 40 + way));
        end
        while (clk_edges + 5 < miss_edge) begin
          idle(1);
        end
        for (int lane = 0; lane < 2; lane++) begin
          round_signatures[lane].delete();
          for (int index = 0; index < WAYS; index++) begin
            round_signatures[lane].push_back(model.table_entry[lane][40 + way][index].signature);
          end
        end
        send_pair(unique_flow(0, 40 + way), unique_flow(1, 40 + way));
        send_pair(unique_flow(0, 40 + way), unique_flow(1, 40 + way));
      end
    end
    idle(10);

    // report the forwarded victims and fail on any case not reached
    for (int lane = 0; lane < 2; lane++) begin
      string counts;
      counts = "";
      for (int way = 0; way < WAYS; way++) begin
        counts = {counts, $sformatf(" %0d/%0d/%0d", model.forward_choices[lane][way][0],
                                    model.forward_choices[lane][way][1],
                                    model.forward_choices[lane][way][2])};
        for (int kind = 0; kind < 3; kind++) begin
          if (model.forward_choices[lane][way][kind] == 0) begin
            fail($sformatf("no miss on lane %0d evicted forwarded way %0d in case %0d", lane, way, kind));
          end
        end
      end
      note($sformatf("lane %0d forwarded victims by way (same epoch/step tie/step alone):%s", lane, counts));
    end
    drain();
    probe_tables(1);
    finish_checks();
  endtask

  // registers
  task automatic wait_prescaler(int period, int low, int high);
    longint phase;
    forever begin
      phase = (clk_edges + 1 - model.prescaler_start) % period;
      if (phase >= low && phase <= high) begin
        return;
      end
      idle(1);
    end
  endtask

  task automatic threshold_campaign(int first_set, logic [7:0] old_value, logic [7:0] new_value);
    flow_t group[2][$];
    outcomes.delete();
    reg_write_word(ADDR_THRESHOLD, {24'd0, old_value});
    for (int index = 0; index < 64; index++) begin
      flow_t flow[2];
      for (int lane = 0; lane < 2; lane++) begin
        flow[lane] = new_flow(first_set + index);
        flow[lane].bin = 60;
        group[lane].push_back(flow[lane]);
      end
      send_pair(flow[0], flow[1]);
    end
    drain();
    fork
      begin
        for (int index = 0; index < 64; index++) begin
          group[0][index].bin = 66;
          group[1][index].bin = 66;
          send_pair(group[0][index], group[1][index]);
        end
        idle(1);
      end
      begin
        step(8);
        reg_write_word(ADDR_THRESHOLD, {24'd0, new_value});
      end
    join
    drain();
    check_outcomes(0, old_value < new_value, $sformatf("THRESHOLD %0d to %0d", old_value, new_value));
    check_outcomes(1, old_value < new_value, $sformatf("THRESHOLD %0d to %0d", old_value, new_value));
  endtask

  task automatic control_campaign(int lane, logic [1:0] old_value, logic [1:0] new_value);
    outcomes.delete();
    reg_write_word(ADDR_CONTROL, {30'd0, old_value});
    fork
      begin
        for (int index = 0; index < 90; index++) begin
          flow_t flow;
          flow = new_flow((index * 37 + lane * 11 + int'(new_value) * 5) % SETS);
          if (lane == 0) begin
            lanes(1, postcard(flow), 0, '0);
          end else begin
            lanes(0, '0, 1, postcard(flow));
          end
        end
        idle(1);
      end
      begin
        step(12);
        reg_write_word(ADDR_CONTROL, {30'd0, new_value});
      end
    join
    drain();
    check_outcomes(lane, old_value[lane], $sformatf("CONTROL %0d to %0d", old_value, new_value));
  endtask

  // STATUS while the export stalls at a full buffer, with DROPPED as given
  function automatic logic [31:0] full_status(bit dropped);
    return {7'd0, 9'd254, 14'd0, dropped, 1'b0};
  endfunction

  task automatic expect_status(logic [31:0] expected, string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status !== expected) begin
      fail($sformatf("%s: STATUS %h, expected %h", what, status, expected));
    end
  endtask

  // Edge times in whole picoseconds, as the clock processes make them
  function automatic longint clk_period_ps();
    return 2 * longint'(clk_period * 500.0);
  endfunction

  function automatic longint reg_period_ps();
    return 2 * longint'(reg_period * 500.0);
  endfunction

  function automatic longint clk_edge_time(longint edge_index);
    return longint'(last_clk_rise * 1000.0) + (edge_index - clk_edges) * clk_period_ps();
  endfunction

  function automatic longint reg_edge_time(longint edge_index);
    return longint'(last_reg_rise * 1000.0) + (edge_index - reg_edges) * reg_period_ps();
  endfunction

  // A synchronizer's first stage takes a level that another clock's edge changed at time_ps
  // on its first edge after that time, or on either of two edges when one falls on it.
  // These give the index range of that first-stage edge.
  function automatic void clk_sample_edges(longint time_ps, output longint first_edge,
                                           output longint last_edge);
    first_edge = clk_edges + 1;
    while (clk_edge_time(first_edge) < time_ps) begin
      first_edge++;
    end
    last_edge = clk_edge_time(first_edge) == time_ps ? first_edge + 1 : first_edge;
  endfunction

  function automatic void reg_sample_edges(longint time_ps, output longint first_edge,
                                           output longint last_edge);
    first_edge = reg_edges + 1;
    while (reg_edge_time(first_edge) < time_ps) begin
      first_edge++;
    end
    last_edge = reg_edge_time(first_edge) == time_ps ? first_edge + 1 : first_edge;
  endfunction

  // Predict the clk edge on which the core makes the access of a request raised now.
  // request_q takes reg_req on the next reg_clk edge, u_request_sync passes it on one clk
  // edge after its first stage takes it, and the access acts on the edge after that.
  function automatic void predict_access(output longint first_edge, output longint last_edge);
    clk_sample_edges(reg_edge_time(reg_edges + 1), first_edge, last_edge);
    first_edge += 2;
    last_edge += 2;
  endfunction

  // Predict the reg_clk edge on which reg_ack follows ack_core, which changes on a clk edge
  // of the given range: u_ack_sync's first stage, its second, then reg_ack.
  function automatic void predict_ack(longint first_clk_edge, longint last_clk_edge,
                                      output longint first_edge, output longint last_edge);
    longint first;
    longint last;
    reg_sample_edges(clk_edge_time(first_clk_edge), first_edge, last);
    reg_sample_edges(clk_edge_time(last_clk_edge), first, last_edge);
    first_edge += 2;
    last_edge += 2;
  endfunction

  // Predict the clk edge on which ack_core falls after reg_req falls now: request_q on the
  // next reg_clk edge, u_request_sync's two stages, then ack_core.
  function automatic void predict_release(output longint first_edge, output longint last_edge);
    predict_access(first_edge, last_edge);
  endfunction

  // report the handshakes whose timing was predicted
  function automatic void report_transfer_timing();
    note($sformatf("reg_ack timing predicted and met in %0d transfers, %0d with a reset nearby not timed",
                   transfers_timed, transfers_untimed));
    if (transfers_timed == 0 && transfers_untimed > 0) begin
      fail("no register transfer was timed");
    end
  endfunction

  // check the predicted access edge against the one that clearing DROPS among drops in every cycle shows
  task automatic check_access_edge();
    logic [31:0] count;
    longint request_edge;
    longint first_edge;
    longint last_edge;
    longint last_sample;
    longint access_edge;
    fork
      reg_write_word(ADDR_LANE0_DROPS, 32'hFFFF_FFFF);
      begin
        wait (reg_req === 1'b1);
        request_edge = clk_edges;
        predict_access(first_edge, last_edge);
        step();
        for (int cycle = 0; cycle < 60; cycle++) begin
          last_sample = clk_edges + 1;
          send_one(0, new_flow(-1));
        end
      end
    join
    idle(10);
    reg_read(ADDR_LANE0_DROPS, count);

    // the clear keeps the drop of its own cycle, and the last drop counts at last_sample + 7
    access_edge = last_sample + 8 - longint'(count);
    if (count == 0 || count >= 60) begin
      fail($sformatf("DROPS cleared to %0d, outside the run of drops", count));
    end
    note($sformatf("access made %0d clk edges after reg_req rises, predicted %0d to %0d",
                   access_edge - request_edge, first_edge - request_edge, last_edge - request_edge));
    if (access_edge < first_edge || access_edge > last_edge) begin
      fail($sformatf("access at edge %0d, predicted %0d to %0d", access_edge, first_edge, last_edge));
    end
  endtask

  // One STATUS access with a single drop planned at offset edges from its predicted access
  // edge. either is set when the drop's side of that edge depends on how the request
  // synchronizer resolves.
  task automatic status_with_drop(bit write, logic [31:0] data, int lane, int offset,
                                  output logic [31:0] read_data, output bit either);
    logic [31:0] returned;
    either = 0;
    fork
      reg_access(write, ADDR_STATUS, data, returned);
      begin
        longint sample_edge;
        longint first_edge;
        longint last_edge;
        wait (reg_req === 1'b1);
        predict_access(first_edge, last_edge);
        either = last_edge != first_edge && offset == 0;
        sample_edge = first_edge + offset - 7;
        step();
        while (clk_edges + 1 < sample_edge) begin
          step();
        end
        if (clk_edges + 1 != sample_edge) begin
          fail($sformatf("drop at offset %0d planned too close to the request", offset));
        end
        send_one(lane, new_flow(-1));
      end
    join
    read_data = returned;
  endtask

  task automatic single_drop(int lane);
    send_one(lane, new_flow(-1));
    idle(10);
  endtask

  task automatic check_dropped();
    logic [31:0] status;
    bit either;

    note("DROPPED is 0 before any drop");
    expect_status(32'd0, "no drop since reset");

    note("drops at a full buffer set DROPPED");
    export_tready = 0;
    flood(200);
    idle(10);
    expect_status(full_status(1), "drops on both lanes");
    check_access_edge();

    note("writes that do not clear DROPPED");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFD);
    expect_status(full_status(1), "STATUS written with bit 1 clear");
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    reg_write_word(ADDR_EPOCH, 32'h0000_0002);
    reg_write_word(ADDR_LANE1_DROPS, 32'h0000_0002);
    expect_status(full_status(1), "bit 1 written to other addresses");

    note("reg_rst_n leaves DROPPED");
    reg_step();
    reg_rst_n = 0;
    reg_step(5);
    reg_rst_n = 1;
    expect_status(full_status(1), "after reg_rst_n");

    note("a write of STATUS[1] clears DROPPED and nothing else");
    reg_write_word(ADDR_STATUS, 32'h0000_0002);
    expect_status(full_status(0), "STATUS written with bit 1 alone");
    for (int lane = 0; lane < 2; lane++) begin
      single_drop(lane);
      expect_status(full_status(1), $sformatf("one drop on lane %0d", lane));
      reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
      expect_status(full_status(0), "STATUS written with all ones");
    end

    note("a drop near the edge of the clearing write");
    for (int offset = -2; offset <= 2; offset++) begin
      status_with_drop(1, 32'h0000_0002, offset & 1, offset, status, either);
      if (either) begin
        note("clearing write with its request on a clk edge, either outcome allowed");
        reg_read(ADDR_STATUS, status);
      end else begin
        expect_status(full_status(offset >= 0), $sformatf("drop %0d edges from the clearing write", offset));
      end
      reg_write_word(ADDR_STATUS, 32'h0000_0002);
    end

    note("a read of STATUS near the edge that sets DROPPED");
    for (int offset = -2; offset <= 2; offset++) begin
      status_with_drop(0, 32'd0, offset & 1, offset, status, either);
      if (either) begin
        note("read with its request on a clk edge, either outcome allowed");
      end else if (status !== full_status(offset < 0)) begin
        fail($sformatf("read with a drop %0d edges from its access: STATUS %h, expected %h", offset,
                       status, full_status(offset < 0)));
      end
      expect_status(full_status(1), "the read after");
      reg_write_word(ADDR_STATUS, 32'h0000_0002);
    end

    note("rst_n clears DROPPED");
    single_drop(1);
    expect_status(full_status(1), "one drop before rst_n");
    core_reset(6);
    export_tready = 1;
    wait_clear();
    expect_status(32'd0, "after rst_n");

    note("a write of STATUS during rst_n");
    export_tready = 0;
    flood(140);
    idle(10);
    expect_status(full_status(1), "drops before rst_n");
    fork
      core_reset(30);
      begin
        step(4);
        reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
      end
    join
    export_tready = 1;
    wait_clear();
    expect_status(32'd0, "after rst_n with a write of STATUS");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0] unused_addresses[$];
    power_on(40, 5);
    note("reset values during the clear");
    check_all_registers();
    wait_clear();
    export_tready = 1;
    check_all_registers();

    note("unused addresses read 0 and ignore writes");
    unused_addresses = '{8'h08, 8'h0F, 8'h14, 8'h17, 8'h1C, 8'h1F, 8'h22, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    foreach (unused_addresses[index]) begin
      reg_write_word(unused_addresses[index], 32'hFFFF_FFFF);
      reg_check(unused_addresses[index]);
    end

    note("read-only registers ignore writes");
    reg_write_word(ADDR_ID, 32'h1234_5678);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_EPOCH, 32'h7F);
    check_all_registers();

    note("writes and reads of each RW register");
    begin
      logic [31:0] patterns[$];
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001};
      foreach (patterns[index]) begin
        reg_write_word(ADDR_CONTROL, patterns[index]);
        reg_check(ADDR_CONTROL);
        reg_write_word(ADDR_THRESHOLD, patterns[index]);
        reg_check(ADDR_THRESHOLD);
        reg_write_word(ADDR_FLUSH_TIME, patterns[index]);
        reg_check(ADDR_FLUSH_TIME);
        reg_write_word(ADDR_BATCH_BEATS, patterns[index]);
        reg_check(ADDR_BATCH_BEATS);
      end
    end
    reg_write_word(ADDR_CONTROL, 32'd3);
    reg_write_word(ADDR_THRESHOLD, 32'd4);
    reg_write_word(ADDR_FLUSH_TIME, 32'd64);
    reg_write_word(ADDR_BATCH_BEATS, 32'd16);

    note("EPOCH_SHIFT changes at known prescaler phases");
    wait_prescaler(128, 2, 6);
    reg_write_word(ADDR_EPOCH_SHIFT, 32'hFFFF_FFE7);
    reg_check(ADDR_EPOCH_SHIFT);
    for (int index = 0; index < 6; index++) begin
      wait_prescaler(128, 20, 40);
      reg_check(ADDR_EPOCH);
    end
    wait_prescaler(512, 260, 270);
    reg_write_word(ADDR_EPOCH_SHIFT, 32'd9);
    for (int index = 0; index < 3; index++) begin
      wait_prescaler(512, 20, 40);
      reg_check(ADDR_EPOCH);
    end
    wait_prescaler(128, 2, 6);
    reg_write_word(ADDR_EPOCH_SHIFT, 32'd31);
    reg_check(ADDR_EPOCH_SHIFT);
    reg_check(ADDR_EPOCH);
    reg_write_word(ADDR_EPOCH_SHIFT, 32'd20);

    note("counters read and cleared while they count");
    begin
      flow_t flow;
      flow = new_flow(9);
      fork
        begin
          for (int index = 0; index < 700; index++) begin
            lanes(1, postcard(flow), index % 5 == 0, postcard(new_flow(-1)));
          end
        end
        begin
          reg_check(ADDR_LANE0_POSTCARDS);
          reg_check(ADDR_LANE0_POSTCARDS);
          reg_write_word(ADDR_LANE0_POSTCARDS, 32'd0);
          reg_check(ADDR_LANE0_POSTCARDS);
          reg_check(ADDR_LANE1_RECORDS);
          reg_write_word(ADDR_LANE1_RECORDS, 32'h1);
          reg_check(ADDR_LANE1_RECORDS);
          reg_check(ADDR_LANE1_POSTCARDS);
          reg_write_word(ADDR_LANE1_POSTCARDS, 32'h1);
          reg_check(ADDR_LANE1_POSTCARDS);
        end
      join
    end
    fork
      flood(500);
      begin
        reg_check(ADDR_EXPORT_RECORDS);
        reg_write_word(ADDR_EXPORT_RECORDS, 32'd5);
        reg_check(ADDR_EXPORT_RECORDS);
        reg_write_word(ADDR_EXPORT_BEATS, 32'd5);
        reg_check(ADDR_EXPORT_BEATS);
        reg_write_word(ADDR_LANE0_EVICTIONS, 32'd5);
        reg_check(ADDR_LANE0_EVICTIONS);
        reg_write_word(ADDR_LANE1_EVICTIONS, 32'd5);
        reg_check(ADDR_LANE1_EVICTIONS);
        reg_write_word(ADDR_LANE0_RECORDS, 32'd5);
        reg_check(ADDR_LANE0_RECORDS);
        reg_check(ADDR_STATUS);
      end
    join
    drain();
    check_all_registers();

    note("STATUS with records held during a stall");
    export_tready = 0;
    flood(30);
    idle(10);
    reg_check(ADDR_STATUS);
    export_tready = 1;
    drain();
    reg_check(ADDR_STATUS);
    check_dropped();

    note("THRESHOLD written while postcards flow, from empty tables");
    core_reset(5);
    wait_clear();
    threshold_campaign(0, 8'd4, 8'd10);
    threshold_campaign(64, 8'd10, 8'd4);

    note("CONTROL written while postcards flow, from empty tables");
    core_reset(5);
    wait_clear();
    control_campaign(1, 2'b11, 2'b01);
    control_campaign(1, 2'b01, 2'b11);
    control_campaign(0, 2'b11, 2'b10);
    control_campaign(0, 2'b10, 2'b11);

    note("both lanes disabled");
    reg_write_word(ADDR_CONTROL, 32'd0);
    flood(50);
    reg_write_word(ADDR_CONTROL, 32'd3);
    flood(20);
    drain();
    check_all_registers();
    probe_tables(2);
    finish_checks();
  endtask

  // flush and batch
  task automatic burst(int records);
    for (int index = 0; index < records; index += 2) begin
      lanes(1, postcard(new_flow(-1)), index + 1 < records, postcard(new_flow(-1)));
    end
    idle(1);
  endtask

  task automatic test_flush();
    int flush_values[$];
    int sizes[$];
    power_on(40, 5);
    wait_clear();
    export_tready = 1;
    flush_values = '{64, 0, 1, 5, 300};
    sizes = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 13};
    foreach (flush_values[value_index]) begin
      int flush;
      reg_write_word(ADDR_FLUSH_TIME, flush_values[value_index]);
      flush = flush_values[value_index] == 0 ? 1 : flush_values[value_index];
      note($sformatf("FLUSH_TIME %0d", flush_values[value_index]));
      foreach (sizes[size_index]) begin
        int records;
        int first_beat;
        longint start_edge;
        longint last_entry;
        records = sizes[size_index];
        if (flush > 100 && records != 1 && records != 5) begin
          continue;
        end
        first_beat = beats.size();
        start_edge = clk_edges + 1;
        burst(records);
        last_entry = start_edge + (records + 1) / 2 - 1 + 6;
        idle(flush + 40);
        if (flush >= 16 && beats.size() - first_beat != (records + 3) / 4) begin
          fail($sformatf("%0d records left in %0d beats", records, beats.size() - first_beat));
        end else begin
          for (int index = first_beat; index < beats.size(); index++) begin
            if (beats[index].records < 4) begin
              if (beats[index].present_edge > last_entry + flush + 20) begin
                fail($sformatf("partial beat at edge %0d, %0d cycles after its last record",
                               beats[index].present_edge, beats[index].present_edge - last_entry));
              end
            end else if (beats[index].present_edge > beats[index].last_buffer + 20) begin
              fail($sformatf("full beat at edge %0d waited %0d cycles", beats[index].present_edge,
                             beats[index].present_edge - beats[index].last_buffer));
            end
          end
          if (!beats[beats.size() - 1].last) begin
            fail("no tlast on the last beat of a burst");
          end
        end
      end
      drain();
    end
    reg_write_word(ADDR_FLUSH_TIME, 32'd64);

    note("partial beats while the export stalls");
    reg_write_word(ADDR_FLUSH_TIME, 32'd3);
    for (int index = 0; index < 8; index++) begin
      export_tready = 0;
      burst(1 + index);
      idle(index * 3);
      export_tready = 1;
      idle(2 + index);
      export_tready = 0;
      idle(5);
      export_tready = 1;
      idle(15);
    end
    drain();

    begin
      int batches[$];
      batches = '{1, 2, 3, 5, 0};
      reg_write_word(ADDR_FLUSH_TIME, 32'd64);
      foreach (batches[batch_index]) begin
        int first_beat;
        int lasts;
        reg_write_word(ADDR_BATCH_BEATS, batches[batch_index]);
        note($sformatf("BATCH_BEATS %0d", batches[batch_index]));
        first_beat = beats.size();
        export_tready = 0;
        flood(batches[batch_index] == 0 ? 127 : 40);
        export_tready = 1;
        flood(batches[batch_index] == 0 ? 600 : 100);
        for (int cycle = 0; cycle < 200; cycle++) begin
          export_tready = chance(60);
          lanes(chance(80), postcard(new_flow(-1)), chance(80), postcard(new_flow(-1)));
        end
        drain();
        lasts = 0;
        for (int index = first_beat; index < beats.size(); index++) begin
          if (beats[index].last) begin
            lasts++;
          end
        end
        note($sformatf("%0d beats, %0d with tlast", beats.size() - first_beat, lasts));
      end
    end
    reg_write_word(ADDR_BATCH_BEATS, 32'd16);
    check_all_registers();
    finish_checks();
  endtask

  // A receiver that waits for export_tvalid before it raises export_tready (AXI4-Stream allows
  // it). Beats must still be offered: export_tvalid of a full beat rises at most two edges after
  // the later of the edge at which its last record entered the buffer and the edge that took the
  // previous beat, and that of a partial beat at most two edges after the later of those and the
  // edge FLUSH_TIME cycles after its first record entered. No record may drop unless a beat is
  // held with export_tready low.
  function automatic void check_waits(int first_beat, int expected_beats, string what);
    int flush;
    flush = flush_effective();
    if (beats.size() - first_beat != expected_beats) begin
      fail($sformatf("%s: %0d beats where %0d were due, with a receiver that waits for export_tvalid",
                     what, beats.size() - first_beat, expected_beats));
    end
    for (int index = first_beat; index < beats.size(); index++) begin
      longint rise;
      longint free;
      longint bound;
      rise = beats[index].present_edge - 1;
      free = index > first_beat ? beats[index - 1].accept_edge : 0;
      bound = (beats[index].last_buffer > free ? beats[index].last_buffer : free) + 2;
      if (beats[index].records < 4 && beats[index].first_buffer + flush > bound) begin
        bound = beats[index].first_buffer + flush;
      end
      if (rise > bound) begin
        fail($sformatf("%s: export_tvalid of a beat of %0d records rose at edge %0d, %0d edges late",
                       what, beats[index].records, rise, rise - bound));
      end
    end
  endfunction

  // The flush run ends with these cases, from a core reset; test=waiting runs them alone.
  task automatic test_waiting();
    power_on(40, 5);
    wait_clear();
    waiting_receiver();
  endtask

  task automatic waiting_receiver();
    int first_beat;
    longint dropped_before;
    reg_write_word(ADDR_FLUSH_TIME, 32'd16);
    receiver_waits = 1;
    step(2);

    note("waiting receiver: eight records, two full beats");
    first_beat = beats.size();
    for (int index = 0; index < 8; index++) begin
      lanes(1, postcard(new_flow(-1)), 0, '0);
    end
    idle(40);
    check_waits(first_beat, 2, "eight records");
    reg_check(ADDR_STATUS);

    note("waiting receiver: one record, a partial beat after FLUSH_TIME");
    first_beat = beats.size();
    lanes(1, postcard(new_flow(-1)), 0, '0);
    idle(60);
    check_waits(first_beat, 1, "one record");
    reg_check(ADDR_STATUS);

    note("waiting receiver: 300 records on lane 0, one per cycle");
    first_beat = beats.size();
    dropped_before = records_dropped[0] + records_dropped[1];
    for (int index = 0; index < 300; index++) begin
      lanes(1, postcard(new_flow(-1)), 0, '0);
    end
    fork
      idle(60);
      begin
        reg_check(ADDR_STATUS);
        reg_check(ADDR_LANE0_DROPS);
      end
    join
    check_waits(first_beat, 75, "300 records");
    reg_check(ADDR_STATUS);
    reg_check(ADDR_LANE0_DROPS);
    reg_check(ADDR_EXPORT_BEATS);

    note("waiting receiver: both lanes flood; records may drop only while a beat waits");
    flood(400);
    fork
      idle(60);
      reg_check(ADDR_STATUS);
    join
    drain();
    if (records_dropped[0] + records_dropped[1] != dropped_before) begin
      note($sformatf("%0d records dropped while beats waited for export_tready",
                     records_dropped[0] + records_dropped[1] - dropped_before));
    end
    check_all_registers();
    receiver_waits = 0;
    finish_checks();
  endtask

  // random traffic, register use and stalls
  task automatic test_random();
    int cycles;
    int shifts[$];
    shifts = '{0, 2, 5, 8, 20};
    cycles = 9000;
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    power_on(40, 5);
    reg_write_word(ADDR_EPOCH_SHIFT, shifts[random_below(shifts.size())]);
    make_pools(60, 400);
    wait_clear();
    export_tready = 1;
    for (int segment = 0; segment < 1000 && clk_edges < cycles; segment++) begin
      int length;
      int percent0;
      int percent1;
      int ready_percent;
      int kind;
      length = 20 + random_below(300);
      percent0 = random_below(4) == 0 ? 100 : random_below(101);
      percent1 = random_below(4) == 0 ? 100 : random_below(101);
      ready_percent = random_below(3) == 0 ? 100 : random_below(101);
      kind = random_below(12);
      if (kind == 0 || kind == 1) begin
        // configuration changes, only while the lanes are idle
        idle(8);
        reg_write_word(ADDR_THRESHOLD, random_below(4) == 0 ? 0 : random_below(12));
        reg_write_word(ADDR_CONTROL, random_below(5) == 0 ? 1 + random_below(3) : 3);
        reg_write_word(ADDR_FLUSH_TIME, random_below(90));
        reg_write_word(ADDR_BATCH_BEATS, random_below(20));
      end
      if (kind == 2 && segment > 5) begin
        note("rst_n in the middle of traffic");
        fork
          begin
            for (int cycle = 0; cycle < 80; cycle++) begin
              export_tready = chance(ready_percent);
              traffic_cycle(percent0, percent1);
            end
          end
          begin
            step(10 + random_below(60));
            core_reset(4 + random_below(8));
            reg_write_word(ADDR_EPOCH_SHIFT, shifts[random_below(shifts.size())]);
          end
        join
        wait_clear();
      end
      fork
        begin
          for (int cycle = 0; cycle < length; cycle++) begin
            export_tready = chance(ready_percent);
            if (random_below(50) == 0) begin
              traffic_cycle(100, 100);
              export_tready = 0;
              flood(random_below(150));
            end else begin
              traffic_cycle(percent0, percent1);
            end
          end
        end
        begin
          if (kind >= 6) begin
            logic [7:0] addresses[$];
            logic [7:0] address;
            addresses = '{ADDR_STATUS, ADDR_EPOCH, ADDR_LANE0_POSTCARDS, ADDR_LANE0_RECORDS,
                          ADDR_LANE0_DROPS, ADDR_LANE0_EVICTIONS, ADDR_LANE1_POSTCARDS,
                          ADDR_LANE1_RECORDS, ADDR_LANE1_DROPS, ADDR_LANE1_EVICTIONS,
                          ADDR_EXPORT_BEATS, ADDR_EXPORT_RECORDS, ADDR_THRESHOLD};
            address = addresses[random_below(addresses.size())];
            reg_check(address);
            if (kind >= 10 && model.is_counter(address) && !drops_open() &&
                address != ADDR_LANE0_DROPS && address != ADDR_LANE1_DROPS) begin
              reg_write_word(address, 32'(random64()));
              reg_check(address);
            end
          end
        end
      join
      if (segment % 10 == 9) begin
        note($sformatf("%0d cycles, %0d records exported, %0d dropped", clk_edges, records_exported,
                       records_dropped[0] + records_dropped[1]));
      end
    end
    reg_write_word(ADDR_CONTROL, 32'd3);
    drain();
    check_all_registers();
    probe_tables(1);
    finish_checks();
  endtask

  // model checks that need no design
  function automatic void check_model_alone();
    byte unsigned text[$];
    string digits;
    digits = "123456789";
    for (int index = 0; index < digits.len(); index++) begin
      text.push_back(digits[index]);
    end
    if (crc32_bytes(text) != 32'hCBF4_3926) begin
      fail($sformatf("model CRC check value %h", crc32_bytes(text)));
    end
    if (latency_bin(48'd5, 48'd5) != 0 || latency_bin(48'd0, 48'd1) != 1 ||
        latency_bin(48'd0, 48'd2) != 5 || latency_bin(48'd0, 48'd3) != 7 ||
        latency_bin(48'd0, 48'd4) != 9 || latency_bin(48'd0, 48'd7) != 12 ||
        latency_bin(48'd1, 48'd0) != 192 || latency_bin(48'hFFFF_FFFF_FFFF, 48'd0) != 1 ||
        latency_bin(48'd0, 48'd1000) != 8'(1 + 4 * 9 + 3)) begin
      fail("model latency bins");
    end
    for (int bin = 9; bin <= 192; bin++) begin
      if (latency_bin(48'd100, 48'd100 + latency_for_bin(bin)) != bin) begin
        fail($sformatf("bench latency for bin %0d", bin));
      end
    end
  endfunction

  initial begin
    // every variable is set here, so that a random start of the bench changes nothing
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    postcard0_valid = 1'b0;
    postcard1_valid = 1'b0;
    postcard0_data = '0;
    postcard1_data = '0;
    export_tready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    error_prints = 0;
    clk_edges = 0;
    reg_edges = 0;
    clk_edges_at_reg_edge = 0;
    drive_delay = 0.1;
    reg_drive_delay = 0.2;
    watchdog_ns = 200000.0;
    sampled_rst_n = 1'b0;
    sampled_valid[0] = 1'b0;
    sampled_valid[1] = 1'b0;
    sampled_data[0] = '0;
    sampled_data[1] = '0;
    sampled_tready = 1'b0;
    rst_n_on_edge = 1'b0;
    last_clk_rise = 0.0;
    last_reg_rise = 0.0;
    last_reset_edge = 0;
    last_reg_reset_edge = 0;
    transfers_timed = 0;
    transfers_untimed = 0;
    request_seen = 0;
    phase_sweep = $test$plusargs("reg_period_ns=");
    for (int bin = 0; bin < 10; bin++) begin
      request_phases[bin] = 0;
    end
    export_judged = 0;
    rst_low = 0;
    rst_low_since = 0;
    rst_last_low = 0;
    prev_valid = 0;
    prev_ready = 0;
    prev_handshake = 0;
    prev_data = '0;
    prev_keep = '0;
    prev_last = 0;
    present_edge = 0;
    ready_run = 0;
    ready_run_at_present = 0;
    beats_since_last = 0;
    batch_changed = 0;
    flush_change_edge = -1;
    flush_before = 64;
    have_prev_beat = 0;
    prev_beat_full = 0;
    prev_beat_nth = 0;
    prev_beat_run = 0;
    receiver_waits = 0;
    receiver_next = 0;
    records_exported = 0;
    records_dropped[0] = 0;
    records_dropped[1] = 0;
    stale_exported = 0;
    for (int kind = 0; kind < 4; kind++) begin
      kind_exported[kind] = 0;
    end
    $timeformat(-9, 1, " ns", 0);
    reg_judged = 0;
    reg_ack_prev = 0;
    reg_req_prev = 0;
    reg_reset_fall = 0;
    reg_in_reset = 0;
    reg_ack_excused = 0;
    reg_busy = 0;
    postcards_sent = 0;
    test_name = "workload";
    seed = 1;
    model = null;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (rng == 0) begin
      rng = 1;
    end
    #(0.005);
    drive_delay = 0.1 * clk_period;
    model = new();
    check_model_alone();
    note($sformatf("seed %0d, clk period %0.3f ns", seed, clk_period));
    @(posedge clk);
    #(drive_delay);
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "resets": test_resets();
      "table": test_table();
      "registers": test_registers();
      "flush": begin
        test_flush();
        note("core reset for the receiver that waits for export_tvalid");
        core_reset(5);
        wait_clear();
        waiting_receiver();
      end
      "random": test_random();
      "waiting": test_waiting();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_request_phases();
    report_transfer_timing();
    note($sformatf("%0d cycles, %0d records exported, %0d dropped, %0d errors", clk_edges,
                   records_exported, records_dropped[0] + records_dropped[1], errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
