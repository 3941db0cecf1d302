Runs
====

Every run that decided something has a record beside this table, and
:doc:`checks-first` gives the first figures of the project's own checks. Slacks
are at SS with 5% OCV and 20 ps setup uncertainty (hold at SS and FF from
the clock tree on). Placement and clock-tree figures use estimated wires;
global-route figures use the router's estimates; none is extracted. Figures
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
