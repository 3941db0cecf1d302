First run of the own checks
===========================

The project's own checks ran for the first time on the databases of the
first full pass: the tile's filled database (extracted) and the top's
globally routed database (global-route estimates), as they stood after
commit 46c929c. Both databases were then still changing, so these figures
mark where the design stood and not a sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - tile
     - top
   * - hold buffers (``scripts/check_shares.py``)
     - under 7% of cell area
     - 1.65%
     - 11.2%
   * - SLVT (``scripts/check_shares.py``)
     - at most 35% of cells
     - 42.2%
     - 13.9%
   * - flat setup, tile to tile, SS (``scripts/flat_timing.py``)
     - not negative
     - +41.1 ps (wrap segment, tile 7 to the middle register)
     - 
   * - flat hold, tile to tile, FF
     - not negative
     - +6.7 ps (scan link in shift mode)
     - 
   * - pin offset across the channels
     - zero
     - 0.0 nm over 2,772 pin pairs
     - 
   * - insertion delay (``scripts/check_clock_tree.py``)
     - 650 ps ``clk``, 765 ps ``axi_clk``
     - ``clk`` 641.4 ps, ``axi_clk`` 589.2 ps
     - 
   * - skew, flat
     - 120 ps
     - ``clk`` 149.8 ps, ``axi_clk`` 11.2 ps
     - 
   * - scan shift (``tools/scan_shift.sh``)
     - every chain shifts
     - 8 chains of 537 and 538
     - 8 chains through the row, 4 of 799

The top's own registers see ``clk`` at 491.6 to 589.2 ps and the tiles'
registers at 571.9 to 641.4 ps, so the top's tree is early against the
tiles' sinks: the top must be balanced against the tile's insertion delay
from a tile view with its tree built. The tile's SLVT share rose from
23.7% at synthesis to 40.6% at placement and 42.2% after repair, which the
flow's own count (taps and fillers included) did not show. The top's hold
buffers sit on the 640 symbol inputs. Each check failed once on a bad
input of its own (``--selftest``).
