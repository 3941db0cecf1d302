Release 2.0 record
==================

Release 2.0 is the next full-layer revision of the block: the function of
revision 1 (``INFO`` 0x01042105) with ECO 1 in the sources, a revision
field that a metal change can set, and spare cells at both levels, laid
out and closed again. This record covers the layout and sign-off work on
main up to commit 4687c22 and the sign-off runs on its working build. The
release runs themselves (one ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout, ``--release`` at both levels, ``make handoff``) have not
been made yet; section Not done lists them.

What changed
------------

* Sources. The lock holds release 1.2's bench. ECO 1's RTL and model
  changes are applied in place and its patches, stage and configuration
  left main; ``make equiv-release`` proves the top's RTL equal to release
  1.2's patched RTL (7,311 points each way) and the tile's RTL is release
  1.2's file for file. ``INFO[31:24]`` comes from ``cpr_revision``, eight
  pairs of tie cells beside the slave.
* Spare cells, created after global placement by ``flow/common/spares.tcl``
  (plan, section Spare cells).
* The layout stages time the ports as sign-off does: each corner's
  reference register picked on the stage's wires, the timer taking a
  gate's inputs one at a time, -max output delays without the router's
  reconvergence credit, and the views written with the same settings.
* Tile: placement works against a wrap slot bound and slot output delays
  8 ps tighter than the constraints, and the slot registers still short
  after the routed repair get a late clock buffer (2 registers).
* Top: spare flops hung on the nearest leaf after the tree, hold repair
  with the kit's delay cells at a margin of 5 ps, a faster divider clock
  path, and the divider's level and the slip clear register's leaf chosen
  by timing.
* Hand-off constraints written from the final database per mode and
  corner, standing alone, and ``make handoff-timing``; ``make unit``;
  eleven standing ``[[fault]]`` entries; ``make metal-trial``.

Spares
------

From ``make check-final`` on the filled layouts of the working build:

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - places
   * - ``cpr_tile``
     - 21
     - 294
     - 3 x 7 grid; every core cell within 13.8 um of a cluster (limit 15)
   * - ``louvar_cpr``
     - 11
     - 154
     - 20 gates and 4 flops within 30 um of each of ``u_axi``, ``u_slip``
       and ``u_quadrant``; south 2, north 2, east 1

Every spare gate's inputs are on its cluster's tie nets, no spare output
has a load, no spare is SLVT, every spare flop is on a scan chain, and the
revision field reads 0x01 with each bit's two tie cells side by side.

Trials that failed
------------------

Timed as sign-off times it, the first tile with spares missed by 5.3 ps on
the wrap slots into the exchange registers and 7.3 ps on a slot pass (the
router's own timer had read -14.1 ps). Each trial below was one layout of
the tile from the same global placement; figures are the flow's at fill
unless named as sign-off's.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - late clock (BUFx2) on every slot end under 10 ps after the tree
     - sign-off setup +0.56 ps, but 56 port registers up to 43.5 ps from
       the mean (limit 33.3) and 5 ps of hold
   * - late clock (BUFx6f) on every end under the setup margin, 78
       registers, listed as clocked apart
     - sign-off +5.51 ps setup, +12.67 ps hold; the tile's clock insertion
       rose from 170 to 194 ps at SS, and the top's tree came out 95 to
       120 ps deeper, with hold buffers at 7.99% to 10.78% of the top's
       cell area and a divider hold path at -31 ps
   * - bound 8 ps tighter at every stage
     - -4.25 ps on the pass ``wb_wrap_in[8]`` to ``wb_wrap_out[8]``
   * - bound and slot outputs 8 ps tighter at every stage
     - -5.25 ps, new misses on ``wb_sum1_out``
   * - bound tighter from the tree on only
     - -6.14 ps on the exchange registers
   * - bound tighter at placement only
     - -7.92 ps on the same pass
   * - bound and slot outputs tighter at placement, no late clock
     - -4.27 ps on two exchange registers
   * - the same, and a late clock after the routed repair (kept)
     - +0.84 ps in the flow, sign-off +1.38 ps

At the top, with the tile kept, the core tree came out about 100 ps
shallower than release 1.2's while the AXI clock's way through the divider
stayed as long, and the slip clear strobe's paths into the slip counters
missed by up to 57.7 ps. Stronger cells on the divider's clock path, and
the divider's tree level and the slip clear register's leaf chosen by
timing, brought them to +14.03 ps in the flow. Hold repair with plain
buffers at the old 10 ps margin took 7.99% to 10.78% of the top's cell
area; with the kit's delay cells at 5 ps, 2.7% to 4.0%.

The whole sign-off of the top of commit a1c5a9f then failed two items,
which the flow does not see: the divider register's bare clock pin on a
far tree net read 75.7 ps of slew at TT (60 allowed), and in shift 40 of
the AXI registers' data pins missed hold at FF by up to 7.1 ps, since the
shift pass of hold repair left every data pin out. A clock buffer beside
the divider and the AXI data pins in the shift pass (commit 4687c22)
were meant to answer both. Before that, the top with the symbol input
registers 40 ps early read a flat ``clk`` skew of 121.5 ps, over the 120
allowed, with two of the tile's late wrap registers as the latest; at 36
ps (commit a1c5a9f) it read 113.0 ps, and 99.1 ps on commit 4687c22's.

The whole run of commit 4687c22's top failed again (figures below): the
buffer now takes the long wire from a far tree net at its input (388 ps
of slew, 320 allowed), two paths from ``rst_n`` into the slip counters
missed setup by 4.3 ps, which the flow read at over +5 ps, and seven AXI
data pins still missed hold in shift by up to 6.6 ps, which the flow had
repaired to its 5 ps margin. The layout stages give a path from an input
port a reconvergence credit between the reference register and the
capturing register that sign-off does not give, which matches those
gaps. A trial that took the divider's net within 80 um, repaired setup to
10 ps and aimed the shift pass 15 ps past the hold margin took the hold
buffers to 8.59% of the top's cell area, over the 7% allowed, and read
+1.71 ps of setup in the flow; it was dropped, and main stays at commit
4687c22's flow.

Figures
-------

Tile: the whole sign-off run of the working build of commit 502100c with
``--record`` (``build/cpr_tile/signoff_full``), SIGNOFF PASS with 27
checks passed. Release 1.2's figures are its release run's.

.. list-table::
   :header-rows: 1

   * - ``cpr_tile``
     - release 1.2
     - release 2.0 work
   * - setup SS / FF, func (ps)
     - +0.08 / +44.90
     - +1.38 / +41.36
   * - hold SS / FF, func (ps)
     - +27.40 / +14.58
     - +7.18 / +10.84
   * - setup SS, shift (ps)
     - +2,429.0
     - +2,446.1
   * - cells at synthesis, placed
     - 33,944, 39,611
     - 33,944, 39,587
   * - cell area, utilization
     - 5,681.0 um2, 71.7%
     - 5,760.4 um2, 72.7%
   * - power at TT (mW)
     - 31.63
     - 32.61
   * - clock skew, latency (ps)
     - 15.0, 172.8
     - 25.5, 175.4
   * - hold buffers, SLVT (own check)
     - 3.16%, 20.40%
     - 3.00%, 26.01%
   * - IR drop
     - 0.55%
     - 0.55%

Top: the whole sign-off run of the working build of commit 4687c22 with
``--record``, stopped after 24 checks to try a fix of its failures, which
did not hold (section Trials that failed). It failed ``slack`` and
``electrical``, and passed ``lock``, ``size``, ``structure``, ``design``,
``equiv``, ``bench``, ``placement``, ``coverage``, ``gatesim``, ``grid``,
``parasitics``, ``corners``, ``power``, ``crossings``, ``lvs`` and ``rtl``.
The slacks below are the worst of its timing reports::

   FAIL  slack        34 of 36 items passed, 649 s
           fail setup/func/SS: -0.00431 ns (at least 0), rst_n to u_slip.slip_plus[7]$_DFFE_PP_/D; 2 of 10753 endpoints miss, by 0.005534 ns in all
           fail hold/shift/FF: -0.006613 ns (at least 0), s_axi_arvalid to u_axi.s_axi_rdata[14]$_DFFE_PP_/D; 7 of 10765 endpoints miss, by 0.02841 ns in all
   FAIL  electrical   7 of 13 items passed, 648 s
           fail slew/func/SS: 1 pins over; worst divider_clock_buffer/A 0.3879 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - ``louvar_cpr``
     - release 1.2
     - release 2.0 work
   * - setup SS / FF, func (ps)
     - +11.74 / +191.78
     - -4.31 / +151.02
   * - hold SS / FF, func (ps)
     - +16.08 / +4.61
     - +21.03 / +2.37
   * - hold SS / FF, shift (ps)
     - +12.25 / +3.59
     - +21.03 / -6.61
   * - cells at synthesis, placed
     - 11,064, 22,940
     - 11,196, not read
   * - cell area, utilization
     - 2,974.0 um2, 65.3%
     - 3,521 um2 of its own cells, 65% (the router's report)
   * - power at TT, block (mW)
     - 386.0
     - not read (the run stopped first)
   * - flat ``clk`` skew, insertion (ps)
     - 112.9, 509.0
     - 99.1, 541.2
   * - hold buffers, SLVT (own check)
     - 3.95%, 13.36%
     - 4.02%, 14.95%
   * - IR drop (sign-off)
     - 1.43%
     - not run

DRC draws
---------

Sign-off's ``drc`` checks a sample of 10 um windows. Further draws with
``--seed`` on the same layouts, each with its own ``--out``, and the share
of the die that their windows' clipped layers cover together
(``scripts/drc_coverage.py``):

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - result
     - die covered together
   * - ``cpr_tile``
     - the whole run and seeds 2, 3 and 4 (36 windows each)
     - PASS in each
     - 49.1%, 71.4%, 82.0%, 88.5%
   * - ``louvar_cpr``
     - none on this layout (a draw on the layout of commit a1c5a9f was stopped with it)
     - not run
     - none

The windows' extents are read from the layers that their clip cut, so a
window reads about 10.7 um on a side and the shares are estimates.

Not done
--------

* The release runs: no ``make signoff SIGNOFF_ARGS=--record`` from a clean
  checkout with an empty build folder, no ``--release`` run at either
  level, no ``make handoff`` of the new layouts, no tag ``v2.0``. The
  figures above come from the working build, whose tile was built by an
  earlier make of the same flow and copied in.
* ``make handoff-timing`` ran on release 1.2's layouts only; not on these.
* Of ``make own-checks-selftest``, the self-tests of the shares, the flat
  clock tree, flat timing and the scan shift passed on these layouts, and
  CI ran those of the tile models, four-state and the read check; the IR
  self-test was not run, as it reads the top's sign-off report.
* The own IR check ran on neither level's new layout: it reads the top's sign-off report, which the stopped run did not write.
* No ATPG. The register file model is typical only.
