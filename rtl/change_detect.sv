// Change detection and record register

module change_detect
  import correlator_pkg::*;
#(
  parameter bit LANE = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   clk_record,
  input  logic                   decision_valid,
  input  logic                   decision_hit,
  input  logic                   decision_path,
  input  logic                   decision_bin,
  input  logic                   decision_evicted,
  input  logic [BIN_BITS-1:0]    decision_old_bin,
  input  logic [COUNT_BITS-1:0]  decision_evicted_count,
  input  logic [BIN_BITS-1:0]    decision_reported_bin,
  input  logic [KEY_BITS-1:0]    key,
  output logic                   emit,
  output logic                   eviction,
  output logic                   record_valid,
  output logic [RECORD_BITS-1:0] record_data
);

  logic [1:0]             kind;
  logic [BIN_BITS-1:0]    auxiliary;
  logic                   evicted;
  logic [RECORD_BITS-1:0] record;

  // choose the kind and the auxiliary field
  assign emit = decision_valid & (~decision_hit | decision_path | decision_bin);
  assign evicted = ~decision_hit & decision_evicted;
  assign eviction = decision_valid & evicted;

  always_comb begin
    if (~decision_hit) begin
      kind = KIND_NEW;
      auxiliary = decision_evicted ? decision_evicted_count : '0;
    end else if (decision_path) begin
      kind = KIND_PATH;
      auxiliary = decision_old_bin;
    end else begin
      kind = KIND_BIN;
      auxiliary = decision_old_bin;
    end
  end

  // assemble the fields
  always_comb begin
    record = '0;
    record[RECORD_KEY_LSB +: KEY_BITS] = key;
    record[RECORD_BIN_LSB +: BIN_BITS] = decision_reported_bin;
    record[RECORD_AUX_LSB +: BIN_BITS] = auxiliary;
    record[RECORD_KIND_LSB +: 2] = kind;
    record[RECORD_LANE] = LANE;
    record[RECORD_EVICTED] = evicted;
  end

  // record register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= emit;
    end
  end

  // The lane bit is a constant of the lane and is not taken from the register: synthesis
  // removed that flip-flop, so the SRAM write data of the netlist and of the RTL differed
  // until the first record.
  logic [RECORD_BITS-1:0] record_q;

  always_ff @(posedge clk_record) begin
    record_q <= record;
  end

  always_comb begin
    record_data = record_q;
    record_data[RECORD_LANE] = LANE;
  end

endmodule
