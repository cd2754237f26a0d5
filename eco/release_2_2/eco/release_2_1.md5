fadb75a76b841a4eb72f162b292a7954  build/engine/final/mac_engine.def
143bcf440f788fb286442cde1736332d  build/mac_tile/final/mac_tile.def
