library (unclosed) {
  cell (ram) {
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
      }
    }
  }
