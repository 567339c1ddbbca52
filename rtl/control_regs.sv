// Control registers and counters

module control_regs
  import correlator_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,
  input  logic        lane0_postcard,
  input  logic        lane0_record,
  input  logic        lane0_drop,
  input  logic        lane0_eviction,
  input  logic        lane1_postcard,
  input  logic        lane1_record,
  input  logic        lane1_drop,
  input  logic        lane1_eviction,
  input  logic        beat_accepted,
  input  logic [2:0]  records_accepted,
  input  logic        clearing,
  input  logic [7:0]  buffer_level,
  output logic [1:0]  lane_enable,
  output logic [7:0]  threshold,
  output logic [6:0]  epoch,
  output logic [15:0] flush_time,
  output logic [7:0]  batch_beats
);

  localparam int COUNTERS = 10;
  localparam logic [8*COUNTERS-1:0] COUNTER_ADDRESS = {
    ADDR_EXPORT_RECORDS,
    ADDR_EXPORT_BEATS,
    ADDR_LANE1_EVICTIONS,
    ADDR_LANE1_DROPS,
    ADDR_LANE1_RECORDS,
    ADDR_LANE1_POSTCARDS,
    ADDR_LANE0_EVICTIONS,
    ADDR_LANE0_DROPS,
    ADDR_LANE0_RECORDS,
    ADDR_LANE0_POSTCARDS
  };

  logic [4:0]                 epoch_shift;
  logic [30:0]                prescaler;
  logic [COUNTERS-1:0][31:0]  counter;
  logic                       dropped;

  logic                       write_strobe;
  logic [30:0]                epoch_mask;
  logic                       epoch_step;
  logic [COUNTERS-1:0][2:0]   increment;
  logic [COUNTERS-1:0]        clear;
  logic [31:0]                counter_read;

  assign write_strobe = access & access_write;

  // write configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_enable <= CONTROL_RESET;
      threshold <= THRESHOLD_RESET;
      epoch_shift <= EPOCH_SHIFT_RESET;
      flush_time <= FLUSH_TIME_RESET;
      batch_beats <= BATCH_BEATS_RESET;
    end else if (write_strobe) begin
      if (access_address == ADDR_CONTROL) begin
        lane_enable <= access_wdata[1:0];
      end
      if (access_address == ADDR_THRESHOLD) begin
        threshold <= access_wdata[7:0];
      end
      if (access_address == ADDR_EPOCH_SHIFT) begin
        epoch_shift <= access_wdata[4:0];
      end
      if (access_address == ADDR_FLUSH_TIME) begin
        flush_time <= access_wdata[15:0];
      end
      if (access_address == ADDR_BATCH_BEATS) begin
        batch_beats <= access_wdata[7:0];
      end
    end
  end

  // advance the epoch when the low k bits of the prescaler are all ones
  assign epoch_mask = ~(31'h7FFF_FFFF << epoch_shift);
  assign epoch_step = &(prescaler | ~epoch_mask);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prescaler <= 31'd0;
      epoch <= 7'd0;
    end else begin
      prescaler <= prescaler + 31'd1;
      epoch <= epoch + {6'd0, epoch_step};
    end
  end

  // collect the events of each counter
  assign increment[0] = {2'd0, lane0_postcard};
  assign increment[1] = {2'd0, lane0_record};
  assign increment[2] = {2'd0, lane0_drop};
  assign increment[3] = {2'd0, lane0_eviction};
  assign increment[4] = {2'd0, lane1_postcard};
  assign increment[5] = {2'd0, lane1_record};
  assign increment[6] = {2'd0, lane1_drop};
  assign increment[7] = {2'd0, lane1_eviction};
  assign increment[8] = {2'd0, beat_accepted};
  assign increment[9] = records_accepted;

  // count, or restart from this cycle's events on a write
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign clear[i] = write_strobe & (access_address == COUNTER_ADDRESS[8*i +: 8]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counter[i] <= 32'd0;
      end else if (clear[i]) begin
        counter[i] <= {29'd0, increment[i]};
      end else begin
        counter[i] <= counter[i] + {29'd0, increment[i]};
      end
    end
  end

  // hold a drop until a write of STATUS[1] clears it
  // A drop in the clearing write's cycle wins, so that no drop goes unseen.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped <= 1'b0;
    end else if (lane0_drop | lane1_drop) begin
      dropped <= 1'b1;
    end else if (write_strobe && access_address == ADDR_STATUS && access_wdata[1]) begin
      dropped <= 1'b0;
    end
  end

  // select the counter read
  always_comb begin
    counter_read = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (access_address == COUNTER_ADDRESS[8*i +: 8]) begin
        counter_read = counter[i];
      end
    end
  end

  // read
  always_comb begin
    case (access_address)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CONTROL: read_data = {30'd0, lane_enable};
      ADDR_THRESHOLD: read_data = {24'd0, threshold};
      ADDR_EPOCH_SHIFT: read_data = {27'd0, epoch_shift};
      ADDR_FLUSH_TIME: read_data = {16'd0, flush_time};
      ADDR_BATCH_BEATS: read_data = {24'd0, batch_beats};
      ADDR_STATUS: read_data = {7'd0, 1'b0, buffer_level, 14'd0, dropped, clearing};
      ADDR_EPOCH: read_data = {25'd0, epoch};
      default: read_data = counter_read;
    endcase
  end

endmodule
