SRAM views 1.2 (in progress) and the released sign-offs from a clean build
===========================================================================

Release 1.2 is to time every SRAM path against Liberty views of the two macros
simulated in ngspice at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, in place
of the kit's typical view derated by 10%. This record covers the first day of
that work and the sign-off of releases 1.0 and 1.1 from a clean build. No view
is characterized yet, so release 1.2 is not signed off and every SRAM figure of
the README stays an estimate.

Released sign-offs from a clean build
-------------------------------------

A clean clone at commit 86052ac, with an empty build folder, ran
`make signoff-1.0` and then `make signoff-1.1` on the layout that the first
made.

.. code-block:: text

   make signoff-1.0 (first run)
   ERROR mutants      0 of 1 items passed, 70 s
           error run: the bench did not start: prlimit: failed to execute
           .../signoff/dpd/mutants/bench0/test=update_race.sh: Text file busy
   SIGNOFF FAIL dpd (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

   make signoff-1.1
   PASS  slack        42 of 42 items passed, 898 s
   PASS  lvs          11 of 11 items passed, 2548 s
   PASS  drc          3 of 3 items passed, 4041 s
   SIGNOFF PASS dpd_eco: 32 passed; not applicable: levels, faults

The failed item is the sign-off command's own bench script, which the
operating system refused to run while the file was still open for writing. No
mutant was judged. Every other check of 1.0 passed, and the mutants check of
1.1, which runs the same bench, passed in the next run. `make signoff-1.0` was
started again on the same build; its mutants check then passed (2 of 2 items,
854 s), and the run ended in SIGNOFF PASS.

.. code-block:: text

   make signoff-1.0 (second run, same build)
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  drc          3 of 3 items passed, 4220 s
   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, levels, faults

The 1.1 run measured setup +0.429 ns (func, ss; an LMS product register),
hold +0.121 ns (ff) and an SRAM minimum-period slack of 9.155 ns, all against
the kit's typical SRAM view.

SRAM characterization
---------------------

The kit's SPICE netlists of the macros hold 16,384 (2 kbyte) and 8,192
(1 kbyte) dual-port bit cells of 16 devices each. sram/reduce.py writes a
reduced netlist in which the bit cell rows that a bench accesses stay whole
and every other cell is replaced by lumped bit line, word line and leakage
loads.

Two findings set the pace:

- ngspice copies the model cards of a device subcircuit into each instance,
  so the parse time of a netlist made of the kit's device wrappers grows with
  the square of its device count. A 16,000-device test parsed in two minutes,
  and the reduced 2 kbyte netlist had not finished parsing after 30 minutes.
  Writing the wrappers' model cards once and the devices as plain MOSFET
  cards was being written when this record was made, and is not committed.
- A two-cycle read bench (16 ns of transient) of the reduced 1 kbyte netlist
  at ss took 772 s and 5.4 GB. A view needs several hundred such runs, so the
  characterization cannot run at that speed.

The reduction check (sram/reduction_check.py) compares clk0 to dout0 and the
addr0 setup of the reduced and the full netlist at ss, with its bounds fixed
before any measurement: 2% on the delay and 10 ps on the setup. Its first runs
on the reduced 2 kbyte netlist returned no read data
(`64 read data values missing`), so it has no figure yet, and its bad case
(the lumped bit line loads removed) has not been seen to fail.

What is not done
----------------

- No Liberty view is characterized, so signoff/sram_views.toml and
  signoff/dpd_12.toml have not run, and the SRAM path classes were not
  compared between the kit's view and new ones.
- The reduced netlist's error against the full netlist is not measured.
- No ECO of release 1.2 was planned, since no SRAM path is known to miss.
