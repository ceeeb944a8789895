CSI predictor (csip) specification
==================================

The csip block turns each slot's channel snapshot into predicted Type II CSI coefficients for the
report encoder. A snapshot arrives as 1,024 beats of two complex samples. The block transforms it
from ports to beams with a 16-point DFT, then from subbands to delay taps with a 32-point DFT,
keeps an eight-tap delay window, and stores the 512 resulting coefficients in a twelve-slot
history. ``LANES`` predictor lanes run an order-8 complex NLMS predictor on each coefficient and
emit the prediction for four slots ahead. The block is one flat level on ASAP7 with 24 macros of
fakeram_256x64, built from the yield-approved cell list.

This is the plan of the block and the contract between its units, the reference model and the
testbench. What is seen at the ports and registers is given in the interface specification, and
what the chip must provide in the integration notes. Every arithmetic rule below is bit-exact,
and the reference model follows it bit for bit.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 50 12 16

   * - unit
     - function
     - memories
     - rate
   * - ``csip_ingest``
     - input register, beat and slot count, framing check against ``snap_last``
     -
     - one beat a cycle
   * - ``csip_beam_dft``
     - two streaming 16-point DFTs (radix 2², one per polarization), constant twiddles
     -
     - one beat a cycle
   * - ``csip_transpose``
     - writes in (sb, rx, beam) order, reads in (beam, rx, sb) order
     - T0 to T3
     - one word a cycle
   * - ``csip_delay_dft``
     - two streaming 32-point DFTs across subbands, keeps the eight taps of the window
     -
     - one word a cycle
   * - ``csip_history``
     - twelve banks in a ring with its own 0-to-11 pointer, the clear, the read ports of the lanes
     - H0 to H11
     -
   * - ``csip_lane`` (× ``LANES``)
     - order-8 complex NLMS, four slots ahead
     - two weight banks each (four at ``LANES`` = 2)
     - 24 cycles a coefficient
   * - ``csip_out_merge``
     - collects the lane results, adds index and slot, drives the output stream
     -
     - one beat a cycle
   * - ``csip_seq``
     - slot sequencing, restart and clear ordering, status
     -
     -
   * - ``csip_apb_regs``, ``csip_cdc``
     - APB4 register file on ``pclk``, configuration and status handshakes to ``clk``
     -
     -
   * - wrappers
     - ``csip_sram_256x64``, ``csip_clock_gate`` (the kit's ICG), ``csip_sync`` (two flops)
     -
     -

Three stages work on a slot. Stage A (ingest and beam DFT) writes the slot into the transpose
banks. Stage B (delay DFT) reads them in 1,024 cycles and writes the slot into its history bank.
Stage C (the lanes) predicts every coefficient of the slot from the history. Stage A of slot n+1
may start once stage B of slot n has read the transpose banks. Stage B of slot n+1 starts only
after stage C of slot n ends, because it writes the bank that stage C still reads. The banks hold
exactly one slot, so a good slot that has ended stage A holds the input back until stage B has
read it.

The steady period is therefore the longer of two loops, plus a fill of about 30 cycles (the beam
DFT's drain and the sequencer's handover). One is stage A followed by the read of the transpose
banks (1,027 cycles), the other is stage B (1,068 cycles from its start to the last history
write) followed by stage C. The stage lengths come from the datapath and stage C descriptions.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - stage C (cycles)
     - stage B + stage C
     - required period (24,576/``LANES``)
     - longest stage A (required − 1,027 − fill)
   * - 2
     - 6,232
     - 7,300
     - 12,288
     - about 11,230
   * - 4
     - 3,208
     - 4,276
     - 6,144
     - about 5,090
   * - 6
     - 2,200
     - 3,268
     - 4,096
     - about 3,040

At full input rate stage A takes 1,024 cycles, so stage B and C set the period, and the
testbench's workload run measures 7,304 cycles at ``LANES`` = 2 (the test plan, section Figures
and timing). A slower source makes stage A the longer loop. The arrival windows in the interface
specification, section Input burst contract and throughput, stay at least 90 cycles below the
longest stage A.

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

The coefficient index c is the one of the interface specification, section Coefficient stream.
One 64-bit memory word holds both polarizations of (beam, rx, tap), with polarization 0 in bits
31:0 and polarization 1 in bits 63:32, and its address is c >> 1.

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

Sequencing
----------

The ingest passes the beats of live slots to the beam DFT and reports each slot end to the
sequencer. D0 and MU are sampled in the cycle after a slot's beat 0 is accepted, and they travel
with the slot through stages B and C. Stages B and C never hold more than one slot, because stage
B of a slot waits for stage C of the previous one. The sequencer is therefore one state machine
with a single pending slot in front of it, and the control description gives its states.

A history restart is requested by the end of the domain reset, by ENABLE going from 0 to 1 in the
main domain, by a transfer with RESTART = 1, by a framing error while enabled, and by a good slot
whose D0 differs from that of the slots in the history. The sequencer keeps an open request and
attaches it to the next good slot to end stage A, so slots that ended stage A before the request
run on the old history.

History restart
~~~~~~~~~~~~~~~

A restart clears every history and weight bank (256 cycles, all banks at once), sets the fill
count and the history ring pointer to 0, and takes the D0 of the next good slot as the history's
D0. A good slot whose D0 differs from the history's is itself kept: the clear runs ahead of its
stage B, and it becomes the first slot of the new history. Several requests that meet before one
clear give one clear. The clear starts only when stages B and C of every earlier slot have
ended, and the next slot's stage B waits until the clear is done. So a slot already in stage C is
predicted from its full history, and no clear write meets a lane read. Stage A goes on during the
clear.

After a restart, history slots that have not yet been written read as zero, and every weight starts
at zero.

Output backpressure
~~~~~~~~~~~~~~~~~~~

The lanes follow a static schedule that cannot stall: SRAM read data is valid for one cycle only,
the weight write-back must come within seven cycles of its read, and lane pairs keep a fixed phase
on the history banks. So every lane starts a group of seven coefficients only when the output
merge has reserved room for all of that group's results. Once started, a group runs to its end.
While ``coef_ready`` is low the merge fills, the lanes wait between groups, and no coefficient is
lost or changed. Stage B of the next slot waits as usual for stage C to end.

Clocks, resets and crossings
----------------------------

The block has two clocks, ``clk`` for everything but the register file and ``pclk`` for the
register file and its side of the crossings, with no relation between them. Both domains use
synchronous resets, because no ASAP7 scan flop has an asynchronous reset. Each raw reset passes a
two-stage ``csip_sync`` clocked by its own domain, and the synchronizer output, inverted, is the
domain reset (``rst`` on ``clk``, ``prst`` on ``pclk``, both active high). The interface
specification gives what each reset does at the ports and the minimum length of each.

The domain reset forces every clock gate of its domain open, so that gated flops see it, and every
SRAM has ``ce_in`` and ``we_in`` low while it is asserted. ``snap_ready`` and ``coef_valid`` are
masked by ``rst`` at the port, because their flops clear only one edge after ``rst`` rises, and
the APB outputs are masked by ``prst`` in the same way. The two exceptions are the clock gates of
the handshake holding registers in each domain. They stay closed in reset, because the other
domain may be sampling the word they hold, and those registers hold data only.

Every signal that crosses passes a ``csip_sync``, and data words cross in holding registers that
change only while both the request and the acknowledge of their handshake are low. The register
file accepts every write at once. A write to CTRL, WINDOW or STEP sets a dirty flag. When the flag
is set and no transfer is in progress, the APB side copies {RESTART, MU, D0, ENABLE} into the
holding register, clears the flag and RESTART, and raises a four-phase request. The main domain
takes the word into its configuration register in the cycle it sees the request and acknowledges
at once. A write during a transfer sets the flag again, so one more round follows and the main
domain always ends with the latest values. RESTART is set by every write that clears ENABLE and is
held until a transfer carries it, so that a disable followed quickly by an enable is never lost.

The APB side sends its whole configuration again whenever it sees the main domain leave reset, and
after its own reset it sends its reset values, so both copies always agree. Before it raises a new
request it waits until the acknowledge it sees is low and the main domain is out of reset. The
status word {frame error, BUSY, FILL, SLOT} crosses back the same way in a loop, and a framing
error is held in a pending flag until a status word carries it. The main domain's reset level
crosses on a synchronizer of its own and becomes STATUS.MAIN_RESET. The control description gives
the cycle behaviour of both crossings.

Test structure
--------------

Every flop is a scan flop. Synthesis maps flops to DFFHQN, and after the floorplan a database
script swaps each one for the SDFH of the same drive and flavor with SE on ``scan_en``, because
the flow's ``scan_replace`` crashes on this kit. After global placement the chains are stitched
by location, 15 on ``clk`` (``scan_in[0]`` to ``scan_in[14]``) and one on ``pclk``
(``scan_in[15]``), cut to equal lengths, so that placement sees their wires. Chains never mix
clocks, because the approved list has no latch for a lockup stage.

Once the clock tree stands, the tree stage stitches the chains again in the order of the tree.
Each clock's flops are taken leaf net by leaf net in depth-first order from the clock port, with
the later branch first at every fork (by the mean FF arrival of its registers) and the nearest
flop first within a leaf. The order is cut into chains whose lengths differ by at most one flop,
and the ports go to the chains in the order of their x positions. A link from one flop to the
next has no logic, so its hold slack is clock to output and wire less the hold time and the
clock skew that the check sees, which includes the OCV derate on the two clock paths below the
point where they part. On run f4's final database that skew was 0.3 ps at FF on links within one
leaf and 19 ps on links whose clocks parted eight levels up, and the stitch by location had put
5,849 of the 10,219 links between leaves, with 4,485 hold buffers on them. In the tree order
about 655 links join two leaves, mostly sibling leaves of one driver. SDFH has only an inverting output, so the shift data inverts at every
flop of a chain. The first stage of each synchronizer is kept right ahead of its second stage in
its chain, so that it feeds nothing but that flop. In scan shift both clocks run at 100 MHz with
``scan_en`` = 1.

Every clock gate is a ``csip_clock_gate``, the kit's ICGx1 with its test enable on ``scan_en``,
so every gated flop shifts. The RTL has gates for the datapath registers of each unit, for each
lane, for each row of the output store and for the registers that are loaded once a slot, and
synthesis adds none. The macros are not on any chain. The SRAM wrapper holds ``ce_in`` and
``we_in`` low while ``scan_en`` is 1, so that a shifting address never writes a macro.

The approved cell list is the R, L and SL cells of the kit less every fractional drive (names
with ``xp`` or a ``p`` between digits), every AND-OR and OR-AND gate with a three-high series stack
(an AO, AOI, OA or OAI whose name has a group of three or more inputs, or three or more groups,
together with A2O1A1I, A2O1A1O1I and O2A1O1I), and every latch (DHL, DLL). ICG, SDF and
physical-only cells stay. A setup script writes the filtered Liberty and LEF views into the build
folder at build time, and a compliance script checks every netlist from synthesis to the routed
database against them.

Size and the lane count
-----------------------

The requirement asks for about 50,000 placed instances and calls the figure an estimate. The plan
had estimated the units before any RTL was written: 11,000 cells a lane, 6,000 for the beam DFT,
9,000 for the delay DFT and 8,000 for the rest, which is 67,000 at ``LANES`` = 4 and 45,000 at 2.
The first synthesis counted cells by unit at ``LANES`` = 4 (synthesis run s1) and a second at
``LANES`` = 2 (synthesis run s2). The run record of the first synthesis and the lane count gives
both counts by unit. We estimated placed instances from them as synthesized cells plus 5% for
repair, about 1% for the clock tree and about 3,600 hold buffers at the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - synthesized cells
     - placed estimate
     - throughput bound (cycles a slot)
   * - 2
     - 96,801 (synthesis run s2)
     - about 106,000
     - 12,288
   * - 4
     - 140,353 (synthesis run s1)
     - about 152,000
     - 6,144
   * - 6
     - about 180,000 (s1 plus two lanes and four weight banks)
     - about 195,000
     - 4,096

Two lanes come nearest the requirement, so ``LANES`` is 2, and the floorplan is drawn for it. At
two lanes the period of about 7,300 cycles keeps well inside the bound of 12,288.

Planned size
~~~~~~~~~~~~

The plan is now 109,000 placed cells at ``LANES`` = 2, and the project's placed-size check holds
the final netlist to within 10% of it (98,100 to 119,900). The figure comes from the frozen RTL
(see RTL freeze) built from a clean checkout in the sign-off run so1 of the runs table. A placed
cell is counted as the sign-off's placed_cells figure counts it: every standard-cell instance of
the final netlist, with the buffers of repair, the clock tree and hold fixing, but without the 24
macros and without fill, decap, tap and end-cap cells.

.. list-table::
   :header-rows: 1

   * - unit
     - estimated (plan)
     - synthesized (sign-off so1)
     - placed (sign-off so1)
   * - lane 0
     - 11,000
     - 23,135
     - about 24,300
   * - lane 1
     - 11,000
     - 23,135
     - about 24,100
   * - beam DFT
     - 6,000
     - 21,525
     - about 21,400
   * - delay DFT
     - 9,000
     - 27,139
     - about 28,200
   * - history, transpose, output merge, ingest, sequencer, register file, crossings
     - 8,000
     - 6,925
     - about 10,200
   * - clock tree
     -
     -
     - 942
   * - total
     - 45,000
     - 101,789
     - 108,983

The synthesized column comes from the per-unit statistics of the synthesis, which are taken
before the last clean-up of the flat netlist removes 70 cells. The final netlist is flat, so the
placed column counts each unit's synthesized cells that survive placement and gives every buffer
added later to the unit whose cells it connects, and every hold buffer to the register or SRAM
that it delays. Those figures are rounded to 100.

The DFTs and the lanes came out two to three times the estimate, while the rest came in near it.
The estimate counted the arithmetic but not its width and storage. Every butterfly and twiddle
product keeps full precision, so widths grow to 21 and 22 bits (the datapath description). The
delay DFT holds 3,353 flops and the beam DFT 1,965, mostly the stored words of their
delay-feedback stages, and the beam DFT keeps each stage's words in a circular buffer with its
own pointers, because its source may stall. A lane holds 1,862 flops, four 16 × 16 products,
two squares and the update shifter. Adders make up most of the logic, with 14,914 XOR and XNOR
cells and 4,261 majority cells in the whole netlist. The area script of ABC, which the flow uses
because it also restructures for delay, added about 3,500 cells on its own (synthesis runs s3
and s4).

.. list-table::
   :header-rows: 1

   * - from synthesis to the final netlist (run so1)
     - cells
   * - synthesized netlist
     - 101,789
   * - buffers of synthesis, removed before placement
     - −4,256
   * - port buffers
     - +313
   * - slew, capacitance, fanout and wire-length repair
     - +4,436
   * - setup repair (rebuffering and cloning)
     - +46
   * - clock tree (``clk`` and ``pclk``, with the 24 SRAM branches)
     - +942
   * - hold buffers (3,835 on scan paths, 1,776 on functional paths, 103 at SRAM inputs)
     - +5,714
   * - final netlist
     - 108,983

Stage by stage, run so1 had 101,959 cells after detailed placement, 107,490 after the clock tree
and its repair, 107,589 after routing and 108,983 after the ECO. So repair costs about 0.5% net,
the clock tree about 1% and hold fixing about 6%. The closing run f1, built from the RTL in which no
two registers hold one value and with the tree of run c4, had 101,314 cells after detailed
placement, 107,984 after the clock tree, 108,120 after routing and 109,738 after the ECO, 0.7%
above the plan.

Hold buffers were the largest addition. The plan expected them at the SRAM inputs, and the SRAM
branches of the tree cut those to a few. Instead they went to the scan paths, where a flop drives
the next one in its chain through no logic. Run f4's final netlist held 5,512 hold buffers, 4,485
of them on scan paths, 8 at SRAM inputs and the rest on functional paths (run record of f4's hold
buffers). The stitch by location had joined flops of different leaf nets in 5,849 of the 10,219
scan links, and a link's hold check sees the OCV of both clock paths below the point where they
part, so those links needed buffers where links within one leaf need none. The ECO then added
2,532 of the buffers for its 14 ps margin, on endpoints of which 31 were under 5 ps. Since the
chains follow the tree (see Test structure), the tree stage puts about 36 hold buffers on scan
paths instead of 2,117, and the ECO repairs only the registers under its floor. Run f5, which
signed off release 1.2 with those changes, had 103,765 cells after detailed placement, 107,195
after the clock tree, 108,901 after routing and 108,911 after the ECO, 0.1% under the plan, with
1,616 hold buffers in its final netlist, 206 of them on scan paths.

Timing budget
-------------

The main clock has a period of 1,162.57 ps at SS (0.63 V, 100 C), with 5% OCV on cells and nets.
Between two flops the logic gets what is left after the uncertainty, the flops' own clock to
output and setup, and the derate.

.. list-table::
   :header-rows: 1

   * - item
     - LVT flops (ps)
     - RVT flops (ps)
   * - period
     - 1,162.6
     - 1,162.6
   * - setup uncertainty
     - −35
     - −35
   * - clock to output and setup of SDFHx1 at SS
     - about −100
     - about −130
   * - OCV, 5% of the period
     - −58
     - −58
   * - left for logic
     - about 970
     - about 940

A 16-bit complex product takes about 800 ps in LVT, so every multiplier has two stages, and the
lane's accumulate has a stage of its own. The hold uncertainty is 8 ps, and hold is checked at SS
and FF.

The port budgets count from the mean clock arrival at the block's registers, so the clock
insertion delay is not taken from them.

.. list-table::
   :header-rows: 1

   * - interface
     - outside (ps)
     - inside, period − outside − uncertainty (ps)
   * - snapshot inputs and ``snap_ready``
     - 520
     - 608, to the first flop or from the ``snap_ready`` flop
   * - ``coef_ready`` and coefficient outputs
     - 465
     - 663
   * - APB inputs and outputs (``pclk``, 10 ns)
     - 5,000
     - 4,965
   * - every port in scan shift (10 ns)
     - 5,000
     - 4,965

The inside figures still include the port flop's own setup or clock to output. The SRAMs have a
typical view only, so their delays carry a 10% derate both ways. That puts clock to read data at
240 ps (218 ps in the view), which leaves 1,162.6 − 35 − 240 − 58 = 830 ps for the logic after a
macro and the setup of its flop, plus the 30 ps by which the macro clock arrives early. Figures
that rest on the SRAM view are estimates. Crossings between the clocks and the paths from the
reset inputs are bounded by ``set_max_delay`` of one ``clk`` period with no hold check, because
every one of them ends in a synchronizer or a held handshake word.

Builds do not repeat exactly, even at one thread count. Run rb1 built release 1.0 (commit 8c7ff7a)
again at eight threads. Compared stage by stage with run f1, the clock tree was the first stage
whose output differed. Its last placement step mirrored one cell more in f1 (43,473 against 43,472
from the same wirelength), and the databases differ from there on. The figures still agreed after
the repair on global routes, to within 0.6 ps, although f1's repair inserted 38 hold buffers and
rb1's 28. In another rebuild of the same commit, run through to sign-off, detailed routing was the
first place where the figures parted. Setup at SS after routing was +31.0 ps against f1's +35.7 ps,
the ECO put in 22 clock delay buffers against 47, and the final hold at FF was +4.1 ps against +3.8
ps. That rebuild also ended with one routing marker (corner spacing on M3) that f1 did not have.
Closure is therefore held with margins (an ECO round starts under 20 ps of setup or 10 ps of hold
and repairs to 24 ps and 16 ps), not by building a run again until it passes.

Transition limits
-----------------

Both mode constraints set two transition limits on the paths of ``clk`` and ``pclk``:

.. list-table::
   :header-rows: 1

   * - path
     - limit
     - where it is met
   * - clock network: every pin of buffers, gates and registers on a clock
     - 60 ps
     - the tree stage, built at SS (not yet met, see below)
   * - data
     - 160 ps
     - repair in every stage from placement on

The data limit is also set on the whole design, because the resizer reads only a limit set there.
Clock pins keep the tighter clock-path limit.

The kit's delay tables (every ASAP7 standard-cell library that we use, at SS, TT and FF) are
indexed at input transitions of 5, 10, 20, 40, 80, 160 and 320 ps, and their default maximum
transition is 320 ps. The data limit is 160 ps, the last index point below that edge, so no delay
is read from the tables' widest step (160 to 320 ps) or beyond it. That is 13.8% of the ``clk``
period and inside the 227 ps default maximum transition of the fakeram_256x64 view. For ``pclk``
(10 ns) the tables bind and not the period, so it gets the same 160 ps.

The clock limit keeps the 60 ps that the plan set for the ``clk`` tree at SS, and sign-off's
clocks check holds clock pins to 60 ps at TT as well. The other customary bounds are looser: 10%
of the ``clk`` period would be 116 ps, and the next table point, 80 ps, lies above 60 ps. One
limit of 60 ps therefore stands for both clocks.

Run f1 was built before these limits stood in the constraints. Measured against them on its final
layout at SS, 25 clock-network pins were over 60 ps, the worst 109.9 ps at the input of a region
buffer driven from the top of the tree, where the nets run 130 to 190 um to 3 to 7 loads. 21,509
data input pins on 1,301 nets were over 160 ps, the worst 298.6 ps, mostly behind BUFx2 fanout
buffers driving 25 to 48 loads. Repair now brings the data nets to 160 ps. The tree does not yet
meet the clock limit on its top-level nets (section Floorplan, power and clock tree), and that
miss stands in the pending list. The project's
clock-path slew check measures every clock-network pin of the final layout at SS, TT and FF in
both modes against the constraint's limit, and ``make signoff`` fails where one is over.

Floorplan, power and clock tree
-------------------------------

The block is a rectangle 1.4 wide to 1 tall, sized at RTL freeze for 56% starting utilization.
Its 24 macros stand in eight columns of three along the north edge, and the logic fills the
channels between the columns and a band along the south edge. This section derives the outline,
and the other documents refer to it. The floorplan description places the macros, pins and grid
in full.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that gave the lane's stage registers plain names (1d93f5a), and
the outline below comes from its synthesis. A later RTL change needs a reason from a report, a
review or a failing test, and the run record that gives the reason names it.

Outline
~~~~~~~

The core holds the standard cells A\ :sub:`c` and the macros A\ :sub:`m` of the frozen netlist at
a utilization of 0.56. The die keeps a margin m = 2.16 um around the core (eight rows, forty
sites), and its width is 1.4 times its height h, so

   (1.4 h − 2m) (h − 2m) = (A\ :sub:`c` + A\ :sub:`m`) / 0.56

The core height is then rounded to whole rows and the width to whole sites.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard cells A\ :sub:`c`
     - LEF area of the 101,789 cells of the frozen netlist
     - 12,280.4 um²
   * - macros A\ :sub:`m`
     - 24 × 16.72 um × 42 um
     - 16,853.8 um²
   * - core area needed
     - 29,134.2 um² / 0.56
     - 52,025.3 um²
   * - die height before rounding
     - the equation above with m = 2.16 um
     - 196.48 um
   * - core height
     - (196.48 − 4.32) / 0.27 = 711.7, rounded to 712 rows
     - 192.24 um
   * - core width
     - 52,025.3 / 192.24 = 270.63, rounded to 5,012 sites of 0.054 um
     - 270.648 um
   * - die
     - core plus 2 × 2.16 um each way
     - 274.968 um × 196.56 um (54,047.7 um², 1.399 : 1)
   * - starting utilization
     - 29,134.2 / (270.648 × 192.24)
     - 56.0%
   * - macro columns
     - 8 × 16.72 um wide, 3 × 42 um + 2 × 1.92 um tall
     - 133.76 um × 129.84 um
   * - channel between columns
     - (270.648 − 133.76) / 7, on the site grid
     - 19.56 um
   * - south band
     - from the core bottom (2.16 um) to the lowest macros (64.56 um)
     - 62.40 um

The flow's settings (``flow/settings.tcl``) fix the outline that this derivation gives:
``csip(core_width)`` 270.648, ``csip(core_height)`` 192.24, ``csip(core_margin)`` 2.16,
``csip(die_width)`` 274.968 and ``csip(die_height)`` 196.56, on the 0.054 um site and 0.27 um
row grid. The floorplan stage (``flow/floorplan.tcl``) uses them whatever netlist it is given,
and the floorplan check fails on any other die or core. It reports the starting utilization of
the netlist against the 56% of the freeze (55.9% for the shared-register RTL of run f1). The
sign-off goal on the die area holds the die to at most 54,050 um².

Scan flops are larger than the flops of the synthesized netlist, and taps, end caps and the
buffers of repair and hold fixing come later, so the placed utilization is higher than the
starting one (59.6% in run so1, counting cells, taps and macros). The outline is never grown for
them.

Macros, power and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand flush with the north edge of the core, in R0 or MY only, because their signal
pins lie on M4 along one 42 um side. The columns alternate MY and R0 from the west, so that pairs
of columns face each other across a pin channel of nearly twice the 10 um that it needs. They
follow the data flow from west to east: T0 to T3, H0 to H11, then the weight banks. The 1.92 um
between the macros of a column keeps the M4 pins of two macros apart. With the macros abutting,
the router left 16 spacing markers at those edges (run r1).

The south band holds the logic that is not a lane, with the ingest and beam DFT at its west end
beside the snapshot pins, the delay DFT under the transpose and history columns, the sequencer,
register file and synchronizers in the middle, and the output merge at its east end beside the
coefficient pins. The lanes sit in the channels beside their weight and history columns.

Signals route on M1 to M7. The grid has VDD and VSS rails on M1 and M2, straps on M5, M6 and M7,
and a mesh on M8 and M9 whose M9 straps are the block's supply pins. The static drop must stay
within 3% per rail with each SRAM counted at 3 mW, 72 mW for the 24 macros. Sign-off read 1.14%
(8.0 mV) on VDD and 1.06% on VSS in run so1 with the strap pitches of the floorplan description.

The ``clk`` tree is to be built at SS to the 60 ps clock-path limit (section Transition limits). A
BUFx24 stands at each clock pin, so that the port's driver sees one short net. Every clock gate
whose registers spread over more than about 50 um is copied once for each region of its
registers, and the ungated registers are split into regions behind buffers of their own. Gates
with a subtree are x4 SLVT cells and the tree buffers are SLVT, which takes about a seventh off
each stage at SS. The builder does not balance the branches of different gates against each other,
so every leaf net that arrives early gets BUFx2 delay stages ahead of its driver, up to the latest
leaf of the clock.

The builder's top-level nets run 130 to 190 um to a few clock gates and region buffers, and their
slew comes from the wire. Wider wires (non-default rules of two, four and six times the M4 width)
met the limit on global routes, but the global router's edge usage broke (GRT-0228, GRT-0229)
whenever the widened nets were routed again, even when the widening was the tree stage's last edit
and even in a fresh session (tree trials w1 and w2), so the tree has none. After the builder, each
clock net without registers whose loads see more than 45 ps on global routes gets repeaters
instead: its loads are grouped, and each group more than 80 um from the driver gets a chain of its
own with a BUFx12 SLVT every 80 um on the straight line to it; passes at 55 and 40 um take the nets
still over. Leaf nets keep their wire, since a repeater there would sit behind another leaf's delay
stages and be delayed by each of them. On run f2's placement that left two clock nets over 45 ps on
global routes (60.0 ps on the SRAM branches' trunk net, 50.2 ps on a leaf of eight registers in a
row), with the latest register at 413.0 ps against 411.7 ps without repeaters and the ``clk``
spread down from 38.0 to 29.6 ps (tree trials w2, judged on global routes only). Runs f2 and f3
were built before the repeaters, and their top-level nets stay over the limit. Run f4, the first
routed run with them, met the limit on every clock-network pin of its final layout: 49.0 ps at SS,
42.9 ps at TT and 41.7 ps at FF at worst, in both modes, at the first stage of an SRAM chain on
the trunk net, with the latest register at 388.8 ps.

Each SRAM clock pin is 25 fF, so the macros get a branch of their own with a strong leaf buffer a
few um from each pin, arriving about 30 ps before the register leaves. The branch lengths are set
on global-route parasitics, since placement parasitics moved them by up to 35 ps. That clears the
SRAMs' 50 ps input hold at FF without hold buffers and gives their read paths 30 ps more. Routing
still moves a lead by a few ps, and by 16 ps on one macro of run f4, so the ECO's first round
measures every lead on the routed extraction at SS and FF and swaps buffers of a chain from LVT to
SLVT (a few ps earlier each) or to RVT (later) until both leads lie within 18 to 42 ps. The
swaps keep each cell's footprint and pins, so no wire changes.

The flow's own checks hold each SRAM clock pin to 60 ps of slew and to 10 to 50 ps ahead of the
register mean, the ``clk`` skew at the registers to 58 ps (5% of the period) and the insertion to
400 ps. With 5% OCV the insertion costs up to 20 ps on each side of a path that shares little of
the tree. Port registers stay near the tree's mean arrival, as the port skew check requires. The
run records give the tree's measured arrivals and spread. In run so1, whose tree had no regions and
no leaf balance, the ``clk`` skew (73.8 ps at SS) and eight SRAM clock pins at SS missed these
limits. Run f1, with the regional gates, the leaf balance and the ECO's clock corrections, met
every one of them. Its ``clk`` skew was 50.0 ps at SS and 39.8 ps at FF, the longest insertion
396.9 ps at SS, and every SRAM clock pin was 12.8 to 31.9 ps ahead at SS with at most 30.1 ps of
slew. Run f4, with the clock repeaters, had a ``clk`` skew of 36.2 ps at SS and 31.3 ps at FF, the longest
insertion 388.8 ps, and SRAM clock pins 17.6 to 49.1 ps ahead at SS (0.9 ps inside the window)
and 26.9 to 44.9 ps at FF with at most 30.2 ps of slew.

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
