// Batch buffer

module batch_buffer
  import correlator_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   export_tready,
  input  logic                   export_tvalid,
  input  logic                   record0_valid,
  input  logic [RECORD_BITS-1:0] record0_data,
  input  logic                   record1_valid,
  input  logic [RECORD_BITS-1:0] record1_data,
  output logic [1:0]             read_count,
  output logic                   read_first_odd,
  output logic [RECORD_BITS-1:0] even_record,
  output logic [RECORD_BITS-1:0] odd_record,
  output logic [7:0]             level,
  output logic                   drop0,
  output logic                   drop1
);

  localparam int HALF_BITS = RECORD_BITS / 2;
  localparam logic [7:0] STALL_LIMIT = 8'd254;

  logic [7:0]                       write_index;
  logic [7:0]                       read_index;

  logic                             holds_one;
  logic                             holds_two;
  logic [1:0]                       read_take;
  logic [1:0]                       bank_wanted;
  logic [1:0]                       bank_read_enable;
  logic [1:0][SET_BITS-1:0]         bank_read_address;
  logic [3:0][HALF_BITS-1:0]        sram_read_data;

  logic [1:0]                       write_count_ready;
  logic                             keep0_stall;
  logic                             keep1_stall;
  logic [1:0]                       write_count_stall;
  logic [1:0]                       bank_write_enable;
  logic [1:0][SET_BITS-1:0]         bank_write_address;
  logic [1:0][RECORD_BITS-1:0]      bank_write_data;

  logic [7:0]                       level_ready;
  logic [7:0]                       level_stall;
  logic [27:0]                      state_ready;
  logic [27:0]                      state_held;
  logic [27:0]                      state_stall;
  logic [27:0]                      state_next;

  // read from the head in both banks
  // A read is issued in every cycle in which the output slice is free at its end, that is with
  // export_tready high or export_tvalid low, and the buffer holds a record. Both outcomes of
  // export_tready come from registered state, and export_tready chooses in the last gate before
  // the SRAMs' read enables.
  assign holds_one = (level != 8'd0);
  assign holds_two = (level[7:1] != 7'd0);
  assign read_take = holds_two ? 2'd2 : {1'b0, holds_one};
  assign bank_wanted[0] = holds_two | (holds_one & !read_index[0]);
  assign bank_wanted[1] = holds_two | (holds_one & read_index[0]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_read_choice
    ready_choice u_read_choice (
      .ready      (export_tready),
      .when_ready (bank_wanted[bank]),
      .when_stall (!export_tvalid & bank_wanted[bank]),
      .choice     (bank_read_enable[bank])
    );
  end

  assign bank_read_address[0] = read_index[7:1] + {6'd0, read_index[0]};
  assign bank_read_address[1] = read_index[7:1];

  // write the first record at the tail and the second one behind it
  assign bank_write_enable[0] = write_index[0] ? (record0_valid & record1_valid) : (record0_valid | record1_valid);
  assign bank_write_enable[1] = write_index[0] ? (record0_valid | record1_valid) : (record0_valid & record1_valid);
  assign bank_write_address[0] = write_index[7:1] + {6'd0, write_index[0]};
  assign bank_write_address[1] = write_index[7:1];
  assign bank_write_data[0] = (!write_index[0] & record0_valid) ? record0_data : record1_data;
  assign bank_write_data[1] = (write_index[0] & record0_valid) ? record0_data : record1_data;

  // banks of two SRAMs, low half first
  for (genvar i = 0; i < 4; i++) begin : g_sram
    sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .read_enable   (bank_read_enable[i / 2]),
      .read_address  (bank_read_address[i / 2]),
      .read_data     (sram_read_data[i]),
      .write_enable  (bank_write_enable[i / 2]),
      .write_address (bank_write_address[i / 2]),
      .write_data    (bank_write_data[i / 2][HALF_BITS * (i % 2) +: HALF_BITS]),
      .write_mask    ({HALF_BITS{1'b1}})
    );
  end

  assign even_record = {sram_read_data[1], sram_read_data[0]};
  assign odd_record = {sram_read_data[3], sram_read_data[2]};

  // keep records while the reserve is free, or always in a read cycle
  // The reserve keeps the level at 254 or less at every edge, so a read cycle
  // has room for both records and the slots behind the tail are never in use.
  // The SRAM writes therefore go ahead on the record valids alone, and
  // the read cycle only reaches the pointers and the drop flags.
  assign write_count_ready = {1'b0, record0_valid} + {1'b0, record1_valid};
  assign keep0_stall = record0_valid & (level < STALL_LIMIT);
  assign keep1_stall = record1_valid & (record0_valid ? (level < STALL_LIMIT - 8'd1) : (level < STALL_LIMIT));
  assign write_count_stall = {1'b0, keep0_stall} + {1'b0, keep1_stall};

  // next pointers and flags of a read cycle and of a stall
  assign level_ready = level + {6'd0, write_count_ready} - {6'd0, read_take};
  assign level_stall = level + {6'd0, write_count_stall};

  assign state_ready = {level_ready,
                        write_index + {6'd0, write_count_ready},
                        read_index + {6'd0, read_take},
                        read_take,
                        2'b00};
  assign state_held = {level_stall,
                       write_index + {6'd0, write_count_stall},
                       read_index,
                       2'd0,
                       record0_valid & !keep0_stall,
                       record1_valid & !keep1_stall};

  // Both outcomes of export_tready come from registered state: a cycle with export_tready low is
  // a read cycle while export_tvalid is low, and a stall while a beat waits. export_tready chooses
  // in one gate a bit ahead of the registers.
  assign state_stall = export_tvalid ? state_held : state_ready;

  ready_select #(.WIDTH(28)) u_state_choice (
    .ready      (export_tready),
    .when_ready (state_ready),
    .when_stall (state_stall),
    .choice     (state_next)
  );

  // update pointers and flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level <= 8'd0;
      write_index <= 8'd0;
      read_index <= 8'd0;
      read_count <= 2'd0;
      drop0 <= 1'b0;
      drop1 <= 1'b0;
    end else begin
      {level, write_index, read_index, read_count, drop0, drop1} <= state_next;
    end
  end

  // remember the bank of the oldest record read
  always_ff @(posedge clk) begin
    read_first_odd <= read_index[0];
  end

endmodule
