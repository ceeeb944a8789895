Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults they could show. A second round of
cases came later from a reading of the plan and the requirements. Every case that held for the
plan is listed here with the fix that the specification now carries and the test or run that
covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flops behind an RTL clock gate miss the synchronous reset. With the lane gates closed at
       power-up, registered SRAM enables keep their power-up values and can write the weight
       banks after the clear, and ``coef_valid`` can stay high through reset.
     - high
     - The domain reset forces every clock gate open, and the SRAM wrapper holds ``ce_in`` and
       ``we_in`` low in reset.
     - four-state reset simulation (``make test-xcheck``)
   * - R2
     - Configuration is lost or APB stalls around a reset of one domain. ``rst_n`` alone leaves
       the main copy at reset values while APB still reads ENABLE = 1, and programming while
       ``rst_n`` is low waits for an acknowledge that never comes.
     - high
     - APB accepts writes at once; a dirty flag and a four-phase transfer from a stable holding
       register; the main side acknowledges at once; the APB side resends after the main domain
       leaves reset and sends reset values after its own reset.
     - bench runs ``test=reset_main``, ``test=reset_apb`` and ``test=reset_cross``
   * - R3
     - A partial or misframed snapshot is never recovered: beats 0 to 499 followed by a new
       snapshot shift every later slot by 500 beats, and an early ``snap_last`` sends stale
       transpose words into the history.
     - high
     - The beat count restarts after every ``snap_last``; a misframed snapshot is dropped before
       stage B with a sticky error and a history restart; clearing ENABLE discards a partial
       snapshot.
     - bench run ``test=framing``
   * - R4
     - The weight address overflows the 256-word macro at ``LANES`` = 2 (c = 0 and c = 256 share
       weights, banks 2 and 3 are never used).
     - high
     - Bank = 2·(m div 128) + (k div 2) and address = (m mod 128)·2 + (k mod 2), m = c div
       ``LANES``.
     - RTL against the model at ``LANES`` = 2, 4 and 6 (``make test-lanes``); RTL assertion on
       unique weight addresses
   * - R5
     - The history ring breaks at the 16-bit slot wrap (2^16 mod 12 = 4), and a D0 change or a
       re-enable mixes windows in the history for eleven slots.
     - medium
     - A separate 0-to-11 ring pointer; a D0 change and ENABLE going to 1 restart the history.
     - bench run ``test=config``
   * - R6
     - The NLMS update rounds to zero: with x = 4,096, e = 2,048 and P = 2^27 the increment
       2^23 >> 27 is 0, so the predictor never adapts.
     - high
     - Weights with 13 fraction bits and a shift of μ + ⌊log2 P⌋ − 13, left where negative, with
       rounding and saturation.
     - bench run ``test=workload`` (prediction error falls by the stated factor); model self-test
   * - R7
     - Two taps per weight word collide on the single port: a per-tap read-modify-write needs a
       read and a write in one cycle, and the second tap's write undoes the first.
     - medium
     - One read and one write per word per update pass, both taps updated together, write-back
       within seven cycles.
     - RTL assertions in the lane, fired in every bench run
   * - R8
     - Throughput holds only for a burst source: at one beat every six cycles stage A takes 6,139
       cycles and the period is 7,163 cycles.
     - high
     - Input contract: a snapshot's beats arrive within 5,000 cycles at ``LANES`` = 4; the period
       is B + max(A, C) plus fill.
     - bench runs ``test=workload`` and ``test=slow_source``, each printing ``FIGURE slot_cycles``
   * - R9
     - The plan's own estimate (67,000 cells at four lanes) points to ``LANES`` = 2, and the rule
       compared synthesized cells with placed instances.
     - medium
     - A placed estimate for each allowed ``LANES``, from the first synthesis at four lanes. The
       specification plans 109,000 placed cells within 10%, derived from sign-off run so1
       (section Planned size).
     - synthesis runs s1 and s2 (runs, First synthesis and the lane count). Run f1 placed
       109,738 cells, inside the band (own placed-size check).
   * - R10
     - The floorplan did not fit: nine single-function columns and their channels need 250 um of a
       240 um core, and the stated core gave 57.8% rather than 56%.
     - medium
     - Core from the measured area at 56%; eight mixed columns of three in data-flow order;
       non-lane logic in the south band.
     - run p1 (runs, First placements) and the floorplan check in CI
   * - R11
     - The register-to-register budget left out clock to output and setup (about 965 ps with LVT
       flops, not 1,060), so a one-stage complex product and accumulate misses by about 100 ps.
     - medium
     - Multipliers in two stages, with the accumulate in its own stage.
     - run f1: setup WNS +39.9 ps at SS in the flow's final timing (extracted, with OCV and
       uncertainty)
   * - R12
     - SRAM clock pins (25 fF) break the 60 ps clock slew limit from ordinary leaves, and their
       50 ps input hold at FF needs 600 to 1,200 buffers without delay cells.
     - medium
     - The SRAMs get their own branch with a strong leaf near each pin, arriving about 30 ps
       before the register leaves.
     - run f1 (own SRAM clock check): every SRAM clock pin 12.8 to 31.9 ps ahead of the register
       mean at SS and 25.9 to 37.5 ps at FF, with slews of 25.3 to 30.1 ps at SS. None of the
       4,971 hold buffers is at an SRAM input. Run f4: 8 of its 5,512 hold buffers drive SRAM
       inputs directly, and about 260 more reach them through logic (run record of f4's hold
       buffers).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A history clear can run while stage C still reads the banks. At ``LANES`` = 4, slot n
       starts stage C, slot n+1 ends early at beat 500, and the clear that the drop requests
       zeroes the history under the last 2,700 cycles of slot n and meets lane reads on the
       single ports.
     - high
     - A clear starts only when stages B and C of every earlier slot have ended, and the next
       stage B waits for it.
     - bench run ``test=framing`` (drop during stage C); RTL assertion on SRAM use during the
       clear
   * - S2
     - A 4.65 ns ``rst_n`` pulse can fall between two ``pclk`` edges, so the APB side never sees
       the main domain in reset and never resends ENABLE.
     - high
     - The minimum ``rst_n`` low time is 50 ns, which covers the ``pclk`` synchronizer and a
       handshake return.
     - bench runs ``test=reset_main`` and ``test=reset_apb`` at the minimum length
   * - S3
     - A disable quickly followed by an enable is lost when both writes land during one
       transfer, so the predictor does not restart.
     - medium
     - A RESTART bit in the transferred word, set by any write that clears ENABLE and held until
       a transfer carries it.
     - bench run ``test=config`` (back-to-back writes)
   * - S4
     - Slot numbers are undefined after a dropped snapshot, so predictions can carry the wrong
       slot.
     - medium
     - Slots are counted as frames ended by ``snap_last`` or by 1,024 beats, whichever comes
       first, and the count returns to 0 only at reset.
     - bench run ``test=framing``
   * - S5
     - No stall rule links output backpressure to the statically scheduled lanes, so results
       are overwritten, or the lanes break if stalled mid-group.
     - high
     - Every lane starts a group only when the output merge has reserved room for all of the
       group's results; a started group never stalls.
     - bench run ``test=backpressure``
