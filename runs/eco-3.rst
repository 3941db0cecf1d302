ECO 3: the handshake outputs in the AXI reset
=============================================

ECO 3 makes release 2.2 (revision 3) from release 2.1 in metal alone. While
``s_axi_aresetn`` is low, ``AWREADY``, ``WREADY``, ``BVALID``, ``ARREADY``
and ``RVALID`` are now low from power-up and while ``axi_clk`` stands
still, as the Louvar-CPR interface specification (section Resets) asks,
and ``INFO`` reads 0x03042105. The tile and every base layer of the top
are release 2.0's. The plan gives the design of the change (section ECO 3:
the handshake outputs in the AXI reset) and the spares that are left.

Cause
-----

The slave's handshake registers have a synchronous reset on ``axi_clk``,
and the divider holds ``axi_clk`` still while ``rst_n`` is low. From
power-up the slave therefore had no clock edge until ``u + 2`` and kept
its power-on state, so in simulations from random power-on states some of
the five outputs were high from power-up through cycle ``u + 2``. The same
happened whenever the AXI reset fell after the last ``axi_clk`` edge before
a core reset: the outputs kept their last state, a waiting response or a
request just taken, until ``u + 2``. The configuration registers keep their
power-on values until ``u + 2`` for the same reason. They are not mended
(their reset would need an asynchronous reset or a clock in the core
reset, which metal and the spares cannot give), and the specification now
asks for the first valid word at ``u + 3`` or later after a power-up.

The change
----------

The sources are release 2.1's (release 2.0's with ``eco/eco2`` applied)
with the patches of ``eco/eco3`` applied to a copy in
``build/louvar_cpr_eco3/src``: the RTL (``1-rtl.patch``: the five
registers become internal and each port is the register ANDed with the
reset pin, and ``REVISION`` 3) and the bench (``2-bench.patch``). ``make
eco3`` synthesizes the patched RTL for sign-off's netlist checks, copies
ECO 2's routed database and changes it in one router session
(``flow/eco3/edit.tcl`` and ``flow/common/eco_route.tcl``). Each port's
output buffer read the register's ``Q`` from an inverter on its ``QN``,
and now reads ``NOR(QN, ~s_axi_aresetn)`` from a spare gate. Its report
(``eco_route/changes.txt``) reads, in part::

   revision 0x02 in the start layout, 0x03 after the edit
   aresetn_n: spare_c00_1 INVx2_ASAP7_75t_L at (9.288, 32.940), inputs A=net11621
   awready_gated: spare_c01_6 NOR2x1_ASAP7_75t_L at (8.586, 33.210), inputs A=_03136_ B=eco3_aresetn_n
   s_axi_awready: output buffer output12329 moves from net12329 to eco3_awready_gated
   bvalid_gated: spare_c01_8 OAI22x1_ASAP7_75t_L at (9.126, 31.860), inputs A1=_03147_ B1=_03147_ A2=eco3_aresetn_n B2=eco3_aresetn_n
   rvalid_gated: spare_c01_7 AOI22x1_ASAP7_75t_L at (9.990, 32.670), inputs A1=_03146_ A2=_03146_ B1=eco3_aresetn_n B2=eco3_aresetn_n
   6 spares taken
   23 nets touched, 16 wires cleared

.. list-table:: Spares taken
   :header-rows: 1

   * - function
     - spare
     - cluster
   * - complement of ``s_axi_aresetn``
     - INVx2 ``spare_c00_1``
     - ``spare_c00``, beside the slave (x = 9 um)
   * - ``s_axi_awready``, ``s_axi_wready``
     - NOR2x1 ``spare_c01_6``, ``spare_c01_5``
     - ``spare_c01``
   * - ``s_axi_bvalid``, ``s_axi_arready``
     - OAI22x1 ``spare_c01_8``, ``spare_c00_8``, pins of each input joined
     - ``spare_c01``, ``spare_c00``
   * - ``s_axi_rvalid``
     - AOI22x1 ``spare_c01_7``, pins of each input joined
     - ``spare_c01``

The reset pin's path to the five ports has 730 ps of input and of output
delay and cannot meet one ``axi_clk`` period. It is a multicycle path of
two periods for setup, hold at the default edge
(``constraints/louvar_cpr_eco3.func.sdc``), because when the reset rises
the five registers are already low and when it falls the master is in reset
at the next edge. The bench asserts both at the ports in every run.

Trials that failed
------------------

* The first edit used each OAI22 with only its A pins, leaving the B pins on
  the cluster's tie-high net. The floorplan check refused it (a taken
  spare with an input still on a tie net), and the edit now joins the pins
  of each input, as it does for the AOI22.
* The first bench run of the change (``powerup``) made 13 runs, and
  sign-off's ``design`` check holds the specification's limit of 12. Its
  sequences now run in ``reset_both``.
* The first bench-wide check (the five outputs low at every ``axi_clk`` edge
  after one that sampled the reset low) passed on release 2.1's slave too,
  and an AXI reset that rose before any ``axi_clk`` edge had sampled it
  broke the timing argument (review F1 and F2). The checks below replace
  it, and the specification now forbids that reset.

Verification
------------

The bench (``2-bench.patch``) checks in every run, from the fifth core edge
after power-up, that the five outputs are known and low after every core
edge while ``s_axi_aresetn`` is low, that they are low as the reset rises,
that every rise follows an ``axi_clk`` edge that sampled the reset low, and
that every ``axi_clk`` edge after one that sampled it low sees them low. The
run ``reset_both`` adds three sequences: a core reset whose last
``axi_clk`` edge leaves both responses waiting, with the AXI reset falling
just after that edge; the same with ``AWREADY``, ``WREADY`` and
``ARREADY`` high at that edge; and a core reset alone with both responses
waiting, which must keep them and complete each once afterwards. A write
and a read offered at the first edge after each reset must be served.

.. list-table:: The new checks before and after the mend
   :header-rows: 1

   * - run
     - release 2.1's slave
     - ECO 3
   * - sign-off bench (two states), ``reset_both``
     - fails: ``BVALID`` and ``RVALID``, then ``AWREADY``, ``WREADY`` and
       ``ARREADY``, high after each core edge while the reset is low
       (fault ``eco3_mend_removed``)
     - passes
   * - four states, ``reset_both`` (``make eco3-reset-checks``)
     - fails: the five outputs unknown from the fifth edge after
       power-up, then the two sequences as above
     - passes; with ``+early_axi_release`` it fails with ``s_axi_aresetn
       rises in cycle 2624 with no axi_clk edge having sampled it low``
       and ``BVALID`` and ``RVALID`` high as it rose

Five standing faults in ``signoff/louvar_cpr_eco3.toml`` (the mend taken
out, ``AWREADY`` and ``RVALID`` each left ungated, ``BVALID`` not reset,
revision 2) are each caught by their run. The equivalence checker proves
the ECO's routed netlist equal to the patched RTL at revision 3 (ECO 2's
two spare flops named as their registers) and different from release
2.1's patched RTL at revisions 2 and 3 (``make eco3-equiv``).

Results
-------

The ECO's sign-off on the working build ended with every check passing
but ``record``, which needs the rows that the release run writes. Its
figures, against release 2.1's recorded ones:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup slack, SS
     - +7.58 ps
     - +7.58 ps
   * - hold slack, FF, func; shift
     - +4.68 ps; +4.41 ps
     - +4.68 ps; +4.42 ps
   * - cells placed; added, removed, moved, resized
     - 22,692
     - 22,692; 0, 0, 0, 0
   * - nets routed again; wire
     - 
     - 23; 420,853 um (+105 um)
   * - power at TT
     - 394.01 mW
     - 394.01 mW
   * - IR drop, sign-off
     - 1.43%
     - 1.43%

The 23 nets routed again are the edit's own; the router rewired no
neighbour. The router's own timing after the edit reads +8.5 ps of setup at
SS (ECO 2's run: +12.0 ps), while sign-off reads +7.58 ps for both layouts.
The reset's net now also drives the spare inverter, and the slave's worst
path from the reset pin has +56.2 ps of setup at SS in sign-off. ``make eco3-paths`` times every path through a taken spare on
sign-off's parasitics, at SS and FF in both modes:

.. list-table:: New paths, slack in ps (worst of the six spares)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +381.1
     - +132.3
     - +479.6
     - +62.2
   * - shift
     - +2,698.5
     - +133.2
     - +2,838.3
     - +74.1

The slowest is the ``ARREADY`` gate (``spare_c00_8``), whose output buffer
reaches the west edge. The reset's own path through the spare inverter
has +859.5 ps of setup at SS under the multicycle.

DRC windows. Sign-off's DRC checks 236 of the die's 1,178 windows (22.8%
of the die). ``scripts/drc_coverage.py --start`` finds the 23 rewired nets,
and 19 have wire inside the windows, 7 of them wholly; the other four have
no wire at all (the revision net and the old inverter output that lost
their loads, and the two tie-high nets that lost theirs). A further draw
(``signoff run signoff/louvar_cpr_eco3.toml --only drc --seed 2`` on the
working build, 55 minutes) passed, and with it 34.6% of the die is
covered, but its windows add nothing near the slave: the same 19 nets have
wire inside, with the same shares, and the four gate outputs to the output
buffers have 31% to 49% of their wire inside.

Release runs
------------

The release runs used a clean clone of commit b948114 with an empty build
folder and an empty ``HOME``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff SIGNOFF_ARGS=--record`` (122 minutes)
     - ``cpr_tile`` SIGNOFF PASS (26 checks), ``louvar_cpr_eco3`` SIGNOFF
       PASS (30: ``frozen`` 4 of 4, ``faults`` 5 of 5, ``goals`` 9 of 9,
       ``mutants`` 2 of 2); the own checks of the tile and the ECO's top,
       ``make eco3-check``, ``make eco3-equiv``, ``make eco3-paths`` and
       ``make eco3-reset-checks`` passed. Its rows of ``runs/signoff.csv``
       are committed (60d9cb8).
   * - ``signoff run signoff/louvar_cpr_eco3.toml --release --out
       build/louvar_cpr_eco3/signoff_release``
     - SIGNOFF PASS, 31 checks, ``record`` 19 of 19 within 2% (84 minutes)
   * - ``make handoff`` (at 60d9cb8, which adds the rows alone)
     - 40 lines of ``MANIFEST.tsv`` (30 files), revision 0x03 (release
       2.2), working tree clean; the top's views from ECO 3's
       ``eco_route.odb``, its functional SDC with the reset-to-output
       multicycle
   * - ``make handoff-timing``
     - the top (ECO 3) holds all 24 comparisons; the tile 23 of 24, the one
       miss as in release 2.1 (shift setup at SS on the hand-off SPEF
       +2,435.60 ps against sign-off's +2,446.10 ps; :doc:`eco-2`, section
       From the review of release 2.0)

The layouts of this build (the tile's and the top's filled DEF and ECO 3's
``eco_route.def``) equal the working build's byte for byte, and so does the
layout picture. The own checks read as in release 2.1: ``clk`` skew
102.5 ps and insertion 501.5 ps, ``axi_clk`` 17.9 ps and 482.8 ps, hold
buffers 3.52% of the top's cell area, SLVT 12.61%, IR drop 0.79% in the own
check (1.43% in sign-off) and 0.67% for the block under the worst tile,
flat tile-to-tile timing +134.7 ps of setup at SS and +22.6 ps of hold at
FF, the shift of all twelve chains, and the four-state run of
``reset_both`` with no unknown control output in 2,711 cycles. A local run
of ``.ci/run`` with an empty ``HOME`` on a clean clone of b948114 passed 44
of 44 steps in 46 minutes.

What went unchecked
-------------------

* The configuration registers still hold unknown values until ``u + 2``
  after a power-up; this is a rule of the specification, which no check
  can enforce on a user.
* ``BRESP`` and ``RRESP`` stay unknown from power-up until ``u + 2``, with
  both valids low; the specification does not speak of them there.
* The rise of the reset is checked against the bench's own stimulus; a
  user whose AXI reset rises before an ``axi_clk`` edge samples it breaks
  the specification and the timing argument alike.
* The flow's own report of the new paths covers the functional mode only;
  ``make eco3-paths`` and sign-off cover both.
* The equivalence checker matches registers freely, as for ECO 2.
* DRC covers a sample of windows.
