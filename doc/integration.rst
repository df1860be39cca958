Integration notes
=================

The block is placed as one hard macro of level ``dpd`` (module dpd_top) with
NUM_TERMS = 4. Its ports, registers and their timing are given in the
interface description (doc/interface.rst), and its function, resets and
budgets in the specification (doc/plan.rst). These notes cover what the chip
team needs to place, supply, clock and time it.

Outline and pins
----------------

The die is a rectangle of 3,109.1 x 2,080.8 µm with its long side south, along
the pad ring (run record Trial placement). The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north, centre
     - modem_data_i, modem_valid_i, core_clk, core_rst_n
   * - south, west of centre
     - dac_data_o[27:0] with dac_clk_o between lanes 13 and 14
   * - south, east of centre
     - fb_data_i[23:0] with fb_clk_i between lanes 11 and 12, fb_rst_n
   * - west, below the u bank
     - the APB port, apb_clk, apb_rst_n, irq
   * - east, below the y bank
     - scan_clk, scan_en, test_mode, scan_in[7:0], scan_out[7:0]

Signal pins are on met2 and met3. The block routes signals on met1 to met4
only, so the chip may route over it on met5 alone.

Supply
------

The supplies are VPWR and VGND, with the SRAMs' vccd1 and vssd1 joined to
them inside the block. The block's supply pins are its horizontal met5 straps,
1.6 µm wide at a pitch of about 27 µm, which the chip's grid must contact. The
static IR drop budget of 3% of each rail is for the block alone, and the
chip's own drop adds to it.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Note
   * - core_clk
     - 11.111 ns
     - master of the transmit path, the adaptation and the SRAMs
   * - dac_clk_o
     - 11.111 ns
     - generated on its port from core_clk, divide by 1, forwarded with the
       DAC data
   * - fb_clk_i
     - 11.111 ns
     - from the transceiver with the feedback data, asynchronous, up to
       ±1,000 ppm from core_clk
   * - apb_clk
     - 25.0 ns
     - asynchronous
   * - scan_clk
     - 40.0 ns
     - shift mode only

The constraints are constraints/func.sdc for the functional mode and
constraints/shift.sdc for scan shift. Port budgets count from the mean clock
arrival at the block's registers, or from the forwarded clock's pin for the DAC
and feedback ports. The DAC data leave the pins between 0.65 ns (ff) and
3.56 ns (ss) after the dac_clk_o edge, so the pad ring and package must keep
the 7.2 ns output delay and the 0.6 ns hold that those figures assume. The
per-lane timing sheet at both corners is written by the port sheet script from
the routed database.

Test
----

test_mode = 1 selects scan_clk at the roots of core_clk, fb_clk_i and
apb_clk, holds the resets inactive and disables the SRAMs. The block has eight
scan chains from scan_in[i] to scan_out[i], stitched by placement, with
lockup latches where a chain changes clock tree. scan_en is a scan_clk input
with its own buffer tree.

Status
------

The block is not signed off. The flow runs from synthesis to the GDS, and the
whole sign-off of the four-term layout leaves slew and DRC open (run record
Four-term pass). The LEF abstract and the Liberty views at ss_100C_1v60 and
ff_n40C_1v95 of that layout are in handoff/. The abstract blocks every layer
that the block uses, so the top routes no wire over it. The GDS, netlist, SPEF
and SDC are built by make signoff into build/dpd/final/. None of these is
released until a run is signed off.
