Louvar-CPR interface
====================

Louvar-CPR removes the carrier phase from one polarization of a 400ZR
receiver. Every cycle of the core clock it takes ``8 x LANES`` equalized
symbols, estimates one phase for each block of ``LANES`` consecutive symbols,
removes the pi/2 ambiguity of the fourth-power estimate from block to block,
corrects cycle slips with the pilots, and returns the derotated symbols a fixed
number of cycles later. This document gives what you see at the ports and
registers, fully enough to build a model or a testbench from. The figures are
for ``LANES = 5``, the value of this release; every formula holds for ``LANES``
from 3 to 6.

.. list-table:: Release figures
   :header-rows: 1

   * - item
     - value
   * - ``LANES``
     - 5
   * - symbols a cycle
     - 40 (60 GBd at 1.5 GHz)
   * - pilot reach ``R``
     - 4 cycles (``floor(63 / (8 x LANES)) + 1 + G`` with a gap allowance ``G = 2``)
   * - latency
     - 33 core cycles (``29 + R``)
   * - SRAM read offset
     - 26 cycles behind the write address (``22 + R``)

Clocks and phase
----------------

``clk`` is the 1.5 GHz core clock (period 666.667 ps). ``axi_clk`` is made
inside the block by dividing ``clk`` by two, so it runs at 750 MHz and every
rising edge of ``axi_clk`` is a rising edge of ``clk``. There are no other
clocks. The AXI4-Lite port is timed on ``axi_clk``, and the block tells you
its phase on ``axi_phase``.

``axi_phase`` is a ``clk`` output. It is high in exactly those core cycles that
end with a rising edge of ``axi_clk``. Your AXI4-Lite master must act on those
edges alone, either by running on ``clk`` with ``axi_phase`` as its clock
enable, or on a 750 MHz clock whose rising edges are the core edges that end a
cycle with ``axi_phase`` high. While ``rst_n`` holds the core in reset,
``axi_clk`` stops, and ``axi_phase`` stays low for as long, so a master that
follows ``axi_phase`` sees no edge and can neither complete nor lose a
transfer.

The edges of ``axi_clk`` follow from ``rst_n`` alone. If edge ``u`` is the
first edge that samples ``rst_n`` high after a reset, ``axi_clk`` rises at
edges ``u + 2``, ``u + 4`` and so on, as long as ``rst_n`` stays high. If edge
``r`` then samples ``rst_n`` low, the last rising edge of ``axi_clk`` is the
last of that series at or before edge ``r + 1``. ``axi_phase`` is high in the
cycle that ends with each of these edges and in no other.

At power-up there is no earlier series, and ``r`` is the first edge. From
their power-on state the divider's registers and the reset register ahead of
it can give one rising edge of ``axi_clk``, at edge ``r`` or ``r + 1``, or
none. ``axi_phase`` is high in
cycle ``r + 1`` exactly when ``axi_clk`` rises at edge ``r + 1``, holds its
power-on value in cycle ``r``, and is low from cycle ``r + 2`` until the
series from ``u`` begins.

In test mode (``test_mode`` high) ``axi_clk`` is replaced by ``clk`` so that
every flip-flop shifts on one clock.

Ports
-----

.. list-table:: Top ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, synchronous to ``clk``
   * - ``sym_in_valid``
     - in
     - 1
     - south
     - the word on ``sym_in_data`` is valid
   * - ``sym_in_data``
     - in
     - ``16 x 8 x LANES``
     - south
     - symbol ``s`` at bits ``[16s+15:16s]``, I in the upper byte, Q in the
       lower, both two's complement; symbol 0 is the earliest and sits at the
       west end
   * - ``sym_in_pilot_valid``
     - in
     - 1
     - south
     - the word holds a pilot
   * - ``sym_in_pilot_pos``
     - in
     - 6
     - south
     - index of the pilot symbol in the word
   * - ``sym_in_pilot_ref``
     - in
     - 2
     - south
     - quadrant that the pilot was sent in
   * - ``sym_out_valid``
     - out
     - 1
     - north
     - the word on ``sym_out_data`` is valid
   * - ``sym_out_data``
     - out
     - ``16 x 8 x LANES``
     - north
     - derotated symbols, laid out as ``sym_in_data``; all zero when
       ``sym_out_valid`` is low
   * - ``s_axi_aresetn``
     - in
     - 1
     - west
     - AXI reset, active low, synchronous to ``axi_clk``
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - west
     - AXI4-Lite slave: ``awaddr`` and ``araddr`` 8 bits, ``wdata`` and
       ``rdata`` 32 bits, ``wstrb`` 4 bits, ``bresp`` and ``rresp`` 2 bits;
       no ``prot`` signals
   * - ``axi_phase``
     - out
     - 1
     - west
     - high in each core cycle that ends with a rising edge of ``axi_clk``
   * - ``test_mode``
     - in
     - 1
     - west
     - test mode; low in functional use
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable; low in functional use
   * - ``scan_in``
     - in
     - 12
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - east
     - scan chain outputs

Symbol stream
-------------

A word is accepted at a rising edge of ``clk`` when ``sym_in_valid`` and
``rst_n`` are both high there. Call the cycle that ends with that edge the
word's input cycle ``k``. Its derotated word leaves with ``sym_out_valid`` high
in cycle ``k + 33``, that is, it is on the outputs after the edge that ends
cycle ``k + 32``. The latency is fixed: there are no stalls and no back
pressure, and a cycle without a valid word in gives a cycle with
``sym_out_valid`` low and ``sym_out_data`` all zero out, 33 cycles later.

The stream is numbered symbol by symbol across valid words only. Symbol ``s``
of word ``n`` (counting valid words) is stream symbol ``n x 8 x LANES + s``.
Cycles without a valid word are gaps in time and not in the stream, with the
exceptions given below for windows and pilots.

Pilots
~~~~~~

A word may carry one pilot. ``sym_in_pilot_pos`` gives its index in the word,
and ``sym_in_pilot_ref`` the quadrant in which it was sent (0 for I > 0 and Q > 0,
then counterclockwise). A pilot is taken only if ``sym_in_pilot_valid`` and
``sym_in_valid`` are both high and ``sym_in_pilot_pos < 8 x LANES``. The DSP
places one pilot every 64 symbols, but the block accepts any spacing.

Arithmetic
----------

Everything below is exact integer arithmetic. ``>>>`` is an arithmetic shift
right, which rounds toward minus infinity. ``I`` and ``Q`` are the two signed
8-bit parts of a symbol.

Symbol classes
~~~~~~~~~~~~~~

``mag = I*I + Q*Q``. In QPSK (``FORMAT[0] = 0``) every symbol is of the inner
class. In 16QAM (``FORMAT[0] = 1``) a symbol is inner if ``mag < RING_INNER``,
else outer if ``mag >= RING_OUTER``, else unused. The class selects the scale
``c``: ``SCALE_INNER``, ``SCALE_OUTER`` or 0.

Fourth power
~~~~~~~~~~~~

.. code-block:: text

   a    = (I*I - Q*Q) >>> 4
   b    = (2*I*Q)     >>> 4
   p_re = a*a - b*b
   p_im = 2*a*b
   v_re = (p_re * c) >>> 12
   v_im = (p_im * c) >>> 12

The block sum of tile ``t`` is ``B(t) = sum of v`` over the tile's ``LANES``
symbols ``t x LANES`` to ``t x LANES + LANES - 1``. It fits 23 bits signed for
each part.

Window
~~~~~~

Each block has a window over its own sum and two neighbors on each side, along
the stream:

.. code-block:: text

   W(t) = W0*B(t) + W1*(B(t-1) + B(t+1)) + W2*(B(t-2) + B(t+2))

The indices continue into the neighboring cycles: for tile 7, ``B(t+1)`` and
``B(t+2)`` are blocks 0 and 1 of the next cycle, and for tile 0, ``B(t-1)`` and
``B(t-2)`` are blocks 7 and 6 of the previous cycle. The neighbors are taken
from the neighboring cycles in time, not in the stream: a block of a cycle
without a valid word counts as zero. In the first valid cycle after a core
reset the previous cycle's blocks count as zero. ``W`` fits 34 bits signed for
each part.

Angle
~~~~~

The angle ``A`` of ``W`` is a 12-bit fraction of a full turn, found by this
CORDIC, with ``x``, ``y`` and ``z`` as integers wide enough never to overflow
(27 bits serve):

.. code-block:: text

   X = W_re >>> 10
   Y = W_im >>> 10
   if X < 0:  x = -X, y = -Y, z = 32768
   else:      x =  X, y =  Y, z = 0
   for i in 0 .. 11:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
   A = ((z + 8) >>> 4) mod 4096

with ``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``, which is
``round(atan(2^-i) x 65536 / (2 pi))``. The right-hand sides of each step use
the values from before the step.

Unwrap and quadrant
~~~~~~~~~~~~~~~~~~~

``f(t) = A(t) >> 2`` is the fine phase of block ``t`` in units of ``2 pi /
4096``, from 0 to 1023. For tile ``t > 0`` the previous block is tile
``t - 1`` of the same cycle. For tile 0 it is tile 7 of the last earlier cycle
that had a valid word, and in the first valid cycle after a core reset tile 0
has none. With ``D = f(t) - f(previous)``:

.. code-block:: text

   d   = ((D + 512) mod 1024) - 512          range -512 .. 511
   inc = ((d - D) / 1024) mod 4              0, 1 or 3
   inc = 0 for tile 0 when it has no previous block

The quadrant state ``Q`` is 0 after a core reset. For a valid cycle, the
quadrant of tile ``t`` before any slip correction is

.. code-block:: text

   q(t) = (Q + inc(0) + ... + inc(t)) mod 4

and ``Q`` then becomes ``q(7)``. Cycles without a valid word leave ``Q`` as it
is, apart from slip corrections, which reach ``Q`` in every cycle.

Derotation
~~~~~~~~~~

The phase of block ``t`` is ``phi = 1024 x q + f(t) - 512`` in units of ``2 pi
/ 4096``, where ``q`` is the symbol's quadrant after slip corrections. Note the
``- 512``: the fourth power of a symbol on a diagonal is a negative real
number, so a stream without phase error has ``f = 512``. Write ``theta = f(t)
- 512`` (from -512 to 511). The quarter-wave table is

.. code-block:: text

   S[k] = floor(1024 * sin(2 pi k / 4096) + 1/2)     k = 0 .. 1024

and with ``m = |theta|``:

.. code-block:: text

   C    = S[1024 - m]
   Sn   = S[m] if theta >= 0 else -S[m]
   P_re = I*C + Q*Sn
   P_im = Q*C - I*Sn

The product is then turned by the quadrant, ``q`` quarter turns clockwise:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``(R_re, R_im)``
   * - 0
     - ``(P_re, P_im)``
   * - 1
     - ``(P_im, -P_re)``
   * - 2
     - ``(-P_re, -P_im)``
   * - 3
     - ``(-P_im, P_re)``

Each part is then divided by 1024, rounded to nearest with ties away from zero
(``(|R| + 512) >> 10`` with the sign of ``R``), and saturated to -128 .. 127.
The rotation comes before the rounding and the saturation, so that a symbol
turns the same way in every quadrant.

Pilot slip correction
~~~~~~~~~~~~~~~~~~~~~

The pilot symbol is turned by its block's fine phase as above, giving
``(P_re, P_im)``, and its raw quadrant is

.. code-block:: text

   dec = 0 if P_re > 0 and P_im >= 0
         1 if P_re <= 0 and P_im > 0
         2 if P_re < 0 and P_im <= 0
         3 if P_re >= 0 and P_im < 0
         0 if P_re = P_im = 0

Its error is ``e = (dec - q - ref) mod 4``, where ``q`` is the quadrant of the
pilot's own symbol with every correction made so far, and ``ref`` is
``sym_in_pilot_ref``.

Pilots are taken in stream order. Two consecutive pilots form a pair, however
many cycles apart they are; a core reset forgets the earlier pilot. When the
second pilot of a pair has the same nonzero error as the first, a slip of
``e`` is corrected:

* ``e`` is added (mod 4) to the quadrant of every symbol from the first pilot
  of the pair onward that is still in the block, and to ``Q``;
* the stored error of the second pilot becomes 0, so that one slip is counted
  and corrected once; a pilot after it is compared with 0 and cannot fire;
* the slip counter for ``e`` (``SLIP_PLUS`` for 1, ``SLIP_HALF`` for 2,
  ``SLIP_MINUS`` for 3) counts one.

Pilots decided after a correction see it in their own ``q``, so their errors
are formed from the corrected state. A pilot's error is formed at core edge
``k + 24`` of its own input cycle ``k``, so it includes the corrections of
every earlier pair. A slip is counted at core edge ``k + 24``, where ``k`` is
the input cycle of the pair's second pilot.

"Still in the block" covers every symbol of input cycles ``c2 - R`` and later,
where ``c2`` is the input cycle of the second pilot and ``R = 4``. In an
unbroken stream two pilots 64 symbols apart are at most 2 cycles apart, so every
symbol from the first pilot onward is corrected, and up to 2 cycles without a
valid word between the two pilots are covered too. Across a longer gap the
symbols of cycles before ``c2 - R`` have already passed the quadrant queue
uncorrected, and only the later ones and ``Q`` are corrected.


Holding the correction off
~~~~~~~~~~~~~~~~~~~~~~~~~~

From revision 2, ``FORMAT[1]`` (``SLIP_OFF``) holds the slip correction off.
While the loops acquire, a pilot whose quadrant decision is still wrong can
pair with the next one and look like a slip, and bring-up may need the
symbols without pilot corrections. While ``SLIP_OFF`` is 1, no slip is
confirmed: ``Q``, the symbols' quadrants and the three slip counters take no
pilot correction. With ``SLIP_OFF`` at 0 the block behaves exactly as
revision 1.

Pilots are still taken and paired while the bit is 1. A pair that would
have fired keeps the second pilot's error as the stored error, in place of
0, so the next pilot is compared with it. Each pair is judged once, at the
core edge at which its slip would be counted (``k + 24``), with the value of
``SLIP_OFF`` that holds for that edge. The first pilot's time does not
matter:

* ``FORMAT`` written at handshake edge ``e`` gives the new ``SLIP_OFF`` to
  every slip that would be counted at core edge ``e + 2`` or later. A slip
  counted at ``e + 1`` or earlier is judged with the old value.
* A pair whose first pilot came before a write of 1 and whose slip would be
  counted at ``e + 2`` or later is not corrected and not counted, and its
  second pilot's error is stored.
* A pair whose first pilot came while the bit was 1 and whose slip would be
  counted at ``e + 2`` or later after a write of 0 is corrected and counted
  as any other pair. Its first pilot's error is the one stored while the
  bit was 1.
* An AXI reset clears ``SLIP_OFF`` at the first ``axi_clk`` edge that
  samples ``s_axi_aresetn`` low, and that edge counts as ``e``. A core reset
  alone leaves the bit as it is, and forgets the earlier pilot as always.

``SLIP_OFF`` reads back as written, in ``FORMAT[1]``, in every read whose
handshake edge comes after the write's. A write of ``FORMAT`` with
``s_axi_wstrb[0]`` high sets both bits, so a write that changes the format
must carry the ``SLIP_OFF`` value that you want to keep, and one that
changes ``SLIP_OFF`` must carry the format. Write the unused bits as 0:
software that wrote ones there for revision 1 holds the correction off
from revision 2 on. In revision 1 ``FORMAT[1]`` reads 0 and a write of it
changes nothing.

Registers
---------

The AXI4-Lite slave decodes the full 8-bit address. Registers sit at the
addresses below and are read and written as 32-bit words. Every other
address, an unaligned one such as 0x01 or 0x03 included, has no register:
a read returns zero and a write changes nothing. Write strobes are honoured
byte by byte.

A read or a write of an address with a register answers OKAY (``2'b00``), a
write to a read-only register and a read of ``SLIP_CLEAR`` included. An
address without a register answers SLVERR (``2'b10``), from revision 1 on.
Bit 0 of ``s_axi_rresp`` and ``s_axi_bresp`` is always 0. The slave sees 8
address bits, so give it a window of 256 bytes, or have the interconnect
answer DECERR above it: in a larger window the addresses alias.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x00
     - ``INFO``
     - RO
     - ``[7:0]`` LANES, ``[15:8]`` latency, ``[23:16]`` R, ``[31:24]``
       revision
     - 0x03042105 (revision 3)
     - build figures and the design's revision
   * - 0x04
     - ``FORMAT``
     - RW
     - ``[0]`` format, ``[1]`` ``SLIP_OFF``
     - 0
     - format: 0 QPSK, 1 16QAM; ``SLIP_OFF``: 1 holds the slip correction
       off (from revision 2)
   * - 0x08
     - ``RING``
     - RW
     - ``[15:0]`` RING_INNER, ``[31:16]`` RING_OUTER
     - 0x38001800
     - ring thresholds on ``mag``
   * - 0x0C
     - ``SCALE``
     - RW
     - ``[7:0]`` SCALE_INNER, ``[15:8]`` SCALE_OUTER
     - 0x00000280
     - ring scales, unsigned
   * - 0x10
     - ``WEIGHT``
     - RW
     - ``[7:0]`` W0, ``[15:8]`` W1, ``[23:16]`` W2
     - 0x00404040
     - window weights, unsigned
   * - 0x14
     - ``SLIP_PLUS``
     - RO
     - ``[15:0]``
     - 0
     - slips of +1 corrected, wrapping
   * - 0x18
     - ``SLIP_MINUS``
     - RO
     - ``[15:0]``
     - 0
     - slips of -1 corrected, wrapping
   * - 0x1C
     - ``SLIP_HALF``
     - RO
     - ``[15:0]``
     - 0
     - slips of 2 corrected, wrapping
   * - 0x20
     - ``SLIP_CLEAR``
     - WO
     - ``[0]``
     - 0
     - writing 1 clears the three slip counters; reads as 0

Unused bits read as zero. The slip counters are core registers and are reset
by ``rst_n``, not by ``s_axi_aresetn``. The other read-write registers are reset
by ``s_axi_aresetn``.

Revisions
~~~~~~~~~

``INFO[31:24]`` tells software which behaviour the slave has.

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - ``INFO``
     - address without a register
     - ``FORMAT[1]``
     - handshake outputs while ``s_axi_aresetn`` is low
   * - 0
     - 1.0 and 1.1
     - 0x00042105
     - OKAY, reads zero, write ignored
     - reads 0, write ignored
     - low from the first ``axi_clk`` edge that samples the reset
   * - 1
     - 1.2 (ECO 1) and 2.0
     - 0x01042105
     - SLVERR, reads zero, write ignored
     - reads 0, write ignored
     - low from the first ``axi_clk`` edge that samples the reset
   * - 2
     - 2.1 (ECO 2)
     - 0x02042105
     - SLVERR, reads zero, write ignored
     - ``SLIP_OFF``
     - low from the first ``axi_clk`` edge that samples the reset
   * - 3
     - 2.2 (ECO 3)
     - 0x03042105
     - SLVERR, reads zero, write ignored
     - ``SLIP_OFF``
     - as in section Resets

From release 2.0 on, the revision comes from a field of tie cells beside
the slave (``u_revision``). Each bit has a tie-high cell
(``u_revision.g_bit[B].u_high``) and a tie-low cell
(``u_revision.g_bit[B].u_low``) side by side, and the bit's net hangs on the
one that gives its value. Both cells stay in the layout whichever one the
bit uses. To change the revision in metal alone, for every bit that
changes, move the loads of the bit's net from the output of the one cell
to the output of the other, leave the first output open, and route the
touched nets again. No cell is added or moved. In the RTL the number is the
top's parameter ``REVISION``, so a metal change of the revision goes with a
change of that parameter, against which the new netlist is proved.

Handshakes
~~~~~~~~~~

Every output of the slave but the five handshake outputs comes straight
from a flip-flop. Those five also pass a gate of the AXI reset (section
Resets), the block's one path from an input to an output. The slave answers
one request at a time on each side:

* A write needs ``AWVALID`` and ``WVALID`` together. At the first ``axi_clk``
  edge that sees both high and ``BVALID`` low, ``AWREADY`` and ``WREADY``
  rise together for one cycle. The write is done at the next edge
  (the handshake edge), and ``BVALID`` rises there and holds until
  ``BREADY``.
* A read: at the first edge that sees ``ARVALID`` high and ``RVALID`` low,
  ``ARREADY`` rises for one cycle. At the next edge (the handshake edge) the
  register is read, and ``RVALID`` rises there with the data and holds until
  ``RREADY``.
* ``s_axi_rresp`` and ``s_axi_bresp`` change only at the handshake edge of
  their channel, together with ``RVALID`` or ``BVALID``, and hold the last
  response until the next one. After an AXI reset they read OKAY until the
  first response. A core reset alone leaves them as they are.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A read and a write of one register with the same handshake edge: the read
  returns the value from before the write.
* A read and a write with the same handshake edge each answer by their own
  address, so one can answer SLVERR and the other OKAY. When both name one
  address without a register, both answer SLVERR, the read returns zero and
  nothing is written.
* A read of a slip counter returns its value as it was just before the read's
  handshake edge; a slip counted at that same edge shows in the next read.
* ``SLIP_CLEAR`` written at the handshake edge ``e`` clears the counters at
  core edge ``e + 1``. A slip counted at that same core edge is kept, so that
  counter reads 1.
* A configuration write at handshake edge ``e`` (a core edge) reaches the
  datapath as follows, where ``k`` is a word's input cycle, numbered so that
  edge ``k`` ends cycle ``k``:

  .. list-table::
     :header-rows: 1

     * - register
       - words that use the new value
     * - ``FORMAT[0]``, ``RING``
       - ``k >= e + 1``
     * - ``FORMAT[1]`` (``SLIP_OFF``)
       - pairs whose slip would be counted at core edge ``e + 2`` or later
     * - ``SCALE``
       - ``k >= e - 1``
     * - ``WEIGHT``
       - windows of words with ``k >= e - 7``

  A window mixes blocks of three cycles, and the weights apply by the cycle
  of the window's own block. An AXI reset sets the registers to their reset
  values at the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low, and
  that edge counts as ``e``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - clears
     - leaves
   * - ``rst_n`` alone
     - 8 core cycles low
     - every valid bit in flight, ``Q``, the pilot state, the slip counters,
       the SRAM write address; stops ``axi_clk``
     - AXI registers, the AXI handshake state and the core's copies of the
       configuration
   * - ``s_axi_aresetn`` alone
     - low for 4 rising edges of ``axi_clk``, with ``rst_n`` high
     - the AXI registers and handshake state
     - the symbol path, which goes on with the new configuration values as
       for a write
   * - both, at power-up or later
     - ``rst_n`` low for 8 core cycles; then ``s_axi_aresetn`` still low for
       4 rising edges of ``axi_clk`` after ``rst_n`` rises
     - everything; after a power-up, send the first valid word at edge
       ``u + 3`` or later
     - 

``axi_clk`` stops while ``rst_n`` is low, so an AXI reset that is low at any
time while ``rst_n`` is low must stay low for 4 rising edges of ``axi_clk``
after ``rst_n`` rises, as in the last row. Like every AXI input,
``s_axi_aresetn`` changes only just after a rising edge of ``axi_clk``.

During a core reset and for the words in flight when it starts:

* a word is accepted only at an edge with ``rst_n`` high, so after a core
  reset alone the first word can come in the first cycle after the reset;
* a word accepted before the first edge with ``rst_n`` low may still leave, if
  its output cycle is at most 2 cycles after that edge; later outputs of such
  words are suppressed, and ``sym_out_valid`` is low until the first word after
  the reset leaves;
* the first valid word after the reset starts with ``Q = 0``, no previous tile-7
  phase and zero previous blocks, as stated in the arithmetic.

The core reset clears the slip counters at its first edge ``r``, so a read
whose handshake edge is ``r + 1`` returns zero.

After a power-up the AXI registers hold unknown values until the first
``axi_clk`` edge after the core reset, ``u + 2``, and a word accepted before
``u + 3`` would be processed with them and would feed the windows, the unwrap
and ``Q`` of the words after it.

While ``s_axi_aresetn`` is low the slave accepts nothing. The reset pin holds
``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` low from
power-up and while ``axi_clk`` stands still, and at every rising edge of
``axi_clk`` after the first one that samples the reset low. Their value at
that first edge is not timed, and your master, in reset itself, ignores it.
A request offered at the first ``axi_clk`` edge after the reset is served.

Test
----

``test_mode`` high selects ``clk`` for the AXI logic. With ``scan_en`` high the
scan chains shift on ``clk``: chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and each flip-flop passes the complement of its input
(the scan flip-flops of the library have only an inverted output), so a chain
of odd length inverts. Chains 0 to 7 cross the eight tiles west to east, and
chains 8 to 11 hold the top's own flip-flops. The clock gates are open while
``scan_en`` is high.
