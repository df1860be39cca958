DPD block specification
=======================

The block is the digital predistorter of a 38 GHz point-to-point radio's
transmit chain. It takes one complex sample per core_clk cycle from the modem,
predistorts it with a dynamic-deviation-reduction Volterra model of up to six
terms, and drives the DAC port with 14-bit I/Q and a forwarded clock at
90 MS/s. The power amplifier output returns through the feedback port on its
own clock. The block captures 2,048-sample blocks of its own output and of the
feedback, aligns the two, and adapts the weights by block least mean squares
with indirect learning. Software controls it over APB3.

The block is one flat level named ``dpd`` with top module ``dpd_top`` in the
sky130hd library, with nine SRAM macros. Ports and registers are given in
the interface description (doc/interface.rst). This document is the
specification. Where it gives a number format or a rounding step, the Python
reference model in model/ follows it bit for bit, and the model decides any
question that the text leaves open.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
     - Registers clocked
   * - core_clk
     - port core_clk
     - 11.111 ns
     - master
     - transmit path, capture, alignment, LMS, weights, register file, all SRAMs
   * - dac_clk_o
     - generated on port dac_clk_o from core_clk, divide by 1
     - 11.111 ns
     - synchronous to core_clk
     - none inside the block
   * - fb_clk_i
     - port fb_clk_i
     - 11.111 ns
     - asynchronous
     - feedback input register, FIFO write side
   * - apb_clk
     - port apb_clk
     - 25.0 ns
     - asynchronous
     - APB side of the bridge, interrupt and reset-state synchronizers
   * - scan_clk
     - port scan_clk
     - 40.0 ns
     - shift mode only
     - every flip-flop, through the test clock muxes

fb_clk_i has the nominal frequency of core_clk with an unknown phase and a
frequency offset of up to ±1,000 ppm. Each functional clock passes through a
clock mux (clock_mux) at the root of its tree, which selects scan_clk while
test_mode is 1. dac_clk_o is the muxed core clock, driven from the same leaf
as the DAC output register.

The block has two timing modes. In ``func`` test_mode and scan_en are 0. In
``shift`` test_mode is 1 and scan_en is a scan_clk input, so both the shift and
the capture paths of the scan chains are timed at 25 MHz.

Number formats
--------------

All data are two's complement. A format Qm.f has m integer bits including the
sign and f fraction bits, and its code c stands for c / 2^f.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Range of values
   * - modem sample x, feedback sample y, normalized feedback z (I and Q each)
     - 12
     - Q1.11
     - [-1, 1)
   * - basis term φk (I and Q each)
     - 16
     - Q3.13
     - [-4, 4)
   * - weight wk, feedback gain g (re and im each)
     - 16
     - Q2.14
     - [-2, 2)
   * - DPD output u (DAC word, I and Q each)
     - 14
     - Q1.13
     - [-1, 1)
   * - Farrow output ŷ (I and Q each)
     - 16
     - Q3.13
     - [-4, 4)
   * - error e (I and Q each)
     - 15
     - Q2.13
     - [-2, 2)

Two rounding functions are used throughout. rnd(v, s) is (v + 2^(s-1)) >> s
with an arithmetic shift, which is rounding half up, and rnd(v, 0) is v.
sat(v, n) clamps v to the range of an n-bit code, [-2^(n-1), 2^(n-1) - 1].

Buses carry I in the upper half: modem_data_i and fb_data_i are {I[11:0],
Q[11:0]}, dac_data_o is {I[13:0], Q[13:0]}, and a weight or gain word is
{re[15:0], im[15:0]}.

Basis terms
-----------

The model uses six terms of x(n) and x(n-1). A build with NUM_TERMS below six
drops the last ones. NUM_TERMS is a parameter of dpd_top, planned at 6 and
accepted from 4 to 6. It is 4, the value whose synthesis comes nearest the
estimate of 40,000 cells (run record Size at the first synthesis: 44,495 cells
with four terms, 57,315 with six).

.. list-table::
   :header-rows: 1

   * - k
     - Term
   * - 0
     - x(n)
   * - 1
     - x(n-1)
   * - 2
     - \|x(n)\|² x(n)
   * - 3
     - \|x(n)\|² x(n-1)
   * - 4
     - x(n)² x*(n-1)
   * - 5
     - x(n) \|x(n-1)\|²

With codes xi, xq of x(n) and ai, aq of x(n-1), the second-order values are
formed exactly and rounded once to Q3.13.

- m(n) = rnd(xi·xi + xq·xq, 9) is \|x(n)\|².
- sr = rnd(xi·xi - xq·xq, 9) and si = rnd(2·xi·xq, 9) form x(n)².
- \|x(n-1)\|² is m(n-1), the value of m one sample earlier, so it costs no
  multiplier.

The largest of these is 2.0 (code 16,384), at x = (-1, -1), so no saturation
is needed. The terms in Q3.13 are then:

- φ0 = (4·xi, 4·xq) and φ1 = (4·ai, 4·aq), exactly.
- φ2 = (rnd(m·xi, 11), rnd(m·xq, 11)).
- φ3 = (rnd(m·ai, 11), rnd(m·aq, 11)).
- φ4 = (rnd(sr·ai + si·aq, 11), rnd(si·ai - sr·aq, 11)).
- φ5 = (rnd(m(n-1)·xi, 11), rnd(m(n-1)·xq, 11)).

No third-order component exceeds 2√2 (code 23,171), so none of these steps can
carry past the largest code. The scale is the same for every term, which keeps
the weights of all terms in one format.

Combiner
--------

The output of the predistorter is

    u(n) = sat(rnd(Σk wk·φk, 14), 14)

for I and Q, with the complex products formed exactly: the real part of
wk·φk is wr·pr - wi·pi and the imaginary part wr·pi + wi·pr, in units of
2^-27. The sum over NUM_TERMS products needs 36 bits and is formed without
loss. Rounding and saturation share one register stage. With w0 = 1.0 (code
16,384) and every other weight zero, u equals x shifted left by two bits.

Transmit path
-------------

The path takes a sample every cycle and has no stall. Its registers, counted
from the core_clk edge E0 that samples modem_data_i:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register contents
   * - E0
     - input register at the north pins; modem_valid_i low loads a zero sample
   * - E1
     - products xi², xq² and xi·xq; x(n) and x(n-1) delayed
   * - E2
     - m(n), sr, si rounded to Q3.13; m(n-1)
   * - E3, E4
     - third-order products, then φ0 to φ5 in Q3.13
   * - E5, E6
     - weight products, kept in carry-save form
   * - E7
     - sum of the NUM_TERMS products, compressed in carry-save form
   * - E8
     - carry-propagate add, rounding and saturation to 14 bits
   * - E9
     - DAC output register at the south pins

A sample on modem_data_i in the cycle before edge E0 is on dac_data_o in the
cycle after edge E9, so a sample present in cycle t leaves in cycle t + 10.
The latency is fixed and independent of weights and traffic. The limit of 11
cycles leaves one stage spare.

Weight sets
-----------

The weight SRAM holds one set for each of 32 transmit power steps. Step s
occupies words 8s to 8s + 7.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 8s + k, k < NUM_TERMS
     - weight wk of step s
   * - 8s + 6
     - feedback gain g of step s
   * - 8s + 7, and 8s + k for NUM_TERMS <= k < 6
     - not used by the block, readable and writable by software

dpd_weights holds two register sets. The active set drives the combiner. The
shadow set is loaded from the weight SRAM, or from the update of an
adaptation, and becomes active at a block boundary. After a core reset the
active and the shadow set are the identity (w0 = 1.0, every other weight 0)
and ACTIVE_STEP reads 0 with STATUS.LOADED at 0.

A write to POWER_STEP starts a load of the step's NUM_TERMS weights into the
shadow set. When the last word has been written, the swap is armed. The swap
takes place at the end of the next boundary cycle (block counter at 2,047) in
which it is armed, copies the whole shadow set into the active set in one
cycle, and sets ACTIVE_STEP to the step that was loaded. A load that is not
complete in the boundary cycle waits for the next boundary, so a DAC word is
never formed from two sets. With the weight SRAM free, a POWER_STEP write
executed at least NUM_TERMS + 4 cycles before a boundary cycle swaps at its
end. The transmit path reads the active set at E5, so the first DAC word
formed with a new set leaves in the cycle in which the block counter reads 5.

A new POWER_STEP write during a load or while a swap is armed cancels both and
starts a new load. A load waits while the adaptation sequencer holds the weight
SRAM (phases LATCH and UPDATE), so the SRAM serves the sequencer first.

Block counter and capture
-------------------------

An 11-bit counter in dpd_ctrl, clocked by the ungated core_clk, runs freely. It
is 0 in the first cycle after the core reset is released inside the block and
increments every cycle. The cycle in which it reads 2,047 is the boundary
cycle, and a block is the 2,048 cycles from one count of 0 to the next 2,047.

During a capture, in the cycle in which the counter reads n, the word on
dac_data_o is written to word n of the u bank and the word that the FIFO
delivers in that cycle to word n of the y bank. Sample n lies in macro n[10:9]
of each bank at row n[8:0]. The u bank holds bits 27:0 of each word and the
y bank bits 23:0, with the rest written as zero.

Feedback FIFO
-------------

fb_data_i is sampled on the rising edge of fb_clk_i by the feedback input
register at the pins and written into fb_fifo on every fb_clk_i cycle. After
the feedback reset, the first word written is the first sample that the input
register takes, and the register's reset value never enters the FIFO. The
FIFO holds 16 words of 24 bits in flip-flops. The write pointer is five bits
wide, Gray coded, and reaches core_clk through a two-flop synchronizer bounded
by a maximum delay of one core_clk period. The read side computes the level as
the synchronized write pointer less the read pointer. The write side never
stalls, so the read pointer does not cross to fb_clk_i.

The read side has three states. While draining, it reads one word in each
cycle in which the level is above zero. A flush, requested
by the sequencer, sets the read pointer to the synchronized write pointer and
enters refilling, in which nothing is read. When the level reaches 6 the FIFO
has restarted, and the read side is running: it reads one word every cycle.
The synchronizer lag adds about two and a half words to the true level, so a
restart at a level of 6 puts it near the centre of 16.

While running, a level of 0 when a read is due is an underflow, and a level
above 13 in any state is an overflow, except while the feedback reset is seen
in core_clk. Either sets its sticky flag in
FIFO_STATUS and is a slip. After an underflow the read side returns to
draining. From a restart, 4,096 cycles pass at most until the end of a capture
window, so an offset of ±1,000 ppm moves the level by at most 4.1 words, inside
the margins of 5 words to overflow and 6 to underflow.

A sample is written to the y bank in the cycle that starts 9 to 10 core_clk
cycles after the fb_clk_i edge that takes it, or 4.9 to 14.1 cycles with that
drift, so the lag that the alignment finds is this delay plus the loop delay
from the core_clk edge that launches a DAC word to the fb_clk_i edge that takes
its feedback.

Alignment
---------

The feedback is aligned to the DAC words on two correlation windows, one near
each end of the block, so that a frequency offset between fb_clk_i and
core_clk, which makes the lag drift across the block, is followed. Window A
holds samples n = 0 to N_CORR - 1 and window B samples n = 1,024 to 1,023 +
N_CORR. For 32 lags l from LAG_OFFSET to LAG_OFFSET + 31 each window forms

    c(l) = Σn u(n)·conj(y(n + l))

with u in Q1.13 and y in Q1.11 codes, exactly: the real part is ur·yr + ui·yi
and the imaginary part ui·yr - ur·yi. Each part is then cut to
cs = sat(c >> 16, 20), with an arithmetic shift, and the power is
P(l) = csr² + csi². The peak p is the lag of the largest P, the smallest such
lag on a tie. A peak at the first or the last lag of the window is an error
(EVENTS.LAG_EDGE), and the adaptation ends without an update.

The fraction μ comes from a parabola through the peak and its neighbours. With
A = P(p-1) - P(p+1) and B = P(p-1) + P(p+1) - 2·P(p), the fraction in units of
2^-10 sample is

    μ = sgn(A)·sgn(B)·floor(512·\|A\| / \|B\|), clamped to [-512, 511],

and μ = 0 when B is 0. A window's delay is d = 1024·p + μ, in units of 2^-10
sample. The delays of the windows, dA and dB, are readable in ALIGN_A and
ALIGN_B. Each register changes only when the alignment finds its window's
delay.

The delay at sample n is interpolated linearly between the window centres,
nA = floor(N_CORR / 2) and nB = 1,024 + nA, which lie exactly 1,024 samples
apart:

    D(n) = 1024·dA + (dB - dA)·(n - nA)          (units of 2^-20 sample)
    d(n) = clamp(rnd(D(n), 10), 1024·LAG_OFFSET - 512, 1024·(LAG_OFFSET + 31) + 511)
    l(n) = rnd(d(n), 10)
    μ(n) = d(n) - 1024·l(n)

so l(n) lies in the lag window and μ(n) in [-512, 511].

The alignment takes 64·N_CORR + 42 core_clk cycles, one complex
multiply-accumulate for each lag and sample of the two windows.

Farrow interpolator
-------------------

farrow_interp forms y at the position m + μ/1024, with m = n + l(n), by cubic
Lagrange interpolation in Farrow form on the samples a = y(m-1), b = y(m),
c = y(m+1) and d = y(m+2), for I and Q alike:

    k3 = -a + 3b - 3c + d
    k2 = 3a - 6b + 3c
    k1 = -2a - 3b + 6c - d
    h2 = k2 + rnd(k3·μ, 10)
    h1 = k1 + rnd(h2·μ, 10)
    h0 = 6b + rnd(h1·μ, 10)
    ŷ  = sat(rnd(h0·10923, 14), 16)

The coefficients are six times the Lagrange ones, and the last step multiplies
by 10,923 / 16,384, which is 4/6 to within 3·10^-5, so ŷ is in Q3.13.

LMS pass
--------

The pass reads the block once, for n = 1 to 2,014 - LAG_OFFSET, which keeps
every Farrow tap inside the block for any l(n) in the lag window. For each n:

1. ŷ(n) is interpolated as above.
2. The latched feedback gain g of the step normalizes it:
   z(n) = sat(rnd(g·ŷ(n), 16), 12) for each part of the complex product, in
   Q1.11.
3. The postdistorter forms the basis terms φk(n) of z(n) and z(n-1) exactly as
   the transmit path does for x, and its output p(n) exactly as the combiner
   does, with the latched weights.
4. The error is e(n) = u(n) - p(n), in Q2.13.
5. From n = 2 on, each term's accumulator adds e(n)·conj(φk(n)): the real part
   er·pr + ei·pi and the imaginary part ei·pr - er·pi, exactly. 2,013 products
   fit in 44 bits.

The pass takes NUM_TERMS + 1 core_clk cycles per sample, so five for the
four terms built, and seven for six, against the limit of ten.

The update then forms, for each term and each part,

    wk' = sat(wk + rnd(acck, 12 + MU_SHIFT), 16)

with wk the latched weight. MU_SHIFT (0 to 31) sets the step size. The
accumulators are in units of 2^-26 and the weights in 2^-14, so the shift of
12 aligns the two.

Adaptation sequence
-------------------

Software starts one adaptation with CTRL.START, or a continuous loop with
CTRL.LOOP. The sequencer in dpd_ctrl then steps through its phases, which
STATUS.PHASE shows.

.. list-table::
   :header-rows: 1

   * - Code
     - Phase
     - Action
   * - 0
     - IDLE
     - waits for START, or for LOOP
   * - 1
     - LATCH
     - latches s = POWER_STEP and reads the step's NUM_TERMS weights and its
       gain from the weight SRAM into the latched set
   * - 2
     - FLUSH
     - flushes the FIFO, waits for its restart, then for the next boundary
   * - 3
     - CAPTURE
     - writes 2,048 words into each bank, from count 0 to 2,047
   * - 4
     - ALIGN
     - correlates windows A and B, finds dA and dB
   * - 5
     - LMS
     - the LMS pass
   * - 6
     - UPDATE
     - writes the new weights to words 8s to 8s + NUM_TERMS - 1, and loads
       the shadow set and arms the swap only if POWER_STEP still equals s

After UPDATE the sequencer sets EVENTS.DONE, increments ADAPT_COUNT and
returns to IDLE. From IDLE it starts again at once while LOOP is 1.

The block is invalid, and the sequencer sets the event, writes no weight and
returns to IDLE, in each of these cases:

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
   * - SLIP
     - an overflow or underflow of the FIFO from the restart to the end of the
       capture
   * - FB_RESET
     - the feedback reset asserted in core_clk from FLUSH to the end of the
       capture
   * - FIFO_TIMEOUT
     - the FIFO is not yet running in the second boundary cycle after the
       flush
   * - STEP_CHANGED
     - POWER_STEP differs from s at any time from LATCH to the end of the
       capture, or, when the capture starts, ACTIVE_STEP differs from s or
       STATUS.LOADED is 0
   * - LAG_EDGE
     - the peak of window A or B lies on the first or last lag

Every condition is checked in every cycle, and the sequencer returns to IDLE
at the end of the first cycle in which one holds, also during CAPTURE. A
POWER_STEP change during LATCH is the exception and ends the adaptation when
LATCH ends. When several conditions hold in that cycle, each sets its event.
The banks' contents after an invalid capture are undefined. A POWER_STEP
write after the capture has ended changes nothing of the adaptation except
whether UPDATE loads the shadow set. The latched set is what the
postdistorter uses, and the update is written only to the latched step's
words, so a step change never writes one step's result into another step's
words.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - fb_clk_i
     - core_clk
     - FIFO write pointer
     - Gray code through sync_2ff, maximum delay one core_clk period
   * - fb_clk_i
     - core_clk
     - FIFO words
     - read only at a level of one or more, qualified by the pointer
   * - fb_rst_n
     - core_clk
     - feedback reset state
     - sync_2ff
   * - apb_clk
     - core_clk
     - request
     - sync_2ff, four-phase handshake
   * - apb_clk
     - core_clk
     - address, write data, direction
     - held from request to acknowledge
   * - core_clk
     - apb_clk
     - acknowledge
     - sync_2ff
   * - core_clk
     - apb_clk
     - read data, error flag
     - held from acknowledge until the request falls
   * - core_clk
     - apb_clk
     - interrupt level, core reset state
     - sync_2ff

The APB side raises the request with the address, data and direction held in
registers that have no reset and load only when a new request is raised. The
core side executes it, loads the read data and error flag into registers that
have no reset and load only when it raises the acknowledge, and holds them
until the request falls. A reset on one side therefore never changes a value
that the other side is about to use.

Resets
------

core_rst_n, fb_rst_n and apb_rst_n are asynchronous inputs, active low. Each
is asserted asynchronously and released synchronously by a two-stage
reset_sync in its own domain. The FIFO's write side has its own reset_sync in
fb_clk_i, driven by the core reset. fb_rst_n never clears a core_clk register
asynchronously: its assertion reaches core_clk through sync_2ff.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect alone
   * - core_rst_n
     - Every core_clk register with a reset takes its reset value and the
       sequencer is idle. The input register loads zero, so the transmit path
       fills with zero samples, and the DAC port carries zeros while dac_clk_o
       keeps running. The DAC output register is cleared synchronously, by a
       reset that is synchronized on assertion too, so all 28 lanes change at
       one core_clk edge. The modem port discards samples. Both sides of the
       FIFO are cleared. Registers, events and the active and shadow sets take
       their reset values. The SRAM contents are kept. An APB access made while
       the core reset is seen in apb_clk completes at once with PSLVERR. A
       request that is high when the core side leaves reset is answered with
       an error and not executed, so a request held across the reset ends with
       PSLVERR and is never replayed.
   * - fb_rst_n
     - The feedback input register is cleared and the FIFO is not written. The
       write pointer keeps its value, so no pointer jump crosses to core_clk.
       While the reset is seen in core_clk the read side drains, so the FIFO is
       empty, and a capture from FLUSH to its end is invalid (FB_RESET). The
       transmit path, the registers and APB are not affected.
   * - apb_rst_n
     - The bridge is idle, PREADY is low and irq is low. A request already
       passed to the core side completes there and its result is dropped. After
       the reset the bridge waits until that acknowledge has fallen before it
       raises a new request. The core side is not affected.

The minimum lengths cover every clock, pipeline and handshake that a reset must
clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - core_clk cycles
     - fb_clk_i cycles
     - apb_clk cycles
     - What sets it
   * - core_rst_n
     - 16
     - 3
     - 3
     - the synchronizer, ten pipeline stages and the synchronized DAC clear;
       the write side's synchronizer; the reset state seen by the bridge
   * - fb_rst_n
     - 8
     - 8
     - none
     - the feedback synchronizers and the input register
   * - apb_rst_n
     - 24
     - none
     - 16
     - a request already passed to the core side completes, and its
       acknowledge falls, before the bridge leaves reset

The length is the largest of a row's entries at the clocks' nominal periods:
178 ns for core_rst_n, 89 ns for fb_rst_n and 400 ns for apb_rst_n.

Test
----

The block has full scan with eight chains, scan_in[7:0] to scan_out[7:0].
Flip-flops are replaced by scan flip-flops after the floorplan and stitched by
placement after the first global placement. A chain stays within one clock tree
or has a lockup latch (sky130_fd_sc_hd__dlxtn) where it changes tree, and no
chain ends on a synchronizer's first stage. The clock gates are
sky130_fd_sc_hd__sdlclkp_4 with SCE driven by scan_en, on the capture,
alignment and LMS units. test_mode selects scan_clk at every tree root, holds
the reset synchronizer outputs inactive and disables the SRAM chip selects. In
the RTL scan_out is tied low, because the chains exist only after stitching.
The stitched chains drive scan_out through an AND gate with test_mode, so
scan_out stays low outside test in the netlist too, where the last flop of a
chain has no reset.

Floorplan
---------

The die is a rectangle with width to height of 1.5 to 1 and its long side
south, along the pad ring. The core is sized for a starting utilization of
46%, counted as OpenROAD's floorplan counts it: standard cells and macros over
the core area, before taps, clock tree and repair. Scan flip-flops replace the
flip-flops only after the floorplan, so the synthesized cell area is counted
with every flip-flop at its scan twin's area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells, flip-flops at scan area (NUM_TERMS 4)
     - 452,209 µm²
   * - SRAMs, eight 683.1 x 416.54 µm and one 479.78 x 397.5 µm
     - 2,467,020 µm²
   * - core area at 46%, (452,209 + 2,467,020) / 0.46
     - 6,346,000 µm²
   * - core, width 1.5 times height, rounded up to whole rows and sites
     - 3,088.9 x 2,059.0 µm (6,360,169 µm², 45.90%)
   * - die, with the core margin
     - 3,109.1 x 2,080.8 µm

The figures are those of the run record Trial placement. The flow computes them
from the netlist at every run, and RTL freeze fixes the die as the area goal.

The u bank is a column of four SRAMs flush with the west edge from the north
edge down, oriented MY, R180, MY and R180, so that the met3 control pins of
port 0 face east and each pair's met4 data pins face one shared channel. The y
bank is the same column on the east edge, oriented R0, MX, R0 and MX. Each
shared data channel is 120 µm high and holds a placed band for the read
registers and the drivers of the address, mask and data pins, because dout0
can drive only 27.6 fF and the address and mask pins want a sharp slew. The
channel between the pairs holds only port 1's ties and is 20 µm, which leaves
room below the columns for the APB and test pins. The column is
4 x 416.54 + 2 x 120 + 20 = 1,926 µm high. Soft placement blockages cover the
rest of each channel. The weight SRAM sits on the north edge, 60 µm east of
u0 and oriented MY, so that its control pins face the centre and its data pins
face south toward the combiner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
   * - modem, core_clk, core_rst_n
     - north, centre
     - 27
   * - DAC, dac_clk_o between lanes 13 and 14
     - south, west of centre
     - 29
   * - feedback, fb_clk_i between lanes 11 and 12, fb_rst_n
     - south, east of centre
     - 26
   * - APB, apb_clk, apb_rst_n, irq
     - west, below the u bank
     - 88
   * - test
     - east, below the y bank
     - 19

Signals use met1 to met4, and met5 carries only power. The grid has met1
rails, met4 vertical straps and met5 horizontal straps of 1.6 µm at a pitch of
about 27 µm. The met5 straps are the block's supply pins for the chip's grid,
and they cross each SRAM and reach its met4 ring. Tap cells stand every 14 µm.

Port budgets
------------

Every clock has 0.35 ns of setup and 0.05 ns of hold uncertainty. Setup is
timed at ss_100C_1v60 with maximum RC, hold at ss_100C_1v60 and at
ff_n40C_1v95 with minimum RC, with derates of 5% on cells and nets and 10% on
the SRAMs, whose timing view is typical only.

.. list-table::
   :header-rows: 1

   * - Interface
     - Constraint
     - Budget inside the block
   * - modem
     - input delay 5.0 ns max, 0 ns min, from the mean core_clk arrival
     - 11.111 - 5.0 - 0.35 = 5.76 ns from the pin to the E0 register, less its
       setup time
   * - DAC
     - output delay 7.2 ns max, -0.6 ns min, against dac_clk_o at its pin
     - the data must leave the pins between 0.65 ns (0.6 + 0.05, at ff) and
       3.56 ns (11.111 - 7.2 - 0.35, at ss) after the dac_clk_o edge, with a
       lane-to-lane spread of at most 1.0 ns
   * - feedback
     - input delay 5.5 ns max, 1.2 ns min, against fb_clk_i at its pin
     - each lane's delay from its pin to its capture flop within 0.6 ns of
       the fb_clk_i insertion delay at that flop, at ss and at ff
   * - APB
     - 10 ns in and out, 0 ns min, from the mean apb_clk arrival
     - 25.0 - 10 - 0.35 = 14.65 ns for each of the input and output paths
   * - test
     - in shift mode every port 10 ns in and out, 0 ns min, from the mean
       scan_clk arrival
     - 40.0 - 10 - 0.35 = 29.65 ns

The DAC registers sit at the south pins, and dac_clk_o is driven from the same
clock leaf, so the data leave the pins one clock-to-output delay plus the lane
delay after the forwarded edge. Lane delay cells are sized at ff to reach the
0.65 ns minimum, and ss is then checked against the 3.56 ns maximum. The
feedback capture flops sit at their pins on a balanced fb_clk_i tree, and each
lane gets delay cells after the tree so that its pin-to-flop delay matches the
insertion. The registers on port paths stay within 300 ps of their clock's
mean arrival, so they take no useful skew.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Insertion
     - Skew
   * - core_clk, SRAM clock pins included
     - at most 3.5 ns
     - at most 0.7 ns
   * - fb_clk_i
     - at most 3.0 ns
     - at most 0.5 ns

An SRAM read leaves half a period for the path from dout0 to its register,
less the SRAM's access time after the falling edge, so the register sits at
the macro's pins with nothing between. The static IR drop is held to 3% of
each rail (54 mV of 1.8 V), with 5 mW for each SRAM.
