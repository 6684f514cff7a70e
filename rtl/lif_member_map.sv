// ----------------------------------------------------------------------------
// lif_member_map.sv    Member map read, slot select and key
// ----------------------------------------------------------------------------

module lif_member_map
  import lif_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic                  acc_valid,
  input  logic                  acc_slot,
  input  logic [31:0]           acc_desc,

  input  logic                  mmr_valid,
  input  logic                  mmr_slot,
  input  logic [1:0]            mmr_epoch,

  input  slot_op_t              slot_op,
  input  logic [PORT_BITS-1:0]  slot_row,

  input  logic                  map_wen,
  input  logic [PORT_BITS-1:0]  map_waddr,
  input  logic [63:0]           map_wdata,

  output logic                  mms_search,
  output logic [KEY_BITS-1:0]   mms_key,
  output logic [63:0]           map_readback
);

  logic                 write_q;
  logic [PORT_BITS-1:0] write_address_q;
  logic [63:0]          write_data_q;
  logic                 write_enable;
  logic                 write_clk;

  logic                 slot_read;
  logic                 read_enable;
  logic [PORT_BITS-1:0] read_address;
  logic [63:0]          read_data;
  logic                 collision;

  logic                 forward_q;
  logic [63:0]          forward_word_q;
  logic                 forward_enable;
  logic                 forward_clk;

  logic [25:0]          tags_q;
  logic                 mmr_enable;
  logic                 mmr_clk;

  logic [63:0]          row;
  logic [31:0]          slot0;
  logic [31:0]          slot1;
  logic                 match0;
  logic                 match1;
  logic                 found;
  logic [31:0]          chosen;
  logic                 outer_tagged;
  logic                 inner_tagged;
  logic [11:0]          outer_vid;
  logic [11:0]          inner_vid;
  logic                 outer_present;
  logic [11:0]          outer_key_vid;
  logic [11:0]          inner_key_vid;
  logic [7:0]           bundle;
  logic [KEY_BITS-1:0]  key;

  logic                 mms_enable;
  logic                 mms_clk;
  logic                 readback_enable;
  logic                 readback_clk;

  // ==========================================================================
  // Write register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= map_wen;
    end
  end

  assign write_enable = map_wen | ~rst_sync_n;

  lif_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // No reset on data registers behind a gated clock: none is read while its
  // valid, slot or write flag is low
  always_ff @(posedge write_clk) begin
    write_address_q <= map_waddr;
    write_data_q    <= map_wdata;
  end

  // ==========================================================================
  // MMR: read address and collision
  // ==========================================================================

  assign slot_read    = acc_slot & (slot_op == SLOT_MAP_READ);
  assign read_enable  = acc_valid | slot_read;
  assign read_address = acc_slot ? slot_row : acc_desc[PORT_BITS-1:0];
  assign collision    = write_q & read_enable & (write_address_q == read_address);

  lif_rf64x64 u_map (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_q),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= collision;
    end
  end

  assign forward_enable = collision | ~rst_sync_n;

  lif_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word_q <= write_data_q;
  end

  assign mmr_enable = acc_valid | acc_slot | ~rst_sync_n;

  lif_clock_gate u_mmr_gate (
    .clk         (clk),
    .enable      (mmr_enable),
    .test_enable (scan_en),
    .gated_clk   (mmr_clk)
  );

  always_ff @(posedge mmr_clk) begin
    tags_q <= acc_desc[31:6];
  end

  // ==========================================================================
  // MMS: slot select and key
  // ==========================================================================

  assign row   = forward_q ? forward_word_q : read_data;
  assign slot0 = row[31:0];
  assign slot1 = row[63:32];

  // Slot 0 wins when both match
  assign match0 = slot0[MAP_VALID] & epoch_match(slot0[MAP_EPOCH_HI:MAP_EPOCH_LO], mmr_epoch);
  assign match1 = slot1[MAP_VALID] & epoch_match(slot1[MAP_EPOCH_HI:MAP_EPOCH_LO], mmr_epoch);
  assign found  = match0 | match1;
  assign chosen = match0 ? slot0 : slot1;

  assign outer_tagged = tags_q[0];
  assign inner_tagged = tags_q[1];
  assign outer_vid    = tags_q[13:2];
  assign inner_vid    = tags_q[25:14];

  // Port VLAN ID on a frame without an outer tag
  assign outer_present = outer_tagged | chosen[MAP_USE_PVID];
  assign outer_key_vid = outer_tagged ? outer_vid : chosen[MAP_PVID_HI:MAP_PVID_LO];

  // Absent VIDs and the bundle of a port without a slot are zero
  assign bundle        = found ? chosen[MAP_BUNDLE_HI:MAP_BUNDLE_LO] : 8'd0;
  assign inner_key_vid = inner_tagged ? inner_vid : 12'd0;

  assign key[KEY_BUNDLE_HI:KEY_BUNDLE_LO] = bundle;
  assign key[KEY_OUTER]                   = outer_present;
  assign key[KEY_OUTER_HI:KEY_OUTER_LO]   = outer_present ? outer_key_vid : 12'd0;
  assign key[KEY_INNER]                   = inner_tagged;
  assign key[KEY_INNER_HI:KEY_INNER_LO]   = inner_key_vid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mms_search <= 1'b0;
    end else begin
      mms_search <= mmr_valid & found;
    end
  end

  assign mms_enable = mmr_valid | mmr_slot | ~rst_sync_n;

  lif_clock_gate u_mms_gate (
    .clk         (clk),
    .enable      (mms_enable),
    .test_enable (scan_en),
    .gated_clk   (mms_clk)
  );

  always_ff @(posedge mms_clk) begin
    mms_key <= key;
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================

  assign readback_enable = (mmr_slot & (slot_op == SLOT_MAP_READ)) | ~rst_sync_n;

  lif_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_enable),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    map_readback <= row;
  end

endmodule
