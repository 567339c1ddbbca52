// Stream export

module stream_export
  import correlator_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   export_tready,
  input  logic [1:0]             read_count,
  input  logic                   read_first_odd,
  input  logic [RECORD_BITS-1:0] even_record,
  input  logic [RECORD_BITS-1:0] odd_record,
  input  logic [7:0]             level,
  input  logic [15:0]            flush_time,
  input  logic [7:0]             batch_beats,
  output logic                   export_tvalid,
  output logic [511:0]           export_tdata,
  output logic [63:0]            export_tkeep,
  output logic                   export_tlast,
  output logic                   beat_accepted,
  output logic [2:0]             records_accepted
);

  logic [2:0][RECORD_BITS-1:0] assembly;
  logic [1:0]                  assembly_count;
  logic [3:0]                  keep;
  logic [15:0]                 held_cycles;
  logic [7:0]                  batch_count;

  logic [2:0]                  available;
  logic [3:0][RECORD_BITS-1:0] lined;
  logic [RECORD_BITS-1:0]      leftover;
  logic [8:0]                  held;
  logic                        holding_few;
  logic [16:0]                 held_cycles_next;
  logic                        flush_due;
  logic                        beat_full;
  logic                        partial_due;
  logic                        load;
  logic                        load_stall;
  logic                        load_ready;
  logic [7:0]                  batch_step;
  logic [15:0]                 held_ready;
  logic [15:0]                 held_stall;
  logic [31:0]                 state_ready;
  logic [31:0]                 state_stall;
  logic [31:0]                 state_next;
  logic                        batch_end;
  logic                        last_next;
  logic [3:0]                  keep_next;
  logic [2:0]                  keep_count;
  logic                        assembly_clk;
  logic                        output_clk;

  // line up the waiting records ahead of the ones arriving from the SRAMs
  // The older of two arriving records comes from the bank of the first index
  // read, so each slot picks its bank from that and the number waiting.
  assign available = {1'b0, assembly_count} + {1'b0, read_count};
  assign lined[0] = (assembly_count != 2'd0) ? assembly[0] : (read_first_odd ? odd_record : even_record);
  assign lined[1] = (assembly_count > 2'd1) ? assembly[1] : ((read_first_odd ^ (assembly_count == 2'd0)) ? odd_record : even_record);
  assign lined[2] = (assembly_count > 2'd2) ? assembly[2] : ((read_first_odd ^ (assembly_count != 2'd2)) ? odd_record : even_record);
  assign lined[3] = (read_first_odd ^ (assembly_count != 2'd3)) ? odd_record : even_record;
  assign leftover = read_first_odd ? even_record : odd_record;

  // time the records held while fewer than a beat are left
  assign held = {1'b0, level} + {6'd0, available};
  assign holding_few = (held != 9'd0) & (held < 9'd4);
  assign held_cycles_next = {1'b0, held_cycles} + 17'd1;
  assign flush_due = holding_few & (held_cycles_next >= {1'b0, flush_time});

  // form a beat
  // A read is issued only in a cycle at whose end the output register is free
  // (export_tready high or export_tvalid low), and a beat loaded at that edge
  // leaves at most one record in the assembly. So at most three records are
  // available while the output register holds a beat, and a full beat always
  // finds the output register free. A partial beat is due only once no record
  // is left in the SRAMs, which the reads empty while the output register is
  // free.
  assign beat_full = available[2];
  assign partial_due = flush_due & (level == 8'd0);

  // Load the output slice
  // The output slice's clock gate sits high in the tree, so its enable is captured early. Both
  // outcomes of export_tready come from registered state: load_stall with export_tready at 0 and
  // load_ready with it at 1. export_tready then chooses in the last gate before the enable, kept
  // as a module of its own so that synthesis leaves it there. load equals
  // beat_full | ((!export_tvalid | export_tready) & partial_due): a partial beat loads only into
  // a free output slice.
  assign load_stall = beat_full | (!export_tvalid & partial_due);
  assign load_ready = beat_full | partial_due;

  ready_choice u_load_choice (
    .ready      (export_tready),
    .when_ready (load_ready),
    .when_stall (load_stall),
    .choice     (load)
  );

  // mark the last beat of a batch
  assign batch_end = (batch_count >= batch_beats - 8'd1);
  assign last_next = !beat_full | ((available == 3'd4) & (level == 8'd0)) | batch_end;

  // mark the records present
  assign keep_next[0] = (available != 3'd0);
  assign keep_next[1] = (available > 3'd1);
  assign keep_next[2] = (available > 3'd2);
  assign keep_next[3] = beat_full;

  // gate the assembly on arriving records and the output slice on a load
  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (read_count != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // keep the records left over
  always_ff @(posedge assembly_clk) begin
    assembly[0] <= (available == 3'd5) ? leftover : lined[0];
    assembly[1] <= lined[1];
    assembly[2] <= lined[2];
  end

  // load the output slice
  always_ff @(posedge output_clk) begin
    export_tdata <= lined;
  end

  // Next state of the registers that a load moves
  // tkeep, tlast, the counts and the valid are prepared for each outcome of export_tready, with
  // load_ready and with load_stall, and export_tready chooses between them in one gate a bit
  // (ready_select) ahead of the registers, as for the output slice's clock gate. The assembly
  // count is cleared by a load of a partial beat; the held cycles restart on it; the batch count
  // steps on each load and restarts after the last beat of a batch; the valid rises on a load and
  // stays high until the beat is taken.
  assign batch_step = last_next ? 8'd0 : batch_count + 8'd1;
  assign held_ready = (!holding_few | (load_ready & !beat_full)) ? 16'd0 :
                      (!held_cycles_next[16] ? held_cycles_next[15:0] : held_cycles);
  assign held_stall = (!holding_few | (load_stall & !beat_full)) ? 16'd0 :
                      (!held_cycles_next[16] ? held_cycles_next[15:0] : held_cycles);
  assign state_ready = {load_ready ? keep_next : keep,
                        load_ready ? last_next : export_tlast,
                        beat_full ? {1'b0, available[0]} : (load_ready ? 2'd0 : available[1:0]),
                        held_ready,
                        load_ready ? batch_step : batch_count,
                        load_ready};
  assign state_stall = {load_stall ? keep_next : keep,
                        load_stall ? last_next : export_tlast,
                        beat_full ? {1'b0, available[0]} : (load_stall ? 2'd0 : available[1:0]),
                        held_stall,
                        load_stall ? batch_step : batch_count,
                        load_stall | export_tvalid};

  ready_select #(.WIDTH(32)) u_state_choice (
    .ready      (export_tready),
    .when_ready (state_ready),
    .when_stall (state_stall),
    .choice     (state_next)
  );

  // keep tkeep and tlast known from reset on the ungated clock, and update counts and the valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      keep <= 4'd0;
      export_tlast <= 1'b0;
      assembly_count <= 2'd0;
      held_cycles <= 16'd0;
      batch_count <= 8'd0;
      export_tvalid <= 1'b0;
    end else begin
      {keep, export_tlast, assembly_count, held_cycles, batch_count, export_tvalid} <= state_next;
    end
  end

  assign export_tkeep = {{16{keep[3]}}, {16{keep[2]}}, {16{keep[1]}}, {16{keep[0]}}};

  // count accepted beats and records
  assign keep_count = {2'd0, keep[0]} + {2'd0, keep[1]} + {2'd0, keep[2]} + {2'd0, keep[3]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_accepted <= 1'b0;
      records_accepted <= 3'd0;
    end else begin
      beat_accepted <= export_tvalid & export_tready;
      records_accepted <= (export_tvalid & export_tready) ? keep_count : 3'd0;
    end
  end

endmodule

// The last gate of a path from export_tready: when_stall implies when_ready, so export_tready
// passes one AND-OR gate.
module ready_choice (
  input  logic ready,
  input  logic when_ready,
  input  logic when_stall,
  output logic choice
);

  assign choice = when_stall | (ready & when_ready);

endmodule

// The last gate of a path from export_tready to a register: a two-way choice for each bit
module ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             ready,
  input  logic [WIDTH-1:0] when_ready,
  input  logic [WIDTH-1:0] when_stall,
  output logic [WIDTH-1:0] choice
);

  assign choice = ready ? when_ready : when_stall;

endmodule
