CSI predictor (csip) interface specification
============================================

The csip block takes one channel snapshot a slot on a 64-bit valid/ready stream and gives the 512
predicted coefficients of the slot four ahead on a second stream, both on the main clock ``clk``.
Software sets it up and reads its status through a 32-bit APB4 register file on its own clock
``pclk``. This page gives everything that can be seen at the ports, so that a testbench can be
written from it. The values of the coefficients follow from the specification, section
Arithmetic.

The lane count ``LANES`` (2, 4 or 6) is a parameter of the RTL. The block is built with
``LANES`` = 2, and software can read the value from the ID register. It changes the throughput and
nothing else at the ports.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 860.16 MHz (period 1,162.57 ps)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - main-domain reset, active low, asynchronous
   * - ``presetn``
     - in
     - 1
     -
     - APB-domain reset, active low, asynchronous
   * - ``snap_valid``
     - in
     - 1
     - clk
     - snapshot beat valid
   * - ``snap_ready``
     - out
     - 1
     - clk
     - the beat is taken at a rising edge where ``snap_valid`` and ``snap_ready`` are both 1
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
     - the beat is taken at a rising edge where ``coef_valid`` and ``coef_ready`` are both 1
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
     - scan shift enable, and the test enable of every clock gate. It must be 0 in functional
       operation, because it also holds every SRAM idle.
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, tied low in the RTL and connected when the flow stitches the chains

Clocks and resets
-----------------

``clk`` must run while ``rst_n`` is low, and ``pclk`` while either reset is low. Otherwise either
clock may stop, and the bounds of 40 ``pclk`` cycles under Status and Configuration from software
count only the cycles in which ``clk`` runs. Neither clock needs a relation to the other.
Each raw reset passes a two-stage synchronizer clocked by its own domain, and its output is the
domain reset. The domain reset is asserted two rising edges of the domain clock after the raw
reset falls and is released two edges after it rises. Every rule below that speaks of a domain
in reset means the domain reset, not the raw input.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` and ``presetn`` must each stay low for at least 50 ns. They may fall and rise in any
order and overlap in any way.

For ``rst_n`` the 50 ns cover the two synchronizer stages and two cycles of ``clk``, and they also
let the APB side sample the main domain's reset through its own two-stage synchronizer and see the
configuration handshake return to idle, with a request from before the reset dropped. That takes
four ``pclk`` periods and four ``clk`` periods (44.7 ns). A shorter pulse can fall between two
``pclk`` edges, and the APB side would then never send its configuration again. For ``presetn`` the
50 ns cover the synchronizer and two ``pclk`` cycles with margin, and they hold the configuration
request low long enough for a request that the main domain has already seen to be acknowledged and
released. They also let the main domain drop a status request from before the APB reset, so that
the first status word taken after it is a new one.

Ports in reset
~~~~~~~~~~~~~~

While the main domain is in reset, ``snap_ready`` and ``coef_valid`` are 0 from its first cycle,
so no beat is taken at either stream. ``coef_data`` and ``coef_last`` have no meaning then. While
the APB domain is in reset, ``apb_pready`` is 0, so no APB transfer completes, and ``apb_prdata``
and ``apb_pslverr`` are 0. The APB port works normally while only the main domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - main domain (``clk``)
     - APB side (``pclk``)
   * - ``rst_n`` alone
     - Every slot in flight is lost, the beat and slot counts return to 0, and the main copy of
       the configuration returns to ENABLE = 0, D0 = 0 and MU = 3. When the domain reset ends,
       the history restarts.
     - The registers keep their values. STATUS shows MAIN_RESET = 1 and zero in BUSY, FILL and
       SLOT. When the main domain leaves reset, the whole configuration is sent again, so both
       copies agree.
   * - ``presetn`` alone
     - Runs on. It may still take the configuration that was in flight when the APB reset
       began, and then takes the reset values. ENABLE = 0 discards the snapshot in progress,
       while the slots already taken in full finish and leave the block.
     - Every register returns to its reset value. When the domain reset ends, the reset values
       are sent to the main domain.
   * - both
     - as for ``rst_n`` alone
     - as for ``presetn`` alone. The reset values reach the main domain after both resets end.

A slot that is lost to a main reset while it is leaving the block stops part way. The receiver
sees fewer than 512 beats of that slot and no ``coef_last``, and the next beats it sees belong to
a slot numbered from the new count.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``snap_ready`` is 0 in the first ``clk`` cycle after the main domain reset ends and 1 from the
second cycle on (ENABLE is 0 then, see Snapshot stream). So a beat offered in the first cycle is
taken one cycle later. Beats are counted from that first beat as beat 0 of slot 0, and they are
discarded until the resent configuration has reached the main domain. A snapshot whose beat 0 is
taken before then is dropped, even if the predictor is enabled by its end. ``coef_valid`` stays
0 until a new slot has been predicted.

An APB transfer whose setup phase falls in the first ``pclk`` cycle after the APB domain reset
ends completes with no wait state, and so does every later one. A transfer whose setup phase
falls while the APB domain is in reset completes with one wait state after the reset ends. A
write then takes effect on the reset values.

Snapshot stream
---------------

The stream follows the usual valid/ready rules. The block does not depend on ``snap_valid``
staying up once raised, and ``snap_ready`` may change in any cycle.

Beat format and order
~~~~~~~~~~~~~~~~~~~~~

Samples are complex, with signed 16-bit real (I) and imaginary (Q) parts. ``snap_data[31:0]``
holds port p of polarization 0 and ``snap_data[63:32]`` port p + 16 of polarization 1, each with I
in the low half and Q in the high half. Beats run with subband outermost, then receive antenna,
then port:

   beat = (sb·2 + rx)·16 + p, for sb = 0 to 31, rx = 0 to 1 and p = 0 to 15.

``snap_last`` marks beat 1,023. For example, beat 37 carries subband 1, receive antenna 0 and
ports 5 and 21.

Framing and slot numbers
~~~~~~~~~~~~~~~~~~~~~~~~

The block has no slot number at its input, so it counts slots itself. It keeps a beat count b
(0 to 1,023) and a 16-bit slot count s, both 0 after the main reset. Each taken beat is beat b of
slot s. A slot ends at the first of these events:

* a beat with ``snap_last`` = 1 (the slot ends after it, at any b);
* beat 1,023 with ``snap_last`` = 0 (the slot ends after it).

At the end of a slot, b returns to 0 and s is incremented, modulo 2^16. So the slot count counts
frames delimited by ``snap_last`` or by 1,024 beats, whichever comes first, and a source that
misses one ``snap_last`` loses the slot numbers of no later snapshot.

A slot is good, and is predicted, when all of these hold:

* ``snap_last`` is 1 on beat 1,023 and on no earlier beat;
* ENABLE was 1 in the main domain when its beat 0 was taken and stayed 1 to its end;
* no configuration transfer with RESTART = 1 reached the main domain during the slot;
* the ingest was not resynchronizing when its beat 0 was taken.

A slot that ends on an early ``snap_last`` (b < 1,023) is dropped. A slot whose beat 1,023 has
``snap_last`` = 0 is dropped, and the ingest then resynchronizes: every slot up to and including
the one ended by the next ``snap_last`` is dropped too, while the slot count still advances by the
rules above. For example, if snapshot 20 has no ``snap_last`` on its beat 1,023, slot 20 is
dropped, snapshot 21 (whose ``snap_last`` ends the resynchronization) is counted and dropped as
slot 21, and snapshot 22 is accepted as slot 22 and predicted as slot 26.

While ENABLE is 1, an early or missing ``snap_last`` sets the sticky STATUS.FRAME_ERR and restarts
the history. Slots dropped during a resynchronization raise no error of their own, so the example
above sets FRAME_ERR once. A ``snap_last`` that comes late (on beat 1,029, say) counts as a missing
one on beat 1,023 followed by an early one that ends the resynchronization and raises no error of
its own, so it gives one framing error. The resynchronization runs whatever ENABLE is.

Enable and ``snap_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~

While ENABLE is 0 the block keeps ``snap_ready`` at 1 outside reset, counts beats and slots by the
same rules and discards every beat, so that the channel estimator is never held up by a disabled
predictor.

While ENABLE is 1, ``snap_ready`` stays 1 within a snapshot once its beat 0 has been taken. It is
0 for the one cycle after each slot ends, while the framing result is settled. It is also 0
between snapshots for as long as the block still holds a good snapshot that it has not yet read
into its delay transform, which is where output backpressure reaches the source.

Input burst contract and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block sustains one snapshot every 24,576/``LANES`` cycles (12,288 cycles, 14.3 us, at
``LANES`` = 2) when ``coef_ready`` is held at 1, the source offers each snapshot's beat 0 as soon
as ``snap_ready`` allows, and each snapshot's 1,024 beats arrive within a window of its first
beat.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - sustained period (cycles)
     - arrival window of a snapshot (cycles)
   * - 2
     - 12,288
     - 11,100
   * - 4
     - 6,144
     - 5,000
   * - 6
     - 4,096
     - 2,900

A source that is slower than the window stretches the period to about 1,024 cycles plus the
snapshot's arrival time. The specification, section Units and pipeline, derives these figures.

Coefficient stream
------------------

The stream follows the usual valid/ready rules. Once ``coef_valid`` is 1 it stays 1, with
``coef_data`` and ``coef_last`` unchanged, until the beat is taken. The only exception is a main
reset, which drops ``coef_valid`` at once. ``coef_ready`` may be 0 for any number of cycles. No
coefficient is lost or changed while it is, and the block slows its input instead.

Coefficient index and beat format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each coefficient is indexed

   c = ((beam·2 + rx)·8 + tap)·2 + pol, from 0 to 511,

for beam = 0 to 15, rx = 0 to 1, tap = 0 to 7 and pol = 0 to 1. Tap t holds the delay
(D0 + t) mod 32 of the slot's window. Each output beat is

   ``coef_data`` = {slot[15:0], 7'b0, c[8:0], Q[15:0], I[15:0]},

where slot is the number of the slot predicted, the snapshot's slot number plus 4 (modulo 2^16),
and Q and I are signed. For example, the prediction made from slot 22 for beam 3, rx 1, tap 5
and polarization 0 has c = 122 and carries 26 in bits 63:48 and 122 in bits 40:32.

Order
~~~~~

Each good slot gives exactly 512 beats, one for each c, and ``coef_last`` is 1 on its 512th beat
and on no other. Within a slot the order of c is free, so a testbench must take the beats of a
slot as a set. (The present design happens to send them in increasing c.) Slots leave in the
order in which they arrived, and every beat of a slot leaves before any beat of the next. A slot
that is dropped gives no beat at all.

Register file
-------------

The register file is an APB4 completer on ``pclk``. Every transfer takes its setup cycle and one
access cycle, with ``apb_pready`` = 1 in the access cycle, and transfers may follow each other
back to back. Addresses are byte addresses, and a register is the 32-bit word at its address.

.. list-table::
   :header-rows: 1
   :widths: 9 9 14 7 9 52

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
     - first delay tap of the window, taps (D0 + t) mod 32 for t = 0 to 7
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
     - see text
     - 1 while the main domain is in reset, as seen on ``pclk``
   * -
     -
     - [1] FRAME_ERR
     - W1C
     - 0
     - sticky, set by a framing error while ENABLE is 1
   * -
     -
     - [2] BUSY
     - RO
     - 0
     - the main domain has a slot in its delay transform or its lanes, or a history clear running
   * -
     -
     - [7:4] FILL
     - RO
     - 0
     - history fill, 0 to 12 slots since the last history restart
   * -
     -
     - [31:16] SLOT
     - RO
     - 0
     - slot number of the last good slot whose prediction has started
   * - 0x010
     - ID
     - [31:0]
     - RO
     - see text
     - block identity, 0x4353_0001 + 256·``LANES`` (0x4353_0201 at ``LANES`` = 2)

Access rules
~~~~~~~~~~~~

* Unused bits read as 0 and ignore writes.
* A write updates only the bytes whose ``apb_pstrb`` bit is 1. Every writable field lies in byte
  0, so ``apb_pstrb[3:1]`` change nothing. ``apb_pstrb`` is ignored on reads, and ``apb_pprot``
  is ignored always.
* An address that is not listed, or that is not a multiple of 4, completes with ``apb_pslverr`` =
  1 and reads as 0, and a write to it has no effect.
* A write to ID completes with ``apb_pslverr`` = 1 and has no effect. Writes to the read-only
  fields of STATUS are ignored without error.
* A write takes effect at the end of its access cycle, and a read in the next transfer returns
  the new value.
* Writing 1 to STATUS bit 1 with ``apb_pstrb[0]`` = 1 clears FRAME_ERR. Writing 0 there, or
  writing with ``apb_pstrb[0]`` = 0, leaves it alone.
* ``apb_prdata`` is 0 during write transfers.

Status
~~~~~~

MAIN_RESET follows the main domain's reset through a synchronizer on ``pclk``. It rises within
four ``pclk`` cycles of ``rst_n`` falling and falls within four ``pclk`` cycles of the end of the
main domain reset. It has no reset value of its own: after a power-up with both resets it reads 1,
and after ``presetn`` alone it reads the state of the main domain, normally 0.

While MAIN_RESET is 1, STATUS reads 0 in BUSY, FILL and SLOT, and FRAME_ERR keeps its value and
can still be cleared. Otherwise BUSY, FILL and SLOT follow the main domain with a delay of at most
40 ``pclk`` cycles, and a framing error reaches FRAME_ERR within 40 ``pclk`` cycles. After an APB
reset they read 0 until the main domain's next status word arrives, within the same 40 cycles.

Configuration from software
---------------------------

The register file accepts every write at once, and the main domain takes a copy of CTRL, WINDOW
and STEP through a handshake between the clocks. A copy that is in flight when another write
arrives is followed by one more, so the main domain always ends with the latest values. The main
domain is in step with the registers at most 40 ``pclk`` cycles after the later of the last write
and the end of either domain reset. Two writes to one register within that time may reach the
main domain as the later value alone.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot is processed with the D0 and MU that the main domain held when its beat 0 was taken.
A change of D0 or MU in the middle of a snapshot therefore applies from the next snapshot on.
ENABLE acts in every cycle. When it goes to 0, a snapshot in progress is discarded at once and
later beats are discarded, while slots that have already been taken in full finish and leave the
block. The next slot is good only if its beat 0 is taken while ENABLE is 1.

The exact cycle in which a copy reaches the main domain is not defined at the ports. A testbench
should therefore leave no configuration write in the 40 ``pclk`` cycles before the beat 0 of a
slot whose outcome it checks, and no write of CTRL in the 40 ``pclk`` cycles before its last
beat. For a copy that arrives within those windows, either outcome for that one slot is correct.

History restarts
~~~~~~~~~~~~~~~~

The history of every coefficient (its last twelve slots) and its weights start again from zero
when any of these reaches the main domain:

* the end of the main domain reset;
* ENABLE going from 0 to 1;
* a copy that carries RESTART (see below);
* a framing error while ENABLE is 1;
* a good slot whose D0 differs from that of the slots in the history.

Slots taken in full before the request still use the old history. The first good slot that ends
after the request starts on an empty history, and in the D0 case the slot with the new D0 is
itself that first slot. Writing D0 with its current value restarts nothing, and neither does a
change of MU. Several requests before one restart give one restart. FILL returns to 0 at the
restart, which may come before the next good slot. After a restart every good slot still gives
its 512 predictions. Those of the first four slots are zero, because the weights cannot move
until the slot four back is in the history, and the predictions become meaningful once the
history holds twelve slots.

RESTART and a quick disable and enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every write to CTRL with ``apb_pstrb[0]`` = 1 and ``apb_pwdata[0]`` = 0 sets a RESTART flag,
whatever ENABLE was. The flag is held until a copy carries it to the main domain, where it
discards the snapshot in progress and restarts the history. A disable followed quickly by an
enable can reach the main domain as a single copy with ENABLE = 1, and RESTART makes sure that
it still has the effect of the disable. Writing 0 to CTRL while the predictor is already disabled
also restarts the history, which costs nothing, since no slot is predicted then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two writes to one register, back to back
     - Both complete without wait states, and the later value wins. The main domain may see the
       later value alone, except that a write of ENABLE = 0 always has its effect through
       RESTART.
   * - a write while a configuration copy is in flight
     - The register changes at once and reads back in the next transfer. One more copy follows,
       within the 40 ``pclk`` cycles of the bound above.
   * - a write while the main domain is in reset
     - It completes normally and reaches the main domain after its reset ends.
   * - a write just before a main reset
     - Its copy is lost with the reset, and the resend after the reset carries it.
   * - a D0 or MU change during a snapshot
     - The snapshot keeps the values of its beat 0. A new D0 restarts the history at the next
       good slot.
   * - ENABLE to 0, or RESTART, during a snapshot
     - The snapshot is dropped. Slots taken in full before finish. Within a few cycles of the
       snapshot's first or last beat the order is free (see When a write takes effect).
   * - a STATUS read while the main domain is in reset
     - It completes without error or wait state, with MAIN_RESET = 1, BUSY, FILL and SLOT 0 and
       FRAME_ERR as stored.
   * - a framing error in the ``pclk`` cycle of a W1C of FRAME_ERR
     - FRAME_ERR stays 1. A framing error after that cycle sets it again.
   * - a W1C of FRAME_ERR while the main domain is in reset
     - FRAME_ERR is cleared.
   * - a framing error just before a main reset
     - The order is free. An error that has not yet been carried to the APB side when the main
       domain enters reset may not reach FRAME_ERR.
   * - a framing error while the APB domain is in reset
     - It sets FRAME_ERR within 40 ``pclk`` cycles after the reset ends. One not yet carried to
       the APB side when the APB domain enters reset may be lost.
   * - an APB transfer and ``presetn``
     - A transfer does not complete while the APB domain is in reset, and one that is waiting
       completes after it with one wait state.
   * - ``rst_n`` and ``presetn`` together or overlapping
     - as in the table of Ports in reset, row both
   * - several restart requests before one restart
     - one restart
   * - a restart request while a good snapshot waits or is being predicted
     - That slot and every earlier one are predicted from the old history. The next good slot
       starts on the new one.
   * - output order within a slot
     - free, with each c exactly once and ``coef_last`` on the 512th beat; slots in order
   * - the lanes on one history bank
     - Never seen at the ports. The lanes read the history on a fixed schedule in which no two
       lane pairs address different words of one bank in one cycle (the stage C description,
       section History reads).
   * - ``coef_ready`` low while the lanes have results
     - The lanes wait between groups of coefficients, nothing is lost, and ``snap_ready`` is
       held at the next snapshot boundary once the block holds a snapshot that it cannot yet
       read.
