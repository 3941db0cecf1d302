Tile trial netlist
==================

The first complete tile RTL was synthesized, placed on the designed
floorplan and taken through the clock tree and global route, with the flow
at commit e9641e0 (RTL of commit acbd95d).

Synthesis gave 32,988 cells at ``LANES`` 5, near the plan's 35,000, so
``LANES`` stays at 5. The RTL of that commit gives 33,754 cells (4,299
flops), 40.7% LVT, 23.7% SLVT and 35.7% RVT. The placed cell area was
5,416 um2 in the first timed run, so the outline at 68% is a core of about
7,965 um2. On the row and track grid that is a die of 64.8 by 129.6 um
(150 x 0.432 um by 480 rows of 0.27 um), at 68.4%.

At placement the worst paths were the wrap feedthroughs, not the logic:

.. code-block:: text

   Startpoint: eb_wrap_in[49] (input port clocked by clk)
   Endpoint: eb_wrap_out[49] (output port clocked by clk)
        input2478/Y (BUFx3_ASAP7_75t_SL)    32.4
        _38461_/Y (AND2x4_ASAP7_75t_SL)     18.6
        _38462_/Y (AO21x1_ASAP7_75t_SL)     20.9
        output2982/Y (BUFx6f_ASAP7_75t_SL)   2.4
                                           -12.9   slack (VIOLATED)

The two port buffers take about 50 of the 95 ps that a feedthrough is
given. After the clock tree, register-to-register paths inside the lanes
and at the CORDIC's first stage fail by up to 33 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - path
     - gates
     - slack (ps)
   * - 6
     - lane ``bb_high5`` to ``p_re6``
     - 16 to 21
     - -32.6
   * - 5
     - lane ``a4`` and ``b4`` to the squares' halves
     - 17 to 21
     - -30 to -24
   * - 7
     - lane ``class6`` to the scale product
     - 20
     - -28.4
   * - 4
     - lane ``ii3`` to ``a4``
     - 16
     - -23.8
   * - 15
     - window output to the CORDIC's first stage
     - 23 to 27
     - -22

The tree adds 188 to 202 ps of insertion, and the 5% derates on it cost
every port path 20 to 30 ps that the budgets did not hold back.

The placed WNS of -12.1 ps is within the 5% (33 ps) that the trial
netlist needs. The paths after the clock tree go back to the RTL: each
multiply step is rebalanced between its two registers, and the CORDIC's
fold moves ahead of its first stage. The port budgets are revisited
with the tile's routed tree.
