set file $::env(LIB_FILE)
set macro $::env(LIB_MACRO)
set corner $::env(LIB_CORNER)

read_liberty $file
set cell [get_lib_cells -quiet ${macro}_${corner}/$macro]
if {$cell eq ""} {
    puts "FAIL  $file: no cell ${macro}_${corner}/$macro"
    exit 1
}

# arcs per kind, with bus bits counted
set count [dict create]
foreach arcs [$cell timing_arc_sets] {
    regsub {\[\d+\]} [[$arcs to] name] {} to
    dict incr count "[[$arcs from] name] $to [$arcs role]"
}

set words [expr {[string match *2kbyte* $macro] ? 9 : 8}]
set expected [dict create "clk0 dout0 Reg Clk to Q" 64 "clk0 clk0 period" 1 "clk0 clk0 width" 1]
foreach {pin bits} [list csb0 1 web0 1 addr0 $words din0 32 wmask0 4] {
    dict set expected "clk0 $pin setup" $bits
    dict set expected "clk0 $pin hold" $bits
}
set status 0
dict for {arc bits} $expected {
    set found [expr {[dict exists $count $arc] ? [dict get $count $arc] : 0}]
    if {$found != $bits} {
        puts "FAIL  $file: $found arcs $arc, expected $bits"
        set status 1
    }
}
dict for {arc found} $count {
    if {![dict exists $expected $arc]} {
        puts "FAIL  $file: unexpected arcs $arc"
        set status 1
    }
}
if {$status} {
    exit 1
}
puts "PASS  $file: [llength [$cell timing_arc_sets]] arc sets"
