# DPD block

The digital predistorter of a 38 GHz point-to-point radio's transmit chain,
in sky130hd with nine SRAM macros. It takes one complex sample per core_clk
cycle from the modem at 90 MS/s, predistorts it with a
dynamic-deviation-reduction Volterra model, and drives a 28-lane DAC port
with a forwarded clock. It captures 2,048-sample blocks of its output and of
the amplifier feedback, aligns them, and adapts its weights by block LMS with
indirect learning. Software controls it over APB3. The specification is
doc/plan.rst and the ports and registers are in doc/interface.rst.

![routed block](runs/2026-12-23-routed.png)

The block is **not signed off**. The whole sign-off on the four-term layout
leaves two checks open, electrical (slew on 516 pins at ss) and DRC (12
markers), and the project's own clock report and port sheet miss their
budgets (run record Four-term pass). Every miss stands in signoff/pending.
The RTL is frozen as of the commit "SRAM port 1 clock tied low" (runs/).

## Targets and results

Figures come from the runs named, recorded in runs/ in the commit that last changed this table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| modem-to-DAC latency | at most 11 cycles | 10 | bench, test=transmit |
| transmit throughput | 1 sample per cycle | 1.0 | bench, test=workload |
| LMS pass | at most 10 cycles per sample | 5.02 | bench, test=workload |
| coverage | 90% of lines and branches | 99.2%, 99.2% | Four-term pass |
| size | about 40,000 cells, NUM_TERMS 4 to 6 | 44,297 cells with NUM_TERMS = 4 | Four-term pass |
| SRAM area | 2,467,000 µm² | 2,467,020 µm² | Four-term pass |
| starting utilization | 46% | 45.90% (scan area), die 3,109.14 x 2,080.80 µm, 6,469,498 µm² | Four-term pass |
| setup, both modes, ss/tt/ff | no negative slack | +0.027 ns (func, ss) | Four-term pass |
| hold, both modes, ss/tt/ff | no negative slack | +0.083 ns (shift, ff) | Four-term pass |
| routing | no router marker, signals on met1 to met4 | 0 markers | Four-term pass |
| antenna | no violation | 0 | Four-term pass |
| slew and capacitance | Liberty and SDC limits | 516 slew, 8 capacitance misses at ss, open | Four-term pass |
| clock-pin slew at tt | at most 150 ps | 103 ps | Four-term pass |
| core_clk tree at ss | insertion at most 3.5 ns, skew at most 0.7 ns | 3.873 ns (open), 0.201 ns | Four-term pass, clock report |
| fb_clk_i tree at ss | insertion at most 3.0 ns, skew at most 0.5 ns | 1.562 ns, 0.104 ns | Four-term pass, clock report |
| DAC lanes at the pins | 0.65 (ff) to 3.56 ns (ss) after dac_clk_o, spread at most 1.0 ns | 0.924 to 3.561 ns (1 ps over, open), spread 0.246 ns | Four-term pass, port sheet |
| feedback lanes | pin-to-flop within 0.6 ns of fb_clk_i insertion | within 0.137 ns | Four-term pass, port sheet |
| scan chains | every chain shifts a pattern through | 8 of 8 | Four-term pass, scan shift |
| outputs after reset | no unknown control output | none, RTL and final netlist | Four-term pass, reset check |
| power (workload, tt) | | 150.4 mW | Four-term pass |
| static IR drop | 3% per rail | 0.34% | Four-term pass |
| DRC | clean | 12 markers (npc.2, m3.7), open | Four-term pass |
| LVS | clean | clean | Four-term pass |

## Closed and open

Closed: the specification and the review table (doc/design_review.rst), a
bit-exact reference model (model/), the RTL at full size and frozen, a
self-checking testbench of twelve runs, coverage and mutants above their
bars, constraints for both modes, the flow from synthesis to GDS with scan,
clock trees, port lanes, routing, an ECO in each mode and hand-off views
(handoff/), equivalence, gate simulation, power, IR drop and LVS.

Open: core_clk insertion, one DAC lane by 1 ps, slew on repair buffers round
the crowded logic, and 12 DRC markers. The logic sits west of centre and
the placement has not been spread yet.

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
| `make signoff` | every stage to the GDS and views, the project's clock report, port sheet, scan shift, utilization and netlist reset check, then the whole sign-off |
| `make handoff` | builds the hand-off views (GDS, netlists, LEF, Liberty, SPEF, chip SDC, timing sheet) into build/dpd/handoff/ and renews the committed copies in handoff/ and doc/timing_sheet.rst |
| `make feed-points` | writes the IR check's supply feed points from the placed design into signoff/dpd.toml |

build/ holds every generated file, and nothing in it is committed. Runs and
their records are in runs/.
