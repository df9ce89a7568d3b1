Macro rows and the band crossing
================================

Runs: ``make place`` on the trial netlist (RTL of commit a36d1c7), first with the four macro rows of the floorplan as planned, then with the rearranged rows that the flow now uses. Both at the same core (2202.24 x 1693.44 um, 62% utilization, 1.30:1).

The planned rows assumed a 2.56 mm core, which left a channel at each end of the back-to-back rows 2 and 3. With the measured cell area the core is 2.2 mm wide, and three 0.7 mm banks fill a row from edge to edge. About 680 nets (the broadcast, the normalizer's bank writes and the lane results) must cross from the northern band to the southern one, and with no channel they cross over the banks, where only Metal5 is free and the grid straps take part of it. Placement looked clean, but global routing did not::

    as planned:  17,053 gcell edges short of free tracks, peak 251% over row 2
    rearranged:   3,062 edges over the adjusted capacity, all with free tracks

The rearranged floorplan keeps three lane banks at the north edge, facing south, and puts the other eight banks in two back-to-back pairs of two, flush with the east edge: the row bank and lane bank 3 facing north with lane banks 4 and 5 facing south, then lane banks 6 and 7 facing north with the two shadow banks facing south. This opens 791 um on the west side for the front end and for every crossing, beside the input pins.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placed WNS / TNS (ns)
     - Global route
     - WNS at global route, route parasitics (ns)
   * - Four rows as planned
     - +0.14 / 0
     - 17,053 edges short
     - -2.34 (combiner lane select)
   * - Two pairs flush east
     - +0.21 / 0
     - no edge short of tracks
     - -4.16 (run enable to lanes 1 to 3, BIST read mux)

The worse slack of the second floorplan at global route comes from the long nets before repair: the run enable leaves the stall register at the east edge for every lane, and the BIST read mux gathers all eleven banks. Both are repaired in the clock-tree and routing stages. The figures at global route are estimates before that repair.
