ECO 1
=====

ECO 1 makes the first change to the signed-off design of release 1.1
(commit 4d23539, tag ``v1.1``). An address without a register now
answers SLVERR on ``s_axi_rresp`` or ``s_axi_bresp``, and ``INFO[31:24]``
reads the revision, 0x01 (Louvar-CPR interface, section Registers). The
released RTL, bench and flow stay as they are, so ``make`` still builds
release 1.1 exactly. The change is three patches in ``eco/eco1`` that
``make eco-src`` applies to a copy of the sources, and a scripted stage on
the top's filled database. The tile is not touched: its database, GDS and
views are release 1.1's.

How the netlist change was made
-------------------------------

The change was first derived by resynthesis. The patched RTL was
synthesized with the release's script, and the fan-in cones of the three
registers whose next state changed (``u_axi.read_error``,
``u_axi.write_error`` and ``u_axi.s_axi_rdata[24]``) and of the two
ports were traced back to ports and registers in that netlist. The cones
held 72 gates, because synthesis shares the address decoders of the read
mux and of the write registers among every register of the slave. Copying
them would have added that whole decoder a second time, so the change is
an edit script instead, derived by hand from the RTL diff
(``flow/eco1/edit.tcl``):

.. list-table::
   :header-rows: 1

   * - cells
     - function
   * - 2 x SDFHx1
     - ``read_error`` and ``write_error``, each on the clock leaf and scan
       enable net of the valid flop whose response it carries
   * - 2 x (OR4x1, OR3x1, AO21x1)
     - address without a register: a bit of [7:6] or [1:0] set, or bit 5
       with any of [4:2]
   * - INVx1 and AND2x2, INVx1 and AND3x1
     - ``read_now`` and ``write_now`` from the ready flops' QN and the
       valid inputs
   * - 2 x (NOR2x1, AO21x1, AND2x2)
     - next state: load at the handshake edge, hold otherwise, 0 under
       ``s_axi_aresetn``
   * - 2 x INVx1
     - the flop's QN to the port buffer, in place of the tie cell
   * - NOR3x1, AO21x1
     - ``INFO[24]``: the released next state of ``s_axi_rdata[24]`` or
       ``read_now`` with address 0x00

That is 22 cells, and the two tie cells of bit 1 go. The proof is
``make eco-equiv``: the equivalence checker proves the ECO's filled netlist
equal to the patched RTL, through a reference that synthesis writes from it (7,299
points, 18 boxes at their pins, scan enable held low)::

   equiv: check: exit 0 (equivalent) after 31 s, 7299 points compared: EQUIVALENT
   equiv: louvar_cpr: PASS

Sign-off's own ``equiv`` compares the same netlist with the resynthesized
patched RTL (``files.synth``) and ``rtl`` with the patched RTL, both
register by register.

Placement, scan and route
-------------------------

The filled top has no empty site: every free site lies under a filler cell
one or two sites wide. ``flow/eco1/free_sites.tcl`` puts each new cell on
the run of fillers nearest its anchor that is exactly as wide as the cell,
and removes those fillers. No start cell moves. The anchors are the two
valid flops and ``s_axi_rdata[24]``, and every cell landed within 3.2 um
of its anchor.

Both flops join chain 9, each right behind its valid flop, which is also
behind the chain's lockup latch (design review E5). Chain 9 holds every
flop of the slave and is the only chain near it. A first trial kept the
chains balanced by putting ``write_error`` into chain 8, whose nearest flop
is 37.4 um away on the input registers' early clock subtree. The edit
stage then listed the scan path from ``u_feeder.word_data[4]`` into the new
flop among its hold misses (placement estimate, worst hold -50.8 ps). Its
slack was not read on its own, since the ``s_axi_aresetn`` paths missed by
as much. Both flops now go into chain 9, which grows from 799 to 801 flops. The shift length of the
block is set by the tile chains (4,344 and 4,352 flops) and does not change.
``flow/eco1/scan.tcl`` writes the ECO's chain report, and ``make
eco-scan-shift`` shifts every chain with it.

The route stage routes the 68 new and touched nets incrementally (the
detailed router took under 2 s). Hold then missed on the three new ends,
because the new logic hangs on the AXI input buffers, ahead of the hold
buffers that the release put on the other loads:

.. code-block:: text

   eco route: round 1, hold -33.90 ps, 3 ends under 10 ps
   eco route: 4 buffers ahead of u_axi.write_error$_SDFFE_PP0P_/D for u_axi.write_error$_SDFFE_PP0P_/D
   eco route: 4 buffers ahead of u_axi.read_error$_SDFFE_PP0P_/D for u_axi.read_error$_SDFFE_PP0P_/D
   eco route: 3 buffers ahead of eco1_info_next/A2 for u_axi.s_axi_rdata[24]$_DFFE_PP_/D
   eco route: round 2, hold -15.71 ps, 1 ends under 10 ps
   eco route: 3 buffers ahead of eco1_info_next/A1 for u_axi.s_axi_rdata[24]$_DFFE_PP_/D
   eco route: round 3, hold 10.09 ps, 0 ends under 10 ps

Three trials decided how the hold buffers are made:

.. list-table::
   :header-rows: 1

   * - trial
     - what happened
     - change
   * - the router's hold repair on the three ends
     - it resized 3 cells and added no buffer; hold stayed at -49.6 ps
     - buffer chains of the project's own
   * - chains at the ends' D pins, placed by the router's buffer insertion
     - hold met, but the ``s_axi_arvalid`` path to ``s_axi_rdata[24]`` fell
       to +3.7 ps of setup at SS, and sign-off's frozen check found 57
       start cells moved by up to 0.2 um
     - each chain goes on the nearest pin of the hold path that has 40 ps
       of setup slack a buffer and 20 ps to spare; the buffers are made in
       the database and placed on fillers like the other new cells
   * - rates of 16 ps at SS and 9 ps at FF a buffer
     - 18 buffers, the new ends 20 to 40 ps over the 10 ps margin at FF
     - 24 and 12 ps, under the 27.6 and 12.7 ps that six buffers measured:
       14 buffers, the new ends at +14.3 to +18.0 ps at FF

Setup at SS came back to +5.41 ps and hold to +10.09 ps at FF, the
release's own worst ends, which the ECO does not touch.

The first whole sign-off
------------------------

The first whole sign-off of the ECO configuration ran on the build of
release 1.1 and was stopped once two faults were clear:

* ``gatesim`` failed 22 of 22 runs on both netlists, from random starts
  and from all ones::

     AXI edge 2: BRESP 10 and RRESP 10 before this edge, expected 00 and 00

  The patched bench checks the response bits in every cycle from the
  first AXI reset edge on, and its AXI master took that edge from
  ``axi_phase``, whose register still held its random start value while
  the divider was held by the core reset. The RTL runs start at zero and
  passed. The master now takes ``axi_phase`` under the same trust as the
  bench's register model (from three cycles after the first core reset),
  and a rerun of ``bench`` and ``gatesim`` passed 14 of 14 and 22 of 22.
* ``rtl`` failed: 2 of 3,262 registers' next states and 2 of 683 outputs
  differed from the RTL (``u_axi.read_error``, ``u_axi.write_error``).
  The flops then kept the complement of the response bit so that QN could
  drive the port without an inverter, and ``rtl`` pairs registers by name
  from equal start states. ``equiv`` and the equivalence checker, which pair registers
  freely, had passed. The flops now keep the RTL's value, with an inverter
  to each port (two more cells), and ``rtl`` passed 7 of 7.

The bench and the model
-----------------------

``eco/eco1/2-model.patch`` teaches the reference model the revision and a
response for each access, with tests of ``INFO`` and of all 256 addresses
for read and for write. ``eco/eco1/3-bench.patch`` teaches the AXI master,
the top's bench and the AXI unit bench the same. The master checks both
response bits in every cycle from the first AXI reset edge, against OKAY
after a reset and the last response otherwise. The ``axi`` run reads and
writes all 256 addresses back to back, takes ten read and write pairs at
one handshake edge with one or both addresses unmapped, and holds an
unmapped response under back pressure ahead of a mapped one and the
reverse. The reset runs cut unmapped transfers with each reset and, after
the stream, offer an unmapped write and read in the first cycle after a
core reset, an AXI reset and both. Every run checks ``INFO``. The bench
still has eleven runs and the cases did not change.

The patched bench on the released RTL fails every run, on sign-off's
``bench`` check (``FAIL  bench 0 of 11 items passed``), with lines such
as::

   read 'INFO' of 0x00 ... returned 0x00042105, expected 0x01042105
   AXI edge 345: write 'configuration 8' of 0x28 BRESP 00, expected 10

On the patched RTL it passes 14 of 14 in the release run below. Sign-off's
mutant draw of the patched top is 30 of 30 and 20 of 20 caught, but it
placed no mutant in the new response logic. As a probe, eleven faults were
written by hand into a copy of the patched slave (the reset of either
flop lost, a load at the accept edge, a flop cleared by ``RREADY``, a
sticky error, the read error from ``awaddr``, the decode blind to bit 7 or
to bits [1:0], bit 0 driven, ``SLIP_CLEAR`` unmapped, revision 0). The
patched bench failed on each, in one to eleven runs. That probe ran before
the bench's ``axi_phase`` fix above, and it is not repeated by CI or
sign-off.

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
34c4655, with an empty build folder and an empty HOME, built the tile and
the released top, signed off the tile, then built the ECO and signed off
the released top and the ECO side by side, and ran the own checks on the
released top and on the ECO. It took 99 minutes, and every step passed.
The fill DEFs of both levels are byte-identical to release 1.1's, and the
ECO's fill DEF to that of the ECO built in the working build (SHA-256
compared). ``runs/signoff.csv`` gained the ECO's 16 figures (81ee0cd).

The tile, as in release 1.1::

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The released top::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS louvar_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO::

   PASS  frozen       5 of 5 items passed, 225 s
           note: placement: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  bench        14 of 14 items passed, 427 s
   PASS  coverage     3 of 3 items passed, 492 s
   PASS  gatesim      22 of 22 items passed, 532 s
   PASS  slack        36 of 36 items passed, 626 s
   PASS  rtl          7 of 7 items passed, 629 s
   PASS  ir           2 of 2 items passed, 2008 s
   PASS  mutants      2 of 2 items passed, 2236 s
   PASS  drc          3 of 3 items passed, 4088 s
           note: the deck ran on 236 of the die's 1178 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS louvar_cpr_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

with ``frozen`` at pins, pin order, outline and placement 0 changes each
beyond the two tie cells that ``except`` names, and the figures
``cells_added`` 36, ``cells_removed`` 2, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 68. The goals read
``cells_moved`` 0 (at most 0), ``cells_resized`` 0 (at most 0),
``cells_removed`` 2 (at most 2) and ``cells_added`` 36 (at most 36):
the 22 cells of the edit and the 14 hold buffers. ``levels`` read
``build/cpr_tile/signoff_full/report.json says PASS``.

Before and after
----------------

The top of release 1.1 against the ECO, both from the release run.
Slacks are sign-off's, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 1
   * - setup at SS, ``func`` and ``shift``
     - +11.7 ps, +2,380.8 ps
     - +11.7 ps, +2,380.8 ps
   * - hold at SS, ``func`` and ``shift``
     - +16.1 ps, +12.2 ps
     - +16.1 ps, +12.2 ps
   * - setup at FF, ``func`` and ``shift``
     - +191.8 ps, +2,429.2 ps
     - +191.8 ps, +2,429.2 ps
   * - hold at FF, ``func`` and ``shift``
     - +4.6 ps, +3.6 ps
     - +4.6 ps, +3.6 ps
   * - cells at synthesis; placed cells; registers
     - 11,064; 22,940; 3,196
     - 11,052 (the patched RTL resynthesized); 22,974; 3,198
   * - cell area of the top's own cells
     - 2,974.0 um2
     - 2,977.4 um2
   * - power at TT, sustained workload
     - 385.996 mW
     - 385.998 mW
   * - ``clk``: insertion delay, skew (flat, own check)
     - 509.0 ps, 112.9 ps
     - 509.0 ps, 112.9 ps
   * - ``axi_clk``: insertion delay, skew, registers
     - 533.6 ps, 16.2 ps, 111
     - 533.6 ps, 16.2 ps, 113
   * - hold buffers (own check)
     - 1,419, 3.92% of cell area
     - 1,433, 3.95%
   * - SLVT share (own check)
     - 13.38%
     - 13.36%
   * - static IR drop, sign-off
     - 1.43% VDD, 1.23% VSS
     - 1.43% VDD, 1.23% VSS
   * - static IR drop, own check, and worst sum with a tile
     - 0.723% and 0.721%; 0.580% and 0.662%
     - 0.723% and 0.721%; 0.580% and 0.662%
   * - wire length, vias, DRC
     - 413,488 um, 213,158, 0
     - 413,788 um, 213,418, 0

The change did not move any figure that a limit bounds. The tile is
unchanged, so its figures are release 1.1's.

Own checks on the ECO
---------------------

``make eco-own-checks`` ran at the end of the same run, with reports in
``build/checks/eco1``, and every step passed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - hold buffers and SLVT
     - tile 3.16% and 20.40%; top 3.95% and 13.36%
   * - clock tree, flat
     - ``clk`` 509.0 ps and 112.9 ps over 37,876 registers;
       ``axi_clk`` 533.6 ps and 16.2 ps over 113 registers; 294
       unannotated drivers, none with loads
   * - flat tile-to-tile timing, pin offset
     - SS +143.0 ps and +86.1 ps, FF +350.1 ps and +27.8 ps; 0.0 nm over
       2,772 pin pairs
   * - scan shift
     - tile 8 of 8; top 12 of 12, chain 9 in 801 cycles with the ECO's
       chain report
   * - tile models
     - PASS (the tile is release 1.1's)
   * - IR drop of the top
     - 0.723% VDD, 0.721% VSS; worst with a tile 0.580% and 0.662%
   * - four-state run of the patched RTL
     - 2,594 cycles, none with an unknown control output (the response
       bits among them)

``make own-checks`` on the released top gave release 1.1's figures.

Release runs
------------

``signoff run signoff/NAME.toml --release`` then ran on the same build,
with the record committed (81ee0cd) and the checkout brought to that
commit, each with its own ``--out`` (``build/NAME/signoff_release``) and
four jobs. A release run applies the release bars, compares every figure
with ``runs/signoff.csv`` and fails on any open item. The three runs were
started side by side. The ECO's was ended by the kernel for lack of memory
after 12 minutes, with the tile's and the top's still running (the three
together passed 47 GB); it was started again once the tile's had ended,
and the top's and the ECO's then ran side by side as in ``make signoff``.

The tile, in 20 minutes::

   PASS  slack        30 of 30 items passed, 344 s
   PASS  ir           2 of 2 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1128 s
   PASS  mutants      2 of 2 items passed, 1167 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The released top, in 64 minutes::

   PASS  mutants      2 of 2 items passed, 2117 s
   PASS  drc          3 of 3 items passed, 3843 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS louvar_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO 1, in 66 minutes::

   PASS  frozen       5 of 5 items passed, 223 s
   PASS  slack        36 of 36 items passed, 578 s
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  mutants      2 of 2 items passed, 2182 s
   PASS  drc          3 of 3 items passed, 3943 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS louvar_cpr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

All three are SIGNOFF PASS in the release runs. While the ECO's ran, a
picture target of the ECO rebuilt the ECO's GDS in the release checkout
(the fault fixed in ``mk/eco.mk`` after it): its edit stage ran again
with the same result, the whole flow of the top ran into unused folders of
the ECO's build, and the GDS was merged again from the same fill DEF, which
kept its SHA-256. The
ECO's DRC had cut its windows from the GDS 45 minutes before, and no later
check of that run reads the GDS.

Hand-off
--------

``make handoff`` in the release checkout, at commit 54e6f65, gathered 22
files into ``build/handoff``: the tile's views from its final database and
the top's from ECO 1's (``build/louvar_cpr_eco1/eco_fill/eco_fill.odb``).
The manifest's head::

   # Louvar-CPR hand-off views
   # revision 0x01 (eco1, release 1.2)
   # commit 54e6f65039c9bae15b7e26066126973525a7f0d7
   # working tree clean

The top's Liberty at SS and FF gives ``s_axi_rresp[1]`` and
``s_axi_bresp[1]`` a ``rising_edge`` arc from ``clk``.

What went unchecked
-------------------

* The register file's model is typical only and has no layout, as in
  release 1.1, so its paths, power and IR drop are estimates and DRC and
  LVS take it as a black box.
* DRC ran on 236 of the top's 1,178 windows, the same draw as release
  1.1, which holds the ECO's cells near the slave only if a window covers
  them. The router's own rule check covers the whole die (0 violations).
* Sign-off's mutant draw put no mutant in the new response logic. The
  eleven hand-made faults above were a probe and are not repeated.
* The AXI unit bench was run by hand only, in the simulator and in
  Verilator; no make target or check runs it.
* ``make eco-own-checks-selftest`` was not run. The self-tests of the flat
  clock tree and flat timing checks, with the new unannotated driver input,
  ran on the release 1.1 build.
* No ATPG was run.
