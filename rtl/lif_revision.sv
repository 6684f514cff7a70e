// ----------------------------------------------------------------------------
// lif_revision.sv    CONFIG.REVISION from one tie cell a bit
// ----------------------------------------------------------------------------

module lif_revision (
  output logic [7:0] value
);

  // ==========================================================================
  // Revision 0x13, 0x30 in derivative D
  // ==========================================================================

  // One tie cell a bit, kept by synthesis, so that a later revision is a
  // change of metal alone
`ifdef LIF_DERIVATIVE_D
  TIELOx1_ASAP7_75t_R u_bit_0 (.L (value[0]));
  TIELOx1_ASAP7_75t_R u_bit_1 (.L (value[1]));
  TIELOx1_ASAP7_75t_R u_bit_2 (.L (value[2]));
  TIELOx1_ASAP7_75t_R u_bit_3 (.L (value[3]));
  TIEHIx1_ASAP7_75t_R u_bit_4 (.H (value[4]));
  TIEHIx1_ASAP7_75t_R u_bit_5 (.H (value[5]));
  TIELOx1_ASAP7_75t_R u_bit_6 (.L (value[6]));
  TIELOx1_ASAP7_75t_R u_bit_7 (.L (value[7]));
`else
  TIEHIx1_ASAP7_75t_R u_bit_0 (.H (value[0]));
  TIEHIx1_ASAP7_75t_R u_bit_1 (.H (value[1]));
  TIELOx1_ASAP7_75t_R u_bit_2 (.L (value[2]));
  TIELOx1_ASAP7_75t_R u_bit_3 (.L (value[3]));
  TIEHIx1_ASAP7_75t_R u_bit_4 (.H (value[4]));
  TIELOx1_ASAP7_75t_R u_bit_5 (.L (value[5]));
  TIELOx1_ASAP7_75t_R u_bit_6 (.L (value[6]));
  TIELOx1_ASAP7_75t_R u_bit_7 (.L (value[7]));
`endif

endmodule
