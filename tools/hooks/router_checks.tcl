# opens, dead ends and rings of the routed wires, counted by metal alone
proc wiring_faults {} {
    return [check_wiring]
}
