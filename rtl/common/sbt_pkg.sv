// ============================================================================
// sbt_pkg.sv : tracker-wide sizes and constants
// ============================================================================
package sbt_pkg;

  // Sizing
  localparam int DESCRIPTORS     = 36;   // batch descriptors per engine, also the in-flight limit
  localparam int LANES           = 4;
  localparam int ENGINES         = 4;

  // Field widths
  localparam int TAG_W           = 8;
  localparam int DRAW_W          = 16;
  localparam int INST_W          = 16;
  localparam int PRIM_W          = 32;
  localparam int OFFSET_W        = 16;
  localparam int LENGTH_W        = 16;
  localparam int RUN_W           = 64;   // {draw, instance, offset, length}
  localparam int RUN_COUNT_W     = 17;   // runs in one batch
  localparam int GRANT_W         = 6;    // runs granted by one request, 1 to MAX_GRANT
  localparam int LIMIT_W         = 6;
  localparam int COUNTER_W       = 32;

  // Run table: 4 banks of 128 entries
  localparam int RUN_BANKS       = 4;
  localparam int RUN_BANK_DEPTH  = 128;
  localparam int RUN_TABLE_DEPTH = RUN_BANKS * RUN_BANK_DEPTH;

  // Runs and requests
  localparam int MAX_RUN_LENGTH  = 16;   // a run closes at 16 primitives
  localparam int MAX_GRANT       = 32;   // runs per request
  localparam int MAX_REQUESTS    = 8;    // outstanding requests per engine
  localparam int DONE_CREDITS    = 8;    // closed-batch notices per engine in the merge
  localparam int ENGINE_RESPONSE_CYCLES = 4;  // req_valid at the engine port to the first run beat at its port

  // Merge buffers
  localparam int PREFETCH_BANKS  = 4;
  localparam int PREFETCH_DEPTH  = 64;
  localparam int PREFETCH_RUNS   = PREFETCH_BANKS * PREFETCH_DEPTH;
  localparam int BASE_QUEUE      = 16;   // batches held in the prefetch buffers
  localparam int ORDER_WORDS     = 128;  // two headers a word
  localparam int HEADER_W        = 10;   // {engine, tag}

  // Register file
  localparam logic [31:0] VERSION = 32'h5342_0100;

endpackage
