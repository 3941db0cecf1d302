Release 2.0 record
==================

Release 2.0 is the next full-layer revision of the block: the function of
revision 1 (``INFO`` 0x01042105) with ECO 1 in the sources, a revision
field that a metal change can set, and spare cells at both levels, laid
out and closed again. This record covers the work on main up to commit
fe551f3, which closed the top, and the release runs from a clean checkout
of that commit (section Release runs).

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
  by timing. Commit fe551f3: the divider's clock buffer and a buffer
  beside the slip clear register hang on their nets behind a BUFx16f for
  every 150 um of the way, chosen within 120 ps of slew; a hold pass of
  its own times the AXI inputs in shift as the shift constraints do; the
  routed repair aims at 12 ps of setup and repairs slew with 10% in hand.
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

The whole run of commit 4687c22's top failed again: the buffer now took
the long wire from a far tree net at its input (388 ps of slew, 320
allowed), two paths from ``rst_n`` into the slip counters missed setup by
4.3 ps, which the flow read at +5.13 ps, and seven AXI data pins still
missed hold in shift by up to 6.6 ps, which the flow had repaired to its
5 ps margin. That run's record put the gaps down to a reconvergence
credit on input paths; a probe of the same layout in the flow's timer then
showed none on either path. On the ``rst_n`` path sign-off read the same
reference register's clock 11 ps later and the data path about 2% slower
than the flow, and the flow's shift pass had timed the AXI inputs on
``axi_clk``, which the clock mux blocks in shift, so it read those ends
86 ps short and could not mend them within their functional setup. A
trial that took the divider's net within 80 um, repaired setup to 10 ps
and aimed the shift pass 15 ps past the hold margin took the hold buffers
to 8.59% of the top's cell area, over the 7% allowed, and read +1.71 ps
of setup in the flow; it was dropped.

Commit fe551f3 closed the top. Its trials, each a whole layout of the top
from synthesis with the tile kept; figures are the flow's at fill unless
named as sign-off's:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - a BUFx12 for every 100 um from the chosen tree net to the
       divider's buffer, nets over 80 ps of slew left out
     - the AXI registers 82 ps after the core registers; hold padding on
       the AXI reset input, and setup -42.04 ps on it
   * - the divider's cells locked in the middle of the AXI registers and
       the slip clear register held out of the tree and hung by a chain
     - the AXI tree two levels deep, but the AXI registers 90 ps and the
       slip clear register 183 ps after the core registers; -34.28 ps on
       the slip clear paths
   * - the divider's cells where the fence puts them, a BUFx16f for every
       150 um, chains within 120 ps
     - the divider on the root net behind two repeaters, the AXI registers
       26.6 ps late; +11.89 ps. Sign-off ``slack`` PASS (+8.7 ps setup,
       +4.3 ps hold), but ``electrical`` failed on a rebuffer's 200 um net
       (329.6 ps, 320 allowed) and ``clocks`` on the slip clear register's
       bare clock pin on a far net (76.8 ps at TT, 60 allowed)
   * - the same, a repeater for every 220 um
     - one repeater, 43.9 ps late; +12.54 ps; not signed off
   * - the slip clear register's pin itself at the end of a chain, within
       60 ps
     - only its own leaf net kept the slew, 46 ps late; -26.18 ps on the
       slip clear paths
   * - a buffer beside the slip clear register at the end of its chain,
       and slew repaired with 10% in hand in each routed round (kept)
     - 22.3 ps late; +12.12 ps; sign-off ``slack``, ``electrical`` and
       ``clocks`` PASS (+7.6 ps setup at SS, +4.5 ps hold at FF)
   * - the same, and the slip counters clocked one BUFx4 later
     - +11.56 ps, no better; the option stays off

The flow reads the top's setup a few ps better than sign-off, so the
routed repair aims at 12 ps; the routed rounds' own figures swing widely
(one round read -134 ps before its repair), and only the last one counts.

Release runs
------------

From a clean clone of commit fe551f3 with an empty build folder and an
empty HOME:

* ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` (73.8 minutes)
  built both levels and ended SIGNOFF PASS at ``cpr_tile`` (26 checks
  passed; ``lock``, ``frozen``, ``macros``, ``antenna``, ``rebuilt``,
  ``levels``, ``faults`` and ``record`` not applicable) and at
  ``louvar_cpr`` (29 passed; ``lock``, ``frozen``, ``antenna``, ``rebuilt``
  and ``record`` not applicable), then ran every own check, all passing,
  and renewed ``runs/signoff.csv``. The tile's filled database, LEF and
  Liberty views came out byte for byte those of the working build, and
  the top's filled database that of the working build of the same commit.
* ``signoff run signoff/cpr_tile.toml --release`` on that build: SIGNOFF
  PASS, 27 checks passed (``record`` within 2% of the renewed rows), 20.7
  minutes.
* ``signoff run signoff/louvar_cpr.toml --release`` on that build, first
  run: SIGNOFF FAIL on ``faults`` alone (29 checks passed, ``record``
  among them). Two of the planted faults' bench builds stopped with the
  machine's disk full (``No space left on device`` in the compiler's
  temporary file), while further DRC draws of this work wrote their
  windows beside it, and the check then stopped with an error. The
  working folders of dropped trials were removed and the run made again:
  SIGNOFF PASS, 30 checks passed (``faults`` 11 of 11, ``record`` within
  2% of the renewed rows), 41.1 minutes.
* ``make handoff`` (7.5 minutes): both levels' views and
  ``MANIFEST.tsv`` (revision 0x01, release 2.0, commit fe551f3). The ss,
  ff and tt SPEF are identical, since the kit has one set of RC rules.
* ``make own-checks-selftest``: every self-test passed, the IR check's
  among them, on these layouts.
* ``make handoff-timing`` (2.7 minutes) timed each mode and corner from
  the handed-off files alone in fresh sessions. The top agreed with
  sign-off within its bounds (2 ps on sign-off's parasitics, 10 ps on the
  hand-off SPEF); the tile FAILED one of its 24 comparisons: shift setup
  at SS on the hand-off SPEF read +2,435.60 ps against sign-off's
  +2,446.10 ps, 10.5 ps apart. The path is about 2.5 ns long, so that is
  0.4% of it; the check is left as it is and the miss stands.

Sign-off's top-level lines of the ``--record`` run of the top::

   PASS  slack        36 of 36 items passed, 483 s
   PASS  electrical   13 of 13 items passed, 482 s
   PASS  clocks       13 of 13 items passed, 869 s
   PASS  ir           2 of 2 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 2697 s
   PASS  faults       11 of 11 items passed, 286 s
   figures: ... cell_area_um2=3000.6 power_mw=394.01 period_ns=0.66667 setup_slack_ns=0.007572 hold_slack_ns=0.004453
   SIGNOFF PASS louvar_cpr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Figures
-------

Both levels' figures come from the whole sign-off run of ``make signoff
SIGNOFF_ARGS=--record`` on the clean checkout of commit fe551f3 (section
Release runs), and the shares, flat clock and IR figures from the own
checks of the same make. Release 1.2's come from its release run.

.. list-table::
   :header-rows: 1

   * - ``cpr_tile``
     - release 1.2
     - release 2.0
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
   * - IR drop (sign-off)
     - 0.55%
     - 0.55%

The tile's layout of the clean checkout is the working build's, byte for
byte in the filled database, LEF and Liberty views, so its figures did not
move.

.. list-table::
   :header-rows: 1

   * - ``louvar_cpr``
     - release 1.2
     - release 2.0
   * - setup SS / FF, func (ps)
     - +11.74 / +191.78
     - +7.57 / +159.11
   * - hold SS / FF, func (ps)
     - +16.08 / +4.61
     - +16.60 / +4.68
   * - hold SS / FF, shift (ps)
     - +12.25 / +3.59
     - +16.60 / +4.45
   * - cells at synthesis, placed
     - 11,064, 22,940
     - 11,178, 22,692
   * - cell area, utilization
     - 2,974.0 um2, 65.3%
     - 3,000.6 um2, 65.3%
   * - power at TT, block (mW)
     - 386.0
     - 394.0
   * - flat ``clk`` skew, insertion (ps)
     - 112.9, 509.0
     - 102.5, 501.5
   * - flat ``axi_clk`` skew, insertion (ps)
     - not in the record
     - 17.8, 482.7
   * - hold buffers, SLVT (own check)
     - 3.95%, 13.36%
     - 3.52%, 12.61%
   * - IR drop, sign-off (top grid, worst rail)
     - 1.43%
     - 1.43%
   * - IR drop, own check (top grid; block under the worst tile)
     - 0.72%; 0.66%
     - 0.79%; 0.67%

Sign-off's worst ends: setup at SS from ``rst_n`` into the slip counters
(+7.57 ps), hold at FF in shift from ``s_axi_rready`` to the slave's
``rvalid`` (+4.45 ps) and in function from the input registers into tile
0 (+4.68 ps). The ``clk`` port registers sit within 19.3 ps of their mean
at SS (33.3 allowed), the worst clock pin slew is 50.6 ps at TT (60
allowed), and the worst signal slew 134.5 ps at SS (320 allowed).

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
     - the release run and seeds 2 and 3 (236 of 1,178 windows each)
     - PASS in each
     - 22.9%, 34.6%, 42.1%

The tile's draws ran on the working build, whose tile is the release
run's byte for byte in its filled database; the top's seeds ran on the
working build's top, the same database as the release run's, and took 50
and 49 minutes. A first draw of seed 3 stopped when the disk filled (``No
space left on device``) and was made again. Much of the top's die is
covered by the tiles, whose own draws cover 88.5% of each.

The windows' extents are read from the layers that their clip cut, so a
window reads about 10.7 um on a side and the shares are estimates.

Not done and misses
-------------------

* ``make handoff-timing`` fails on the tile's shift setup at SS on the
  hand-off SPEF, 10.5 ps from sign-off against 10 ps allowed (section
  Release runs); every other comparison of both levels holds.
* The hand-off SDCs name other reference registers for the port delays
  than sign-off's own reading of the constraints, in every mode and corner
  of both levels (``make handoff-timing`` prints it and does not judge
  it); their slack agrees with sign-off's within the bounds above.
* DRC runs on a sample of windows (section DRC draws).
* No ATPG. The register file model is typical only and has no layout.
* The locked unit bench of the top (``tb/unit/louvar_cpr_unit_tb``)
  expects revision 0 in ``INFO`` and fails that one check.
* ``runs/signoff.csv`` keeps release 1.2's rows of ``louvar_cpr_eco1``, a
  configuration that main no longer has.
* The flow reads the top's setup about 2% of a path's delay better than
  sign-off; the routed repair's 12 ps aim covers it on this layout, and a
  layout that moves may need more.
