# DPD block

The digital predistorter of a 38 GHz point-to-point radio's transmit chain,
in sky130hd with nine SRAM macros. It takes one complex sample per core_clk
cycle from the modem at 90 MS/s, predistorts it with a
dynamic-deviation-reduction Volterra model, and drives a 28-lane DAC port
with a forwarded clock. It captures 2,048-sample blocks of its output and of
the amplifier feedback, aligns them, and adapts its weights by block LMS with
indirect learning. Software controls it over APB3. The specification is
doc/plan.rst and the ports and registers are in doc/interface.rst.

![routed block](runs/2026-12-24-eco-1.1.png)

The block is **signed off** and released as 1.1, a functional ECO on the
routed layout of release 1.0. `make signoff-1.0` and `make signoff-1.1` build each release from a clean clone into an empty build folder and give SIGNOFF PASS for its configuration (signoff/dpd.toml, signoff/dpd_eco.toml) at level dpd in both modes at ss, tt and ff, with the project's clock report, port sheet, scan shift, utilization and netlist reset checks passing on its layout (run records Release 1.1 and SRAM views 1.2); both were signed off again with PASS on 2026-12-25 in the working build (run record Releases signed off again). signoff/pending holds rows of release 1.2 only. The RTL of 1.0 is frozen as of
the commit "SRAM port 1 clock tied low" (runs/); release 1.1 applies the
patches in eco/ to copies of rtl/, tb/ and constraints/, so release 1.0
still rebuilds exactly. `make handoff-1.1` gives the released views.

Release 1.2, the block signed off against SRAM timing views simulated at
ss, tt and ff, is in progress and **not signed off**: its views, its ECO and
its sign-off have run, and the SRAMs' own output edges break the block's slew
limits (see below). `make signoff` and `make handoff` stand for 1.2.

### What 1.1 changes against 1.0

| Change | Where |
|---|---|
| Erratum of 1.0: a CTRL.START written in the last busy cycle (the UPDATE cycle that ends an adaptation, or the last cycle of an abort) started one more adaptation, against the interface description (Register map). 1.1 ignores it, as the description says. | eco/start_busy.rtl.patch |
| A bench run that places START in each cycle around the end of an adaptation and in the last busy cycle of each abort; it fails on the 1.0 RTL with six errors and passes on 1.1 | eco/start_busy.tb.patch |
| The ECO on the routed layout of 1.0: four gates added, one retired, 17 nets rerouted, no cell of 1.0 moved; cells, pins, clock trees, met5 and the supply grid held by sign-off's frozen check | flow/eco_*.tcl, run record ECO 1.1 |
| dac_clk_o's duty cycle: the clock mux (a data mux2_8 that fell 0.30 ns slower than it rose) is a mux2_4 on the same site; high and low time at the pin at ss went from 5.988 / 5.077 ns to 5.868 / 5.211 ns | flow/eco_dac_clock.tcl |
| The falling edge of dac_clk_o is held by a 5.0 ns minimum high and low time at the pin in place of an output bound with no basis in the DAC port's requirements | eco/dac_clock.sdc.patch |
| Timing models of the shift mode, every model compared with flat timing (largest difference 12.0 ps), the chip SDC read back at ss and ff, the timing sheet with dac_clk_o's high and low time | handoff/1.1/, doc/integration.rst |
| `make signoff` ends with an error that names a failed own check unless its key stands in signoff/pending | Makefile |

### Release 1.2, in progress

Every SRAM path of 1.1 is timed against the kit's typical view (TT, 1.8 V,
25 C) derated by 10%. Release 1.2 replaces that view by Liberty simulated in
ngspice at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (sram/README.rst, run
records SRAM characterization and SRAM path classes 1.2). Release 1.2 is
**not signed off**: its sign-off finds SRAM output slews above the block's
limits, which no ECO can mend, and the views' own sign-off has its arcs
check open (below). State:

| Part | Where | State |
|---|---|---|
| Reduced SRAM netlist (rows 0 and 127 whole, other bit cells as lumped loads) and self-contained netlists for ngspice | sram/reduce.py, sram/devices.py, `make sram-reduced sram-flat` | in place |
| Reduction error against the kit's full netlist at ss, both macros | sram/reduction.py, sram/reduction/, `make sram-reduction-check`, `make sram-reduction-check-bad` | clk0 to dout0 within 0.03% (bound 2%); addr0 setup: reduced edge -0.2878 ns (2 kbyte) and -0.2896 ns (1 kbyte), full edge in (-0.290, -0.285] ns for both (bound 10 ps); the bad case (2 kbyte) fails as it must |
| Views of both macros at the three corners, with their generator | sram/characterize.py, sram/liberty.py, sram/results/, sram/lib/, `make sram-char`, `make sram-views`, `make sram-check` | in place; every port 0 arc, setup and hold of both data edges, pulse widths, period, pin capacitance, leakage; port 1 keeps its pins and capacitances and has no arcs |
| tt views against the kit's typical view | sram/compare_kit.py, `make sram-compare` | read 4 to 7 times the kit's constant, explained in the run record |
| Own recheck in ngspice at one grid point of each arc | sram/recheck.py, `make sram-recheck`, `make sram-recheck-bad` | run at ss, tt and ff at the slews that the views state: 31, 48 and 42 of 56 arcs pass; every read delay, every setup and hold at tt and every hold at ff passes; misses listed below |
| Clock limits tried again above their bisected edges, at row 0 and at the last row | sram/clock_scan.py, `make sram-clock-scan`, sram/results/clock_scan/ | trials at and above some views' high time, low time and period fail, all at row 0 (below); the views are unchanged |
| Sign-off of the views | signoff/sram_views.toml | third whole run (2026-12-25): lock, rebuilt, liberty and logic (384 of 384) pass; reference not applicable (the kit has no tables at these corners); arcs, open on a tool row of signoff/pending, was not concluded (that run was stopped after 2 h 50 min with no arcs deck finished). Tried again on 2026-12-25: a configuration of the 1 kbyte macro at tt alone (build/explore) ran its four arcs decks side by side, and the first of them took 2 h 58 min for the first of its two transients (run record Releases signed off again). Earlier runs and the cause of their unread benches: run record SRAM characterization. The ngspice recheck stands in for arcs |
| Release 1.2 constraints (the SRAMs' 10% derate dropped, 5% OCV kept) and configuration | eco/1.2/, flow/rel12.mk, signoff/dpd_12.toml | whole run again on 2026-12-25 (`make signoff-1.2`) on the views with one-point constraint tables: SIGNOFF OPEN, 29 passed; open only on its rows of signoff/pending: electrical (SRAM output slews at every corner), rebuilt (handoff/1.2 not committed) and record (no row in runs/signoff.csv). Setup +0.164 ns, hold +0.030 ns; frozen, goals, DRC and LVS pass; no note that SRAM paths are estimates (run records SRAM path classes 1.2 and Releases signed off again) |
| ECO of 1.2 on the routed 1.1 layout: a buf_4 at dout0[6] and dout0[2] of the weights SRAM | flow/eco_12_read.tcl, flow/rel12_plan.tcl, `make rel12-eco` | read class at ss from -0.380 to +0.164 ns; two cells added, four nets rerouted |
| SRAM path classes at ss, tt and ff in both modes, kit view against the new views, before and after the ECO | scripts/sram_paths.py, `make sram-paths`, `make sram-paths-1.2` | run record SRAM path classes 1.2 |

The SRAM paths of 1.0 and 1.1 therefore stay estimates: their figures below
keep "est.", and release 1.1 stays the released block.

## Targets and results

Figures of release 1.1 come from the run record Release 1.1: `make signoff
SIGNOFF_FLAGS=--record` in a clean clone brought to commit bb2ce7a, whose
sign-off of 1.1 judged that commit (run records ECO 1.1 and Release 1.1).
Release 1.0's figures are those of the run records Closure and Release 1.0
where they differ. Figures marked est. rest on the SRAMs' typical-only timing
view, derated by 10% at ss and ff, or on the 5 mW taken for each SRAM.

| Target | Limit | 1.1 | Run |
|---|---|---|---|
| modem-to-DAC latency | at most 11 cycles | 10 | bench, test=transmit |
| transmit throughput | 1 sample per cycle | 1.0 | bench, test=workload |
| LMS pass | at most 10 cycles per sample | 5.02 | bench, test=workload |
| CTRL.START while BUSY is 1 | ignored (Register map) | ignored in every placement; 1.0 started one more adaptation in the last busy cycle | bench, test=reset_core and test=start_busy |
| coverage | 90% of lines and branches | 99.2%, 99.2% | Release 1.1 |
| mutants | caught | 100% of all, 90% of control | Release 1.1 |
| size | about 40,000 cells, NUM_TERMS 4 to 6 | 44,449 cells from the patched RTL (1.0: 44,297), NUM_TERMS = 4 | Release 1.1 |
| SRAM area | 2,467,000 µm² | 2,467,020 µm² | Release 1.1 |
| die area | 6,469,000 to 6,470,000 µm² | 3,109.14 x 2,080.80 µm, 6,469,498.5 µm² | Release 1.1 |
| ECO against 1.0 | goals set from the edits | 4 cells added, 1 removed, 1 resized, 0 moved, 17 nets rerouted; frozen passes | Release 1.1 |
| setup, both modes, ss/tt/ff | no negative slack | +0.280 ns (func, ss); SRAM read paths, LMS pass, Farrow stage and SRAM write setup est. | Release 1.1 |
| hold, both modes, ss/tt/ff | no negative slack | +0.030 ns (shift, ff; 1.0: +0.028); SRAM paths est. | Release 1.1 |
| routing | no router marker, signals on met1 to met4 | 0 markers | Release 1.1 |
| antenna | no violation | 0 | Release 1.1 |
| slew and capacitance | Liberty and SDC limits | 0 misses | Release 1.1 |
| clock-pin slew at tt | at most 150 ps | 114 ps | Release 1.1 |
| core_clk tree at ss | insertion at most 3.5 ns, skew at most 0.7 ns | 3.310 ns (1.0: 3.213), 0.222 ns | Release 1.1, clock report |
| fb_clk_i tree at ss | insertion at most 3.0 ns, skew at most 0.5 ns | 1.773 ns, 0.154 ns | Release 1.1, clock report |
| DAC lanes at the pins | 0.65 (ff) to 3.56 ns (ss) after dac_clk_o, spread at most 1.0 ns | 0.887 to 3.298 ns, spread 0.144 ns | Release 1.1, port sheet |
| dac_clk_o at its pin | high and low at least 5.0 ns (the block's own bound); rising edge at most 3.5 ns after core_clk | 5.868 / 5.211 ns (ss), 5.668 / 5.432 ns (ff); rising edge 3.497 ns (ss, the router's timing) | Release 1.1, port sheet |
| feedback lanes | pin-to-flop within 0.6 ns of fb_clk_i insertion | within 0.224 ns | Release 1.1, port sheet |
| scan chains | every chain shifts a pattern through | 8 of 8 | Release 1.1, scan shift |
| outputs after reset | no unknown control output | none, RTL and final netlist | Release 1.1, reset check |
| timing models | within 20 ps of flat timing | 12.0 ps at most (shift, ss) | ECO 1.1, model check |
| power (workload, tt) | | 145.5 mW (est.) | Release 1.1 |
| static IR drop | 3% per rail | 0.27% (est.) | Release 1.1 |
| DRC | clean | clean | Release 1.1 |
| LVS | clean | clean (SRAMs as black boxes) | Release 1.1 |

## Closed and open

Closed: the specification and the review table (doc/design_review.rst), a
bit-exact reference model (model/), the RTL at full size and frozen for 1.0,
a self-checking testbench of twelve runs, coverage and mutants above their
bars, constraints for both modes, the flow from synthesis to GDS with scan,
clock trees, port lanes, routing, an ECO in each mode, equivalence, gate
simulation, power, IR drop, DRC and LVS, the hand-off views of both releases
(handoff/, handoff/1.1/, doc/integration.rst), and the functional ECO of
release 1.1 with its own sign-off configuration (signoff/dpd_eco.toml).

Open, with the reason for each (run record ECO 1.1, Open and unchecked):

- dac_clk_o's rising edge meets its 3.5 ns bound by 3 ps at ss in the
  router's timing, after the smaller clock mux added 0.1 ns to the core_clk
  tree; sign-off's timer finds no path to a clock port and does not time it.
- The DAC branch still parts dac_clk_o's edges by about 0.18 ns at ss; its pad
  cannot grow in place and another stage would break the rising-edge bound.
- The 5.0 ns minimum high and low time of dac_clk_o is the block's own figure,
  since the specification gives none for the DAC's clock input.
- Release 1.2 is not signed off. Its sign-off (signoff/dpd_12.toml) fails
  the slew limits at the SRAMs' dout0 pins at ss, tt and ff, and at the read
  registers' D pins at ss: the macros' simulated output edges take 0.24 to
  3.1 ns. No buffer or size at the pin changes the macro's own edge, and a
  buffer beside the pin would only move the miss onto its own input (the 2
  kbyte macro falls in 1.70 ns at ss even at a 2 fF load); this calls for an
  SRAM with a stronger output stage, or for a limit on these pins agreed with
  the chip (signoff/pending, run records SRAM path classes 1.2 and Releases
  signed off again). Its hand-off views are not committed until then. Its
  whole sign-off ran again on 2026-12-25 on the views with one-point
  constraint tables: SIGNOFF OPEN, 29 passed, open only on its three pending
  rows (electrical, rebuilt, record), setup +0.164 ns, hold +0.030 ns
- The views' own sign-off: logic passes 384 of 384 since the netlist's supply node was renamed (sign-off's decks set `.param vdd`, which ngspice put in place of a node named vdd) and port 1 got vectors. arcs stopped in earlier runs with "no delay could be simulated"; in the third whole run it went on to simulate, and that run was stopped after 2 hours 50 minutes with no arcs deck finished. Tried again on 2026-12-25: a configuration of the 1 kbyte macro at tt alone ran its four arcs decks side by side, and the first of them took 2 hours 58 minutes for the first of its two transients, so a whole run needs the logic benches' 105 minutes and then two rounds of arcs decks of several hours each (run record Releases signed off again).It stays a tool row in signoff/pending, and the recheck stands in for it (run records SRAM characterization and Releases signed off again)
- The own recheck of the views (make sram-recheck), at the slews that each view states for its constraints: every read delay passes, and every transition but two of the 2 kbyte macro's (dout0 fall at ss, 6.4%; rise transition at ff, 5.1%). Both misses are at dout0[31], and the read grid loads each bit by its position (bit modulo 4 picks one of the four loads), so the 12 fF column of a table holds bits 2, 6, ..., 30 only, while the recheck loads all 32 bits alike; bit 31 was characterized at 25 fF only. The remedy is four read benches a clock slew with the loads rotated, so that every bit is read at every load. Every setup and hold passes at tt, every hold at ff. Misses: at ss 15 of the 1 kbyte macro's 20 constraints and at ff 7 of the 2 kbyte macro's setups, all but one in the recheck's write in which every input moves at its own setup or hold at once (the characterization moves one pin a trial; its write trials at the last row pass at the 1 kbyte macro's setups at ss, so the row alone is not the cause); the 1 kbyte macro's addr0 fall setup at ss in a write, since addr0 was characterized in reads only; the minimum high time at ss and tt, which the recheck tries with a write into the last row; and the minimum low time and period at every corner, which the recheck judges by data settled before the next rising edge. The block's margins at the SRAM inputs (setup +2.564 ns at ss, hold +0.125 ns at ff, clock phases of 5.56 ns) are far from these (run record SRAM characterization)
- The views' clock limits are bisected, and their trials are not monotonic: `make sram-clock-scan` (sram/clock_scan.py) tried them again at 20 ps steps (40 ps for the period) up to 0.4 ns (0.8 ns) above each edge, at row 0 and at the last row. Every trial that failed at or above a view's value wrote row 0, the characterization's own row: the high time fails at the view's own value (the bisected edge plus 10 ps) for the 1 kbyte macro at ss and ff and the 2 kbyte macro at tt and ff, and at widths up to 0.9614 ns against the 2 kbyte macro's 0.8514 ns at tt; the 1 kbyte macro's period at ss at 6.512 and 6.542 ns (view 6.512); the 2 kbyte macro's high time at ss at 1.4575 ns (view 1.4475), its low time at ss at 3.1638 to 3.2438 ns (view 3.1538) and its period at tt at 3.79 and 3.83 ns (view 3.76). At ff only the high time was scanned. The views still state the bisected values; the remedy is a finer scan over a wider span and a value above the last failing trial, or the cause in the macro's self-timed write, which was not analysed. The block's clock phases of 5.56 ns and period of 11.111 ns are far above every failing width (sram/results/clock_scan/, run record Releases signed off again)
- SRAM setup and hold trials are not monotonic near some edges: the addr0
  setup at ss passes at -0.2969 and -0.2925 ns and fails at -0.2900 ns; at ff
  the 2 kbyte macro's addr0 setup search ended at +0.315 ns, against -0.168 ns
  for the 1 kbyte macro, and its reverse search passed at both ends, so the
  first edge stands for both. A bisection's value is a point that passed, plus
  10 ps (run record SRAM characterization).
- Setup and hold are taken at one clock and one data slew a corner, which each
  view states as a one-point table (data 0.35, 0.20 and 0.14 ns); a timer holds
  them constant. The block's SRAM inputs see up to 0.61 ns at ss, and at its
  sharpest edges at ff the 2 kbyte macro's din0 hold is up to 7 ps longer
  than its view (run record SRAM characterization).
- The reduction's error was measured on clk0 to dout0 delays and the addr0
  setup only, at ss only (both macros within the bound; run record SRAM
  characterization).
- Release 1.1 keeps its figures: its SRAM paths, power and IR drop rest on
  the kit's typical view and stay estimates.
- A whole sign-off of release 1.0 from a clean build first ended in SIGNOFF
  FAIL on its mutants check alone, whose bench did not start ("Text file
  busy" from the sign-off command's own script). Run again on the same build
  it gave SIGNOFF PASS (run record SRAM views 1.2).
- Clock nets keep the LEF's spacing, not their non-default rule's.
- Neither release has spare cells for a metal-only change.
- Sign-off's rtl check rests some compare points on random cycles, and two
  control mutants with no effect at the ports survive (tb/README.rst).

## Use

The project needs the machine's tools on PATH: synthesis, place and route,
simulation and equivalence as tools/README.rst lists them, Verilator, OpenROAD
and the sign-off command `signoff`, which judges every result. Python 3.11
with the packages in model/requirements.txt runs the model.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing: model tests, the reference checker against the model's vectors, the four-state reset check and its bad case, sign-off's lock, design, bench, coverage and mutants checks, the same on the patched RTL and bench of 1.1 (without mutants), the start-request run on the 1.0 RTL, which must fail, and the flow through placement with its checks, equivalence and the early sign-off |
| `make synth`, `make place` | synthesis, and the flow through detailed placement into build/dpd/ |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make eco` | the ECO of release 1.1 on the final layout of 1.0, into build/eco/ |
| `make picture` | a layout picture of a DEF (`PICTURE_DEF`, `PICTURE_AREA` for a window) |
| `make signoff` | release 1.2: the layout of its ECO, its views, the project's clock report, port sheet, scan shift, utilization and netlist reset check and its whole sign-off (signoff/dpd_12.toml), then the SRAM views' whole sign-off (signoff/sram_views.toml) and the ngspice recheck of the views; a failed own check fails it at the end unless its key stands in signoff/pending. `make signoff-1.0` and `make signoff-1.1` sign off the released layouts (signoff/dpd.toml, signoff/dpd_eco.toml). `SIGNOFF_FLAGS=--record` or `--release` are passed on; `signoff-run-bad` shows a failed check failing it |
| `make handoff` | builds the views of release 1.2 into build/rel12/handoff/ and renews handoff/1.2/ (not committed until 1.2 is signed off); `make handoff-1.1` renews handoff/1.1/, `make handoff-1.0` handoff/ and doc/timing_sheet.rst |
| `make model-check` | holds the func and shift timing models at ss and ff against flat timing of the netlist under the chip SDC of each mode (`model-check-bad` is its bad case) |
| `make feed-points` | writes the IR check's supply feed points from the placed design into signoff/dpd.toml |
| `make sram-views`, `make sram-check` | the SRAM Liberty of each macro and corner from sram/results/, held against sram/lib/ and read in the timer and in synthesis; `make sram-characterize` simulates all six again (hours, sram/README.rst) |
| `make sram-reduction-check` | the reduced SRAM netlist against the kit's full netlist at ss (`-bad`: its bad case) |
| `make sram-clock-scan` | trials of each SRAM view's high time, low time and period above their bisected edges, at row 0 and the last row, into sram/results/clock_scan/ (hours; at ff the high time only) |
| `make sram-paths`, `make sram-paths-1.2` | worst slack of each class of SRAM path, before and after the ECO of 1.2 |

build/ holds every generated file, and nothing in it is committed. Runs and
their records are in runs/.
