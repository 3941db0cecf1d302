Metal trial
===========

The trial shows that the spare cells and the revision field of release
2.0 serve a change in metal alone (Louvar-CPR plan, section Changes after
release). It is made on a copy of the top's filled database and is not a
release. The revision goes from 0x01 to 0x02, and one gate of the AXI
slave's address decode moves onto a spare of the same function. No cell
is added, removed, moved or resized.

``make metal-trial`` runs it from whatever ``build/louvar_cpr/fill`` holds
into ``build/metal_trial``, and never rebuilds the top. It copies the
start database and DEF to ``build/metal_trial/start`` first, and the edit,
route, GDS, ``frozen`` and the equivalence proof all read that copy in one
make, so they agree while the top is being built again. ``make
metal-trial-slack`` runs sign-off's ``slack`` on the result.

Method
------

One router session (``flow/metal_trial/edit.tcl`` and ``route.tcl``)
starts the incremental global route, edits the netlist, clears the wires
of every net that lost or gained a pin, ends the incremental route and
runs detailed routing. The edit finds everything by query:

* Revision field. Each bit reads the tie cell of ``u_revision.g_bit[B]``
  whose net has loads. Where ``METAL_REVISION`` gives the bit the other
  value, its loads move to the other cell's output.
* Decode gate. A candidate is a NAND2 or NOR2 whose fan-in cone reaches
  only ``s_axi_araddr`` and ``s_axi_awaddr`` ports, through combinational
  cells, and whose output reaches a register of ``u_axi``. Each candidate
  is paired with the nearest free spare of its function (output open), and
  the closest pair is taken. The spare takes the gate's input and output
  nets. The gate's inputs go to the tie net that the spare's inputs leave
  (low for a NAND, high for a NOR), and its output is left open.

Spares, the revision tie cells and their nets are kept from repair, and
the database refuses to reconnect their pins while they are. The edit lifts that for its own pins and sets it again, and the
old gate is then kept from repair like a spare.

The equivalence proof (``tools/metal_trial.py``) runs the level's own
check of ``tools/equiv.py`` twice on the routed netlist, with the top's
``REVISION`` set on the reference: it must pass at 0x02 and be found
different at 0x01. The tile is a box, ``scan_en`` is held low and
``scan_out`` is left out, as in ``make equiv``.

The gate chosen
---------------

The run below started from the top's filled database of commit fe551f3,
the layout of release 2.0 (``make metal-trial`` in the working build, whose
top is the same database as the release run's, byte for byte). Sixteen
gates qualified, all in the read address decode. The edit's report
(``build/metal_trial/route/changes.txt``) reads::

   revision bit 0: 2 loads from u_revision.g_bit[0].u_high to u_revision.g_bit[0].u_low
   revision bit 1: 2 loads from u_revision.g_bit[1].u_low to u_revision.g_bit[1].u_high
   revision 0x01 in the start layout, 0x02 after the edit
   16 decode gates of the slave with a free spare of their function
   gate _16920_ NAND2x1_ASAP7_75t_R at (8.100, 31.050) moves to spare spare_c01_4 NAND2x1_ASAP7_75t_L at (8.532, 32.670), 2.05 um away; its inputs go to spare_c01_low
   8 nets touched, 6 wires cleared: _08778_ _08793_ _08794_ _09174_ _09178_ _15196_ _15203_ spare_c01_low

The gate takes ``s_axi_araddr[3:0]``. Gate and net names are generated,
so another layout of the top gives another choice; the layouts of commits
502100c, a1c5a9f and 4687c22 gave the same gate and the same ``frozen`` figures, and earlier
layouts of the same day took a NOR2x2 of ``s_axi_araddr[1:0]`` and a NAND2x1 of
``s_axi_awaddr[7:4]``, with the same ``frozen`` figures.

Results
-------

Detailed routing ended with no violation, ``drt::check_drc`` on the routed
database found none, and no antenna violation was found. Timing is the
router's on extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
   * - SS setup through the moved gate (ps)
     - +53.1 (``spare_c01_4/Y``)
   * - SS hold through the moved gate (ps)
     - +134.6
   * - FF hold through the moved gate (ps)
     - +58.5
   * - ``frozen``: cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - ``frozen``: nets rerouted
     - 8, the nets that the edit touched
   * - equivalence at ``REVISION`` 0x02
     - equivalent, 7,299 points
   * - equivalence at ``REVISION`` 0x01
     - not equivalent, differs at ``s_axi_rdata[24]``

Sign-off's ``frozen`` check from ``signoff/louvar_cpr_metal_trial.toml``,
whose ``[frozen]`` section starts from the copied fill DEF and keeps
``base_layers``, ``pins``, ``pin_order`` and ``outline``::

   PASS  frozen       4 of 4 items passed, 139 s
   SIGNOFF PARTIAL louvar_cpr_metal_trial (not signed off): 1 passed

What failed and what went unchecked
-----------------------------------

* The first proofs of the trial gave no answer: the checker could not pair
  the 22 spare flops with RTL registers, on the unchanged start as well.
  The equivalence script now turns each spare flop into a buffer from its
  scan input to its output in its copy of the netlist.
* ``--only frozen,goals`` fails, because the locked goals need figures
  that only a whole sign-off run measures; the trial's own goals (no cell
  added, removed, moved or resized) are held by ``frozen`` above.
* No simulation, bench, ``drc``, ``lvs`` or other sign-off check ran on the
  trial, and no spare flop was used. The trial configuration's
  ``files.synth`` is still the top's netlist at 0x01, so sign-off's
  ``equiv`` and ``rtl`` checks would not hold on it as it stands: a real
  metal change patches the RTL, model and bench in ``eco/`` (plan, section
  Changes after release).
* The trial's configuration is a copy of ``signoff/louvar_cpr.toml`` with
  its own files and ``[frozen]`` section, and does not follow later
  changes to that file.
* The router's ``DRT-1231`` (a pin without an access point), which stopped
  earlier ECOs, did not occur; the script does not handle it, so the trial
  would stop on it.
