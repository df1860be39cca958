# usage: openroad -exit scripts/layout_picture.tcl, with DEF, IMAGE, WIDTH and optionally AREA
# (x0 y0 x1 y1 in microns) in the environment
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# cells and macros over the grid, which would hide them
set options {}
foreach layer {met1 met4 met5 via via3 via4} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Instances/Physical/*" false}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    lappend options -area $::env(AREA)
}
save_image {*}$options -width $::env(WIDTH) $::env(IMAGE)
