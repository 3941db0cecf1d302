Louvar-CPR plan
===============

Louvar-CPR is the carrier phase recovery of one polarization of a 400ZR DSP:
a Viterbi-Viterbi fourth-power estimator with block-to-block unwrap and pilot
slip correction, hardened on ASAP7 at 1.5 GHz. The DSP carries two instances.
This plan is the specification of the implementation. What you see at the
ports and registers is in :doc:`interface`, and the review findings and their
fixes are in :doc:`design_review`.

Structure
---------

The block is hardened in two levels. One tile master, ``cpr_tile``, holds the
datapath of one block of ``LANES`` symbols and is placed eight times in a
west-to-east row, ``u_tile[0]`` to ``u_tile[7]``. The top, ``louvar_cpr``,
holds the south feeders, the SRAM delay line, the wrap registers of the middle
channel, the quadrant unit with the pilot slip detector, the AXI4-Lite slave
with the configuration broadcast, the clock divider and the output registers.
``LANES`` is a constant of the package ``cpr_pkg`` and every width follows it.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - level
     - contents
   * - ``louvar_cpr``
     - top
     - ports, input and output registers, reset pipeline, wiring of the row
   * - ``cpr_feeder``
     - top
     - input register, pilot decode and pick
   * - ``cpr_delay_line``
     - top
     - ``2 x LANES`` SRAMs with one write counter and one read address
   * - ``cpr_quadrant``
     - top
     - eastbound prefix, quadrant state, per-lane quadrant queue
   * - ``cpr_slip``
     - top
     - pilot fine rotation, error, pair rule and correction
   * - ``cpr_axi``
     - top
     - AXI4-Lite slave and registers
   * - ``cpr_config``
     - top
     - configuration copy and two broadcast stages
   * - ``cpr_tile``
     - tile
     - lanes, block sum, exchange, window, angle, unwrap, derotator
   * - ``clock_gate``, ``clock_divider``, ``clock_mux``, ``sram_2p_64x64``
     - both
     - wrappers of library cells and the SRAM

Pipeline
--------

A word's input cycle ``k`` ends with edge ``k``, and the register of stage
``s`` takes the word at edge ``k + s - 1``. The latency is the number of
stages, 33 at ``LANES`` 4 to 6 and 34 at ``LANES`` 3. Every register below is
one stage, and nothing else on the word's path holds it.

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - register
   * - 1
     - top, south strip
     - input register: word, valid, pilot valid, position and reference
   * - 2
     - tile; top
     - tile input register; the SRAMs write the word; pilot record (tile,
       lane, reference, symbol)
   * - 3
     - tile, each lane
     - ``I*I``, ``Q*Q``, ``I*Q``
   * - 4
     - tile, each lane
     - ``I*I - Q*Q``, ``2*I*Q``, ``mag``
   * - 5
     - tile, each lane
     - class (uses ``FORMAT``, ``RING``); first half of ``a*a``, ``b*b``,
       ``a*b``
   * - 6
     - tile, each lane
     - ``p_re``, ``p_im``
   * - 7
     - tile, each lane
     - first half of ``p * c`` (uses ``SCALE``)
   * - 8
     - tile, each lane
     - ``v``
   * - 9
     - tile
     - block sum ``B``, forced to zero in a cycle without a valid word; drives
       the neighbor ports and the wrap slots
   * - 10
     - tile; top
     - neighbor input registers; the westbound wrap register of the middle
       channel takes ``B(c-1, 7)`` and ``B(c-1, 6)`` one stage earlier
   * - 11
     - tile; top
     - alignment; the eastbound wrap register takes ``B(c+1, 0)`` and
       ``B(c+1, 1)``
   * - 12
     - tile
     - the five window inputs of cycle ``c``, aligned
   * - 13
     - tile
     - weighted sums, first half (uses ``WEIGHT``)
   * - 14
     - tile
     - ``W``
   * - 15 to 20
     - tile
     - CORDIC, two iterations a stage; ``A`` at stage 20 drives ``angle``,
       ``eb_angle_out`` and tile 7's angle slot
   * - 21
     - tile
     - west neighbor's fine phase (tile 0: the wrapped one of the last valid
       cycle), own fine phase delayed
   * - 22
     - tile
     - unwrap increment, on ``increment``
   * - 23
     - top
     - prefix, quadrant state ``Q``, queue entry of per-lane quadrants
   * - 24
     - top
     - queue; pilot raw quadrant
   * - 25
     - top
     - pilot error and pair decision; corrections enter the queue, ``Q``
       and the slip counters
   * - 26 to 29
     - top
     - queue, the pilot reach ``R = 4`` (``floor(63 / (8 x LANES)) + 1 + 2``);
       at stage 27 the SRAMs' read enable, the valid bit of the word that
       they read at edge ``k + 27``
   * - 30
     - top
     - per-lane quadrants to the tiles (``lane_quadrant``)
   * - 31
     - tile
     - lane quadrant; product of the delayed symbol and the fine phase
   * - 32
     - tile
     - quadrant rotation, rounding and saturation, on ``out_data``
   * - 33
     - top, north strip
     - output register

The fine rotation in the tile runs beside the quadrant stages: the fine phase
is delayed from stage 20, the sine table gives ``C`` and ``Sn`` at stage 29
together with the symbol from the SRAM, the first half of the products is at
stage 30, and the product at stage 31. The SRAMs write at edge ``k + 1`` and
read at edge ``k + 27``, so the read address runs ``22 + R = 26`` words behind
the write address. The pilot is turned in the top from stage 21 with its
tile's ``A`` at stage 20, and its raw quadrant is ready at stage 24.

The SRAMs write in every cycle, valid or not, and read only for valid words.
A register file is read at edge ``k + 27`` of a word accepted at edge ``k``
and at no other edge: its read enable is the word's valid bit, carried beside
the memory from the input register to stage 27 and cleared with every valid
bit in flight by a core reset, so in a cycle in which no valid word's read
falls, no register file is read. The register files' read power therefore
follows the share of valid words. The top's testbench holds the read enable
at every register file's pins to this sentence in each of its runs, on the
RTL and on both netlists.

Resets are registered once at the top's pins and once more inside each tile.
No stage is reset later than two edges after the pin, and no later than its
own position in the pipeline, so a word taken in the first cycle after a reset
is never cleared by the tail of that reset.

Configuration reaches the datapath through four registers: the copy in the
core clock, two broadcast stages (the west column, then the middle of the south
strip), and the tile's own input register. The stages that use each field
follow from this, and :doc:`interface` lists the words that a write reaches.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells (``LANES`` 5)
   * - ``cpr_tile``
     - 35,000
     - 33,754
   * - ``louvar_cpr``, own logic
     - 11,000 (corrected from 22,000)
     - 11,082
   * - block
     - about 300,000
     - about 281,000

``LANES`` stays at 5 because the tile comes within 4% of its planned size.
The top's own logic is half the first estimate with its function complete,
so its planned size is corrected rather than padded.

Tile floorplan
--------------

The outline comes from a timed placement. The tile placed 5,416 um2 of
cells (scan flops, clock gates, taps and port buffers in), so 68%
utilization needs a core of 7,965 um2. With the outline one wide by two
tall and a core margin of 1.08 um, the die is about 64.7 um wide, which
snaps to 150 times 0.432 um (the pitch at which every track layer repeats
along a row) by 480 rows of 0.27 um:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 64.8 x 129.6 um
   * - core
     - 62.64 x 127.44 um, 480 rows
   * - utilization
     - 68.4%
   * - taps
     - every 25 um (the kit allows 30)
   * - routing
     - M1 to M6; supply pins are the M6 straps

The lanes sit along the south edge under their ``in_data`` pins, the window
and angle units in the middle, and the derotators along the north edge
under ``dly_data``, ``lane_quadrant`` and ``out_data``. ``clk`` is at the
middle of the south edge on M5. The west and east edges carry about 570
pins each on M4 and M6, and every east pin lies on the track of the west
pin that it faces in the next tile.

Top floorplan
-------------

The die follows the tile's LEF. Every figure below is derived in the top's
floorplan script from the tile's width ``Wt`` and height ``Ht``.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - channel
     - 9 um, rounded so that the tile pitch is a multiple of 0.432 um
     - 9.072 um
   * - tile pitch
     - ``Wt`` + channel
     - 73.872 um
   * - row
     - 8 tiles and 7 channels
     - 581.904 um
   * - die width
     - west column 20.304 + row + east column 10
     - 612.576 um
   * - die height
     - south strip 15.168 + ``Ht`` + north strip 40, in whole rows
     - 184.95 um
   * - SRAM ``j``
     - centered at ``(4j + 2) / (8 x LANES)`` of the row, R0, 5 um keep-out
       on its pin edge
     - x = 45.4 to 568.9 um

The south strip holds the symbol pins over their own tiles, the input
registers and the feeders, with ``clk`` and ``rst_n`` at the middle of the
south edge. The north strip holds the SRAM row, the quadrant unit and the
slip detector in the middle, and the output registers under the north
pins. The west column holds the AXI4-Lite pins, the slave, the first
configuration stage and the divider. The wrap registers sit in the channel
between tiles 3 and 4 on the straight nets between the facing pins.

Spare cells
-----------

A block that has gone to integration takes its late fixes in metal only,
so both levels carry spare cells in their base layers. The changes that
such a block typically gets late are small, and each needs only a few
cells:

.. list-table::
   :header-rows: 1

   * - late change
     - cells it needs
   * - a register's reset value
     - one inverter, or a NAND2 or NOR2 in place of the reset gate
   * - a status or enable bit
     - one flop and a NAND2 or NOR2 to gate it
   * - a few gates of decode
     - two to four NAND2, NOR2, AOI22 or OAI22
   * - a mux on a register's input
     - an AO22 and an inverter (the library has no MUX2 cell)
   * - a counter that saturates
     - per bit, one flop with an AOI22 or OAI22 and an inverter
   * - one more register bit
     - one flop, an AO22 and an inverter for its load enable

Every cluster holds the same 14 cells, enough for any one row of the
table or a two-bit saturating counter: ten gates (two INVx2, one BUFx2,
two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1 and one AO22x1), two
SDFHx1 flops, and one tie-high and one tie-low cell. They are LVT, the design's own flavour for its flops
and units, never SLVT. A cluster takes 1.78 um2.

.. list-table::
   :header-rows: 1

   * - level
     - clusters and places
     - cells
   * - ``cpr_tile``
     - a 3 x 7 grid over the core, at a pitch of 20.9 x 18.2 um, so that
       no cell lies farther than 13.9 um (half the pitch on each axis) from
       a cluster's middle; 15 um is the limit that the floorplan check holds
     - 21 clusters, 294 cells, 0.9% of the 33,700 logic cells and 0.5 points
       of utilization
   * - ``louvar_cpr``
     - two clusters at the middle of the registers of each of the AXI
       slave, the slip detector and the quadrant unit, which puts 20 gates
       and 4 flops within 30 um of each, as the check holds,
       which also serve the west column, the middle channel and the middle
       of the north strip; two in the south strip, two in the outer north
       strip and one in the east column
     - 11 clusters, 154 cells, 1.4% of the top's 11,000 cells

``flow/common/spares.tcl`` creates the clusters after global placement and
before the scan stitch. It finds each place by query (the grid, the middle
of a unit's registers, or points spread along a strip around the row of
tiles) and puts the cluster's cells on the free sites nearest it, fixed
there, so that placement, repair, the clock tree builder and fill work
around them. The cells are named ``spare_cNN_I`` (cluster ``NN``), and the
cluster's tie nets ``spare_cNN_low`` and ``spare_cNN_high``. The inputs of
every spare gate are tied, NOR and OAI inputs high and the others low, and
the flops' data inputs low, so the tie-low cell drives 17 of the cluster's
25 tied inputs and the tie-high cell 8. Gate outputs
are left open. Spare gates and tie nets are marked so that repair neither
sizes, buffers nor removes them, and the tie fan-out repair leaves them.

The spare flops are scan flops with their data input tied low. Each is
clocked from the tree at build time, like any other register: in the tile
by the tree builder on ``clk``, and at the top from the nearest leaf of
the clock of the unit that its cluster serves (``axi_clk`` beside the
slave, ``clk`` elsewhere). The top holds their clock pins back from the
tree builder and hangs them on that leaf afterwards, because the clusters
in the east column and the strips stand where no other register of their
clock is, and the builder reached them with branches of their own. Each
also takes the scan enable, and the scan stitch puts it on a chain by
place like the design's own flops, so the spare flops are on the chains
and the full-scan check counts them. A metal-only change that uses a
spare flop moves only its data input from the tie net to the new logic
and takes its output from the chain link that ``QN`` already drives (ahead
of any hold buffer there), so its clock and its scan path need no change.
``QN`` is inverted, and a spare inverter gives ``Q`` where the function
needs it.

The spares count into every figure: the cell counts, the utilization,
the hold-buffer and SLVT shares, and power. The floorplan check holds
each cluster to the mix, the tie nets and open outputs, the places
against the distances above, and no SLVT.

Timing budgets
--------------

Each tile-to-tile path starts and ends at a register. With ``Wt`` = 64.8 um
and a 9.072 um channel, these budgets in the tile's SDC add up inside the
period of 666.667 ps:

.. list-table::
   :header-rows: 1

   * - term
     - ps
   * - register to port, inside a tile
     - 150
   * - one channel
     - 15
   * - pass through a tile (port buffers and slot gate)
     - 95
   * - wrap segment: register, 3 tiles, 4 channels, to the middle register
     - 150 + 3 x 95 + 4 x 15 = 495
   * - left for the capturing register's setup, uncertainty and derates
     - 172

The worst wrap segment thus uses 495 ps plus about 45 ps of setup and
uncertainty, inside the period. The abutting exchanges cross one channel
and have over 300 ps to spare.

A tile drives its own wrap slots by ORing its word into the bus, because
those slots reach it as zero: the ends of the row are tied low and no
tile upstream drives them. The pass through a tile is then one gate
between its two port buffers.

Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps
are its supply pins. The top adds M5 and M6 straps at a 5.4 um pitch in the
strips and channels, on the tiles' own M6 tracks, a second set of each
halfway between them where they clear the tiles' pins, and M7 straps of
0.544 um at a 3.6 um pitch over the whole die, joined to M6 with vias at a
78 nm cut pitch. At that pitch every register file has an M7 strap of each
net over its M6 straps. The supply reaches the top where the DSP's M8
straps, 20 um apart, cross its M7 straps, and reaches each tile at the
crossings of the top's M7 straps with its M6 straps. The drop of 3% per
rail is shared out as 2.0% in the top and 1.0% in the tile, because the two
drops add. Each SRAM is taken at 2.5 mW.

The first grid had M7 straps at a 10.8 um pitch, fed at points on a 40 um
grid as bumps would feed it. The project's own check of the top read 18.3%
on VDD and 20.5% on VSS there, mostly in the channels and the west column,
which no feed point reached. The denser M7, the second strap sets and the
feed along every M7 strap brought it down (see the run record Closure).

The tile's own check takes its feed points from the copy that leaves a
point farthest from its nearest VDD crossing, as ``make
tile-power-sources`` writes them.

RTL freeze
----------

The RTL is frozen at commit 0752c94. A later change needs a reason from a
report, a review finding or a failing test, and that reason goes into its
commit message.

The outline figures at the freeze come from the first full pass (see the
run record of that name):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tile cells at synthesis
     - 33,809
   * - placed tile area (scan flops, clock gates, taps and port buffers in)
     - 5,433 um2
   * - core for 68% utilization
     - 7,990 um2
   * - tile outline
     - 64.8 x 129.6 um (core 62.64 x 127.44 um, 7,983 um2), 68.1% placed
   * - tile pitch, with the 9.072 um channel
     - 73.872 um
   * - top outline
     - 612.576 x 184.95 um

The placed area needs 7 um2 more core than the trial outline gives, which
is under one row, so the tile keeps its outline and the top, which is
derived from the tile's width and height, keeps its own.

Changes after release
---------------------

Release 1.1 was frozen, and release 1.2 added ECO 1 on its top as patches
and an edit script (SLVERR on addresses without a register, and revision 1
in ``INFO[31:24]``). Release 1.2 stays buildable from its commit, 46ff300,
and ``runs/eco-1.rst`` is its record.

Release 2.0 is the next full-layer revision. Its sources hold ECO 1's
change, and both levels are laid out again with spare cells (section Spare
cells). Besides ECO 1, the RTL changes in one place only: the revision in
``INFO[31:24]`` comes from ``cpr_revision`` (instance ``u_revision``)
beside the slave, whose tie cells a metal change can set
(:doc:`interface`, section Revisions). The slave reads it on a new input,
``revision``, and the top takes the number as its parameter ``REVISION``.
The tile's RTL is release 1.2's file for file.

From release 2.0 on, a late fix is made in metal only, on a copy of the
top's or the tile's final database:

* a revision bit moves from one of its two tie cells to the other;
* a gate of the change is rewired to a spare of the same function nearby,
  the old gate's inputs are tied to a tie cell and its output is left open;
* a spare flop takes the new logic on its data input, as in section Spare
  cells;
* the touched nets are routed again incrementally, with every other net's
  wiring and every cell kept, and sign-off's ``frozen`` check holds
  ``base_layers``, ``pins`` and ``outline``.

The revision number goes up by one with each change that software can see.
A revision moved in metal comes with patches in ``eco/`` of the top's
``REVISION`` parameter, of the model's revision and of the bench's
``REVISION_SPEC``, which the locked bench holds at 0x01; the new netlist
is proved against the patched RTL, as ``make metal-trial`` does at 0x02.

ECO 2: SLIP_OFF in metal
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0 with ECO 2 made in metal on its top: the bit
``FORMAT[1]`` (``SLIP_OFF``, :doc:`interface`, section Holding the
correction off) and revision 2. The tile and every base layer of the top
are release 2.0's. The change is the patches of ``eco/eco2`` on a copy of
the released RTL, model and bench, and ``flow/eco2/edit.tcl`` on a copy of
the top's filled database (``make eco2``). It adds two registers, each on
a spare flop:

.. list-table::
   :header-rows: 1

   * - register
     - clock and place
     - why there
   * - ``u_axi.slip_off``
     - ``axi_clk``, a spare flop of the slave's clusters (x = 9 um)
     - It is an AXI register like ``FORMAT[0]``, written and reset on
       ``axi_clk`` and read back by the slave, so it stands beside
       ``FORMAT``'s flop and the slave's write enable, reset and read
       data logic.
   * - ``u_slip.slip_on``
     - ``clk``, a spare flop of the quadrant unit's clusters (x = 301 um)
     - It is the core's copy, kept as an enable, and gates the pair
       logic of the slip detector, whose stored pilot valid stands there.
       Its ``QN`` is ``SLIP_OFF`` itself, the polarity that the gate
       needs.

The copy makes the block's one new clock crossing, from ``axi_clk`` to
``clk``. Every ``axi_clk`` edge is a ``clk`` edge, so it is timed as a
synchronous path of one core period, as the configuration copies in
``cpr_config`` are. The copy is over 400 um from the slave's flop, further
than a flop's ``QN`` can drive within the slew and load limits, so the
path runs through three spare buffers (in the slave's cluster, in the
south strip and in the north strip), each within 200 um of the one
before. Putting the copy beside the slave would have been a shorter
crossing, but the slave's clusters are clocked by ``axi_clk``, and the
long path would then have ended in the pair logic itself.

The copy is loaded at the core edge after the write's handshake edge, so
a pair is judged with the new value when its slip would be counted at
``e + 2`` or later. The copy has no reset: after power-up it holds an
unknown value until the first core edge after the AXI reset, and no pair
can fire that early, because a pilot takes 24 cycles to reach the pair
logic and the core reset clears the stored pilot.

The new gates are spares of the clusters beside each register:

* the next state of ``slip_off``: an inverter for its value, an AOI22 of
  the write enable and the write data with the enable's complement and
  the value, all of which ``FORMAT``'s flop already uses, and a NOR2 with
  the reset's complement from an inverter that the slave already has;
* the read-back in ``FORMAT[1]``: a NOR2 of the two terms of the address
  decode that ``FORMAT[0]``'s read uses, a NAND2 and an inverter for the
  term, and an AO22 on the read data flop's hold pair, because the read
  value itself comes through the late address decode and is left as it
  was;
* a NOR2 and an inverter that gate the stored pilot's valid with the
  copy, on the two pins of the pair logic that read it.

``flow/eco2/edit.tcl`` finds each net by query on the released netlist and
stops if a structure is not as expected.

ECO 3: the handshake outputs in the AXI reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is release 2.1 with ECO 3 made in metal on its top. The
slave's handshake registers have a synchronous reset on ``axi_clk``, and
``axi_clk`` stands still while ``rst_n`` is low, so from power-up until the
first ``axi_clk`` edge after the core reset ``AWREADY``, ``WREADY``,
``BVALID``, ``ARREADY`` and ``RVALID`` showed the registers' power-on state
while ``s_axi_aresetn`` was low (and their last state, where the AXI reset
fell after the last edge before a core reset). ECO 3 gates the five ports
with the reset pin, so they are low whenever it is low, and sets revision 3.
The change is ``eco/eco3`` on top of ``eco/eco2`` in a copy of the released
sources, and ``flow/eco3/edit.tcl`` on a copy of ECO 2's routed database
(``make eco3``).

Each port's output buffer read the register's ``Q`` from an inverter on its
``QN``. It now reads ``NOR(QN, ~s_axi_aresetn)`` from a spare gate of the
slave's clusters, the complement coming from a spare inverter on the
reset's net. The slave's own complement of the reset is left unloaded,
because it is on the slave's worst setup path. Two NOR2 gates serve two
outputs, and an AOI22 and two OAI22 gates, with the two pins of each input
joined, serve the other three.

The reset pin's path to the five ports is the block's one path from an input
to an output. With 730 ps of input and of output delay it cannot meet one
``axi_clk`` period, and it need not: as the reset rises the five registers
are already low, so no output moves, and as it falls the first ``axi_clk``
edge that samples it finds the master in reset too. It is timed as a
multicycle path of two ``axi_clk`` periods for setup, with hold at the
default edge, in ``constraints/louvar_cpr_eco3.func.sdc``, and the bench
checks at every ``axi_clk`` edge after one that sampled the reset low that
the five outputs are low.

The AXI registers still take their reset values only at ``u + 2`` after a
power-up, since a fix of their reset needs an asynchronous reset or a clock
during the core reset, neither of which metal and the spares can give. The
specification therefore asks for the first valid word at ``u + 3`` or later
after a power-up (:doc:`interface`, section Resets).

Spares left
~~~~~~~~~~~

ECO 2 takes 14 spares (2 flops and 12 gates) and ECO 3 six gates. The
floorplan check on ECO 3's layout (``make eco3-check``) checks the taken ones
as used, holds the rest to the rules of section Spare cells, and prints what
is left:

.. list-table::
   :header-rows: 1

   * - cluster
     - serves
     - taken
     - left (tie cells aside)
   * - ``spare_c00``
     - AXI slave
     - 7
     - BUFx2, 2 NAND2x1, 2 SDFHx1
   * - ``spare_c01``
     - AXI slave
     - 8
     - AO22x1, INVx2, NAND2x1, SDFHx1
   * - ``spare_c04``
     - quadrant unit
     - 2
     - AO22x1, AOI22x1, BUFx2, INVx2, 2 NAND2x1, NOR2x1, OAI22x1, 2 SDFHx1
   * - ``spare_c05``
     - quadrant unit
     - 1
     - all but one SDFHx1
   * - ``spare_c06``
     - south strip
     - 1
     - all but the BUFx2
   * - ``spare_c08``
     - north strip
     - 1
     - all but the BUFx2
   * - the other five
     - slip detector, strips, east column
     - 0
     - all 12 gates and 2 flops each

The slave thus keeps 6 gates and 3 flops within reach, enough for a change
of a register's reset value or a few gates of decode, but not for another
register bit with its read-back.
