Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, each hunting one kind of failure: ordinary
operation, limits and mode changes, and budgets. A second reading of the plan
added four cases. Every row gives the failing case, the fix now in
:doc:`plan` and :doc:`interface`, and the test or run that covers it. Bench
runs are named by their ``+test`` argument, and model checks are in
``tests/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - QPSK at zero phase with I = Q = 64 gives A = 2048, and a derotation by
       ``A[11:2]`` alone turns it to (91, 0). Clean pilots then sit on a
       decision boundary.
     - serious
     - The phase is the quadrant plus ``A[11:2]`` minus 512, in the
       derotator and the pilot detector alike.
     - bench ``qpsk_zero`` and ``qam_zero`` (output equals input, no slip
       counted); model check of the example
   * - 2
     - Pilots at symbols 64, 128 and 192 in consecutive cycles: after the
       pair (64, 128) corrects, pilot 192's error was formed from the old
       state and the pair (128, 192) corrects again.
     - serious
     - A correction also clears the stored error of the pair's second
       pilot, and later pilots read their quadrant after the correction.
     - bench ``slips`` (counter reads 1 for that slip); model check
   * - 3
     - A prefix registered in every tile needs a delay of 0 to 7 cycles by
       tile position, which the strap does not give.
     - serious
     - Each tile sends its increment to the top, which forms all eight
       prefixes and ``Q`` in one cycle.
     - bench ``offset`` (A wraps at every tile position)
   * - 4
     - At LANES 3, pilots 64 and 128 are three cycles apart, beyond a wait of
       two, and a pair split by a gap was lost too.
     - serious
     - The reach is ``floor(63 / (8 x LANES)) + 1`` plus a gap allowance of 2,
       and blocks of a cycle without a valid word count as zero.
     - model checks at LANES 3 to 6; bench ``gaps``
   * - 5
     - With both resets released together, ``axi_clk`` has no edge during the
       AXI reset and the AXI flops stay unknown.
     - serious
     - ``s_axi_aresetn`` must stay low for 4 ``axi_clk`` edges after
       ``rst_n`` rises.
     - bench ``reset_both`` at the minimum lengths; the four-state run
   * - 6
     - After a reset, tile 0 compares with a stale tile-7 angle and the row
       ends read stale block sums, so ``Q`` goes unknown.
     - serious
     - In the first valid cycle after a reset, tile 0's increment is 0 and
       the previous blocks count as zero. ``Q`` moves by ``P(7)`` only in
       valid cycles.
     - bench ``reset_core`` compared from the first valid output; the
       four-state run
   * - 7
     - The eastbound wrap from tile 0 to tile 7 in one cycle came to about
       -26 ps at SS.
     - serious
     - Both wraps are registered once in the channel between tiles 3 and 4,
       windows are formed three cycles after the block sums, and a
       feedthrough is budgeted at 95 ps a tile.
     - ``scripts/flat_timing.py``: every wrap segment at SS and FF; first
       run on the globally routed databases, worst SS setup +41.1 ps
       (see ``runs/checks-first``)
   * - 8
     - A one-stage 17-bit squaring and three CORDIC iterations a stage do
       not fit about 525 ps of logic at SS.
     - serious
     - Two stages for each multiply step and two CORDIC iterations a stage.
     - placed timing at SS of the trial netlist, recorded in ``runs/``
   * - 9
     - (-128, 0) at quadrant 2 gives (127, 0) if turned before saturation,
       but an overflow after it.
     - minor
     - The quadrant rotation comes before rounding and saturation.
     - bench ``fullscale``; model check
   * - 10
     - Scan of the AXI flops depended on the unscanned divider's phase.
     - minor
     - In test mode ``clock_mux`` feeds the AXI flops from ``clk`` and the
       divider flop is on a chain.
     - ``tools/scan_shift.sh`` through every chain of both levels (passes
       on the stitched netlists)
   * - 11
     - The area estimate left out the growth at this clock.
     - minor
     - The outline comes from a timed placement, and distance budgets carry
       the tile width as a variable.
     - cell count and placement records in ``runs/``
   * - 12
     - ``axi_phase`` under the AXI budget had negative slack by
       construction.
     - minor
     - It is a core-clock output with the 300 ps budget of the symbol
       outputs.
     - sign-off ``sdc`` and ``slack`` at the top
   * - 13
     - A grid fed over every strap cannot show a drop.
     - minor
     - The top is fed at the DSP's feed points on its highest straps, and the
       tile at the crossings of the top's M7 straps.
     - sign-off ``ir`` at both levels and ``make ir-check`` at the top, fed
       at the M8 crossings of every M7 strap: the tile reads 0.55%, the top
       1.43% at sign-off and 0.72% in the own check (closure record, final
       run)
   * - 14
     - A divider balanced with the core registers puts ``axi_clk`` about
       200 ps late against its 765 ps insertion target.
     - minor
     - The divider flop is clocked early, off the root of the tree.
     - ``scripts/check_clock_tree.py`` on both clocks: ``axi_clk`` 533.6 ps
       against 765, ``clk`` skew 112.9 ps against 120 (closure record, final
       run)
   * - 15
     - The latency table named three input registers in two cycles.
     - minor
     - The pipeline is listed one register per stage, with the SRAM read
       offset derived from it.
     - bench ``workload`` measures the latency against the specified 33

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A pair decided while the quadrant stage holds a cycle without a valid
       word corrects the queue but not ``Q``, so every later symbol is a
       quarter turn off.
     - serious
     - Corrections reach ``Q`` in every cycle. Only ``P(7)`` waits for a
       valid cycle.
     - bench ``gaps`` (a gap at each cycle around a decision); model check
   * - S2
     - A core reset stops ``axi_clk`` while a master that registers
       ``axi_phase`` still sees one more edge, so a handshake completes on
       the master's side only.
     - serious
     - ``axi_phase`` now marks the core cycle that ends with each
       ``axi_clk`` edge, the divider stops only after the last marked edge,
       and the master must act only on marked edges. No transfer can then
       complete on one side only.
     - bench ``reset_core`` and ``reset_both`` (a core reset in each cycle of
       an AXI transfer)
   * - S3
     - One cycle without a valid word between two pilots put the pair beyond
       the reach, so the slip was never corrected for those symbols.
     - serious
     - Two consecutive pilots always form a pair. The queue holds 2 more
       cycles (latency 33), so gaps of up to 2 cycles are covered in full.
       Beyond that, ``Q`` and what is still in the block are corrected.
     - bench ``gaps`` (1, 2 and 5 invalid cycles between the pilots); model
       check
   * - S4
     - Tile 0 had to take tile 7's angle from the middle channel through
       three tiles and compare it in the same cycle.
     - serious
     - Every tile registers its west neighbor's fine phase at stage 21 and
       compares at stage 22, one more cycle of latency.
     - bench ``offset``; ``scripts/flat_timing.py`` on the wrap segments

ECO 1 review
------------

ECO 1 (SLVERR on addresses without a register, revision in ``INFO``) was
reviewed before its RTL patch was taken, by a reviewer who had no part in
it and had the requirements, the plan, the specification, the released
slave and the proposed patch. The cases worked through were resets of
either domain in mid-transfer, a read and a write at one handshake edge,
the first access after each reset, scan, the outputs that become live, and
``INFO``. The patch was right in each of them. The findings are in what has
to go with it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A read of ``INFO`` on a layout with only the two flops added and the
       ties removed. The D cone of ``s_axi_rdata[24]`` has no term for
       address 0x00, no write decode exists for 0x00 and 0x14 to 0x1C, no
       read decode for 0x20, and the scan flops have only QN. ``INFO``
       would read 0x00042105 and those writes would have no decode.
     - serious
     - The edit adds the whole change: both decodes, each flop's load and
       reset logic in the polarity that QN needs, and the revision term on
       ``s_axi_rdata[24]``. The final netlist is proved equal to the patched
       RTL.
     - ``make eco-equiv``; sign-off ``equiv``, ``rtl`` and ``gatesim`` of
       the ECO; bench ``axi``
   * - E2
     - The released tests fail on the patch: the unit bench and the top
       bench's master require OKAY on every response, and the expected
       ``INFO``, the model's ``info_value`` and ``tests/test_model.py`` have
       a zero top byte.
     - serious
     - The specification and the reference model change first, then both
       benches take the expected response from the address. All of it is a
       patch in ``eco/eco1``.
     - model tests; every bench run on the RTL and the netlists of the ECO
   * - E3
     - The reset and hold of the response bits cannot be seen: the benches
       read them only with a valid high, so a mutant with the reset lost or
       a load without ``read_now`` passes, and the four-state run does not
       list the two buses.
     - minor
     - The specification states that both read OKAY after an AXI reset and
       hold the last response. The bench checks them at every ``axi_clk``
       edge and in its hold check, and the four-state list has them.
     - sign-off ``mutants`` of the ECO; ``make eco-four-state``; bench
       ``axi``
   * - E4
     - The scan shift of the ECO's netlist read the release's chain report
       (799 flops in chain 9) and looked for the pattern two cycles early.
     - minor
     - The ECO writes its own chain report, and the shift simulation takes
       it.
     - ``make eco-scan-shift`` (chain 9 in 801 cycles; with the release's
       report it fails)
   * - E5
     - A new flop in chain 9 between the divider register and the lockup
       latch behind it loses the latch and misses shift hold by about the
       180 ps between the two clocks.
     - minor
     - Each new flop goes right behind the valid flop whose response it
       carries, after the latch, on the same clock leaf.
     - sign-off ``slack`` in mode ``shift`` at FF on the ECO; ``make
       eco-scan-shift``
   * - E6
     - The hand-off views of release 1.1 mark all four response bits
       constant, with no timing arc, and the sign-off configuration allows
       them as constant outputs.
     - minor
     - The views are written again from the ECO's database, with clock arcs
       on bit 1. The allowance covers bit 0 alone.
     - sign-off ``structure`` of the ECO; ``make handoff`` (arcs from
       ``clk`` on ``s_axi_rresp[1]`` and ``s_axi_bresp[1]``)
   * - E7
     - A byte read of the revision at 0x03 now answers SLVERR, and a window
       larger than 256 bytes aliases (0x104 writes ``FORMAT``).
     - minor
     - The specification states word access at aligned addresses and a
       window of 256 bytes, or DECERR above it.
     - bench ``axi`` (all 256 addresses read and written)

From the review of release 1.1
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The flat clock tree session and the flat timing sessions printed
       ``Found 294 unannotated drivers`` and went on, so a net without
       parasitics would pass unseen there, while the tile model check
       judged the same message.
     - minor
     - All three sessions share one procedure: every unannotated driver
       must have no loads or be named with its reason (none is), else the
       session fails.
     - ``make check-clock-tree-selftest`` and ``make flat-timing-selftest``
       (a SPEF copy with one loaded net's parasitics cut fails each)

Release 2.0 review: spare cells and revision field
--------------------------------------------------

The spare-cell plan (:doc:`plan`, sections Spare cells and Changes after
release) and the revision field (:doc:`interface`, section Revisions) were
reviewed by a reviewer who had no part in them and had the requirements,
the plan and the change. The cases were worked on the scripts and, read
only, on the layouts of both levels from scan stitch to fill. Note that
those layouts were made with earlier copies of ``flow/common/spares.tcl``,
``flow/common/free_sites.tcl`` and ``flow/louvar_cpr/revision.tcl`` than
the committed ones (their stage digests differ), so every figure below
must be taken again on a rebuild.

The spares hold their mix, places and tie nets through every stage. At
both levels the cells, their places and the pins of every spare tie net are
the same in the scan-stitch and the filled layout, and the tie fan-out
repair split only the design's own tie nets (top: 40 tie cells before
placement repair, 1,102 after, the 22 spare and 16 revision cells
unchanged). The findings are in what checks them and in equivalence.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix or answer
     - covered by
   * - S1
     - Equivalence of the top's filled netlist with its RTL (``make equiv
       LEVEL=louvar_cpr``, the check that CI runs after the flow) gives no
       answer: inconclusive after 325 s, no point compared, with the 22
       spare flops named as registers without a partner. The same netlist
       with each spare flop replaced by a buffer from ``SI`` to ``QN`` is
       proved equal in 45 s, and ECO 1's top was proved in 31 s. With only
       the four spare flops on the AXI clock replaced, the check is still
       inconclusive. The tile's filled netlist, with its 42 spare flops, is
       proved equal in 32 s (483 outputs).
     - serious
     - The equivalence copy of the netlist takes out each ``spare_*``
       flop, as it takes out ``scan_out``, after a structural check that
       its ``QN`` reaches only scan inputs, hold buffers and the scan
       output buffer, so that a spare put to use is compared again.
     - Done as proposed, without the structural check in the script (the
       floorplan check holds each spare flop's ``QN`` to the chain): the
       equivalence script turns every ``spare_c*`` flop into a buffer from
       ``SI`` to ``QN`` in its copy. ``make equiv`` at both levels (CI's
       ``tile-equiv`` and ``top-equiv`` pass on commit a1c5a9f)
   * - S2
     - The floorplan check cannot hold the spares after placement. It runs
       on the placed DEF only. On the routed and filled DEFs of both levels
       it reads the wire coordinates of a net as pins, so every spare tie
       net fails as driven by something else and every spare flop's
       ``QN`` as leaving its chain. On the clock-tree DEF it fails 41 of
       the tile's 42 spare flops because hold repair put a hold buffer on
       the chain link from their ``QN`` (at the top, 5 such buffers come
       with routing). Nothing then shows that repair,
       the clock tree builder and fill keep the spares.
     - serious
     - The net reader stops at a net's wiring, the ``QN`` rule follows
       hold buffers to the next scan input, and ``make check`` runs the
       spare and revision rules on the filled DEF as well. The self-test
       gets a spare flop with its clock, scan enable or scan input cut.
     - Done: the net reader stops at a net's wiring, the ``QN`` rule
       follows buffers to the next scan input, and ``make check-final``
       runs the whole check on the filled DEF (utilization aside, which
       the floorplan sets). The new self-test mutations run on the placed
       DEF; a cut clock, scan enable or scan input is not among them (open)
   * - S3
     - In the built top, the tie cells of revision bits 2 and 3 stand in
       adjacent rows, 0.27 um apart, so ``make check LEVEL=louvar_cpr``
       fails on the revision rule. The layout came from an earlier copy of
       ``revision.tcl``. The committed script places each pair in one
       call, side by side in one row.
     - serious
     - Both levels are built again from the committed scripts, and the
       figures of this review are taken again.
     - ``make check`` and ``make check-final LEVEL=louvar_cpr`` on the
       rebuilt layout: every pair side by side, 0x01
   * - S4
     - Bit 0 of the revision moved from 1 to 0. Its net (a synthesis
       name) runs from ``H`` of ``u_revision.g_bit[0].u_high`` on M2 and
       M3 to pins ``A2`` and ``A3`` of the read mux gate (AO32) about 11 um
       away, and the net on ``L`` of ``u_low`` has no load. The move cuts
       the via to ``H``, extends the M2 wire by about 0.1 um over ``L``
       and adds a via there. No cell moves, and only M2 and its vias to M1
       change. The RTL's ``REVISION`` (8'h01) and the bench's expected
       revision do not follow, though, so the bench and sign-off ``rtl`` of
       that ECO fail.
     - minor
     - The plan (section Changes after release) states that a revision
       move comes with a patch of the top's ``REVISION`` and of the
       bench's expected ``INFO`` in the ECO's own folder. The ECO script
       finds each bit's net through the pins of its tie cells. The table in
       :doc:`interface`, section Revisions, gets release 2.0 at revision 1.
     - ``make check LEVEL=louvar_cpr`` reads the value (0x01 now); bench
       and sign-off ``rtl`` of the first metal ECO: open
   * - S5
     - Spare flops against the scan chains. All 42 tile spare flops are on
       the chains (6, 3, 3, 6, 6, 6, 6 and 6 in chains 0 to 7), and the 22
       top spare flops are in chains 8 (4), 9 (10) and 11 (8). Chains 9 and
       11 end at spare flops. The scan shift of the tile passes all eight
       chains of 548 and 549 flops. 41 of the 42 tile spare flops have a
       hold buffer on their chain link (of the design's own flops, 1,317
       of 4,349). They are clocked on the ungated branch, with the
       configuration registers.
     - none
     - The spare flops are on the chains and counted by the full-scan
       check, as the plan says. A change that uses a spare flop takes
       ``QN`` ahead of the hold buffer and inverts it with a spare
       inverter where the function needs ``Q``.
     - ``make scan-shift`` (tile run by the review: 8 passed; top not
       run); ``make check``
   * - S6
     - Spare flops and the clock tree. Every spare flop's ``CLK`` is on a
       leaf of the tree: in the tile on the ungated ``clk`` branch, at the
       top on the leaf of the slave's registers behind the ``axi_clk``
       test mux or on ``clk`` leaves. The east column's cluster and the
       eastern cluster of the south strip have a leaf buffer for each
       flop, four clock buffers that serve only spares. The clocked spares
       add about 0.1 mW to the tile's 31.6 mW (estimate from the flop's
       clock pin energy at TT), against a tile drop of 0.55% in release 1.2
       within its 1.0% share.
     - none
     - No change. The drop is taken again on the rebuilt layout.
     - ``make check-clock-tree``, ``make ir-check`` and sign-off ``ir``
       of release 2.0, none run by the review: open
   * - S7
     - Four-state. The four-state run simulates the RTL, where no spare
       exists. In the netlist a spare flop has no reset and powers up
       unknown until the first clock edge loads its tied-low ``D``. Its
       ``QN`` reaches only the next scan input, which ``scan_en`` low
       deselects, and ``scan_out`` of chains 9 and 11, which the RTL ties
       low and equivalence leaves out.
     - none
     - No control output can be unknown because of a spare.
     - ``make four-state``; ``make equiv`` with ``scan_en`` held low
       (tile passes, top in S1)
   * - S8
     - Utilization and shares. The spares take 37.4 um2 in the tile, 0.47
       points (placed 68.3% in release 1.2, 68.8% now). After the clock
       tree the tile is at 72.2% and filled at 73.1% (71.7% in release
       1.2). Of that growth only the 3.3 um2 of hold buffers on spare chain
       links comes from the spares. At the top the hold buffers take 6.85%
       of the cell area (2,544 cells), against 3.92% in release 1.2 and a
       limit of 7%, and only 5 of them sit on spare chain links. SLVT is
       30.4% in the tile and 13.1% at the top, with the LVT spares counted.
     - minor
     - The spares fit the plan's 0.5 points. The top's hold-buffer share
       does not come from the spares. Its rise came from the layout stages'
       new timing, which reads hold as sign-off does and so padded more at
       the old margin of 10 ps, and from a deeper clock tree; the margin is
       now 5 ps and hold repair takes the kit's delay cells: 4.02% on the
       top of commit 4687c22, and 3.52% on the top of the release run of
       commit fe551f3 (release 2.0 record).
     - ``make check-shares`` (top: PASS at 6.85%); on the release run's
       layouts PASS, tile 3.00% and top 3.52%
   * - S9
     - The plan says that each tie cell of a cluster drives about half of
       its 25 inputs. The low tie drives 17 (15 gate inputs and both
       ``D``), the high tie 8.
     - minor
     - Done: the plan gives 17 and 8.
     - ``make check`` (tie nets of every cluster)
   * - S10
     - The two clusters of each top unit sit at one point, so each unit
       has exactly the 20 gates and 4 flops that the check asks for within
       30 um. The slave's registers moved about 15 um between the
       clusters' placement and the end of placement (cluster at 9.5, 33.8
       um, register median at 17.0, 20.9 um).
     - minor
     - No change while the margin is 15 um. If a rebuild moves the unit
       farther, the check fails.
     - ``make check LEVEL=louvar_cpr`` (unit reach)

ECO 2 review: SLIP_OFF in metal
-------------------------------

ECO 2 (``FORMAT[1]``, ``SLIP_OFF``, and revision 2, made in metal from
spares on release 2.0's top) was reviewed against the requirements, the new
text of :doc:`interface` and the change as built. That is the RTL patch,
the edit and route scripts, and the routed layout with its equivalence runs,
its sign-off run of ``frozen``, ``slack``, ``electrical`` and ``clocks`` in
both modes, and its own checks. The cases worked were a write of the bit
around the two pilots of a pair, both resets with the bit set, the crossing
from ``axi_clk`` to ``clk`` at SS and FF in both modes, hold on the new
paths where no cell can be added, the scan path and the four-state power-up
of the two spare flops put to use, and the pairing in equivalence. The edge
cases were worked cycle by cycle in a simulation of the patched slave,
divider and slip detector, and the crossing was timed again with static
timing on the sign-off run's layout and parasitics. The RTL patch does what
the specification says in every case worked, and no serious fault was
found. The findings are in what the flow reports, in checks that the edit
leaves to later steps, and in the text that drivers need.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A write of ``SLIP_OFF`` near a pair whose second pilot's slip would
       be counted at edge C, with the handshake edge e from C - 5 to C + 2,
       for writes of 1 and of 0 and for C on and off an ``axi_clk`` edge,
       and a write between the two pilots of a pair 9 cycles apart in each
       direction. A pair counted at e + 1 or earlier takes the old value,
       and one counted at e + 2 or later the new one. A held pair keeps its
       second pilot's error, and after a write of 0 the next pilot with the
       same error fires. A write with ``s_axi_wstrb[0]`` low changes
       nothing. This is the rule of :doc:`interface`, section Holding the
       correction off.
     - none
     - None needed.
     - bench ``slip_off`` of ECO 2's bench patch (pairs at e + 1 and e + 2
       of writes of 1 and 0, straddling pairs), which passes on the patched
       RTL; model checks ``test_slip_off_*``
   * - E2
     - Both resets with the bit at 1. A core reset of 8 cycles in
       mid-traffic leaves ``SLIP_OFF`` at 1, because ``axi_clk`` stops and
       the copy keeps sampling the unchanged slave flop, and a pair after
       it is held. An AXI reset clears the bit at its first low edge, which
       acts as the edge e of a write of 0 (a pair counted at e + 1 held, one
       at e + 3 corrected).
     - none
     - None needed.
     - bench ``slip_off`` (a core reset that keeps the bit, pairs at e + 1
       and e + 2 of an AXI reset); model checks of both resets
   * - E3
     - The crossing from ``u_axi.slip_off`` (``spare_c01_10``, x = 9 um)
       through three spare BUFx2 to ``u_slip.slip_on`` (``spare_c05_10``,
       x = 301 um). At SS in ``func`` the launch clock reaches the slave's
       flop at 521.5 ps, the capture clock reaches the copy at 430.2 ps, and
       the data arrive at 959.6 ps. In ``shift`` both flops run on ``clk``,
       and the data pin stays timed with ``scan_en`` high. Slack in ps:

       ====== ======= ======= ====== ======
       mode   setup   setup   hold   hold
              SS      FF      SS     FF
       ====== ======= ======= ====== ======
       func   +83.5   +330.2  +315.4 +186.6
       shift  +4458.5 +4674.8 +295.8 +186.8
       ====== ======= ======= ====== ======

       The copy thus never takes the new value at e itself. The first hop,
       about 180 um to the south strip, gives the top's worst slew, 236 ps
       at SS against the limit of 320 ps.
     - none
     - None needed.
     - sign-off ``slack`` and ``electrical`` of the ECO in both modes at
       SS, TT and FF
   * - E4
     - The flow's report of the new paths (``eco_timing.rpt``) covers
       ``func`` alone, at SS and FF, with the layout's constraints, which
       leave ``scan_en`` free. Neither ``shift`` nor TT is in it. Its
       hold row for ``spare_c01_10`` (+21.3 ps at FF) is the scan link to
       ``u_axi.ring[13]``, and the crossing shows only in the buffers'
       rows. Its crossing setup at SS (+95.2 ps) is 11.7 ps better than
       sign-off's. The least hold of a new path, from ``s_axi_aresetn``
       into ``spare_c01_10/D`` at +16.6 ps in ``shift`` at FF, is seen by
       sign-off alone.
     - minor
     - The route step also reports the paths through each used spare in
       ``shift`` with the shift constraints, and the ECO's record quotes
       sign-off's figures rather than the flow's.
     - sign-off ``slack`` of the ECO in both modes; the flow's report: not
       covered
   * - E5
     - Hold on the new paths, where a miss could be mended by wiring
       alone. The least margins at FF are ``s_axi_aresetn`` into
       ``slip_off`` +16.6 ps in ``shift``, where the AXI inputs are timed
       against ``clk``, the flop's own hold loop +44.1 ps, the read-back
       into ``s_axi_rdata[1]`` +82.2 ps, the copy through the pair gate into
       the slip counters +91.0 ps and the crossing +186.6 ps. The scan
       links out of the two flops rose from +13.2 and +14.4 ps in release
       2.0 to +16.0 and +20.4 ps with the new loads on ``QN``. The top's
       setup slack (+7.58 ps at SS) is the release's.
     - none
     - None needed.
     - sign-off ``slack`` of the ECO in both modes
   * - E6
     - The router changed the wiring of 81 nets, as sign-off ``frozen``
       counts them, but the edit's list of nets routed again, which the DRC
       coverage measure reads, names 36. The other 45 include ``test_mode``
       and three clock nets: ``clknet_3_0__f__07759_`` and
       ``clknet_leaf_5__07759_`` of the AXI tree (a leaf with
       ``u_axi.ring[2]`` to ``ring[9]`` and ``s_axi_rdata[1]`` on it), and
       ``clknet_leaf_141_clk`` of the configuration copies. The top's least
       hold (``shift``, FF, ``s_axi_rready`` to ``u_axi.s_axi_rvalid``)
       went from +4.453 to +4.407 ps. DRC windows drawn on the listed nets
       miss the rest.
     - minor
     - The list is written from a comparison of the routed DEF with the
       start DEF, so that it names every net whose wiring changed, and the
       DRC windows are drawn over all of them.
     - not covered (``frozen`` counts the nets without naming them, and
       the ECO's DRC has not run)
   * - E7
     - The edit matches structures by query and stops on most surprises,
       but three matches can go wrong without stopping. The read strobe of
       ``s_axi_rdata[1]`` is taken as the pin whose register cone lacks
       ``u_axi.ring[1]``, and the cone is cut at 400 nets, so a cut that
       hides ``ring[1]`` gives the last pin. The NOR of two decode terms is
       assumed to select address 0x04 and is not checked. The pair gate
       moves every load of ``stored_valid``'s ``QN`` except its next state
       and a direct ``SI``, so a hold buffer on that chain link (as
       ``hold32619`` sits on the link of ``s_axi_rdata[1]``) would be moved
       onto the gated net. None of them occurs on this netlist.
     - minor
     - The edit stops unless exactly one pin lacks ``ring[1]`` in a cone
       that ended below the cut, and it follows buffers from ``QN`` to the
       next ``SI`` before it leaves a load in place, as the floorplan
       check's chain rule does.
     - ``make eco2-equiv`` finds the first two, ``make eco2-scan-shift``
       the third
   * - E8
     - Scan path of the two flops put to use. Each stays where it was:
       ``spare_c01_10`` in chain 9 between ``u_axi.ring[8]`` and
       ``u_axi.ring[13]``, and ``spare_c05_10`` in chain 10 between two
       flops of ``u_quadrant.queue``. Their data inputs now carry the
       function and their ``QN`` also drives the new gates. Chains 8 to 11
       keep 805 flops each and their inversion, and the shift of all
       twelve chains on the ECO's netlist passes.
     - none
     - None needed.
     - ``make eco2-scan-shift``; sign-off ``slack`` in ``shift``
   * - E9
     - Four-state power-up of the copy, which has no reset. If u is the
       first edge that samples ``rst_n`` high, the AXI reset acts at u + 2
       and the copy is known from u + 3. The stored pilot's valid is cleared
       by the core reset and first set 24 edges after the first pilot's
       input cycle, so no pair can fire while the copy is unknown. In the
       netlist the new NOR2 gives 0 while the stored valid's ``QN`` is 1,
       whatever the copy holds. The four-state run ``reset_both`` on the
       patched RTL has no unknown control output in 2,594 cycles. Only a
       power-up without the AXI reset, which :doc:`interface` forbids,
       leaves the bit unknown, as it leaves ``FORMAT[0]`` and ``RING``.
     - none
     - None needed.
     - ``make eco2-four-state``; the netlist in four states (sign-off
       ``gatesim`` of the ECO): open
   * - E10
     - The proof of the routed netlist against the patched RTL at revision
       2 is equivalent with registers free, not paired one to one: 3,200
       registers on each side, 7,299 points compared, ``scan_en`` held at
       0, glitches not looked for and the RTL's power-up state free. The
       names given to the two used flops do not bind the proof, and they
       show only in the diagnoses of the runs against release 2.0
       (registers without a partner). Both of those runs differ, at
       revision 1 first on ``s_axi_rdata[24]`` and at revision 2 first on
       ``u_tile[0].lane_quadrant[9]``, behind the pair gate. What the proof
       leaves out is covered by E3, E8 and E9. The working folder also
       holds ``paired.log``, an undecided run of an earlier copy of the
       script, which the script neither writes nor clears.
     - minor
     - The script clears its whole working folder, so that only the three
       runs that it makes are left.
     - ``make eco2-equiv``
   * - E11
     - A write of ``FORMAT`` with ``s_axi_wstrb[0]`` high sets both bits,
       so a driver that changes the format by writing 0x1 clears
       ``SLIP_OFF`` (seen in the simulation), and software written for
       revision 0 or 1 that writes a one into bit 1 now holds the
       correction off. :doc:`interface` says neither, and nowhere asks for
       unused bits to be written as 0.
     - minor
     - Section Holding the correction off now states that a write of
       ``FORMAT`` writes both bits, so that a write changing one carries the
       other, and that unused bits must be written as 0.
     - bench ``slip_off`` (``FORMAT`` in every combination and under every
       strobe) for the behaviour; the text itself is read, not tested
   * - E12
     - ``SLIP_OFF`` against ``SLIP_CLEAR``. Two writes cannot share a
       handshake edge, so a clear written after a write of 1 at e has its
       edge at e + 2 or later and clears at e + 3 or later, after the last
       slip that the old value lets count (e + 1). The counters then stay
       0 while the bit is 1. The two rules of :doc:`interface` give this
       without a new sentence.
     - none
     - None needed.
     - not covered (no run writes both)

Not run for this review: the ECO's sign-off checks other than the four
above (among them ``equiv``, ``gatesim``, ``crossings``, ``antenna``,
``drc``, ``lvs`` and ``ir``), the netlist in four states, and
``make eco2-check``.

ECO 3 review: the handshake outputs in the AXI reset
----------------------------------------------------

ECO 3 (the reset pin gating ``AWREADY``, ``WREADY``, ``BVALID``,
``ARREADY`` and ``RVALID``, and revision 3, made in metal from spares on
release 2.1's top) was reviewed against the requirements, the new text of
:doc:`interface`, the RTL patch, the edit script and its list of changes,
and the new constraint. The cases were worked in short simulations of the
patched slave, the divider and the top's reset register: power-up from
every power-on state in four states and from random ones, a core reset
alone with responses waiting and with requests taken at its last
``axi_clk`` edge, an AXI reset alone at its minimum length, both resets with
the AXI reset falling before and after the last edge, a master on ``clk``
with ``axi_phase`` and one on a 750 MHz clock, test mode, and glitches on
the five outputs as the reset rises and falls. The gate does what it should
in each of them. The first finding is a reset sequence that the old text
allowed and that breaks the timing argument, and the second a check that
could not fail.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A write's ``AWREADY`` rises at the last ``axi_clk`` edge L before a
       core reset (or its response waits there), ``s_axi_aresetn`` falls
       just after L and rises at u, before any ``axi_clk`` edge has sampled
       it. The registers still hold 1, so the rising reset moves the port
       from 0 to 1 about 780 ps after u, later than a master on ``clk``
       samples it at u + 2 with 730 ps of output delay. The write can then
       be done twice, or a response lost. The old text called such a reset
       one that does nothing, and the release 2.1 slave served it cleanly.
     - serious
     - :doc:`interface`, section Resets, now asks that an AXI reset that is
       low at any time while ``rst_n`` is low stays low for 4 rising edges
       of ``axi_clk`` after ``rst_n`` rises, and that ``s_axi_aresetn``
       changes only just after a rising edge of ``axi_clk``. The bench
       checks that every rise of the reset follows an ``axi_clk`` edge that
       sampled it low, and that the five outputs are low as it rises.
     - bench, every run; ``make eco3-reset-checks`` shows both checks failing on
       the early release (``+early_axi_release``)
   * - F2
     - The bench-wide check at every ``axi_clk`` edge after one that
       sampled the reset low passes on release 2.1's slave too, because
       the registers' own reset clears the outputs by then, so it was no
       evidence for the gate or for the timing exception.
     - serious
     - The bench now checks after every core edge from the fifth on that the
       five outputs are known and low while ``s_axi_aresetn`` is low, in
       every run, and that they are low as the reset rises.
     - ``make eco3-reset-checks`` (fails on release 2.1's slave); faults
       ``eco3_mend_removed``, ``eco3_awready_ungated``,
       ``eco3_rvalid_ungated``
   * - F3
     - The reset falls up to 730 ps after an edge E0, and the gate's output
       need settle only by E1 + 603 ps, so at E1 a master can still see the
       old value, while the text said the outputs are low while the reset is
       low.
     - minor
     - Section Resets now says the outputs are low from power-up, while
       ``axi_clk`` stands still and at every ``axi_clk`` edge after the
       first one that samples the reset, and that the value at that first
       edge is not timed.
     - the text is read, not tested
   * - F4
     - Section Handshakes still said that every output of the slave comes
       from a flip-flop.
     - minor
     - It now names the five outputs and the gate.
     - the text is read, not tested
   * - F5
     - The rule for the five outputs stood in Handshakes, in the revision
       table and twice in Resets, and the reason for the first word at
       u + 3 in the table and after it.
     - minor
     - Each now stands once, in section Resets, and the others refer to it.
     - the text is read, not tested
   * - F6
     - The sentence on ``axi_clk`` at power-up gave the early edge to the
       divider's registers, but an edge at r + 1 needs the top's reset
       register ahead of the divider to power up high; and ``u + 2`` was
       called the first ``axi_clk`` edge, although one can come at r or
       r + 1. All 16 power-on states agree with the sentence's edges.
     - note
     - Both sentences now name the reset register and call ``u + 2`` the
       first edge after the core reset.
     - the text is read, not tested
   * - F7
     - The RTL and constraint comments ran to four sentences and carried
       the claim of F1.
     - note
     - Both are shortened to the action and its reason.
     - none

Not covered by the review: the routed layout's timing and slew on the
spare gates (sign-off's ``slack`` and ``electrical`` on the ECO's layout
cover them), the scan mode's constraints for the new path, and the
equivalence of the edit's gates, which ``make eco3-equiv`` proves.
