library (block_case) {
  time_unit : "1ps";
  cell (block_case) {
    pin ("data_in") {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint_template) {
          index_1 ("5.0, 10.0, 20.0");
          values ("12.0, 11.5, 10.0");
        }
      }
    }
    pin ("data_out") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_template) {
          index_1 ("1.0, 4.0");
          values ("50.0");
        }
      }
    }
  }
}
