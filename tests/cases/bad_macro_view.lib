/* A register-file view cut off inside its clock pin's power group. */
library (bad_macro_view) {
  cell (bad_macro) {
    pin (clk) {
      direction : input;
      internal_power () {
        rise_power (scalar) {
          values ("1.0");
        }
