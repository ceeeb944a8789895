CSI predictor (csip) specification
==================================

The csip block turns each slot's channel snapshot into predicted Type II CSI coefficients for the
report encoder. A snapshot arrives as 1,024 beats of two complex samples. The block transforms it
from ports to beams with a 16-point DFT, then from subbands to delay taps with a 32-point DFT,
keeps an eight-tap delay window, and stores the 512 resulting coefficients in a twelve-slot
history. ``LANES`` predictor lanes run an order-8 complex NLMS predictor on each coefficient and
emit the prediction for four slots ahead. The block is one flat level on ASAP7 with 24 macros of
fakeram_256x64, built from the yield-approved cell list.

This document is the contract between the units, the reference model and the testbench. Every
arithmetic rule below is bit-exact, and the reference model follows it bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``clk``
     - main clock, 860.16 MHz (period 1,162.57 ps)
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - main-domain reset, active low, asynchronous input
   * - ``presetn``
     - APB-domain reset, active low, asynchronous input

Both domains use synchronous resets, because no ASAP7 scan flop has an asynchronous reset. Each raw
reset passes a two-stage synchronizer clocked by its own domain, and the synchronizer output,
inverted, is the domain reset (``rst`` on ``clk``, ``prst`` on ``pclk``, both active high). The
domain reset is asserted two clock edges after the raw reset falls and released two edges after it
rises. The clock of a domain must run while its reset is low.

The minimum low time of ``rst_n`` is 50 ns. That covers the two synchronizer stages and two cycles
of ``clk``, and also lets the APB side sample the main domain's reset level through its own
two-stage synchronizer and see its configuration handshake return to idle (four ``pclk`` periods
plus four ``clk`` periods, 44.7 ns). The minimum low time of ``presetn`` is 50 ns, which covers the
synchronizer and two cycles of ``pclk`` with margin.

While the main domain is in reset, ``snap_ready`` and ``coef_valid`` are low from the first cycle
of the domain reset, every clock gate of the domain is forced open so that gated flops see the
reset, and every SRAM has ``ce_in`` and ``we_in`` low. The two exceptions are the clock gates of the
handshake holding registers in each domain. They stay closed in reset, because the other domain
may be sampling the word they hold, and those registers hold data only. While the APB domain is in reset, ``apb_pready`` is low, so no APB transfer
completes, and ``apb_prdata`` and ``apb_pslverr`` are zero. A transfer whose setup phase falls in
reset completes with one wait state after the reset ends.

Reset of the main domain alone
   Every slot in flight is lost, the slot count returns to 0, and the main copy of the
   configuration returns to its reset values. When the domain reset ends, the history and weight
   banks are cleared (256 cycles) and the history fill starts again. The APB file keeps its
   registers. It sees the main domain in reset (``STATUS.MAIN_RESET`` = 1), and when the main
   domain leaves reset it sends its whole configuration again, so both copies agree.

Reset of the APB domain alone
   The APB registers return to their reset values. When ``prst`` ends, the APB side sends the
   reset values to the main domain (``ENABLE`` = 0), so the main domain stops accepting new
   snapshots while slots already past stage A finish.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``, ``pclk``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``, ``presetn``
     - in
     - 1
     -
     - resets, active low
   * - ``snap_valid``
     - in
     - 1
     - clk
     - snapshot beat valid
   * - ``snap_ready``
     - out
     - 1
     - clk
     - snapshot beat accepted when ``snap_valid`` and ``snap_ready`` are both 1
   * - ``snap_data``
     - in
     - 64
     - clk
     - two complex samples
   * - ``snap_last``
     - in
     - 1
     - clk
     - last beat of a snapshot (beat 1,023)
   * - ``coef_valid``
     - out
     - 1
     - clk
     - coefficient beat valid
   * - ``coef_ready``
     - in
     - 1
     - clk
     - coefficient beat taken when ``coef_valid`` and ``coef_ready`` are both 1
   * - ``coef_data``
     - out
     - 64
     - clk
     - predicted coefficient with its slot and index
   * - ``coef_last``
     - out
     - 1
     - clk
     - last coefficient of a slot
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - protection type, ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs; chains 0 to 14 on ``clk``, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs; tied low in the RTL, stitched by the flow

Both streams follow the usual valid/ready rules. Once ``coef_valid`` is 1 it stays 1, with
``coef_data`` and ``coef_last`` unchanged, until the beat is taken. The block does not depend on
``snap_valid`` staying up, and ``snap_ready`` may change in any cycle.

Data formats
------------

Samples and coefficients are complex, with signed 16-bit real (I) and imaginary (Q) parts.

Snapshot beat
   ``snap_data[31:0]`` holds port p of polarization 0 and ``snap_data[63:32]`` port p + 16 of
   polarization 1, each with I in the low half and Q in the high half. Beats run with subband
   outermost, then receive antenna, then port: beat = (sb·2 + rx)·16 + p, for sb = 0 to 31,
   rx = 0 to 1 and p = 0 to 15. ``snap_last`` marks beat 1,023.

Coefficient index
   c = ((beam·2 + rx)·8 + tap)·2 + pol, from 0 to 511, for beam = 0 to 15, rx = 0 to 1,
   tap = 0 to 7 and pol = 0 to 1. One 64-bit memory word holds both polarizations of
   (beam, rx, tap), with polarization 0 in bits 31:0 and polarization 1 in bits 63:32, and its
   address is c >> 1.

Coefficient beat
   ``coef_data`` = {slot[15:0], 7'b0, c[8:0], Q[15:0], I[15:0]}, where slot is the number of the
   slot predicted, which is the snapshot's slot number plus 4 (modulo 2^16). ``coef_last`` is 1 on
   the slot's final beat. Each good snapshot gives exactly 512 beats, one for each c. Within a slot
   the order of c is free, and every coefficient of a slot leaves before any of the next.

Framing and slot numbers
------------------------

The block has no slot number at its input, so it counts slots itself. The ingest keeps a beat
count b (0 to 1,023) and a 16-bit slot count s, both 0 after reset. Each accepted beat is beat b of
slot s. A slot ends at the first of these events:

* a beat with ``snap_last`` = 1 (the slot ends after it, at any b);
* beat 1,023 with ``snap_last`` = 0 (the slot ends after it).

At the end of a slot, b returns to 0 and s is incremented, modulo 2^16. So the slot count counts
frames delimited by ``snap_last`` or by 1,024 beats, whichever comes first, and a source that
misses one ``snap_last`` loses the slot numbers of no later snapshot.

A slot is good, and goes on to stage B, when all of these hold:

* ``snap_last`` is 1 on beat 1,023 and on no earlier beat;
* ``ENABLE`` was 1 in the main domain when its beat 0 was accepted and stayed 1 to its end;
* no restart request arrived during the slot (see Configuration transfer);
* the ingest was not resynchronizing when its beat 0 was accepted.

A slot that ends on an early ``snap_last`` (b < 1,023) is dropped. A slot whose beat 1,023 has
``snap_last`` = 0 is dropped, and the ingest then resynchronizes: every slot up to and including
the one ended by the next ``snap_last`` is dropped too, while the slot count still advances by the
rules above. For example, if snapshot 20 has no ``snap_last`` on its beat 1,023, slot 20 is
dropped, snapshot 21 (whose ``snap_last`` ends the resynchronization) is counted and dropped as
slot 21, and snapshot 22 is accepted as slot 22 and predicted as slot 26.

While ``ENABLE`` is 1, an early or missing ``snap_last`` sets the sticky ``STATUS.FRAME_ERR``
and requests a history restart. Slots dropped during a resynchronization raise no error of their
own, so the example above sets FRAME_ERR once. The resynchronization runs whatever ``ENABLE`` is. While ``ENABLE`` is 0 the ingest keeps ``snap_ready`` high
(outside reset), counts beats and slots by the same rules, and discards every beat, so that the
channel estimator is never held up by a disabled predictor.

Throughput and the input contract
---------------------------------

Three stages work on a slot. Stage A (ingest and beam DFT) writes the slot into the transpose
banks. Stage B (delay DFT) reads them in 1,024 cycles and writes the slot into its history bank.
Stage C (the lanes) predicts every coefficient of the slot from the history. Stage A of slot n+1
may start once stage B of slot n has read the transpose banks. Stage B of slot n+1 starts only
after stage C of slot n ends, because it writes the bank that stage C still reads. The steady
period is therefore B + max(A, C) plus pipeline fill.

``snap_ready`` is low between snapshots while the transpose banks still hold a slot that stage B
has not read. Within a snapshot that stage A has started, ``snap_ready`` stays high. While enabled,
``snap_ready`` is also low for the one cycle after each slot ends, while the framing result is
settled.

At ``LANES`` = 4 the block sustains one snapshot every 6,144 cycles (7.1 us) when each snapshot's
1,024 beats arrive within 5,000 cycles of its first beat (11,100 cycles at ``LANES`` = 2, 2,900 at
6). The required period scales as 6,144·4/``LANES``. A slower source stretches the period to about
1,024 cycles plus the snapshot's arrival time.

Register file
-------------

The register file is an APB4 completer on ``pclk`` with zero wait states. Each transfer takes its
setup cycle and one access cycle, and back-to-back transfers are allowed. Addresses are byte
addresses, and a register occupies the 32-bit word at its address.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - CTRL
     - [0] ENABLE
     - RW
     - 0
     - predictor enable
   * - 0x004
     - WINDOW
     - [4:0] D0
     - RW
     - 0
     - first delay tap of the window; taps (D0 + t) mod 32 for t = 0 to 7
   * - 0x008
     - STEP
     - [3:0] MU
     - RW
     - 3
     - NLMS step exponent μ
   * - 0x00C
     - STATUS
     - [0] MAIN_RESET
     - RO
     - 1
     - 1 while the main domain is in reset, as seen on ``pclk``
   * -
     -
     - [1] FRAME_ERR
     - W1C
     - 0
     - sticky; set by a framing error while enabled
   * -
     -
     - [2] BUSY
     - RO
     - 0
     - main domain has a slot in stages B or C, or a clear running
   * -
     -
     - [7:4] FILL
     - RO
     - 0
     - history fill, 0 to 12 slots since the last restart
   * -
     -
     - [31:16] SLOT
     - RO
     - 0
     - slot number of the last snapshot accepted into stage B
   * - 0x010
     - ID
     - [31:0]
     - RO
     - see text
     - block identity, 0x4353_0001 + 256·``LANES``

Access rules:

* Unused bits read as 0 and ignore writes.
* A write updates only the bytes whose ``apb_pstrb`` bit is 1. ``apb_pstrb`` is ignored on reads.
* ``apb_pprot`` is ignored.
* An address that is not listed, or that is not a multiple of 4, completes with ``apb_pslverr`` =
  1, reads as 0, and a write to it has no effect.
* A write to ID completes with ``apb_pslverr`` = 1 and has no effect. Writes to the read-only
  fields of STATUS are ignored without error.
* A written register reads back its new value in the next transfer.
* Writing 1 to STATUS bit 1 (with ``apb_pstrb[0]`` = 1) clears FRAME_ERR. If a framing error is
  reported in the same ``pclk`` cycle, FRAME_ERR stays 1.
* While the main domain is in reset, STATUS reads MAIN_RESET = 1 and 0 in BUSY, FILL and SLOT.
  FRAME_ERR keeps its value.
* The status fields BUSY, FILL and SLOT follow the main domain with a delay of at most 40 ``pclk``
  cycles.

Configuration transfer
----------------------

The APB file accepts every write at once. A write to CTRL, WINDOW or STEP sets a dirty flag. When
the flag is set and no transfer is in progress, the APB side copies {RESTART, MU, D0, ENABLE} into
a holding register, clears the flag and RESTART, and raises a four-phase request. The main domain
takes the word into its configuration register in the cycle it sees the request and acknowledges
at once. The holding register stays stable while the request is up. A write during a transfer sets
the flag again, so one more round follows and the main domain always ends with the latest values.

RESTART is set by any write to CTRL that has ``apb_pstrb[0]`` = 1 and ``apb_pwdata[0]`` = 0,
whatever ENABLE was. It is held until a transfer carries it. This keeps a disable followed quickly
by an enable from being lost when both writes land during one transfer.

The APB side sends its whole configuration again whenever it sees the main domain leave reset, and
after its own reset it sends its reset values, so both copies always agree. Before it raises a new
request it waits until the acknowledge it sees is low and the main domain is out of reset.

The main domain uses its configuration as follows.

* ENABLE is read in every cycle by the ingest. When it is 0, a snapshot in progress in stage A is
  discarded at once and later beats are discarded. Slots already past stage A finish.
* A transfer with RESTART = 1 discards a snapshot in progress in stage A at once and requests a
  history restart.
* D0 and MU are sampled in the cycle after a slot's beat 0 is accepted, and travel with the
  slot. A slot is processed with the values it started with.
* A transfer that changes ENABLE or carries RESTART = 1 in the same cycle as one of a slot's beats
  drops that slot.
* A history restart is requested by the end of the domain reset, by ENABLE going from 0 to 1 in
  the main domain, by a transfer with RESTART = 1, by a framing error while enabled, and by a good
  slot whose D0 differs from that of the slots in the history.

History restart
---------------

A restart clears every history and weight bank (256 cycles, all banks at once), sets the fill
count and the history ring pointer to 0, and takes the D0 of the next good slot as the history's
D0. A good slot whose D0 differs from the history's is itself kept: the clear runs ahead of its
stage B, and it becomes the first slot of the new history. Several requests that meet before one
clear give one clear. The clear starts only when stages B and C of every earlier slot have ended, and the next
slot's stage B waits until the clear is done. So a slot already in stage C is predicted from its
full history, and no clear write meets a lane read. Stage A goes on during the clear.

After a restart, history slots that have not yet been written read as zero, and every weight starts
at zero. Each good slot gives its 512 predictions whatever the fill. The predictions become
meaningful once the history holds twelve slots.

Arithmetic
----------

Notation, on integers of any size:

* sat16(v) = min(max(v, −32,768), 32,767).
* rnd(v, s), for s ≥ 1, = floor((v + 2^(s−1)) / 2^s). This rounds half up and is the same as an
  arithmetic right shift of v + 2^(s−1) by s.
* A complex value a has parts a.re and a.im. a·b is the usual complex product, and
  conj(a)·b = (a.re·b.re + a.im·b.im) + j(a.re·b.im − a.im·b.re).
* R14(v) applies rnd(v, 14) to each part of a complex v.

Twiddles
   For N = 32 and m = 0 to 31, C[m] = round(16,384·cos(2πm/32)) and S[m] = round(16,384·sin(2πm/32)),
   rounded to the nearest integer (no value lies halfway). The twiddle is T32[m] = C[m] − j·S[m],
   the quantized e^(−j2πm/32), and the 16-point twiddle is T16[m] = T32[2m]. Note that T32[0] =
   16,384 exactly, so R14(T32[0]·v) = v.

16-point beam DFT
   For each (sb, rx) and polarization, x[n] is the sample of port n + 16·pol, n = 0 to 15. Write
   n = 8·n1 + 4·n2 + n3 and k = k1 + 2·k2 + 4·k3, with n1, n2, k1, k2 in {0, 1} and n3, k3 in
   0 to 3. Then

   G(n3, k1, k2) = Σ over n1, n2 of (−1)^(n1·k1) · (−j)^(n2·(k1 + 2·k2)) · x[8·n1 + 4·n2 + n3]

   H(n3, k1, k2) = R14(T16[(n3·(k1 + 2·k2)) mod 16] · G(n3, k1, k2))

   A[k] = Σ over n3 of (−j)^(n3·k3) · H(n3, k1, k2)

   and the beam sample for beam k is Y[k] = sat16(rnd(A[k], 4)) on each part. All sums are exact.
   This is the radix-2² decomposition, so a single-path delay-feedback pipeline with one twiddle
   multiplier, rounded by R14, gives exactly this result. The scaling is 1/16, so a plane wave
   across the ports keeps its amplitude in its beam.

32-point delay DFT
   For each (beam, rx) and polarization, y[n] = Y of subband n, n = 0 to 31. Write
   n = 16·n1 + 8·n2 + n' and k = k1 + 2·k2 + 4·k', with n1, n2, k1, k2 in {0, 1} and n', k' in
   0 to 7.

   G(n', k1, k2) = Σ over n1, n2 of (−1)^(n1·k1) · (−j)^(n2·(k1 + 2·k2)) · y[16·n1 + 8·n2 + n']

   H(n', k1, k2) = R14(T32[(n'·(k1 + 2·k2)) mod 32] · G(n', k1, k2))

   The eight values H(n', k1, k2), n' = 0 to 7, then pass an 8-point DFT of the same form. With
   n' = 4·m1 + 2·m2 + m3 and k' = q1 + 2·q2 + 4·q3 (all in {0, 1}):

   G2(m3, q1, q2) = Σ over m1, m2 of (−1)^(m1·q1) · (−j)^(m2·(q1 + 2·q2)) · H(4·m1 + 2·m2 + m3, k1, k2)

   H2(m3, q1, q2) = R14(T32[(4·m3·(q1 + 2·q2)) mod 32] · G2(m3, q1, q2))

   D[k] = H2(0, q1, q2) + (−1)^q3 · H2(1, q1, q2)

   and the delay sample for delay k is Z[k] = sat16(rnd(D[k], 5)) on each part. The scaling is
   1/32. Only the delays d = (D0 + t) mod 32, t = 0 to 7, are kept, as tap t.

NLMS predictor
   For one coefficient, x_k is its history sample from slot n − k (k = 0 to 11; zero where the
   history is not yet filled), and w_i (i = 0 to 7) are its complex weights, signed 16-bit parts
   with 13 fraction bits (range −4 to just under 4). With μ the slot's MU:

   1. acc_e = Σ over i of conj(w_i)·x_(4+i), exact.
   2. e = x_0 − rnd(acc_e, 13), with sat16 on each part.
   3. P = Σ over i of (x_(4+i).re² + x_(4+i).im²), exact and unsigned (below 2^34).
   4. If P = 0 the weights are unchanged. Otherwise L = floor(log2 P), s = μ + L − 13, and for each
      i, u_i = x_(4+i)·conj(e) (both parts exact, 33 bits signed). The increment is rnd(u_i, s)
      for s > 0, u_i for s = 0 and u_i·2^(−s) for s < 0, on each part, and the new weight is
      w_i' = sat16(w_i + increment) on each part.
   5. acc_p = Σ over i of conj(w_i')·x_i, exact, with the updated weights.
   6. The prediction is rnd(acc_p, 13), with sat16 on each part.

   The effective step lies between 2^(−μ) and 2^(1−μ) of the normalized LMS step, so MU = 0 can
   be unstable and the reset value 3 gives a step near 1/8.

   For example, with every x_(4+i) = 4,096 + j0, e = 2,048 and μ = 3, P = 2^27, L = 27, s = 17,
   u = 2^23 and each weight grows by rnd(2^23, 17) = 64 (0.0078). Without the 13 fraction bits
   this increment would round to zero, and the predictor would never adapt.

Memories
--------

Every memory is a single-port fakeram_256x64 behind ``csip_sram_256x64``. A read's data is valid
only in the cycle after a read with ``ce_in`` = 1 and ``we_in`` = 0. The wrapper holds ``ce_in``
and ``we_in`` low while ``scan_en`` is 1 or the domain reset is asserted.

.. list-table::
   :header-rows: 1

   * - bank
     - macros
     - word
     - address
   * - transpose T0 to T3
     - 4
     - {pol 1, pol 0} of one beam sample
     - a = (beam·2 + rx)·32 + sb; bank = a[9:8], word address a[7:0]
   * - history H0 to H11
     - 12
     - {pol 1, pol 0} of one coefficient
     - c >> 1; bank from the history ring pointer
   * - weights W(lane, b)
     - 8 at ``LANES`` = 2 or 4, 12 at 6
     - two complex weights, taps 2k and 2k+1
     - with m = c div ``LANES``: (m mod 128)·2 + (k mod 2); bank b = 2·(m div 128) + (k div 2)

A weight word holds tap 2k in bits 31:0 and tap 2k+1 in bits 63:32, each with I in the low half.
Lane l handles every c with c mod ``LANES`` = l, so lanes 2j and 2j+1 work on the two
polarizations of one history word and share its reads. The history ring pointer counts 0 to 11 on
its own and never comes from the 16-bit slot number, because 2^16 is not a multiple of 12. Stage B
of a slot writes bank p, and stage C of that slot reads x_k from bank (p − k) mod 12.

Output backpressure
-------------------

The lanes follow a static schedule that cannot stall: SRAM read data is valid for one cycle only,
the weight write-back must come within seven cycles of its read, and lane pairs keep a fixed phase
on the history banks. So every lane starts a group of seven coefficients only when the output
merge has reserved room for all of that group's results. Once started, a group runs to its end.
While ``coef_ready`` is low the merge fills, the lanes wait between groups, and no coefficient is
lost or changed. Stage B of the next slot waits as usual for stage C to end.

Unit interfaces
---------------

Every unit has ``clk``, ``rst`` (the main-domain reset, active high, synchronous) and ``scan_en``.
Buses named ``*_data`` carry {pol 1 Q, pol 1 I, pol 0 Q, pol 0 I} from bit 63 down to bit 0.

.. list-table::
   :header-rows: 1

   * - unit
     - interface
   * - ``csip_ingest``
     - snapshot ports in; ``beat_valid``, ``beat_data[63:0]``, ``beat_index[9:0]`` (b) out to the
       beam DFT; slot events to ``csip_seq``
   * - ``csip_beam_dft``
     - ``in_valid``, ``in_data[63:0]``, ``in_index[9:0]``; ``out_valid``, ``out_addr[9:0]``
       (transpose address), ``out_data[63:0]``, ``out_last`` (the snapshot's final word)
   * - ``csip_transpose``
     - write ``wr_valid``, ``wr_addr[9:0]``, ``wr_data[63:0]``; ``rd_start`` (pulse) starts a
       read of all 1,024 words in address order, one a cycle, out on ``rd_valid``,
       ``rd_index[9:0]``, ``rd_data[63:0]``, with ``rd_done`` (pulse) after the last
   * - ``csip_delay_dft``
     - ``in_valid``, ``in_index[9:0]``, ``in_data[63:0]``, ``d0[4:0]``; ``out_valid``,
       ``out_addr[7:0]`` (c >> 1), ``out_data[63:0]``, ``out_done`` (pulse after the slot's last
       word)
   * - ``csip_history``
     - write ``wr_valid``, ``wr_addr[7:0]``, ``wr_data[63:0]`` into bank ``wr_bank[3:0]``;
       ``clear_start`` (pulse), ``clear_busy``; read ports for the lanes
   * - ``csip_lane``, ``csip_out_merge``
     - stage C: ``c_start`` (pulse), ``c_bank[3:0]``, ``c_mu[3:0]``, ``c_slot[15:0]`` (the
       predicted slot number), ``c_done`` (pulse once every coefficient of the slot is in the
       output merge and the last weight write is done); coefficient ports
   * - ``csip_seq``
     - slot sequencing, configuration capture, restart and clear ordering, status
   * - ``csip_apb_regs``, ``csip_cdc``
     - APB4 register file on ``pclk``; configuration and status handshakes
   * - ``csip_sram_256x64``
     - ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``; macro instance ``u_ram``
   * - ``csip_clock_gate``
     - ``en``, ``gclk``; the kit's ICG with its test enable on ``scan_en``, forced open by ``rst``
   * - ``csip_sync``
     - ``d``, ``q``; two flops, no reset

The beam DFT accepts a beat in any cycle, with any gaps, and drains every complete 16-beat frame
by itself. A beat with ``in_index`` = 0 starts a new snapshot and abandons an incomplete frame,
whose results are not written. The delay DFT gets its 1,024 words in consecutive cycles and drains
by itself. Stage B never overlaps a write of stage A to the transpose banks.

Macro instances are found by name in the flow: ``u_transpose/g_bank[i].u_bank/u_ram`` (i = 0 to
3), ``u_history/g_bank[i].u_bank/u_ram`` (i = 0 to 11) and
``g_lane[l].u_lane/g_wbank[b].u_bank/u_ram``.
