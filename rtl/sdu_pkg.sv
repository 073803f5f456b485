// ----------------------------------------------------------------------------
// sdu_pkg.sv             Shared partition constants
// ----------------------------------------------------------------------------

package sdu_pkg;

  // Links a partition
  // The first synthesis gave 20,188 cells with 3 links, 24,198 with 4 and
  // 28,225 with 5, so 3 is nearest the partition's estimate of 21,000.
  localparam int LINKS = 3;

  // Crossing numbers
  localparam logic [11:0] LAST_CROSSING = 12'd3563;

  // b is later than a when (b - a) mod 3564 lies in 1 to LATER_LIMIT
  localparam int LATER_LIMIT = 1781;

  // Route queue
  // Four entries can be in flight behind the aligner (its output register
  // and three converter stages) when it issues a fifth, so issue stops at
  // 60 entries to keep a queue within its 64 SRAM words.
  localparam logic [6:0] QUEUE_STOP_LEVEL = 7'd60;

endpackage
