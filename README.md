# DPD block

The digital predistorter of a 38 GHz point-to-point radio's transmit chain,
in sky130hd with nine SRAM macros. It takes one complex sample per core_clk
cycle from the modem at 90 MS/s, predistorts it with a
dynamic-deviation-reduction Volterra model, and drives a 28-lane DAC port
with a forwarded clock. It captures 2,048-sample blocks of its output and of
the amplifier feedback, aligns them, and adapts its weights by block LMS with
indirect learning. Software controls it over APB3. The specification is
doc/plan.rst and the ports and registers are in doc/interface.rst.

![routed block](runs/2026-12-26-release-1.3.png)

The block is **signed off** and released as 1.3, a new layout of the whole
block from synthesis to GDS on the sources in rtl/, tb/ and constraints/.
`make signoff` builds it from a clean clone into an empty build folder and
gives SIGNOFF PASS for its configuration (signoff/dpd.toml) at level dpd in
both modes at ss, tt and ff, with the project's clock report, port sheet,
scan shift, utilization and netlist reset checks passing on its layout (run
record Release 1.3). `make handoff` renews the released views in
handoff/1.3/, which doc/integration.rst describes. The tools that run each
step are listed in tools/README.rst.

Release 1.0 (handoff/, doc/timing_sheet.rst) was the first layout, and
release 1.1 (handoff/1.1/) a functional ECO on it. Their make rules, and those
of the unreleased 1.2 (an ECO of 1.1 timed against simulated SRAM views), run
at commit 0af1f8b: `make signoff-1.0`, `make signoff-1.1`, `make eco`,
`make signoff-1.2`, `make rel12-eco` and `make sram-paths`. Release 1.3 needs
none of their scripts, patches or configurations, which stay in the tree
outside the build and CI: eco/, flow/eco.mk, flow/eco*.tcl, flow/rel12.mk,
flow/rel12_plan.tcl, flow/sram_paths.mk, scripts/eco_cone.py,
scripts/def_splice.py, scripts/sram_paths.py, scripts/sram_paths.tcl,
tools/eco_diff.sh, signoff/dpd_eco.toml and signoff/dpd_12.toml. The
feedback offsets in the timing sheets of 1.0 and 1.1 pair data and clock of
the same derate, which understates them by about 0.18 ns at ss.

### What 1.3 changes against 1.1

| Change | Where |
|---|---|
| Erratum of 1.1: after a feedback reset the FIFO wrote the input register's reset value as a word, so a START soon after fb_rst_n rose could make a zero Y_BANK word 0 of a valid capture (specification, Feedback FIFO). A valid flag beside the input register, cleared with it and set at each fb_clk_i edge, enables the storage write and the write pointer | rtl/fb_fifo.sv |
| A bench run that releases a feedback reset held across START in each cycle around the start of FLUSH, with the boundary around the FIFO restart, and checks every word of each valid capture against fb_data_i; it fails on the FIFO of 1.1 with one error at word 0. The y bank check no longer uses words 0 to 2 to locate the run, and now compares words 0 to 15 one by one | tb/, `make fb-release`, tests/cases/fb_fifo_unsampled_word.patch |
| The feedback window by the stated method: late pin-to-flop delay against the early fb_clk_i arrival, early delay against the late arrival, in the port sheet and in the lane sizing; a bad case that passes the old pairing and fails the new | scripts/port_sheet.tcl, flow/feedback_lanes.tcl, `make port-sheet-pairing-bad` |
| The comment over dac_clk_o's 5.0 ns high and low time calls it the block's own bound, for the chip to confirm against the DAC | constraints/func.sdc, handoff/1.3/dpd_top.func.sdc |
| A new layout: the RTL, bench and constraints of 1.1 folded into rtl/, tb/ and constraints/, the core_clk mux a mux2_4 from the tree stage, a shallower core_clk tree and a DAC leaf whose input edge stays under 0.5 ns, so that dac_clk_o meets its 3.5 ns bound; the outline and all 191 pins are those of 1.1 | flow/, run record Release 1.3 |
| An ECO stage on the routed layout gives an SRAM's constant inputs a tie cell of their own where the repeater net that carries the constant is longer than 800 µm, since sign-off found five port 1 address pins at the end of such a net over the slew limit | flow/eco_ties.tcl |

### SRAM views, not released

Every SRAM path of 1.0, 1.1 and 1.3 is timed against the kit's typical view
(TT, 1.8 V, 25 C) derated by 10%, so those figures are estimates. The views
below replace that view by Liberty simulated in ngspice at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 (sram/README.rst, run records SRAM
characterization and SRAM path classes 1.2). They are not part of a release.
Release 1.2, the ECO of 1.1 timed against them, is **not signed off**: its
sign-off finds SRAM output slews above the block's limits, which no ECO can
mend (below), and it was made on the 1.1 layout, so it carries none of the
mends of 1.3.

| Part | Where | State |
|---|---|---|
| Reduced SRAM netlist (rows 0 and 127 whole, other bit cells as lumped loads) and self-contained netlists for ngspice | sram/reduce.py, sram/devices.py, `make sram-reduced sram-flat` | in place |
| Reduction error against the kit's full netlist at ss, both macros | sram/reduction.py, sram/reduction/, `make sram-reduction-check`, `make sram-reduction-check-bad` | clk0 to dout0 within 0.03% (bound 2%); addr0 setup: reduced edge -0.2878 ns (2 kbyte) and -0.2896 ns (1 kbyte), full edge in (-0.290, -0.285] ns for both (bound 10 ps); the bad case (2 kbyte) fails as it must |
| Views of both macros at the three corners, with their generator | sram/characterize.py, sram/liberty.py, sram/results/, sram/lib/, `make sram-char`, `make sram-views`, `make sram-check` | in place; every port 0 arc, setup and hold of both data edges, pulse widths, period, pin capacitance, leakage; port 1 keeps its pins and capacitances and has no arcs |
| tt views against the kit's typical view | sram/compare_kit.py, `make sram-compare` | read 4 to 7 times the kit's constant, explained in the run record |
| Own recheck in ngspice at one grid point of each arc | sram/recheck.py, `make sram-recheck`, `make sram-recheck-bad` | run at ss, tt and ff at the slews that the views state: 31, 48 and 42 of 56 arcs pass; every read delay, every setup and hold at tt and every hold at ff passes; misses listed below |
| Clock limits tried again above their bisected edges, at row 0 and at the last row | sram/clock_scan.py, `make sram-clock-scan`, sram/results/clock_scan/ | trials at and above some views' high time, low time and period fail, all at row 0 (below); the views are unchanged |
| Sign-off of the views | signoff/sram_views.toml | third whole run (2026-12-25): lock, rebuilt, liberty and logic (384 of 384) pass; reference not applicable (the kit has no tables at these corners); arcs, open on a tool row of signoff/pending, was not concluded (that run was stopped after 2 h 50 min with no arcs deck finished). Tried again on 2026-12-25: a configuration of the 1 kbyte macro at tt alone (build/explore) ran its four arcs decks side by side, and the first of them took 2 h 58 min for the first of its two transients (run record Releases signed off again). Earlier runs and the cause of their unread benches: run record SRAM characterization. The ngspice recheck stands in for arcs |

## Targets and results

Figures of release 1.3 come from the run record Release 1.3: `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit 26c8442 with an empty build
folder, which built the layout, its views and the project's checks and gave
SIGNOFF PASS (30 passed), and `signoff run signoff/dpd.toml --release` on the
same build after it (SIGNOFF PASS, 31 passed).
Figures marked est. rest on the SRAMs' typical-only timing view, derated by
10% at ss and ff, or on the 5 mW taken for each SRAM.

| Target | Limit | 1.3 | Run |
|---|---|---|---|
| modem-to-DAC latency | at most 11 cycles | 10 | bench, test=transmit |
| transmit throughput | 1 sample per cycle | 1.0 | bench, test=workload |
| LMS pass | at most 10 cycles per sample | 5.02 | bench, test=workload |
| CTRL.START while BUSY is 1 | ignored (Register map) | ignored in every placement; 1.0 started one more adaptation in the last busy cycle | bench, test=reset_core and test=start_busy |
| feedback words after a feedback reset | every Y_BANK word a sample that fb_data_i carried (Feedback FIFO) | every word of every valid capture, releases around the start of FLUSH; 1.1 took a zero as word 0 | bench, test=reset_fb and test=fb_release |
| coverage | 90% of lines and branches | 99.2%, 99.2% | Release 1.3 |
| mutants | caught | 100% of all, 90% of control | Release 1.3 |
| size | about 40,000 cells, NUM_TERMS 4 to 6 | 44,680 cells (1.1: 44,449), NUM_TERMS = 4 | Release 1.3 |
| SRAM area | 2,467,000 µm² | 2,467,020 µm² | Release 1.3 |
| die area | 6,469,000 to 6,470,000 µm² | 3,109.14 x 2,080.80 µm, 6,469,498.5 µm², the outline and pins of 1.0 and 1.1 | Release 1.3 |
| setup, both modes, ss/tt/ff | no negative slack | +0.328 ns (func, ss); SRAM read paths, LMS pass, Farrow stage and SRAM write setup est. | Release 1.3 |
| hold, both modes, ss/tt/ff | no negative slack | +0.111 ns (shift, ff); SRAM paths est. | Release 1.3 |
| routing | no router marker, signals on met1 to met4 | 0 markers | Release 1.3 |
| antenna | no violation | 0 | Release 1.3 |
| slew and capacitance | Liberty and SDC limits | 0 misses | Release 1.3 |
| clock-pin slew at tt | at most 150 ps | 117 ps | Release 1.3 |
| core_clk tree at ss | insertion at most 3.5 ns, skew at most 0.7 ns | 3.173 ns, 0.205 ns | Release 1.3, clock report |
| fb_clk_i tree at ss | insertion at most 3.0 ns, skew at most 0.5 ns | 2.010 ns, 0.123 ns | Release 1.3, clock report |
| DAC lanes at the pins | 0.65 (ff) to 3.56 ns (ss) after dac_clk_o, spread at most 1.0 ns | 0.885 to 3.254 ns, spread 0.115 ns | Release 1.3, port sheet |
| dac_clk_o at its pin | high and low at least 5.0 ns (the block's own bound); rising edge at most 3.5 ns after core_clk | 5.688 / 5.409 ns (ss), 5.594 / 5.513 ns (ff); rising edge 3.485 ns (ss, the router's timing) | Release 1.3, port sheet |
| feedback lanes | pin-to-flop within 0.6 ns of fb_clk_i insertion, late data against the early clock and early data against the late clock | within 0.373 ns (ss), 0.187 ns (ff) | Release 1.3, port sheet |
| scan chains | every chain shifts a pattern through | 8 of 8 | Release 1.3, scan shift |
| outputs after reset | no unknown control output | none, RTL and final netlist | Release 1.3, reset check |
| timing models | within 20 ps of flat timing | 11.5 ps at most (shift, ss) | Release 1.3, model check |
| power (workload, tt) | | 145.7 mW (est.) | Release 1.3 |
| static IR drop | 3% per rail | 0.28% (est.) | Release 1.3 |
| DRC | clean | clean | Release 1.3 |
| LVS | clean | clean (SRAMs as black boxes) | Release 1.3 |

## Closed and open

Closed: the specification and the review table (doc/design_review.rst), a
bit-exact reference model (model/), the RTL at full size, a self-checking
testbench of twelve runs, also run at NUM_TERMS = 6 with an LMS resolution run
that resolves one code of the update (`make bench-terms6`, tb/README.rst),
coverage and mutants above their bars, constraints
for both modes, the flow from synthesis to GDS with scan, clock trees, port
lanes, routing, an ECO in each mode, equivalence, gate simulation, power, IR
drop, DRC and LVS, and the hand-off views of releases 1.0, 1.1 and 1.3
(handoff/, handoff/1.1/, handoff/1.3/, doc/integration.rst).

Open, with the reason for each (run record Release 1.3 and the records it
names):

- dac_clk_o's rising edge meets its 3.5 ns bound by 15 ps at ss in the
  router's timing, and its shift-mode hold at the pin is +0.051 ns at ff. The
  two bounds leave the edge a window of a few tens of picoseconds, which the
  depth of the core_clk tree sets; sign-off's timer finds no path to a clock
  port in the functional mode and does not time the first.
- The 5.0 ns minimum high and low time of dac_clk_o is the block's own figure,
  since the specification gives none for the DAC's clock input. dac_clk_o is
  high 0.28 ns longer than low at ss (5.688 and 5.409 ns).
- test=fb_release releases the feedback reset only in the middle of a cycle,
  at the nominal feedback frequency and one feedback clock phase a seed, and
  moves the boundary at most one cycle past the restart (tb/README.rst).
- Sign-off builds the bench at NUM_TERMS = 4 only, in Verilator, which cannot
  set the parameter below the bench's top. The fifth and sixth terms are
  simulated only by `make bench-terms6`, in the team's simulator with one
  seed, so sign-off's coverage and mutant checks do not reach them.
- At NUM_TERMS = 6, test=update_race failed with 5 of the seeds 1 to 16 in the
  team's simulator (placements of POWER_STEP across UPDATE that did not reach
  every offset; with one seed an unexpected LAG_EDGE and DAC frames that match
  no known set followed), and with none at four terms; the cause was not
  analysed. test=reset_fb with the release sweep failed with seed 12 at four
  and six terms on a LAG_EDGE that the reference also gives, a spurious peak
  of the sweep's signal at N_CORR = 16 (tb/README.rst, NUM_TERMS 6 and the LMS
  resolution run).
- test=lms_resolution judges the update's resolution for terms 2 on only; the
  updates of terms 0 and 1 can saturate at MU_SHIFT = 0.
- The pin-to-y-bank delay of 9 to 10 core_clk cycles in the specification
  (Feedback FIFO) is derived from the RTL and seen in simulation, not timed
  on the layout.
- The port sheet's bad case slows one lane by a fixed choice (fb_data_i[3]
  on this layout), and a new layout may need another lane.
- Release 1.2 is not signed off. Its sign-off (signoff/dpd_12.toml, at commit
  0af1f8b) fails the slew limits at the SRAMs' dout0 pins at ss, tt and ff,
  and at the read registers' D pins at ss: the macros' simulated output edges
  take 0.24 to 3.1 ns. No buffer or size at the pin changes the macro's own
  edge, and a buffer beside the pin would only move the miss onto its own
  input (the 2 kbyte macro falls in 1.70 ns at ss even at a 2 fF load); this
  calls for an SRAM with a stronger output stage, or for a limit on these
  pins agreed with the chip (signoff/pending, run records SRAM path classes
  1.2 and Releases signed off again). Its last whole sign-off, on 2026-12-25,
  gave SIGNOFF OPEN, 29 passed, open only on its three pending rows.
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
- Release 1.3's SRAM paths, power and IR drop rest on the kit's typical view
  and stay estimates.
- Clock nets keep the LEF's spacing, not their non-default rule's.
- The release has no spare cells for a metal-only change.
- Sign-off's rtl check rests some compare points on random cycles, and two
  control mutants with no effect at the ports survive (tb/README.rst).

## Use

The project needs the machine's tools on PATH: synthesis, place and route,
simulation and equivalence as tools/README.rst lists them, Verilator, OpenROAD
and the sign-off command `signoff`, which judges every result. Python 3.11
with the packages in model/requirements.txt runs the model.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing: model tests, the reference checker against the model's vectors, the four-state reset check and its bad case, sign-off's lock, design, bench, coverage and mutants checks, the start-request and feedback-release runs and the bench at NUM_TERMS = 6 with the LMS resolution run, each of which must fail on its fault's patch and pass on rtl/, and the flow through placement with its checks, equivalence and the early sign-off |
| `make synth`, `make place` | synthesis, and the flow through detailed placement into build/dpd/ |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make final` | the layout to GDS in build/dpd/final/ |
| `make picture` | a layout picture of a DEF (`PICTURE_DEF`, `PICTURE_AREA` for a window) |
| `make signoff` | release 1.3: the layout, its views and their model check, the project's clock report, port sheet, scan shift, utilization and netlist reset check, and the whole sign-off (signoff/dpd.toml); a failed own check fails it at the end unless its key stands in signoff/pending. `SIGNOFF_FLAGS=--record` or `--release` are passed on; `signoff-run-bad` shows a failed own check failing it |
| `make backend-checks-bad` | the own checks on bad inputs: no clock tree, no port lanes, a lane slowed past the feedback window, a broken chain, an overfull core and a netlist fault that leaves a control output unknown after reset |
| `make handoff` | builds the views of release 1.3 into build/dpd/handoff/ and renews handoff/1.3/ |
| `make model-check` | holds the func and shift timing models at ss and ff against flat timing of the netlist under the chip SDC of each mode (`model-check-bad` is its bad case) |
| `make feed-points` | writes the IR check's supply feed points from the placed design into signoff/dpd.toml |
| `make sram-views`, `make sram-check` | the SRAM Liberty of each macro and corner from sram/results/, held against sram/lib/ and read in the timer and in synthesis; `make sram-characterize` simulates all six again (hours, sram/README.rst) |
| `make sram-reduction-check` | the reduced SRAM netlist against the kit's full netlist at ss (`-bad`: its bad case) |
| `make sram-clock-scan` | trials of each SRAM view's high time, low time and period above their bisected edges, at row 0 and the last row, into sram/results/clock_scan/ (hours; at ff the high time only) |
| `make signoff-sram-views` | the SRAM views' own sign-off (signoff/sram_views.toml) and the ngspice recheck |

build/ holds every generated file, and nothing in it is committed. Runs and
their records are in runs/.
