/* Test view of the view limit check, written by hand in the layout of
   write_timing_model's output. */
library (tiny_slow) {
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  cell ("tiny") {
    pin("a") {
      direction : input;
      max_transition : 320.0000;
      capacitance : 0.6000;
    }
    pin("clk") {
      direction : input;
      max_transition : 320.0000;
      capacitance : 0.5000;
    }
    pin("y") {
      direction : output;
      max_capacitance : 45.0735;
      capacitance : 1.1000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
