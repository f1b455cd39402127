// omnidirectional SUI-1 to SUI-6 tap delays and powers, from the tables of
// "Adaptive equalization in FPGA for WiMax channels", section 3.5.4.
// The SUI-1 table prints -1,5 dB for tap 2. -15 dB is taken here, because
// it gives the table's own rms delay spread of 0.111 us.

localparam int SUI_PROFILES = 6;
localparam int SUI_PATHS = 3;

localparam real SUI_DELAY_US [SUI_PROFILES][SUI_PATHS] = '{
  '{0.0, 0.4, 0.9},
  '{0.0, 0.4, 1.1},
  '{0.0, 0.4, 0.9},
  '{0.0, 1.5, 4.0},
  '{0.0, 4.0, 10.0},
  '{0.0, 14.0, 20.0}
};

localparam real SUI_POWER_DB [SUI_PROFILES][SUI_PATHS] = '{
  '{0.0, -15.0, -20.0},
  '{0.0, -12.0, -15.0},
  '{0.0, -5.0, -10.0},
  '{0.0, -4.0, -8.0},
  '{0.0, -5.0, -10.0},
  '{0.0, -10.0, -14.0}
};
