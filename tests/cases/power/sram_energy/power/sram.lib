library (test_sram_typ) {
  capacitive_load_unit (1, pf);
  voltage_unit : "1V";
  leakage_power_unit : "1nW";
  cell (RM_TEST_64x8) {
    memory () {
      type : ram;
      address_width : 6;
      word_width : 8;
    }
    pin (A_CLK) {
      direction : input;
      clock : true;
      internal_power () {
        when : "A_MEN & !A_WEN & A_REN";
        rise_power ("scalar") { values (44.0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "A_MEN & A_WEN & !A_REN";
        rise_power ("scalar") { values (60.0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "A_MEN & A_WEN & A_REN";
        rise_power ("scalar") { values (70.0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "!A_MEN & !A_WEN & A_REN";
        rise_power ("scalar") { values (0.3); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "!A_MEN & !A_WEN & !A_REN";
        rise_power ("scalar") { values (0); }
        fall_power ("scalar") { values (0); }
      }
    }
    pin (A_MEN) { direction : input; }
    pin (A_WEN) { direction : input; }
    pin (A_REN) { direction : input; }
  }
}
