// Hash masks with one even-weight mask, for the rule checker to refuse
  // Index bit j of bank b is the XOR of the key bits set in HASH_MASK[b][j].
  // Every mask has an odd weight so that complementary keys toggle every
  // index bit. tests/hash_masks.py checks the rules and searched for these.
  localparam logic [KEY_BITS-1:0] HASH_MASK [BANK_COUNT][8] = '{
    '{34'h050916888, 34'h115ac4804, 34'h0b8405852, 34'h263003838,
      34'h100d00986, 34'h00838a0c2, 34'h0a2674120, 34'h1224085a0},
    '{34'h046133902, 34'h311b21060, 34'h004152834, 34'h085009204,
      34'h0ac840821, 34'h0110040ca, 34'h248c42014, 34'h3204a5848},
    '{34'h3b0002135, 34'h0c4446101, 34'h061488403, 34'h0722c4488,
      34'h104724280, 34'h04229c81c, 34'h308aac440, 34'h007a90407},
    '{34'h099008452, 34'h04c052144, 34'h0901010cd, 34'h1441a6070,
      34'h2b8161090, 34'h38c680092, 34'h24824a006, 34'h020ab0091}
  };
      index[j] = ^(key & HASH_MASK[bank][j]);
    end
    return index;
  endfunction

endpackage
