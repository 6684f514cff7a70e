// ----------------------------------------------------------------------------
// hash_masks_d_bad.sv    D: masks short of rank on low bundle bits
// ----------------------------------------------------------------------------

// Banks 1 and 3 of the D table reach only rank 8 on the low three bundle bits
// and the low outer VID byte. Every other rule holds, and the base branch
// holds the released masks, so only the D check must refuse this file.
`ifdef LIF_DERIVATIVE_D
  localparam logic [KEY_BITS-1:0] HASH_MASK [BANK_COUNT][BANK_INDEX_BITS] = '{
    '{34'h14a112146, 34'h1905e4030, 34'h0041000cb, 34'h080a026e0,
      34'h24408304c, 34'h28409a426, 34'h040322115, 34'h051006a05,
      34'h0b8341080},
    '{34'h1008c0228, 34'h0e0100a80, 34'h0c0d0ae02, 34'h06030b401,
      34'h08c088b94, 34'h200914a53, 34'h322118a22, 34'h115c22244,
      34'h012f04454},
    '{34'h03180d024, 34'h191086941, 34'h0c0005520, 34'h01c860255,
      34'h2e40882c8, 34'h04e011994, 34'h010622a22, 34'h088272140,
      34'h1f0540083},
    '{34'h025234918, 34'h308a0a047, 34'h10581a158, 34'h084046152,
      34'h080600245, 34'h040813180, 34'h22718402c, 34'h114051085,
      34'h086880268}
  };
`else
  localparam logic [KEY_BITS-1:0] HASH_MASK [BANK_COUNT][BANK_INDEX_BITS] = '{
    '{34'h1263c1201, 34'h021819884, 34'h01847aa08, 34'h110160082,
      34'h184031c04, 34'h244520290, 34'h0c0c201c2, 34'h20d204962},
    '{34'h2100780c8, 34'h004d1b008, 34'h0440145ab, 34'h020250106,
      34'h2800d0641, 34'h20084a01d, 34'h088624980, 34'h15104048c},
    '{34'h208421bc8, 34'h348350902, 34'h0d04d4508, 34'h060052014,
      34'h28000c811, 34'h007830828, 34'h0a088c632, 34'h080418882},
    '{34'h050146460, 34'h140088c20, 34'h07e04060c, 34'h2208830b9,
      34'h1840a0185, 34'h0404c0206, 34'h08d749008, 34'h0924d0021}
  };
`endif
