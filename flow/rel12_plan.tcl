# Plan of the release 1.2 ECO: no gate of the netlist changes, so the plan adds, reconnects and
# removes nothing. The sizes and buffers of the ECO come from its edits (flow/eco_12_read.tcl).
set eco_cells {}
set eco_endpoints {}
set eco_removed {}
