# DPD block

The digital predistorter of a 38 GHz point-to-point radio's transmit chain,
in sky130hd with nine SRAM macros. It takes one complex sample per core_clk
cycle from the modem at 90 MS/s, predistorts it with a
dynamic-deviation-reduction Volterra model, and drives a 28-lane DAC port
with a forwarded clock. It captures 2,048-sample blocks of its output and of
the amplifier feedback, aligns them, and adapts its weights by block LMS with
indirect learning. Software controls it over APB3. The specification is
doc/plan.rst and the ports and registers are in doc/interface.rst.

![routed block](runs/2026-12-23-closing.png)

The block is **signed off** and released as 1.0. `make signoff` from a clean
clone of commit 6786b8f into an empty build folder, then `signoff run
signoff/dpd.toml --release` on the same build, gives SIGNOFF PASS at level
dpd in both modes at ss, tt and ff, and the project's clock report, port
sheet, scan shift, utilization and netlist reset checks pass on the same
layout (run record Release 1.0). That build reproduces the layout of the run
record Closure, from which the figures below come. signoff/pending is empty.
The RTL is frozen as of the commit "SRAM port 1 clock tied low" (runs/).

## Targets and results

Figures come from the run records Closure (commit 0393eba) and Release 1.0
(commit 6786b8f), which agree, unless the row names a bench run. Figures marked est. rest on the SRAMs' typical-only timing
view, derated by 10% at ss and ff, or on the 5 mW taken for each SRAM.

| Target | Limit | Measured | Run |
|---|---|---|---|
| modem-to-DAC latency | at most 11 cycles | 10 | bench, test=transmit |
| transmit throughput | 1 sample per cycle | 1.0 | bench, test=workload |
| LMS pass | at most 10 cycles per sample | 5.02 | bench, test=workload |
| coverage | 90% of lines and branches | 99.2%, 99.2% | Closure |
| mutants | caught | 100% of all, 90% of control | Closure |
| size | about 40,000 cells, NUM_TERMS 4 to 6 | 44,297 cells with NUM_TERMS = 4 | Closure |
| SRAM area | 2,467,000 µm² | 2,467,020 µm² | Closure |
| die area | 6,469,000 to 6,470,000 µm² | 3,109.14 x 2,080.80 µm, 6,469,498.5 µm² | Closure |
| setup, both modes, ss/tt/ff | no negative slack | +0.280 ns (func, ss); SRAM read paths, LMS pass, Farrow stage and SRAM write setup est. | Closure |
| hold, both modes, ss/tt/ff | no negative slack | +0.028 ns (shift, ff); SRAM paths est. | Closure |
| routing | no router marker, signals on met1 to met4 | 0 markers | Closure |
| antenna | no violation | 0 | Closure |
| slew and capacitance | Liberty and SDC limits | 0 misses | Closure |
| clock-pin slew at tt | at most 150 ps | 114 ps | Closure |
| core_clk tree at ss | insertion at most 3.5 ns, skew at most 0.7 ns | 3.213 ns, 0.222 ns | Closure, clock report |
| fb_clk_i tree at ss | insertion at most 3.0 ns, skew at most 0.5 ns | 1.773 ns, 0.154 ns | Closure, clock report |
| DAC lanes at the pins | 0.65 (ff) to 3.56 ns (ss) after dac_clk_o, spread at most 1.0 ns | 0.887 to 3.298 ns, spread 0.144 ns | Closure, port sheet |
| feedback lanes | pin-to-flop within 0.6 ns of fb_clk_i insertion | within 0.224 ns | Closure, port sheet |
| scan chains | every chain shifts a pattern through | 8 of 8 | Closure, scan shift |
| outputs after reset | no unknown control output | none, RTL and final netlist | Closure, reset check |
| power (workload, tt) | | 145.5 mW (est.) | Closure |
| static IR drop | 3% per rail | 0.27% (est.) | Closure |
| DRC | clean | clean | Closure |
| LVS | clean | clean (SRAMs as black boxes) | Closure |

## Closed and open

Closed: the specification and the review table (doc/design_review.rst), a
bit-exact reference model (model/), the RTL at full size and frozen, a
self-checking testbench of twelve runs, coverage and mutants above their
bars, constraints for both modes, the flow from synthesis to GDS with scan,
clock trees, port lanes, routing, an ECO in each mode, equivalence, gate
simulation, power, IR drop, DRC and LVS, and the hand-off views (handoff/,
doc/timing_sheet.rst, doc/integration.rst).

Open: shift-mode hold of dac_clk_o has the smallest margin (+0.028 ns at ff).
The router times dac_clk_o's falling edge 0.378 ns over the 3.5 ns bound that
the functional constraints set, which sign-off does not time (run record
Closure, Open and unchecked).

## Use

The project needs the machine's tools on PATH: synthesis, place and route,
simulation and equivalence as tools/README.rst lists them, Verilator, OpenROAD
and the sign-off command `signoff`, which judges every result. Python 3.11
with the packages in model/requirements.txt runs the model.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing: model tests, the reference checker against the model's vectors, the four-state reset check and its bad case, sign-off's lock, design, bench, coverage and mutants checks, and the flow through placement with its checks, equivalence and the early sign-off |
| `make synth`, `make place` | synthesis, and the flow through detailed placement into build/dpd/ |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make picture` | a layout picture of the placed design |
| `make signoff` | every stage to the GDS and views, the project's clock report, port sheet, scan shift, utilization and netlist reset check, then the whole sign-off (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make handoff` | builds the hand-off views (GDS, netlists, LEF, Liberty, SPEF, chip SDC, timing sheet) into build/dpd/handoff/ and renews the committed copies in handoff/ and doc/timing_sheet.rst |
| `make model-check` | holds the func and shift timing models at ss and ff against flat timing of the netlist under the chip SDC of each mode (`model-check-bad` is its bad case) |
| `make feed-points` | writes the IR check's supply feed points from the placed design into signoff/dpd.toml |

build/ holds every generated file, and nothing in it is committed. Runs and
their records are in runs/.
