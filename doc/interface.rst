DPD block interface
===================

This is what the block shows at its ports and registers. Number formats,
pipeline timing, the adaptation sequence and the resets' effects are given in
the specification (doc/plan.rst), and each is stated there once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - core clock, 90 MHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - modem_data_i
     - in
     - 24
     - core_clk
     - sample {I[11:0], Q[11:0]}, Q1.11
   * - modem_valid_i
     - in
     - 1
     - core_clk
     - sample valid; low gives a zero sample
   * - dac_data_o
     - out
     - 28
     - dac_clk_o
     - DAC word {I[13:0], Q[13:0]}, Q1.13, sampled on the rising edge of dac_clk_o
   * - dac_clk_o
     - out
     - 1
     -
     - forwarded clock, core_clk divided by 1
   * - fb_clk_i
     - in
     - 1
     -
     - feedback clock, forwarded by the transceiver with the data
   * - fb_rst_n
     - in
     - 1
     - asynchronous
     - feedback reset, active low
   * - fb_data_i
     - in
     - 24
     - fb_clk_i
     - feedback sample {I[11:0], Q[11:0]}, Q1.11, launched on the rising edge
       of fb_clk_i
   * - apb_clk
     - in
     - 1
     -
     - APB clock, 40 MHz
   * - apb_rst_n
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_clk
     - APB3 control
   * - apb_paddr
     - in
     - 16
     - apb_clk
     - byte address
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - read data, valid with apb_pready
   * - apb_pready
     - out
     - 1
     - apb_clk
     - transfer complete
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - transfer error, valid with apb_pready
   * - irq
     - out
     - 1
     - apb_clk
     - interrupt, a level: CTRL.IRQ_EN and any bit of EVENTS
   * - scan_clk
     - in
     - 1
     -
     - scan clock, 25 MHz, shift mode only
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk at every clock root, holds the resets inactive and
       disables the SRAMs
   * - scan_in
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - scan chain outputs; 0 while test_mode is 0

In functional mode test_mode and scan_en are held at 0.

APB transfers
-------------

The slave follows APB3. The bridge holds PREADY low from the access phase
until the core side has answered, which takes about six apb_clk cycles for a
register and a few more for an SRAM word. PRDATA and PSLVERR are valid in the
cycle in which PREADY is high, and PRDATA is 0 on a write and on an error. Only
word accesses exist: apb_paddr[1:0] other than 0, an address outside the map,
a write to a read-only location and a write of an illegal value complete with
PSLVERR and change nothing.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x445044nn
     - [7:0] NUM_TERMS (nn)
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] START, [1] LOOP, [2] IRQ_EN
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [3:1] PHASE, [8:4] ACTIVE_STEP, [9] LOADED, [10] SWAP_ARMED,
       [11] LOAD_BUSY
   * - 0x000C
     - EVENTS
     - W1C
     - 0
     - [0] DONE, [1] SLIP, [2] FB_RESET, [3] FIFO_TIMEOUT, [4] STEP_CHANGED,
       [5] LAG_EDGE
   * - 0x0010
     - POWER_STEP
     - RW
     - 0
     - [4:0] step
   * - 0x0014
     - N_CORR
     - RW
     - 512
     - [9:0] samples in each correlation window, 1 to 512
   * - 0x0018
     - LAG_OFFSET
     - RW
     - 0
     - [8:0] first lag of the window, 0 to 400
   * - 0x001C
     - MU_SHIFT
     - RW
     - 9
     - [4:0] step size shift
   * - 0x0020
     - ALIGN_A
     - RO
     - 0
     - [31:0] dA, sign-extended, in units of 2^-10 sample
   * - 0x0024
     - ALIGN_B
     - RO
     - 0
     - [31:0] dB, as ALIGN_A
   * - 0x0028
     - BLOCK_COUNT
     - RO
     - 
     - [10:0] block counter in the cycle in which the read is executed
   * - 0x002C
     - FIFO_STATUS
     - mixed
     - 0
     - [0] OVERFLOW (W1C), [1] UNDERFLOW (W1C), [2] RUNNING (RO), [8:4]
       LEVEL (RO)
   * - 0x0030
     - ADAPT_COUNT
     - RO
     - 0
     - [15:0] adaptations that reached UPDATE, wrapping
   * - 0x0040 + 4k
     - ACTIVE_W0 to ACTIVE_W5
     - RO
     - identity
     - active weight k, {re, im}; 0 for k >= NUM_TERMS
   * - 0x1000 + 4i
     - WEIGHT_RAM
     - RW
     - none
     - weight SRAM word i, 0 to 255
   * - 0x2000 + 4n
     - U_BANK
     - RO
     - none
     - [27:0] u bank word n, 0 to 2,047
   * - 0x4000 + 4n
     - Y_BANK
     - RO
     - none
     - [23:0] y bank word n, 0 to 2,047

Fields not listed read 0 and ignore writes. Read-only fields of FIFO_STATUS
ignore writes.

CTRL.START is written as 1 to start one adaptation and always reads 0. It is
ignored while BUSY is 1. CTRL.LOOP at 1 starts an adaptation whenever the
sequencer is idle, and clearing it ends the loop after the adaptation in
progress. STATUS.PHASE gives the phase codes of the specification, and BUSY
is 1 whenever PHASE is not 0. ACTIVE_STEP is the step whose set is active and
LOADED is 1 once any set has been swapped in since the core reset. SWAP_ARMED
is 1 from the end of a load until the swap, and LOAD_BUSY while a load runs or
waits.

A write to POWER_STEP stores the step and starts a load, even when the value
is unchanged. N_CORR, LAG_OFFSET and MU_SHIFT are read by the sequencer in
LATCH, so a write takes effect with the next adaptation. A write of 0 or above
512 to N_CORR, or above 400 to LAG_OFFSET, completes with PSLVERR and is not
stored. Only the field's bits are judged, since other bits are ignored.

WEIGHT_RAM, U_BANK and Y_BANK are served only while the sequencer is idle.
While BUSY is 1 an access to them completes with PSLVERR and changes nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - an APB access to WEIGHT_RAM, U_BANK or Y_BANK, and the sequencer leaving
       IDLE (START or LOOP)
     - the one executed first wins. An access executed while PHASE is 0 is
       served, and the sequencer leaves IDLE only after it. An access executed
       after the sequencer has left IDLE completes with PSLVERR.
   * - an APB access to WEIGHT_RAM and a POWER_STEP load
     - the access waits with PREADY low until the load has read its last word,
       so the load sees the words as they were before the access
   * - a POWER_STEP load and the sequencer's LATCH or UPDATE
     - the sequencer is served first and the load waits. A load that has
       started finishes before the sequencer begins LATCH or UPDATE.
   * - a POWER_STEP write and a load in progress or an armed swap
     - both are cancelled and a load of the new step starts
   * - a POWER_STEP write of another step from LATCH to the end of the
       capture
     - the block is invalid (STEP_CHANGED), and the load goes ahead. A write
       of the latched step itself only reloads that step's set.
   * - a POWER_STEP write after the capture and before UPDATE
     - UPDATE writes the latched step's words and loads the shadow set only if
       POWER_STEP equals the latched step at that time
   * - a load finishing and a block boundary
     - the swap takes place at the end of a boundary cycle only if it was
       armed during that cycle; a load that ends at that edge waits for the
       next boundary
   * - a POWER_STEP write in the boundary cycle of an armed swap
     - the swap takes place at the end of that cycle, and the load of the new
       step starts after it
   * - an update with POWER_STEP equal to the latched step while a load
       waits
     - the update writes the SRAM and loads the shadow set without arming the
       swap, and the waiting load then reads the updated words and arms it
   * - CTRL.START while BUSY is 1
     - ignored
   * - CTRL.LOOP cleared by a write executed in the IDLE cycle between two
       adaptations
     - the next adaptation starts, and the loop ends after it
   * - a write of 1 to an EVENTS or FIFO_STATUS flag and the same flag set by
       hardware in that cycle
     - the flag stays set (the flag reads 1 from the next cycle)
   * - a write of N_CORR, LAG_OFFSET or MU_SHIFT during an adaptation
     - stored, used from the next LATCH

Transfers and resets
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - an access while the core reset is seen in apb_clk
     - completes at once with PSLVERR; nothing is executed
   * - a core reset while a request is on its way, before the core side has
       executed it
     - completes with PSLVERR and is not executed, not even after the reset
   * - a core reset after the core side has executed the request
     - the access completes with the true PRDATA and PSLVERR if the
       acknowledge had reached the bridge, and with PSLVERR otherwise; a write
       is applied at most once
   * - an APB reset during a transfer
     - the transfer ends with the reset; a request already passed to the core
       side is executed there and its result dropped
   * - the first access after the APB reset ends
     - waits until any acknowledge from before the reset has fallen, then runs
       as usual
   * - the first access after the core reset ends
     - runs as usual once the bridge sees the core out of reset; before that it
       completes with PSLVERR
   * - a feedback reset
     - no effect on APB

The modem port discards samples while the core reset is asserted inside the
block, and the DAC port carries zeros. The feedback port writes nothing into
the FIFO while the feedback reset is asserted.
