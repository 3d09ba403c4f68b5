# Flow settings that go with slice_bad.def
export CORE_AREA = 1.08 1.08 108.92 298.92
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_PLACE_HALO = 2 2
export SCAN_DOMAINS = core_clk 0 19
export SPARE_PITCH = 30
export SPARE_EDGE_MARGIN = 5
