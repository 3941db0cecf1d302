ECO 2: SLIP_OFF in metal
========================

ECO 2 makes release 2.1 (revision 2) from release 2.0 in metal alone.
``FORMAT[1]`` (``SLIP_OFF``) holds the pilot slip correction off
(Louvar-CPR interface, section Holding the correction off), and
``INFO`` reads 0x02042105. The tile and every base layer of the top are
release 2.0's. The plan gives the design of the change (section ECO 2:
SLIP_OFF in metal) and the spares that are left.

The change
----------

The sources are release 2.0's with the patches of ``eco/eco2`` applied to
a copy in ``build/louvar_cpr_eco2/src``: the RTL (``1-rtl.patch``: the
slave's register ``u_axi.slip_off``, its read-back, the core copy
``u_slip.slip_on`` kept as an enable, the gated pair and ``REVISION``
2), the model (``2-model.patch``) and the bench (``3-bench.patch``, the
twelfth run ``slip_off`` with its generated case). ``make eco2``
synthesizes the patched RTL for sign-off's netlist checks, copies the
top's filled database and changes it in one router session
(``flow/eco2/edit.tcl`` and ``flow/common/eco_route.tcl``): the edit, then an incremental
global route and detailed route of the touched nets. Its report
(``eco_route/changes.txt``) reads, in part::

   revision 0x01 in the start layout, 0x02 after the edit
   FORMAT's write enable net28470, its complement _15134_, AXI reset net11621
   u_axi.slip_off: spare_c01_10 at (8.694, 31.590), D=eco2_slip_off_next, QN=scan_link_9_94
   slip_off_mux_n: spare_c00_7 AOI22x1_ASAP7_75t_L at (9.126, 33.210), inputs A1=net28470 A2=net28354 B1=_15134_ B2=eco2_slip_off
   AXI reset's complement _09215_
   read_hold: spare_c00_9 AO22x1_ASAP7_75t_L at (8.748, 32.400), inputs A1=net19465 A2=eco2_slip_off_read B1=net19477 B2=net11253
   u_slip.slip_on: D=eco2_slip_off_link_3 after 3 spare buffers
   pair load _17611_/C moves to eco2_pair_enabled_n
   pair load _17606_/B moves to eco2_pair_enabled_n
   14 spares taken

.. list-table:: Spares taken
   :header-rows: 1

   * - function
     - spares
     - cluster, place
   * - ``u_axi.slip_off`` and its next state
     - SDFHx1, INVx2, AOI22x1, NOR2x1
     - ``spare_c01``, ``spare_c00`` beside the slave (x = 9 um)
   * - read-back in ``FORMAT[1]``
     - NOR2x1, NAND2x1, INVx2, AO22x1
     - ``spare_c00``, ``spare_c01``
   * - the crossing to the core
     - three BUFx2
     - ``spare_c01``; ``spare_c06`` (south strip, x = 165 um);
       ``spare_c08`` (north strip, x = 171 um)
   * - ``u_slip.slip_on`` and the pair gate
     - SDFHx1, NOR2x1, INVx2
     - ``spare_c05``, ``spare_c04`` (x = 301 um)

Trials that failed
------------------

* The read-back first went into the read value: an inverter and a NAND2
  between the read mux and the read data flop's AO22. The read value comes
  from the AXI address, whose input delay leaves about 600 ps of the
  ``axi_clk`` period, and the detour of 50 um to the spares and back
  missed setup at SS by 57.5 ps. The term now joins the flop's other pair
  through a spare AO22, and that path has +77.3 ps.
* The crossing first ran from the slave's flop straight to the copy, over
  420 um: 829 ps of slew against 320 ps, and 57.4 fF on a ``QN`` limited
  to 46.1 fF. Three spare buffers, each within 200 um of the one before,
  bring every net within the limits.
* A spare inverter of the AXI reset for the next state loaded the reset's
  net, which lies on the slave's worst setup path, and took the top's
  setup at the flow's SS from +12.12 to +8.41 ps. The edit now takes the
  complement from the inverter that the slave already has (+11.97 ps).
* Registers paired one to one by name in the equivalence checker: no
  answer on this top ("axi_phase differs, with registers that no name
  pairs"), also on release 2.0's netlist, so the proof matches registers
  freely as the levels' own checks do.

New paths
---------

``make eco2-paths`` times every path through a taken spare on sign-off's
parasitics of the ECO layout, one mode and corner a session. For a flop
the first figure is the paths into ``D`` and the second the paths out of
``QN``. Slack in ps, from the working build, whose layout is the release
run's byte for byte:

.. list-table::
   :header-rows: 1

   * - path
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - into ``u_axi.slip_off`` (AXI write data, enable and reset)
     - +146.9
     - +44.1
     - +3,513.8
     - +16.6
   * - read-back into ``s_axi_rdata[1]``
     - +77.3
     - +88.7
     - +3,444.3
     - +82.2
   * - crossing into ``u_slip.slip_on``
     - +83.5
     - +186.6
     - +4,458.5
     - +186.8
   * - out of ``u_slip.slip_on`` (pair gate, scan link)
     - +114.2
     - +16.0
     - +4,447.6
     - +16.0
   * - out of ``u_axi.slip_off`` (next state, read-back, scan link)
     - +1,041.6
     - +20.4
     - +4,458.5
     - +20.4

Every hold is met with no cell added. The smallest margins, +16.0 and
+16.6 ps at FF, are a used flop's scan link and the AXI reset into the
new flop in shift mode, both beside the flops.

Proofs and checks
-----------------

``make eco2-equiv``: the equivalence checker proves the routed netlist
equal to the patched RTL at ``REVISION`` 0x02, with the two taken spare
flops renamed to ``u_axi.slip_off`` and ``u_slip.slip_on``, the unused
spares and the lockup latch as scan links, ``scan_en`` low, and then finds
it different from release 2.0's RTL at 0x01 and at 0x02::

   equiv: eco: exit 0 (equivalent) after 22 s, 7299 points compared: EQUIVALENT
   equiv: release: differs at s_axi_rdata[24] after 13 cycles
   equiv: release_revised: differs at u_tile[0].lane_quadrant[9] after 1401 cycles
   equiv: louvar_cpr ECO: PASS

The second difference is a slip held off, so the proof against release
2.0 fails on the function and not only on the revision. Registers are
matched freely, so the renaming binds nothing; the proof holds the whole
netlist to the RTL.

``make eco2-check`` (floorplan check with the ECO's list of spares) passes
9 of 9, with the 14 taken spares wired as used and the other 140 cells
held to the plan; its self-test catches both mutations of the list. ``make
eco2-scan-shift`` shifts all 12 chains of the ECO netlist (12 passed), so
both used flops stayed on their chains. The patched bench passes 12 runs
on the RTL and, in sign-off's ``gatesim``, on the synthesized and the
routed netlists; the four-state run of the patched RTL has no unknown
control output in 2,594 cycles.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup slack, SS
     - +7.57 ps
     - +7.58 ps
   * - hold slack, FF, func; shift
     - +4.68 ps; +4.45 ps
     - +4.68 ps; +4.41 ps
   * - cells placed; added, removed, moved, resized
     - 22,692
     - 22,692; 0, 0, 0, 0
   * - nets routed again; wire
     - 
     - 81; 420,748 um (+689 um)
   * - hold buffers; SLVT
     - 3.52%; 12.61%
     - 3.52%; 12.61%
   * - power at TT
     - 394.01 mW
     - 394.01 mW
   * - ``clk`` skew, insertion
     - 102.5 ps, 501.5 ps
     - 102.5 ps, 501.5 ps
   * - ``axi_clk`` skew, insertion
     - 17.8 ps, 482.7 ps
     - 17.9 ps, 482.8 ps
   * - IR drop, sign-off; own check
     - 1.43%; 0.79%
     - 1.43%; 0.79%

Of the 81 nets routed again, 36 are the edit's own and 45 are neighbours
that the router rewired, among them ``test_mode`` and three clock nets
(review E6). The shift hold at FF moved by 0.05 ps with them.

From the review of release 2.0
------------------------------

Hand-off SPEF. The tile's shift setup at SS reads 10.5 ps better on the
hand-off SPEF than in sign-off, on a 2.5 ns path (``tile_index[2]`` to
``eb_wrap_out[80]``). A probe on release 2.0's tile swapped one input at a
time: libraries and SDC change nothing, and the SPEF alone gives 10.51
ps. The hand-off SPEF is the router's extraction, and sign-off extracts
with OpenROAD's from the same rules file. Over the whole tile the router
reads 9.9% more capacitance and 1.9% less resistance (per um of wire
+18.6% on M2, about +6% on M3 to M5, -4.7% on M6), and none of its
extraction settings changes that. On the path:

.. list-table::
   :header-rows: 1

   * - net
     - sign-off C, R
     - hand-off C, R
     - stage delay
   * - ``net2844``
     - 8.100 fF, 2,137 ohm
     - 8.805 fF, 2,118 ohm
     - +2.87 ps
   * - ``_04992_``
     - 4.636 fF, 1,011 ohm
     - 4.954 fF, 1,001 ohm
     - +1.54 ps
   * - ``net547``
     - 4.005 fF, 759 ohm
     - 4.532 fF, 749 ohm
     - +1.46 ps
   * - ``_04475_``
     - 0.465 fF, 154 ohm
     - 0.509 fF, 151 ohm
     - +1.37 ps
   * - ``net546``
     - 1.247 fF, 163 ohm
     - 1.382 fF, 160 ohm
     - +1.09 ps
   * - ``net6706``, ``net6705`` and six more
     - 
     - 
     - +2.18 ps
   * - path
     - 
     - 
     - +10.51 ps

A SPEF written by OpenROAD's extractor equals sign-off's and holds all 24
comparisons, but the tile's Liberty views were written on the router's
extraction and then differ from flat timing on it by up to 9.1 ps (5.3 ps
of clock to output, 4.3 ps of setup and hold). The hand-off therefore
keeps the router's SPEF, which agrees with the views, and the bound of
10 ps stays. The miss stands, with this cause, until a respin writes the
tile's views on sign-off's extraction.

DRC windows. Sign-off's DRC checks a sample of windows: 236 of the die's
1,178 in each run. ``scripts/drc_coverage.py --start`` measures how much
of the wire of each net that ECO 2 rewired lies inside the windows. With
the windows of the release run's record sign-off of ``louvar_cpr_eco2``
(22.8% of the die), 75 of the 81 rewired nets have wire inside them, and
37 lie wholly inside. The ones with none are the two revision nets that
lost every load (no wire at all), the two short nets of the read-back's
inverter (``eco2_slip_off_read``, ``eco2_slip_off_read_n``, 1.4 um
together) and the tie nets of ``spare_c06`` and ``spare_c08``. Of the
crossing's three long nets, 38%, 14% and 26% of the wire lie inside.
The windows favour the top's own routing: of 150 nets drawn at random,
61% of the wire lies inside. With seed 2 as well (34.6% of the die together), 77 of the 81 have
wire inside and 47 lie wholly inside, and the crossing's nets have 72%,
21% and 50% inside; only the two empty revision nets and the read-back
inverter's two short nets stay outside. With seed 3 too (42.1% of the
die), 79 of the 81 have wire inside and 59 lie wholly inside, the
crossing's nets have 84%, 50% and 59% inside, and only the two revision
nets, which have no wire, stay outside. The window draws match release
2.0's for the same seeds, since the die is the same.

Release runs
------------

The release runs used a clean clone of commit 748e8e4 with an empty build
folder and an empty ``HOME``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff SIGNOFF_ARGS=--record`` (101 minutes)
     - ``cpr_tile`` SIGNOFF PASS (26 checks), ``louvar_cpr`` (release
       2.0's top) SIGNOFF PASS (29); the own checks of both tops, ``make
       eco2-check`` and ``make eco2-equiv`` passed. The ECO's sign-off,
       run beside the top's, was killed for memory while a local CI run
       shared the machine, so the make ended FAIL on that step alone.
   * - ``make eco2-signoff SIGNOFF_ARGS=--record`` on that build (74
       minutes)
     - ``louvar_cpr_eco2`` SIGNOFF PASS, 30 checks (``frozen`` 4 of 4,
       ``faults`` 5 of 5, ``goals`` 9 of 9); its rows of
       ``runs/signoff.csv`` are committed. The make's own checks of the
       ECO layout, still running then, read this run's power report for
       the IR check.
   * - ``signoff run signoff/louvar_cpr_eco2.toml --release --out
       build/louvar_cpr_eco2/signoff_release``
     - SIGNOFF PASS, 31 checks, ``record`` 18 of 18 within 2% (78 minutes)
   * - ``make eco2-paths`` (at commit d0b3e0d)
     - the table of section New paths, the same as the working build's
   * - ``make handoff``
     - 40 lines of ``MANIFEST.tsv``, revision 0x02 (release 2.1), commit
       2c74f8c, working tree clean; the top's views from
       ``eco_route.odb``
   * - ``make handoff-timing``
     - the top (the ECO) holds all 24 comparisons; the tile 23 of 24, the
       one miss as before (shift setup at SS on the hand-off SPEF
       +2,435.60 ps against sign-off's +2,446.10 ps)
   * - ``signoff run ... --only drc --seed 2`` and ``--seed 3`` on the
       ECO layout
     - drc PASS at both seeds (53 and 59 minutes, side by side with the
       ``--release`` run)

The ECO layout of this build equals the working build's byte for byte
(``eco_route.def``), as do the top's filled DEF and the figures of the
ECO's sign-off report apart from run times.

What went unchecked
-------------------

* No run writes ``SLIP_CLEAR`` while ``SLIP_OFF`` is 1 (review E12).
* The bench checks strobes and read-back of ``FORMAT[1]`` as register
  values; no strobed write is seen acting on corrections, and 16QAM with
  the bit set is checked as a register value only.
* A fault with the effect at ``e + 3`` is told apart by the case but is not
  a standing fault.
* The flow's own report of the new paths (``eco_route/eco_timing.rpt``)
  covers the functional mode only; ``make eco2-paths`` and sign-off cover
  both.
* The equivalence checker matches registers freely; no proof pairs the
  taken spare flops with their registers one to one.
* DRC covers a sample of windows.
