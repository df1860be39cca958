* ${macro} read bench (${side} netlist), ${corner} ${supply} V ${temp} C
.lib "${models}" ${corner}
.global preset
.include "${latch_models}"
.include "${netlist}"
.temp ${temp}
.options klu

vvdd vccd1 0 ${supply}
vvss vssd1 0 0

* port 0 reads row b in the first cycle and row a in the second
vclk0 clk0 0 pwl(${clk0})
vcsb0 csb0 0 0
vweb0 web0 0 ${supply}
${addr0}
${port0_ties}

* port 1 stays deselected
vclk1 clk1 0 0
vcsb1 csb1 0 ${supply}
${port1_ties}

${loads}

xsram ${ports} ${macro}

* bit cells and flops are held while the operating point is found
vpreset preset 0 pwl(${preset})

.save ${saves}
.tran ${step} ${stop}

${measures}
.end
