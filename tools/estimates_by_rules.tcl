# The router's estimates foretell its extraction from the platform's extraction rules, in place of the
# platform's per-layer values. Those values read the top's clock trunks, which carry the tree's double-spacing
# rule, at 1.3 to 1.6 times the wire capacitance of the routed and extracted nets, so at global route every
# clock arrived 56 to 110 ps late, and hold repair padded paths whose launch and capture clocks pass different
# numbers of trunk nets (memory outputs, ports, gated branches). With the rules the estimated clock arrivals
# lie within 10 ps of the extracted ones (run record "Release 1.1: the top's buffers and clock again").
# The platform's own scripts that set layer values afterwards leave the rules in force.
set_extraction_rules_file -flow $::env(RCX_RULES)
