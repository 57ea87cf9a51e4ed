Runs
====

One line for each run that decided something. Figures come from the flow's
reports at the slow corner with ideal clocks (no clock tree yet), so hold,
routing overflow and DRC have not been measured. Areas are the core area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, 64 entries
     - before 3b6291c (RTL being written)
     - synthesis
     - -222 (estimate)
     - not measured
     - not measured
     - not routed
     - not routed
     - 11,311 (cells)
     - record Sizing
   * - sizing at 48, 52 and 64 entries
     - cdc58fb
     - synthesis
     - +6, +15, -230 (estimates)
     - not measured
     - not measured
     - not routed
     - not routed
     - 8,426, 8,980, 10,933 (cells)
     - record Sizing
   * - placement, 64 entries
     - 516b300 with later RTL edits
     - detailed placement
     - -117.4
     - -28.2
     - not measured
     - not routed
     - not routed
     - about 24,400
     - record Placement
   * - placement, 48 entries
     - d1cd821
     - detailed placement
     - -38.1
     - -4.31
     - not measured
     - not routed
     - not routed
     - 19,285
     - record Placement
