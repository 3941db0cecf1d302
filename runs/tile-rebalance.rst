Tile multiply rebalance
=======================

After the clock tree the trial tile failed inside its lanes, derotators
and window by up to 33 ps (see :doc:`tile-trial`). Commit b7a0de6 ends the
first register of every multiply step in carry-save words, so that the
second stage is one two-word add, and forms a*a - b*b as one product.

.. list-table::
   :header-rows: 1

   * - figure
     - before (acbd95d)
     - after (b7a0de6)
   * - synthesized cells, committed flow
     - 33,754
     - 34,476
   * - flops
     - 4,299
     - 4,349
   * - placed WNS / TNS, committed flow
     - -12.1 / -147 ps
     - -17.1 / -1,947 ps
   * - internal worst after the tree, committed flow
     - -32.6 ps (386 endpoints)
     - -35.0 ps (405 endpoints)
   * - internal worst after the tree, routing flow under way
     - -18.5 ps (12 endpoints)
     - -9.4 ps (one, CORDIC stage 17)
   * - SLVT after the tree, routing flow under way
     - 34.0%
     - 20.6%

The committed flow's repair stops at the worst path, which is a port path
it cannot mend, so the gain shows only with the repair of the routing flow
under way, which goes on past such ends. Synthesis also builds every stage
to a relaxed target when a register-to-port path is out of reach by its
estimate of the tree, which the constraints still have to address. The
worst placed paths are the wrap port paths, whose logic did not change.
The routing-flow figures were not made by a committed flow and are
estimates of what it will give.
