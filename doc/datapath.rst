Datapath: beam DFT, transpose and delay DFT
===========================================

Stages A and B of csip are three units. The beam DFT (``csip_beam_dft``) turns each frame of 16
port samples into 16 beam samples and writes them into the transpose banks. The transpose
(``csip_transpose``) holds one slot in four single-port banks and reads it back in (beam, rx, sb)
order. The delay DFT (``csip_delay_dft``) transforms each run of 32 subbands into delay taps and
passes the eight taps of the window to the history. Both DFTs are single-path delay-feedback (SDF)
pipelines in the radix-2² form of the specification, one pipeline per polarization with the
control shared. Every result is bit-exact to the formulas of the specification's Arithmetic
section, and no rounding is done other than the ones it names.

Beam DFT
--------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``in_valid``
     - in
     - 1
     - beat present, in any cycle and with any gaps
   * - ``in_index``
     - in
     - 10
     - beat number b = (sb·2 + rx)·16 + p, a frame starts where b[3:0] = 0
   * - ``in_data``
     - in
     - 64
     - {pol 1 Q, pol 1 I, pol 0 Q, pol 0 I} of port p
   * - ``out_valid``
     - out
     - 1
     - one transpose word, a one-cycle pulse
   * - ``out_addr``
     - out
     - 10
     - (beam·2 + rx)·32 + sb
   * - ``out_data``
     - out
     - 64
     - {pol 1 Q, pol 1 I, pol 0 Q, pol 0 I} of the beam sample
   * - ``out_last``
     - out
     - 1
     - with the last word of the frame of beat 1,023

The pipeline has four butterfly stages and one twiddle multiplier. Widths grow by one bit for every
butterfly and by one bit in the multiplier, which is the least that holds every value for any
input.

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - stored words
     - output width
   * - input register
     - beat, frame start and tag {sb, rx}
     -
     - 16
   * - stage 1
     - radix 2 over n1, pairs 8 apart
     - 8
     - 17
   * - stage 2
     - radix 2 over n2 with −j in the second half of the frame
     - 4
     - 18
   * - twiddle, first register
     - each part times the sizes of C and S
     -
     - 33
   * - twiddle, second register
     - signed sum and R14
     -
     - 19
   * - stage 3
     - radix 2, pairs 2 apart
     - 2
     - 20
   * - stage 4
     - radix 2 with −j on odd pairs
     - 1
     - 21
   * - output register
     - rnd(·, 4), sat16, address
     -
     - 16

Sources may stall at any beat, so a stage cannot use the usual shift register that moves once for
every input. Each stage instead keeps its stored words in a small circular buffer with its own
frame position, a read pointer, a fill count and a count of pending differences. A stage with delay
D pushes the first D inputs of each block of 2D. Each of the next D inputs pops its partner, sends
the sum on and pushes the difference. After the block the D differences are pending, and one is
sent in every cycle whatever the input does. They are always gone before the next block reaches its
butterflies, because that takes at least D more inputs. A stage therefore sends at most one word a
cycle, and every complete frame drains without further beats.

A frame start (b[3:0] = 0) restarts the position of stage 1. If stage 1 still holds part of a frame,
that part is dropped, while the pending differences of the previous, complete frame are kept and
still sent. The first word a stage sends for a frame is marked as a frame start, so the next stage
drops in the same way. An abandoned frame never reaches the output, because the first result of a
frame needs all 16 of its beats. For example, a snapshot abandoned after beat 37 leaves frames 0 and
1 complete, and the 5 stored beats of frame 2 are dropped when beat 0 of the next snapshot arrives.

The twiddle at stage 2 position 8·k1 + 4·k2 + n3 is T32[2·((n3·(k1 + 2·k2)) mod 16)]. Each of C and
S is coded as a sign and one of the sizes 0, 6,270, 11,585, 15,137 and 16,384. The first twiddle
register holds each part times the size of C and of S, formed as fixed shift-and-add sums, and the
second register holds the signed sum rounded by R14. A negative term is inverted and its carry goes
into the rounding constant, so the sum stays exact.

Stage 4 sends the results of a frame in the order q = 8·k1 + 4·k2 + 2·k3a + k3b, so the beam
number is q with its four bits reversed (k = k1 + 2·k2 + 4·k3a + 8·k3b). The tag {sb, rx} travels
with the frame start, and the output register forms the address as {beam, rx, sb}. ``out_last``
comes with position 15 of the frame whose tag is 63.

.. list-table::
   :header-rows: 1

   * - event
     - clock edge
   * - beat 15 of a frame taken
     - t
   * - first word of the frame taken by the transpose
     - t + 8
   * - last word of the frame taken by the transpose
     - t + 23

At the full rate the words leave one a cycle with no gap between frames. ``out_last`` of a snapshot
is therefore taken 23 edges after its beat 1,023.

Transpose
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - in
     - 1, 10, 64
     - write of one word, driven by the beam DFT outputs
   * - ``rd_start``
     - in
     - 1
     - pulse that starts a read of all 1,024 words
   * - ``rd_valid``, ``rd_index``, ``rd_data``
     - out
     - 1, 10, 64
     - one word a cycle in address order
   * - ``rd_done``
     - out
     - 1
     - pulse after the last word

The four banks are ``g_bank[i].u_bank`` (macro ``u_transpose/g_bank[i].u_bank/u_ram``), and bank i
holds addresses 256·i to 256·i + 255. A write goes straight to its bank. A read sequence issues one
read a cycle from address 0 to 1,023 and cannot stall. The macro output passes only the bank
select before the read data register, because it arrives late in the cycle.

.. list-table::
   :header-rows: 1

   * - event
     - clock edge
   * - ``rd_start`` taken
     - t
   * - word i taken by the delay DFT
     - t + 3 + i
   * - ``rd_done`` taken
     - t + 1,027

A ``rd_start`` during a read sequence is ignored. The sequencer never writes while a read sequence
runs. If a write and a read ever meet in one bank, the read wins and the write is lost, and an
immediate assertion reports the cycle in simulation.

Delay DFT
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``in_valid``, ``in_index``, ``in_data``
     - in
     - 1, 10, 64
     - the 1,024 words of a slot in order (beam, rx, sb), sb innermost
   * - ``d0``
     - in
     - 5
     - first tap of the window, stable from the first word until ``out_done``
   * - ``out_valid``, ``out_addr``, ``out_data``
     - out
     - 1, 8, 64
     - one history word, address (beam·2 + rx)·8 + t
   * - ``out_done``
     - out
     - 1
     - pulse after the 256th and last word

The words of a slot arrive in consecutive cycles, so the delay DFT is a plain SDF pipeline in which
every register advances with each word. Word 0 restarts a step count, and the step fixes what every
stage does, because each stage sees element step − offset. After word 1,023 the pipeline advances
by itself for another 40 steps until the last element reaches the output register, then stops. The
next slot must not start before ``out_done``.

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - stored words
     - output width
   * - stage 1
     - radix 2 over n1, pairs 16 apart
     - 16
     - 17
   * - stage 2
     - radix 2 over n2 with −j in the second half of the frame
     - 8
     - 18
   * - first twiddle
     - T32[(n'·(k1 + 2·k2)) mod 32], three products, then the sum and R14
     -
     - 19
   * - stage 3
     - radix 2 over m1, pairs 4 apart
     - 4
     - 20
   * - stage 4
     - radix 2 over m2 with −j where q1 = 1
     - 2
     - 21
   * - second twiddle
     - 0, 45, 90 or 135 degrees, then R14
     -
     - 21
   * - stage 5
     - radix 2 over m3
     - 1
     - 22
   * - output register
     - rnd(·, 5), sat16, tap window
     -
     - 16

The first twiddle needs three real products instead of four. With a = x + jy and T32 = C − jS, it
forms re = C·(x + y) − (C − S)·y and im = C·(x + y) − (C + S)·x, where x + y comes from the stage 2
register. The second twiddle is trivial at 0 and 90 degrees. At 45 and 135 degrees C and S are
both 11,585 in size, so the sum or difference of the parts is formed first and multiplied once by
the constant.

The output order within a frame is q = 16·k1 + 8·k2 + 4·q1 + 2·q2 + q3, so the delay is q with its
five bits reversed. Delay k is kept as tap t = (k − D0) mod 32 when t < 8, and the other 24 results
of the frame are not sent.

.. list-table::
   :header-rows: 1

   * - event
     - clock edge
   * - word i taken
     - t(i)
   * - its result taken by the history, if kept
     - t(i) + 41
   * - ``out_done`` taken
     - t(1,023) + 42

With the transpose in front, stage B takes 1,068 cycles from ``rd_start`` to ``out_done``.

Clocks and reset
----------------

Each unit has one ``csip_clock_gate`` for its datapath registers. Its enable is the beam DFT's
activity (a beat, a valid stage output or a pending difference), the transpose's returning read
data, and the delay DFT's advance, so an idle unit does not toggle. Datapath registers have no
reset. Valid bits, positions, pointers, counts and the step count take the synchronous ``rst``.
The domain reset opens the gates, so those flops see it.

Unit tests
----------

``tests/unit/datapath/run.sh`` runs the unit testbenches in Verilator against a short integer
golden of the specification's formulas (``golden.py``). The beam DFT is driven with bursts, random
gaps, stalls of up to 40 cycles and abandoned snapshots, and every complete frame is compared as a
set of (address, word) pairs, with ``out_last`` checked. The transpose is written in random order
and read back three times, and one run writes during a read to show that the assertion fires. The
delay DFT runs back-to-back slots with random D0. Stimuli mix full-scale, extreme, small and
rounding-tie values (odd multiples of 2^13, which land halfway in R14 against an odd twiddle).

The testbenches change their inputs on the falling clock edge. A bench process woken on the rising
edge races the gated clocks in Verilator, and the gated flops then take the new value.
