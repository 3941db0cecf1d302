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
