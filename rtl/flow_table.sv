// Flow table

module flow_table
  import correlator_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      clk_p2,
  input  logic                      clk_p3,
  input  logic                      clk_p4,
  input  logic                      valid_p1,
  input  logic                      valid_p2,
  input  logic                      valid_p3,
  input  logic [SET_BITS-1:0]       set_p1,
  input  logic [SIGNATURE_BITS-1:0] signature_p1,
  input  logic [PORT_BITS-1:0]      port_p1,
  input  logic [QUEUE_BITS-1:0]     queue_p1,
  input  logic [BIN_BITS-1:0]       bin_p2,
  input  logic [AGE_BITS-1:0]       epoch,
  input  logic [7:0]                threshold,
  output logic                      clearing,
  output logic                      decision_valid,
  output logic                      decision_hit,
  output logic                      decision_path,
  output logic                      decision_bin,
  output logic                      decision_evicted,
  output logic [BIN_BITS-1:0]       decision_old_bin,
  output logic [COUNT_BITS-1:0]     decision_evicted_count,
  output logic [BIN_BITS-1:0]       decision_reported_bin
);

  localparam int WAY_BITS = 3;
  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  // number the way pairs lower < upper
  function automatic int pair_index(input int lower, input int upper);
    return lower * WAYS - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  // keep the lowest set bit
  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] vector);
    logic [WAYS-1:0] result;
    for (int w = 0; w < WAYS; w++) begin
      result[w] = vector[w];
      for (int v = 0; v < w; v++) begin
        result[w] = result[w] & ~vector[v];
      end
    end
    return result;
  endfunction

  // way lower comes before way upper when counting up from the start way
  function automatic logic lower_first(input int lower, input int upper, input logic [WAY_BITS-1:0] start);
    return (start <= WAY_BITS'(lower)) | (start > WAY_BITS'(upper));
  endfunction

  // saturating increment
  function automatic logic [COUNT_BITS-1:0] increment(input logic [COUNT_BITS-1:0] count);
    return (&count) ? count : count + 1'b1;
  endfunction

  // table clear
  logic                 clear_active;
  logic [SET_BITS-1:0]  clear_address;

  // P2 registers
  logic [SET_BITS-1:0]       set_p2;
  logic [SIGNATURE_BITS-1:0] signature_p2;
  logic [PORT_BITS-1:0]      port_p2;
  logic [QUEUE_BITS-1:0]     queue_p2;
  logic                      same_set1_p2;
  logic                      hit1_p2;
  logic                      path1_p2;
  logic                      same_set2_p2;
  logic                      same_set3_p2;

  // P3 registers
  logic [SET_BITS-1:0]       set_p3;
  logic [SIGNATURE_BITS-1:0] signature_p3;
  logic [PORT_BITS-1:0]      port_p3;
  logic [QUEUE_BITS-1:0]     queue_p3;
  logic [BIN_BITS-1:0]       bin_p3;
  logic                      same_set1_p3;
  logic                      hit1_p3;
  logic                      path1_p3;
  logic                      epoch_parity_p3;
  logic [WAYS-1:0]           cap_valid;
  logic [WAYS-1:0]           cap_hit;
  logic [WAYS-1:0]           cap_path;
  logic [WAYS-1:0]           cap_age_now;
  logic [WAYS-1:0]           cap_age_ahead;
  // Packed, so that synthesis keeps one flip-flop a bit under the RTL's name: as arrays of
  // words they became memories, whose words synthesis merged and renamed.
  logic [WAYS-1:0][BIN_BITS-1:0]   cap_bin;
  logic [WAYS-1:0][COUNT_BITS-1:0] cap_count;
  logic [PAIRS-1:0]          cap_lower_older;
  logic [PAIRS-1:0]          cap_same_age;

  // write register and history
  logic                      w_valid;
  logic [SET_BITS-1:0]       w_set;
  logic [WAYS-1:0]           w_way;
  logic [ENTRY_BITS-1:0]     w_entry;
  logic [WAYS-1:0]           h1_way;
  logic [ENTRY_BITS-1:0]     h1_entry;
  logic [WAY_BITS-1:0]       start_way;

  // SRAM ports
  logic [ENTRY_BITS-1:0]     read_data [WAYS];
  logic [WAYS-1:0]           write_enable;
  logic [SET_BITS-1:0]       write_address;
  logic [ENTRY_BITS-1:0]     write_data;

  // clear all sets after reset, one per cycle from set 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == SET_BITS'(SETS - 1)) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clearing = clear_active;

  // drive the SRAMs
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      write_enable[w] = (clear_active & reset_n) | (w_valid & w_way[w]);
    end
  end

  assign write_address = clear_active ? clear_address : w_set;
  assign write_data = clear_active ? '0 : w_entry;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .read_enable   (valid_p1),
      .read_address  (set_p1),
      .read_data     (read_data[w]),
      .write_enable  (write_enable[w]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    ({ENTRY_BITS{1'b1}})
    );
  end

  // P2 set matches against the three postcards ahead
  logic ahead1_set;
  logic ahead2_set;
  logic ahead3_set;

  assign ahead1_set = valid_p2 & (set_p1 == set_p2);
  assign ahead2_set = valid_p3 & (set_p1 == set_p3);
  assign ahead3_set = w_valid & (set_p1 == w_set);

  always_ff @(posedge clk_p2) begin
    set_p2 <= set_p1;
    signature_p2 <= signature_p1;
    port_p2 <= port_p1;
    queue_p2 <= queue_p1;
    same_set1_p2 <= ahead1_set;
    hit1_p2 <= ahead1_set & (signature_p1 == signature_p2);
    path1_p2 <= (port_p1 != port_p2) | (queue_p1 != queue_p2);
    same_set2_p2 <= ahead2_set;
    same_set3_p2 <= ahead3_set;
  end

  // Merge the two older writes that the read cannot see: W is written after
  // the read, H1 on the same edge, where the macro returns unknown data.
  logic [ENTRY_BITS-1:0] merged [WAYS];
  logic [AGE_BITS-1:0]   merged_age [WAYS];
  logic [WAYS-1:0]       merged_wrapped;
  logic [AGE_BITS-1:0]   epoch_next;

  assign epoch_next = epoch + 1'b1;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (same_set2_p2 & w_way[w]) begin
        merged[w] = w_entry;
      end else if (same_set3_p2 & h1_way[w]) begin
        merged[w] = h1_entry;
      end else begin
        merged[w] = read_data[w];
      end
      merged_age[w] = merged[w][ENTRY_AGE_LSB +: AGE_BITS];
      merged_wrapped[w] = merged_age[w] > epoch;
    end
  end

  // P3 capture and compare with the postcard
  always_ff @(posedge clk_p3) begin
    set_p3 <= set_p2;
    signature_p3 <= signature_p2;
    port_p3 <= port_p2;
    queue_p3 <= queue_p2;
    bin_p3 <= bin_p2;
    hit1_p3 <= hit1_p2;
    path1_p3 <= path1_p2;
    epoch_parity_p3 <= epoch[0];
    for (int w = 0; w < WAYS; w++) begin
      cap_valid[w] <= merged[w][ENTRY_VALID];
      cap_hit[w] <= merged[w][ENTRY_VALID] & (merged[w][ENTRY_SIGNATURE_LSB +: SIGNATURE_BITS] == signature_p2);
      cap_path[w] <= (merged[w][ENTRY_PORT_LSB +: PORT_BITS] != port_p2) | (merged[w][ENTRY_QUEUE_LSB +: QUEUE_BITS] != queue_p2);
      cap_bin[w] <= merged[w][ENTRY_BIN_LSB +: BIN_BITS];
      cap_count[w] <= merged[w][ENTRY_COUNT_LSB +: COUNT_BITS];
      cap_age_now[w] <= merged_age[w] == epoch;
      cap_age_ahead[w] <= merged_age[w] == epoch_next;
    end
  end

  // The forward flag is cleared between postcards, so that an idle W holds still.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      same_set1_p3 <= 1'b0;
    end else begin
      same_set1_p3 <= valid_p2 & same_set1_p2;
    end
  end

  // Order the ages by distance at this cycle's epoch. An age above the epoch
  // has wrapped and is older than every age at or below it.
  for (genvar i = 0; i < WAYS; i++) begin : g_lower
    for (genvar j = i + 1; j < WAYS; j++) begin : g_upper
      localparam int P = pair_index(i, j);
      always_ff @(posedge clk_p3) begin
        cap_lower_older[P] <= (merged_wrapped[i] & ~merged_wrapped[j]) | (~(merged_wrapped[i] ^ merged_wrapped[j]) & (merged_age[i] < merged_age[j]));
        cap_same_age[P] <= merged_age[i] == merged_age[j];
      end
    end
  end

  // The epoch can have advanced by one since P3. Every distance then grows by
  // one, and a distance of 127 wraps to 0, the newest.
  logic                  epoch_step;
  logic [WAYS-1:0]       forward;
  logic [WAYS-1:0]       hit;
  logic [WAYS-1:0]       hit_first;
  logic                  hit_any;
  logic [WAYS-1:0]       free;
  logic [WAYS-1:0]       free_first;
  logic                  free_any;
  logic [WAYS-1:0]       forward_same_age;
  logic [WAYS-1:0]       forward_older;
  logic [PAIRS-1:0]      lower_beats;
  logic [WAYS-1:0]       oldest;
  logic [WAYS-1:0]       victim;
  logic [WAYS-1:0]       chosen;

  assign epoch_step = epoch[0] ^ epoch_parity_p3;

  // forward W, the postcard one ahead, into its way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      forward[w] = same_set1_p3 & w_way[w];
      hit[w] = forward[w] ? hit1_p3 : cap_hit[w];
      free[w] = ~forward[w] & ~cap_valid[w];
    end
  end

  assign hit_first = lowest(hit);
  assign hit_any = |hit;
  assign free_first = lowest(free);
  assign free_any = |free;

  // W was written at the P3 epoch, so its distance is the epoch step
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      forward_same_age[w] = cap_age_now[w];
      forward_older[w] = epoch_step & cap_age_ahead[w];
    end
  end

  // compare every pair of ways, each source in parallel, and select the result
  for (genvar i = 0; i < WAYS; i++) begin : g_order_lower
    for (genvar j = i + 1; j < WAYS; j++) begin : g_order_upper
      localparam int P = pair_index(i, j);
      logic first;
      logic older;
      logic table_beats;
      logic forward_lower_beats;
      logic forward_upper_beats;
      assign first = lower_first(i, j, start_way);
      assign older = epoch_step ? ((cap_lower_older[P] | cap_age_ahead[j]) & ~cap_age_ahead[i]) : cap_lower_older[P];
      assign table_beats = older | (cap_same_age[P] & first);
      assign forward_lower_beats = forward_older[j] | (forward_same_age[j] & first);
      assign forward_upper_beats = ~(forward_older[i] | (forward_same_age[i] & ~first));
      assign lower_beats[P] = forward[i] ? forward_lower_beats : (forward[j] ? forward_upper_beats : table_beats);
    end
  end

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < WAYS; j++) begin
        if (j > i) begin
          oldest[i] = oldest[i] & lower_beats[pair_index(i, j)];
        end else if (j < i) begin
          oldest[i] = oldest[i] & ~lower_beats[pair_index(j, i)];
        end
      end
    end
  end

  assign victim = free_any ? free_first : oldest;
  assign chosen = hit_any ? hit_first : victim;

  // check the bin against the threshold on both sides
  logic [BIN_BITS:0]   bin_upper;
  logic                bin_lower_valid;
  logic [BIN_BITS-1:0] bin_lower;
  logic                threshold_on;

  assign bin_upper = {1'b0, bin_p3} + {1'b0, threshold};
  assign bin_lower_valid = bin_p3 >= threshold;
  assign bin_lower = bin_p3 - threshold;
  assign threshold_on = threshold != 8'd0;

  function automatic logic exceeds(input logic [BIN_BITS-1:0] reported,
                                   input logic [BIN_BITS:0] upper,
                                   input logic lower_valid,
                                   input logic [BIN_BITS-1:0] lower);
    return ({1'b0, reported} >= upper) | (lower_valid & (reported <= lower));
  endfunction

  // select the fields of the hit way and of the victim
  logic [BIN_BITS-1:0]   w_bin;
  logic [COUNT_BITS-1:0] w_count;
  logic                  hit_forward;
  logic                  victim_forward;
  logic [BIN_BITS-1:0]   old_bin;
  logic [COUNT_BITS-1:0] hit_count;
  logic                  path_change;
  logic                  bin_change;
  logic [COUNT_BITS-1:0] evicted_count;

  assign w_bin = w_entry[ENTRY_BIN_LSB +: BIN_BITS];
  assign w_count = w_entry[ENTRY_COUNT_LSB +: COUNT_BITS];
  assign hit_forward = |(hit_first & forward);
  assign victim_forward = |(victim & forward);

  always_comb begin : select_fields
    logic [BIN_BITS-1:0]   table_bin;
    logic [COUNT_BITS-1:0] table_count;
    logic                  table_path;
    logic                  table_exceeds;
    logic [COUNT_BITS-1:0] table_evicted;
    table_bin = '0;
    table_count = '0;
    table_path = 1'b0;
    table_exceeds = 1'b0;
    table_evicted = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_first[w] & ~forward[w]) begin
        table_bin = table_bin | cap_bin[w];
        table_count = table_count | increment(cap_count[w]);
        table_path = table_path | cap_path[w];
        table_exceeds = table_exceeds | exceeds(cap_bin[w], bin_upper, bin_lower_valid, bin_lower);
      end
      if (victim[w] & ~forward[w]) begin
        table_evicted = table_evicted | cap_count[w];
      end
    end
    old_bin = hit_forward ? w_bin : table_bin;
    hit_count = hit_forward ? increment(w_count) : table_count;
    path_change = hit_forward ? path1_p3 : table_path;
    bin_change = threshold_on & (hit_forward ? exceeds(w_bin, bin_upper, bin_lower_valid, bin_lower) : table_exceeds);
    evicted_count = victim_forward ? w_count : table_evicted;
  end

  // build the new entry
  logic                  keep_bin;
  logic [BIN_BITS-1:0]   reported_bin;
  logic [COUNT_BITS-1:0] new_count;
  logic [ENTRY_BITS-1:0] new_entry;

  assign keep_bin = hit_any & ~path_change & ~bin_change;
  assign reported_bin = keep_bin ? old_bin : bin_p3;
  assign new_count = hit_any ? hit_count : COUNT_BITS'(1);
  assign new_entry = {1'b1, signature_p3, reported_bin, port_p3, queue_p3, new_count, epoch};

  // W loads every cycle; its valid alone qualifies it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= valid_p3;
    end
    w_set <= set_p3;
    w_way <= chosen;
    w_entry <= new_entry;
    h1_way <= w_way;
    h1_entry <= w_entry;
  end

  // advance the start way on every miss
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_way <= '0;
    end else if (valid_p3 & ~hit_any) begin
      start_way <= (start_way == WAY_BITS'(WAYS - 1)) ? '0 : start_way + 1'b1;
    end
  end

  // register the decision
  always_ff @(posedge clk_p4) begin
    decision_hit <= hit_any;
    decision_path <= path_change;
    decision_bin <= bin_change;
    decision_evicted <= ~free_any;
    decision_old_bin <= old_bin;
    decision_evicted_count <= evicted_count;
  end

  // A record always carries the new bin as the reported bin.
  assign decision_valid = w_valid;
  assign decision_reported_bin = w_bin;

endmodule
