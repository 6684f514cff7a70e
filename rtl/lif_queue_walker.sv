// ----------------------------------------------------------------------------
// lif_queue_walker.sv    Write sequencer for one table write port
// ----------------------------------------------------------------------------

module lif_queue_walker
  import lif_pkg::*;
  import lif_control_pkg::*;
#(
  parameter int KIND      = KIND_BANK,
  parameter int ROW_BITS  = 7,
  parameter int WORD_BITS = 48,
  parameter bit SWEEP     = 1'b1
) (
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          scan_en,

  input  logic                          start,
  input  logic                          retire,
  input  logic [1:0]                    epoch,
  input  logic                          sweep,
  input  logic [6:0]                    sweep_row,

  input  logic [LEVEL_BITS-1:0]         level,
  input  stage_item_t [QUEUE_DEPTH-1:0] items,

  output logic                          busy,
  output logic                          write_enable,
  output logic [ROW_BITS-1:0]           write_row,
  output logic [WORD_BITS-1:0]          write_word
);

  // A row wider than the sweep's carries a macro select, which the sweep
  // leaves at zero
  localparam int         INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int         SWEEP_BITS = (ROW_BITS < 7) ? ROW_BITS : 7;
  localparam logic [7:0] SWEEP_ROWS = 8'(1 << SWEEP_BITS);

  // ==========================================================================
  // Item under the walker
  // ==========================================================================

  logic [LEVEL_BITS-1:0] index;
  stage_item_t           item;
  logic                  at_end;
  logic [1:0]            epoch_new;
  logic                  issue;
  logic                  stay;
  logic [ROW_BITS-1:0]   row;
  logic [WORD_BITS-1:0]  word;

  assign item      = items[index[INDEX_BITS-1:0]];
  assign at_end    = (index == level);
  assign epoch_new = retire ? EPOCH_STABLE : epoch_next(epoch);

  if (KIND == KIND_MAP) begin : g_row

    // One write of the whole row per item. The old entry goes to the slot
    // that place bit 6 names and the new entry to the other one.
    logic [PLACE_BITS-1:0] place;
    logic [31:0]           old_slot;
    logic [31:0]           new_slot;

    assign place    = item.old_present ? item.old_place : item.new_place;
    assign old_slot = (item.old_present & ~retire) ? {1'b1, epoch, item.old_entry[MAP_ENTRY_BITS-1:0]} : '0;
    assign new_slot = item.new_present ? {1'b1, epoch_new, item.new_entry[MAP_ENTRY_BITS-1:0]} : '0;

    assign issue = 1'b1;
    assign stay  = 1'b0;
    assign row   = place[ROW_BITS-1:0];
    assign word  = place[ROW_BITS] ? {old_slot, new_slot} : {new_slot, old_slot};

  end else begin : g_entry

    // Old entry first, then the new one in the next cycle
    logic second;
    logic take_old;

    assign take_old = ~second & item.old_present;

    assign issue = take_old | item.new_present;
    assign stay  = take_old & item.new_present;
    assign row   = take_old ? item.old_place[ROW_BITS-1:0] : item.new_place[ROW_BITS-1:0];

    always_comb begin
      if (!take_old) begin
        word = {1'b1, epoch_new, item.new_entry};
      end else if (retire) begin
        word = '0;
      end else begin
        word = {1'b1, epoch, item.old_entry};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        second <= 1'b0;
      end else if (start) begin
        second <= 1'b0;
      end else if (busy & ~at_end) begin
        second <= stay;
      end
    end

  end

  // ==========================================================================
  // Walk
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy  <= 1'b0;
      index <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      index <= '0;
    end else if (busy) begin
      if (at_end) begin
        busy <= 1'b0;
      end else if (!stay) begin
        index <= index + LEVEL_BITS'(1);
      end
    end
  end

  // ==========================================================================
  // Write register
  // ==========================================================================

  logic                 sweep_write;
  logic                 write_next;
  logic [ROW_BITS-1:0]  row_next;
  logic [WORD_BITS-1:0] word_next;

  // The initialization sweep writes zero rows up to the table's own size
  assign sweep_write = SWEEP & ({1'b0, sweep_row} < SWEEP_ROWS);

  assign write_next = sweep ? sweep_write : (busy & ~at_end & issue);
  assign row_next   = sweep ? ROW_BITS'(sweep_row[SWEEP_BITS-1:0]) : row;
  assign word_next  = sweep ? '0 : word;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_next;
    end
  end

  lif_gated_register #(.WIDTH(ROW_BITS + WORD_BITS)) u_write (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (write_next),
    .data       ({row_next, word_next}),
    .value      ({write_row, write_word})
  );

endmodule
