Four-term pass
==============

The four-term RTL was taken from synthesis to a GDS and hand-off views, and
the whole sign-off was run on it with ``--record``. The layout is built by
``make signoff`` with the committed settings (8 threads for every stage).
The run took 40 minutes, of which DRC took most.

.. image:: 2026-12-23-routed.png

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, antenna, grid,
         placement, mutants, macros, parasitics, corners, constrained,
         exceptions, sdc, routing, goals
   PASS  gatesim, equiv, rtl, crossings, power, ir, lvs, slack, clocks
         (each failed only on its pending row, which is now removed)
   OPEN  electrical   slew/func/ss_100C_1v60: 516 pins over; worst load_slew244980/A 2.91 ns (at most 0.75)
                      capacitance/func/ss_100C_1v60: 8 pins over; worst load_slew245264/X 544.4 fF (at most 353.4)
   OPEN  drc          rule/npc.2: 11 markers; rule/m3.7: 1 marker
   N/A   frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.0274 hold_slack_ns=0.0833 die_area_um2=6.4695e+06
            power_mw=150.39 ir_drop_pct=0.335 clock_slew_ps=103.0 port_skew_ns=0.877

The project's own checks on the same layout:

.. code-block:: text

   clock report  ss  core_clk insertion 3.873 ns, skew 0.201 ns   FAIL (3.5, 0.7)
                 ss  fb_clk_i insertion 1.562 ns, skew 0.104 ns   pass (3.0, 0.5)
                 ff  core_clk 1.429 ns, 0.066 ns; fb_clk_i 0.573 ns, 0.049 ns
   port sheet    ss  DAC 2.788 to 3.561 ns after dac_clk_o, spread 0.246 ns   FAIL by 1 ps
                 ss  feedback pin-to-flop less insertion -0.128 to 0.137 ns   pass (0.6)
                 ff  DAC 0.924 to 1.161 ns, spread 0.090 ns                  pass (0.65)
   scan shift    8 of 8 chains shift a pattern through (716 cycles)          pass
   utilization   45.33% at the floorplan, 48.93% placed cells at the end     pass
   reset check   21 of 21 on the final netlist                               pass

Die: 3,109.14 x 2,080.80 um, die_area_um2 = 6,469,498.5, from the 46% starting
utilization of the first synthesis (45.90% with every flop at its scan area).

RTL freeze
----------

The RTL is frozen as of the commit "SRAM port 1 clock tied low", the last RTL
change that these runs called for. Coverage on it is 99.2% of lines and
99.2% of branches (sign-off's coverage check, 53 points in constant functions
or constant-disabled code not counted), and mutants are caught at 100% over
all modules and 90% in control logic. A later RTL change needs a reason from
a report, a review or a failing test.

Changes and their cause
-----------------------

An earlier run of this session on the same RTL, signed off as a whole on a
layout built before the last four changes below, gave the before column.

=============================  ====================  ====================
Item                           before                this run
=============================  ====================  ====================
core_clk insertion at ss       3.957 ns              3.873 ns
core_clk skew at ss            0.514 ns              0.201 ns
slew misses at ss              1,451 pins            516 pins
shift hold at ff               -0.028 ns             +0.083 ns
scan_clk port skew (shift)     1.31 ns               0.88 ns
crossings                      one fail              pass
DRC markers                    3 (npc.2)             12 (npc.2, m3.7)
=============================  ====================  ====================

- The first routed tree was 0.78 ns slower at ss than its estimate at the
  tree, because the kit's layer values in the estimate gave clock wires about
  half the capacitance that extraction found. A hook now ties the estimates to
  the slow extraction rules (tools/README.rst).
- The DAC leaf was hung from a higher net with the long wire to the south edge
  on that net, which made a quarter of the tree 0.4 ns late. Its pad now
  stands at the higher net's driver, and no choice may make another sink later.
- Clock port 1 of the SRAMs is tied low (it is never enabled), which took the
  far side of nine macros off the tree. Non-default rules on every level of
  the tree gained about 0.2 ns at the estimate.
- The ECO repairs slew and load on the extracted wires. The misses that are
  left sit on repair buffers whose nets the router leads round the crowded
  gcells, up to 2.8 mm for 300 um of distance.
- scan_out is driven through an AND gate with test_mode, chains start in the
  core_clk tree, and a synchronizer's first stage never leads into a lockup
  latch. The functional constraints bound the two scan-only crossings that
  this order makes (core_clk to fb_clk_i, fb_clk_i to apb_clk).

Open
----

- core_clk insertion is 0.37 ns over its budget at ss. The port, the two
  inverters ahead of the test mux and the mux itself take 1.1 ns before the
  tree starts, and routed trunk nets still read about 0.3 ns slower than the
  estimate at the tree.
- The logic sits west of centre and leaves the east half of the core empty
  (see the picture). Its congestion is the cause of the slew misses and of
  the long DAC lane 10, and the placement has not been spread yet.
- npc.2 markers remain after sky130_fd_sc_hd__and2_0 was barred; the cells at
  the new markers have not been read yet. The m3.7 marker is a small hole in
  met3.
- A second functional ECO round was tried for the slew misses and stopped
  unfinished; it is not in the flow.
