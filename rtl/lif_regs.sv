// ----------------------------------------------------------------------------
// lif_regs.sv    Register block and lookup-slot requests
// ----------------------------------------------------------------------------

module lif_regs
  import lif_pkg::*;
  import lif_control_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_sync_n,
  input  logic                                   scan_en,

  input  logic                                   request,
  input  logic                                   request_write,
  input  logic [11:0]                            request_addr,
  input  logic [31:0]                            request_wdata,
  output logic                                   core_ack,
  output logic [31:0]                            core_rdata,

  input  logic                                   ports_open,
  input  phase_t                                 phase,
  input  logic [1:0]                             epoch,
  input  logic [1:0]                             result,
  input  logic                                   core_reset,
  input  logic                                   stage_error,
  input  logic [QUEUE_COUNT-1:0][LEVEL_BITS-1:0] queue_level,
  output logic                                   push_request,
  output logic                                   control_request,
  output logic [3:0]                             command,
  output stage_item_t                            item,

  input  logic                                   multi_hit,
  input  logic                                   table_miss,
  input  logic                                   port_miss,
  output logic                                   slot_start,
  output slot_op_t                               slot_op,
  output logic [10:0]                            slot_addr,
  output logic [ATTR_BITS-1:0]                   slot_wdata,
  input  logic                                   readback_valid,
  input  logic [ATTR_BITS-1:0]                   readback_data
);

`ifdef LIF_DERIVATIVE_D
  localparam logic [31:0] ID_VALUE    = 32'h4C49_4602;
`else
  localparam logic [31:0] ID_VALUE    = 32'h4C49_4601;
`endif
  localparam logic [5:0]  STASH_LIMIT = 6'(STASH_DEPTH);

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  logic request_sync;

  lif_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (request),
    .q     (request_sync)
  );

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    ACCESS_IDLE    = 3'd0,
    ACCESS_DECODE  = 3'd1,
    ACCESS_PLAN    = 3'd2,
    ACCESS_EXECUTE = 3'd3,
    ACCESS_HOLD    = 3'd4,
    ACCESS_SLOT    = 3'd5,
    ACCESS_READ    = 3'd6,
    ACCESS_ACK     = 3'd7
  } access_t;

  access_t     state;
  logic        start;
  logic        fell;
  logic        engine_busy;
  logic        held;
  logic        perform;
  logic        finish;
  logic        acknowledge;
  slot_op_t    slot_op_next;
  slot_op_t    slot_op_plan;
  logic        uses_slot;

  logic        field_write;
  logic [11:0] field_addr;
  logic [31:0] field_wdata;

  assign start       = (state == ACCESS_IDLE) & ports_open & request_sync;
  assign engine_busy = (phase != PHASE_IDLE);
  assign finish      = (state == ACCESS_READ) | ((state == ACCESS_SLOT) & readback_valid);
  assign acknowledge = request_sync & ~fell;

  assign perform = ((state == ACCESS_EXECUTE) & ~(held & engine_busy)) |
                   ((state == ACCESS_HOLD) & ~engine_busy);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= ACCESS_IDLE;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (start) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          state <= ACCESS_PLAN;
        end
        ACCESS_PLAN: begin
          state <= ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          if (held & engine_busy) begin
            state <= ACCESS_HOLD;
          end else if (uses_slot) begin
            state <= ACCESS_SLOT;
          end else begin
            state <= ACCESS_READ;
          end
        end
        ACCESS_HOLD: begin
          if (!engine_busy) begin
            state <= ACCESS_READ;
          end
        end
        ACCESS_SLOT: begin
          if (readback_valid) begin
            state <= acknowledge ? ACCESS_ACK : ACCESS_IDLE;
          end
        end
        ACCESS_READ: begin
          state <= acknowledge ? ACCESS_ACK : ACCESS_IDLE;
        end
        ACCESS_ACK: begin
          if (!request_sync) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // A request that falls before the access finishes gets no acknowledge
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fell <= 1'b0;
    end else if (state == ACCESS_IDLE) begin
      fell <= 1'b0;
    end else if (!request_sync) begin
      fell <= 1'b1;
    end
  end

  // Held until the request falls
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_ack <= 1'b0;
    end else if (finish) begin
      core_ack <= acknowledge;
    end else if (!request_sync) begin
      core_ack <= 1'b0;
    end
  end

  // ==========================================================================
  // Request fields
  // ==========================================================================

  // Taken from the port side once the synchronized request is high
  lif_gated_register #(.WIDTH(45)) u_fields (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (start),
    .data       ({request_write, request_addr, request_wdata}),
    .value      ({field_write, field_addr, field_wdata})
  );

  assign command = field_wdata[3:0];

  // ==========================================================================
  // Address decode
  // ==========================================================================

  typedef struct packed {
    logic       id;
    logic       control;
    logic       status;
    logic       hits;
    logic       level0;
    logic       level1;
    logic       config_word;
    logic [3:0] item;
    logic       push;
    logic       subif_row;
    logic [2:0] subif_data;
    logic       subif_write;
    logic [2:0] subif_read;
    logic       map;
    logic       stash;
    logic       bank;
    logic       odd;
  } decode_t;

  decode_t decode_next;
  decode_t decode;

  always_comb begin
    decode_next             = '0;
    decode_next.id          = (field_addr == 12'h000);
    decode_next.control     = (field_addr == 12'h001);
    decode_next.status      = (field_addr == 12'h002);
    decode_next.hits        = (field_addr == 12'h003);
    decode_next.level0      = (field_addr == 12'h004);
    decode_next.level1      = (field_addr == 12'h005);
    decode_next.config_word = (field_addr == 12'h006);
    decode_next.push        = (field_addr == 12'h014);
    decode_next.subif_row   = (field_addr == 12'h020);
    decode_next.subif_write = (field_addr == 12'h024);
    for (int k = 0; k < 4; k++) begin
      decode_next.item[k] = (field_addr == 12'h010 + 12'(k));
    end
    for (int k = 0; k < 3; k++) begin
      decode_next.subif_data[k] = (field_addr == 12'h021 + 12'(k));
      decode_next.subif_read[k] = (field_addr == 12'h025 + 12'(k));
    end
    decode_next.map   = (field_addr[11:7] == 5'b00010);
    decode_next.stash = (field_addr[11:7] == 5'b00100) & (field_addr[6:1] < STASH_LIMIT);
    decode_next.bank  = field_addr[11];
    decode_next.odd   = field_addr[0];
  end

  // Follows the held address every cycle, valid from the plan step
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decode <= '0;
    end else begin
      decode <= decode_next;
    end
  end

  logic decode_misses;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decode_misses <= 1'b0;
    end else begin
      decode_misses <= (field_addr == 12'h007);
    end
  end

`ifdef LIF_DERIVATIVE_D
  logic decode_page;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decode_page <= 1'b0;
    end else begin
      decode_page <= (field_addr == 12'h008);
    end
  end
`endif

  // ==========================================================================
  // Access plan
  // ==========================================================================

  logic held_next;

  // PUSH, and CONTROL with COMMIT or FLUSH, wait for an idle engine
  assign held_next = field_write &
                     (decode.push |
                      (decode.control & (field_wdata[CONTROL_COMMIT] | field_wdata[CONTROL_FLUSH])));

  always_comb begin
    slot_op_next = SLOT_NONE;
    if (field_write) begin
      if (decode.subif_write) begin
        slot_op_next = SLOT_SUBIF_WRITE;
      end
    end else if (|decode.subif_read) begin
      slot_op_next = SLOT_SUBIF_READ;
    end else if (decode.map) begin
      slot_op_next = SLOT_MAP_READ;
    end else if (decode.bank) begin
      slot_op_next = SLOT_BANK_READ;
    end else if (decode.stash) begin
      slot_op_next = SLOT_STASH_READ;
    end
  end

  // Registered a cycle after the decode, valid from the execute step
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      held         <= 1'b0;
      slot_op_plan <= SLOT_NONE;
      uses_slot    <= 1'b0;
    end else begin
      held         <= held_next;
      slot_op_plan <= slot_op_next;
      uses_slot    <= (slot_op_next != SLOT_NONE);
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        write_now;
  logic [31:0] item_new0;
  logic [21:0] item_new1;
  logic [31:0] item_old0;
  logic [21:0] item_old1;
  logic [10:0] subif_row;
  logic [31:0] subif_data0;
  logic [31:0] subif_data1;
  logic [13:0] subif_data2;
  logic [21:0] item_high_wdata;

  assign write_now = perform & field_write;

  // Item high word as stored: present, place, entry bits 44:32
  assign item_high_wdata = {field_wdata[31], field_wdata[23:16], field_wdata[12:0]};

  lif_gated_register #(.WIDTH(32)) u_item_new0 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (write_now & decode.item[0]),
    .data       (field_wdata),
    .value      (item_new0)
  );

  lif_gated_register #(.WIDTH(22)) u_item_new1 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (write_now & decode.item[1]),
    .data       (item_high_wdata),
    .value      (item_new1)
  );

  lif_gated_register #(.WIDTH(32)) u_item_old0 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (write_now & decode.item[2]),
    .data       (field_wdata),
    .value      (item_old0)
  );

  lif_gated_register #(.WIDTH(22)) u_item_old1 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (write_now & decode.item[3]),
    .data       (item_high_wdata),
    .value      (item_old1)
  );

  lif_gated_register #(.WIDTH(11)) u_subif_row (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (write_now & decode.subif_row),
    .data       (field_wdata[10:0]),
    .value      (subif_row)
  );

  lif_gated_register #(.WIDTH(32)) u_subif_data0 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (write_now & decode.subif_data[0]),
    .data       (field_wdata),
    .value      (subif_data0)
  );

  lif_gated_register #(.WIDTH(32)) u_subif_data1 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (write_now & decode.subif_data[1]),
    .data       (field_wdata),
    .value      (subif_data1)
  );

  lif_gated_register #(.WIDTH(14)) u_subif_data2 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (write_now & decode.subif_data[2]),
    .data       (field_wdata[13:0]),
    .value      (subif_data2)
  );

`ifdef LIF_DERIVATIVE_D
  // ==========================================================================
  // Bank page
  // ==========================================================================

  logic bank_page;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_page <= 1'b0;
    end else if (write_now & decode_page) begin
      bank_page <= field_wdata[0];
    end
  end
`endif

  // Item to the staging queues
  assign item.new_present = item_new1[21];
  assign item.new_place   = item_new1[20:13];
  assign item.new_entry   = {item_new1[12:0], item_new0};
  assign item.old_present = item_old1[21];
  assign item.old_place   = item_old1[20:13];
  assign item.old_entry   = {item_old1[12:0], item_old0};

  // ==========================================================================
  // Engine commands
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      push_request    <= 1'b0;
      control_request <= 1'b0;
    end else begin
      push_request    <= write_now & decode.push;
      control_request <= write_now & decode.control;
    end
  end

  // ==========================================================================
  // Multiple-hit counter
  // ==========================================================================

  logic [15:0] hits;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hits <= '0;
    end else if (control_request & command[CONTROL_CLEAR_HITS]) begin
      hits <= '0;
    end else if (multi_hit & ~&hits) begin
      hits <= hits + 16'd1;
    end
  end

  // ==========================================================================
  // Miss counters
  // ==========================================================================

  logic [15:0] table_misses;
  logic [15:0] port_misses;
  logic        clear_misses;
  logic        freeze_misses;
  logic        thaw_misses;
  logic        misses_frozen;

  // Acts with CLEAR_HITS, once a held COMMIT or FLUSH has been taken
  assign clear_misses  = control_request & field_wdata[CONTROL_CLEAR_MISSES];
  assign freeze_misses = control_request & field_wdata[CONTROL_FREEZE_MISSES];
  assign thaw_misses   = control_request & field_wdata[CONTROL_THAW_MISSES];

  // THAW_MISSES wins when a write sets both bits
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      misses_frozen <= 1'b0;
    end else if (thaw_misses) begin
      misses_frozen <= 1'b0;
    end else if (freeze_misses) begin
      misses_frozen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_misses <= '0;
    end else if (clear_misses) begin
      table_misses <= '0;
    end else if (table_miss & ~misses_frozen & ~&table_misses) begin
      table_misses <= table_misses + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_misses <= '0;
    end else if (clear_misses) begin
      port_misses <= '0;
    end else if (port_miss & ~misses_frozen & ~&port_misses) begin
      port_misses <= port_misses + 16'd1;
    end
  end

  // A clear and a count at one edge: the count is lost
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   clear_misses |=> (table_misses == '0) && (port_misses == '0));

  // Freeze and thaw act at the edge of the write
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   freeze_misses & ~thaw_misses |=> misses_frozen);

  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   thaw_misses |=> !misses_frozen);

  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   ~freeze_misses & ~thaw_misses |=> $stable(misses_frozen));

  // A result at the freeze edge still counts, one at the thaw edge does not
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   freeze_misses & ~misses_frozen & ~clear_misses |=>
                   (table_misses == $past(table_misses + 16'(table_miss & ~&table_misses))) &&
                   (port_misses == $past(port_misses + 16'(port_miss & ~&port_misses))));

  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   misses_frozen & ~clear_misses |=> $stable(table_misses) && $stable(port_misses));

  // ==========================================================================
  // Lookup slot
  // ==========================================================================

  logic [10:0] slot_addr_next;
  logic [2:0]  slot_op_bits;
  logic        slot_take;

  assign slot_take = perform & uses_slot;

  always_comb begin
    if (slot_op_plan == SLOT_SUBIF_WRITE || slot_op_plan == SLOT_SUBIF_READ) begin
      slot_addr_next = subif_row;
    end else if (decode.bank) begin
`ifdef LIF_DERIVATIVE_D
      slot_addr_next = {bank_page, field_addr[10:1]};
`else
      slot_addr_next = {1'b0, field_addr[10:1]};
`endif
    end else begin
      slot_addr_next = {5'b0, field_addr[6:1]};
    end
  end

  lif_gated_register #(.WIDTH(14)) u_slot (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .write      (slot_take),
    .data       ({slot_op_plan, slot_addr_next}),
    .value      ({slot_op_bits, slot_addr})
  );

  assign slot_op    = slot_op_t'(slot_op_bits);
  assign slot_wdata = {subif_data2, subif_data1, subif_data0};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= slot_take;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] status_word;
  logic [31:0] level0_word;
  logic [31:0] level1_word;
  logic [31:0] config_word;
  logic [31:0] read_word;
  logic [31:0] readback_word;
  logic        readback_low;
  logic        readback_high;
  logic        readback_stash_high;
  logic [7:0]  revision;

  assign status_word = {22'b0, misses_frozen, stage_error, core_reset, result, phase, epoch};
`ifdef LIF_DERIVATIVE_D
  assign config_word = {revision, 8'b0, 4'(BANK_INDEX_BITS), 4'(QUEUE_DEPTH), 2'b0, 6'(STASH_DEPTH)};
`else
  assign config_word = {revision, 12'b0, 4'(QUEUE_DEPTH), 2'b0, 6'(STASH_DEPTH)};
`endif

  // One tie cell a bit, so that a metal-only change can alter the field
  lif_revision u_revision (
    .value (revision)
  );

  always_comb begin
    level0_word = '0;
    level1_word = '0;
    for (int q = 0; q < 8; q++) begin
      level0_word[4*q +: 4] = 4'(queue_level[q]);
    end
    for (int q = 8; q < QUEUE_COUNT; q++) begin
      level1_word[4*(q-8) +: 4] = 4'(queue_level[q]);
    end
  end

  assign read_word = ({32{decode.id}}            & ID_VALUE) |
                     ({32{decode.status}}        & status_word) |
                     ({32{decode.hits}}          & {16'b0, hits}) |
                     ({32{decode.level0}}        & level0_word) |
                     ({32{decode.level1}}        & level1_word) |
                     ({32{decode.config_word}}   & config_word) |
                     ({32{decode_misses}}        & {port_misses, table_misses}) |
`ifdef LIF_DERIVATIVE_D
                     ({32{decode_page}}          & {31'b0, bank_page}) |
`endif
                     ({32{decode.item[0]}}       & item_new0) |
                     ({32{decode.item[1]}}       & {item_new1[21], 7'b0, item_new1[20:13], 3'b0, item_new1[12:0]}) |
                     ({32{decode.item[2]}}       & item_old0) |
                     ({32{decode.item[3]}}       & {item_old1[21], 7'b0, item_old1[20:13], 3'b0, item_old1[12:0]}) |
                     ({32{decode.subif_row}}     & {21'b0, subif_row}) |
                     ({32{decode.subif_data[0]}} & subif_data0) |
                     ({32{decode.subif_data[1]}} & subif_data1) |
                     ({32{decode.subif_data[2]}} & {18'b0, subif_data2});

  // Word of the row that the address names
  assign readback_low        = ((decode.map | decode.bank | decode.stash) & ~decode.odd) |
                               decode.subif_read[0];
  assign readback_high       = ((decode.map | decode.bank) & decode.odd) | decode.subif_read[1];
  assign readback_stash_high = decode.stash & decode.odd;

  assign readback_word = ({32{readback_low}}         & readback_data[31:0]) |
                         ({32{readback_high}}        & readback_data[63:32]) |
                         ({32{readback_stash_high}}  & {16'b0, readback_data[47:32]}) |
                         ({32{decode.subif_read[2]}} & {18'b0, readback_data[77:64]});

  // Crosses to the port side, so it is not reset and holds while acknowledged
  logic rdata_clk;

  lif_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state == ACCESS_SLOT) begin
      core_rdata <= readback_word;
    end else begin
      core_rdata <= read_word;
    end
  end

endmodule
