Runs
====

Each row is one run of the flow. A record of each run that decided something
stands beside this table.

.. list-table::
   :header-rows: 1

   * - Date
     - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (µm², cells)
     - Record
   * - 2026-12-23
     - synthesis, NUM_TERMS 6, 5, 4
     - synthesis
     - -2.70, -2.30, -2.15 (ideal, before repair)
     -
     -
     -
     -
     - 533,906 / 483,432 / 416,404
     - Size at the first synthesis
   * - 2026-12-23
     - six terms
     - detailed placement
     - -0.28
     - -4.04
     - not timed
     - not routed
     - not routed
     - 573,584 (scan flops)
     - Trial placement
   * - 2026-12-23
     - four terms
     - detailed placement
     - -0.33
     - -2.17
     - not timed
     - not routed
     - not routed
     - 452,209
     - Trial placement
   * - 2026-12-23
     - four terms, density 0.40
     - detailed placement
     - -0.21
     - -1.49
     - not timed
     - not routed
     - not routed
     - 452,209
     - Trial placement
   * - 2026-12-23
     - first full pass, six-term placement at density 0.40
     - routed, GDS
     - +0.03 (func, ss)
     -
     - -1.54 (shift, ss)
     - 0
     - 0 router markers
     - 801,215 (after repair)
     - First full pass
   * - 2026-12-23
     - four terms, final
     - GDS, views
     - +0.027
     - 0
     - +0.083
     - 30,963 tracks, 6.6% of the die over 100%
     - 12 (npc.2, m3.7)
     - 644,708 (68,945 cells)
     - Four-term pass
   * - 2026-12-23
     - placement trials at densities 0.40 to 0.20
     - global route
     - -0.269 to -0.519 (before repair at global route)
     - -0.285 to -1.245
     - +0.082 to +0.120 (ff)
     - 29,552 to 2,023 tracks
     - not routed
     - not measured
     - Closure, Placement
   * - 2026-12-23
     - first layout with the muxes at their pins
     - GDS, sign-off slack and electrical
     - -3.498 (func, ss)
     - -62.92
     - +0.091
     - 34,431 tracks, 5.8% of the die over 100%
     - 0 router markers
     - not measured
     - Closure, Port budgets and hold
   * - 2026-12-23
     - closing run, commit 0393eba
     - GDS, views, whole sign-off
     - +0.280 (func, ss)
     - 0
     - +0.028 (shift, ff)
     - 5,114 tracks, 0.1% of the die over 100%
     - 0
     - 634,979 (81,064 cells)
     - Closure
   * - 2026-12-23
     - Release 1.0, clean clone of commit 6786b8f
     - GDS, views, whole sign-off with --release
     - +0.280 (func, ss)
     - 0
     - +0.028 (shift, ff)
     - 5,114 tracks, 0.1% of the die over 100%
     - 0
     - 634,979 (81,064 cells)
     - Release 1.0
   * - 2026-12-24
     - ECO 1.1 on the final layout of 1.0
     - GDS, views, whole sign-off
     - +0.280 (func, ss)
     - 0
     - +0.030 (shift, ff)
     - 16 nets routed alone, 0 router markers
     - 0
     - 634,997 (81,067 cells)
     - ECO 1.1
   * - 2026-12-24
     - Release 1.1, clean clone brought to commit bb2ce7a
     - both layouts, views, both whole sign-offs with --record, then --release of 1.1
     - +0.280 (func, ss)
     - 0
     - +0.030 (shift, ff)
     - as ECO 1.1
     - 0
     - 634,997 (81,067 cells)
     - Release 1.1
   * - 2026-12-24
     - ECO 1.2 on the final layout of 1.1, SRAM views of each corner
     - GDS, views, whole sign-off (SIGNOFF FAIL: SRAM output slews)
     - +0.164 (func, ss)
     - 0
     - +0.030 (shift, ff)
     - 4 nets routed alone, 0 router markers
     - 0
     - 6.3501e+05 (sign-off's figure), ECO 1.1 and two buf_4
     - SRAM path classes 1.2
   * - 2026-12-25
     - releases 1.0, 1.1 and 1.2 signed off again, working build
     - whole sign-offs (1.0, 1.1 PASS; 1.2 OPEN on its pending rows)
     - +0.280 (1.0, 1.1); +0.164 (1.2; func, ss)
     - 0
     - +0.028, +0.030, +0.030 (shift, ff)
     - as their layouts
     - 0
     - as their layouts
     - Releases signed off again, and the SRAM views' open checks tried again
   * - 2026-12-26
     - first layout of 1.3: the flow of 1.0 with the mux2_4 from the tree stage
     - GDS
     - -1.184 (dac_clk_o, router's timing, ss)
     - -1.184
     - +0.136 (shift, ff)
     - 0 router markers
     - 0
     - not taken (core_clk tree failed the clock report)
     - Release 1.3
   * - 2026-12-26
     - 250 µm clusters, DAC leaf 0.15 ns ahead of the mean
     - GDS, clock report, port sheet
     - +0.143 (func, ss)
     - 0
     - -0.093 (shift, ss, at dac_clk_o)
     - 0 router markers
     - 0
     - not taken
     - Release 1.3
   * - 2026-12-26
     - 250 µm clusters, 0.25 ns slew aim, working build
     - GDS, views, own checks, whole sign-off (SIGNOFF FAIL: electrical, 5 tied SRAM pins over the slew limit)
     - +0.328 (func, ss)
     - 0
     - +0.111 (shift, ff)
     - 0 router markers
     - 0
     - 678,982 (90,371 cells)
     - Release 1.3
   * - 2026-12-26
     - tie cells for every SRAM's constant pins on repeater nets, clean clone
     - GDS, views, whole sign-off stopped once antenna had failed (u_ybank0's tie net)
     - +0.328 (func, ss)
     - 0
     - +0.111 (shift, ff)
     - 0 router markers
     - not run
     - as above, 9 ties added
     - Release 1.3
   * - 2026-12-26
     - Release 1.3, clean clone of commit 26c8442, tie ECO on the one net over 800 µm
     - GDS, views, own checks, whole sign-off with --record (SIGNOFF PASS, 30 passed)
     - +0.328 (func, ss)
     - 0
     - +0.111 (shift, ff)
     - 0 router markers
     - 0
     - 678,986 (90,372 cells)
     - Release 1.3
