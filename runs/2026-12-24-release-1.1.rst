Release 1.1
===========

The release was built once from a clean clone into an empty build folder.
The clone was made of commit da9c3c0, which built both layouts and their
views, and was brought to commit 48c9446 (the ECO's final stage given its
supply connections, the feed-point check of the ECO configuration, the
start-request run in CI) before ``make signoff SIGNOFF_FLAGS=--record``, which
redid only what those commits touched, ran the project's checks on both
layouts and both whole sign-offs. While the sign-off of 1.0 ran, the clone was
brought to commit bb2ce7a, which changes the bench patch alone, and ``make
eco-sources`` made the patched copies again, so the sign-off of 1.1 judged the
bench of bb2ce7a.
``signoff run signoff/dpd_eco.toml --release`` then ran on the same build
after the recorded figures were committed.

The clean build reproduced both layouts of the working build: the final DEF
of 1.0 and that of the ECO came out byte for byte equal, and so did the
committed views of both releases (rebuilt passes in both configurations).

Sign-off with --record
----------------------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record (clean clone, 8 threads a stage; 120 minutes in all)
   signoff run signoff/dpd.toml --record
   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, antenna,
         power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
         sdc, constrained, exceptions, rebuilt, goals
   N/A   frozen, levels, faults, record (18 figures written)
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, levels, faults, record
   figures: setup_slack_ns=0.28044 hold_slack_ns=0.028267 power_mw=145.49
            synth_cells=44297 wire_length_um=6.5028e+06

   signoff run signoff/dpd_eco.toml --record
   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, frozen, placement, macros, grid, routing,
         antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
         electrical, sdc, constrained, exceptions, rebuilt, goals
   N/A   levels, faults, record (18 figures written)
   SIGNOFF PASS dpd_eco: 31 passed; not applicable: levels, faults, record
   figures: setup_slack_ns=0.28044 hold_slack_ns=0.030464 power_mw=145.48
            synth_cells=44449 wire_length_um=6.5029e+06 cells_added=4
            cells_removed=1 cells_resized=1 cells_moved=0 nets_rerouted=17

Release sign-off of the ECO configuration
-----------------------------------------

.. code-block:: text

   signoff run signoff/dpd_eco.toml --release (58 minutes, DRC 57 of them)
   PASS  lock, rebuilt, design, size, structure, bench, coverage, crossings,
         equiv, antenna, grid, placement, macros, gatesim, parasitics,
         electrical, slack, corners, mutants, frozen, constrained, clocks,
         exceptions, sdc, power, routing, ir, rtl, lvs, drc, goals, record
   N/A   levels, faults
   SIGNOFF PASS dpd_eco: 32 passed; not applicable: levels, faults
   figures: setup_slack_ns=0.28044 hold_slack_ns=0.030464 power_mw=145.48
            synth_cells=44449 wire_length_um=6.5029e+06

The record check compared the run's figures with the rows that the run with
--record had written (commit e546881), and all 20 agreed.

The project's checks
--------------------

No own check failed, so make signoff ended with exit 0.

.. code-block:: text

                 release 1.0                            release 1.1
   clock report  core_clk 3.213 ns, skew 0.222 (ss)     core_clk 3.310 ns, skew 0.222 (ss)   pass
                 fb_clk_i 1.773 ns, skew 0.154 (ss)     fb_clk_i 1.773 ns, skew 0.154 (ss)   pass
   port sheet    DAC 2.633 to 3.298 ns (ss),            the same, and dac_clk_o high/low     pass
                 0.887 to 1.060 ns (ff)                 5.868/5.211 ns (ss), 5.668/5.432 (ff)
   scan shift    8 of 8 chains                          8 of 8 chains                        pass
   utilization   48.77% at the end                      48.77% at the end                    pass
   reset check   21 of 21 on the final netlist          21 of 21 on the final netlist        pass

Closed
------

- The fault of 1.0 (a START written in the last busy cycle started one more
  adaptation) is fixed by an ECO on the routed layout of 1.0, with its run
  failing on the 1.0 RTL and passing on 1.1.
- The duty-cycle distortion of dac_clk_o is explained stage by stage and its
  main cause, the data mux at the root of the core_clk tree, is fixed; the
  falling edge is held to a pulse width with a stated basis.
- A failed own check fails make signoff unless it stands in signoff/pending
  (signoff-run-bad: chain 3 loses its scan output, make ends with
  "FAIL  own check 1.0:scan-shift" after "SIGNOFF PARTIAL").
- Shift-mode timing models at ss and ff, every model compared with flat
  timing, and the chip SDC read back at ff as well as ss.

Open
----

- dac_clk_o's rising edge meets its 3.5 ns bound by 3 ps at ss in the router's
  timing, which sign-off does not time, and the DAC branch still parts its
  edges by about 0.18 ns at ss (run record ECO 1.1).
- The 5.0 ns minimum high and low time of dac_clk_o is the block's own figure.
- The twelve bench runs take 22% more simulator instructions than 1.0's, since
  test=reset_core now also holds the start-request placements, and under load
  they pass the 40 s that sign-off asks of them together (a note, no miss).
- SRAM path figures, power and IR drop are estimates (typical-only SRAM view).
- Clock nets keep the LEF's spacing, not their non-default rule's.
- Neither release has spare cells for a metal-only change.
- Sign-off's rtl check rests some compare points on random cycles; two
  control mutants with no effect at the ports survive.
