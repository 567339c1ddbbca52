// Postcard latency correlator

module correlator
  import correlator_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     postcard0_valid,
  input  logic [POSTCARD_BITS-1:0] postcard0_data,
  input  logic                     postcard1_valid,
  input  logic [POSTCARD_BITS-1:0] postcard1_data,
  output logic                     export_tvalid,
  input  logic                     export_tready,
  output logic [511:0]             export_tdata,
  output logic [63:0]              export_tkeep,
  output logic                     export_tlast,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  logic                   core_reset_n;
  logic                   port_reset_n;
  logic                   reg_reset_n;

  logic [1:0]             lane_enable;
  logic [7:0]             threshold;
  logic [6:0]             epoch;
  logic [15:0]            flush_time;
  logic [7:0]             batch_beats;

  logic                   lane0_clearing;
  logic                   lane0_record_valid;
  logic [RECORD_BITS-1:0] lane0_record_data;
  logic                   lane0_postcard;
  logic                   lane0_record;
  logic                   lane0_eviction;
  logic                   lane1_clearing;
  logic                   lane1_record_valid;
  logic [RECORD_BITS-1:0] lane1_record_data;
  logic                   lane1_postcard;
  logic                   lane1_record;
  logic                   lane1_eviction;

  logic [1:0]             read_count;
  logic                   read_first_odd;
  logic [RECORD_BITS-1:0] even_record;
  logic [RECORD_BITS-1:0] odd_record;
  logic [7:0]             buffer_level;
  logic                   lane0_drop;
  logic                   lane1_drop;
  logic                   beat_accepted;
  logic [2:0]             records_accepted;

  logic                   access;
  logic                   access_write;
  logic [7:0]             access_address;
  logic [31:0]            access_wdata;
  logic [31:0]            read_data;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // synchronize each reset into each domain that it resets
  reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_reset_n)
  );

  reset_sync u_reg_reset_core (
    .clk           (clk),
    .async_reset_n (reg_rst_n),
    .sync_reset_n  (port_reset_n)
  );

  reset_sync u_reg_reset (
    .clk           (reg_clk),
    .async_reset_n (reg_rst_n),
    .sync_reset_n  (reg_reset_n)
  );

  // lanes
  lane #(
    .WAYS (WAYS),
    .LANE (1'b0)
  ) u_lane0 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .postcard_valid (postcard0_valid),
    .postcard_data  (postcard0_data),
    .enable         (lane_enable[0]),
    .threshold      (threshold),
    .epoch          (epoch),
    .clearing       (lane0_clearing),
    .record_valid   (lane0_record_valid),
    .record_data    (lane0_record_data),
    .count_postcard (lane0_postcard),
    .count_record   (lane0_record),
    .count_eviction (lane0_eviction)
  );

  lane #(
    .WAYS (WAYS),
    .LANE (1'b1)
  ) u_lane1 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .postcard_valid (postcard1_valid),
    .postcard_data  (postcard1_data),
    .enable         (lane_enable[1]),
    .threshold      (threshold),
    .epoch          (epoch),
    .clearing       (lane1_clearing),
    .record_valid   (lane1_record_valid),
    .record_data    (lane1_record_data),
    .count_postcard (lane1_postcard),
    .count_record   (lane1_record),
    .count_eviction (lane1_eviction)
  );

  // buffer and export
  batch_buffer u_buffer (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .export_tready  (export_tready),
    .export_tvalid  (export_tvalid),
    .record0_valid  (lane0_record_valid),
    .record0_data   (lane0_record_data),
    .record1_valid  (lane1_record_valid),
    .record1_data   (lane1_record_data),
    .read_count     (read_count),
    .read_first_odd (read_first_odd),
    .even_record    (even_record),
    .odd_record     (odd_record),
    .level          (buffer_level),
    .drop0          (lane0_drop),
    .drop1          (lane1_drop)
  );

  stream_export u_export (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .export_tready    (export_tready),
    .read_count       (read_count),
    .read_first_odd   (read_first_odd),
    .even_record      (even_record),
    .odd_record       (odd_record),
    .level            (buffer_level),
    .flush_time       (flush_time),
    .batch_beats      (batch_beats),
    .export_tvalid    (export_tvalid),
    .export_tdata     (export_tdata),
    .export_tkeep     (export_tkeep),
    .export_tlast     (export_tlast),
    .beat_accepted    (beat_accepted),
    .records_accepted (records_accepted)
  );

  // register port and registers
  reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_reset_n    (reg_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .port_reset_n   (port_reset_n),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

  control_regs u_regs (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .read_data        (read_data),
    .lane0_postcard   (lane0_postcard),
    .lane0_record     (lane0_record),
    .lane0_drop       (lane0_drop),
    .lane0_eviction   (lane0_eviction),
    .lane1_postcard   (lane1_postcard),
    .lane1_record     (lane1_record),
    .lane1_drop       (lane1_drop),
    .lane1_eviction   (lane1_eviction),
    .beat_accepted    (beat_accepted),
    .records_accepted (records_accepted),
    .clearing         (lane0_clearing | lane1_clearing),
    .buffer_level     (buffer_level),
    .lane_enable      (lane_enable),
    .threshold        (threshold),
    .epoch            (epoch),
    .flush_time       (flush_time),
    .batch_beats      (batch_beats)
  );

endmodule
