// Counts that the macro models keep for the bench, which reads them here
// rather than through names inside the DUT, since the netlists rename those
package erft_model_counters_pkg;

  // Cycles with chip enable high, for each histogram bank (the fakeram_256x64
  // in g_bank[b])
  int unsigned bank_enables[2] = '{0, 0};

endpackage
