Top trial netlist
=================

The top RTL was synthesized with the tiles and SRAMs as black boxes,
placed on the designed floorplan and taken through the clock tree and
global route, with the flow at commit 05e58ec. The tile views were those
of the tile's placed database, with an ideal clock inside the tile.

The top's own logic came to 11,082 cells at synthesis, half the plan's
22,000, and 20,908 after placement with its 1,400 port buffers, tie cells
and repair. With eight tiles of 33,754 cells the block holds about
281,000 cells. The planned size of the top's own logic is corrected to
11,000 cells at synthesis; the function is complete, and nothing was cut
to reach it.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - cells
     - hold buffers (area)
     - SLVT
   * - placement
     - +30.5
     - +3.9
     - 20,908
     - 
     - 18.5%
   * - clock tree
     - +6.5
     - +0.8
     - 24,082
     - 3,005 (8.2%)
     - 13.3%
   * - global route
     - +3.1
     - +0.7
     - 24,241
     - 3,157 (8.3%)
     - 16.1%

The worst setup paths at placement were the pilot multiply in the slip
detector (+30.5 ps), the slip counters (+32.1 ps) and the quadrant state
from the tiles' increments (+47.7 ps).

Hold repair added over 3,000 buffers, 8.2% of the cell area against the
7% target, almost all on the 640 symbol inputs. The minimum input delay is
0 from the mean clock arrival of a tree of about 480 ps, and the input
registers' clocks arrive near that mean, so each input needs 30 to 60 ps.
The fix under way clocks the input registers early on purpose, since the
input paths have several hundred ps of setup slack.
