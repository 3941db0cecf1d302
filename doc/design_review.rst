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
