Releases signed off again, and the SRAM views' open checks tried again
======================================================================

Runs of 2026-12-25 in the working build (build/ a link to a folder under
/var/cache), signoff 1.6d, on commit 0c92e98 and the files of this record's
commit. Times are wall clock on a machine busy with the runs below, with a
load of 15 to 45 on 15 cores for most of the day, so they overstate what each
run needs alone.

Releases 1.0 and 1.1
--------------------

``make signoff-1.0`` (signoff/dpd.toml) and then ``make signoff-1.1``
(signoff/dpd_eco.toml), each a whole run with the project's own checks
before it, on the committed views of each release:

.. code-block:: text

   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dpd_eco: 32 passed; not applicable: levels, faults

Setup +0.280 ns (func, ss) in both, hold +0.028 ns (1.0) and +0.030 ns (1.1,
shift, ff), DRC 0, the same figures as their releases (run records Release
1.0 and Release 1.1). Both still pass with their committed views, which release 1.2
requires of them. These runs were not made from a clean clone; the
clean-build runs of both are in the run record SRAM views 1.2 (in progress)
and the released sign-offs from a clean build.

Release 1.2 on the views with one-point constraint tables
---------------------------------------------------------

``make signoff-1.2`` (signoff/dpd_12.toml), whole, on the committed views,
which since the last run of 1.2 write setup, hold, pulse widths and period
as tables of one point (values unchanged):

.. code-block:: text

   OPEN  rebuilt      0 of 1 items passed
   OPEN  electrical   7 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        11 of 11 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN dpd_12 (not signed off): 29 passed; open: electrical, rebuilt, record; not applicable: levels, faults

   fail slew/func/ss_100C_1v60: 519 pins over; worst u_capture.u_ubank2.u_macro/dout0[26] 2.183 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 440 pins over; worst u_weights.u_wsram.u_macro/dout0[24] 1.239 ns (at most 0.5)
   fail slew/func/ff_n40C_1v95: 288 pins over; worst u_weights.u_wsram.u_macro/dout0[6] 0.9405 ns (at most 0.5)
   (shift: the same)

Setup +0.164 ns (func, ss), hold +0.030 ns (shift, ff), two cells added and
four nets rerouted against the 1.1 layout. Sign-off prints no note that SRAM
paths are estimates; it notes that SRAM power and IR drop are estimates,
since the views carry leakage and no internal power. The three open checks
stand in signoff/pending, as before: the verdict is OPEN where the earlier
run, before the rows were written, read FAIL.

Why no ECO for the read registers' slews
''''''''''''''''''''''''''''''''''''''''

At ss, 231 of the 519 pins are the D pins of the read registers, the rest
the 288 dout0 pins of the nine macros; at ff only the 288 macro pins fail. A
buffer beside each dout0 pin would give the registers a sharp edge, but the
buffer's own input would then be the first receiver: the 2 kbyte macro's
dout0 fall transition at ss is 1.698 ns at the views' smallest load of 2 fF
(rise 0.611 ns), over both the block's 0.75 ns and the cells' 1.5 ns, and the
macros' rise transition at ff is 0.88 to 0.95 ns at every load. The pins
over the limits would move, not go. The ECO was therefore not made; the
remedy stays a macro with a stronger output stage, or a limit for these
nets agreed with the chip (signoff/pending).

The views' arcs check tried again
---------------------------------

The whole configuration with ``--only arcs`` (``signoff run
signoff/sram_views.toml --only arcs --out build/signoff/sram_views_arcs``,
started 08:58) first runs the logic benches of all six macro and corner
pairs, whose states the arcs decks start from, and only then the 24 arcs
decks. In the third whole run the logic benches took 105 minutes and no arcs
deck had finished 90 minutes after them; with 24 decks and at most 15 at a
time, arcs alone would need two rounds of several hours. The run was stopped
after about 30 minutes, still in its logic benches, to leave the cores to
the runs of this record.

To see whether arcs concludes at all on these views, an exploration
configuration (build/explore, not committed) holds one macro at one corner:
the 1 kbyte macro at tt_025C_1v80, with the same view, netlist, Verilog,
vectors, step and patience as signoff/sram_views.toml, and its corner's
process, supply and temperature written out in place of the locked limits
file, which lists three corners. ``signoff run ... --only arcs``, started
09:01 at a lower priority than the sign-offs above:

.. code-block:: text

   09:01  logic bench of the macro at tt starts (one deck)
   10:43  logic done (102 minutes, 637 ns of simulated time); four arcs decks start,
          each two transient runs of 550 ns (arcs1-0 to arcs1-3)
   13:33  no arcs deck has written the output of its first transient (2 h 50 min)
   13:42  arcs1-0 writes the output of its first transient (2 h 58 min); its second
          transient and the other three decks go on

The run was left going at the end of this record's work, at a lower
priority than the runs above for most of its time; its verdict is not in
this record. The first deck took 2 hours 58 minutes for the first of its two
transients, so one macro at one corner needs well over five hours for arcs
at this load, and the whole configuration, with 24 decks at
most 15 at a time, two rounds of that after its logic benches. arcs stays
open on its tool row in signoff/pending, with the ngspice recheck standing
in. A whole run of signoff/sram_views.toml (``--out
build/signoff/sram_views_bg``, at the lowest priority) was started at 13:22
to run past this record; its lock, rebuilt and liberty checks had passed
and reference was not applicable when this record was written.

Trials at the last row and above the views' clock limits
--------------------------------------------------------

The recheck's misses include writes into the last row (the 1 kbyte macro's
setups at ss, the 2 kbyte macro's at ff, the minimum high time at ss and
tt), while the characterization's write trials write row 0.
``sram/characterize.py`` now takes ``last_row`` in its trials (default row 0,
whose decks are unchanged), and ``sram/clock_scan.py`` runs the clock limits'
trials at steps above each bisected edge and at the view's value, at row 0
and at the last row.

Setups at the last row
''''''''''''''''''''''

Exploration trials (build/explore, the same bench with the write at the last
row) of the 1 kbyte macro at ss at the view's values: din0, web0 and csb0
setup at -0.2400 ns and wmask0 setup at -0.2752 ns all pass at the last row,
as do din0 at row 0 and the high time of 1.2975 ns at the last row. The
recheck's write misses at ss therefore do not come from the row alone; they
stay attributed to its case in which every input moves at once.

Clock limits
''''''''''''

``python3 sram/clock_scan.py MACRO CORNER --results sram/results/... --kinds
...`` for each macro and corner (what ``make sram-clock-scan`` runs, here with
its work folder in build/explore, where earlier exploration trials of the
same decks were reused; at ff only the high time). A first run of the
script had an error in ``trial``: its new argument was shadowed by the
bench's top address, so both trials of each width wrote the last row. That
run was stopped, the argument renamed ``last_row``, and every row-0 trial run
again; the last-row trials of the first run were kept, since their decks are
the same. Tables in sram/results/clock_scan/:

.. code-block:: text

   1 kbyte, ss_100C_1v60
   high: view 1.2975 ns; trials at or above it fail at 1.2975 ns (scanned 1.2875 to 1.6875 ns)
   low: view 3.2537 ns; no trial at or above it fails (scanned 3.2437 to 3.6437 ns at 0.02 ns steps)
   period: view 6.5120 ns; trials at or above it fail at 6.5120, 6.5420 ns (scanned 6.5020 to 7.3020 ns)
   1 kbyte, tt_025C_1v80
   high: view 0.7998 ns; no trial at or above it fails (scanned 0.7898 to 1.1898 ns at 0.02 ns steps)
   low: view 2.0030 ns; no trial at or above it fails (scanned 1.9930 to 2.3930 ns at 0.02 ns steps)
   period: view 3.9241 ns; no trial at or above it fails (scanned 3.9141 to 4.7141 ns at 0.04 ns steps)
   1 kbyte, ff_n40C_1v95 (high time only)
   high: view 0.6826 ns; trials at or above it fail at 0.6826 ns (scanned 0.6726 to 1.0726 ns)
   2 kbyte, ss_100C_1v60
   high: view 1.4475 ns; trials at or above it fail at 1.4575 ns (scanned 1.4375 to 1.8375 ns)
   low: view 3.1538 ns; trials at or above it fail at 3.1638, 3.1838, 3.2438 ns (scanned 3.1438 to 3.5438 ns)
   period: view 6.2659 ns; no trial at or above it fails (scanned 6.2559 to 7.0559 ns at 0.04 ns steps)
   2 kbyte, tt_025C_1v80
   high: view 0.8514 ns; trials at or above it fail at 0.8514, 0.8614, 0.8814, 0.9214, 0.9414, 0.9614 ns (scanned 0.8414 to 1.2414 ns)
   low: view 1.8998 ns; no trial at or above it fails (scanned 1.8898 to 2.2898 ns at 0.02 ns steps)
   period: view 3.7600 ns; trials at or above it fail at 3.7900, 3.8300 ns (scanned 3.7500 to 4.5500 ns)
   2 kbyte, ff_n40C_1v95 (high time only)
   high: view 0.6795 ns; trials at or above it fail at 0.6795 ns (scanned 0.6695 to 1.0695 ns)

Every trial that failed at or above a view's value wrote row 0, the row of
the characterization's own trials; the last-row trial passed at each of those
widths. One last-row trial failed, the 2 kbyte macro's period at tt at
3.75 ns, below its view. The high time fails at the view's own value (the
bisected edge plus 10 ps) for four of the six views: the 1 kbyte macro at ss
and ff and the 2 kbyte macro at tt and ff, while the edge itself and the
width 20 ps above it pass. The widest failing band is the 2 kbyte macro's
high time at tt, up to 0.9614 ns, 0.11 ns above its view. The failing trials
that the exploration ran with the same decks read 0x00000000 where row 0
should hold 0xf0f0f0f0: the bits that the write sets to 1 read 0, so the
write or the read that follows it at that width did not complete. Why the
outcome turns with the width in steps of 10 to 20 ps was not analysed; the
self-timed write and sense of the macro's control logic are where a probe
should start (a first probe of the 2 kbyte macro at tt, in build/explore, showed the
write enable w_en0 at 0.8514 ns peak at 1.47 V and fall about 0.2 ns earlier
than at 0.8414 ns, where it reached 1.71 V, and bit line br_0_16 stop at
0.23 V where the passing write took it to 0.06 V).

The views were not changed: a value taken from these scans would rest on
20 ps samples, and the view's own value failed where the samples on either
side passed. The remedy is a finer scan over a wider span, with the view's
value above the last failing trial and tried itself. The recheck's misses of
the high time (the last row, at ss and tt) are not these: every last-row
trial here passed at the views' high times. The block's clock phases are
5.56 ns and its period 11.111 ns, above every failing width by more than
2.3 ns (the 2 kbyte macro's low time at ss, 3.2438 ns).

The recheck's two read-table misses
-----------------------------------

Read again from the recheck's output of 2026-12-25 (run record SRAM
characterization): both misses, the 2 kbyte macro's dout0 fall at ss (view
3.8022 ns, ngspice 4.0460 ns) and its rise transition at ff (view 0.8903 ns,
ngspice 0.8471 ns), are at dout0[31]. ``read_grid`` in sram/characterize.py
loads each bit by its position (the load of bit n is the (n mod 4)-th of
2, 6, 12 and 25 fF) and takes each table column as the slowest of its own
eight bits, so the 12 fF column holds bits 2, 6, ..., 30 only; the recheck
loads all 32 bits with the point's 12 fF, and bit 31 was characterized at
25 fF only. The fall after the rising edge is the arc that takes dout0 back
to 0 when the bit lines precharge; a later fall than the view's gives the
read registers more hold margin, not less. The remedy is four read benches
for each clock slew with the loads rotated, so that every bit is read at
every load; it was not run.
