00e28d5cc0c5e0204eccbdce403777c5  11_repair.def
787ac36d55c757b5a57a5ab66beb09a1  11_repair.v
