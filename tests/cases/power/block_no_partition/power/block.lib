library (fmc_part_typ) {
  cell (fmc_part) {
    pin (clk) { direction : input; clock : true; }
  }
}
