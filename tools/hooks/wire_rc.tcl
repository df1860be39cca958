# estimates follow the slow extraction rules, so that the clock trees and repairs are
# sized for the wires that extraction will find (the kit's layer values read clock
# wires about 0.75 ns faster at ss)
set_extraction_rules_file $::env(RCX_RULES_SLOW)
