SRAM path classes 1.2
=====================

Every class of SRAM path of the block, timed at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 in both modes, one timer session for each corner and mode
(scripts/sram_paths.py, OpenSTA, propagated clocks, the SPEF that sign-off
extracted from the same layout). The classes: dout0 to the read registers
(setup), setup and hold at the macro inputs, clk0 high and low time, clk0
period. Set 1.1 is the kit's typical view under the 1.1 constraints with
their 10% SRAM derate; set 1.2 is the views of each corner (run record SRAM
characterization) under the 1.2 constraints, which drop that derate and keep
the 5% on-chip variation of the cells (eco/1.2/sram_views.sdc.patch).

Before the ECO: the layout of release 1.1
-----------------------------------------

``make sram-paths`` (72 classes in 12 sessions, one failed):

.. written by make sram-paths from scripts/sram_paths.py

.. list-table::
   :header-rows: 1

   * - Class
     - Mode
     - Corner
     - Slack, 1.1 (ns)
     - Worst path, 1.1
     - Slack, 1.2 (ns)
     - Worst path, 1.2
   * - dout0 to the read registers, setup
     - func
     - ss_100C_1v60
     - +3.222
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - -0.380
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[6]$_DFF_P_/D``
   * - dout0 to the read registers, setup
     - func
     - tt_025C_1v80
     - +3.921
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - +1.646
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[6]$_DFF_P_/D``
   * - dout0 to the read registers, setup
     - func
     - ff_n40C_1v95
     - +4.265
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - +2.601
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[6]$_DFF_P_/D``
   * - dout0 to the read registers, setup
     - shift
     - ss_100C_1v60
     - +17.922
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - +14.320
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[6]$_DFF_P_/D``
   * - dout0 to the read registers, setup
     - shift
     - tt_025C_1v80
     - +18.502
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - +16.227
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[6]$_DFF_P_/D``
   * - dout0 to the read registers, setup
     - shift
     - ff_n40C_1v95
     - +18.782
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - +17.119
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[6]$_DFF_P_/D``
   * - setup at the macro inputs
     - func
     - ss_100C_1v60
     - +2.233
     - ``u_ctrl.phase_q[0]$_DFF_PP0_ to u_capture.u_ybank1.u_macro/csb0``
     - +2.564
     - as 1.1
   * - setup at the macro inputs
     - func
     - tt_025C_1v80
     - +6.551
     - ``u_ctrl.phase_q[0]$_DFF_PP0_ to u_capture.u_ybank1.u_macro/csb0``
     - +6.797
     - as 1.1
   * - setup at the macro inputs
     - func
     - ff_n40C_1v95
     - +8.125
     - ``u_ctrl.phase_q[0]$_DFF_PP0_ to u_capture.u_ybank1.u_macro/csb0``
     - +8.351
     - as 1.1
   * - setup at the macro inputs
     - shift
     - ss_100C_1v60
     - +31.924
     - ``u_weights.cycle_q[2]$_DFF_PP0_ to u_weights.u_wsram.u_macro/din0[14]``
     - +32.285
     - as 1.1
   * - setup at the macro inputs
     - shift
     - tt_025C_1v80
     - +35.815
     - ``u_weights.cycle_q[2]$_DFF_PP0_ to u_weights.u_wsram.u_macro/din0[14]``
     - +36.074
     - as 1.1
   * - setup at the macro inputs
     - shift
     - ff_n40C_1v95
     - +37.230
     - ``u_weights.state_q[2]$_DFF_PP0_ to u_weights.u_wsram.u_macro/din0[14]``
     - +37.309
     - ``u_ctrl.capture_en_q$_DFF_PP0_ to u_capture.u_ybank0.u_macro/addr0[6]``
   * - hold at the macro inputs
     - func
     - ss_100C_1v60
     - +1.103
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank2.u_macro/din0[3]``
     - +0.735
     - as 1.1
   * - hold at the macro inputs
     - func
     - tt_025C_1v80
     - +0.583
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
     - +0.297
     - as 1.1
   * - hold at the macro inputs
     - func
     - ff_n40C_1v95
     - +0.381
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
     - +0.125
     - as 1.1
   * - hold at the macro inputs
     - shift
     - ss_100C_1v60
     - +1.103
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank2.u_macro/din0[3]``
     - +0.735
     - as 1.1
   * - hold at the macro inputs
     - shift
     - tt_025C_1v80
     - +0.583
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
     - +0.297
     - as 1.1
   * - hold at the macro inputs
     - shift
     - ff_n40C_1v95
     - +0.381
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
     - +0.125
     - as 1.1
   * - clk0 high time
     - func
     - ss_100C_1v60
     - +4.674
     - ``u_capture.u_ubank2.u_macro/clk0 (core_clk)``
     - +4.204
     - as 1.1
   * - clk0 high time
     - func
     - tt_025C_1v80
     - +4.653
     - ``u_capture.u_ubank2.u_macro/clk0 (core_clk)``
     - +4.778
     - as 1.1
   * - clk0 high time
     - func
     - ff_n40C_1v95
     - +4.604
     - ``u_capture.u_ubank2.u_macro/clk0 (core_clk)``
     - +4.902
     - as 1.1
   * - clk0 high time
     - shift
     - ss_100C_1v60
     - +18.861
     - ``u_capture.u_ubank2.u_macro/clk0 (scan_clk)``
     - +18.391
     - as 1.1
   * - clk0 high time
     - shift
     - tt_025C_1v80
     - +18.968
     - ``u_capture.u_ubank2.u_macro/clk0 (scan_clk)``
     - +19.094
     - as 1.1
   * - clk0 high time
     - shift
     - ff_n40C_1v95
     - +18.981
     - ``u_capture.u_ubank2.u_macro/clk0 (scan_clk)``
     - +19.278
     - as 1.1
   * - clk0 low time
     - func
     - ss_100C_1v60
     - +4.401
     - ``u_capture.u_ybank2.u_macro/clk0 (core_clk)``
     - +2.117
     - ``u_weights.u_wsram.u_macro/clk0 (core_clk)``
   * - clk0 low time
     - func
     - tt_025C_1v80
     - +4.456
     - ``u_capture.u_ybank2.u_macro/clk0 (core_clk)``
     - +3.430
     - ``u_weights.u_wsram.u_macro/clk0 (core_clk)``
   * - clk0 low time
     - func
     - ff_n40C_1v95
     - +4.513
     - ``u_capture.u_ybank2.u_macro/clk0 (core_clk)``
     - +4.033
     - ``u_weights.u_wsram.u_macro/clk0 (core_clk)``
   * - clk0 low time
     - shift
     - ss_100C_1v60
     - +19.104
     - ``u_capture.u_ybank2.u_macro/clk0 (scan_clk)``
     - +16.822
     - ``u_weights.u_wsram.u_macro/clk0 (scan_clk)``
   * - clk0 low time
     - shift
     - tt_025C_1v80
     - +19.038
     - ``u_capture.u_ybank2.u_macro/clk0 (scan_clk)``
     - +18.012
     - ``u_weights.u_wsram.u_macro/clk0 (scan_clk)``
   * - clk0 low time
     - shift
     - ff_n40C_1v95
     - +19.031
     - ``u_capture.u_ybank2.u_macro/clk0 (scan_clk)``
     - +18.550
     - ``u_weights.u_wsram.u_macro/clk0 (scan_clk)``
   * - clk0 minimum period
     - func
     - ss_100C_1v60
     - +9.155
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +4.599
     - ``u_weights.u_wsram.u_macro/clk0``
   * - clk0 minimum period
     - func
     - tt_025C_1v80
     - +9.155
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +7.187
     - ``u_weights.u_wsram.u_macro/clk0``
   * - clk0 minimum period
     - func
     - ff_n40C_1v95
     - +9.155
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +8.273
     - as 1.1
   * - clk0 minimum period
     - shift
     - ss_100C_1v60
     - +38.044
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +33.488
     - ``u_weights.u_wsram.u_macro/clk0``
   * - clk0 minimum period
     - shift
     - tt_025C_1v80
     - +38.044
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +36.076
     - ``u_weights.u_wsram.u_macro/clk0``
   * - clk0 minimum period
     - shift
     - ff_n40C_1v95
     - +38.044
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +37.162
     - as 1.1

The one miss is the read of the weights SRAM at ss in the functional mode:
u_weights.u_wsram.u_macro/dout0[6] to read_data_q[6], -0.380 ns. The read
launches on the falling edge of clk0 and is taken at the next rising edge,
half a period later. On that path:

.. code-block:: text

   clk0 of the macro (falling edge, tree latency 3.540 ns)      9.095
   dout0[6] 3.687 ns, 23 fF, slew 1.97 ns                      12.782
   rebuffer29140 clkinv_8 0.829 ns (input slew 1.48 ns)        13.611
   rebuffer29141 inv_6 0.289 ns                                13.973 arrival
   read_data_q[6] clock 2.984 ns, uncertainty 0.350,
   pessimism +0.114, setup 0.265                               13.594 required
   slack                                                       -0.380

Cause: the repair of release 1.0, which timed the kit's typical view (a 5 ps
output edge), put a clkinv_8 (20.4 fF) beside the pin to drive the 540 um
wire to the read registers. With the simulated views the macro's output
slows with its load (2.97 ns at 6 fF on dout0[5], which drives a clkinv_2,
against 3.69 ns at 23 fF), and the inverter then switches on a 1.5 ns edge.
dout0[2] (a clkinv_4) met setup by 0.012 ns; every other read path of the
nine macros had 0.16 ns or more. Against the kit's view the same paths had
+3.22 ns: the kit's 0.383 ns read hid 3 ns.

The ECO of 1.2
--------------

``make rel12-eco`` runs the stages of the 1.1 ECO (flow/eco_patch.tcl,
flow/eco_route.tcl, flow/eco_finish.tcl) on the routed database of release
1.1, with an empty netlist plan (flow/rel12_plan.tcl) and one edit
(flow/eco_12_read.tcl): a buf_4 (2.4 fF) at the pin of dout0[6] and of dout0[2]
of the weights SRAM, inserted by insert_buffer below the macro and legalized
with every released cell locked. Goals in signoff/dpd_12.toml, set from the
edit before the run: at most two cells added, none removed, resized or moved,
four nets rerouted, and [frozen] against the 1.1 final DEF.

.. code-block:: text

   cells new to the released layout 2
     eco12_read22 sky130_fd_sc_hd__buf_4
     eco12_read61 sky130_fd_sc_hd__buf_4
   released fill under new cells 4, new fill 11
   router markers 0, antenna violations 0, wiring faults 0, unplaced instances 0

.. image:: 2026-12-24-eco-1.2.png

The bottom edge of the weights SRAM after the ECO, x 1030 to 1110 um and
y 1640 to 1690 um (``make picture PICTURE_DEF=build/rel12/final/dpd_top.def
PICTURE_AREA="1030 1640 1110 1690"``): the macro above, and in the first rows
below it the inverters that the repair put at the dout0 pins, with the two
buffers of the ECO among them (eco12_read61 at 1054.78, 1667.36 and
eco12_read22 at 1081.00, 1664.64).

After the ECO: the layout of release 1.2
----------------------------------------

``make sram-paths-1.2``, the views of each corner on the ECO's layout and
sign-off's extraction of it:

.. written by make sram-paths from scripts/sram_paths.py

.. list-table::
   :header-rows: 1

   * - Class
     - Mode
     - Corner
     - Slack, 1.2 (ns)
     - Worst path, 1.2
   * - dout0 to the read registers, setup
     - func
     - ss_100C_1v60
     - +0.164
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[8]$_DFF_P_/D``
   * - dout0 to the read registers, setup
     - func
     - tt_025C_1v80
     - +1.946
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[8]$_DFF_P_/D``
   * - dout0 to the read registers, setup
     - func
     - ff_n40C_1v95
     - +2.895
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[8]$_DFF_P_/D``
   * - dout0 to the read registers, setup
     - shift
     - ss_100C_1v60
     - +14.865
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[8]$_DFF_P_/D``
   * - dout0 to the read registers, setup
     - shift
     - tt_025C_1v80
     - +16.527
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[8]$_DFF_P_/D``
   * - dout0 to the read registers, setup
     - shift
     - ff_n40C_1v95
     - +17.413
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[8]$_DFF_P_/D``
   * - setup at the macro inputs
     - func
     - ss_100C_1v60
     - +2.564
     - ``u_ctrl.phase_q[0]$_DFF_PP0_ to u_capture.u_ybank1.u_macro/csb0``
   * - setup at the macro inputs
     - func
     - tt_025C_1v80
     - +6.797
     - ``u_ctrl.phase_q[0]$_DFF_PP0_ to u_capture.u_ybank1.u_macro/csb0``
   * - setup at the macro inputs
     - func
     - ff_n40C_1v95
     - +8.351
     - ``u_ctrl.phase_q[0]$_DFF_PP0_ to u_capture.u_ybank1.u_macro/csb0``
   * - setup at the macro inputs
     - shift
     - ss_100C_1v60
     - +32.285
     - ``u_weights.cycle_q[2]$_DFF_PP0_ to u_weights.u_wsram.u_macro/din0[14]``
   * - setup at the macro inputs
     - shift
     - tt_025C_1v80
     - +36.074
     - ``u_weights.cycle_q[2]$_DFF_PP0_ to u_weights.u_wsram.u_macro/din0[14]``
   * - setup at the macro inputs
     - shift
     - ff_n40C_1v95
     - +37.309
     - ``u_ctrl.capture_en_q$_DFF_PP0_ to u_capture.u_ybank0.u_macro/addr0[6]``
   * - hold at the macro inputs
     - func
     - ss_100C_1v60
     - +0.735
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank2.u_macro/din0[3]``
   * - hold at the macro inputs
     - func
     - tt_025C_1v80
     - +0.297
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
   * - hold at the macro inputs
     - func
     - ff_n40C_1v95
     - +0.125
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
   * - hold at the macro inputs
     - shift
     - ss_100C_1v60
     - +0.735
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank2.u_macro/din0[3]``
   * - hold at the macro inputs
     - shift
     - tt_025C_1v80
     - +0.297
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
   * - hold at the macro inputs
     - shift
     - ff_n40C_1v95
     - +0.125
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
   * - clk0 high time
     - func
     - ss_100C_1v60
     - +4.204
     - ``u_capture.u_ubank2.u_macro/clk0 (core_clk)``
   * - clk0 high time
     - func
     - tt_025C_1v80
     - +4.778
     - ``u_capture.u_ubank2.u_macro/clk0 (core_clk)``
   * - clk0 high time
     - func
     - ff_n40C_1v95
     - +4.902
     - ``u_capture.u_ubank2.u_macro/clk0 (core_clk)``
   * - clk0 high time
     - shift
     - ss_100C_1v60
     - +18.391
     - ``u_capture.u_ubank2.u_macro/clk0 (scan_clk)``
   * - clk0 high time
     - shift
     - tt_025C_1v80
     - +19.094
     - ``u_capture.u_ubank2.u_macro/clk0 (scan_clk)``
   * - clk0 high time
     - shift
     - ff_n40C_1v95
     - +19.278
     - ``u_capture.u_ubank2.u_macro/clk0 (scan_clk)``
   * - clk0 low time
     - func
     - ss_100C_1v60
     - +2.117
     - ``u_weights.u_wsram.u_macro/clk0 (core_clk)``
   * - clk0 low time
     - func
     - tt_025C_1v80
     - +3.430
     - ``u_weights.u_wsram.u_macro/clk0 (core_clk)``
   * - clk0 low time
     - func
     - ff_n40C_1v95
     - +4.033
     - ``u_weights.u_wsram.u_macro/clk0 (core_clk)``
   * - clk0 low time
     - shift
     - ss_100C_1v60
     - +16.822
     - ``u_weights.u_wsram.u_macro/clk0 (scan_clk)``
   * - clk0 low time
     - shift
     - tt_025C_1v80
     - +18.012
     - ``u_weights.u_wsram.u_macro/clk0 (scan_clk)``
   * - clk0 low time
     - shift
     - ff_n40C_1v95
     - +18.550
     - ``u_weights.u_wsram.u_macro/clk0 (scan_clk)``
   * - clk0 minimum period
     - func
     - ss_100C_1v60
     - +4.599
     - ``u_weights.u_wsram.u_macro/clk0``
   * - clk0 minimum period
     - func
     - tt_025C_1v80
     - +7.187
     - ``u_weights.u_wsram.u_macro/clk0``
   * - clk0 minimum period
     - func
     - ff_n40C_1v95
     - +8.273
     - ``u_capture.u_ubank0.u_macro/clk0``
   * - clk0 minimum period
     - shift
     - ss_100C_1v60
     - +33.488
     - ``u_weights.u_wsram.u_macro/clk0``
   * - clk0 minimum period
     - shift
     - tt_025C_1v80
     - +36.076
     - ``u_weights.u_wsram.u_macro/clk0``
   * - clk0 minimum period
     - shift
     - ff_n40C_1v95
     - +37.162
     - ``u_capture.u_ubank0.u_macro/clk0``

All 36 classes pass. The read class at ss goes from -0.380 to +0.164 ns; its
worst path is now dout0[8] of the weights SRAM (a clkinv_4 at the pin), which
the ECO did not touch. The input hold class is the tightest at ff: +0.125 ns,
u_fifo.rd_data_q[3] to din0[3] of a capture bank, against the views' hold of
0.20 ns (run record SRAM characterization, and the recheck's disagreement on
holds there).

Sign-off of the 1.2 configuration
---------------------------------

``make signoff-1.2`` in the working build (the ECO's layout, its hand-off
views with the model check, the own checks, then ``signoff run
signoff/dpd_12.toml``; 2,182 s of it DRC). The own checks (clock report, port
sheet, scan shift, utilization, netlist reset check) passed. Sign-off's
lines:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  bench        18 of 18 items passed, 60 s
   PASS  crossings    12 of 12 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  placement    4 of 4 items passed, 343 s
   PASS  grid         7 of 7 items passed, 364 s
   PASS  antenna      1 of 1 items passed, 365 s
   PASS  parasitics   3 of 3 items passed, 429 s
   FAIL  electrical   7 of 13 items passed, 430 s
   PASS  slack        42 of 42 items passed, 432 s
   PASS  corners      12 of 12 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 456 s
   PASS  macros       11 of 11 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 477 s
   PASS  frozen       8 of 8 items passed, 511 s
   PASS  constrained  19 of 19 items passed, 586 s
   PASS  clocks       16 of 16 items passed, 586 s
   PASS  sdc          25 of 25 items passed, 586 s
   PASS  exceptions   3 of 3 items passed, 586 s
   PASS  power        6 of 6 items passed, 700 s
   PASS  routing      6 of 6 items passed, 769 s
   PASS  rtl          7 of 7 items passed, 937 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  lvs          11 of 11 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 2182 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dpd_12 (not signed off): 29 passed; failed: electrical, rebuilt, record;
       not applicable: levels, faults

The electrical misses, all at ss, tt and ff in both modes:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 519 pins over; worst u_capture.u_ubank2.u_macro/dout0[26] 2.183 ns (at most 0.5), u_capture.u_ubank2.u_macro/dout
   fail slew/func/tt_025C_1v80: 440 pins over; worst u_weights.u_wsram.u_macro/dout0[24] 1.239 ns (at most 0.5), u_weights.u_wsram.u_macro/dout0[
   fail slew/func/ff_n40C_1v95: 288 pins over; worst u_weights.u_wsram.u_macro/dout0[6] 0.9405 ns (at most 0.5), u_weights.u_wsram.u_macro/dout0[

Figures: setup slack +0.164 ns (the weights read at ss), hold slack
+0.030 ns, power 123.8 mW (workload, tt). There is no note that SRAM paths
are estimates; sign-off still notes that the SRAMs' power is only what their
Liberty states, so power and IR drop stay estimates. frozen passes against
the 1.1 final DEF and goals passes (two cells added, four nets rerouted).

What fails, and why:

* electrical: the SRAMs' dout0 switch in 0.24 to 3.1 ns in the simulated
  views, 0.9 ns at ff even at the smallest load. Every dout0 pin is over the
  views' 0.5 ns default (kept from the kit's view, whose edges were 2 to
  16 ps) and the block's 0.75 ns; at ss the D pins of the capture registers
  see up to 1.64 ns, over the cells' 1.5 ns. The capture banks' dout0 drive the
  read registers directly, and no cell at the pin can make the macro's own
  edge faster. This calls for an SRAM with a stronger output stage, or for a
  limit on these pins agreed with the chip. It stands in signoff/pending.
* rebuilt: the hand-off views of 1.2 are not committed (handoff/1.2), since
  1.2 is not signed off. Pending.
* record: runs/signoff.csv has no row of dpd_12, for the same reason. Pending.

The three rows were written into signoff/pending while and after this run
went; no whole run of dpd_12 was made with them, so the verdict that stands
is the one above.

