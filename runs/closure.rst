Closure
=======

This round took both levels from the first full pass to a clean
``make signoff`` with the tile treated as a hardened block at the top. It
changed how the layout stages time the port paths, the tile's hold
repair, and the top's power grid, and it added the project's own IR-drop
check of the top. Trials ran at the commits named, some with one setting
given on make's command line (noted in each table), and every layout is
the router's deterministic result of those inputs. The final figures come
from one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit b5f31e4 with an empty build folder and an empty HOME (section Final
run).

Timing in the layout stages
---------------------------

The tile's layout stages had timed the clock network without derates and
given the wrap slots' bound a flipped allowance, while the top timed with
derates. Sign-off read the tile's routed layout at +0.6 ps where the
router read -17.0 ps. A session of each timer on that layout showed the
cause. Both take an input delay's reference pin on the side of the check.
For an output delay the router takes the pin on the capture side, early
for setup and late for hold, and sign-off's timer on the side of the check,
late for setup and early for hold::

   router, wb_wrap_in[15] to wb_wrap_out[15] at SS
     42.94   56.17 ^ clkbuf_0_clk/Y (launch, late)
     37.24  715.37 ^ clkbuf_0_clk/Y (capture at the reference pin, early)
    -18.90   slack (VIOLATED)

   sign-off, worst path at SS on the same layout
      0.0356    0.0554 ^ clkbuf_0_clk/Y (launch)
      0.0356    0.7221 ^ clkbuf_0_clk/Y (capture at the reference pin)
      0.0006   slack (MET)

No setting of the router reads it as sign-off does.
``set_operating_conditions -analysis_type single`` brought the port paths
to -0.9 ps, but it also drops the derates' spread on register paths. The
layout stages now keep the constraints' derates everywhere and shift each
output delay that has a reference pin by the spread at that pin, measured
whenever the wires are estimated or extracted
(``flow/common/output_references.tcl``).

.. list-table::
   :header-rows: 1

   * - tile trial
     - router, routed SS setup
     - sign-off SS setup, FF hold
   * - c2d4d48, clock network without derates, margins 10 and 15 ps
     - -17.0 ps
     - +0.6 ps, +6.1 ps
   * - c2d4d48 with derates, margins 0 and 5 ps
     - -19.0 ps (output paths)
     - -2.5 ps, 10 ends (wrap slots into ``west2``)
   * - 2dbbd0a, output delays shifted, margins 5 and 5 ps
     - -4.8 ps (wrap slots into ``west2``)
     - +0.5 ps, +9.9 ps
   * - 22392f3, hold margin 15 ps
     - -4.1 ps (wrap slots into ``west2``)
     - +0.1 ps, +14.6 ps

The last 4 to 5 ps between the two lie on the wrap slots' bound, an input
path, and come from the router's copy of the constraints' helper, which
picks another reference register than sign-off's (``u_exchange.center[44]``
against ``g_lane[3].u_lane.mag4[6]``), and from the two extractions. The
pending list keeps that row with its cause. Shifting the output delays
also took the top's output ports out of hold repair, where the router had
read them about 30 ps short at FF.

Hold buffers of the top
-----------------------

At the first full pass the top's hold buffers were 6.90% of its cell area
(limit 7%). Each buffer was traced to the endpoint that it pads:

.. list-table::
   :header-rows: 1

   * - endpoints (layout of commit c2d4d48)
     - buffers
   * - D pins of the symbol input registers (``u_feeder.word_data``)
     - 1,293
   * - symbol outputs (``sym_out_data`` ports and their buffers)
     - 300
   * - configuration copies (``u_config.core_copy``)
     - 148
   * - scan links of the slip detector (``u_slip.delay_record`` SI)
     - 129
   * - tile inputs (``in_data``, ``scan_in``, ``wb_sum*_in``)
     - 107
   * - others, under 100 each
     - 606

The symbol inputs may change at the mean clock arrival, and sign-off
gives no reconvergence credit between a reference pin and a register, so
the 5% derates on the whole tree, about 30 ps at FF, eat the 40 ps by which
their registers are clocked early. The register files' write ports, which
the plan had suspected, took none. The output ports were the router's
misreading above.

.. list-table::
   :header-rows: 1

   * - top trial (tile views of the same commit unless noted)
     - hold buffers
     - at the symbol inputs
     - ``clk`` skew, flat
   * - c2d4d48
     - 6.90%
     - 1,325
     - 102.4 ps
   * - c2d4d48, inputs clocked 48 ps early
     - 5.92%
     - 909
     - 119.8 ps
   * - 2dbbd0a, tile views of c2d4d48
     - 6.49%
     - 1,449
     - 
   * - 2dbbd0a, inputs 44 ps early
     - 12.80%
     - 1,608
     - 134.3 ps
   * - 22392f3
     - 4.49%
     - 146
     - 105.7 ps
   * - c9b09f1 (new power grid)
     - 3.92%
     - 428
     - 112.9 ps

Clocking the inputs earlier buys hold with skew, and the skew limit of
120 ps leaves no room for it. A tile that repaired its own hold only to
5 ps pushed the paths into its inputs onto the top (409 buffers at the
tiles' ``in_data`` alone). The tile now repairs hold to 15 ps, so those
paths take their hold inside the tile, whose share has room. With that
tile the clock tree builder also made a shallower tree at the top (12
levels against 17, mean arrival 264 ps against 320 ps at FF), which
shrinks the derates' spread on the symbol inputs. That last gain depends
on the tree builder's result, so the share can move again with any change
of the top's placement. In the release layout the symbol inputs take 424
buffers, the slip detector's scan links 172, the tiles' ``in_data`` 97 and
the configuration copies 85, out of 1,419.

Power grid and IR drop of the top
---------------------------------

The sign-off command's IR check reads each macro's current at M1 nodes
and cannot judge the top (the ``tool:`` row in the pending list). The
project's own check (``make ir-check``, ``scripts/ir_check.py``) builds
the resistor network of both rails from the top's routed DEF, takes each
register file's current at its M4 pins and each tile's at its M6 straps
under the top's M7 vias, and feeds it at the points of
``signoff/louvar_cpr.power.toml``. On the grid of the first full pass it
read 18.3% on VDD and 20.5% on VSS, against the top's 2.0% share. Each
change below was judged with the same cells and currents (the top's logic
spread by area):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M7 at 10.8 um, fed at points on a 40 um grid (first full pass)
     - 18.3%
     - 20.5%
   * - M7 at 5.4 um, so that every register file's M6 straps cross an M7
       strap of their net
     - 16.3%
     - 17.4%
   * - M7 at 3.6 um
     - 12.1%
     - 14.3%
   * - second M5 and M6 sets in the channels and west column, M7 in the
       channels, wider M5 over the register files
     - 8.3%
     - 8.7%
   * - feed points on a 20 um grid
     - 2.4%
     - 4.0%
   * - fed where M8 straps 20 um apart cross every M7 strap
     - 2.7%
     - 2.5%
   * - second M5 set in the strips (c9b09f1), routed
     - 1.5%
     - 1.4%

M7 straps stay 0.544 um wide because the kit's rule M7.W.2 allows 0.64 um
at most. The worst points sat at the feeder registers in the bottom row
of the south strip, where the cells' M1 and M2 rails ran 2.7 um to the
next M5 strap. Joining the channels' M6 straps to the tiles' M6 pins would
have helped as well, but the tile's abstract blocks all of M6, and the
router drew 384 shorts there. The grid now asks the DSP to join every M7
strap of the block from M8 straps at most 20 um apart
(:doc:`../doc/integration`).

The top's own drop is judged by the sign-off command's ``ir`` check again
since the grid changed (section Final run), and by the project's own
check with each macro's current at its supply pins:

.. list-table::
   :header-rows: 1

   * - check, final run (commit b5f31e4)
     - VDD
     - VSS
   * - sign-off ``ir``, the tiles at their own run's 31.63 mW and the
       register files at 10.7 mW
     - 1.43% (9.98 mV at ``g_sram[1]``)
     - 1.23% (8.59 mV at ``g_sram[4]``)
   * - own check, the top's cells at their own sign-off power, the tiles at
       32.3 mW and the register files at 2.5 mW
     - 0.72%
     - 0.72%
   * - own check, worst tile: the top's drop under it plus the tile's own
     - 0.12% + 0.46% = 0.58% (``u_tile[1]``)
     - 0.12% + 0.55% = 0.67% (``u_tile[0]``)
   * - own check, worst register file
     - 0.48% (``g_sram[1]``)
     - 0.40% (``g_sram[4]``)

Both stay inside the top's 2.0%, and the worst sum of the two levels
inside 3%. The command still takes each register file's current at one
node, at the middle of the macro, and names the macro as its worst point,
but with the new grid its figure passes, so the pending list no longer
carries the ``tool:`` row. The two checks differ in their currents: the
command takes each register file at 10.7 mW, the 8.2 mW that the kit's
Liberty gives it in this run's power report plus the specification's
2.5 mW, and the own check at the specification's 2.5 mW alone. The own
check takes the tile at the first full pass's 32.3 mW, 2% above the final
run's 31.63 mW, since its default was not brought to the new run.

The own check fails on a bad input: with the M7 straps over the worst
tile cut to one of each net it reads 2.02% in the top on VDD under that
tile, over the 2.0% share, and with none left it finds that no via of the
top lands on the tile's VDD pins (``make ir-check-selftest`` on the final
run's layout).

Hardened tile at the top
------------------------

The top's sign-off configuration now gives the ``cpr_tile`` macro its GDS
and the report of the tile's own whole run, so the top's ``levels`` check
finds that run, the GDS checks compare the tile's cells in all eight
places with the database, LVS traces the top's wiring to the tile's pins
(the tile's own run checks inside it), and power and IR drop take each
copy at its own run's power. At the first full
pass the tile was a black box there, and the top's 133.9 mW at TT left
the tiles out.

Mutants
-------

The tile's three control survivors (105, 108 and 109, the load enable of
the unwrap's previous phase stuck at 1) have a proof in the repository:
``make formal-mutants`` runs SymbiYosys on a miter of the original and
each mutant, built from the RTL by a sed script, in the context that the
row gives the unwrap with ``scan_en`` low. Each is proved equal in a few
seconds. ``make formal-mutants-selftest`` finds a counterexample for the
enable stuck at 0 and for the enable stuck at 1 with tile 7's angle gate
held open, so the proof rests on that gate. Both targets run in CI.
``formal/README.rst`` gives the argument and the miter's inputs.

The top's survivor (19, ``u_delay_line.g_sram[4].u_sram.read_enable``
stuck at 1) reads a register file in idle cycles. The plan states that
the register files are written every cycle, valid or not, and read at edge
``k + 27`` for a word taken at edge ``k``, but not whether they are read in
a cycle without a valid word, and the power figure takes each register
file at a flat 2.5 mW. No bench assertion can be derived from the
specification, so the survivor stands, listed here and in the README.

Build settings of the two levels
--------------------------------

``make signoff`` starts the make of each level from one make, which
exported the tile's settings. The top's configuration leaves the repair
margins and reachable repair at the defaults, so the top's make took the
tile's values from the environment: a 5 ps setup margin and reachable
repair, where ``make gds LEVEL=louvar_cpr`` gives 0 ps and none. The
digests of its stages then differed between the two ways of building,
which showed when a later make rebuilt the top. Each level's make now
drops such values (commit 94c372b). Both levels built again from that
commit gave a fill DEF and netlist byte-identical to those of the final
run, so the final run's figures hold for it.

Final run
---------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
b5f31e4, with an empty build folder and an empty HOME, built both levels
to GDS, ran the whole sign-off of each, the tile first, and then the
project's own checks. It took about 90 minutes; the top's sign-off run took
58 of them, most of that in DRC. ``make handoff`` then ran in the same checkout. The tile::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 381 s
   PASS  ir           2 of 2 items passed, 969 s
           note: static, with ideal supplies: VDD at the 408 points of power.sources; VSS at the 408 points of power.sources
   PASS  drc          3 of 3 items passed, 1021 s
           note: the deck ran on 36 of the die's 91 windows; --seed draws others
           note: 14200 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1066 s
           note: survivor 105 (control): rtl/cpr_unwrap.sv:28: u_unwrap.previous_enable stuck at 1
   OPEN  goals        1 of 2 items passed, 0 s
           error tile_aspect: this run measured no figure height_um; [...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cpr_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  power        3 of 3 items passed, 461 s
           note: each cpr_tile counts with the 31.63 mW of its own run
           note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  slack        36 of 36 items passed, 482 s
           note: timed by the project's Liberty views as given, not flat: cpr_tile
   PASS  lvs          7 of 7 items passed, 639 s
           note: traced to their pins, and not checked inside: cpr_tile
   PASS  ir           2 of 2 items passed, 1487 s
   PASS  mutants      2 of 2 items passed, 1953 s
           note: survivor 19 (all): rtl/cpr_delay_line.sv:56: u_delay_line.g_sram[4].u_sram.read_enable stuck at 1
   PASS  drc          3 of 3 items passed, 3490 s
           note: the deck ran on 236 of the die's 1178 windows; --seed draws others
           note: 246226 markers lie in 13 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail cpr_tile: build/cpr_tile/signoff_full/report.json says OPEN [open: listed at the block's level]
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN louvar_cpr (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Neither level is signed off. The tile's one open item is the
specification's aspect goal, whose formula names figures that no
sign-off run measures (its pending row); the run measures 129.6 by
64.8 um, a ratio of 2.000. The top's one open item is ``levels``, which
stays open while the tile's run is OPEN. Every other check of both levels
passed.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - first full pass (tile 0752c94, top 194b50a)
     - final run (b5f31e4)
   * - tile SS setup, hold
     - +0.6 ps, +3.5 ps
     - +0.1 ps, +27.4 ps
   * - tile FF setup, hold
     - +42.8 ps, +6.1 ps
     - +44.9 ps, +14.6 ps
   * - tile cells at synthesis, cell area, utilization
     - 33,809, 5,773 um2
     - 33,944, 5,681 um2, 71.7%
   * - tile clock latency, skew at SS
     - 177.7 ps, 13.9 ps
     - 172.8 ps, 15.0 ps
   * - tile power at TT, leakage
     - 32.3 mW, 0.16 mW
     - 31.6 mW, 0.11 mW
   * - tile IR drop, worst rail
     - 0.67%
     - 0.55%
   * - top SS setup, hold
     - +28.4 ps, +19.1 ps
     - +11.7 ps, +16.1 ps
   * - top FF setup, hold
     - +179.1 ps, +1.9 ps
     - +191.8 ps, +4.6 ps (+3.6 ps in shift mode)
   * - top power at TT
     - 133.9 mW, the tiles not counted
     - 386.0 mW: 253.0 mW in the eight tiles, 107.4 mW in the register
       files (8.2 mW each from the kit's Liberty and the specification's
       2.5 mW each), 25.6 mW in the top's own cells
   * - top IR drop, VDD and VSS
     - 26.2%, 24.3% (read at M1 nodes)
     - 1.43%, 1.23%
   * - top cells at synthesis, cell area of its own
     - 11,075, 3,060 um2
     - 11,064, 2,974 um2
   * - ``levels``
     - N/A (the tile a black box)
     - OPEN, following the tile's run
   * - DRC, LVS, router rule violations
     - 0, clean, 0 at both levels
     - 0, clean, 0 at both levels
   * - coverage, lines and branches (top)
     - 99.93%, 99.91%
     - 99.93%, 99.91%
   * - mutants caught, all and control (tile; top)
     - 30 of 30, 17 of 20; 29 of 30, 20 of 20
     - 30 of 30, 17 of 20; 29 of 30, 20 of 20

The router's own last figures on the same layouts were -4.1 ps of setup
at SS and +8.2 ps of hold for the tile (the pending flow row), and
+5.4 ps and +10.1 ps for the top, with no overflow and no rule violation.
The top's ``clock_skew_ns`` of 326 ps in the sign-off report counts the
divider register, clocked about 300 ps early on purpose (its
``[[timing.offset]]``); the skew target is judged flat by the own check
below.

Own checks on the final run
---------------------------

``make own-checks`` ran at the end of the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - hold buffers (``make check-shares``)
     - under 7% of cell area
     - tile 3.16%, top 3.92% (first full pass: 2.09%, 6.90%)
   * - SLVT
     - at most 35% of cells
     - tile 20.40%, top 13.38%
   * - insertion delay, flat (``make check-clock-tree``)
     - ``clk`` 650 ps, ``axi_clk`` 765 ps
     - ``clk`` 509.0 ps, ``axi_clk`` 533.6 ps
   * - skew, flat
     - 120 ps
     - ``clk`` 112.9 ps, ``axi_clk`` 16.2 ps
   * - flat tile-to-tile timing (``make flat-timing``), 3,252 paths
     - not negative at SS and FF
     - SS setup +143.0 ps, SS hold +86.1 ps, FF setup +350.1 ps, FF hold
       +27.8 ps (a scan link in shift mode)
   * - pin offset across the channels
     - zero
     - 0.0 nm over 2,772 pin pairs
   * - scan shift (``make scan-shift``), 256 bits a chain
     - every chain shifts
     - tile: 8 chains of 543 and 544; top: 8 chains of 4,344 and 4,352
       through the row, 4 of 799
   * - tile models against flat timing (``make check-tile-models``)
     - within 1% or 1 ps
     - 6,472 figures at SS and at FF, worst difference 0.66 ps
   * - IR drop of the top (``make ir-check``)
     - 2.0% in the top, 3% with the tile
     - 0.72% on each rail; worst sums 0.58% and 0.67%
   * - four-state run (``make four-state``)
     - no unknown control output after reset
     - 1,977 cycles checked, none unknown

The self-tests of the own checks ran on the same layouts (rebuilt from
commit 94c372b, byte-identical) with ``make own-checks-selftest``, and each
check failed on its bad input: the shares check on added hold buffers and on cells swapped to SLVT,
the clock tree check on a clock with 1,465 ps of insertion delay, the
flat timing check on a tile moved by 1 nm and on a slow channel
(-977 ps), the scan shift check on a netlist of each level with its first scan input tied low, the
model check on a model without one hold arc and on a garbled cell line,
the IR check on the cut straps above, and the four-state run on a copy of
the top whose output valid register keeps its unknown state (1,977 of
1,977 cycles unknown). There the IR self-test took the top's cells at the
first full pass's power spread by area, since that build had no top
sign-off run; on the release checkout, with the run's power, it gave the
same verdicts.

The hold-buffer figure of the tile at the first full pass was 2.09% in
its record; with the tile's hold margin at 15 ps it is now 3.16%, while
the top's fell from 6.90% to 3.92%.

Hand-off
--------

``make handoff`` in the same checkout built 22 files into
``build/handoff`` with ``MANIFEST.tsv``: the GDS of both levels (the top
with the tile's layout in all eight places, the register files as empty
cells), the final netlists and a flat one of the block, LEF of both
levels, the tile's Liberty at SS, TT and FF and the top's at SS and FF,
each written in a session with one corner and from constraints without
the clock port's driving cell, SPEF of both levels at SS, FF and TT, and
the SDC of both modes. The three SPEF of a level are the same extraction
under three names, since the kit has one set of RC rules. The tile's
models agreed with flat timing of the routed tile within 0.66 ps (above).

What failed or went unchecked
-----------------------------

* ``levels`` at the top and ``goals`` at the tile stay open (above).
* The register files have a typical-only Liberty and no drawn layout:
  their paths' timing, the top's power and IR drop are estimates, and
  DRC and LVS take them as black boxes.
* LVS traces the tile only to its pins at the top; the tile's own run
  checks inside it.
* DRC ran on 236 of the top's 1,178 windows and 36 of the tile's 91.
* The top's surviving mutant 19 has no test (section Mutants).
* The tile's SS setup slack is +0.075 ps, and the top's ``clk`` skew
  112.9 ps against 120 ps: little room for any later change.
* The top's hold-buffer share depends partly on the depth of the tree
  that the tree builder makes at the top, and can move with any change of
  the top's placement.
* The router reads the tile's wrap-slot bound 4 to 5 ps worse than
  sign-off (pending flow rows).
* No ATPG was run; the scan shift check flushes the chains only.
