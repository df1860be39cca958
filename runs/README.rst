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
     - over adjusted capacity only
     - 12 (npc.2, m3.7)
     - 644,708 (68,945 cells)
     - Four-term pass
