Release 1.1
===========

Release 1.0 ended SIGNOFF OPEN at both levels on one item, the tile's
aspect goal, whose formula in the specification's limits divided
``height_um`` by ``width_um``, figures that no run measures; the top's
``levels`` check followed the tile's verdict. This round takes the
corrected limits in, states the register files' read enable in the plan
and holds the design to it in the bench, takes the own IR check's inputs
from the sign-off reports of the same build, and repeats the release run.
The RTL and the layout inputs did not change: the fill DEF of each level
and the top's synthesized netlist of this round's run are byte-identical to
those of the 1.0 run (SHA-256 compared), so every layout figure repeats.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 6183a94
     - the specification's limits copied in: the tile's aspect goal is now
       ``die_height_um / die_width_um``; the ``cpr_tile:goals:tile_aspect``
       row left ``signoff/pending``
   * - b8e7756, afa77ec
     - Louvar-CPR plan, section Pipeline: a register file is read only at
       edge ``k + 27`` of a word accepted at edge ``k`` (stage 27 in the
       table); the top's bench works that rule out from its ports for each
       edge and every copy of the register file's simulation model asserts
       its read enable against it (below)
   * - 4783b7c, 6243bf2, 1335b94
     - ``make read-check-selftest``: the bench on copies of the delay line
       with one read enable stuck at 1 and at 0; in CI and in
       ``make own-checks-selftest``
   * - 5de0712
     - the own IR check takes each tile's power and drop from the tile's
       sign-off report of the same build, and the top's cells from the
       top's sign-off power report, and fails when either is missing

The read enable check
---------------------

The first form of the check bound a checker module into every register
file from the bench (b8e7756). The release run started from commit 5de0712
stopped in the tile's sign-off on the ``design`` check
(``bench/inside: 1 places where the bench reaches inside the design:
tb/louvar_cpr_tb.sv:1238 bind fakeregfile_64x64``), and was ended there.
In afa77ec the bench names nothing inside the design: it computes, from
``sym_in_valid`` and ``rst_n`` at each edge, whether a read is allowed at
the coming edge (a word accepted 27 edges before) and whether one is
required (such a word with no reset edge since), and hands both to the
package ``fakeregfile_64x64_reads`` beside the register file's model. Each
copy of the model checks its ``ren_in`` at every falling edge of its read
clock once the bench has armed the rule (the second edge after the first
reset edge) and raises ``$error`` on a read that is not allowed, on a
missing read that is required and on an unknown level. The bench fails a
run in which the check ran in fewer than 10 register files or made no
check.

On the release run's build, sign-off's ``gatesim`` ran the bench 44 times
on each netlist (synthesized and final, 11 runs from four starts), and
each log reports checks on 10 of 10 register files and none wrong; the
RTL runs of ``bench`` report the same (``workload``: 15,880 checks,
15,000 reads). ``make read-check-selftest`` on the ``gaps`` case:

.. code-block:: text

   read_check: read enable of register file 4 stuck1: caught, 110 wrong of 2060
   read_check: read enable of register file 4 stuck0: caught, 96 wrong of 2060
   read_check: the RTL as it stands passes, 2060 read enables checked
   read_check: self-test PASS

The top's mutant 19 (``u_delay_line.g_sram[4].u_sram.read_enable`` stuck
at 1), which survived in release 1.0, is caught in the release run by
``test=gaps`` (``mutants/mutants.csv`` of the top's run). The draw is the
same as in 1.0, since the RTL did not change.

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
afa77ec, with an empty build folder and an empty HOME, built both levels
to GDS, ran the whole sign-off of each, the tile first, and then the
project's own checks. It took 94 minutes; the top's sign-off run took 64 of
them, most of that in DRC. ``runs/signoff.csv`` was committed from it
(cd9e3e9: the tile's ``tile_aspect`` of 2 added, every other figure as
recorded by the 1.0 run). The tile::

   PASS  ir           2 of 2 items passed, 801 s
           note: static, with ideal supplies: VDD at the 408 points of power.sources; VSS at the 408 points of power.sources
   PASS  slack        30 of 30 items passed, 811 s
   PASS  drc          3 of 3 items passed, 1046 s
           note: the deck ran on 36 of the die's 91 windows; --seed draws others
           note: 14200 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1140 s
           note: survivor 105 (control): rtl/cpr_unwrap.sv:28: u_unwrap.previous_enable stuck at 1
           note: survivor 108 (control): rtl/cpr_unwrap.sv:28: u_unwrap.valid20 stuck at 1 in [...]
           note: survivor 109 (control): rtl/cpr_unwrap.sv:28: u_unwrap.valid21 stuck at 1 in [...]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the items ``tile_aspect/min`` 2 (at least 1.99), ``tile_aspect/max``
2 (at most 2.01), ``die_area_um2`` 8398.1 (at most 8400), ``drop/VDD``
0.46314% and ``drop/VSS`` 0.54571% (at most 1), and mutants 30 of 30 and
17 of 20 (the three control survivors have the committed proof of
``make formal-mutants``). The top::

   PASS  power        3 of 3 items passed, 557 s
           note: each cpr_tile counts with the 31.63 mW of its own run
           note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  slack        36 of 36 items passed, 619 s
           note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: cpr_tile
   PASS  lvs          7 of 7 items passed, 704 s
           note: traced to their pins, and not checked inside: cpr_tile
   PASS  ir           2 of 2 items passed, 1624 s
           note: static, with ideal supplies: VDD at the 1692 points of power.sources; VSS at the 1719 points of power.sources
   PASS  mutants      2 of 2 items passed, 2086 s
   PASS  drc          3 of 3 items passed, 3849 s
           note: the deck ran on 236 of the die's 1178 windows; --seed draws others
           note: 246226 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS louvar_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the items ``levels/cpr_tile`` (``build/cpr_tile/signoff_full/report.json
says PASS``), mutants 30 of 30 and 20 of 20 with no survivor, ``drop/VDD``
1.4253% and ``drop/VSS`` 1.2277% (at most 2), and slack at SS +11.7 ps
setup and +16.1 ps hold, at FF +191.8 ps setup and +4.6 ps hold (+3.6 ps
in shift mode). Both levels are SIGNOFF PASS in this run.

Release runs
------------

``signoff run signoff/NAME.toml --release`` then ran on the same build and
checkout (the record committed), the tile first, each with its own
``--out`` (``build/cpr_tile/signoff_release``,
``build/louvar_cpr/signoff_release``) and eight cores. A release run
applies the release bars, compares every figure with
``runs/signoff.csv`` and fails on any open item. The tile, in 9 minutes::

   PASS  slack        30 of 30 items passed, 85 s
   PASS  ir           2 of 2 items passed, 534 s
           note: static, with ideal supplies: VDD at the 408 points of power.sources; VSS at the 408 points of power.sources
   PASS  mutants      2 of 2 items passed, 537 s
           note: survivor 105 (control): rtl/cpr_unwrap.sv:28: u_unwrap.previous_enable stuck at 1
           note: survivor 108 (control): rtl/cpr_unwrap.sv:28: u_unwrap.valid20 stuck at 1 in [...]
           note: survivor 109 (control): rtl/cpr_unwrap.sv:28: u_unwrap.valid21 stuck at 1 in [...]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top, in 33 minutes, after the tile's PASS::

   PASS  slack        36 of 36 items passed, 363 s
           note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: cpr_tile
   PASS  lvs          7 of 7 items passed, 662 s
           note: traced to their pins, and not checked inside: cpr_tile
   PASS  power        3 of 3 items passed, 794 s
           note: each cpr_tile counts with the 31.63 mW of its own run
   PASS  mutants      2 of 2 items passed, 855 s
   PASS  ir           2 of 2 items passed, 1539 s
           note: static, with ideal supplies: VDD at the 1692 points of power.sources; VSS at the 1719 points of power.sources
   PASS  drc          3 of 3 items passed, 1962 s
           note: the deck ran on 236 of the die's 1178 windows; --seed draws others
           note: 246226 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS louvar_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are SIGNOFF PASS in the release runs, with ``levels`` passing
at the top on the tile's PASS and ``record`` comparing 19 and 18 figures
with the committed ``runs/signoff.csv``. Every figure equals the
``make signoff`` run's.

Own checks
----------

``make own-checks`` ran at the end of the same ``make signoff``, and every
step passed:

.. list-table::
   :header-rows: 1

   * - check
     - target
     - release 1.0 (b5f31e4)
     - release 1.1 (afa77ec)
   * - hold buffers (``make check-shares``)
     - under 7% of cell area
     - tile 3.16%, top 3.92%
     - tile 3.16%, top 3.92%
   * - SLVT
     - at most 35% of cells
     - tile 20.40%, top 13.38%
     - tile 20.40%, top 13.38%
   * - insertion delay and skew, flat (``make check-clock-tree``)
     - 650 ps and 765 ps; 120 ps
     - ``clk`` 509.0 ps, 112.9 ps; ``axi_clk`` 533.6 ps, 16.2 ps
     - ``clk`` 509.0 ps, 112.9 ps; ``axi_clk`` 533.6 ps, 16.2 ps
   * - flat tile-to-tile timing (``make flat-timing``), 3,252 paths
     - not negative at SS and FF
     - SS +143.0 ps and +86.1 ps, FF +350.1 ps and +27.8 ps
     - SS +143.0 ps and +86.1 ps, FF +350.1 ps and +27.8 ps
   * - pin offset across the channels
     - zero
     - 0.0 nm over 2,772 pin pairs
     - 0.0 nm over 2,772 pin pairs
   * - scan shift (``make scan-shift``)
     - every chain shifts
     - tile 8 of 8, top 12 of 12
     - tile 8 of 8, top 12 of 12
   * - tile models against flat timing (``make check-tile-models``)
     - within 1% or 1 ps
     - 6,472 figures at SS and at FF, worst 0.66 ps
     - 6,472 figures at SS and at FF, worst 0.66 ps
   * - IR drop of the top (``make ir-check``)
     - 2.0% in the top, 3% with the tile
     - 0.72% a rail; worst sums 0.58% and 0.67%, the tile at 32.3 mW (a
       typed figure of the first full pass) and the tile's drop read from
       its report
     - 0.723% and 0.721%; worst sums 0.580% (VDD, ``u_tile[1]``) and
       0.662% (VSS, ``u_tile[0]``), each tile at 31.63 mW and its drop of
       0.463% and 0.546% read from the tile's PASS report of this build
   * - four-state run (``make four-state``)
     - no unknown control output after reset
     - 1,977 cycles, none unknown
     - 1,977 cycles, none unknown; the read check in the same run made
       19,920 checks on 10 register files, none wrong

The own IR check's inputs in this run::

   cpr_tile, each of 8: 31.63 mW, the tile's sign-off report build/cpr_tile/signoff_full/report.json (PASS, of build/cpr_tile/gds/cpr_tile.gds)
   fakeregfile_64x64, each of 10: 2.5 mW, the specification's figure for each SRAM, power.macro_mw in the top's limits
   the top's own cells: 25.57 mW, each cell's own, from build/louvar_cpr/signoff_full/power/instances.tsv
   total: 303.59 mW, 433.7 mA a rail

Its new inputs were seen to fail once on bad inputs before the run, on the
1.0 release build: a copy of the tile's report whose recorded digest of
``cpr_tile.gds`` was changed (``... judged another cpr_tile.gds than
.../cpr_tile.gds: it is not this build's``, FAIL) and a missing top power
report (``... does not exist: the top's sign-off run gives each cell's
power``, FAIL); the same check on that build with both reports passed.

``make own-checks-selftest`` then ran in the release checkout on the same
build. Every self-test caught its bad input except the IR check's:

.. code-block:: text

   NOT caught: one M7 strap of each net left over u_tile[1] (34 cut, 792 vias and 204 feed points gone): worst tiles VDD u_tile[1] 1.980%, VSS u_tile[1] 1.982%
   caught: every M7 strap over u_tile[1] cut (36 cut, 840 vias and 216 feed points gone): u_tile[1] has no VDD entry point: no via of the top lands on its VDD pins
   SELF-TEST FAIL

The first of its bad inputs had read 2.02% against the top's 2.0% in
release 1.0, with the tile at the typed 32.3 mW; with the tile's own
31.63 mW it reads 1.98%, inside the limit, so it was never a clearly bad
grid and the check is right to pass it. Commit 62c901f keeps it as a
probe that is printed and not judged, and judges instead a tile with no
feed point above it, the chip's M8 straps not joined over it. Run again on
the release build with the new script::

   probe, not judged: one M7 strap of each net left at the middle of u_tile[1] (34 cut, 792 vias and 204 feed points gone): worst tiles VDD u_tile[1] 1.980%, VSS u_tile[1] 1.982%, within the limits
   caught: no feed point over u_tile[1] (216 feed points gone, the M7 straps and vias kept): VDD: 5.230% in the top, over its 2.0% share, at M6 (108.280, 81.945) (worst tiles VDD u_tile[1] 5.230%, VSS u_tile[1] 4.898%)
   caught: every M7 strap over u_tile[1] cut (36 cut, 840 vias and 216 feed points gone): u_tile[1] has no VDD entry point: no via of the top lands on its VDD pins
   SELF-TEST PASS

The other self-tests of that run: the shares check at both levels, the
clock tree check, the flat timing check, the scan shift check at both
levels, the model check, the four-state run and the read check, each
PASS (caught its bad input). The change touches only the self-test; the
IR check's own verdict on the layout is unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (run of b5f31e4)
     - release 1.1 (run of afa77ec)
   * - tile verdict
     - SIGNOFF OPEN: ``goals`` (``tile_aspect`` ended in an error, no
       figure ``height_um``)
     - SIGNOFF PASS, and PASS in the ``--release`` run
   * - tile ``tile_aspect``
     - not measured (formula ``height_um / width_um``)
     - 2 (``die_height_um / die_width_um`` = 129.6 / 64.8)
   * - top verdict
     - SIGNOFF OPEN: ``levels`` (the tile's run OPEN)
     - SIGNOFF PASS, and PASS in the ``--release`` run
   * - top ``levels``
     - OPEN, listed at the block's level
     - PASS: the tile's report says PASS
   * - top mutants, all and control
     - 29 of 30 (survivor 19, read enable of ``g_sram[4]`` stuck at 1),
       20 of 20
     - 30 of 30 (19 caught by ``test=gaps``), 20 of 20
   * - tile mutants
     - 30 of 30, 17 of 20 (three survivors with a committed proof)
     - the same
   * - rows in ``signoff/pending`` with a sign-off key
     - 1 (``cpr_tile:goals:tile_aspect``)
     - none
   * - tile SS setup, hold; FF setup, hold
     - +0.075 ps, +27.4 ps; +44.9 ps, +14.6 ps
     - the same
   * - top SS setup, hold; FF setup, hold
     - +11.7 ps, +16.1 ps; +191.8 ps, +4.6 ps (+3.6 ps in shift)
     - the same
   * - power at TT (tile; top)
     - 31.63 mW; 386.0 mW
     - the same
   * - IR drop, sign-off (tile; top VDD, VSS)
     - 0.55%; 1.43%, 1.23%
     - the same
   * - DRC, LVS
     - 0 violations, clean, at both levels
     - the same
   * - fill DEF of each level, top synthesized netlist
     - 
     - byte-identical to 1.0's (SHA-256)

Hand-off
--------

``make handoff`` ran in the same checkout, at commit cd9e3e9 with a
clean working tree (beside the top's release run, from which it changes
no input), and built the 22 files of release 1.0 into ``build/handoff``
with ``MANIFEST.tsv``: the GDS of both levels (the top with the tile's
layout in all eight places, the register files as empty cells), the final
netlists and a flat one of the block, LEF of both levels, the tile's
Liberty at SS, TT and FF and the top's at SS and FF, each written in a
session with one corner and from constraints without the clock port's
driving cell, SPEF of both levels at SS, FF and TT (one extraction under
three names, since the kit has one set of RC rules), and the SDC of both
modes. The manifest names the fill databases by SHA-256
(``d78e8372...`` for the tile, ``8a32f8a4...`` for the top).

What failed or went unchecked
-----------------------------

* The IR check's self-test failed in the release checkout (section Own
  checks): its first bad input was marginal. It is a probe now, and a
  tile with no feed point above it is the judged bad input (62c901f).
* The first release attempt (from 5de0712) failed the tile's ``design``
  check on the bench's ``bind`` and was ended; the check was rewritten
  (section The read enable check) and the run started again from an empty
  build.
* The register files have a typical-only Liberty and no drawn layout:
  their paths' timing, the top's power and IR drop are estimates, and DRC
  and LVS take them as black boxes. Sign-off takes each at its Liberty
  power plus the specification's 2.5 mW (10.7 mW), the own IR check at
  2.5 mW.
* LVS traces the tile only to its pins at the top; the tile's own run
  checks inside it.
* DRC ran on 236 of the top's 1,178 windows and 36 of the tile's 91.
* The tile's three control survivors rest on the proof of
  ``make formal-mutants``, not on a test.
* The tile's SS setup slack is +0.075 ps, and the top's ``clk`` skew
  112.9 ps against 120 ps: little room for any later change.
* The router reads the tile's wrap-slot bound 4 to 5 ps worse than
  sign-off (the project's two flow rows in ``signoff/pending``).
* No ATPG was run; the scan shift check flushes the chains only.
