// ==================================================================
// lif_ref_model.sv    Bowness-LIF reference model and hash study
// ==================================================================

package lif_ref_model_pkg;

  // ================================================================
  // Constants
  // ================================================================

  localparam int        STASH_DEPTH = 32;
  localparam int        STASH_MAX   = 48;
  localparam int        QUEUE_DEPTH = 8;
  localparam int        QUEUES      = 10;
  localparam int        MAP_ROWS    = 64;
  localparam int        SUBIF_ROWS  = 2048;
  localparam int        COUNT_MAX   = 65535;

  // Derivative D has four macros a bank and index bit 8 in place bit 7
`ifdef LIF_DERIVATIVE_D
  localparam int        INDEX_BITS  = 9;
  localparam bit [31:0] ID_VALUE    = 32'h4C49_4602;
  localparam bit [7:0]  REVISION    = 8'h30;
  localparam bit [3:0]  INDEX_FIELD = 4'd9;
  localparam bit [7:0]  BANK_PLACE  = 8'hFF;
`else
  localparam int        INDEX_BITS  = 8;
  localparam bit [31:0] ID_VALUE    = 32'h4C49_4601;
  localparam bit [7:0]  REVISION    = 8'h13;
  localparam bit [3:0]  INDEX_FIELD = 4'd0;
  localparam bit [7:0]  BANK_PLACE  = 8'h7F;
`endif
  localparam int        BANK_ROWS   = 1 << INDEX_BITS;
  localparam int        BANK_MACROS = BANK_ROWS / 128;
  localparam int        MACROS      = 4 * BANK_MACROS;

  localparam bit [11:0] A_ID          = 12'h000;
  localparam bit [11:0] A_CONTROL     = 12'h001;
  localparam bit [11:0] A_STATUS      = 12'h002;
  localparam bit [11:0] A_MULTI_HIT   = 12'h003;
  localparam bit [11:0] A_LEVEL0      = 12'h004;
  localparam bit [11:0] A_LEVEL1      = 12'h005;
  localparam bit [11:0] A_CONFIG      = 12'h006;
  localparam bit [11:0] A_MISS_COUNT  = 12'h007;
  localparam bit [11:0] A_BANK_PAGE   = 12'h008;
  localparam bit [11:0] A_ITEM_NEW0   = 12'h010;
  localparam bit [11:0] A_ITEM_NEW1   = 12'h011;
  localparam bit [11:0] A_ITEM_OLD0   = 12'h012;
  localparam bit [11:0] A_ITEM_OLD1   = 12'h013;
  localparam bit [11:0] A_PUSH        = 12'h014;
  localparam bit [11:0] A_SUBIF_ROW   = 12'h020;
  localparam bit [11:0] A_SUBIF_DATA0 = 12'h021;
  localparam bit [11:0] A_SUBIF_DATA1 = 12'h022;
  localparam bit [11:0] A_SUBIF_DATA2 = 12'h023;
  localparam bit [11:0] A_SUBIF_WRITE = 12'h024;
  localparam bit [11:0] A_SUBIF_READ0 = 12'h025;
  localparam bit [11:0] A_MAP         = 12'h100;
  localparam bit [11:0] A_STASH       = 12'h200;
  localparam bit [11:0] A_BANK        = 12'h800;

  localparam bit [6:0] C_COMMIT        = 7'b0000001;
  localparam bit [6:0] C_CLEAR_RESET   = 7'b0000010;
  localparam bit [6:0] C_FLUSH         = 7'b0000100;
  localparam bit [6:0] C_CLEAR_HITS    = 7'b0001000;
  localparam bit [6:0] C_CLEAR_MISSES  = 7'b0010000;
  localparam bit [6:0] C_FREEZE_MISSES = 7'b0100000;
  localparam bit [6:0] C_THAW_MISSES   = 7'b1000000;

  localparam bit [1:0] R_RUNNING  = 2'd0;
  localparam bit [1:0] R_COMPLETE = 2'd1;
  localparam bit [1:0] R_ABORTED  = 2'd2;
  localparam bit [1:0] R_REJECTED = 2'd3;

  // Hash masks, typed in from the interface document, with bit i of a mask
  // standing for key bit i. The two spare bits must stay zero.
`ifdef LIF_DERIVATIVE_D
  localparam bit [35:0] HASH_MASK [4][INDEX_BITS] = '{
    '{36'h180111a74, 36'h0da41024c, 36'h208280205, 36'h220a0a4a0,
      36'h005002c09, 36'h000065860, 36'h02500481b, 36'h01203781c,
      36'h05225030d},
    '{36'h151730440, 36'h0d8d02411, 36'h016a1a111, 36'h1168a9050,
      36'h02c1000b9, 36'h01c770104, 36'h352010092, 36'h0c0ac5118,
      36'h062831420},
    '{36'h012621008, 36'h308448c0b, 36'h0c2110509, 36'h029900024,
      36'h240c40382, 36'h083105b50, 36'h00340e040, 36'h0972002b8,
      36'h3004c1281},
    '{36'h04c306185, 36'h225280010, 36'h210104a40, 36'h2800c43a0,
      36'h2071008d5, 36'h008170880, 36'h021c0e022, 36'h01a620878,
      36'h112256001}
  };
`else
  localparam bit [35:0] HASH_MASK [4][INDEX_BITS] = '{
    '{36'h1263c1201, 36'h021819884, 36'h01847aa08, 36'h110160082,
      36'h184031c04, 36'h244520290, 36'h0c0c201c2, 36'h20d204962},
    '{36'h2100780c8, 36'h004d1b008, 36'h0440145ab, 36'h020250106,
      36'h2800d0641, 36'h20084a01d, 36'h088624980, 36'h15104048c},
    '{36'h208421bc8, 36'h348350902, 36'h0d04d4508, 36'h060052014,
      36'h28000c811, 36'h007830828, 36'h0a088c632, 36'h080418882},
    '{36'h050146460, 36'h140088c20, 36'h07e04060c, 36'h2208830b9,
      36'h1840a0185, 36'h0404c0206, 36'h08d749008, 36'h0924d0021}
  };
`endif

  // ================================================================
  // Types
  // ================================================================

  typedef struct packed {
    bit        hit;
    bit [95:0] data;
    bit [31:0] meta;
  } lif_result_t;

  // Winner: bank b macro m as BANK_MACROS*b+m, stash entry e as MACROS+e,
  // -1 for none
  typedef struct {
    lif_result_t result;
    int          match_count;
    int          winner;
    bit          slot_found;
  } lif_lookup_t;

  // MISS_EITHER: a table miss or a port miss, with no way to tell which
  typedef enum int {MISS_NONE, MISS_TABLE, MISS_PORT, MISS_EITHER} miss_t;

  typedef struct packed {
    bit        new_present;
    bit [7:0]  new_place;
    bit [44:0] new_entry;
    bit        old_present;
    bit [7:0]  old_place;
    bit [44:0] old_entry;
  } lif_item_t;

  // ================================================================
  // Helpers
  // ================================================================

  function automatic bit [1:0] next_epoch(bit [1:0] epoch);
    return (epoch == 2'd3) ? 2'd1 : epoch + 2'd1;
  endfunction

  function automatic bit [INDEX_BITS-1:0] bank_index(int bank, bit [33:0] key);
    bit [INDEX_BITS-1:0] index;
    for (int j = 0; j < INDEX_BITS; j++)
      index[j] = ^(key & HASH_MASK[bank][j][33:0]);
    return index;
  endfunction

  function automatic int macro_of(bit [INDEX_BITS-1:0] index);
    return int'(index >> 7);
  endfunction

  // Index that a place in bank queue q gives, and the place of an index
  function automatic bit [INDEX_BITS-1:0] place_index(int q, bit [7:0] place);
`ifdef LIF_DERIVATIVE_D
    return {place[7], 1'((q - 1) & 1), place[6:0]};
`else
    return {1'((q - 1) & 1), place[6:0]};
`endif
  endfunction

  function automatic bit [7:0] index_place(bit [INDEX_BITS-1:0] index);
`ifdef LIF_DERIVATIVE_D
    return {index[8], index[6:0]};
`else
    return {1'b0, index[6:0]};
`endif
  endfunction

  // BANK window address of a row, with index bit 8 above it as bit 12
  function automatic bit [12:0] bank_address(int bank, bit [INDEX_BITS-1:0] index, bit half);
    bit [12:0] address = {1'b0, A_BANK | {1'b0, 2'(bank), index[7:0], half}};
`ifdef LIF_DERIVATIVE_D
    address[12] = index[8];
`endif
    return address;
  endfunction

  function automatic bit [33:0] make_key(bit [7:0] bundle, bit outer, bit [11:0] outer_vid,
                                         bit inner, bit [11:0] inner_vid);
    return {bundle, outer, outer ? outer_vid : 12'h000, inner, inner ? inner_vid : 12'h000};
  endfunction

  function automatic bit entry_matches(bit [47:0] entry, bit [33:0] key, bit [1:0] epoch);
    return entry[47] && (entry[46:45] == 2'd0 || entry[46:45] == epoch) && entry[44:11] == key;
  endfunction

  function automatic bit slot_matches(bit [31:0] slot, bit [1:0] epoch);
    return slot[31] && (slot[30:29] == 2'd0 || slot[30:29] == epoch);
  endfunction

  function automatic miss_t miss_kind(lif_lookup_t view);
    if (!view.slot_found)
      return MISS_PORT;
    return view.result.hit ? MISS_NONE : MISS_TABLE;
  endfunction

  function automatic bit [33:0] form_key(bit [63:0] desc, bit [31:0] slot);
    bit        outer     = desc[6];
    bit [11:0] outer_vid = desc[19:8];
    bit        inner     = desc[7];
    bit [11:0] inner_vid = desc[31:20];
    if (!outer && slot[8]) begin
      outer     = 1'b1;
      outer_vid = slot[20:9];
    end
    return make_key(slot[28:21], outer, outer_vid, inner, inner_vid);
  endfunction

  function automatic int gf2_rank(bit [63:0] rows [$]);
    int rank = 0;
    for (int column = 0; column < 64; column++) begin
      int pivot = -1;
      bit [63:0] swap;
      for (int i = rank; i < rows.size(); i++)
        if (rows[i][column] && pivot < 0)
          pivot = i;
      if (pivot < 0)
        continue;
      swap        = rows[rank];
      rows[rank]  = rows[pivot];
      rows[pivot] = swap;
      for (int i = 0; i < rows.size(); i++)
        if (i != rank && rows[i][column])
          rows[i] ^= rows[rank];
      rank++;
    end
    return rank;
  endfunction

  // ================================================================
  // Random numbers
  // ================================================================

  // Own generator, so that every simulator draws the same stream
  class lif_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state   ^= state >> 12;
      state   ^= state << 25;
      state   ^= state >> 27;
      product  = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function bit [63:0] word64();
      return {next(), next()};
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // ================================================================
  // Tables
  // ================================================================

  class lif_tables;
    bit [63:0] map_row  [MAP_ROWS];
    bit [63:0] bank_row [4][BANK_ROWS];
    bit [47:0] stash    [STASH_MAX];
    int        depth = STASH_DEPTH;

    function void clear();
      foreach (map_row[i])
        map_row[i] = '0;
      foreach (bank_row[b, i])
        bank_row[b][i] = '0;
      foreach (stash[i])
        stash[i] = '0;
    endfunction

    function lif_tables copy();
      lif_tables other = new();
      other.map_row  = map_row;
      other.bank_row = bank_row;
      other.stash    = stash;
      other.depth    = depth;
      return other;
    endfunction

    // Word of a MAP, STASH or BANK register read, page giving index bit 8
    function bit [31:0] word(bit [11:0] addr, bit page = 0);
      bit [63:0] row;
      int        entry;
      if (addr >= 12'h100 && addr <= 12'h17F) begin
        row = map_row[(addr - 12'h100) >> 1];
      end else if (addr >= 12'h200 && addr <= 12'h25F) begin
        entry = (addr - 12'h200) >> 1;
        row   = (entry < depth) ? {16'h0, stash[entry]} : 64'h0;
      end else if (addr >= 12'h800) begin
        row = bank_row[addr[10:9]][INDEX_BITS'({page, addr[8:1]})];
      end else begin
        row = '0;
      end
      return addr[0] ? row[63:32] : row[31:0];
    endfunction
  endclass

  // ================================================================
  // Block model
  // ================================================================

  class lif_model;
    lif_random rng;

    // Committed list, and the prepared and retired lists of a commit
    lif_tables current;
    lif_tables prepared;
    lif_tables retired;
    bit        commit_busy;
    bit [12:0] touched [$];

    bit [77:0] subif [SUBIF_ROWS];

    bit [1:0]  epoch;
    bit [1:0]  result;
    bit        core_reset_flag;
    bit        stage_error;
    bit        misses_frozen;
    bit        bank_page;
    lif_item_t queue [QUEUES][QUEUE_DEPTH];
    int        count [QUEUES];

    bit [31:0] item_new0;
    bit [31:0] item_new1;
    bit [31:0] item_old0;
    bit [31:0] item_old1;
    bit [10:0] subif_row;
    bit [31:0] subif_data0;
    bit [31:0] subif_data1;
    bit [13:0] subif_data2;

    int        pushes_refused;

    // The interface plans 32 stash entries and the architecture allows 16
    // to 48; the bench takes the built depth from CONFIG.
    int        stash_depth = STASH_DEPTH;

    function new(bit [63:0] seed);
      rng      = new(seed);
      current  = new();
      prepared = new();
      retired  = new();
      core_reset();
    endfunction

    // ------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------

    // The subinterface table keeps no defined content over a core reset,
    // so it is filled with noise here to catch a row used before its write.
    function void set_stash_depth(int depth);
      stash_depth    = depth;
      current.depth  = depth;
      prepared.depth = depth;
      retired.depth  = depth;
    endfunction

    function void core_reset();
      current.clear();
      prepared.clear();
      retired.clear();
      touched.delete();
      commit_busy     = 0;
      epoch           = 2'd1;
      result          = R_ABORTED;
      core_reset_flag = 1;
      stage_error     = 0;
      misses_frozen   = 0;
      bank_page       = 0;
      foreach (count[q])
        count[q] = 0;
      item_new0   = '0;
      item_new1   = '0;
      item_old0   = '0;
      item_old1   = '0;
      subif_row   = '0;
      subif_data0 = '0;
      subif_data1 = '0;
      subif_data2 = '0;
      foreach (subif[i]) begin
        bit [31:0] high = rng.next();
        subif[i] = {high[13:0], rng.next(), rng.next()};
      end
    endfunction

    // ------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------

    function lif_lookup_t lookup(lif_tables tables, bit [1:0] lookup_epoch, bit [63:0] desc);
      lif_lookup_t answer;
      bit [63:0]   row = tables.map_row[desc[5:0]];
      bit [31:0]   slot;
      bit [33:0]   key;
      bit [10:0]   pointer;
      bit          found = 0;

      answer.match_count = 0;
      answer.winner      = -1;
      answer.slot_found  = 0;
      answer.result.meta = desc[63:32];
      answer.result.hit  = 0;
      answer.result.data = '0;

      if (slot_matches(row[31:0], lookup_epoch))
        slot = row[31:0];
      else if (slot_matches(row[63:32], lookup_epoch))
        slot = row[63:32];
      else
        return answer;

      answer.slot_found = 1;
      key = form_key(desc, slot);
      answer.result.data[7:0] = slot[28:21];

      for (int b = 0; b < 4; b++) begin
        bit [INDEX_BITS-1:0] index = bank_index(b, key);
        bit [47:0]           entry = tables.bank_row[b][index][47:0];
        if (entry_matches(entry, key, lookup_epoch)) begin
          answer.match_count++;
          if (!found) begin
            pointer       = entry[10:0];
            answer.winner = BANK_MACROS * b + macro_of(index);
          end
          found = 1;
        end
      end
      for (int i = 0; i < tables.depth; i++) begin
        if (entry_matches(tables.stash[i], key, lookup_epoch)) begin
          answer.match_count++;
          if (!found) begin
            pointer       = tables.stash[i][10:0];
            answer.winner = MACROS + i;
          end
          found = 1;
        end
      end

      if (found) begin
        answer.result.hit        = 1;
        answer.result.data[17:8] = pointer[10:1];
        answer.result.data[95:18] = subif[pointer];
      end
      return answer;
    endfunction

    // ------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------

    function bit [31:0] status_word(bit [2:0] phase);
      return {22'h0, misses_frozen, stage_error, core_reset_flag, result, phase, epoch};
    endfunction

    function bit [3:0] level(int q);
      return 4'(count[q]);
    endfunction

    function bit [31:0] level_word(int word);
      bit [31:0] value = '0;
      if (word == 0) begin
        for (int q = 0; q < 8; q++)
          value[4*q +: 4] = level(q);
      end else begin
        value[3:0] = level(8);
        value[7:4] = level(9);
      end
      return value;
    endfunction

    static function bit is_table(bit [11:0] addr);
      return (addr >= 12'h100 && addr <= 12'h17F) || (addr >= 12'h200 && addr <= 12'h25F) ||
             addr >= 12'h800;
    endfunction

    static function bit takes_slot(bit write, bit [11:0] addr);
      if (write)
        return addr == A_SUBIF_WRITE;
      return (addr >= A_SUBIF_READ0 && addr <= A_SUBIF_READ0 + 2) || is_table(addr);
    endfunction

    // Value read from a register outside the tables, with the engine idle
    function bit [31:0] register_value(bit [11:0] addr);
      bit [77:0] row = subif[subif_row];
      case (addr)
        A_ID:          return ID_VALUE;
        A_STATUS:      return status_word(3'd0);
        A_LEVEL0:      return level_word(0);
        A_LEVEL1:      return level_word(1);
        A_CONFIG:      return {REVISION, 8'h0, INDEX_FIELD, 4'(QUEUE_DEPTH), 2'b00, 6'(stash_depth)};
        A_BANK_PAGE:   return {31'h0, bank_page};
        A_ITEM_NEW0:   return item_new0;
        A_ITEM_NEW1:   return item_new1;
        A_ITEM_OLD0:   return item_old0;
        A_ITEM_OLD1:   return item_old1;
        A_SUBIF_ROW:   return {21'h0, subif_row};
        A_SUBIF_DATA0: return subif_data0;
        A_SUBIF_DATA1: return subif_data1;
        A_SUBIF_DATA2: return {18'h0, subif_data2};
        A_SUBIF_READ0: return row[31:0];
        A_SUBIF_READ0 + 1: return row[63:32];
        A_SUBIF_READ0 + 2: return {18'h0, row[77:64]};
        default:       return is_table(addr) ? current.word(addr, bank_page) : 32'h0;
      endcase
    endfunction

    // Plain register writes; PUSH and CONTROL have their own calls
    function void write_register(bit [11:0] addr, bit [31:0] data);
      case (addr)
        A_ITEM_NEW0:   item_new0   = data;
        A_ITEM_NEW1:   item_new1   = data & 32'h80FF_1FFF;
        A_ITEM_OLD0:   item_old0   = data;
        A_ITEM_OLD1:   item_old1   = data & 32'h80FF_1FFF;
        A_SUBIF_ROW:   subif_row   = data[10:0];
        A_SUBIF_DATA0: subif_data0 = data;
        A_SUBIF_DATA1: subif_data1 = data;
        A_SUBIF_DATA2: subif_data2 = data[13:0];
`ifdef LIF_DERIVATIVE_D
        A_BANK_PAGE:   bank_page   = data[0];
`endif
        default: ;
      endcase
    endfunction

    function void subif_write();
      subif[subif_row] = {subif_data2, subif_data1, subif_data0};
    endfunction

    // ------------------------------------------------------------
    // Staging
    // ------------------------------------------------------------

    function lif_item_t staged_item();
      lif_item_t item;
      item.new_present = item_new1[31];
      item.new_place   = item_new1[23:16];
      item.new_entry   = {item_new1[12:0], item_new0};
      item.old_present = item_old1[31];
      item.old_place   = item_old1[23:16];
      item.old_entry   = {item_old1[12:0], item_old0};
      return item;
    endfunction

    // A member-map item names one row, taken from its old place when the
    // old entry is present and else from its new place.
    static function bit [7:0] map_place(lif_item_t item);
      return item.old_present ? item.old_place : item.new_place;
    endfunction

    static function void item_places(int q, lif_item_t item, ref bit [7:0] places [$]);
      places.delete();
      if (q == 0) begin
        bit [7:0] place = map_place(item);
        if (item.old_present || item.new_present)
          places.push_back({2'b00, place[5:0]});
      end else if (q == 9) begin
        if (item.old_present) places.push_back(item.old_place);
        if (item.new_present) places.push_back(item.new_place);
      end else begin
        if (item.old_present) places.push_back(item.old_place & BANK_PLACE);
        if (item.new_present) places.push_back(item.new_place & BANK_PLACE);
      end
    endfunction

    // Returns 1 when the push is taken
    function bit push(bit [3:0] q);
      lif_item_t item = staged_item();
      bit [7:0]  places [$];
      bit [7:0]  others [$];
      bit        refused = 0;

      if (q > 9 || count[q] >= QUEUE_DEPTH) begin
        refused = 1;
      end else begin
        item_places(q, item, places);
        if (q == 9)
          foreach (places[i])
            if (places[i] >= stash_depth)
              refused = 1;
        for (int i = 0; i < places.size(); i++)
          for (int j = i + 1; j < places.size(); j++)
            if (places[i] == places[j])
              refused = 1;
        for (int k = 0; k < count[q]; k++) begin
          item_places(q, queue[q][k], others);
          foreach (places[i])
            foreach (others[j])
              if (places[i] == others[j])
                refused = 1;
        end
      end

      if (refused) begin
        stage_error = 1;
        pushes_refused++;
        return 0;
      end
      queue[q][count[q]] = item;
      count[q]++;
      return 1;
    endfunction

    // ------------------------------------------------------------
    // Commands and commit
    // ------------------------------------------------------------

    // Returns the commit outcome: running, aborted, rejected, or 3'd7 for none.
    // The counters' clear bits are left to the bench, which knows their windows.
    // MISSES_FROZEN is kept here for STATUS, and its windows by the bench.
    function bit [2:0] control(bit [6:0] bits);
      if (bits[1])
        core_reset_flag = 0;
      if (bits[6])
        misses_frozen = 0;
      else if (bits[5])
        misses_frozen = 1;
      if (bits[2]) begin
        foreach (count[q])
          count[q] = 0;
        stage_error = 0;
      end
      if (!bits[0])
        return 3'd7;
      if (core_reset_flag) begin
        result = R_ABORTED;
        return {1'b0, R_ABORTED};
      end
      if (stage_error) begin
        result = R_REJECTED;
        return {1'b0, R_REJECTED};
      end
      start_commit();
      return {1'b0, R_RUNNING};
    endfunction

    function void note_touched(bit [12:0] addr);
      touched.push_back(addr);
      touched.push_back(addr | 13'h001);
    endfunction

    function void start_commit();
      bit [1:0] old_epoch = epoch;
      bit [1:0] new_epoch = next_epoch(epoch);

      prepared = current.copy();
      retired  = current.copy();
      touched.delete();

      for (int k = 0; k < count[0]; k++) begin
        lif_item_t item  = queue[0][k];
        bit [7:0]  place = map_place(item);
        bit [31:0] old_prepared = item.old_present ? {1'b1, old_epoch, item.old_entry[28:0]} : '0;
        bit [31:0] new_prepared = item.new_present ? {1'b1, new_epoch, item.new_entry[28:0]} : '0;
        bit [31:0] new_retired  = item.new_present ? {1'b1, 2'd0, item.new_entry[28:0]} : '0;
        int        row          = place[5:0];
        if (place[6]) begin
          prepared.map_row[row] = {old_prepared, new_prepared};
          retired.map_row[row]  = {32'h0, new_retired};
        end else begin
          prepared.map_row[row] = {new_prepared, old_prepared};
          retired.map_row[row]  = {new_retired, 32'h0};
        end
        note_touched({1'b0, A_MAP + 12'(2 * row)});
      end

      for (int q = 1; q <= 8; q++) begin
        int bank = (q - 1) >> 1;
        for (int k = 0; k < count[q]; k++) begin
          lif_item_t item = queue[q][k];
          if (item.old_present) begin
            bit [INDEX_BITS-1:0] index = place_index(q, item.old_place);
            prepared.bank_row[bank][index] = {16'h0, 1'b1, old_epoch, item.old_entry};
            retired.bank_row[bank][index]  = '0;
            note_touched(bank_address(bank, index, 0));
          end
          if (item.new_present) begin
            bit [INDEX_BITS-1:0] index = place_index(q, item.new_place);
            prepared.bank_row[bank][index] = {16'h0, 1'b1, new_epoch, item.new_entry};
            retired.bank_row[bank][index]  = {16'h0, 1'b1, 2'd0, item.new_entry};
            note_touched(bank_address(bank, index, 0));
          end
        end
      end

      for (int k = 0; k < count[9]; k++) begin
        lif_item_t item = queue[9][k];
        if (item.old_present) begin
          prepared.stash[item.old_place[5:0]] = {1'b1, old_epoch, item.old_entry};
          retired.stash[item.old_place[5:0]]  = '0;
          note_touched({1'b0, A_STASH + 12'(2 * item.old_place[5:0])});
        end
        if (item.new_present) begin
          prepared.stash[item.new_place[5:0]] = {1'b1, new_epoch, item.new_entry};
          retired.stash[item.new_place[5:0]]  = {1'b1, 2'd0, item.new_entry};
          note_touched({1'b0, A_STASH + 12'(2 * item.new_place[5:0])});
        end
      end

      result      = R_RUNNING;
      commit_busy = 1;
    endfunction

    function void finish_commit();
      if (!commit_busy)
        return;
      current     = retired.copy();
      epoch       = next_epoch(epoch);
      foreach (count[q])
        count[q] = 0;
      result      = R_COMPLETE;
      commit_busy = 0;
      touched.delete();
    endfunction

    // A table address with the page of a BANK read as bit 12
    function bit [12:0] table_address(bit [11:0] addr);
      return {addr >= A_BANK && bank_page, addr};
    endfunction

    function bit is_touched(bit [12:0] addr);
      foreach (touched[i])
        if (touched[i] == addr)
          return 1;
      return 0;
    endfunction
  endclass

  // ================================================================
  // Miss counters
  // ================================================================

  // MISS_COUNT as the register port sees it. A miss counts at the clk edge
  // of its result, but a clear lands somewhere between the request and the
  // acknowledge of its write, and a read samples somewhere in its own
  // window, so a read is checked against bounds. Events are folded into
  // totals only while no access is open, because an open clear could still
  // take them.
  class lif_miss_count;
    typedef struct {
      realtime edge_time;
      miss_t   kind;
      bit      maybe;
    } miss_event_t;

    miss_event_t events [$];
    realtime     clear_from = 0.0;
    realtime     clear_to   = 0.0;
    longint      settled  [2];
    longint      possible [2];

    // MISSES_FROZEN before and after the last write that changes it. The
    // change lands between the request and the acknowledge, and a miss at
    // that edge counts under the state before it.
    bit          frozen_before = 0;
    bit          frozen_after  = 0;
    realtime     change_from   = 0.0;
    realtime     change_to     = 0.0;

    function new();
      clear(0.0, 0.0);
    endfunction

    static function bit may_be(miss_t kind, int field);
      return kind == MISS_EITHER || kind == (field == 0 ? MISS_TABLE : MISS_PORT);
    endfunction

    // A miss older than the last clear's request was taken by it. One
    // inside a freeze or thaw window may or may not count.
    function void add(realtime edge_time, miss_t kind);
      miss_event_t item;
      bit          frozen;
      if (kind == MISS_NONE || edge_time < clear_from)
        return;
      item.maybe = 0;
      if (edge_time < change_from) begin
        frozen = frozen_before;
      end else if (edge_time > change_to) begin
        frozen = frozen_after;
      end else begin
        frozen     = frozen_before & frozen_after;
        item.maybe = frozen_before ^ frozen_after;
      end
      if (frozen)
        return;
      item.edge_time = edge_time;
      item.kind      = kind;
      events.push_back(item);
    endfunction

    // Taken at the request of a CONTROL write. THAW_MISSES wins.
    function void change_request(bit freeze, bit thaw, realtime when);
      if (!freeze && !thaw)
        return;
      frozen_before = frozen_after;
      frozen_after  = thaw ? 1'b0 : 1'b1;
      change_from   = when;
      change_to     = 1.0e18;
    endfunction

    function void change_done(realtime when);
      if (change_to > when)
        change_to = when;
    endfunction

    function void core_reset(realtime when);
      clear(when, when);
      frozen_before = 0;
      frozen_after  = 0;
      change_from   = when;
      change_to     = when;
    endfunction

    function void clear(realtime from, realtime to);
      miss_event_t keep [$];
      foreach (events[i])
        if (events[i].edge_time > from)
          keep.push_back(events[i]);
      events     = keep;
      clear_from = from;
      clear_to   = to;
      settled    = '{0, 0};
      possible   = '{0, 0};
    endfunction

    function void fold();
      foreach (events[i])
        for (int field = 0; field < 2; field++) begin
          if (!may_be(events[i].kind, field))
            continue;
          possible[field]++;
          if (events[i].kind != MISS_EITHER && !events[i].maybe && events[i].edge_time > clear_to)
            settled[field]++;
        end
      events.delete();
    endfunction

    // Field 0 holds table misses and field 1 port misses. Pending counts
    // the lookups still in flight that could land in the field.
    function void bounds(int field, realtime read_from, realtime read_to, int pending,
                         output longint low, output longint high);
      low  = settled[field];
      high = possible[field] + pending;
      foreach (events[i]) begin
        if (!may_be(events[i].kind, field))
          continue;
        if (events[i].kind != MISS_EITHER && !events[i].maybe && events[i].edge_time > clear_to &&
            events[i].edge_time < read_from)
          low++;
        if (events[i].edge_time < read_to)
          high++;
      end
      if (low > COUNT_MAX)
        low = COUNT_MAX;
      if (high > COUNT_MAX)
        high = COUNT_MAX;
    endfunction
  endclass

  // ================================================================
  // Hash placement study
  // ================================================================

  class lif_placement;
    lif_random  rng;
    int         walk_limit = 500;
    bit [33:0]  slot_key  [4][BANK_ROWS];
    bit         slot_used [4][BANK_ROWS];

    function new(bit [63:0] seed);
      rng = new(seed);
    endfunction

    // Column rank of one bank's matrix over the given key bits
    static function int column_rank(int bank, int first, int count);
      bit [63:0] columns [$];
      for (int c = first; c < first + count; c++) begin
        bit [63:0] column = '0;
        for (int j = 0; j < INDEX_BITS; j++)
          column[j] = HASH_MASK[bank][j][c];
        columns.push_back(column);
      end
      return gf2_rank(columns);
    endfunction

    static function int stacked_rank(bit [3:0] banks);
      bit [63:0] rows [$];
      for (int b = 0; b < 4; b++)
        if (banks[b])
          for (int j = 0; j < INDEX_BITS; j++)
            rows.push_back({28'h0, HASH_MASK[b][j]});
      return gf2_rank(rows);
    endfunction

    // Two banks stacked, over bundle bits 2:0 and width VID bits from vid
    static function int pair_rank(int a, int b, int vid, int width = 8);
      bit [63:0] columns [$];
      int        bits [$];
      for (int c = 26; c < 29; c++)
        bits.push_back(c);
      for (int c = vid; c < vid + width; c++)
        bits.push_back(c);
      foreach (bits[k]) begin
        bit [63:0] column = '0;
        for (int j = 0; j < INDEX_BITS; j++) begin
          column[j]              = HASH_MASK[a][j][bits[k]];
          column[INDEX_BITS + j] = HASH_MASK[b][j][bits[k]];
        end
        columns.push_back(column);
      end
      return gf2_rank(columns);
    endfunction

`ifdef LIF_DERIVATIVE_D
    // Stacked banks, over bundle bits 2:0 and width VID bits from vid
    static function int group_rank(bit [3:0] banks, int vid, int width);
      bit [63:0] columns [$];
      int        bits [$];
      for (int c = 26; c < 29; c++)
        bits.push_back(c);
      for (int c = vid; c < vid + width; c++)
        bits.push_back(c);
      foreach (bits[k]) begin
        bit [63:0] column = '0;
        int        row    = 0;
        for (int b = 0; b < 4; b++)
          if (banks[b])
            for (int j = 0; j < INDEX_BITS; j++) begin
              column[row] = HASH_MASK[b][j][bits[k]];
              row++;
            end
        columns.push_back(column);
      end
      return gf2_rank(columns);
    endfunction

    // Rules for nine index bits. A 12-bit VID field and its low nine bits
    // reach rank 9 and the bundle field stays at its 8 bits, so the low
    // bundle bits must give the ninth index bit beside a VID's low byte.
    // Four banks stacked stop at the 34 key bits, so three are checked too.
    static function int check_rules();
      int faults = 0;
      for (int b = 0; b < 4; b++) begin
        for (int j = 0; j < INDEX_BITS; j++) begin
          if (HASH_MASK[b][j][35:34] != 0) begin
            $display("ERROR hash: bank %0d bit %0d mask has bits above the key", b, j);
            faults++;
          end
          if (!($countones(HASH_MASK[b][j]) inside {7, 9, 11})) begin
            $display("ERROR hash: bank %0d bit %0d mask has %0d bits, expected 7, 9 or 11",
                     b, j, $countones(HASH_MASK[b][j]));
            faults++;
          end
        end
        if (column_rank(b, 13, 12) != 9 || column_rank(b, 0, 12) != 9 || column_rank(b, 26, 8) != 8) begin
          $display("ERROR hash: bank %0d field ranks outer %0d inner %0d bundle %0d, expected 9, 9 and 8",
                   b, column_rank(b, 13, 12), column_rank(b, 0, 12), column_rank(b, 26, 8));
          faults++;
        end
        if (column_rank(b, 13, 9) != 9 || column_rank(b, 0, 9) != 9) begin
          $display("ERROR hash: bank %0d low nine VID bits give ranks outer %0d inner %0d, expected 9",
                   b, column_rank(b, 13, 9), column_rank(b, 0, 9));
          faults++;
        end
        for (int vid = 0; vid <= 13; vid += 13)
          if (group_rank(4'(1 << b), vid, 8) != 9) begin
            $display("ERROR hash: bank %0d gives rank %0d on the low bundle bits and the low %s VID byte, expected 9",
                     b, group_rank(4'(1 << b), vid, 8), vid == 0 ? "inner" : "outer");
            faults++;
          end
      end
      for (int banks = 1; banks < 16; banks++) begin
        int count = $countones(4'(banks));
        int full  = (count * INDEX_BITS < 34) ? count * INDEX_BITS : 34;
        if (count >= 2 && stacked_rank(4'(banks)) != full) begin
          $display("ERROR hash: banks %04b stacked give rank %0d, expected %0d",
                   4'(banks), stacked_rank(4'(banks)), full);
          faults++;
        end
        if (count == 2)
          for (int vid = 0; vid <= 13; vid += 13)
            if (group_rank(4'(banks), vid, 9) != 12) begin
              $display("ERROR hash: banks %04b give rank %0d on the low bundle bits and the low nine %s VID bits, expected 12",
                       4'(banks), group_rank(4'(banks), vid, 9), vid == 0 ? "inner" : "outer");
              faults++;
            end
      end
      return faults;
    endfunction
`else
    // Returns the number of rule violations, printing each
    static function int check_rules();
      int faults = 0;
      for (int b = 0; b < 4; b++) begin
        for (int j = 0; j < 8; j++) begin
          if (HASH_MASK[b][j][35:34] != 0) begin
            $display("ERROR hash: bank %0d bit %0d mask has bits above the key", b, j);
            faults++;
          end
          if ($countones(HASH_MASK[b][j]) % 2 != 1) begin
            $display("ERROR hash: bank %0d bit %0d mask has an even number of bits", b, j);
            faults++;
          end
        end
        if (column_rank(b, 13, 12) != 8 || column_rank(b, 0, 12) != 8 || column_rank(b, 26, 8) != 8) begin
          $display("ERROR hash: bank %0d field ranks outer %0d inner %0d bundle %0d, expected 8",
                   b, column_rank(b, 13, 12), column_rank(b, 0, 12), column_rank(b, 26, 8));
          faults++;
        end
        if (column_rank(b, 13, 8) != 8 || column_rank(b, 0, 8) != 8) begin
          $display("ERROR hash: bank %0d low VID ranks outer %0d inner %0d, expected 8",
                   b, column_rank(b, 13, 8), column_rank(b, 0, 8));
          faults++;
        end
      end
      for (int a = 0; a < 4; a++)
        for (int b = a + 1; b < 4; b++)
          if (stacked_rank(4'(1 << a) | 4'(1 << b)) != 16) begin
            $display("ERROR hash: banks %0d and %0d stacked give rank %0d, expected 16",
                     a, b, stacked_rank(4'(1 << a) | 4'(1 << b)));
            faults++;
          end
      for (int a = 0; a < 4; a++)
        for (int b = a + 1; b < 4; b++)
          for (int vid = 0; vid <= 13; vid += 13)
            if (pair_rank(a, b, vid) != 11) begin
              $display("ERROR hash: banks %0d and %0d give rank %0d on the low bundle bits and the low %s VID byte, expected 11",
                       a, b, pair_rank(a, b, vid), vid == 0 ? "inner" : "outer");
              faults++;
            end
      if (stacked_rank(4'hF) != 32) begin
        $display("ERROR hash: four banks stacked give rank %0d, expected 32", stacked_rank(4'hF));
        faults++;
      end
      return faults;
    endfunction
`endif

    // Cuckoo insertion with a bounded random walk; returns the stash count
    function int place(bit [33:0] keys [$]);
      int stashed = 0;
      foreach (slot_used[b, i])
        slot_used[b][i] = 0;
      foreach (keys[k]) begin
        bit [33:0] moving = keys[k];
        int        last   = -1;
        bit        done   = 0;
        for (int step = 0; step < walk_limit && !done; step++) begin
          for (int b = 0; b < 4 && !done; b++) begin
            bit [INDEX_BITS-1:0] index = bank_index(b, moving);
            if (!slot_used[b][index]) begin
              slot_used[b][index] = 1;
              slot_key[b][index]  = moving;
              done = 1;
            end
          end
          if (!done) begin
            int                  b;
            bit [INDEX_BITS-1:0] index;
            bit [33:0]           evicted;
            do b = rng.below(4); while (b == last);
            index   = bank_index(b, moving);
            evicted = slot_key[b][index];
            slot_key[b][index] = moving;
            moving  = evicted;
            last    = b;
          end
        end
        if (!done)
          stashed++;
      end
      return stashed;
    endfunction

`ifdef LIF_DERIVATIVE_D
    // Places held by either version of a change in flight, which no walk
    // may move until the commit ends
    bit slot_held [4][BANK_ROWS];

    function int bank_holding(bit [33:0] key);
      for (int b = 0; b < 4; b++)
        if (slot_used[b][bank_index(b, key)] && slot_key[b][bank_index(b, key)] == key)
          return b;
      return -1;
    endfunction

    // Random walk that goes around held places; returns 0 for a key left over
    function bit insert(bit [33:0] key);
      bit [33:0] moving = key;
      int        last   = -1;
      for (int step = 0; step < walk_limit; step++) begin
        int choices [$];
        choices.delete();
        for (int b = 0; b < 4; b++) begin
          bit [INDEX_BITS-1:0] index = bank_index(b, moving);
          if (!slot_used[b][index]) begin
            slot_used[b][index] = 1;
            slot_key[b][index]  = moving;
            return 1;
          end
        end
        for (int b = 0; b < 4; b++)
          if (!slot_held[b][bank_index(b, moving)] && b != last)
            choices.push_back(b);
        if (choices.size() == 0)
          return 0;
        begin
          int                  b     = choices[rng.below(choices.size())];
          bit [INDEX_BITS-1:0] index = bank_index(b, moving);
          bit [33:0]           evicted = slot_key[b][index];
          slot_key[b][index] = moving;
          moving = evicted;
          last   = b;
        end
      end
      return 0;
    endfunction

    // Stash need of a set with a full commit's new entries on top, which are
    // new versions of per_queue keys of the set for every bank queue, each in
    // a bank other than its old version's, and stash_items more. An entry
    // that a new version displaces is placed again by the walk, and a queue
    // that finds too few keys counts its shortfall as stash need too.
    function int place_commit(bit [33:0] keys [$], int per_queue, int stash_items,
                              output int displaced_count);
      bit [33:0]           order [$] = keys;
      bit [33:0]           displaced [$];
      int                  filled [8];
      int                  stashed = place(keys);
      int                  missing = 0;

      foreach (slot_held[b, i])
        slot_held[b][i] = 0;
      foreach (filled[q])
        filled[q] = 0;
      for (int i = order.size() - 1; i > 0; i--) begin
        int        j    = rng.below(i + 1);
        bit [33:0] swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end

      foreach (order[k]) begin
        int home = bank_holding(order[k]);
        int choices [$];
        choices.delete();
        if (home < 0 || slot_held[home][bank_index(home, order[k])])
          continue;
        for (int b = 0; b < 4; b++) begin
          bit [INDEX_BITS-1:0] index = bank_index(b, order[k]);
          if (b != home && !slot_held[b][index] && filled[2 * b + index[7]] < per_queue)
            choices.push_back(b);
        end
        if (choices.size() == 0)
          continue;
        begin
          int                  b     = choices[rng.below(choices.size())];
          bit [INDEX_BITS-1:0] index = bank_index(b, order[k]);
          slot_held[home][bank_index(home, order[k])] = 1;
          slot_held[b][index] = 1;
          filled[2 * b + index[7]]++;
          if (slot_used[b][index])
            displaced.push_back(slot_key[b][index]);
          slot_used[b][index] = 1;
          slot_key[b][index]  = order[k];
        end
        if (filled.sum() == 8 * per_queue)
          break;
      end

      foreach (filled[q])
        missing += per_queue - filled[q];
      displaced_count = displaced.size();
      foreach (displaced[i])
        if (!insert(displaced[i]))
          stashed++;
      return stashed + missing + stash_items;
    endfunction
`endif
  endclass

endpackage
