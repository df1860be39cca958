Integration notes
=================

The DPD block goes into the chip as one hard macro of level ``dpd`` (module
dpd_top, NUM_TERMS = 4) in sky130hd. It holds about 44,000 cells and nine
SRAM macros. Its function, resets and budgets are given in the specification,
and its ports and registers in the interface description. A figure measured
on a layout names the run that made it.

These notes describe release 1.3, a new layout of the whole block with the
outline, pins and supply straps of releases 1.0 and 1.1. Its RTL is that of
1.1 with one erratum mended. After a feedback reset, the feedback FIFO of 1.1
wrote the input register's reset value as a word, so a START soon after
fb_rst_n rises could take a zero as Y_BANK word 0 of a valid capture. In 1.3
no word enters the FIFO unless the input register took it from fb_data_i
after the reset ended. The feedback lanes are sized, and the timing sheet
gives their offsets, with the late pin-to-flop delay against the early
fb_clk_i arrival and the early delay against the late arrival (Clocks). The
views of release 1.1 stay in handoff/1.1/ and those of 1.0 in handoff/.

Views
-----

``make handoff`` builds every view of release 1.3 from the final database
into build/dpd/handoff/ and renews the committed copies of the small text
views in handoff/1.3/. ``make signoff`` builds the same folder, and sign-off's
rebuilt check holds each committed copy equal to the one just built, so a
committed view belongs to the layout that sign-off judged. The first line of
each committed view names its generator. The views of 1.0 and 1.1 are built
by the make rules of commit 0af1f8b.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Release 1.3
     - Release 1.1
     - Release 1.0
   * - layout with fill, streamed from the final DEF (the file that DRC and
       LVS read)
     - dpd_top.gds
     - build only
     - build only
     - build only
   * - gate netlist without and with supply pins, fill and tap cells left out
     - dpd_top.v, dpd_top.pg.v
     - build only
     - build only
     - build only
   * - abstract
     - dpd_top.lef
     - handoff/1.3/
     - handoff/1.1/
     - handoff/
   * - timing models of the functional mode
     - dpd_top.ss_100C_1v60.lib, dpd_top.ff_n40C_1v95.lib
     - handoff/1.3/
     - handoff/1.1/
     - handoff/
   * - timing models of the shift mode
     - dpd_top.shift.ss_100C_1v60.lib, dpd_top.shift.ff_n40C_1v95.lib
     - handoff/1.3/
     - handoff/1.1/
     - none
   * - parasitics, maximum RC at ss and minimum RC at ff
     - dpd_top.ss_100C_1v60.spef, dpd_top.ff_n40C_1v95.spef
     - build only
     - build only
     - build only
   * - constraints of the functional and the shift mode
     - dpd_top.func.sdc, dpd_top.shift.sdc
     - handoff/1.3/
     - handoff/1.1/
     - handoff/
   * - timing sheet of the DAC and feedback lanes
     - timing_sheet.rst
     - handoff/1.3/
     - handoff/1.1/
     - doc/

The timing models and the SPEF are written from parasitics extracted on the
routed database with the kit's maximum and minimum calibre rules. Each corner
is written in a session of its own with only that corner's libraries loaded,
because with both loaded the fast model takes the slow clock-to-output and
hides hold misses. The models of each mode are written from that mode's
constraints without the input driving cells, which would otherwise be counted
into every arc. They leave out exceptions given with -to, which bound only the
clock crossings inside the block.

The views of release 1.3 in handoff/1.3/ are those of the layout of the run
record Release 1.3. The views of release 1.0 in handoff/ are those of the
layout of the run record Closure, and those of release 1.1 in handoff/1.1/
are those of the ECO layout of the run record ECO 1.1. In each release
sign-off's rebuilt check held the committed views equal to the build. The
feedback offsets in the timing sheets of 1.0 and 1.1 pair data and clock of
the same derate, which understates them by about 0.18 ns at ss.

Outline and pins
----------------

The die is 3,109.14 x 2,080.80 µm, with the origin at its lower left corner
and its long side south, along the pad ring (run record Trial placement). The
outline is fixed at RTL freeze. Signal pins stand on the die edge, on met2
(0.14 x 0.49 µm) on the north and south edges and on met3 (0.80 x 0.30 µm) on
the west and east edges. flow/pins.tcl places them from the floorplan alone,
each on the nearest free track to its place in the group.

The coordinates are pin centres along the edge, read from the abstract of the
Four-term pass layout. The abstract in handoff/1.3/ is the reference, and
the timing sheet gives the pin of each DAC and feedback lane. Its outline and
all 191 pins, the supply straps included, are shape for shape those of the
abstract of 1.1, and 1.1 moved no pin of 1.0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - First (µm)
     - Last (µm)
     - Pitch (µm)
   * - north, y = 2,080.80
     - met2
     - core_clk, core_rst_n, modem_data_i[0] to [23], modem_valid_i
     - x = 1,494.77
     - x = 1,614.37
     - 4.6
   * - south, y = 0
     - met2
     - dac_data_o[0] to [13], dac_clk_o (x = 1,441.41), dac_data_o[14] to [27]
     - x = 1,377.01
     - x = 1,505.81
     - 4.6
   * - south, y = 0
     - met2
     - fb_data_i[0] to [11], fb_clk_i (x = 1,665.43), fb_data_i[12] to [23],
       fb_rst_n
     - x = 1,610.23
     - x = 1,725.23
     - 4.6
   * - west, x = 0
     - met3
     - apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr[0] to
       [15], apb_pwdata[0] to [31], apb_prdata[0] to [31], apb_pready,
       apb_pslverr, irq
     - y = 16.66
     - y = 138.38
     - 1.36 or 2.04
   * - east, x = 3,109.14
     - met3
     - scan_clk, scan_en, test_mode, scan_in[0] to [7], scan_out[0] to [7]
     - y = 35.70
     - y = 118.66
     - 4.08 to 4.76

The block routes its signals on met1 to met4, and met5 carries only the
supply straps. The abstract obstructs every layer from nwell to met5 over the
whole outline, so the chip routes no wire over the block. The met5 straps are
the block's only pins on met5 and lie inside that obstruction.

Supply
------

The supplies are VPWR and VGND. The SRAMs' vccd1 and vssd1 are joined to them
inside the block. The block's supply pins are its horizontal met5 straps,
which the abstract gives as the pins of VPWR and VGND shape for shape as they
stand in the DEF (make handoff checks this with scripts/lef_supply.py).

.. list-table::
   :header-rows: 1

   * - Straps
     - Value
   * - width
     - 1.6 µm
   * - pitch of each net
     - 27.2 µm, with VPWR and VGND alternating 13.6 µm apart
   * - extent in x
     - 10.12 to 3,099.02 µm
   * - VPWR
     - 75 straps, centres at y = 38.08 to 2,050.88 µm
   * - VGND
     - 76 straps, centres at y = 24.48 to 2,064.48 µm

The chip feeds every strap at both ends. Its met5 straps meet the block's at
the west and east edges on the same y, and nothing above met5 can reach the
block's straps in between. The straps end 10.12 µm inside the outline, so the
chip's straps must reach that far into it.

Sign-off's IR check feeds each strap at x = 10.92 µm and x = 3,098.22 µm
(power.sources in signoff/dpd.toml), and runs the functional workload at
tt_025C_1v80 with 5 mW added for each SRAM (macro_mw in
signoff/dpd.limits.toml). The budget is 3% of each rail (54 mV of 1.8 V) for
the block alone, from those points inward, and the chip's drop up to the
points adds to it. In the run record Release 1.3 the worst drop is 0.28%
(5.1 mV) at a power of 145.7 mW on the workload, both estimates for the SRAMs'
share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Relation
   * - core_clk
     - core_clk, north
     - 11.111 ns
     - master of the transmit path, the adaptation, the registers and the SRAMs
   * - dac_clk_o
     - dac_clk_o, south
     - 11.111 ns
     - core_clk forwarded with the DAC data, generated on its pin, divide by 1
   * - fb_clk_i
     - fb_clk_i, south
     - 11.111 ns
     - forwarded by the transceiver with the feedback data, asynchronous, up
       to ±1,000 ppm from core_clk
   * - apb_clk
     - apb_clk, west
     - 25.0 ns
     - asynchronous
   * - scan_clk
     - scan_clk, east
     - 40.0 ns
     - shift mode only

Each functional clock passes through a clock mux at the root of its tree,
which selects scan_clk while test_mode is 1.

dac_clk_o is the muxed core clock, driven from the same clock leaf as the
DAC output register at the south pins, so the data leave the pins one
clock-to-output delay and one lane delay after the forwarded edge. The DAC
port is timed against dac_clk_o at its pin with output delays of 7.2 ns and
-0.6 ns, which the pad ring, the package and the DAC must keep. The block
holds the data to leave between 0.65 ns (ff) and 3.56 ns (ss) after the
dac_clk_o edge, with a lane-to-lane spread of at most 1.0 ns. On the 1.3
layout the lanes leave 2.621 to 3.254 ns after the edge at ss, with a spread
of 0.115 ns, and 0.885 to 1.053 ns at ff.

The DAC samples on the rising edge of dac_clk_o, so only that edge is bound to
core_clk. The functional constraints hold it to the core_clk insertion budget
of 3.5 ns at ss by an output delay on dac_clk_o against core_clk, which only
the router's timer reads, because OpenSTA finds no path to a pin that carries
a clock. The falling edge is held by a minimum pulse width of 5.0 ns (45% of
the period) on dac_clk_o, high and low, which OpenSTA and sign-off check at
its pin at every corner. The chip therefore gets a duty cycle between 45% and
55% at the pin, before the pad ring adds its own distortion. The
specification gives no duty-cycle figure for the DAC's clock input, so 45% is
the block's own bound, and the chip must confirm it against the DAC's minimum
clock pulse widths. Release 1.0 held the falling edge to the same 3.5 ns
output bound as the rising edge, a bound with no basis in the DAC port's
requirements, and the router timed that edge 0.378 ns over it.

The high time is the longer one, because dac_clk_o falls later after core_clk
than it rises. The core_clk mux at the root of the tree is a mux2_4, the mux2
size that parts the edges least (the mux2_8 of 1.0 falls 0.30 ns slower than
it rises at ss). The DAC leaf hangs from a higher net of the tree through a
clkbuf_8 pad at that net's driver, which drives the wire to the south edge.

The rising edge has a narrow window. In the functional mode it must leave
within 3.5 ns of core_clk at ss, and in the shift mode, where dac_clk_o
follows scan_clk, it must leave no earlier than the scan_clk arrival at the
register nearest the mean, plus the hold uncertainty, at every corner. On the
1.3 layout it leaves 3.485 ns after core_clk at ss in the router's timing,
15 ps inside the bound, and the shift-mode hold at the pin is +0.051 ns at ff
(run record Release 1.3).

fb_clk_i is timed at its pin, with input delays of 5.5 ns and 1.2 ns on
fb_data_i. The capture flops sit at their pins on a balanced fb_clk_i tree,
and each lane's pin-to-flop delay is matched to the tree's insertion at its
flop within 0.6 ns at ss and ff. Data and clock start at different pins, so
the late pin-to-flop delay is held against the early clock arrival and the
early delay against the late arrival. On the 1.3 layout the lanes lie from
-0.373 to 0.372 ns of the insertion at ss and from -0.187 to 0.005 ns at ff.

.. list-table::
   :header-rows: 1

   * - Insertion on the 1.3 layout (ns)
     - ss_100C_1v60
     - ff_n40C_1v95
   * - core_clk, at the register and SRAM clock pins (at most 3.5 ns at ss)
     - 3.173, skew 0.205
     - 1.190, skew 0.133
   * - dac_clk_o rising edge, at its pin from the core_clk pin, early to late
       (late at most 3.5 ns at ss)
     - 3.154 to 3.485
     - 1.176 to 1.300
   * - dac_clk_o, high and low time at its pin (each at least 5.0 ns)
     - 5.688 and 5.409
     - 5.594 and 5.513
   * - fb_clk_i, at the feedback capture flops, early to late (at most 3.0 ns
       at ss)
     - 1.817 to 2.010
     - 0.683 to 0.756

The figures are those of the run record Release 1.3. The timing sheet of 1.3
(handoff/1.3/timing_sheet.rst) gives the insertion of dac_clk_o and fb_clk_i,
the high and low time of dac_clk_o, and every lane's window and slack at both
corners, from the run that writes the views.

Constraints
-----------

The block has two timing modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Block's file
     - Chip's file
   * - func
     - 0
     - 0
     - core_clk, dac_clk_o, fb_clk_i, apb_clk
     - constraints/func.sdc
     - handoff/1.3/dpd_top.func.sdc
   * - shift
     - 1
     - a scan_clk input
     - scan_clk
     - constraints/shift.sdc
     - handoff/1.3/dpd_top.shift.sdc

Port budgets count from the mean arrival of the clock at the block's
registers, or from the forwarded clock's pin for the DAC and feedback ports
(specification, Port budgets). The block's files take the mean from
at_mean_arrival, a procedure of the sign-off command (/opt/signoff/sdc.tcl)
that other tools do not have. The chip's files are plain SDC, written from the
block's files by make handoff (scripts/chip_sdc.tcl). They give every budget
as a number and every exception with its reason in a comment above it. Each
mean arrival becomes a -reference_pin on the register whose clock arrives
nearest the mean at ss, and a comment above its first use gives the mean at
ss and ff and that register's offset from it. A port filter of the block's
file is written out as the list of ports that it selects.

To time the block alone, read the netlist dpd_top.v, the kit's Liberty of the
corner and the SRAMs' typical Liberty, then the SPEF of the corner and last
the chip's SDC of the mode. The chip's files give the same setup and hold
slack at every port, and over the whole design, as the block's files within
1 ps, and make handoff checks this at ss and at ff in both modes. At ff the
chip's files name the same reference registers as at ss, and the read-back
there is within 1 ps as well.

At the chip, the block's ports become the pins of its instance and the
chip's constraints replace the port delays. The budgets of the specification
are what the chip must meet at those pins.

Resets
------

The three resets are active low and asserted asynchronously. Each is
released through a two-stage reset_sync in its own domain, and the core reset
also through one in fb_clk_i for the FIFO's write side. The minimum lengths
cover every clock, pipeline and handshake that a reset must clear, and are
derived in the specification (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run while it is asserted
   * - core_rst_n
     - 178 ns
     - core_clk, fb_clk_i and apb_clk
   * - fb_rst_n
     - 89 ns
     - core_clk and fb_clk_i
   * - apb_rst_n
     - 400 ns
     - core_clk and apb_clk

No order is required. Each reset acts on its own domain and reaches the others
only through synchronizers, and the testbench applies each alone and all three
together at their minimum lengths. At power-up all three are held until every
clock runs, and may then be released in any order. The testbench releases
fb_rst_n first, then core_rst_n, and apb_rst_n 37 ns later. Until the release
of the core reset has been seen in apb_clk, every APB access completes at once
with PSLVERR, so software reads ID until it completes without an error.
test_mode = 1 holds the reset synchronizers' outputs inactive.

Test
----

test_mode is static. It is 0 in functional operation, and 1 selects scan_clk
at the roots of core_clk, fb_clk_i and apb_clk, holds the resets inactive and
disables the SRAM chip selects. The block has eight scan chains from
scan_in[i] to scan_out[i], stitched by placement, with a lockup latch
(sky130_fd_sc_hd__dlxtn) wherever a chain passes between clock trees. scan_out
is driven through an AND gate with test_mode, so it stays low outside test.
scan_en is a scan_clk input with its own buffer tree.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Clock trees
   * - 0 to 6
     - 716
     - core_clk
   * - 7
     - 711
     - core_clk, fb_clk_i, apb_clk

The chain lengths are those of the layout of the run record Release 1.3,
where chain 7 holds the FIFO's valid flag as well (710 flip-flops on 1.0 and
1.1). The project's scan shift check shifts a
pattern through every chain of the final netlist.

Scan shift runs at 25 MHz (scan_clk at 40.0 ns). The shift mode times both the
shift and the capture paths, with every port 10 ns in and out from the mean
scan_clk arrival. Releases 1.1 and 1.3 hand off timing models of the shift mode
(Shift-mode models and model check), so the chip can time scan shift through
the block on those models. Scan shift can also be timed on the netlist.
Either dpd_top.v is timed alone with the SPEF of the corner and
dpd_top.shift.sdc, or the chip reads the block's netlist and SPEF for its
instance (read_spef -path) in a flat run under the chip's shift constraints.
Release 1.0 has functional models only.

Shift-mode models and model check
---------------------------------

The shift mode has Liberty models of its own,
dpd_top.shift.ss_100C_1v60.lib and dpd_top.shift.ff_n40C_1v95.lib, with the
libraries dpd_top_shift_ss_100C_1v60 and dpd_top_shift_ff_n40C_1v95 and the
cell dpd_top. flow/views.tcl writes them as it writes the functional models,
one corner in a session of its own, from the shift constraints without the
input driving cells, on the SPEF that the functional session of the same
corner wrote. The make variable VIEW_MODES in flow/handoff.mk names the
modes whose models are handed off, func and shift, which puts the shift
models in build/dpd/handoff/ and handoff/1.3/, where sign-off's rebuilt check
holds them like the other views.

.. list-table::
   :header-rows: 1

   * - Pins of the shift model
     - Arcs, all from scan_clk
   * - scan_clk
     - minimum period, minimum pulse width, early and late clock tree path
   * - 109 inputs: apb_paddr, apb_psel, apb_pwdata, apb_pwrite, core_rst_n,
       fb_data_i, modem_data_i, modem_valid_i, scan_en, scan_in
     - setup and hold on the rising edge
   * - 71 outputs: apb_prdata, apb_pready, apb_pslverr, irq, dac_data_o,
       scan_out
     - clock to output from the rising edge
   * - dac_clk_o
     - combinational

apb_clk, core_clk, fb_clk_i, apb_penable, apb_rst_n, fb_rst_n and test_mode
have no arc in the shift mode, and flat timing gives them no path either.

make model-check holds the four models (func and shift, ss and ff) against
flat timing of the layout with scripts/model_check.py, one corner in a
session of its own. The flat run reads dpd_top.v, the kit's Liberty of the
corner, the SRAMs' typical Liberty, the SPEF of the corner and the chip's SDC
of the model's mode. A second run reads the same libraries and the model,
links one instance of it in a wrapper with the block's ports, and reads the
same chip SDC. The wrapper has no registers, so each port delay given against
a -reference_pin is moved to the clock port with that register's clock
arrival in the flat run added. The late arrival is added to input maximum
and output minimum delays and the early one to the others, as the timer
launches and captures them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Compared for each edge at the port, late and early
   * - inputs
     - worst setup and hold slack
   * - outputs
     - latest and earliest arrival

Outputs are compared by arrival, because flat timing credits an output check
with the clock path that the launching register shares with the reference
register, which a model cannot hold. The check fails on a difference over
0.02 ns, on a port that one side lacks, on a check that only one side times
and on any line of either run that it cannot read. A model gives each arc as
a table over a few input slews and output loads, which the timer
interpolates where flat timing computes every stage, so a sound model differs
by some picoseconds. An arc that lost a derate, a clock or its corner differs
by a tenth of a nanosecond or more. make model-check-bad adds 0.2 ns to the
setup arc of modem_data_i[5] in a copy of the functional ss model, and the
check must fail on that port alone (on the 1.3 layout)::

   FAIL  modem_data_i[5] setup fall: flat 3.4015, model 3.2017, difference -0.1998
   FAIL  modem_data_i[5] setup rise: flat 3.7381, model 3.5381, difference -0.2000

On the 1.3 layout (run record Release 1.3), make model-check passes every
model against the tolerance of 20 ps. A positive difference is a model arrival
later than flat timing. The functional models have two fewer checks than on
1.0, because since 1.1 the constraints give the falling edge of dac_clk_o no
output delay.

.. list-table::
   :header-rows: 1

   * - Model
     - Checks compared
     - Largest difference (ps)
     - At
   * - dpd_top.ss_100C_1v60.lib
     - 682
     - +8.3
     - dac_data_o[13], latest falling arrival
   * - dpd_top.ff_n40C_1v95.lib
     - 682
     - +2.2
     - dac_data_o[13], latest falling arrival
   * - dpd_top.shift.ss_100C_1v60.lib
     - 724
     - +11.5
     - dac_data_o[13], latest falling arrival
   * - dpd_top.shift.ff_n40C_1v95.lib
     - 724
     - +3.7
     - dac_clk_o, latest falling arrival

The check does not compare the arcs of a clock's source port (core_clk,
fb_clk_i and apb_clk in the functional mode, scan_clk in the shift mode),
since the timer counts every path of the clock as a path from its source. The
models' minimum period, pulse width and clock tree path arcs are therefore
not checked. Nor does it compare paths that end under a set_max_delay or
set_min_delay of the chip's SDC. In the functional mode these are the
one-period bounds on the three resets, which ignore the clock latency. The
models hold the resets as checks against the clock at the block's pin, with
the insertion of the capturing clock inside the arc, so under that bound they
give more slack than flat timing. Flat timing also ends the bound at pins that
have no check, such as antenna diodes. The reset bound must be timed on the
netlist. The figures below are worst slacks of the bound in ns, from make
model-check on the 1.3 layout, whose report gives no bound for the falling
edges of apb_rst_n and fb_rst_n.

.. list-table::
   :header-rows: 1

   * - Reset, edge
     - ss flat
     - ss model
     - ff flat
     - ff model
   * - core_rst_n, rise
     - 6.751
     - 8.541
     - 9.575
     - 10.216
   * - core_rst_n, fall
     - 9.061
     - 11.782
     - 10.439
     - 11.468
   * - apb_rst_n, rise
     - 10.150
     - 11.572
     - 10.766
     - 11.296
   * - fb_rst_n, rise
     - 10.899
     - 12.690
     - 11.010
     - 11.683

Checks that neither side times are listed in the report and not counted:
test_mode and apb_penable in both modes, scan_clk, scan_en, scan_out, the
falling edge of dac_clk_o and the resets outside their bound in the
functional mode, and apb_clk, core_clk, fb_clk_i, apb_rst_n and fb_rst_n in
the shift mode.

SRAM timing
-----------

The SRAM macros (eight sky130_sram_2kbyte_1rw1r_32x512_8 and one
sky130_sram_1kbyte_1rw1r_32x256_8) have a Liberty view at the typical corner
only (TT_1p8V_25C). Every corner times them from that view, with derates of
10% early and late in place of the 5% on cells and nets. The figures that
rest on it are estimates. These are the SRAM read paths from dout0 into the
read registers, the LMS pass and the Farrow stage that follow the bank reads,
and the write setup and hold at the macros' pins. Their address and mask pins
are held to the design's slew limit of 0.75 ns in place of the view's 0.04 ns,
which no cell meets.

Checked and not checked
-----------------------

make handoff on the layout of the run record Release 1.3 checked the
following:

- The abstract's VPWR and VGND pins equal the DEF's met5 straps, 75 and 76
  of them.
- The chip's SDC of each mode gives the same setup and hold slack at every
  port and over the design as the block's file at ss and at ff, within 1 ps.
- Each model, each SPEF and each table of the timing sheet was written in a
  session with one corner loaded.
- The functional models agree with flat timing of the netlist and SPEF under
  the chip's functional SDC within 8.3 ps at ss and 2.2 ps at ff, and the
  shift models under the chip's shift SDC within 11.5 ps at ss and 3.7 ps at
  ff, where the model check allows 20 ps.
- Sign-off's rebuilt check passes on the committed views against that build.

On the Four-term pass layout, OpenSTA, reading the netlist and the ss SPEF,
gave the same worst setup and hold slack under the chip's and the block's
file of each mode, within 0.1 ps, and read the chip's files without the
sign-off command's procedures. That was not repeated on the 1.3 layout.

These were not checked:

- Whether the chip's router and checker accept a strap that meets the block's
  met5 pins inside the abstract's met5 obstruction.
- The reset bounds (set_max_delay -ignore_clock_latency on core_rst_n,
  fb_rst_n and apb_rst_n), which the models cannot carry. They must be timed
  on the netlist.
- The arcs of the models' clock ports (minimum period, pulse width and clock
  tree path), which the model check does not compare.

The whole sign-off of the run record Release 1.3 passes on the 1.3 layout from
a clean clone, with a setup slack of +0.328 ns (func, ss), a hold slack of
+0.111 ns (shift, ff) and no slew or capacitance miss. The project's clock
report, port sheet, scan shift, utilization and netlist reset checks pass on
the same layout. The smallest margin is the rising edge of dac_clk_o, 15 ps
inside its 3.5 ns bound in the router's timing, which sign-off does not time.
The next is the shift-mode hold at dac_clk_o at ff, +0.051 ns in the router's
timing.
