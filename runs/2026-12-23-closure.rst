Closure
=======

The four-term layout was taken from its two open sign-off checks and the
misses of the project's own checks to a layout that passes all of them. The
RTL is the frozen one. ``make signoff SIGNOFF_FLAGS=--record`` on commit
0393eba (8 threads for every stage) rebuilt the layout from the stages that
had changed, built the hand-off views, ran the project's checks and then the
whole sign-off, which took 43 minutes, DRC 42 of them.

.. image:: 2026-12-23-closing.png

.. code-block:: text

   PASS  lock, rebuilt, design, size, bench, structure, coverage, crossings,
         equiv, grid, placement, macros, mutants, antenna, gatesim, parasitics,
         electrical, slack, corners, power, constrained, clocks, exceptions,
         sdc, routing, ir, rtl, lvs, drc, goals
   N/A   frozen, levels, faults, record
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, levels, faults, record
   figures: setup_slack_ns=0.2804 hold_slack_ns=0.0283 die_area_um2=6.4695e+06
            power_mw=145.49 ir_drop_pct=0.271 clock_slew_ps=114.5 port_skew_ns=0.179
            placed_cells=81,064 utilisation_pct=49.80 wire_length_um=6.503e+06

The project's checks on the same layout:

.. code-block:: text

   clock report  ss  core_clk insertion 3.213 ns, skew 0.222 ns   pass (3.5, 0.7)
                 ss  fb_clk_i insertion 1.773 ns, skew 0.154 ns   pass (3.0, 0.5)
                 ff  core_clk 1.219 ns, 0.085 ns; fb_clk_i 0.671 ns, 0.062 ns
   port sheet    ss  DAC 2.633 to 3.298 ns after dac_clk_o, spread 0.144 ns  pass (3.56)
                 ff  DAC 0.887 to 1.060 ns, spread 0.046 ns                pass (0.65)
                 ss  feedback pin-to-flop less insertion -0.116 to 0.224 ns pass (0.6)
                 ff  feedback -0.089 to -0.050 ns                          pass (0.6)
   scan shift    8 of 8 chains, 716 cycles (chain 7: 710)                  pass
   utilization   45.33% at the floorplan, 48.77% at the end (49.80% with taps) pass
   reset check   21 of 21 on the final netlist                             pass

Slack by mode and corner (sign-off):

=========  ========  ========  ========  ========
Mode       Corner    Setup     Hold
=========  ========  ========  ========  ========
func       ss        +0.280    +0.399
func       tt        +1.960    +0.203
func       ff        +2.506    +0.121
shift      ss        +9.113    +0.231
shift      tt        +9.374    +0.084
shift      ff        +9.494    +0.028
=========  ========  ========  ========  ========

Paths through the SRAMs (their read data into the read registers, the LMS
pass and the Farrow stage behind the bank reads, and the write setup at the
macros) are estimates, because the macros have a typical view only, derated
by 10% at ss and ff. Power and IR drop count each SRAM at 5 mW.

Before and after
----------------

=====================================  =================  ==================
Item                                   Four-term pass     this run
=====================================  =================  ==================
global route over adjusted capacity    30,963 tracks      5,114 tracks
gcells over what routing can fill      6.6% of the die    0.1% of the die
slew misses at ss (sign-off)           516 pins           0
capacitance misses at ss (sign-off)    8 pins             0
DRC markers                            11 npc.2, 1 m3.7   0
core_clk insertion at ss               3.873 ns           3.213 ns
latest DAC lane at ss                  3.561 ns           3.298 ns
earliest DAC lane at ff                0.924 ns           0.887 ns
setup slack (func, ss)                 +0.027 ns          +0.280 ns
hold slack (shift, ff)                 +0.083 ns          +0.028 ns
power on the workload at tt            150.39 mW          145.49 mW
static IR drop                         0.335%             0.271%
placed cells (with diodes)             68,945             81,064
wire length                            6.35 m             6.50 m
=====================================  =================  ==================

Placement
---------

The logic sat in one cluster west of centre at density 0.40, global routing
ended 30,963 tracks over adjusted capacity with 6.6% of the die above what
detailed routing can fill, and the router led nets round the cluster (2.8 mm
for 300 um), which left the slew misses and the late DAC lane. Each setting
below went through the tree, the lanes and repair to a global route of the
same netlist (4 threads), and was judged there:

=============================  ===========  ==========  ===========  ===========
Placement                      overflow     tightest    slew misses  setup (ns)
=============================  ===========  ==========  ===========  ===========
0.40, routability-driven       29,552       132%        1,421        -0.269
0.30, routability-driven       18,148       118%        677          -0.519
0.25                           2,214        99%         446          -0.295
0.25, routability-driven       identical to 0.25
0.22                           2,023        100%        266          -0.285
0.20                           13,276       107%        33           -0.411
=============================  ===========  ==========  ===========  ===========

Slew misses and setup are on global-route parasitics before the repair of
that stage. 0.22 was taken. The layout picture shows the logic spread between
the two banks.

core_clk insertion
------------------

At the four-term layout the clock report read 3.873 ns at ss. Stage by stage,
1.185 ns went before the tree: the pin (0.16 ns), two clkinv_16 over 1.1 mm
from the north pin to the mux at the centre of its loads, and the mux2_4
(0.50 ns). The 1 mm net into the mux was routed 1,001 um for 609 um of
distance round the crowded centre, and its slew read 0.243 ns extracted
against 0.133 ns estimated, which made the routed tree 0.19 ns later than its
estimate. The latest sink sits behind a clock gate, whose 0.45 ns the tree
balances all other sinks to.

On the 0.22 placement, at the tree (estimate, ss, derates in):

=================================================  ============  ========
Tree                                               insertion     skew
=================================================  ============  ========
mux at its loads, mux2_8 (resized back by the tree) 3.604 ns      0.314 ns
mux beside its clock pin, mux2_8 held               3.234 ns      0.273 ns
as above, clock gates copied by the tree            3.217 ns      0.146 ns
=================================================  ============  ========

The muxes now stand beside their pins, as mux2_8 held through the tree, so
the tree builder buffers the way from the pin under its non-default rule. The
routed tree reads 3.213 ns; the first 0.402 ns are the pin and the mux, and
the latest sink is behind the LMS clock gate (0.491 ns). The copied clock
gates were not kept: with the mux at its pin they left 5.8% of the die over
capacity at global route on one placement.

scan_clk had data repeaters from placement (a buf_1 at its pin, inverters
from timing repair, buf_12 from slew repair). A trunk of 15 clkbuf_8 now runs
from its pin to the fb_clk_i mux and on to the apb_clk and core_clk muxes
under the tree's rule, and later repair leaves it. The antenna repair uses
diodes alone, so no repeater or load gate lands on a clock net (the four-term
layout had an inv_1 load gate on the core_clk net into the mux).

DRC
---

All 11 npc.2 markers of the four-term GDS stood at an and2_0 cell, beside a
buf_1, an o21ai_0, an o21ai_1 or an a21boi_0. Synthesis bars and2_0, but the
timing-driven placer and the placement repair sized cells down to it, because
only the stages after placement barred the synthesis list. Every stage now
bars it (122 and2_0 in the four-term final netlist, none now). The m3.7
marker was a hole between two met3 shapes over an o22ai_1 and an o221ai_1;
it did not recur in the new routing, and its cause was not determined.

Port budgets and hold
---------------------

- The first run with the mux at its pin missed setup in sign-off by 3.498 ns,
  on modem_valid_i into u_basis.input_q[17]: the shift ECO had put five
  dlygate4sd3 cells on each modem input. The constraints' reference register
  for the port budgets is picked when they are read, and the stages read them
  before any parasitics. The shift, route and ECO stages now read them again
  once parasitics are loaded; shift hold repair then touched 24 endpoints
  where it had touched 1,426.
- Hold repair in shift mode then put cells into the feedback lanes
  (fb_data_i[19] 1.690 ns off the fb_clk_i insertion) and into the DAC lanes
  (dac_data_o[6] 3.561 ns after dac_clk_o). Each lane now keeps its cells and
  wires from the register or pin onward, and the DAC lanes are padded to
  0.80 ns at ff at the lane stage, which leaves 0.887 ns at ff and 3.298 ns at
  ss after routing.
- Weak hold cells and the diodes behind them left 39 pins over the slew limit
  (apb_prdata output buffers). The ECO repairs slew and load before and after
  its hold repair, in both modes, with a 20% margin.
- SRAM port 1 is tied off, but its address pins kept the view's 0.04 ns
  limit in the flow, where repair strung buf_16 cells onto the tie nets, and
  in sign-off, where 45 pins failed. The flow's copy drops that limit and
  sign-off holds the pins to the design limit, as for port 0.
- Shift-mode output hold of dac_clk_o against the mean scan_clk arrival was
  -0.029 ns at ff with the DAC leaf 0.28 ns ahead of the mean arrival; the
  leaf now stands 0.05 ns ahead, and the hold is +0.028 ns.

Open and unchecked
------------------

- The shift-mode hold of dac_clk_o at ff is +0.028 ns, the smallest margin of
  the run.
- The functional constraints hold each dac_clk_o edge to 3.5 ns after the
  core_clk edge. The router times the falling edge 0.378 ns over that bound.
  OpenSTA, which sign-off uses, finds no path to the port, which carries a
  clock, so sign-off does not judge the bound. The rising edge leaves
  3.077 to 3.400 ns after core_clk at ss (timing sheet).
- Sign-off's rtl check rests 1,222 of 17,759 compare points on 20,000 random
  cycles rather than a proof, and compares with scan_en at 0 only.
- DRC did not check density, and the SRAMs are black boxes to DRC and LVS.
- Routing was held to the LEF's spacing on nets with a non-default rule, not
  to the rule's own.
