Louvar-CPR integration
======================

``louvar_cpr`` is the carrier phase recovery of one polarization, so the DSP
places two instances of it, one for X and one for Y. Each instance is a hard
block of 612.576 x 184.95 um on ASAP7 that holds eight copies of the tile
``cpr_tile`` in a west-to-east row and ten register files
(``fakeregfile_64x64``) above them. It runs at 1.5 GHz on one clock and one
supply, takes 40 symbols a cycle on its south edge and returns them
derotated on its north edge 33 cycles later.

You get the block from ``make handoff``, which builds every view of both
levels into ``build/handoff`` with a manifest of sizes, checksums and the
commit: the GDS (the top with the tile's layout in all eight places),
LEF, the final netlists and a flat one of the whole block, SPEF at SS, FF
and TT, the SDC of each mode and corner, the tile's Liberty at SS, TT and
FF, and the top's own Liberty at SS and FF. You can time the block from
its Liberty alone, or flat from its netlist and SPEF with the tile's
Liberty or the flat netlist. Each SDC is written from the final database
for one mode and one corner, with every port delay's clock and reference
register named, and sources no other file. Take the one of the corner
that you time, because the reference register differs between corners.
``make handoff-timing`` times each level from the handed-off files alone
and compares its slack with the sign-off report: within 2 ps on
sign-off's own parasitics and within 10 ps on the handed-off SPEF, which
the router extracts. Time the views with the kit's sequential Liberty
without the clock gates' ``when`` condition on the falling ``CLK`` arc,
as sign-off does, or the flops behind a clock gate lose their clock in
shift mode.

Release 2.2 (tag ``v2.2``, the design of commit b948114) is the release
to take: release 2.0's tile and top with ECO 2 and ECO 3 made in metal on
the top. One ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
ended SIGNOFF PASS at the tile and at the top after ECO 3, with every own
check passing, and the ECO's ``--release`` run on that build ended SIGNOFF
PASS (Louvar-CPR ECO 3 record). Release 2.1 (tag ``v2.1``) and release
2.0 (tag ``v2.0``) have the same tile and base layers under revisions 2
and 1, and release 1.2 (tag ``v1.2``) the same function without spares.
The figures below are release 2.2's, from that run.
Section Open items lists what stands.

Revisions
---------

The block reports its revision in ``INFO[31:24]`` (address 0x00), so your
software can tell the releases apart before it relies on a response.

.. table:: Revisions

   ========  ========  ============  ==============================================
   revision  release   ``INFO``      an access to an address without a register
   ========  ========  ============  ==============================================
   0         1.0, 1.1  0x00042105    OKAY, reads zero, the write is ignored
   1         1.2, 2.0  0x01042105    SLVERR, reads zero, the write is ignored
   2         2.1       0x02042105    SLVERR, reads zero, the write is ignored;
                                     ``FORMAT[1]`` is ``SLIP_OFF``
   3         2.2       0x03042105    as revision 2; the AXI reset holds the five
                                     handshake outputs low from power-up
   ========  ========  ============  ==============================================

Revision 1 is release 1.1 with ECO 1 on the top (release 1.2), and release
2.0 is the same function laid out again with spare cells at both levels
and the revision field of tie cells (section Spare cells). Take every view
of both levels from one hand-off: release 2.0's tile is a new layout, and
its top takes that tile. The registers are 32-bit words at aligned
addresses, so read the revision with a word read of 0x00: a byte read at
0x03 answers SLVERR. The slave decodes 8 address bits. Give it a window of
256 bytes, or have the interconnect answer DECERR above it, because a
larger window aliases.

Revision 2 (release 2.1) is release 2.0 with ECO 2 made in metal on the
top: the bit ``SLIP_OFF`` in ``FORMAT[1]`` holds the pilot slip correction
off, and the revision field reads 2. Its tile and every base layer of its
top are release 2.0's, so a floorplan built for release 2.0 takes it
unchanged. Its top's views come from ``make handoff HANDOFF_RELEASE=2.1``
(manifest revision 0x02), since its metal and its timing differ from
release 2.0's.
``make handoff HANDOFF_RELEASE=2.0`` still hands off release 2.0's top.

Revision 3 (release 2.2) is release 2.1 with ECO 3 made in metal on the
top: ``s_axi_aresetn`` holds ``AWREADY``, ``WREADY``, ``BVALID``,
``ARREADY`` and ``RVALID`` low from power-up and while ``axi_clk`` stands
still, and the revision field reads 3. Its tile and base layers are again
release 2.0's. Take the top's views from the release 2.2 hand-off
(``make handoff``, whose manifest names revision 0x03, and whose
functional SDC carries the reset-to-output path of section Port budgets).
Check your reset sequence against the interface specification (section
Resets), which now bounds an AXI reset that meets a core reset and the
first valid word after a power-up.

Driving ``SLIP_OFF``
~~~~~~~~~~~~~~~~~~~~

Read ``INFO[31:24]`` first and touch ``FORMAT[1]`` only at revision 2 or
later. A typical bring-up is:

#. After the resets, write ``FORMAT`` with the format in bit 0 and 1 in
   bit 1, so that wrong quadrant decisions of pilots while the carrier
   loops acquire are not taken as slips.
#. Once the loops are locked, write ``FORMAT`` with the same format and 0
   in bit 1. Slips counted from two core edges after that write's
   handshake edge on are corrected and counted again.
#. Write ``SLIP_CLEAR`` if the counters must start from zero at lock.

A write of ``FORMAT`` sets both bits, so carry the other bit in every
write, and write every unused bit as 0. A driver written for revision 1
that wrote ones into ``FORMAT[31:1]`` holds the correction off at revision
2. An AXI reset clears ``SLIP_OFF``, and a core reset alone keeps it.
While the bit is 1 the counters do not move and the symbols and ``Q`` take
no pilot correction. The exact edge rule is in the interface description
(section Holding the correction off).

Spare cells
-----------

From release 2.0 both levels carry spare cells for late fixes in metal
only. Each cluster holds the same 14 LVT cells: two INVx2, one BUFx2, two
NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an AO22x1 (with an inverter,
the two-input mux), two SDFHx1 scan flops, and one tie-high and one
tie-low cell. The cells are named ``spare_cNN_I`` and the cluster's tie
nets ``spare_cNN_low`` and ``spare_cNN_high``.

.. table:: Spare clusters

   ===============  ========  =====  ===============================================
   level            clusters  cells  places
   ===============  ========  =====  ===============================================
   ``cpr_tile``     21        294    a 3 x 7 grid, every cell within 15 um of one
   ``louvar_cpr``   11        154    two at each of the AXI slave, the slip detector
                                     and the quadrant unit, two in the south strip,
                                     two in the outer north strip, one in the east
                                     column
   ===============  ========  =====  ===============================================

Spare gates have their inputs tied to the cluster's tie cells and their
outputs open. Spare flops are clocked by the tree (at the top, from the
nearest leaf of the clock of the unit that they serve) and sit on the scan
chains with their data input tied low, so a change that uses one moves
only its data input and takes its output from the chain link. The
revision field (``u_revision``) has a tie-high and a tie-low cell side by
side for each bit of ``INFO[31:24]``, and a metal change sets a new
revision by moving each changed bit's loads to the other cell. The plan
(section Spare cells) gives the derivation, and ``make metal-trial`` shows
one such change on a copy of the top.

Outline and pins
----------------

The block routes M1 to M7, so your routing can pass over it on M8 and
above. Every signal pin sits on the die boundary, on M5 on the south and
north edges and on M4 on the west and east edges. The figures below are for
placement in R0.

.. table:: Outline

   ===============  ========================================================
   item             value
   ===============  ========================================================
   die              612.576 x 184.95 um (113,296 um2)
   tiles            eight of 64.8 x 129.6 um at a pitch of 73.872 um
                    (9.072 um channels)
   routing layers   M1 to M7
   signal pins      652 south, 641 north, 114 west, 12 east
   ===============  ========================================================

Each bit of ``sym_in_data`` enters directly under the tile pin that takes
it, and the bit of the same index of ``sym_out_data`` leaves directly above
it, between x = 24.7 and 597.7 um. Symbol 0 is at the west end. The clock,
reset and the word's control bits are grouped within 0.6 um of the middle
of the south edge, with ``clk`` at x = 306.300 um. The AXI4-Lite pins and
``axi_phase`` lie on the west edge between y = 19.2 and 89.9 um. The
floorplan stage writes the position of every pin, and the hand-off LEF is
the reference.

.. table:: Ports by edge

   ======  ==================================================  =========  ======  ==================
   edge    port                                                direction  width   clock
   ======  ==================================================  =========  ======  ==================
   south   ``clk``                                             in         1       clock root
   south   ``rst_n``                                           in         1       ``clk``
   south   ``sym_in_valid``, ``sym_in_pilot_valid``            in         1 each  ``clk``
   south   ``sym_in_data``                                     in         640     ``clk``
   south   ``sym_in_pilot_pos``, ``sym_in_pilot_ref``          in         6, 2    ``clk``
   north   ``sym_out_valid``                                   out        1       ``clk``
   north   ``sym_out_data``                                    out        640     ``clk``
   west    ``s_axi_aresetn``                                   in         1       ``axi_clk``
   west    ``s_axi_awvalid``, ``s_axi_wvalid``,                in         1 each  ``axi_clk``
           ``s_axi_bready``, ``s_axi_arvalid``,
           ``s_axi_rready``
   west    ``s_axi_awaddr``, ``s_axi_araddr``                  in         8 each  ``axi_clk``
   west    ``s_axi_wdata``, ``s_axi_wstrb``                    in         32, 4   ``axi_clk``
   west    ``s_axi_awready``, ``s_axi_wready``,                out        1 each  ``axi_clk``
           ``s_axi_bvalid``, ``s_axi_arready``,
           ``s_axi_rvalid``
   west    ``s_axi_rdata``                                     out        32      ``axi_clk``
   west    ``s_axi_bresp``, ``s_axi_rresp`` (OKAY or SLVERR)   out        2 each  ``axi_clk``
   west    ``axi_phase``                                       out        1       ``clk``
   west    ``test_mode``                                       in         1       static
   west    ``scan_en``                                         in         1       ``clk``, static in
                                                                                  functional use
   west    ``scan_in``                                         in         12      ``clk`` in shift
   east    ``scan_out``                                        out        12      ``clk`` in shift
   ======  ==================================================  =========  ======  ==================

Bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` is tied low. Bit 1 is a flop on
``axi_clk`` from revision 1 on (section Revisions), and the top's Liberty
gives it a clock arc.

The meaning of each port and register is given in the interface
specification (Louvar-CPR interface, sections Ports and Registers).

Clocks
------

``clk`` is the only clock that you supply. Its tree starts at the ``clk``
pin in the middle of the south edge and reaches every register of the top
and the tiles. ``axi_clk`` (750 MHz) is made inside by dividing ``clk`` by
two, so every rising edge of ``axi_clk`` is a rising edge of ``clk``.
The block tells you the divider's phase on ``axi_phase``, a ``clk`` output
that is high in each core cycle that ends with a rising edge of
``axi_clk``. Your AXI4-Lite master must act on those edges alone, either on
``clk`` with ``axi_phase`` as its clock enable or on a 750 MHz clock whose
edges are the marked core edges.

All flip-flops have synchronous resets, because the library's scan flops
have no asynchronous reset, so ``clk`` must run while ``rst_n`` is low. The
divider is held while ``rst_n`` is low, and ``axi_clk`` stops for as long.

The insertion delays below run from the ``clk`` pin to the latest register
of each clock, flat through the tiles at SS. Balance your tree against the
block from its netlist and SPEF rather than from these figures alone.

.. table:: Clock tree, flat at SS

   ===========  ==========================  ==================  ==========================================
   clock        insertion delay (target)    skew (target)       run
   ===========  ==========================  ==================  ==========================================
   ``clk``      501.5 ps (650 ps)           102.5 ps (120 ps)   release 2.2 run (commit b948114)
   ``axi_clk``  482.8 ps (765 ps)           17.9 ps (120 ps)    release 2.2 run (commit b948114)
   ===========  ==========================  ==================  ==========================================

In test mode (``test_mode`` high) the AXI registers take ``clk`` in place
of ``axi_clk``, so every flop shifts on ``clk`` at 200 MHz.

Resets
------

Both resets are active low and synchronous to their own clock, and no
synchronizer stands behind either pin. Drive ``rst_n`` from a register on
``clk``, and ``s_axi_aresetn`` from one that follows ``axi_phase`` like the
rest of your AXI master, for assertion and release alike. ``rst_n`` is registered once
at the pins and once more in each tile, so every stage sees it within two
edges of the pin.

The interface specification (section Resets) gives what each reset clears
and leaves, the power-up sequence, and the edge from which the first valid
word may come after a power-up.

Port budgets
------------

The budgets below are in ns, against the mean clock arrival at the block's
own registers of that clock, and not against the ``clk`` pin. The block is
timed with a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each
output, with 20 ps of setup and 8 ps of hold uncertainty and 5% OCV at SS
and FF. The ``clk`` period is 0.6667 ns and the ``axi_clk`` period 1.3334
ns.

.. table:: Port budgets (ns)

   ===========  ========================================  ===============  ===============  ===============
   mode         ports                                     clock            input max, min   output max, min
   ===========  ========================================  ===============  ===============  ===============
   functional   ``sym_in_*``                              ``clk``          0.270, 0
   functional   ``sym_out_*``                             ``clk``                           0.300, 0
   functional   ``rst_n``, ``test_mode``, ``scan_en``,    ``clk``          0.270, 0
                ``scan_in``
   functional   ``axi_phase``, ``scan_out``               ``clk``                           0.300, 0
   functional   ``s_axi_*``                               ``axi_clk``      0.730, 0         0.730, 0
   shift        every port                                ``clk`` at 5 ns  1.0, 0           1.0, 0
   ===========  ========================================  ===============  ===============  ===============

A minimum of 0 means that the data at the pin may change from the mean
clock arrival on. The symbol input registers are clocked about 40 ps ahead
of that arrival at FF on purpose, so that they hold without buffers. In
functional mode ``test_mode`` is held low, ``scan_en`` is held low at
sign-off, and the setup of ``scan_in`` is not timed. ``axi_phase`` is timed
as a core output like the symbol outputs.

From revision 3, ``s_axi_aresetn`` reaches ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``
through a gate, the block's one path from an input to an output. It is
timed over two ``axi_clk`` periods for setup, because the first ``axi_clk``
edge that samples the reset low finds your master in reset as well. Time it
the same way in your own analysis, and do not use those outputs at that
edge.

.. table:: Timing at sign-off, extracted, 5% OCV

   ==================================  ===================  ===================  ===========================================
   level                               SS setup, hold       FF setup, hold       run
   ==================================  ===================  ===================  ===========================================
   ``cpr_tile``                        +1.4 ps, +7.2 ps     +41.4 ps, +10.8 ps   release 2.2 run (commit b948114)
   ``louvar_cpr``                      +7.6 ps, +16.3 ps    +159.1 ps, +4.4 ps   release 2.2 run (commit b948114)
   tiles to tiles, flat, 3,252 paths   +134.7 ps, +76.8 ps  +346.3 ps, +22.6 ps  release 2.2 run, own checks
   ==================================  ===================  ===================  ===========================================

Each figure is the worse of the functional and shift modes.

Scan and test
-------------

The block has 12 scan chains. Chain ``i`` runs from ``scan_in[i]`` on the
west edge to ``scan_out[i]`` on the east edge and shifts on ``clk`` with
``test_mode`` and ``scan_en`` high. Chains 0 to 7 cross the eight tiles
west to east, with one segment in each tile, and chains 8 to 11 hold the
top's own flops. One of chains 9 and 10, as placement falls, starts at the
divider register behind a lockup latch. Every scan flop passes the
complement of its input, so a chain of odd length inverts.

.. table:: Scan chains, from the own checks of the release 2.2 run

   ==================  ====================================================
   chains              flops
   ==================  ====================================================
   0 to 7, each tile   548 (chain 0) or 549 (the others), spare flops
                       included
   0 to 7, whole row   4,384 (chain 0) or 4,392 (the others)
   8 to 11             805 each, spare flops and the divider included
   ==================  ====================================================

.. table:: Test controls

   =============  ===============  ==========================================================
   control        functional use   shift
   =============  ===============  ==========================================================
   ``test_mode``  low              high: the AXI registers take ``clk``
   ``scan_en``    low              high: every scan flop takes its scan input and every clock
                                   gate is open
   =============  ===============  ==========================================================

Supplies and IR drop
--------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its
supply pins are vertical M7 straps, 0.544 um wide at a 3.6 um pitch over
the whole die, the two nets alternating, which reach the tiles' M6 straps
and the register files' M4 bars through the grid below. Join every one of
these M7 straps from horizontal M8 straps of its net at most 20 um apart,
with a via wherever they cross. The IR-drop runs took the supply as ideal
at those crossings, 1,692 on ``VDD`` and 1,719 on ``VSS`` at y = 10, 30,
... 170 um, which ``signoff/louvar_cpr.power.toml`` lists. Fed at single
points on a 20 um grid instead, as bumps would feed it, the top's own drop
was about twice its share.

The specification allows 3% per rail for the block and shares it between
the levels, because their drops add. The drop in your grid ahead of the
M8 crossings is not part of this budget.

The two IR-drop runs take the register files' current differently.
Sign-off's ``power`` and ``ir`` take each register file at the power of the
kit's typical Liberty view plus the specification's 2.5 mW
(``power.macro_mw``), 8.2 + 2.5 = 10.7 mW each in the release runs,
more than four times the 2.5 mW that the specification gives for an SRAM,
and ``ir`` draws it at one node inside the macro. The project's own check
(``make ir-check``) takes the specification's 2.5 mW, draws it at the
register file's own M4 supply pins and each tile's at its M6 straps under
the top's M7 vias, and adds the tile's own drop. It reads each tile's power
and drop from the tile's sign-off report of the same build and the top's
cells from the top's sign-off power report, and fails when either is
missing or the tile's report judged another GDS. The sign-off figure is
therefore on the safe side for the register files: it loads the grid with
about 82 mW more than the specification does, each macro's share
concentrated at one node.

.. table:: Static IR drop per rail

   ========================  ======  ==========================  ==========================================
   level                     share   measured                    run
   ========================  ======  ==========================  ==========================================
   ``cpr_tile``              1.0%    0.55%, fed at the top's M7  release 2.2 run (commit b948114)
                                     crossings over the tile
   ``louvar_cpr``, own grid  2.0%    1.43% (sign-off), 0.79%     release 2.2 run (commit b948114)
                                     (own check, each macro at
                                     its supply pins)
   block                     3.0%    0.67% under the worst tile  release 2.2 run, own IR check
                                     (0.12% in the top, 0.55%
                                     in the tile)
   ========================  ======  ==========================  ==========================================

Power
-----

The figure below is at TT on the sustained workload of the testbench. It
includes the top's own cells and clock tree, the eight tiles, each at its
own sign-off run's power, and the ten register files at 10.7 mW each: the
8.2 mW that the kit's typical Liberty gives each, and the specification's
2.5 mW on top. With the specification's 2.5 mW alone the block would draw
about 312 mW (the own IR check's total, 311.6 mW). The DSP carries two instances, so the pair draws twice
this.

.. table:: Power at TT

   =================================  ==========================  ==========================================
   item                               value                       run
   =================================  ==========================  ==========================================
   ``louvar_cpr``, whole block        394.0 mW                    release 2.2 run (commit b948114)
   the eight tiles and ten register   368.3 mW                    release 2.2 run (commit b948114)
   files together
   the top's own cells                25.7 mW                     release 2.2 run (commit b948114)
   ``cpr_tile``, sign-off workload    32.6 mW (leakage 0.13 mW)   release 2.2 run (commit b948114)
   =================================  ==========================  ==========================================

Latency and parameters
----------------------

.. table:: Latency and parameters

   ==================================  ========================================  =============================================
   item                                value                                     run
   ==================================  ========================================  =============================================
   ``LANES``                           5                                         release 2.2 run, bench ``workload``
   symbols a cycle                     40 (60 GBd at 1.5 GHz)                    release 2.2 run, bench ``workload``
   latency, input pins to output pins  33 cycles of ``clk``, fixed               release 2.2 run, bench ``workload``
   ``INFO`` register                   as the interface specification's
                                       register table gives (Louvar-CPR
                                       interface, section Registers)
   ==================================  ========================================  =============================================

The latency has no stalls and no back pressure. A cycle without a valid
word in gives a cycle with ``sym_out_valid`` low and ``sym_out_data`` all
zero 33 cycles later.

Two instances
-------------

The two instances are identical blocks. What they may share follows from
the clocking and reset rules above.

.. list-table::
   :header-rows: 1

   * - resource
     - shared
     - reason
   * - ``clk``
     - yes, one source
     - Both instances are synchronous to the DSP's core clock. Each has its
       own root at its ``clk`` pin, and your tree must balance each pin
       against the registers that face that instance.
   * - ``rst_n``
     - may be shared
     - ``axi_clk`` follows ``rst_n`` alone. One reset released at the same
       edge at both pins gives both instances the same ``axi_phase``, so one
       AXI clock enable serves both. With separate resets the two phases
       can differ by a core cycle.
   * - ``s_axi_aresetn``
     - only if the two ``axi_phase`` are equal
     - It is timed on ``axi_clk`` of each instance and must stay low for
       4 of its edges with that instance's ``rst_n`` high.
   * - ``axi_phase``
     - never
     - It is an output of each instance's own divider.
   * - AXI4-Lite ports
     - never
     - Each instance is its own slave and decodes the full 8-bit address.
       Give each its own address window in your interconnect, and drive
       each from a port that follows that instance's ``axi_phase``.
   * - symbol ports
     - never
     - Each instance carries one polarization, with its own pilots.
   * - ``test_mode``, ``scan_en``
     - yes
     - They are static in functional use and common to every chain in
       shift.
   * - ``scan_in``, ``scan_out``
     - ``scan_in`` may be, ``scan_out`` never
     - Each instance has its own 12 chains. You may join them to other
       chains or drive both from one source, but outputs must never be
       tied together.
   * - ``VDD``, ``VSS``
     - yes, one domain
     - Each instance must be fed at its own feed points, and its drop is
       judged against its own 3%.

Estimates from the register file model
--------------------------------------

The register file ``fakeregfile_64x64`` has a Liberty view at the typical
corner only. The constraints use that view at SS and FF with a 10% derate
in place of the 5% OCV, so the real SS and FF delays of the memory are not
known. It also has no drawn layout. The block's GDS holds it as an empty
cell, and DRC and LVS take it as a black box. The tile contains no register
file, so none of its figures depends on this. These figures of the top are
estimates:

* setup and hold at SS and FF on the paths into and out of the register
  files (the write of the symbol word and the read data to the tiles'
  derotators)
* the power of the block, in which each register file counts with the
  power of the kit's typical Liberty and the specification's 2.5 mW
* the static IR drop of the top: the sign-off check takes that same power,
  and the own check the specification's 2.5 mW per register file
* the gate-level simulation of the top, which uses the project's own
  functional model of the register file

You must replace the register file with the real memory, with its layout
and its views at SS and FF, and time the paths above again.

The register files are read only for valid words (Louvar-CPR plan, section
Pipeline), which the testbench checks at every register file's read
enable, so a real memory's read power follows the share of valid words.
The write runs every cycle.

Open items
----------

* The register file model is typical only, and the memory has no layout
  (section above).
* DRC runs on a sample of windows at each level.
* Little room is left on release 2.0's tile setup at SS (+1.4 ps), since
  two of the tile's wrap slot registers are clocked about 20 ps late, and
  on the top's hold at FF (+4.4 ps in shift in release 2.2).
* The hand-off SPEF is the router's extraction, which reads about 10% more
  wire capacitance than sign-off's. The tile's Liberty views were written
  on it, so the two agree with each other; timed on it, the tile's shift
  setup at SS reads 10.5 ps off sign-off on a 2.5 ns path.
* After ECO 3 the AXI slave has 6 spare gates and 3 spare flops left
  beside it (plan, section Spares left).
* After a power-up the AXI registers hold unknown values until ``u + 2``,
  so the first valid word must wait (interface specification, section
  Resets), and ``BRESP`` and ``RRESP`` are unknown until then, with both
  valids low.

``signoff/pending`` holds the flow's rows with their figures and cause,
and the README gives where the block stands.
