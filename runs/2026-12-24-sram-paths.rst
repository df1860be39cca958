SRAM paths of release 1.2
=========================

Release 1.2 times the routed layout of release 1.1 with SRAM Liberty
characterized at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and drops the
10% derate that the typical-only view needed (eco/1.2/sram_views.sdc.patch).
The SRAMs then take the 5% on-chip variation of the cells. The views of each
corner had not been committed under sram/lib when these runs were made, so
every 1.2 figure below comes from placeholder copies of the kit's typical
view at all three corners, made by hand in build/rel12/placeholders and never
committed. Those figures show that the set-up runs end to end. They say
nothing about the SRAMs at ss or ff.

Sign-off of the 1.2 timing
--------------------------

The configuration was read with ``signoff validate signoff/dpd_12.toml``
(valid) and timed with the placeholders on three cores:

.. code-block:: text

   signoff run signoff/dpd_12.toml -D sram_lib=build/rel12/placeholders -j 3 \
       --only lock,corners,slack,electrical,sdc,constrained,exceptions --out build/signoff/rel12-timing
   PASS  lock, electrical, slack, corners, exceptions, constrained
   FAIL  sdc  23 of 25 items passed
         fail derate/func: u_capture.u_ubank0.u_macro, ... and 6 more: derated 5%,
              with a typical view only (at least 10% each way)
         fail derate/shift: the same
         note: the design's flow.sdc names build/eco/src/constraints/func.sdc, which the
               main [[mode]] does not list
   figures: setup_slack_ns=0.28044 hold_slack_ns=0.030464
   SIGNOFF FAIL dpd_12 (20.5 minutes)

The sdc check fails because the placeholders are one typical view at every
corner, which sign-off recognizes and holds to the 10% derate that release
1.2 removed. The slack check notes the same ("the timing views are typical
only"). The failure is expected with placeholders and must go once the
views of each corner are in sram/lib. The note on flow.sdc comes from
eco/design.json, which release 1.2 shares with 1.1 and whose SDC entry names
the 1.1 constraints.

SRAM path classes
-----------------

``make sram-paths`` timed each class in one timer session for each corner
and mode, on the final netlist of 1.1 and the SPEF that
``signoff run signoff/dpd_eco.toml --only parasitics`` extracted from the
same layout (8 minutes). Set 1.1 is the kit's typical view under the 1.1
constraints with their 10% SRAM derate. Set 1.2 is the placeholder views
under the 1.2 constraints. The twelve sessions took 6 minutes on three
cores, and all 72 classes passed.

The 1.1 figures at ss in the functional mode equal those of the sign-off run
of release 1.1 on the same paths: read +3.2216 ns, setup at csb0 +2.2334 ns,
hold at din0[3] +1.1032 ns and clk0 low time +4.4006 ns. The read class of
set 1.2 at tt and ff equals the setup slack that the sign-off run above
reports at those corners (+3.9411 and +4.2844 ns).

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
     - +3.241
     - as 1.1
   * - dout0 to the read registers, setup
     - func
     - tt_025C_1v80
     - +3.921
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - +3.941
     - as 1.1
   * - dout0 to the read registers, setup
     - func
     - ff_n40C_1v95
     - +4.265
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - +4.284
     - as 1.1
   * - dout0 to the read registers, setup
     - shift
     - ss_100C_1v60
     - +17.922
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - +17.942
     - as 1.1
   * - dout0 to the read registers, setup
     - shift
     - tt_025C_1v80
     - +18.502
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - +18.521
     - as 1.1
   * - dout0 to the read registers, setup
     - shift
     - ff_n40C_1v95
     - +18.782
     - ``u_weights.u_wsram.u_macro to u_weights.u_wsram.read_data_q[2]$_DFF_P_/D``
     - +18.802
     - as 1.1
   * - setup at the macro inputs
     - func
     - ss_100C_1v60
     - +2.233
     - ``u_ctrl.phase_q[0]$_DFF_PP0_ to u_capture.u_ybank1.u_macro/csb0``
     - +2.233
     - as 1.1
   * - setup at the macro inputs
     - func
     - tt_025C_1v80
     - +6.551
     - ``u_ctrl.phase_q[0]$_DFF_PP0_ to u_capture.u_ybank1.u_macro/csb0``
     - +6.551
     - as 1.1
   * - setup at the macro inputs
     - func
     - ff_n40C_1v95
     - +8.125
     - ``u_ctrl.phase_q[0]$_DFF_PP0_ to u_capture.u_ybank1.u_macro/csb0``
     - +8.125
     - as 1.1
   * - setup at the macro inputs
     - shift
     - ss_100C_1v60
     - +31.924
     - ``u_weights.cycle_q[2]$_DFF_PP0_ to u_weights.u_wsram.u_macro/din0[14]``
     - +31.924
     - as 1.1
   * - setup at the macro inputs
     - shift
     - tt_025C_1v80
     - +35.815
     - ``u_weights.cycle_q[2]$_DFF_PP0_ to u_weights.u_wsram.u_macro/din0[14]``
     - +35.815
     - as 1.1
   * - setup at the macro inputs
     - shift
     - ff_n40C_1v95
     - +37.230
     - ``u_weights.state_q[2]$_DFF_PP0_ to u_weights.u_wsram.u_macro/din0[14]``
     - +37.230
     - as 1.1
   * - hold at the macro inputs
     - func
     - ss_100C_1v60
     - +1.103
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank2.u_macro/din0[3]``
     - +1.103
     - as 1.1
   * - hold at the macro inputs
     - func
     - tt_025C_1v80
     - +0.583
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
     - +0.583
     - as 1.1
   * - hold at the macro inputs
     - func
     - ff_n40C_1v95
     - +0.381
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
     - +0.381
     - as 1.1
   * - hold at the macro inputs
     - shift
     - ss_100C_1v60
     - +1.103
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank2.u_macro/din0[3]``
     - +1.103
     - as 1.1
   * - hold at the macro inputs
     - shift
     - tt_025C_1v80
     - +0.583
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
     - +0.583
     - as 1.1
   * - hold at the macro inputs
     - shift
     - ff_n40C_1v95
     - +0.381
     - ``u_fifo.rd_data_q[3]$_DFFE_PP_ to u_capture.u_ybank3.u_macro/din0[3]``
     - +0.381
     - as 1.1
   * - clk0 high time
     - func
     - ss_100C_1v60
     - +4.674
     - ``u_capture.u_ubank2.u_macro/clk0 (core_clk)``
     - +4.674
     - as 1.1
   * - clk0 high time
     - func
     - tt_025C_1v80
     - +4.653
     - ``u_capture.u_ubank2.u_macro/clk0 (core_clk)``
     - +4.653
     - as 1.1
   * - clk0 high time
     - func
     - ff_n40C_1v95
     - +4.604
     - ``u_capture.u_ubank2.u_macro/clk0 (core_clk)``
     - +4.604
     - as 1.1
   * - clk0 high time
     - shift
     - ss_100C_1v60
     - +18.861
     - ``u_capture.u_ubank2.u_macro/clk0 (scan_clk)``
     - +18.861
     - as 1.1
   * - clk0 high time
     - shift
     - tt_025C_1v80
     - +18.968
     - ``u_capture.u_ubank2.u_macro/clk0 (scan_clk)``
     - +18.968
     - as 1.1
   * - clk0 high time
     - shift
     - ff_n40C_1v95
     - +18.981
     - ``u_capture.u_ubank2.u_macro/clk0 (scan_clk)``
     - +18.981
     - as 1.1
   * - clk0 low time
     - func
     - ss_100C_1v60
     - +4.401
     - ``u_capture.u_ybank2.u_macro/clk0 (core_clk)``
     - +4.401
     - as 1.1
   * - clk0 low time
     - func
     - tt_025C_1v80
     - +4.456
     - ``u_capture.u_ybank2.u_macro/clk0 (core_clk)``
     - +4.456
     - as 1.1
   * - clk0 low time
     - func
     - ff_n40C_1v95
     - +4.513
     - ``u_capture.u_ybank2.u_macro/clk0 (core_clk)``
     - +4.513
     - as 1.1
   * - clk0 low time
     - shift
     - ss_100C_1v60
     - +19.104
     - ``u_capture.u_ybank2.u_macro/clk0 (scan_clk)``
     - +19.104
     - as 1.1
   * - clk0 low time
     - shift
     - tt_025C_1v80
     - +19.038
     - ``u_capture.u_ybank2.u_macro/clk0 (scan_clk)``
     - +19.038
     - as 1.1
   * - clk0 low time
     - shift
     - ff_n40C_1v95
     - +19.031
     - ``u_capture.u_ybank2.u_macro/clk0 (scan_clk)``
     - +19.031
     - as 1.1
   * - clk0 minimum period
     - func
     - ss_100C_1v60
     - +9.155
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +9.155
     - as 1.1
   * - clk0 minimum period
     - func
     - tt_025C_1v80
     - +9.155
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +9.155
     - as 1.1
   * - clk0 minimum period
     - func
     - ff_n40C_1v95
     - +9.155
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +9.155
     - as 1.1
   * - clk0 minimum period
     - shift
     - ss_100C_1v60
     - +38.044
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +38.044
     - as 1.1
   * - clk0 minimum period
     - shift
     - tt_025C_1v80
     - +38.044
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +38.044
     - as 1.1
   * - clk0 minimum period
     - shift
     - ff_n40C_1v95
     - +38.044
     - ``u_capture.u_ubank0.u_macro/clk0``
     - +38.044
     - as 1.1

With the placeholders only the read class moves, by about 20 ps at every
corner, since the clk0 to dout0 delay loses half of its derate. Setup and hold
at the macro inputs do not move, because the derate acts on cell delays and
not on the SRAMs' setup and hold values. The width and period of clk0 do
not move either, since the clock tree holds no SRAM. The class with the
least margin is hold at the macro inputs at ff (+0.381 ns, from
u_fifo.rd_data_q[3] to din0[3] of a capture bank), and the read class is the
tightest setup class at ss (+3.241 ns). The real views will move these two
first, because their fast-corner hold values and slow-corner read delay are
what the typical view stood in for.

Bad case
--------

``make sram-paths-bad`` adds 6.0 ns to every clk0 to dout0 table of the ss
placeholders, more than the half period that a read has after the falling
edge of clk0, and times the functional mode at ss alone. The read class
misses and the others keep their figures, and the target passes only because
the summary fails:

.. code-block:: text

   FAIL  read func ss_100C_1v60 1.2: slack -3.0587 ns, u_weights.u_wsram.u_macro to
         u_weights.u_wsram.read_data_q[2]$_DFF_P_/D
   PASS  input_setup func ss_100C_1v60 1.2: slack +2.2334 ns
   PASS  input_hold func ss_100C_1v60 1.2: slack +1.1032 ns
   PASS  high, low, period func ss_100C_1v60 1.2: +4.6742, +4.4006, +9.1550 ns

The first version of the summary found no minimum-period check in any
session, because the period report had been captured into a variable and
came out empty. It failed all twelve sessions with "0 period checks for 9
macros", and the reports are now appended to a file of their own.

Hand-off views
--------------

``make rel12-handoff`` built the views of 1.2 from the placeholders into
build/rel12/handoff and ran the model check on them. Every model passed
(largest difference 12.0 ps, shift at ss, against a tolerance of 20 ps), and
the chip SDC of both modes read back at ss and ff with no difference. These
views were not copied to handoff/1.2, which stays empty until the views of
each corner land. The views of 1.0, and the views and model check of 1.1,
were built again with the changed flow/views.tcl and scripts/model_check.tcl.
The views came out byte for byte equal to handoff/ and handoff/1.1, and the
model check of 1.1 passed.

Open and unchecked
------------------

- No view of any corner was available, so no 1.2 figure here stands for the
  SRAMs at ss or ff, and the sdc check of dpd_12 fails on the placeholders.
- No whole run of signoff/dpd_12.toml was made. Its rebuilt check needs
  handoff/1.2, and its record check needs rows of dpd_12 in
  runs/signoff.csv.
- The width of clk0 is taken from the clock arrivals at the pin with both
  edges early or both late, because the timer's pulse-width report leaves
  out core_clk (path exceptions start from it). On-chip variation between
  the two edges of one clock and clock uncertainty are not counted there.
- The read class ends at registers only. In this netlist every one of the
  429 endpoints in the fanout of dout0 is a register.
- The port sheet, clock report and chip SDC read-back of 1.2 read the typical
  SRAM view at ss and ff, as in 1.1, so a port path into or out of an SRAM
  is timed there with that view.
- The own checks of 1.2 repeat those of 1.1 on the same layout.
- Renaming the 1.1 hand-off target changed flow/eco.mk, which the ECO's
  stages sum, so the ECO of 1.1 ran again. Its patched, routed and final DEF
  and the final netlist came out byte for byte equal, and its GDS was
  written again.
