// ---------------------------------------------------------------------------
// adm_pkg.sv  Calpe-ADM widths and sizing parameter
// ---------------------------------------------------------------------------

package adm_pkg;

  // Sizing
  localparam int REL_DEPTH        = 4;

  // Ports and queues
  localparam int PORTS            = 32;
  localparam int QUADS            = 8;
  localparam int LANES            = 4;
  localparam int QUEUES           = 32;

  // Field widths
  localparam int SIZE_W           = 7;
  localparam int CLASS_W          = 5;
  localparam int PORT_W           = 5;
  localparam int TAG_W            = 15;
  localparam int CHARGE_W         = 13;
  localparam int DEPTH_W          = 22;
  localparam int STAT_W           = 12;
  localparam int WORD_W           = 46;
  localparam int POOL_SIZE_W      = 20;
  localparam int FREE_W           = 26;
  localparam int DELTA_W          = 25;
  localparam int SHARED_W         = 32;

  // Configuration operations
  localparam logic [1:0] OP_COUNTER_READ = 2'd0;
  localparam logic [1:0] OP_PROFILE_READ = 2'd1;
  localparam logic [1:0] OP_PROFILE_WRITE = 2'd2;

  // Pipeline
  localparam int WRITEBACK_LAG    = 10;
  localparam int SWEEP_CYCLES     = 32;
  localparam int STARVE_CYCLES    = 32;

endpackage
