set file $::env(LIB_FILE)
set macro $::env(LIB_MACRO)
set corner $::env(LIB_CORNER)

set library [read_liberty $file]
if {[get_name $library] ne "${macro}_${corner}"} {
    puts "FAIL  $file: library [get_name $library], expected ${macro}_${corner}"
    exit 1
}
set cell [get_lib_cells -quiet ${macro}_${corner}/$macro]
if {$cell eq ""} {
    puts "FAIL  $file: no cell $macro"
    exit 1
}

# every port 0 arc that the view must hold
set missing {}
foreach {from to role} {
    clk0 dout0[0] "falling_edge"
    clk0 din0[0] "setup"
    clk0 din0[0] "hold"
    clk0 addr0[0] "setup"
    clk0 wmask0[0] "setup"
    clk0 csb0 "hold"
    clk0 web0 "setup"
} {
    set arcs [get_timing_edges -from [get_lib_pins ${macro}_${corner}/$macro/$from] -to [get_lib_pins ${macro}_${corner}/$macro/$to]]
    if {[llength $arcs] == 0} {
        lappend missing "$from->$to"
    }
}
if {[llength $missing]} {
    puts "FAIL  $file: no arcs $missing"
    exit 1
}
puts "PASS  $file"
