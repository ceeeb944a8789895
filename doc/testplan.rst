Testbench and test plan
=======================

The top-level testbench ``csip_tb`` checks the block at its ports against a reference written
from the specification. It instantiates ``csip`` once, as ``dut``, with its default parameters,
and it learns ``LANES`` from the ID register. It drives the snapshot stream, the output ready and
the APB port, and it toggles both resets, but it never looks inside the design. Every run is
self-checking and ends with ``BENCH PASS`` as its last line, or stops at the first failure with
``BENCH FAIL`` and the reason.

Structure
---------

The bench has two files. ``tb/csip_ref_pkg.sv`` holds the reference: the quantized twiddles, the
radix-2² beam DFT and the delay DFT with every R14 rounding in the order of the specification's
Arithmetic section, the D0 window, the NLMS step, and a ``predictor`` class that keeps the
twelve-slot history and the weights of all 512 coefficients and restarts them. It also holds the
stimulus, a few plane waves with their own beam, delay and Doppler shift plus uniform noise.
``tb/csip_tb.sv`` holds the clocks, the drivers, the monitors and the runs.

The reference works at transaction level. An ingest model follows the beats that the block
accepts, counts beats and slots by the framing rules, and decides at the end of each slot whether
it is good. A good slot goes through the reference predictor with the D0 and MU that the main
domain held at its beat 0, and its 512 expected beats join a queue. The output monitor takes the
block's beats against the head of that queue as a set: each beat must carry the due slot number
(the snapshot's plus 4), zeros in bits 47:41, a coefficient index not yet seen in that slot and
exactly the reference value, and ``coef_last`` must come on the 512th beat and on no other. A beat
of the next slot before the current one is complete fails, and so does any beat when nothing is
due.

The bench keeps a shadow of the APB registers and a copy of the configuration that the main
domain holds. A write changes the shadow at once, and the main copy takes the shadow 40 ``pclk``
cycles after the last write, or after either reset ends. The runs never start or end a slot inside
that window, and the bench fails if they do, because the specification gives no bound on the
transfer time. Restart requests (ENABLE going to 1, a transfer with RESTART, a framing error while
enabled, a good slot with a new D0, the end of a main-domain reset) are applied to the reference
in slot order, which is the order the specification gives them.

Every run also checks these rules on every cycle after the first reset:

* ``snap_ready`` and ``coef_valid`` are low while the main domain is in reset, and ``apb_pready``,
  ``apb_prdata`` and ``apb_pslverr`` are low while the APB domain is in reset. The bench follows
  each domain reset with its own two-stage copy of the synchronizer, so the check starts two edges
  after the raw reset falls and ends two edges after it rises.
* ``coef_valid``, ``coef_data`` and ``coef_last`` hold until the beat is taken.
* ``snap_ready`` stays high within a good snapshot once its beat 0 is taken, and always while the
  predictor is disabled.
* Every APB transfer completes with zero wait states outside reset, and every read of CTRL,
  WINDOW, STEP and ID returns the shadow value. Unmapped and unaligned addresses and writes to ID
  must give ``apb_pslverr``.
* STATUS has zeros in its unused bits, FRAME_ERR matches the shadow once settled, and while the
  main domain is in reset MAIN_RESET is 1 and BUSY, FILL and SLOT are 0. After a drain STATUS
  must show BUSY = 0, the reference's FILL and the slot number of the last good slot.

Any ``$error`` or failed assertion in the RTL also fails the run.

Every input changes 50 ps after the clock edge that launches it, and outputs are sampled at the
falling edge. Verilator resumes a bench process after the design's nonblocking updates of the same
edge, so this keeps the bench clear of races with the design in both directions.

Each run starts from a random state. Every input is random for 20 to 80 cycles, and then both
resets fall together for exactly 50 ns, at a time at least 120 ps from any edge of either clock.
The bench judges nothing before that reset.

Runs
----

The ``clk`` period comes from ``+period_ns`` (1.16257 ns in every run) and ``pclk`` runs at 10 ns
with a random phase. Cycle counts are at ``LANES`` = 2, where the steady period is 7,304 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - run
     - drives
     - checks
     - review findings
   * - ``test=workload``
     - 40 snapshots back to back from three plane waves with Doppler shifts of 0.031, −0.047 and
       0.072 cycles a slot and noise of ±24 LSB, D0 = 0, MU = 3, ``coef_ready`` always high
     - bit-exact output; ``FIGURE slot_cycles`` over slots 3 to 39 against 24,576/``LANES``;
       ``FIGURE lanes``; the prediction error falls by at least 5.0 between slots 4 to 7 and
       32 to 35; STATUS with FILL = 12 after the drain
     - R6, R8
   * - ``test=slow_source``
     - six snapshots, each spread evenly over 5,000 cycles from its first beat (11,100 at
       ``LANES`` = 2, 2,900 at 6)
     - ``FIGURE slot_cycles`` against 24,576/``LANES``; bit-exact output
     - R8
   * - ``test=backpressure``
     - 14 snapshots with 15% input gaps; ``coef_ready`` low for 100 to 800 cycles at a time,
       between bursts of 20 to 250 cycles that are 90% high
     - nothing lost, repeated or changed; output held while not taken
     - S5
   * - ``test=framing``
     - ``snap_last`` early (on beat 600), late (on beat 1,029), missing (then the next snapshot
       ends the resynchronization), each while an earlier slot is in stage C and followed by good
       slots; a stall at beat 500 followed by a disable, the rest of the snapshot, and enable
     - dropped slots and slot numbers of later predictions; restart of the history (predictions
       zero again); FRAME_ERR set, then cleared by W1C; FILL after each case
     - R3, S1, S4
   * - ``test=config``
     - 65,530 one-beat frames while disabled, so the history spans the 16-bit slot wrap; then MU
       change, D0 change, D0 written with its old value, ENABLE off and on, a disable and enable
       back to back, and the same pair while a STEP write is still being transferred
     - predicted slot numbers across the wrap; a restart exactly where the specification asks
       for one (D0 change, ENABLE 0 to 1, RESTART) and none elsewhere; bit-exact output
     - R5, S3
   * - ``test=reset_main``
     - ``rst_n`` alone for 50 ns while a slot is in mid-ingest and another leaves, with beat 0 of
       a new snapshot offered in the first cycle after it; ``rst_n`` falling 0 to 8 ``pclk``
       periods after a WINDOW and CTRL write (16 points a half period apart, ENABLE alternating);
       programming while ``rst_n`` is held low; STATUS read back to back across each of the
       first 17 resets
     - slots in flight lost, slot count from 0, the main copy equal to the APB registers after
       the resend, STATUS while in reset and FILL and SLOT 0 in the 40 reads after it;
       bit-exact output with the D0 and MU written during the reset
     - R2, S2
   * - ``test=reset_apb``
     - ``presetn`` alone for 50 ns with slots in flight and an APB read in the first cycle after
       it; ``presetn`` falling 0 to 8 ``pclk`` periods after a STEP write (16 points); both resets
       together in mid-traffic with both first-cycle accesses
     - APB registers at reset values, the main domain disabled by the reset values while the
       slots past stage A finish; bit-exact output after reprogramming
     - R2, S2
   * - ``test=reset_cross``
     - A: ``rst_n`` low 2.3 us, falling 0 to 1.4 ``pclk`` periods after a WINDOW write (6 points),
       CTRL = 0 written during it and a one-beat frame taken in the second cycle after it. B: the
       same fall with no write, ``rst_n`` low 50 ns (16 points) and 2.0, 3.5 and 5.0 us (6 points
       each), a full snapshot offered from the first allowed cycle. C: ``presetn`` low 1.5 us,
       falling 500 and 800 ``clk`` cycles after a third good slot ends, STATUS read back to back
       from the first cycle after it. D: a framing error 4.5 ns to 503 ns into an APB reset of
       1 us (4 points). ``+case=A`` and so on select cases
     - A: FRAME_ERR = 0, since the main domain holds ENABLE = 0 until the resend. B: that
       snapshot dropped, later slots bit-exact. C: every read 0 or a status that the main domain
       held within the last 40 ``pclk`` cycles, and FILL = 3 from 40 ``pclk`` cycles on. D: FRAME_ERR = 1 within 40 ``pclk`` cycles
       after the reset and kept
     - R2, S2
   * - ``test=apb``
     - unmapped and unaligned addresses, writes to ID, every byte strobe pattern that matters,
       back-to-back transfers, W1C of FRAME_ERR with and without ``apb_pstrb[0]``, STATUS reads
       during traffic and while ``rst_n`` is low, STATUS read back to back across the history
       restart of a framing error on an idle block; a second framing error on the idle block,
       STATUS read back to back from the snapshot on and a W1C of FRAME_ERR in the transfer after
       the first read that shows it set
     - ``apb_pslverr`` and read data of every access; BUSY seen during traffic; FRAME_ERR kept
       through a main-domain reset and cleared during it; FILL never changes between two reads
       that show BUSY = 0; FRAME_ERR = 0 in all 20 reads after that W1C
     - R2
   * - ``test=saturation``
     - 29 snapshots that carry one sample on every port and subband, so that only beam 0 at
       tap 0 is nonzero: 11 small, 4 with a large target at MU = 0, then 11 at full scale with
       MU = 15, then a probe and two more at MU = 0
     - bit-exact output with every weight saturated and an error of about 2^21 before its
       saturation, in both lanes
     -

The weight-bank hazards of R7 and the SRAM use of S1 are checked by assertions in the RTL, which
fire in every run. R1 is covered by the four-state reset simulation, and R4 by the test of the
RTL against the model at every ``LANES``.

Full-scale errors
~~~~~~~~~~~~~~~~~

No plane-wave stimulus drives the weights into saturation, so ``test=saturation`` builds the
sequence of coefficient 0 by hand. We found it with the reference model, and the bench's own
reference checks every output value. Eleven slots of 256 + 256j and four slots of −32,767j at
MU = 0 push every weight to −4 + 4j. MU = 15 then holds the weights (each increment rounds to 0)
while eight slots of 32,767 + 32,767j and three of −32,767 − 32,767j fill the history. The probe
slot (2,000j, at MU = 0) gives an error whose imaginary part is 2^21 + 1,904 before saturation.
A lane that kept the low 16 bits (1,904) instead of the saturated 32,767 would update the weights
by a different amount, and the prediction of that same slot would show it. Coefficient 1 takes
the same sequence in the other lane, and coefficients 16 and 17 take its conjugate and its
product with −j, which bring the error near −2^21 in the imaginary part and near 2^21 in the
real part.

Mutants
-------

The sign-off mutant check draws 50 mutants from the RTL, and a survivor needs either a better
test or the reason why no test can catch it. Three survived the eight original runs, and two of
them are now caught:

* The status crossing's take condition stuck at 1 for FILL makes FILL follow the holding
  register in every ``pclk`` cycle, about two cycles ahead of BUSY and SLOT. After a framing
  error on an idle block, STATUS then shows FILL = 0 with BUSY = 0 before it shows the clear as
  BUSY = 1. The apb run reads STATUS back to back across that restart and fails on it. The check
  rests on the specification alone, because FILL changes only while the block is busy. The reads
  across a main-domain reset do not catch this mutant, because the holding register takes a
  fresh word in the first cycle after the reset, before the APB side sees the reset end.
* Bit 21 of the lane's error difference stuck at 0 in the upper saturation compare is caught by
  the saturation run (see Full-scale errors).

The third, bit 3 of the weight clear address inverted, is an equivalent mutant. The clear writes
zero to every address of a weight bank exactly once, and inverting one address bit only changes
the order of those writes, so no output can differ. It is not tested. With the ten runs, 29 of
the 30 mutants drawn over all modules and all 20 drawn in control logic are caught, and this one
is the only survivor (sign-off's bench, coverage and mutant checks on commit 70a7742).

The apb run also catches a fault outside that draw: the status crossing's take condition with OR in
place of AND (``status_request_seen | ~status_ack``). The APB side then takes the holding register
in every ``pclk`` cycle but the one after it sees the request fall, so the word that carries a
framing error is taken in about five cycles in a row and sets FRAME_ERR in each. A W1C written after
the error has been seen but inside those cycles leaves FRAME_ERR at 1, which the specification does
not allow. The apb run reads STATUS back to back after a framing error on the idle block and writes
the W1C in the transfer after the first read that shows FRAME_ERR = 1, and the read after it must
show 0. The other runs write their W1C later, and they pass on a copy of the RTL with this fault
(see Running it). The other outputs cannot show this fault in a simulation without delays: BUSY,
FILL and SLOT are taken about two ``pclk`` cycles earlier than through the synchronizer, within
every bound that the specification gives, and the sampling of a holding register while it changes,
the hazard that the fault brings to silicon, does not occur there.

Figures and timing
------------------

On the RTL at ``LANES`` = 2 the runs gave these results (commit ca3dc41, ``+verilator+seed+1``,
one run at a time beside a layout run and the sign-off mutant check, each given eight of the
machine's 15 cores; CPU seconds are user time).

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles
     - CPU seconds
     - figures
   * - ``test=workload``
     - 294,296
     - 2.3
     - slot_cycles 7,304, lanes 2, error 0.4504 to 0.0047 (factor 96)
   * - ``test=slow_source``
     - 80,286
     - 0.5
     - slot_cycles 12,154 against 12,288
   * - ``test=backpressure``
     - 170,355
     - 1.6
     -
   * - ``test=framing``
     - 164,287
     - 1.2
     -
   * - ``test=config``
     - 258,599
     - 1.7
     -
   * - ``test=reset_main``
     - 171,723
     - 1.1
     -
   * - ``test=reset_apb``
     - 203,547
     - 1.7
     -
   * - ``test=apb``
     - 38,306
     - 0.3
     -
   * - ``test=saturation``
     - 213,952
     - 2.4
     -
   * - ``test=reset_cross``
     - 233,229
     - 1.5
     -

The ten runs take about 14 s of CPU time together. The convergence factor of the workload run
is far above the reference model's 5.0 on its own channel, because our channel has less noise for
its amplitude. The check uses the model's windows and its threshold.

Readings of the specification
-----------------------------

* A configuration transfer that a main-domain reset cuts is lost, and the resend cannot reach the
  main domain within 16 ``clk`` cycles after the reset ends. So a snapshot whose beat 0 is taken
  in those cycles must be dropped, with or without a transfer in flight, and a one-beat frame that
  also ends in them is judged with the main copy's reset values.
* A restart request clears the history as soon as the earlier slots are done, so FILL reads 0
  after a framing error even before the next good slot.
* A good slot that carries a new D0 restarts the history and becomes its first slot.
* The late ``snap_last`` on beat 1,029 gives one framing error, for the missing one on beat
  1,023. The early one that ends the resynchronization raises no error of its own.
* FILL changes only at a history restart or when a slot enters the history, and BUSY is 1 at
  both. So two STATUS reads in a row that both show BUSY = 0 must show the same FILL. The
  shortest busy period, a clear, lasts 256 ``clk`` cycles (about 30 ``pclk`` cycles), far longer
  than one read.
* Once STATUS has shown MAIN_RESET = 1, a later read must not show a FILL or SLOT from before the
  reset. They read 0 until a new good slot can have reached the history, which takes more than
  the 40 reads that the bench checks.
* One framing error sets FRAME_ERR once (Framing and slot numbers). A read that shows FRAME_ERR
  = 1 ends after the cycle in which that error set it, so a W1C in a later transfer clears it, and
  only a framing error after the W1C's cycle may set it again (Register file, Access rules and
  Where requests meet). With no framing error after it, the reads that follow must show 0.
* ``snap_ready`` may rise one cycle after the main domain leaves reset. While the predictor is
  disabled the bench requires it high from the second cycle on.

Running it
----------

The runs are named by their plusargs, ``+test=NAME``, and ``+slots=N`` changes the length of the
workload, slow-source and backpressure runs. A run builds and starts like this::

    verilator --binary --timing --assert -j 3 -Wno-fatal --top-module csip_tb \
        rtl/*.v tb/models/*.v tb/csip_ref_pkg.sv tb/csip_tb.sv
    obj_dir/Vcsip_tb +test=framing +period_ns=1.16257

The package must come before ``tb/csip_tb.sv`` on the command line. The watchdog stops a run after
3,000,000 ``clk`` cycles (``+watchdog=N`` changes it), and every wait for output has its own
limit.

We saw the bench fail on bad input in three ways: a reference with the NLMS shift one too small,
and one with the D0 window moved by one tap, both failed the workload run at the first nonzero
prediction (slot 8, coefficient 0), and a stand-in design whose ``snap_ready`` ignored the reset
failed the APB run at the first reset.

The checks added for the surviving mutants failed on copies of the RTL with each mutant put in
by hand. The saturation run failed on slot 30, coefficient 1 (0x80001f36 against the reference
0x80001e4a), and the apb run failed with FILL going from 2 to 0 while BUSY read 0. The reads
across a main-domain reset failed in the reset_main run on a copy whose APB side kept FILL and
SLOT through the reset (STATUS 0x00000010 in the first read after it).

The W1C check of the apb run fails on a copy of the RTL with the OR in the status crossing's take
condition: FRAME_ERR = 1 in the first read after the W1C, from each of ``+verilator+seed+1`` to
``+verilator+seed+30``, while the other nine runs pass on that copy (default seed). On the RTL the
apb run passes from the same 30 seeds. A probe that printed the crossing's error output on the
copy showed it high for five ``pclk`` cycles in a row for each error. These runs were built with
Verilator as above, without ``--assert``.
