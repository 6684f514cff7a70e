# ----------------------------------------------------------------------------
# floorplan_d_bank_missing.tcl    D: one bank macro taken out
# ----------------------------------------------------------------------------

# expect: macros

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    odb::dbInst_destroy $inst
    break
  }
}
