// ----------------------------------------------------------------------------
// lif_stage_queue.sv    Staging queue for one write port
// ----------------------------------------------------------------------------

module lif_stage_queue
  import lif_pkg::*;
  import lif_control_pkg::*;
#(
  parameter int KIND = KIND_BANK
) (
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          scan_en,

  input  logic                          push,
  input  stage_item_t                   push_item,
  input  logic                          clear,
  output logic                          push_refused,

  output logic [LEVEL_BITS-1:0]         level,
  output stage_item_t [QUEUE_DEPTH-1:0] items
);

  // ==========================================================================
  // Stored format
  // ==========================================================================

  // A member-map item keeps one place, because both of its entries share
  // the row. Place bits that the target does not use are not stored. A
  // bank place leaves out index bit 7, which the queue itself gives.
  localparam int BANK_PLACE  = BANK_INDEX_BITS - 1;
  localparam int ENTRY_WIDTH = (KIND == KIND_MAP)   ? MAP_ENTRY_BITS : ENTRY_BITS;
  localparam int PLACE_WIDTH = (KIND == KIND_STASH) ? STASH_BITS     :
                               (KIND == KIND_BANK)  ? BANK_PLACE     : 7;
  localparam int PLACE_COUNT = (KIND == KIND_MAP)   ? 1              : 2;
  localparam int STORE_BITS  = 2 + PLACE_COUNT * PLACE_WIDTH + 2 * ENTRY_WIDTH;

  localparam logic [PLACE_BITS-1:0] ROW_MASK = (KIND == KIND_BANK) ? PLACE_BITS'(BANK_ROWS / 2 - 1) : 8'h3F;

  logic [STORE_BITS-1:0]  store_next;
  logic [STORE_BITS-1:0]  store [QUEUE_DEPTH];
  logic                   full;
  logic                   place_error;
  logic                   inner_clash;
  logic [QUEUE_DEPTH-1:0] clash;
  logic                   accept;

  function automatic logic same_place(input logic [PLACE_BITS-1:0] a,
                                      input logic [PLACE_BITS-1:0] b);
    return ((a ^ b) & ROW_MASK) == '0;
  endfunction

  assign full = (level == LEVEL_BITS'(QUEUE_DEPTH));

  // ==========================================================================
  // Format and place checks by target
  // ==========================================================================

  if (KIND == KIND_MAP) begin : g_map

    // The old entry's place names the row when it is present
    logic [PLACE_WIDTH-1:0] place;

    assign place = push_item.old_present ? push_item.old_place[PLACE_WIDTH-1:0]
                                         : push_item.new_place[PLACE_WIDTH-1:0];

    assign store_next = {push_item.new_present,
                         push_item.old_present,
                         place,
                         push_item.new_entry[ENTRY_WIDTH-1:0],
                         push_item.old_entry[ENTRY_WIDTH-1:0]};

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_item
      assign items[i].new_present = store[i][STORE_BITS-1];
      assign items[i].old_present = store[i][STORE_BITS-2];
      assign items[i].new_place   = PLACE_BITS'(store[i][2*ENTRY_WIDTH +: PLACE_WIDTH]);
      assign items[i].old_place   = PLACE_BITS'(store[i][2*ENTRY_WIDTH +: PLACE_WIDTH]);
      assign items[i].new_entry   = ENTRY_BITS'(store[i][ENTRY_WIDTH +: ENTRY_WIDTH]);
      assign items[i].old_entry   = ENTRY_BITS'(store[i][0 +: ENTRY_WIDTH]);

      // Rows alone are compared, every item holding one
      assign clash[i] = (level > LEVEL_BITS'(i)) &
                        same_place(PLACE_BITS'(place), items[i].old_place);
    end

    assign inner_clash = 1'b0;
    assign place_error = 1'b0;

  end else begin : g_entry

    logic                  new_present;
    logic                  old_present;
    logic [PLACE_BITS-1:0] new_place;
    logic [PLACE_BITS-1:0] old_place;

    assign new_present = push_item.new_present;
    assign old_present = push_item.old_present;
    assign new_place   = push_item.new_place;
    assign old_place   = push_item.old_place;

    assign store_next = {new_present,
                         old_present,
                         new_place[PLACE_WIDTH-1:0],
                         old_place[PLACE_WIDTH-1:0],
                         push_item.new_entry,
                         push_item.old_entry};

    // Every place is compared against every stored place at once
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_item
      assign items[i].new_present = store[i][STORE_BITS-1];
      assign items[i].old_present = store[i][STORE_BITS-2];
      assign items[i].new_place   = PLACE_BITS'(store[i][2*ENTRY_WIDTH+PLACE_WIDTH +: PLACE_WIDTH]);
      assign items[i].old_place   = PLACE_BITS'(store[i][2*ENTRY_WIDTH +: PLACE_WIDTH]);
      assign items[i].new_entry   = store[i][ENTRY_WIDTH +: ENTRY_WIDTH];
      assign items[i].old_entry   = store[i][0 +: ENTRY_WIDTH];

      assign clash[i] = (level > LEVEL_BITS'(i)) &
                        ((new_present & items[i].new_present & same_place(new_place, items[i].new_place)) |
                         (new_present & items[i].old_present & same_place(new_place, items[i].old_place)) |
                         (old_present & items[i].new_present & same_place(old_place, items[i].new_place)) |
                         (old_present & items[i].old_present & same_place(old_place, items[i].old_place)));
    end

    assign inner_clash = new_present & old_present & same_place(new_place, old_place);

    // A stash place must name an entry that exists
    if (KIND == KIND_STASH) begin : g_stash_limit
      assign place_error = (new_present & (new_place >= PLACE_BITS'(STASH_DEPTH))) |
                           (old_present & (old_place >= PLACE_BITS'(STASH_DEPTH)));
    end else begin : g_bank_place
      assign place_error = 1'b0;
    end

  end

  // ==========================================================================
  // Push result
  // ==========================================================================

  // The checks are registered and the item is written a cycle after the
  // push, to keep the compare off the entry gates. The item registers and
  // the level cannot change in between, since one access is done at a time.
  logic pending;
  logic refuse;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= 1'b0;
      refuse  <= 1'b0;
    end else begin
      pending <= push;
      refuse  <= full | place_error | inner_clash | (|clash);
    end
  end

  assign push_refused = pending & refuse;
  assign accept       = pending & ~refuse;

  // ==========================================================================
  // Level
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      level <= '0;
    end else if (clear) begin
      level <= '0;
    end else if (accept) begin
      level <= level + LEVEL_BITS'(1);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry_store
    lif_gated_register #(.WIDTH(STORE_BITS)) u_entry (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .write      (accept & (level == LEVEL_BITS'(i))),
      .data       (store_next),
      .value      (store[i])
    );
  end

endmodule
