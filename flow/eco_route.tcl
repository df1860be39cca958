source flow/common.tcl
source flow/backend.tcl

# The router moves wires of other nets to make way, whatever their wire type, so in this
# scratch copy every other routed net becomes a special net with its shapes as special
# wires, which the router must leave alone. Only the edited nets are routed, and their
# wires alone are taken into the patched layout.
read_physical
read_def $build/1_patched.def
set block [ord::get_db_block]
set stream [open $build/eco_nets.txt]
set edited [string trim [read $stream]]
close $stream
set keep {}
foreach name $edited {
    dict set keep $name 1
}

set held 0
set held_nets {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "eco route: $held nets held as special wires, [llength $edited] nets to route"

router_settings
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -allow_congestion
detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -or_seed $::env(ROUTE_SEED) -verbose 1
# the held shapes are dropped again, since only the edited nets are taken from this copy
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $build/eco_route.def
