Louvar-CPR plan
===============

Louvar-CPR is the carrier phase recovery of one polarization of a 400ZR DSP:
a Viterbi-Viterbi fourth-power estimator with block-to-block unwrap and pilot
slip correction, hardened on ASAP7 at 1.5 GHz. The DSP carries two instances.
This plan is the specification of the implementation. What you see at the
ports and registers is in :doc:`interface`, and the review findings and their
fixes are in :doc:`design_review`.

Structure
---------

The block is hardened in two levels. One tile master, ``cpr_tile``, holds the
datapath of one block of ``LANES`` symbols and is placed eight times in a
west-to-east row, ``u_tile[0]`` to ``u_tile[7]``. The top, ``louvar_cpr``,
holds the south feeders, the SRAM delay line, the wrap registers of the middle
channel, the quadrant unit with the pilot slip detector, the AXI4-Lite slave
with the configuration broadcast, the clock divider and the output registers.
``LANES`` is a constant of the package ``cpr_pkg`` and every width follows it.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - level
     - contents
   * - ``louvar_cpr``
     - top
     - ports, input and output registers, reset pipeline, wiring of the row
   * - ``cpr_feeder``
     - top
     - input register, pilot decode and pick
   * - ``cpr_delay_line``
     - top
     - ``2 x LANES`` SRAMs with one write counter and one read address
   * - ``cpr_quadrant``
     - top
     - eastbound prefix, quadrant state, per-lane quadrant queue
   * - ``cpr_slip``
     - top
     - pilot fine rotation, error, pair rule and correction
   * - ``cpr_axi``
     - top
     - AXI4-Lite slave and registers
   * - ``cpr_config``
     - top
     - configuration copy and two broadcast stages
   * - ``cpr_tile``
     - tile
     - lanes, block sum, exchange, window, angle, unwrap, derotator
   * - ``clock_gate``, ``clock_divider``, ``clock_mux``, ``sram_2p_64x64``
     - both
     - wrappers of library cells and the SRAM

Pipeline
--------

A word's input cycle ``k`` ends with edge ``k``, and the register of stage
``s`` takes the word at edge ``k + s - 1``. The latency is the number of
stages, 33 at ``LANES`` 4 to 6 and 34 at ``LANES`` 3. Every register below is
one stage, and nothing else on the word's path holds it.

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - register
   * - 1
     - top, south strip
     - input register: word, valid, pilot valid, position and reference
   * - 2
     - tile; top
     - tile input register; the SRAMs write the word; pilot record (tile,
       lane, reference, symbol)
   * - 3
     - tile, each lane
     - ``I*I``, ``Q*Q``, ``I*Q``
   * - 4
     - tile, each lane
     - ``I*I - Q*Q``, ``2*I*Q``, ``mag``
   * - 5
     - tile, each lane
     - class (uses ``FORMAT``, ``RING``); first half of ``a*a``, ``b*b``,
       ``a*b``
   * - 6
     - tile, each lane
     - ``p_re``, ``p_im``
   * - 7
     - tile, each lane
     - first half of ``p * c`` (uses ``SCALE``)
   * - 8
     - tile, each lane
     - ``v``
   * - 9
     - tile
     - block sum ``B``, forced to zero in a cycle without a valid word; drives
       the neighbor ports and the wrap slots
   * - 10
     - tile; top
     - neighbor input registers; the westbound wrap register of the middle
       channel takes ``B(c-1, 7)`` and ``B(c-1, 6)`` one stage earlier
   * - 11
     - tile; top
     - alignment; the eastbound wrap register takes ``B(c+1, 0)`` and
       ``B(c+1, 1)``
   * - 12
     - tile
     - the five window inputs of cycle ``c``, aligned
   * - 13
     - tile
     - weighted sums, first half (uses ``WEIGHT``)
   * - 14
     - tile
     - ``W``
   * - 15 to 20
     - tile
     - CORDIC, two iterations a stage; ``A`` at stage 20 drives ``angle``,
       ``eb_angle_out`` and tile 7's angle slot
   * - 21
     - tile
     - west neighbor's fine phase (tile 0: the wrapped one of the last valid
       cycle), own fine phase delayed
   * - 22
     - tile
     - unwrap increment, on ``increment``
   * - 23
     - top
     - prefix, quadrant state ``Q``, queue entry of per-lane quadrants
   * - 24
     - top
     - queue; pilot raw quadrant
   * - 25
     - top
     - pilot error and pair decision; corrections enter the queue, ``Q``
       and the slip counters
   * - 26 to 29
     - top
     - queue, the pilot reach ``R = 4`` (``floor(63 / (8 x LANES)) + 1 + 2``)
   * - 30
     - top
     - per-lane quadrants to the tiles (``lane_quadrant``)
   * - 31
     - tile
     - lane quadrant; product of the delayed symbol and the fine phase
   * - 32
     - tile
     - quadrant rotation, rounding and saturation, on ``out_data``
   * - 33
     - top, north strip
     - output register

The fine rotation in the tile runs beside the quadrant stages: the fine phase
is delayed from stage 20, the sine table gives ``C`` and ``Sn`` at stage 29
together with the symbol from the SRAM, the first half of the products is at
stage 30, and the product at stage 31. The SRAMs write at edge ``k + 1`` and
read at edge ``k + 27``, so the read address runs ``22 + R = 26`` words behind
the write address. The pilot is turned in the top from stage 21 with its
tile's ``A`` at stage 20, and its raw quadrant is ready at stage 24.

Resets are registered once at the top's pins and once more inside each tile.
No stage is reset later than two edges after the pin, and no later than its
own position in the pipeline, so a word taken in the first cycle after a reset
is never cleared by the tail of that reset.

Configuration reaches the datapath through four registers: the copy in the
core clock, two broadcast stages (the west column, then the middle of the south
strip), and the tile's own input register. The stages that use each field
follow from this, and :doc:`interface` lists the words that a write reaches.
