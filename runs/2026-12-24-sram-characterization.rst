SRAM characterization at ss, tt and ff
======================================

Timing views of sky130_sram_2kbyte_1rw1r_32x512_8 (eight capture banks) and
sky130_sram_1kbyte_1rw1r_32x256_8 (weights) at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, simulated in ngspice with the kit's device models
(libs.tech/combined, each corner's section) on a reduced netlist of each macro.
The method is in sram/README.rst. Results: sram/results/, views: sram/lib/,
both written by sram/characterize.py and sram/liberty.py.

Reduced netlist and its error
-----------------------------

``sram/reduce.py`` keeps bit cell rows 0 and 127 whole and replaces the other
126 rows by lumped bit line, word line and leakage loads. Its error was
measured against the kit's full netlist of the 2 kbyte macro at ss, on the
benches that make the views, with the bound set before any figure was taken:
each clk0 to dout0 delay within 2%, the addr0 setup within 10 ps.

``make sram-reduction-check`` (the reduced side run again in this record's
build; the full side committed in sram/reduction/):

.. code-block:: text

   quantity                          full     other     error  bound
   clk0->dout0 rise 2 fF           2.8400    2.8401     0.00%  2%  ok
   clk0->dout0 rise 6 fF           3.0464    3.0465     0.00%  2%  ok
   clk0->dout0 rise 12 fF          3.3131    3.3132     0.00%  2%  ok
   clk0->dout0 rise 25 fF          3.8264    3.8265     0.00%  2%  ok
   clk0->dout0 fall 2 fF           3.2662    3.2655    -0.02%  2%  ok
   clk0->dout0 fall 6 fF           3.4930    3.4921    -0.03%  2%  ok
   clk0->dout0 fall 12 fF          3.8034    3.8022    -0.03%  2%  ok
   clk0->dout0 fall 25 fF          4.3872    4.3857    -0.03%  2%  ok
   addr0 setup                  full passes at [-0.285, -0.28, -0.275, -0.27, -0.24, -0.2]
       and fails at [-0.29]; reduced edge -0.2878: full edge in (-0.2900, -0.2850]  10ps  ok
   PASS build/sram/reduction/reduced/sky130_sram_2kbyte_1rw1r_32x512_8.sp: within 2% and
       10 ps of the full netlist

The full netlist's read bench (46 ns of simulated time) took 72 minutes on one
core, and each of its setup trials 11 to 12 minutes; the reduced read bench
took 6 minutes. The reduced side's setup search (2.5 ps, between -0.33 and
-0.27 ns) ended with -0.2900 failing and -0.2878 passing.

A first reading of the full trials compared them with a reduced edge of
-0.300 ns taken in an earlier build, before the trials' check time was moved
(sram/README.rst, Benches), and called the error 11 to 15 ps; a commit message
of this work says so. The comparison above, with both sides run on the
current benches, is the one that stands.

The addr0 setup trial is not monotonic near its edge on the reduced netlist:
at ss it passes at -0.2969 and -0.2925 ns and fails at -0.2900 ns (three
trials run side by side for this record), and fails again from about
-0.30 ns. The views' bisection (10 ps) ended in that window, at -0.2969 ns,
and the view gives -0.2869 ns with its 10 ps margin, which lies on the side
where every trial passed. The own recheck runs each committed setup and hold
in ngspice (``make sram-recheck``). Other pins were not probed for such a
window.

Bad case (``make sram-reduction-check-bad``): the reduced netlist without the
bit line loads of its removed rows reads 6 to 7% early on the rise and 37 to
39% early on the fall, and the check fails, as it must:

.. code-block:: text

   clk0->dout0 rise 2 fF           2.8400    2.6280    -7.46%  2%  OUT
   clk0->dout0 rise 25 fF          3.8264    3.6051    -5.78%  2%  OUT
   clk0->dout0 fall 2 fF           3.2662    2.0263   -37.96%  2%  OUT
   clk0->dout0 fall 25 fF          4.3872    2.7468   -37.39%  2%  OUT
   addr0 setup: not measured on both sides
   FAIL build/sram/reduction/bad/sky130_sram_2kbyte_1rw1r_32x512_8.sp: outside the bound

The 1 kbyte macro is reduced by the same script (rows 0 and 127 kept, 8,064
of 8,192 bit cells replaced). Its error was measured on 2026-12-25 in the same
way and against the same bound: the full read bench took 20.5 minutes, the nine
setup trials on the full netlist 7.2 minutes side by side, and the reduced
setup search ended with -0.2908 ns failing and -0.2896 ns passing.
``make sram-reduction-check`` (both macros; the 1 kbyte lines):

.. code-block:: text

   quantity                          full     other     error  bound
   clk0->dout0 rise 2 fF           2.6013    2.6014     0.00%  2%  ok
   clk0->dout0 rise 6 fF           2.8105    2.8106     0.00%  2%  ok
   clk0->dout0 rise 12 fF          3.0880    3.0881     0.00%  2%  ok
   clk0->dout0 rise 25 fF          3.5824    3.5825     0.00%  2%  ok
   clk0->dout0 fall 2 fF           3.3484    3.3485     0.00%  2%  ok
   clk0->dout0 fall 6 fF           3.5564    3.5564     0.00%  2%  ok
   clk0->dout0 fall 12 fF          3.8157    3.8157     0.00%  2%  ok
   clk0->dout0 fall 25 fF          4.2969    4.2968    -0.00%  2%  ok
   addr0 setup                  full passes at [-0.285, -0.28, -0.275, -0.27, -0.24]
       and fails at [-0.31, -0.3, -0.295, -0.29]; reduced edge -0.2896: full edge in
       (-0.2900, -0.2850]  10ps  ok
   PASS build/sram/reduction/reduced/sky130_sram_1kbyte_1rw1r_32x256_8.sp: within 2% and
       10 ps of the full netlist

The full netlist's setup trials of the 1 kbyte macro are monotonic over the
nine offsets. The bad case was run on the 2 kbyte macro only.

Views
-----

Read grid: clock slews 0.03, 0.08, 0.13 and 0.20 ns, dout0 loads 2, 6, 12 and
25 fF, at the block's period of 11.111 ns; this spans the slews and loads of
the macros' pins in the sign-off parasitics of release 1.1 (sram/README.rst).
Ranges of each table (ns), setup and hold of each pin edge (ns, rise/fall of
the data pin), clock limits and two pin capacitances, from
``python3 sram/summary.py``:

.. list-table::
   :header-rows: 1

   * - macro
     - corner
     - read rise delay
     - rise transition
     - fall delay (from rise)
     - fall transition
     - setup rise/fall
     - hold rise/fall
     - high/low min
     - min period
     - clk0/addr0 cap fF
   * - 2kbyte
     - ss_100C_1v60
     - 2.804-3.831
     - 0.607-1.779
     - 3.217-4.445
     - 1.697-3.119
     - addr0:-0.287/-0.240 din0:-0.246 csb0:-0.287/-0.240 web0:-0.283/-0.246 wmask0:-0.287/-0.240
     - addr0:+0.307/+0.270 din0:+0.317 csb0:+0.317/+0.270 web0:+0.317/+0.270 wmask0:+0.317/+0.270
     - 1.448/3.154
     - 6.266
     - 1.79/4.41
   * - 2kbyte
     - tt_025C_1v80
     - 1.864-2.735
     - 0.885-1.199
     - 2.760-3.247
     - 0.393-1.025
     - addr0:-0.205/-0.149 din0:-0.152 csb0:-0.208/-0.152 web0:-0.208/-0.152 wmask0:-0.211/-0.154
     - addr0:+0.238/+0.182 din0:+0.235 csb0:+0.235/+0.178 web0:+0.240/+0.184 wmask0:+0.238/+0.182
     - 0.851/1.900
     - 3.760
     - 1.84/4.47
   * - 2kbyte
     - ff_n40C_1v95
     - 1.450-2.099
     - 0.882-0.912
     - 2.230-2.503
     - 0.240-0.547
     - addr0:+0.315/n/a din0:-0.129 csb0:-0.176/-0.129 web0:-0.176/-0.129 wmask0:-0.179/-0.123
     - addr0:+0.205/+0.159 din0:+0.203 csb0:+0.203/+0.157 web0:+0.209/+0.153 wmask0:+0.205/+0.159
     - 0.679/1.459
     - 2.838
     - 1.89/4.53
   * - 1kbyte
     - ss_100C_1v60
     - 2.578-3.588
     - 0.591-1.909
     - 3.312-4.304
     - 0.640-2.050
     - addr0:-0.275/-0.238 din0:-0.240 csb0:-0.278/-0.240 web0:-0.278/-0.240 wmask0:-0.275/-0.238
     - addr0:+0.292/+0.264 din0:+0.305 csb0:+0.305/+0.267 web0:+0.305/+0.267 wmask0:+0.292/+0.264
     - 1.298/3.254
     - 6.512
     - 1.79/4.41
   * - 1kbyte
     - tt_025C_1v80
     - 1.732-2.550
     - 0.810-1.269
     - 1.894-2.294
     - 0.242-0.780
     - addr0:-0.199/-0.143 din0:-0.146 csb0:-0.193/-0.146 web0:-0.203/-0.146 wmask0:-0.199/-0.143
     - addr0:+0.229/+0.182 din0:+0.223 csb0:+0.223/+0.185 web0:+0.229/+0.173 wmask0:+0.238/+0.182
     - 0.800/2.003
     - 3.924
     - 1.84/4.47
   * - 1kbyte
     - ff_n40C_1v95
     - 1.381-2.043
     - 0.934-0.955
     - 1.302-1.504
     - 0.125-0.385
     - addr0:-0.168/-0.121 din0:-0.115 csb0:-0.171/-0.115 web0:-0.171/-0.115 wmask0:-0.176/-0.110
     - addr0:+0.199/+0.143 din0:+0.200 csb0:+0.200/+0.143 web0:+0.198/+0.151 wmask0:+0.199/+0.143
     - 0.683/1.459
     - 2.815
     - 1.90/4.53

dout0 rises after the falling edge of clk0 where a read gives 1, and every bit
that holds 1 falls back to 0 after the next rising edge, as the bit lines are
precharged. The views model this with a falling_edge arc that has only rise
tables and a rising_edge arc that has only fall tables. Port 1 keeps its pins
and the kit's capacitances and has no timing arcs, since the block ties it off
(csb1 high, clk1 low).

Setup is negative at every corner: the address, select and data may change
up to 0.14 to 0.29 ns after the rising edge of clk0, and hold is 0.17 to
0.32 ns. The shortest period at which a write and then a read work is 6.27 and
6.51 ns at ss, well inside the block's 11.111 ns. The dout0 fall transition
reaches 3.1 ns at ss with 25 fF, beyond the cells' 1.5 ns input limit; in the
block no dout0 net carries more than 23 fF, and the first receivers see
what the sign-off of release 1.2 reports (run record SRAM path classes 1.2).

Run times: a setup or hold trial took about 1 minute on one core at tt, 3.5
to 4 minutes at ff and 4 to 6 at ss; a read bench 5 to 17 minutes. The
searches of one macro at one corner took 1 to 2 hours on 2 to 7 cores. The
``minutes`` and ``runs`` of each result file count only its last invocation,
since benches that had finished before are read again, not run.

Against the kit's typical view
------------------------------

``make sram-compare`` sets the tt views beside the kit's typical view
(TT, 1.8 V, 25 C); the middle entry of each table:

.. code-block:: text

   sky130_sram_2kbyte_1rw1r_32x512_8_tt_025C_1v80.lib against sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
   pin      arc              table                value       kit   ratio
   addr0    hold_rising      fall_constraint     0.1819    -0.056   -3.25
   addr0    hold_rising      rise_constraint     0.2381    -0.056   -4.25
   addr0    setup_rising     fall_constraint    -0.1486     0.103   -1.44
   addr0    setup_rising     rise_constraint    -0.2048     0.103   -1.99
   clk0     min_pulse_width  fall_constraint        1.9     0.978    1.94
   clk0     min_pulse_width  rise_constraint     0.8514     0.978    0.87
   clk0     minimum_period   fall_constraint       3.76     1.956    1.92
   clk0     minimum_period   rise_constraint       3.76     1.956    1.92
   csb0     hold_rising      fall_constraint     0.1784    -0.056   -3.19
   csb0     hold_rising      rise_constraint     0.2346    -0.056   -4.19
   csb0     setup_rising     fall_constraint    -0.1521     0.103   -1.48
   csb0     setup_rising     rise_constraint    -0.2084     0.103   -2.02
   din0     hold_rising      fall_constraint     0.2346    -0.056   -4.19
   din0     hold_rising      rise_constraint     0.2346    -0.056   -4.19
   din0     setup_rising     fall_constraint    -0.1521     0.103   -1.48
   din0     setup_rising     rise_constraint    -0.1521     0.103   -1.48
   dout0    falling_edge     cell_fall                -     0.412       -
   dout0    falling_edge     cell_rise            1.885     0.412    4.57
   dout0    falling_edge     fall_transition          -     0.005       -
   dout0    falling_edge     rise_transition     0.8901     0.005  178.02
   dout0    rising_edge      cell_fall            2.779         -       -
   dout0    rising_edge      fall_transition     0.3941         -       -
   web0     hold_rising      fall_constraint     0.1842    -0.056   -3.29
   web0     hold_rising      rise_constraint     0.2405    -0.056   -4.29
   web0     setup_rising     fall_constraint    -0.1521     0.103   -1.48
   web0     setup_rising     rise_constraint    -0.2084     0.103   -2.02
   wmask0   hold_rising      fall_constraint     0.1819    -0.056   -3.25
   wmask0   hold_rising      rise_constraint     0.2381    -0.056   -4.25
   wmask0   setup_rising     fall_constraint    -0.1545     0.103   -1.50
   wmask0   setup_rising     rise_constraint    -0.2107     0.103   -2.05
   addr0    capacitance      pF                 0.00447   0.00689    0.65
   addr1    capacitance      pF                 0.00689   0.00689    1.00
   clk0     capacitance      pF                 0.00184   0.00689    0.27
   clk1     capacitance      pF                 0.00689   0.00689    1.00
   csb0     capacitance      pF                 0.00452   0.00689    0.66
   csb1     capacitance      pF                 0.00689   0.00689    1.00
   din0     capacitance      pF                 0.00447   0.00689    0.65
   web0     capacitance      pF                 0.00447   0.00689    0.65
   wmask0   capacitance      pF                 0.00447   0.00689    0.65
   cell     leakage          mW                 0.01719   0.01773    0.97
   values are the middle entry of each table

The 1 kbyte macro, read arcs and clock limits only (the rest as above within 0.02 ns):

.. code-block:: text

   sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib against sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
   pin      arc              table                value       kit   ratio
   clk0     min_pulse_width  fall_constraint      2.003    0.8955    2.24
   clk0     min_pulse_width  rise_constraint     0.7998    0.8955    0.89
   clk0     minimum_period   fall_constraint      3.924     1.791    2.19
   clk0     minimum_period   rise_constraint      3.924     1.791    2.19
   dout0    falling_edge     cell_fall                -     0.368       -
   dout0    falling_edge     cell_rise            1.756     0.368    4.77
   dout0    falling_edge     fall_transition          -     0.005       -
   dout0    falling_edge     rise_transition     0.8129     0.005  162.58
   dout0    rising_edge      cell_fall            1.911         -       -
   dout0    rising_edge      fall_transition     0.2426         -       -
   clk0     capacitance      pF                 0.00184   0.00689    0.27
   cell     leakage          mW                 0.01665  0.009516    1.75

The kit's view gives clk0 to dout0 as 0.383, 0.412 and 0.529 ns over its
three loads, the same at every clock slew, for both edges of the 2 kbyte
macro, with output transitions of 2 to 16 ps, a setup of +0.103 ns and a hold
of -0.056 ns at every index on every pin, and 6.89 fF on every input. The differences, each explained:

* Read delay, four to seven times the kit's: the simulated read develops the
  bit lines through the sense amplifiers after the falling edge, 1.7 to
  2.7 ns at tt. The full netlist gives the same delays as the reduced one at
  ss (above), so the difference is not the reduction's. The kit's figure is
  not a simulation of this netlist: its sibling view of sram_1rw1r_32_256_8
  moves from 0.449 ns at 25 C to 5.919 ns at 100 C at the same supply.
* Output transition, 0.9 ns against 5 ps at the middle entry: dout0 is driven by the macro's
  output stage through its own wiring; a 5 ps edge is not physical for these
  loads.
* dout0 falls after the rising edge (2.8 ns at tt): the kit's view has no
  such arc. The precharge of the bit lines after the rising edge returns every
  bit to 0, which the bad case shows: without the bit line loads it is 38%
  earlier.
* Setup negative and hold positive, against +0.103 and -0.056 ns: the macro
  latches its inputs on a clock that its own buffers delay, so inputs may
  change after the pin's edge and must be held longer.
* Minimum period 3.76 and 3.92 ns against 1.956 ns, and a low time of 1.90
  and 2.00 ns against 0.978 ns: the read needs the low phase to sense and the
  write and precharge need the high phase.
* Input capacitance 4.4 to 4.5 fF, clk0 1.8 fF, against 6.89 fF: the kit's
  figure is one value for every pin.
* Leakage within 3% of the kit's.

Own recheck in ngspice
----------------------

``python3 sram/recheck.py`` (what ``make sram-recheck`` runs, here with four
jobs at ss and tt and two at ff) simulates each committed view again on the
self-contained netlist of its corner, with benches of its own: one point of
each delay and transition table (within 5% or 2 ps), and each setup, hold,
pulse width and period, in a program of writes and reads at addresses of the
two kept rows. Results:

.. code-block:: text

   recheck ss_100C_1v60: 28 of 56 arcs passed
   recheck tt_025C_1v80: 30 of 56 arcs passed
   recheck ff_n40C_1v95: 29 of 56 arcs passed

By kind, at the three corners alike:

* delays and transitions: all pass, except the 2 kbyte macro's dout0 fall at
  ss (4.046 ns against the view's 3.802, 6.4%; transition 2.076 against
  2.382 ns), and its dout0 rise transition at ff (0.847 ns against the view's
  0.890, 5.1%). The read delay after the falling edge passes everywhere.
* setup: all 20 pass.
* hold: all 20 fail. The recheck moves each input after the edge in a write
  and reads back another word than either the old or the new one (for
  example "read of 0x0 gave 0xff, not 0xff00ff00" at the view's csb0 hold).
  The characterization moves one pin in a single read or write trial and
  judges the word 3.5 (ss) or 4 ns after the last falling edge. The two benches disagree,
  and which of them is right was not settled: a copy of the 1 kbyte tt view
  with every hold 0.2 ns longer, rechecked with ``--only constraints``, failed
  every setup and hold too, reading 0 throughout, so that run showed the
  recheck's constraint cases do not read when run without its delay bench
  first, and said nothing about the holds.
* minimum low time and minimum period: fail; the read of the cycle under test
  is undecided (dout0 between 10% and 90%) at the recheck's check time, 2% of
  the cycle before the next rising edge. The characterization judges the last
  read with the clock held low after it. The views' low time is thus the
  shortest low phase after which the macro still reads and writes, not one in
  which the data is valid before the next rising edge; the block's read path
  is timed from the clk0 to dout0 arcs, whose delays pass the recheck.
* minimum high time: passes.

These misses stand open (README). The block's input hold class has +0.125 ns
at ff (run record SRAM path classes 1.2), which a hold longer than the view's
by more than that would break.

Sign-off of the views
---------------------

``signoff run signoff/sram_views.toml --out build/signoff/sram_views`` after
``make signoff-sram-views-inputs``, on the committed views, 3,281 s:

.. code-block:: text

   N/A   spec         the configuration has no [[spec]] row or [[bench]]
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   N/A   reference    corner ss_100C_1v60 was not compared: the kit ships none of its cells at ss, 1.6 V, 100 C; 
   PASS  liberty      26 of 26 items passed, 43 s
   OPEN  logic        0 of 384 items passed, 3280 s
   OPEN  arcs         0 of 6 items passed, 3280 s
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF OPEN sram_views (not signed off): 3 passed; open: logic, arcs; not applicable: reference, spec, goals,

logic fails all 384 items: in sign-off's own deck the reduced netlists never
read (dout0 stays near 0 V), at every corner. In exploration runs at tt the
same deck also read nothing when started from precharged bit lines, with a
0.2 ns largest step, or with a read as its first cycle, while the project's
read bench read every word with sign-off's model files in place of its own.
With sign-off's .option line (trtol=0.5, reltol=1e-3, abstol) the project's
read bench had reached 36 of its 46 ns after 15 minutes, so whether those
options are the cause was not settled; [spice] options are written ahead of
that line and do not change it. arcs stops for both macros at each corner
with "no delay ... could be simulated: it has no arc, or no allowed input
sequence shows one", with the port 0 vectors and the Verilog models given.
Both stand in signoff/pending as 'tool:' rows with this evidence; the
ngspice recheck above stands in for them.

Sign-off of the views again (2026-12-25)
----------------------------------------

Why its logic bench never read. Exploration decks in build/explore (not
committed) took sign-off's own tt deck of the 2 kbyte macro
(``models/<cell>/tt_025C_1v80/logic.sp``), cut to 215 ns, which covers the
four writes and the first read:

* with the project's .option line in place of sign-off's, it still read
  nothing, in 2 minutes, so the options were not the cause;
* probes of the macro's nodes showed p_en_bar and wl_en switching with the
  clock, but bit lines bl_0_0 and br_0_0 near 0 V throughout, word line 0
  never above 0 V, and w_en never high: the precharge, word line drivers and
  write drivers had no supply;
* the same deck without the line ``.param vdd=1.8``, which sign-off writes
  ahead of the netlist, wrote and read every word (dout0[0] at 1.80 V for
  the 1 written to address 0). The kit's subcircuits take their supply as a
  node named vdd, and ngspice put the parameter's value in its place.

``sram/devices.py`` now names that node vdd_int in the netlists of
``make sram-flat``; no connection changes. Sign-off's deck with the renamed
netlist and its .param line in place reads every word, and port 1 of the
2 kbyte macro read 0x0FFF0FFF, 0x00F000F0, 0x3C3C3C3C and 0xC3C3C3C3 at the
four addresses of its vectors in the same deck (project options, 760 ns).

Second whole run, on the renamed netlists (94 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  liberty      26 of 26 items passed, 43 s
   OPEN  logic        192 of 384 items passed
   OPEN  arcs         0 of 6 items passed, 5642 s
   SIGNOFF OPEN sram_views (not signed off): 3 passed; open: logic, arcs

Every dout0 item passed ("8 steps agree") at ss, tt and ff for both macros.
Every dout1 item failed: "the model never gave dout1[n] two known levels in
46 steps", since the vectors left port 1 idle. ``sram/vectors.py`` now ends
with four reads on port 1. arcs still stopped for both macros at each corner
with "no delay ... could be simulated: it has no arc, or no allowed input
sequence shows one (give vectors, or start where no input sets its state)",
noted that no capacitance could be simulated ("no allowed input sequence
shows them") and that constraints take a Liberty function that is read
there, which a memory's Liberty does not state.

Setup and hold against the slews of their trials (2026-12-25)
-------------------------------------------------------------

The recheck above drove its inputs and clock with 0.01 ns edges, since the
views gave their constraints as scalars; the characterization's trials use a
clock slew of 0.13, 0.08 and 0.06 ns and a data slew of 0.35, 0.20 and
0.14 ns at ss, tt and ff. Trials of the characterization's own benches at
other slews (exploration, build/explore/hold):

.. list-table::
   :header-rows: 1

   * - macro, corner, trial
     - clock / data slew (ns)
     - fails at (ns)
     - passes at (ns)
     - view (ns)
   * - 1 kbyte, tt, csb0 hold, write to be stopped
     - 0.08 / 0.20 (the view's)
     - +0.150
     - +0.185
     - +0.1854
   * - 1 kbyte, tt, csb0 hold, write to be stopped
     - 0.01 / 0.01
     - +0.150, +0.185
     - +0.200, +0.215, +0.230, +0.260
     - 
   * - 2 kbyte, ff, din0 hold
     - 0.06 / 0.14 (the view's)
     - 
     - +0.193, +0.203
     - +0.2034
   * - 2 kbyte, ff, din0 hold
     - 0.05 / 0.06 (the block's sharpest at ff)
     - +0.203
     - +0.210, +0.215, +0.220, +0.230, +0.260, +0.300
     - 

Sharper edges need a longer hold: up to 15 ps more than the view at 0.01 ns
edges at tt, and up to 7 ps more than the view at the block's sharpest clock
and data edges at ff (sram/README.rst, Read grid). The block's tightest SRAM hold is
din0 of a capture bank at ff with +0.125 ns (run record SRAM path classes 1.2).

The views now write every setup and hold as a table of one point at the
trials' clock and data slews, and the pulse widths and period at the clock
slew, so that they state where the values hold; the values are unchanged.
The recheck takes its edges from these points. ``python3 sram/recheck.py``
with these views, each corner in a run of its own with two jobs:

.. code-block:: text

   recheck ss_100C_1v60: 31 of 56 arcs passed
   recheck tt_025C_1v80: 48 of 56 arcs passed
   recheck ff_n40C_1v95: 42 of 56 arcs passed

* hold: all 20 pass at tt and at ff, where the block's SRAM holds are
  tightest; at ss all 10 of the 2 kbyte macro pass, and 7 of the 1 kbyte
  macro's miss (below). With 0.01 ns edges all 20 had failed at every corner.
* setup: all 20 pass at tt. At ss the 2 kbyte macro's pass and 8 of the
  1 kbyte macro's miss; at ff the 1 kbyte macro's pass and 7 of the 2 kbyte
  macro's miss. Every one of these misses but one lies in the recheck's first
  case, a write in which csb0, web0, addr0, din0 and wmask0 all move at their
  own setup or hold at once (for example "read of 0xff gave 0xff00, not
  0xff00ff"); the characterization moves one pin a trial. The other is the
  1 kbyte macro's addr0 fall setup at ss in a write ("read of 0x0 gave
  0xaaaaaaaa, not 0x55555555"): the characterization found addr0's setup and
  hold in reads only, so its value for writes is unconfirmed.
* delays and transitions: as before, all pass but the 2 kbyte macro's dout0
  fall at ss (6.4%, transition 2.076 against 2.382 ns) and rise transition at
  ff (5.1%).
* clock: the minimum low time and period miss at every corner, as before
  (the read not yet decided 2% of the cycle before the next rising edge). The
  minimum high time now misses at tt for both macros and at ss for both: the
  write at that high time into the last row, which the recheck uses, does
  not happen ("read of 0x1ff gave 0x55555555, not 0xaaaaaaaa"); the
  characterization's high-time trial writes row 0. It passes at ff.

None of these touches the block's margins at the SRAM inputs: setup +2.564 ns
at ss, hold +0.125 ns at ff, and a clock high and low time of 5.56 ns against
views of at most 1.45 and 3.15 ns (run record SRAM path classes 1.2).

Third whole run, with the vectors that read port 1 and the views that state
their slews (started 05:54, ``signoff run signoff/sram_views.toml --out
build/signoff/sram_views`` after ``make signoff-sram-views-inputs``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   N/A   reference    ... no table was compared with the kit's
   PASS  liberty      26 of 26 items passed, 34 s
   PASS  logic        384 of 384 items passed, 6299 s
         note: Liberty states no function that is read here, so only Verilog was compared
         note: run on the configured vectors only
         note: steps that Verilog gives as x, or that are marked ?, were not compared
         note: nothing fails under the pending row sram_views:logic in signoff 1.6d:
               remove the row if its fault is mended

The logic row is removed from signoff/pending. With the benches now reading,
arcs went on to simulate: four decks for each macro and corner, each two
transient runs of 540 to 620 ns (1 kbyte at tt). The run was stopped at 08:45,
2 hours 50 minutes after it started, with no arcs deck finished: the 1 kbyte
decks and three of the 2 kbyte ss decks had run for 90 minutes, and the
2 kbyte tt and ff decks had not started. The arcs check was therefore not
concluded, and its tool row stays in signoff/pending. A whole run with arcs
needs several more hours than the logic check's 105 minutes.
