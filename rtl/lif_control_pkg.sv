// ----------------------------------------------------------------------------
// lif_control_pkg.sv    Staged item, phase and result codes
// ----------------------------------------------------------------------------

package lif_control_pkg;

  // ==========================================================================
  // Staged item
  // ==========================================================================

  typedef struct packed {
    logic                           new_present;
    logic [lif_pkg::PLACE_BITS-1:0] new_place;
    logic [lif_pkg::ENTRY_BITS-1:0] new_entry;
    logic                           old_present;
    logic [lif_pkg::PLACE_BITS-1:0] old_place;
    logic [lif_pkg::ENTRY_BITS-1:0] old_entry;
  } stage_item_t;

  // Items in a queue, 0 to QUEUE_DEPTH
  localparam int LEVEL_BITS = $clog2(lif_pkg::QUEUE_DEPTH + 1);

  // ==========================================================================
  // Queue kinds
  // ==========================================================================

  localparam int KIND_MAP   = 0;
  localparam int KIND_BANK  = 1;
  localparam int KIND_STASH = 2;

  // Member-map entry bits kept in a slot
  localparam int MAP_ENTRY_BITS = 29;

  // ==========================================================================
  // Engine phase, coded as STATUS.PHASE
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE    = 3'd0,
    PHASE_PREPARE = 3'd1,
    PHASE_FLIP    = 3'd2,
    PHASE_DRAIN   = 3'd3,
    PHASE_RETIRE  = 3'd4,
    PHASE_INIT    = 3'd5
  } phase_t;

  // ==========================================================================
  // Commit result, coded as STATUS.RESULT
  // ==========================================================================

  localparam logic [1:0] RESULT_RUNNING  = 2'd0;
  localparam logic [1:0] RESULT_COMPLETE = 2'd1;
  localparam logic [1:0] RESULT_ABORTED  = 2'd2;
  localparam logic [1:0] RESULT_REJECTED = 2'd3;

  // ==========================================================================
  // CONTROL command bits
  // ==========================================================================

  localparam int CONTROL_COMMIT        = 0;
  localparam int CONTROL_CLEAR_RESET   = 1;
  localparam int CONTROL_FLUSH         = 2;
  localparam int CONTROL_CLEAR_HITS    = 3;
  localparam int CONTROL_CLEAR_MISSES  = 4;
  localparam int CONTROL_FREEZE_MISSES = 5;
  localparam int CONTROL_THAW_MISSES   = 6;

endpackage
