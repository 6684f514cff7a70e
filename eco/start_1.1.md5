b8ce1af9280852657e71b8a3c6bcf0d2  8_eco.def
478d3bc17f83c51d3f91307e330166cc  8_eco.v
