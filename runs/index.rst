Runs
====

Every run that decided something has a record beside this table,
:doc:`checks-first` gives the first figures of the project's own checks,
:doc:`first-full-pass` takes both levels to GDS and sign-off, and
:doc:`closure` takes them to the clean ``make signoff`` of release 1.0,
:doc:`release-1.1` repeats that run with the corrected limits and the
register files' read check, to SIGNOFF PASS at both levels, and
:doc:`eco-1` makes the first change to that design as an ECO on the top's
database (release 1.2). :doc:`release-2.0` lays both levels out again with
spare cells and closes them, to SIGNOFF PASS at both levels in the release
run of commit fe551f3, and :doc:`metal-trial` makes one change in metal
alone on a copy of that top. :doc:`eco-2` makes release 2.1 from it in
metal alone (``SLIP_OFF``, revision 2), and :doc:`eco-3` makes release 2.2
from release 2.1 in metal alone (the handshake outputs held low in the AXI
reset, revision 3).
``signoff.csv`` holds the figures that the last whole sign-off run of
each level recorded. Slacks are at SS with 5% OCV and 20 ps setup uncertainty (hold at SS and FF from
the clock tree on). Placement and clock-tree figures use estimated wires;
global-route figures use the router's estimates, and detailed-route
figures extracted wires; all are the router's own, and the hold column
there is the worse of SS and FF. Figures
that involve the SRAMs rest on their typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`tile-trial`
     - cpr_tile
     - e9641e0
     - placement
     - -12.1
     - -147
     - +28.5
     - 
     - 
     - 5,461
   * - :doc:`tile-trial`
     - cpr_tile
     - e9641e0
     - clock tree
     - -41.0
     - -13,595
     - +0.8
     - 
     - 
     - 
   * - :doc:`tile-trial`
     - cpr_tile
     - e9641e0
     - global route
     - -37.9
     - -12,032
     - +0.5
     - 0
     - 
     - 
   * - :doc:`tile-rebalance`
     - cpr_tile
     - b7a0de6
     - placement
     - -17.1
     - -1,947
     - +28.6
     - 
     - 
     - 
   * - :doc:`top-trial`
     - louvar_cpr
     - 05e58ec
     - placement
     - +30.5
     - 0
     - +3.9
     - 
     - 
     - 
   * - :doc:`top-trial`
     - louvar_cpr
     - 05e58ec
     - clock tree
     - +6.5
     - 0
     - +0.8
     - 
     - 
     - 
   * - :doc:`top-trial`
     - louvar_cpr
     - 05e58ec
     - global route
     - +3.1
     - 0
     - +0.7
     - 0
     - 
     - 
   * - :doc:`first-full-pass`
     - cpr_tile
     - 0752c94
     - detailed route
     - -17.0
     - -1,077
     - +15.1
     - 0
     - 0
     - 5,815
   * - :doc:`first-full-pass`
     - louvar_cpr
     - 194b50a
     - detailed route
     - +26.7
     - 0
     - +10.1
     - 0
     - 0
     - 72,963 (with the tiles and register files)
   * - :doc:`closure`
     - cpr_tile
     - b5f31e4
     - detailed route
     - -4.1
     - -43
     - +8.2
     - 0
     - 0
     - 5,681
   * - :doc:`closure`
     - louvar_cpr
     - b5f31e4
     - detailed route
     - +5.4
     - 0
     - +10.1
     - 0 (2 gcell edges over the adjusted capacity, within their tracks)
     - 0
     - 2,974 (its own cells)
   * - :doc:`release-1.1`
     - cpr_tile
     - afa77ec
     - detailed route
     - -4.1
     - -43
     - +8.2
     - 0
     - 0
     - 5,681
   * - :doc:`release-1.1`
     - louvar_cpr
     - afa77ec
     - detailed route
     - +5.4
     - 0
     - +10.1
     - 0 (2 gcell edges over the adjusted capacity, within their tracks)
     - 0
     - 2,974 (its own cells)
   * - :doc:`eco-1`
     - louvar_cpr (ECO 1)
     - 34c4655
     - detailed route
     - +5.4
     - 0
     - +10.1
     - 0 (incremental route of 68 nets)
     - 0
     - 2,977 (its own cells)
   * - :doc:`release-2.0`
     - cpr_tile
     - a1c5a9f; fe551f3 gives the same layout
     - detailed route
     - +0.8
     - 0
     - +9.3
     - not recorded
     - 0
     - 5,760
   * - :doc:`release-2.0`
     - louvar_cpr
     - fe551f3
     - detailed route
     - +12.1
     - 0
     - +5.2
     - not recorded
     - 0
     - 3,001 (its own cells, sign-off's figure)
   * - :doc:`metal-trial`
     - louvar_cpr (copy)
     - fe551f3
     - detailed route
     - +12.1
     - 0
     - +5.2
     - 0 (incremental route of 8 nets)
     - 0
     - unchanged
   * - :doc:`eco-2`
     - louvar_cpr (ECO 2)
     - 748e8e4
     - detailed route
     - +12.0
     - 0
     - +4.9
     - 0 (incremental route of the edit's 36 nets; 81 rewired)
     - 0
     - unchanged (3,001)
   * - :doc:`eco-3`
     - louvar_cpr (ECO 3)
     - b948114
     - detailed route
     - +8.5
     - 0
     - +4.9
     - 0 (incremental route of the edit's 23 nets; none other rewired)
     - 0
     - unchanged (3,001)
