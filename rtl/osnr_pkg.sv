package osnr_pkg;

  localparam int CHANNELS = 40;
  localparam int LANES = 4;
  localparam int CPL = CHANNELS / LANES;
  localparam int SLOTS = 256 / CPL;
  localparam int POS_W = $clog2(CPL);
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int CH_W = 6;

  // valid cycles in a complete block
  localparam int BLOCK_CYCLES = 256 * CPL;
  localparam int VCOUNT_W = $clog2(BLOCK_CYCLES + 1);

  // lane registers from the pilot's take to the bank
  localparam int LANE_DEPTH = 3;

  // block sums
  localparam int SUMC_W = 20;
  localparam int SUMP_W = 28;
  localparam int SUMU_W = 30;

endpackage
