// ----------------------------------------------------------------------------
// lif_engine.sv    Member-change engine, staging queues and table sweep
// ----------------------------------------------------------------------------

module lif_engine
  import lif_pkg::*;
  import lif_control_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_sync_n,
  input  logic                                   scan_en,

  input  logic                                   push_request,
  input  logic                                   control_request,
  input  logic [3:0]                             command,
  input  stage_item_t                            item,

  output logic                                   ports_open,
  output logic [1:0]                             epoch,
  output phase_t                                 phase,
  output logic [1:0]                             result,
  output logic                                   core_reset,
  output logic                                   stage_error,
  output logic [QUEUE_COUNT-1:0][LEVEL_BITS-1:0] queue_level,

  input  logic [3:0]                             epoch_in_use,

  output logic                                   map_wen,
  output logic [PORT_BITS-1:0]                   map_waddr,
  output logic [63:0]                            map_wdata,
  output logic [BANK_MACRO_COUNT-1:0]            bank_wen,
  output logic [7:0][6:0]                        bank_waddr,
  output logic [7:0][63:0]                       bank_wdata,
  output logic                                   stash_wen,
  output logic [STASH_BITS-1:0]                  stash_waddr,
  output logic [47:0]                            stash_wdata
);

  // epoch_in_use comes from a register on the lookup side, so the drain
  // ignores the first cycle after the flip, in which a lookup accepted at
  // the flip edge may not show yet.
  localparam int DRAIN_SETTLE = 1;
  localparam int WAIT_BITS    = 2;
  localparam int SWEEP_BITS   = $clog2(INIT_ROWS);

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic commit;
  logic clear_reset;
  logic flush;
  logic core_reset_left;
  logic stage_error_left;
  logic commit_run;
  logic bad_queue;

  // CLEAR_RESET and FLUSH act first, and COMMIT is judged on what they leave
  assign commit           = control_request & command[CONTROL_COMMIT] & (phase == PHASE_IDLE);
  assign clear_reset      = control_request & command[CONTROL_CLEAR_RESET];
  assign flush            = control_request & command[CONTROL_FLUSH];
  assign core_reset_left  = core_reset & ~clear_reset;
  assign stage_error_left = stage_error & ~flush;
  assign commit_run       = commit & ~core_reset_left & ~stage_error_left;
  assign bad_queue        = push_request & (command >= 4'(QUEUE_COUNT));

  // ==========================================================================
  // Phases
  // ==========================================================================

  logic [QUEUE_COUNT-1:0] walker_busy;
  logic                   walkers_idle;
  logic [WAIT_BITS-1:0]   wait_count;
  logic [3:0]             drain_mask;
  logic                   drained;
  logic                   walk_start;
  logic                   retired;
  logic [SWEEP_BITS-1:0]  sweep_row;
  logic                   sweep_last;

  assign walkers_idle = ~|walker_busy;
  assign drained      = (wait_count == '0) & ~|(epoch_in_use & drain_mask);
  assign walk_start   = commit_run | ((phase == PHASE_DRAIN) & drained);
  assign retired      = (phase == PHASE_RETIRE) & walkers_idle;
  assign sweep_last   = (sweep_row == SWEEP_BITS'(INIT_ROWS - 1));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phase      <= PHASE_INIT;
      wait_count <= '0;
      epoch      <= EPOCH_FIRST;
      drain_mask <= '0;
    end else begin
      case (phase)
        PHASE_INIT: begin
          if (sweep_last) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_IDLE: begin
          if (commit_run) begin
            phase <= PHASE_PREPARE;
          end
        end
        PHASE_PREPARE: begin
          if (walkers_idle) begin
            phase      <= PHASE_FLIP;
            wait_count <= WAIT_BITS'(WRITE_LATENCY - 1);
          end
        end
        PHASE_FLIP: begin
          if (wait_count == '0) begin
            phase      <= PHASE_DRAIN;
            wait_count <= WAIT_BITS'(DRAIN_SETTLE);
            epoch      <= epoch_next(epoch);
            drain_mask <= 4'b0001 << epoch;
          end else begin
            wait_count <= wait_count - WAIT_BITS'(1);
          end
        end
        PHASE_DRAIN: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - WAIT_BITS'(1);
          end else if (drained) begin
            phase <= PHASE_RETIRE;
          end
        end
        PHASE_RETIRE: begin
          if (walkers_idle) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Initialization sweep
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sweep_row  <= '0;
      ports_open <= 1'b0;
    end else if (phase == PHASE_INIT) begin
      sweep_row  <= sweep_row + SWEEP_BITS'(1);
      ports_open <= sweep_last;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [QUEUE_COUNT-1:0] refused;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result      <= RESULT_ABORTED;
      core_reset  <= 1'b1;
      stage_error <= 1'b0;
    end else begin
      core_reset  <= core_reset_left;
      stage_error <= stage_error_left | bad_queue | (|refused);
      if (commit) begin
        if (core_reset_left) begin
          result <= RESULT_ABORTED;
        end else if (stage_error_left) begin
          result <= RESULT_REJECTED;
        end else begin
          result <= RESULT_RUNNING;
        end
      end else if (retired) begin
        result <= RESULT_COMPLETE;
      end
    end
  end

  // ==========================================================================
  // Queues and walkers
  // ==========================================================================

  logic                                           queue_clear;
  logic                                           retire;
  logic                                           sweep;
  stage_item_t [QUEUE_COUNT-1:0][QUEUE_DEPTH-1:0] queue_items;
`ifdef LIF_DERIVATIVE_D
  logic [7:0]                                     port_enable;
  logic [7:0][BANK_INDEX_BITS-2:0]                port_row;
  logic                                           sweep_q;
`endif

  assign queue_clear = flush | retired;
  assign retire      = (phase == PHASE_RETIRE);
  assign sweep       = (phase == PHASE_INIT);

  for (genvar q = 0; q < QUEUE_COUNT; q++) begin : g_queue
    localparam int KIND = (q == QUEUE_MAP) ? KIND_MAP : (q == QUEUE_STASH) ? KIND_STASH : KIND_BANK;

    lif_stage_queue #(.KIND(KIND)) u_queue (
      .clk          (clk),
      .rst_sync_n   (rst_sync_n),
      .scan_en      (scan_en),
      .push         (push_request & (command == 4'(q))),
      .push_item    (item),
      .clear        (queue_clear),
      .push_refused (refused[q]),
      .level        (queue_level[q]),
      .items        (queue_items[q])
    );
  end

  // Member map
  lif_queue_walker #(
    .KIND      (KIND_MAP),
    .ROW_BITS  (PORT_BITS),
    .WORD_BITS (64),
    .SWEEP     (1'b1)
  ) u_map_walker (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .start        (walk_start),
    .retire       (retire),
    .epoch        (epoch),
    .sweep        (sweep),
    .sweep_row    (sweep_row),
    .level        (queue_level[QUEUE_MAP]),
    .items        (queue_items[QUEUE_MAP]),
    .busy         (walker_busy[QUEUE_MAP]),
    .write_enable (map_wen),
    .write_row    (map_waddr),
    .write_word   (map_wdata)
  );

  // Bank macros, write port t from queue t + 1. A port's row holds place
  // bit 7 as well in D.
  for (genvar t = 0; t < 8; t++) begin : g_bank
    localparam int Q = QUEUE_BANK0 + t;

    lif_queue_walker #(
      .KIND      (KIND_BANK),
      .ROW_BITS  (BANK_INDEX_BITS - 1),
      .WORD_BITS (48),
      .SWEEP     (1'b1)
    ) u_bank_walker (
      .clk          (clk),
      .rst_sync_n   (rst_sync_n),
      .scan_en      (scan_en),
      .start        (walk_start),
      .retire       (retire),
      .epoch        (epoch),
      .sweep        (sweep),
      .sweep_row    (sweep_row),
      .level        (queue_level[Q]),
      .items        (queue_items[Q]),
      .busy         (walker_busy[Q]),
`ifdef LIF_DERIVATIVE_D
      .write_enable (port_enable[t]),
      .write_row    (port_row[t]),
`else
      .write_enable (bank_wen[t]),
      .write_row    (bank_waddr[t]),
`endif
      .write_word   (bank_wdata[t][47:0])
    );

    assign bank_wdata[t][63:48] = '0;
  end

`ifdef LIF_DERIVATIVE_D
  // Port t reaches macros t % 2 and t % 2 + 2 of bank t / 2, and place
  // bit 7 picks one. The sweep writes its row into both.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sweep_q <= 1'b0;
    end else begin
      sweep_q <= sweep;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_port
    assign bank_wen[4*(t/2) + t%2]     = port_enable[t] & (sweep_q | ~port_row[t][7]);
    assign bank_wen[4*(t/2) + t%2 + 2] = port_enable[t] & (sweep_q | port_row[t][7]);
    assign bank_waddr[t]               = port_row[t][6:0];
  end
`endif

  // Stash, cleared by the core reset itself, so it takes no sweep
  lif_queue_walker #(
    .KIND      (KIND_STASH),
    .ROW_BITS  (STASH_BITS),
    .WORD_BITS (48),
    .SWEEP     (1'b0)
  ) u_stash_walker (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .start        (walk_start),
    .retire       (retire),
    .epoch        (epoch),
    .sweep        (sweep),
    .sweep_row    (sweep_row),
    .level        (queue_level[QUEUE_STASH]),
    .items        (queue_items[QUEUE_STASH]),
    .busy         (walker_busy[QUEUE_STASH]),
    .write_enable (stash_wen),
    .write_row    (stash_waddr),
    .write_word   (stash_wdata)
  );

endmodule
