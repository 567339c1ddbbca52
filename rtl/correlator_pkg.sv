// Correlator constants

package correlator_pkg;

  // postcard fields
  localparam int POSTCARD_BITS = 224;
  localparam int KEY_BITS = 104;
  localparam int KEY_LSB = 120;
  localparam int INGRESS_LSB = 72;
  localparam int EGRESS_LSB = 24;
  localparam int TIMESTAMP_BITS = 48;
  localparam int PORT_LSB = 8;
  localparam int PORT_BITS = 16;
  localparam int QUEUE_BITS = 8;

  // table geometry and entry fields
  localparam int SETS = 128;
  localparam int SET_BITS = 7;
  localparam int SIGNATURE_BITS = 16;
  localparam int BIN_BITS = 8;
  localparam int COUNT_BITS = 8;
  localparam int AGE_BITS = 7;
  localparam int ENTRY_BITS = 64;
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_SIGNATURE_LSB = 47;
  localparam int ENTRY_BIN_LSB = 39;
  localparam int ENTRY_PORT_LSB = 23;
  localparam int ENTRY_QUEUE_LSB = 15;
  localparam int ENTRY_COUNT_LSB = 7;
  localparam int ENTRY_AGE_LSB = 0;

  // record fields
  localparam int RECORD_BITS = 128;
  localparam int RECORD_KEY_LSB = 24;
  localparam int RECORD_BIN_LSB = 16;
  localparam int RECORD_AUX_LSB = 8;
  localparam int RECORD_KIND_LSB = 6;
  localparam int RECORD_LANE = 5;
  localparam int RECORD_EVICTED = 4;

  localparam logic [1:0] KIND_NEW = 2'd1;
  localparam logic [1:0] KIND_BIN = 2'd2;
  localparam logic [1:0] KIND_PATH = 2'd3;

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_EPOCH_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_FLUSH_TIME = 8'h04;
  localparam logic [7:0] ADDR_BATCH_BEATS = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_EPOCH = 8'h07;
  localparam logic [7:0] ADDR_LANE0_POSTCARDS = 8'h10;
  localparam logic [7:0] ADDR_LANE0_RECORDS = 8'h11;
  localparam logic [7:0] ADDR_LANE0_DROPS = 8'h12;
  localparam logic [7:0] ADDR_LANE0_EVICTIONS = 8'h13;
  localparam logic [7:0] ADDR_LANE1_POSTCARDS = 8'h18;
  localparam logic [7:0] ADDR_LANE1_RECORDS = 8'h19;
  localparam logic [7:0] ADDR_LANE1_DROPS = 8'h1A;
  localparam logic [7:0] ADDR_LANE1_EVICTIONS = 8'h1B;
  localparam logic [7:0] ADDR_EXPORT_BEATS = 8'h20;
  localparam logic [7:0] ADDR_EXPORT_RECORDS = 8'h21;

  localparam logic [31:0] ID_VALUE = 32'h4C54_4302;

  // reset values
  localparam logic [1:0] CONTROL_RESET = 2'b11;
  localparam logic [7:0] THRESHOLD_RESET = 8'd4;
  localparam logic [4:0] EPOCH_SHIFT_RESET = 5'd20;
  localparam logic [15:0] FLUSH_TIME_RESET = 16'd64;
  localparam logic [7:0] BATCH_BEATS_RESET = 8'd16;

endpackage
