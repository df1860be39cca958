ECO 1.1
=======

Release 1.1 is a functional ECO on the routed database of release 1.0. It
carries the fix of one fault of 1.0 and the fix of the duty-cycle distortion
of dac_clk_o, and changes nothing else of the layout. ``make eco`` makes it
from the final database of 1.0 in about two minutes at 8 threads.

.. image:: 2026-12-24-eco-1.1.png

The fault
---------

The interface description (Register map, and its table of requests that
meet) says that CTRL.START is ignored while BUSY is 1. Release 1.0 registers
the start request from the CTRL write without regard to BUSY, and the
sequencer acts on it in IDLE one cycle later, so a START that executes in the
last busy cycle starts one more adaptation. The new bench placements, at the end of
test=reset_core after its core reset and alone as test=start_busy, put a START
write in each cycle from four before to two after the end of an adaptation,
and in the last busy cycle of each kind of abort. On the 1.0 RTL (``make
start-busy-1.0``, the simulator, seed 1) the run fails once for each ending:

.. code-block:: text

   ERROR START in the last busy cycle of a STEP_CHANGED abort (cycle 16440) started an adaptation:
         STATUS 00000005 (FLUSH) just after it, then EVENTS STEP_CHANGED and ADAPT_COUNT 0,
         expected IDLE, no event and ADAPT_COUNT 0
   ERROR START in the last busy cycle of an adaptation (cycle 144507) started an adaptation:
         STATUS 00000635 (FLUSH) just after it, then EVENTS DONE and ADAPT_COUNT 11,
         expected IDLE, no event and ADAPT_COUNT 10
   ERROR START in the last busy cycle of an FB_RESET abort (cycle 242383) started an adaptation ...
   ERROR START in the last busy cycle of a SLIP abort (cycle 269014) started an adaptation ...
   ERROR START in the last busy cycle of a FIFO_TIMEOUT abort (cycle 309303) started an adaptation ...
   ERROR START in the last busy cycle of a LAG_EDGE abort (cycle 359521) started an adaptation ...
   BENCH FAIL

The patch eco/start_busy.rtl.patch drops a START write that executes while
BUSY is 1 (``start_q`` takes ``!busy`` into its condition). With it both runs
pass in both simulators (``make start-busy``). rtl/ and tb/ stay as released: make applies the
patches of eco/ to copies in build/eco/src.

The patch in the layout
-----------------------

The patched RTL is synthesized with the settings of 1.0. The equivalence
check of the two syntheses, registers paired by name, names one differing
point, the data input of ``u_regs.start_q``. scripts/eco_cone.py copies that
register's fan-in cone from the new synthesis (91 gates in all) and reuses
every net of the routed netlist that random simulation of both netlists finds
equal and the SMT solver proves so. Six nets were proved equal, so four gates
are new and one gate of 1.0 is retired. These bounds went into the goals of
signoff/dpd_eco.toml before the ECO ran.

.. code-block:: text

   cells added 4
     eco_cell_0 sky130_fd_sc_hd__nor3_2    at 1443.940 818.720
     eco_cell_1 sky130_fd_sc_hd__nand2_1   at 1450.840 824.160
     eco_cell_2 sky130_fd_sc_hd__inv_1     at 1452.220 824.160
     eco_cell_3 sky130_fd_sc_hd__nand4b_2  at 1379.080 807.840
   cells resized 1
     u_core_clk_mux.u_cell sky130_fd_sc_hd__mux2_8 to sky130_fd_sc_hd__mux2_4
   cells removed 1
     _66739_ (nor2_1, the last gate of the old start request)
   nets removed 1 (_25979_), nets routed 16, 17 nets rerouted in all:
     _03964_ _04084_ _11712_ _25880_ _25939_ net14167 net14189 net7228
     eco_net_0 to eco_net_3, core_clk, net17600 (core_clk root), scan_clk_core_net_5

The stage locks every cell of 1.0, takes the fill out, places the new gates
at the median of the nearest pins of their nets, away from met1 wires and vias
of other nets, and legalises them alone. Each new input reads the copy of its
signal, behind buffers and inverter pairs, whose pin lies nearest. The first
placement, at the mean of the drivers, put the nand4b 190 um from the rest
and loaded the cmd_write_q register's net with a wire to x = 1,181 um; sign-off
then found 24 slew misses at ss and setup -1.092 ns, which the nearest copy
and the median placement removed. The gates take the drive of the new
synthesis and are sized up where their estimated slew at ss passes 0.6 ns
(nor3_1 and nand4b_1 went to _2).

The router moves wires of other nets to make way, whatever their wire type.
An incremental route rerouted 18 neighbouring nets besides the 12 edited ones,
so flow/eco_route.tcl routes in a scratch copy in which every other routed net
(74,070 of them) is a special net with its shapes as special wires, and
scripts/def_splice.py takes the 16 nets' wires back into the patched layout:
2,256 um of new wire, 0 router markers. flow/eco_finish.tcl puts the 1.0 fill
back wherever no new cell stands (436,980 fill cells kept, 5 under new cells,
6 new ones) and runs the flow's final checks: 0 router markers, 0 antenna
violations, 0 wiring faults.

The duty cycle of dac_clk_o
---------------------------

On the 1.0 layout dac_clk_o falls 0.478 ns later after the core_clk edge than
it rises, at ss (0.133 ns at ff). Stage by stage from the core_clk pin, the
rise and fall delays part first at the clock mux: a mux2_8, a data mux whose
falling output is 0.291 ns slower than its rising one at ss on a 0.041 pF
load. The inverters of the tree alternate the edges and carry the gap to the
DAC leaf within 0.02 ns. The DAC branch adds 0.18 ns: its clkbuf_4 pad drives
a 410 um wire and rises slowly there (0.54 ns slew against 0.38 falling), the
leaf inverter sees those unequal slews, and the buf_4 driver at the pin falls
slower than it rises. flow/eco_dac_clock.tcl replaces the mux by a mux2_4 on
its own site, which parts the edges least of the mux2 cells. The pad cannot
grow in place, because a tap cell and a clock inverter abut it, and any added
stage would push the rising edge past its 3.5 ns bound, so the branch's part
stays.

The DAC samples on the rising edge alone, so the falling edge's 3.5 ns output
bound of the 1.0 constraints has no basis in the port's requirements. The 1.1
constraints (eco/dac_clock.sdc.patch) hold the rising edge as before and the
falling edge by a high and a low time of at least 5.0 ns at the pin (45% of the
period), which sign-off times. The specification gives no figure for the
DAC's clock input, so that minimum is the block's own and the chip team must
confirm it.

Before and after
----------------

=====================================  ===================  ===================
Figure                                 1.0                  1.1
=====================================  ===================  ===================
setup, worst (func, ss)                +0.280 ns            +0.280 ns
hold, worst (shift, ff)                +0.028 ns            +0.030 ns
core_clk insertion, skew at ss         3.213 ns, 0.222 ns   3.310 ns, 0.222 ns
core_clk insertion at ff               1.219 ns             1.238 ns
fb_clk_i insertion, skew at ss         1.773 ns, 0.154 ns   1.773 ns, 0.154 ns
dac_clk_o rising edge at ss, late      3.400 ns             3.497 ns
dac_clk_o high / low at ss             5.988 / 5.077 ns     5.868 / 5.211 ns
dac_clk_o high / low at ff             5.676 / 5.422 ns     5.668 / 5.432 ns
DAC lanes after dac_clk_o, ss          2.633 to 3.298 ns    2.633 to 3.298 ns
DAC lanes after dac_clk_o, ff          0.887 to 1.060 ns    0.887 to 1.060 ns
feedback lanes, worst                  0.224 ns             0.224 ns
scan shift                             8 of 8 chains        8 of 8 chains
utilization at the end                 48.77%               48.77%
reset check on the final netlist       21 of 21             21 of 21
=====================================  ===================  ===================

The 1.0 high and low times come from the port sheet with the pulse option on
the 1.0 layout; the 1.0 rising edge is that of the run record Release 1.0.
The rising edge of 3.497 ns is the router's timing against the 3.5 ns bound,
which sign-off does not time: it is the smallest margin of 1.1.

Sign-off
--------

The whole sign-off of the ECO configuration, in the clean build of the run
record Release 1.1, with the goals set before the ECO ran:

.. code-block:: text

   SIGNOFF PASS dpd_eco: 31 passed; not applicable: levels, faults, record
   PASS  frozen   9 of 9 items: placement, pins, pin_order, outline, ports,
                  clock_tree, layer/met5, layer/via4, listed
   PASS  goals    11 of 11 items: cells_added 4 (at most 4), cells_removed 1
                  (at most 1), cells_resized 1 (at most 1), cells_moved 0
                  (at most 0), nets_rerouted 17 (at most 17)
   PASS  equiv    against the synthesis of the patched RTL
   PASS  rtl      against the patched RTL
   PASS  bench, coverage, mutants, gatesim on the patched bench
   figures: setup_slack_ns=0.28044 hold_slack_ns=0.030464 power_mw=145.48
            clock_slew_ps=114.5 port_skew_ns=0.285 ir_drop_pct=0.271
            placed_cells=81,067 wire_length_um=6.5029e+06

The port skew figure rose from 0.179 ns to 0.285 ns with the slower clock mux
and sign-off's clocks check passes; clock slew and IR drop are unchanged.

Open and unchecked
------------------

- dac_clk_o's rising edge meets its 3.5 ns bound by 3 ps at ss in the
  router's timing; sign-off's timer finds no path to a clock port.
- The DAC branch still parts the edges by about 0.18 ns at ss.
- The 5.0 ns minimum high and low time of dac_clk_o is the block's own figure.
- The start-request run covers each abort only in its last busy cycle, and
  STEP_CHANGED only as the abort at the capture start with LOADED low, not one
  set off by a POWER_STEP write (tb/README.rst of the patched bench).
- Release 1.1 has no spare cells for a metal-only change, as 1.0 had none.
