Release 1.3
===========

Release 1.3 is a new layout of the whole block, from synthesis to GDS, on
the RTL of release 1.1 with one more mend. It corrects three faults found in
1.1, and the ECO scripts and patches of releases 1.1 and 1.2 are no longer
part of the build.

- The feedback FIFO wrote the input register's reset value as a word at the
  first fb_clk_i edge after a feedback reset. A START soon after fb_rst_n
  rises could then make that zero Y_BANK word 0 of a valid capture. A valid
  flag beside the input register, cleared with it and set at each edge, now
  enables the storage write and the write pointer (rtl/fb_fifo.sv).
- The port sheet and the lane sizing paired feedback data and fb_clk_i of the
  same derate, so the 5% derates cancelled. Both now hold the late
  pin-to-flop delay against the early clock and the early delay against the
  late clock (scripts/port_sheet.tcl, flow/feedback_lanes.tcl), and the lanes
  of this layout were sized that way.
- The comment over dac_clk_o's 5.0 ns high and low time, which the chip SDC
  carries, called it the duty cycle that the DAC port is given. It now calls
  it the block's own bound, for the chip to confirm against the DAC.

rtl/, tb/ and constraints/ now hold the sources of the release, with the
start-request mend and the dac_clk_o pulse width of 1.1 folded in. The flow
keeps the die and pins of 1.0 (CORE_SIZE in flow/config.mk), builds the
core_clk mux as a mux2_4 from the tree stage on (the duty-cycle fix that 1.1
made by ECO), and every layout stage runs at 4 threads.

The bench
---------

test=fb_release holds fb_rst_n low across START and releases it in the
middle of each cycle from S+12 down to the first release that FLUSH does not
see, and for the last three of those moves the block boundary around the
FIFO restart. Every word of each valid capture is compared with the record of
fb_data_i. Sign-off runs it at the end of test=reset_fb. The y bank check
used words 0 to 2 to locate the run of feedback samples and never compared
words 3 and 4, so a zero word 0 showed only as a run found at no place. It now
locates the run from word 16 and judges words 0 to 15 one by one.

.. code-block:: text

   make fb-release, FIFO without the valid flag (tests/cases/fb_fifo_unsampled_word.patch)
   [285831.0 ns] ERROR Y_BANK word 0 reads 00000000, expected fb_data_i sample 0abea8 of
   feedback edge 12334, in the run of words 16 on; fb_data_i carried no such word within 64 edges
   BENCH FAIL
   make fb-release, rtl/
   BENCH PASS

The bench builds dpd_top with its default NUM_TERMS of 4. The same run was
made by hand with the DUT at NUM_TERMS = 6 through a defparam in a second top
module, which the simulator allows and Verilator does not: it fails in the
same way without the valid flag (release in S+10, boundary at S+20) and
passes on rtl/. That run is not part of make test.

First layout
------------

The first run took the flow of 1.0 as it stood, with the mux2_4 from the
tree stage on. It routed clean, but dac_clk_o rose 4.684 ns after core_clk
at ss against its 3.5 ns bound, and the clock report failed.

.. code-block:: text

   13_routed slow setup_wns -1.179 setup_tns -1.179 hold_wns 0.545 hold_tns 0.000
   Endpoint: dac_clk_o (output port clocked by core_clk)   -1.184 slack (VIOLATED)
   FAIL  ss_100C_1v60 core_clk: insertion 4.380 ns over 3.5 at dac_data_q[0]$_DFF_P_/CLK
   FAIL  ss_100C_1v60 core_clk: skew 1.037 ns over 0.7

Two causes added up. The DAC leaf was hung from clknet_7_0_0 through a
clkbuf_8 pad, whose 0.9 ns edge at the leaf's input passed the selection,
since that looked only at the registers' pins. Timing repair then put three
buffers on the pad's long wire to the south edge, and the router one more,
which took the leaf from 3.400 ns at the tree stage to 4.365 ns after
routing. The tree itself was 13 levels deep, with a mean arrival of 3.38 ns at
ss at the tree stage. With the leaf near that
mean, the buf_4 at the pin adds about 0.35 ns, so dac_clk_o could not meet
3.5 ns even without the repair buffers.

The forwarded clock has a narrow window. In the functional mode its rising
edge must leave within 3.5 ns of core_clk at ss, and in the shift mode it
must not leave before the scan_clk arrival at the register nearest the mean,
plus the hold uncertainty of 0.05 ns, at every corner. Between the point
where the two branches part and their ends, the 5% derates on both sides
cost about 0.07 ns at ff and 0.16 ns at ss.

Clock tree and forwarded clock
------------------------------

flow/cts.tcl now refuses a DAC leaf whose edge at the leaf's input is slower
than 0.5 ns (DAC_LEAF_MAX_SLEW), below the 0.6 ns that repair aims at, and
logs every choice that it tries. The tree's depth was then compared at the
tree stage by the mean arrival of core_clk at ss, for settings that change
the number of levels:

.. list-table::
   :header-rows: 1

   * - Clusters (diameter, sinks), slew aim, cells
     - Levels
     - Mean arrival at ss (ns)
   * - 150 µm, 40, 0.20 ns (the flow of 1.0)
     - 13
     - 3.381
   * - 150 µm, 40, 0.20 ns, clkinv_16 and clkinv_8 only
     - 10
     - 3.383
   * - 200 µm, 40, 0.20 ns
     - 15
     - 3.449
   * - 250 µm, 40, 0.20 ns
     - 12
     - 3.164
   * - 250 µm, 40, 0.20 ns, clkinv_16 and clkinv_8 only
     - 12
     - 3.211
   * - 250 µm, 30 or 60 sinks, 0.20 ns
     - 14, 12
     - 3.274, 3.255
   * - 250 µm, 40, 0.20 ns, at most 400 or 250 µm between cells
     - 21, 29
     - 3.788, 4.282
   * - 250 µm, 40, 0.20 ns, load ratio 0.9
     - 15
     - 3.382
   * - 300, 350 and 500 µm, 40, 0.20 ns
     - 14 to 18
     - 3.303 to 3.495
   * - 250 µm, 40, 0.25 ns
     - 10
     - 3.063

The tree builder places its levels itself, so the depth does not follow the
cluster size in order. A whole layout with 250 µm clusters and the leaf
0.15 ns ahead of the mean met the functional bound (+0.143 ns) and missed the
shift-mode hold at dac_clk_o by 0.093 ns at ss and 0.082 ns at ff, against
u_lms.product_q[2][19] behind the LMS clock gate. With the 0.25 ns slew aim
the mean fell by another 0.10 ns, and the leaf that the flow picks, 0.11 ns
after the mean at the tree stage (clknet_6_29__f through a clkbuf_8), meets
both: dac_clk_o leaves 3.489 ns after core_clk at ss in the router's timing,
and the shift-mode hold at the pin is +0.224 ns at ss and +0.052 ns at ff.
The release keeps these settings (CTS_MAX_SLEW = 0.25, clusters of 250 µm).
The worst clock-pin slew at ss is 0.198 ns, against 0.161 ns on the first layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - synthesized cells
     - 44,449
     - 44,689
   * - core_clk insertion at ss, skew
     - 3.310, 0.222 ns
     - 3.173, 0.205 ns
   * - fb_clk_i insertion at ss, skew
     - 1.773, 0.154 ns
     - 2.010, 0.123 ns
   * - dac_clk_o rising edge at ss, late (timing sheet)
     - 3.497 ns
     - 3.485 ns
   * - dac_clk_o high and low time at ss
     - 5.868, 5.211 ns
     - 5.688, 5.409 ns
   * - DAC lanes after dac_clk_o, ss and ff
     - 0.887 to 3.298 ns, spread 0.144 ns
     - 0.885 to 3.254 ns, spread 0.115 ns
   * - feedback lanes, worst offset at ss
     - 0.224 ns (same-derate pairing)
     - 0.373 ns (stated pairing)
   * - timing models against flat timing
     - 12.0 ps at most
     - 11.5 ps at most
   * - routed utilization, cells and macros
     - see Release 1.1
     - 49.46%

The abstract's outline and all 191 pins, the supply straps included, are
shape for shape those of 1.1.

The port sheet's bad case
-------------------------

make port-sheet-pairing-bad slows fb_data_i[3] after lane sizing with two
buf_2 (tests/cases/feedback_lane_slow.tcl). The sheet must fail on that lane
alone, and its own clock columns must put the lane inside the window by the
same-derate pairing:

.. code-block:: text

   # FAIL ss_100C_1v60: fb_data_i[3] is 0.714 ns off the fb_clk_i insertion, over 0.6
   slow fb_data_i[3] stated -0.040 0.714 same-derate 0.149 0.525
   fast fb_data_i[3] stated -0.134 0.061 same-derate -0.056 -0.017

On the first layout the case slowed fb_data_i[9], which on this layout lands
at 0.604 ns by the same-derate pairing after legalization, outside the band
that the case needs, so the lane was changed.

First whole sign-off and the tie ECO
------------------------------------

The first whole sign-off of the layout above ran in the working build with
``make signoff SIGNOFF_FLAGS=--record`` and failed on one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst u_capture.u_ubank2.u_macro/addr1[2]
         0.7617 ns (at most 0.75), u_capture.u_ubank2.u_macro/addr1[3] 0.7613 ns (at most 0.75)
         fail slew/shift/ss_100C_1v60: 5 pins over (the same pins)
   SIGNOFF FAIL dpd (not signed off): 29 passed; failed: electrical

Port 1 of every SRAM is disabled and its address pins are tied to 0. On this
layout addr1[2] to addr1[6] of u_ubank2 hung on the far end of a repeater
chain that repair had strung across the die from one tie cell, which also
drives constant D inputs of the alignment. The last inverter drives 0.137 pF
through 1.6 kΩ of wire. The router's timer gives those pins 0.10 ns, even
on sign-off's own SPEF, so no repair of the flow could see the miss. The
difference lies in how the two timers start an edge at a tie cell, which was
not analysed further.

The flow now ends with an ECO stage on the routed database
(flow/eco_ties.tcl, stage 16_ties). Where a repeater net that carries a
constant to an SRAM's inputs is longer than 800 µm (TIE_MIN_WIRE), those
pins get a tie cell of their own beside the macro. Its first version gave
every SRAM's constant pins on a repeater net a tie: nine conb_1 cells for 45
pins and 18 rerouted nets, after which sign-off's electrical and slack checks
passed on a copy of the layout. A whole sign-off of that layout in a clean
clone then failed antenna on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: u_capture.u_ybank0.u_macro_tie_0_net on met4
         at u_capture.u_ybank0.u_macro/addr1[0] (ratio 11208.00, at most 400.00)

The pins of u_ybank0 lie on its top and right edges, where no rows are, so
the tie stood below the macro and its net ran 417 µm up the right side on
met4. A tie output has no diffusion, and a diode_2 beside the tie left the
ratio as it was. The router's own antenna check found no violation on either
version. With the bound the stage ties one net, the 1,039 µm net to
u_ubank2's port 1 address pins, whose tie stands 80 µm from them; the other
constant nets to SRAM pins stay on their repeaters, the longest of them about
560 µm. On a copy of the layout sign-off's antenna, electrical and slack
checks pass, and the setup and hold of the router's timing are within 4 ps
of the stage before. The first whole sign-off's other figures (setup +0.328
ns, hold +0.111 ns, 145.7 mW, IR drop 0.28%, DRC and LVS clean, clock-pin
slew at tt 117 ps) belong to the layout without a tie.

Sign-off of the release
-----------------------

The release was built once from a clean clone of commit 26c8442 (which
differs from the commits after it in documents only) into an empty build
folder, with an empty HOME, by ``make signoff SIGNOFF_FLAGS=--record``. It
built the layout, the views and their model check, ran the project's checks
and the whole sign-off, about 41 minutes in all (DRC 38 of them).
The clean build's final DEF is byte for byte that of the working build, and
its views equal the committed ones (rebuilt passes).

.. code-block:: text

   own checks: clock report PASS, port sheet PASS, scan shift 8 passed, utilization PASS,
               reset x 21 passed
   PASS  lock, rebuilt, design, size, structure, bench, coverage, equiv, crossings,
         placement, antenna, grid, gatesim, macros, mutants, parasitics, electrical,
         slack, corners, power, routing, constrained, clocks, exceptions, sdc, rtl,
         ir, lvs, drc, goals
   N/A   frozen, levels, faults, record (18 figures written)
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, levels, faults, record
   figures: setup_slack_ns=0.328381 hold_slack_ns=0.110792 power_mw=145.69
            synth_cells=44680 wire_length_um=6.7063e+06

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1
     - Release 1.3
   * - setup slack (func, ss)
     - +0.280 ns
     - +0.328 ns
   * - hold slack (shift, ff)
     - +0.030 ns
     - +0.111 ns
   * - power on the workload at tt (est.)
     - 145.5 mW
     - 145.7 mW
   * - static IR drop (est.)
     - 0.27%
     - 0.28%
   * - clock-pin slew at tt
     - 114 ps
     - 117 ps
   * - wire length
     - 6.50 m
     - 6.71 m

``signoff run signoff/dpd.toml --release`` then ran on the same build with the
recorded figures in place:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, levels, faults

In the router's timing on the final layout, dac_clk_o rises 3.485 ns after
core_clk at ss (15 ps inside its bound) and its shift-mode hold at the pin is
+0.219 ns at ss and +0.051 ns at ff.

Not run or not checked
----------------------

- The bench builds NUM_TERMS = 4 only; the NUM_TERMS = 6 run of the new case
  was made by hand.
- The whole sign-off of the SRAM views and the one-corner arcs run that were
  left going at the end of the run record Releases signed off again did not
  survive onto the machine of this run, so neither verdict is known.
