Release 1.0
===========

The release was built once from a clean clone of commit 6786b8f into an empty
build folder. ``make signoff`` ran every stage from synthesis to the GDS, the
hand-off views and the project's checks, and its sign-off was then run as
``signoff run signoff/dpd.toml --release`` on the same build, through
``make signoff SIGNOFF_FLAGS=--release``, which found every stage up to date.
The release bars compare the figures with runs/signoff.csv, written by the
run record Closure. The first call, with --release and --record together,
was refused by the sign-off command before any check, because a release
compares figures with the record and may not write it; it left the build in
place.

.. code-block:: text

   signoff run signoff/dpd.toml --release (35 minutes, DRC most of them)
   PASS  lock, rebuilt, design, size, bench, structure, coverage, crossings,
         equiv, grid, placement, macros, antenna, gatesim, mutants, parasitics,
         electrical, slack, corners, power, constrained, clocks, exceptions,
         sdc, routing, ir, rtl, lvs, drc, goals, record
   N/A   frozen, levels, faults
   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, levels, faults
   figures: setup_slack_ns=0.28044 hold_slack_ns=0.028267 die_area_um2=6.4695e+06
            power_mw=145.49 wire_length_um=6.5028e+06 synth_cells=44297

The clean build reproduced the layout of the run record Closure: the clock
report, the port sheet, the LEF, the Liberty views, the chip SDC and the
timing sheet came out byte for byte equal to those of that run, so the views
in handoff/ and doc/timing_sheet.rst are those of this release. The
project's checks on the release build:

.. code-block:: text

   clock report  ss  core_clk 3.213 ns, skew 0.222 ns; fb_clk_i 1.773 ns, 0.154 ns   pass
   port sheet    ss  DAC 2.633 to 3.298 ns; ff 0.887 to 1.060 ns; feedback within 0.224 ns  pass
   scan shift    8 of 8 chains (716 cycles, chain 7 710)                         pass
   utilization   45.33% at the floorplan, 48.77% at the end                      pass
   reset check   21 of 21 on the final netlist                                   pass

Closed
------

Every sign-off check at level dpd, both modes at ss, tt and ff, and the
project's checks, on one layout. The hand-off views: GDS, netlists with and
without supplies, LEF abstract with the met5 straps as supply pins, Liberty
and SPEF at ss and ff, chip SDC of both modes, and the per-lane timing sheet.

Open
----

- The shift-mode hold of dac_clk_o at ff is +0.028 ns, the smallest margin.
- The router times dac_clk_o's falling edge 0.378 ns over the 3.5 ns bound of
  the functional constraints. Sign-off's timer finds no path to that port,
  which carries a clock, so the bound is the project's alone and unmet.
- Figures on the SRAM paths, power and IR drop are estimates, because the
  macros have a typical-only view (derated by 10%) and 5 mW each.
- Sign-off's rtl check rests 1,222 of 17,759 compare points on random cycles.
- Two control mutants survive, with no effect at the ports (tb/README.rst).
- Not checked: the Liberty models against flat timing at the chip, the chip
  SDC against the block's at ff, and whether a chip strap may meet the block's
  met5 pins inside the abstract's met5 obstruction.
