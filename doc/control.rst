Control: ingest, sequencer, register file and crossings
=======================================================

The control logic of csip has four units. The ingest (``csip_ingest``) takes the snapshot stream,
counts beats and slots, checks the framing and passes the beats of live slots to the beam DFT. The
sequencer (``csip_seq``) takes each good slot through stages B and C, keeps the history ring
pointer and fill, and orders history restarts against the slots in flight. The register file
(``csip_apb_regs``) is the APB4 completer on ``pclk``, and ``csip_cdc`` carries the configuration
to ``clk`` and the status back. This section gives the cycle behaviour of these units where the
specification leaves it to the implementation.

Ingest
------

Every accepted beat passes two registers. The input register sits right behind the ports and holds
the beat with its beat number b, which is counted at the port. In the next cycle the framing logic
decides whether the beat belongs to a live slot, and a live beat is presented to the beam DFT from
the output register (``beat_valid``, ``beat_data``, ``beat_index``). A beat accepted at clock edge n
is therefore presented to the beam DFT in the cycle after edge n + 1.

The framing logic keeps three flags.

.. list-table::
   :header-rows: 1

   * - flag
     - set
     - cleared
   * - live
     - beat 0 is taken from the input register while ENABLE is 1, no restart arrives in that
       cycle, the transpose banks are not full and the ingest is not resynchronizing
     - ENABLE is 0 or a RESTART transfer arrives (in any cycle), or the slot ends
   * - resync
     - a slot ends on beat 1,023 without ``snap_last``
     - a slot ends on ``snap_last``
   * - full
     - a good slot ends
     - the transpose's ``rd_done`` pulse, when stage B has read the banks

A slot is good when its last beat is live, carries ``snap_last`` and is beat 1,023. Only live beats
are passed on, and beat 1,023 is passed on only when it carries ``snap_last``. So the beam DFT
raises ``out_last`` for good slots alone, and the sequencer can take it as the end of stage A. A
slot that dies part way leaves a few complete frames in the transpose banks, which the next good
slot overwrites. This is safe because a slot can only go live while the banks are not full, so no
stage B read is running.

At each slot end the ingest reports at most one event to the sequencer. The table gives the events
while ENABLE is 1. While ENABLE is 0 no event is reported, and the resync flag follows the same
rules.

.. list-table::
   :header-rows: 1

   * - slot end
     - resync before
     - event
     - resync after
   * - ``snap_last`` on beat 1,023
     - 0
     - ``slot_good`` with the slot number, D0 and MU taken at beat 0, if the slot is live
     - 0
   * - ``snap_last`` before beat 1,023
     - 0
     - ``frame_error``
     - 0
   * - beat 1,023 without ``snap_last``
     - 0
     - ``frame_error``
     - 1
   * - ``snap_last`` at any beat
     - 1
     - none
     - 0
   * - beat 1,023 without ``snap_last``
     - 1
     - none
     - 1

A slot that is dropped while the ingest resynchronizes raises no framing error of its own, since
the error that started the resynchronization has already set FRAME_ERR and requested the restart.
In the example in the interface specification, section Framing and slot numbers, slot 20 gives one framing error and slot 21 gives none.

The slot count s advances at every slot end, good or not, and the slot number of a slot is the
value of s when its beat 0 leaves the input register.

``snap_ready`` is a flop. Its next value is high in the middle of a snapshot, high while ENABLE is
0, and at a snapshot boundary high only when the transpose banks will not be full. At the port the
ingest cannot yet tell whether the slot that ends in this cycle is good, so while ENABLE is 1
``snap_ready`` is low for the cycle after every slot end. In the cycle after that the framing
result is known. If the slot was good, ``snap_ready`` stays low until stage B has read the banks.
While ENABLE is 0 the ingest keeps ``snap_ready`` high even when the banks are full, because it
discards every beat anyway. If ENABLE returns to 1 just as beat 0 of such a snapshot is taken, the
slot does not go live and is dropped.

Sequencer
---------

Stages B and C never hold more than one slot, because stage B of a slot waits for stage C of the
previous slot. The sequencer is therefore one state machine with a single pending slot in front of
it. A ``slot_good`` event fills the pending register, and the beam DFT's ``out_last`` marks it as
written. Another good slot cannot arrive before the pending one has started stage B, because the
ingest holds beat 0 back while the transpose banks are full.

.. list-table::
   :header-rows: 1

   * - state
     - leaves when
     - to
     - action on leaving
   * - IDLE
     - a restart is wanted and no slot is pending
     - CLEAR_ARM
     - ``clear_start``, pointer and fill to 0, history D0 forgotten
   * - IDLE
     - the pending slot is written and carries a restart, or its D0 differs from the history D0
     - CLEAR_ARM
     - as above, and the slot's restart flag is cleared
   * - IDLE
     - the pending slot is written and needs no clear
     - STAGE_B
     - ``rd_start``; D0, bank, MU and slot + 4 captured for stages B and C; SLOT and history D0
       updated
   * - CLEAR_ARM
     - after one cycle
     - CLEAR_WAIT
     -
   * - CLEAR_WAIT
     - ``clear_busy`` has been seen high and is low again
     - IDLE
     -
   * - STAGE_B
     - the delay DFT's ``out_done``
     - STAGE_C
     - ``c_start``; pointer advanced modulo 12; fill advanced up to 12
   * - STAGE_C
     - ``c_done``
     - IDLE
     -

The stage B bank ``wr_bank`` and the stage C bank ``c_bank`` are both the ring pointer at the start
of stage B, so stage C reads x_0 from the bank that its own stage B wrote. The pointer moves when
stage B ends, so the next slot writes the following bank. FILL counts the slots whose stage B has
ended since the last clear.

History restarts
~~~~~~~~~~~~~~~~

A restart request comes from the end of the domain reset, from ENABLE going from 0 to 1, from a
transfer with RESTART = 1 and from a framing error while ENABLE is 1. The sequencer keeps an open
request in one flag. When a good slot ends, the open request moves into that slot's restart flag,
because every slot that ended stage A before the request is already in stage B or C or done. The
clear for that slot then runs in IDLE, after stage C of the previous slot and before the slot's
own stage B. An open request with no slot pending clears as soon as the sequencer is IDLE, so FILL
returns to 0 without waiting for the next snapshot. A D0 change is checked when the pending slot
is about to start stage B, against the D0 of the slots already in the history.

For example, let slot 7 wait in the transpose banks while slot 6 is in stage C, and let a RESTART
transfer arrive. Slot 7 ended stage A before the request, so it runs stages B and C on the old
history. The request stays open, the clear runs when slot 7 leaves stage C, and the first good slot
after the request starts on an empty history. Two requests that meet before a clear are merged
into one clear.

After the domain reset the open flag is set, so ``clear_start`` rises one clock edge after ``rst``
falls. Enabling the predictor after a reset asks for a second clear, which usually overlaps the
first snapshot's stage A and costs nothing.

STATUS.BUSY is high in every state except IDLE, that is while a clear runs or a slot is in stage B
or C. A slot that waits in the transpose banks does not count.

Register file
-------------

The register file decodes the address in every cycle with ``apb_psel`` and registers the read data
and the error flag. In the access phase that follows a setup phase both are ready, so
``apb_pready`` is high and the transfer completes without a wait state. A transfer whose setup
phase fell while ``prst`` was high sees one wait state after the reset ends, while its read data is
formed. ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are gated by ``prst``, so they are at
rest from the first cycle of the APB reset. A write takes effect at the end of its access phase and
sets the dirty flag of the crossing when it addresses CTRL, WINDOW or STEP, whatever its strobes.

Configuration and status crossings
----------------------------------

Every signal that crosses passes a ``csip_sync``. Data words are not synchronized. Each sits in a
holding register that changes only while both the request and the acknowledge are low, and the
receiving side samples it only in the cycle in which its synchronized request rises above its own
acknowledge.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``config_request``
     - pclk
     - clk
     - the holding register {RESTART, MU, D0, ENABLE} is stable
   * - ``config_ack``
     - clk
     - pclk
     - the main domain has taken the word; follows the synchronized request, and is held high
       while the main domain is in reset
   * - ``status_request``
     - clk
     - pclk
     - the status holding register {frame error, BUSY, FILL, SLOT} is stable
   * - ``status_ack``
     - pclk
     - clk
     - the APB side has taken the status word; follows the synchronized request, and is held
       high while the APB domain is in reset
   * - ``rst_n`` after its ``clk`` synchronizer
     - clk
     - pclk
     - the main domain is out of reset (inverted, STATUS.MAIN_RESET)

On the pclk side a launch needs the dirty flag, no request up, the acknowledge seen low and the
main domain seen out of reset. The launch copies the register values and the RESTART flag into the
holding register, raises the request and clears the dirty and RESTART flags. A write or a RESTART
in the same cycle sets them again, so one more round follows. The request drops when the
acknowledge is seen high. The main domain takes the word into its configuration register in the
cycle after it sees the request and raises its acknowledge, and it gives the ingest and sequencer
a one-cycle ``restart`` pulse when the word carries RESTART. An idle crossing delivers a write to
the main domain about one ``pclk`` and three ``clk`` cycles after the access phase. A write that
arrives during a transfer waits for the rest of the round, which takes about seven ``pclk`` cycles.

The status word is sent in a loop. A framing error is held in a pending flag until a status word
carries it, so no error is lost however many arrive within one round. The APB side sets FRAME_ERR
when it takes a word with the error bit set. While the APB domain is in reset it takes no word, but
it keeps the error bit of a word whose request rises then and sets FRAME_ERR within two cycles
after the reset. A main reset clears that kept bit, as it clears the pending flag. One round takes
about seven ``pclk`` cycles, which keeps BUSY, FILL and SLOT within about 12 ``pclk`` cycles of the
main domain.

The two holding registers have no reset, and their clock gates are not opened by the domain reset.
A reset of the sending side can drop its request while the receiving side is still about to sample,
and a holding register that took reset values at that moment could be sampled as it changes.

.. list-table::
   :header-rows: 1

   * - reset
     - pclk side
     - clk side
   * - ``rst_n`` alone
     - Registers are kept. STATUS reads MAIN_RESET = 1 with BUSY, FILL and SLOT zero, and the
       stored status is cleared. A request that is up drops when the acknowledge that the main
       domain holds high in reset is seen, and its word is lost. When the main reset is seen to
       end, the dirty flag is set and the whole configuration is sent again.
     - Slots in flight are lost, the configuration returns to ENABLE = 0, D0 = 0, MU = 3, the
       configuration acknowledge is held high and the status request low, and the history clear
       starts when the reset ends. The first configuration word taken after the reset is the
       resend.
   * - ``presetn`` alone
     - Registers return to their reset values, the configuration request drops, the status
       acknowledge is held high and the dirty flag is set. Once the reset has ended, the
       acknowledge is seen low and the main domain is out of reset, the reset values are sent.
       BUSY, FILL and SLOT read 0 until a status word launched after the reset arrives.
     - Runs on. It may still take the word that was up when the APB reset began, and then takes
       the reset values. Its status request drops when the held acknowledge is seen, and the
       next status word is launched after the reset ends. ENABLE = 0 discards the snapshot in
       stage A while later slots finish.
   * - both
     - as for ``presetn`` alone
     - as for ``rst_n`` alone; the reset values arrive after both resets end

The minimum reset length of 50 ns is what makes these rules hold. A main reset of that length lasts
at least four ``pclk`` cycles, so the APB side always sees it and always sends again, and a request
that was in flight is answered by the held acknowledge and dropped before the main domain leaves
reset. An APB reset of that length holds the request low for at least three ``pclk`` cycles, long
enough for a stale request seen by the main domain to be acknowledged and released before the next
launch, and it holds the status acknowledge high long enough for the main domain to drop its status
request.

Reset timing at the ports
-------------------------

``snap_ready`` is a flop cleared by ``rst``, and the top level also masks the port with ``rst``.
With ``rst_n`` falling just before clock edge 1, ``rst`` is high after edge 2, and ``snap_ready``
is low from then on, so no beat is taken while the domain is in reset. ``coef_valid`` is masked the
same way. After ``rst`` falls, ``snap_ready`` can rise one cycle later, when the ingest is already
out of reset. The APB outputs are gated by ``prst`` directly and are at
rest in every cycle of the APB reset.

Four-state check
----------------

``make test-xcheck`` runs a short Icarus simulation of the whole block in four-state logic, once at
each of ``LANES`` = 2, 4 and 6. Both
resets are held for 50 ns from power-up with every flop unknown, and the enable of every
``csip_clock_gate`` is forced to 0 until both domain resets have ended, so gated flops see the
reset only through the gate's reset path. The bench reads ID in the first APB access after reset,
enables the predictor, waits for both clears and sends one snapshot. It fails when a control output
(``snap_ready``, ``coef_valid``, ``coef_last``, ``apb_pready``, ``apb_pslverr``) is unknown after
its domain reset is first seen, when a port is not at rest during reset, when an SRAM strobe is
unknown, when any SRAM is written between the reset and the first clear, or when the snapshot does
not give 512 known coefficients and FILL = 1. The clock gates and SRAMs are found by instance in the
elaborated design, and the run fails unless it finds the expected number of macros.
