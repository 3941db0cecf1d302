First full pass
===============

Both levels went from RTL through scan, the clock tree, global and
detailed routing, fill and GDS, and then through the whole sign-off run,
the tile first. Four rounds of layout decided what changed. Each round
below names the commit whose flow made it. Layout figures are the router's
own, at SS and FF on extracted wires. The tile's layout stages time its
clock network without derates, and the top's with them.

Tile
----

.. list-table::
   :header-rows: 1

   * - round (commit)
     - routed SS setup, router (ps)
     - sign-off SS setup (ps)
     - change that followed
   * - 1 (65aa418)
     - -17.4
     - -4.4 on the wrap feedthroughs (36 ends), -8.1 on the wrap slots into
       the west2 registers (44 ends)
     - the layout's bound on the wrap slots takes the derate spread off, as
       sign-off charges it
   * - 2 (0557fe3)
     - -18.4
     - -5.3 on the feedthroughs (60 ends), -2.5 on the wrap slots (9 ends)
     - each tile ORs its own word into its wrap slot, so a pass is one gate
       between the port buffers (RTL, 0752c94)
   * - 3 (0752c94)
     - -17.0
     - +0.6
     - none: SIGNOFF PASS

The router reads the tile's port paths 13 to 18 ps worse than sign-off,
because it gives a port delay with a reference pin no clock reconvergence
credit. Those figures stand in the pending list as the project's own flow
rows, and sign-off judges the port paths.

The whole sign-off run of round 3 ended::

   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 144 points of power.sources
   PASS  drc          3 of 3 items passed
           note: 13681 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
           note: survivor 105 (control): rtl/cpr_unwrap.sv:28: u_unwrap.previous_enable stuck at 1
   SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure (round 3, sign-off)
     - value
   * - setup, hold at SS
     - +0.6 ps, +3.5 ps
   * - setup, hold at FF
     - +42.8 ps, +6.1 ps
   * - cells at synthesis, placed area
     - 33,809; 5,433 um2 at placement (68.1%), 5,773 um2 routed
   * - clock latency, skew
     - 177.7 ps, 13.9 ps
   * - power at TT, leakage
     - 32.3 mW, 0.16 mW
   * - static IR drop
     - 0.67% (limit of the tile's share 1.0%), fed at the top's M7 crossings
   * - router rule violations, DRC beyond a stock block's
     - 0, 0
   * - line and branch coverage
     - 99.92%, 99.91%
   * - mutants caught
     - 30 of 30, 17 of 20 in control logic

The three control survivors (105, 108 and 109, all on the load enable of
tile 0's previous phase in ``rtl/cpr_unwrap.sv``) were checked by hand
with a formal proof: with ``scan_en`` low each loads the same value as the
clean design in every cycle where it is read, so no bench run can catch
them. A mutant with the enable stuck at 0, and one with ``scan_en`` left
free, both fail the same proof. The proof is not part of the repository.

Top
---

.. list-table::
   :header-rows: 1

   * - round (commit)
     - routed SS setup, FF hold (ps)
     - own checks
     - change that followed
   * - 1 (65aa418)
     - -10.0, +2.2
     - ``clk`` skew 155.5 ps
     - the configuration broadcast stage had drifted west (mean x = 60 um,
       450 um from tile 7): fenced in the middle of the south strip; the
       symbol inputs' early clock went from 60 to 45 ps
   * - 2 (ca3538e)
     - +16.8, +2.1
     - skew 103.9 ps
     - new tile views from tile round 2
   * - 3 (0752c94)
     - +6.7, +2.3
     - skew 118.9 ps
     - sign-off read 20 symbol inputs short of hold at FF by up to 5.4 ps;
       hold repair after routing now goes to a 10 ps margin, and the early
       clock went to 40 ps
   * - 4 (194b50a)
     - +26.7, +10.1
     - skew 102.4 ps, hold buffers 6.90% of the cell area
     - whole sign-off run, below

The whole sign-off run of round 4 failed only ``ir``::

   PASS  slack        36 of 36 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 26.156 % (at most 2), 183 mV at u_delay_line.g_sram[4].u_sram.u_macro (281.956, 162.96)
           fail drop/VSS: 24.336 % (at most 2), 170 mV at u_delay_line.g_sram[8].u_sram.u_macro (514.804, 162.96)
   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
           note: the deck ran on 236 of the die's 1178 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 19 (all): rtl/cpr_delay_line.sv:56: u_delay_line.g_sram[4].u_sram.read_enable stuck at 1
   SIGNOFF FAIL louvar_cpr (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (round 4, sign-off)
     - value
   * - setup, hold at SS
     - +28.4 ps, +19.1 ps
   * - setup, hold at FF
     - +179.1 ps, +1.9 ps
   * - power at TT, the tiles and register files in
     - 133.9 mW
   * - router rule violations, DRC beyond a stock block's
     - 0, 0
   * - line and branch coverage
     - 99.93%, 99.91%
   * - mutants caught
     - 29 of 30, 20 of 20 in control logic

The IR figure is not the top's drop. The solver's node list shows each
register file's current on a single M1 node in the middle of the macro,
where no rail runs (0.517 V on VDD for ``g_sram[4]``), while the file's
own supply pin nodes read 0.677 to 0.683 V, and each tile's current on M1
nodes just outside its outline. Putting the register files' M4 pin bars
into the grid as wires, in a scratch copy of the database, left the
figure unchanged. The macros' current thus runs through the M1 rails of
the channels and the north strip, whose cells read up to 5.1% even 40 um
from any register file. The item stays open as a ``tool:`` row, and no own
check stands in for it yet.

The clock tree check first counted the AXI registers under ``clk`` as well
as under ``axi_clk``, because the timer lists a divided clock's registers
under its master. It now counts them under ``axi_clk`` alone (0523316).

Own checks on round 4
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - tile
     - top
   * - hold buffers (``make check-shares``)
     - under 7% of cell area
     - 2.09%
     - 6.90%
   * - SLVT
     - at most 35% of cells
     - 29.94%
     - 12.02%
   * - insertion delay, flat (``make check-clock-tree``)
     - ``clk`` 650 ps, ``axi_clk`` 765 ps
     - 
     - ``clk`` 551.6 ps, ``axi_clk`` 527.6 ps
   * - skew, flat
     - 120 ps
     - 
     - ``clk`` 102.4 ps, ``axi_clk`` 17.4 ps
   * - design checks (``make design-checks``)
     - no unconstrained end, unmatched constraint, illegal macro, open
       supply, unrouted net or rule violation
     - pass
     - pass
   * - equivalence, filled netlist with the RTL (``make equiv``)
     - proved
     - proved
     - proved
   * - flat tile-to-tile timing (``make flat-timing``), 3,252 paths
     - not negative at SS and FF
     - 
     - SS setup +133.7 ps, SS hold +50.0 ps, FF setup +344.0 ps, FF hold
       +17.5 ps (scan link, shift mode)
   * - pin offset across the channels
     - zero
     - 
     - 0.0 nm over 2,772 pin pairs
   * - scan shift (``make scan-shift``), 256 bits a chain
     - every chain shifts
     - 8 chains of 543 and 544
     - 8 chains of 4,352 through the row, 4 of 799

Each own check failed once on a bad input of its own
(``make own-checks-selftest``, ``make design-checks-selftest``).
