Run f6: release 1.3, one build from an empty build folder
=========================================================

Run f6 is ``make signoff THREADS=8 RUN_NAME=f6`` in a fresh clone of commit ca3dc41 with an empty
``build/`` and the locked limits folder beside the clone, started at 03:12:53 UTC on 2026-12-28.
Commit ca3dc41 has the RTL, flow and constraints of release 1.2 (3dcf640); it adds one check to
the bench's apb run, a W1C of FRAME_ERR in the transfer after the first read that shows it (test
plan, Mutants). The run had no stop, and ``make`` exited 0 at 07:41:31, 4 h 28 min 38 s after its
start:

::

    SIGNOFF PASS csip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks exit 0 (reports in build/csip/reports/own), sign-off run exit 0

The record check is not applicable in a run with ``--record``, which wrote the run's 16 figures to
``runs/signoff.csv`` (copied here from the clone). The release run on the same build followed
(section Release run).

Stages
------

Stage starts and ends are the times of the timestamped ``make`` log and of the databases in the
clone's ``build/csip/``.

.. list-table::
   :header-rows: 1

   * - stage
     - end (UTC)
     - wall
     - figures
   * - kit views to scan stitching
     - 03:17:46
     - 4.9 min
     - 101,099 cells synthesized
   * - detailed placement and its picture
     - 03:35:31
     - 17.8 min
     -
   * - clock tree
     - 03:49:45
     - 14.2 min
     - 25 clock repeaters, 742 hold buffers, 115,636 instances; ``clk`` spread 28.3 ps on placement
       parasitics, 28.5 ps on global routes, latest register 393.6 ps; SS setup +12.5 ps, FF hold
       +8.8 ps (global routes −46.6 ps and +2.2 ps): every figure as in f5
   * - global route, repaired
     - (inside route; repaired database 04:19:51)
     -
     - 119 slew, capacitance or fanout misses before the repair, none after it; SS setup +6.7 ps,
       SS hold +36.4 ps, FF hold +13.0 ps
   * - detailed route and router check
     - 05:29:52
     - 100.1 min for the stage (the detailed route 04:19:51 to 05:25:50)
     - 0 router violations; the router's check found no marker off its tile edges and 993 on
       them; 117,326 instances
   * - routed views, extracted
     - 05:32:53
     - 3.0 min
     - SS setup +21.1 ps, hold +29.8 ps; FF setup +295.6 ps, hold +5.9 ps; 108,885 placed cells
       besides fill, taps and macros
   * - ECO round 1, repair
     - 05:35:52
     - 3.0 min
     - 3 SRAM clock pins outside 18 to 42 ps, 4 SRAM clock chain buffers swapped in place; FF port
       reference 2.3 ps behind the register mean; hold repaired at 3 registers under 10 ps and 2
       inputs under 12.3 ps, 4 slew, capacitance or fanout misses repaired; 8 cells changed, 18
       nets with new guides
   * - ECO round 1, detailed route of every signal net from its guides
     - 06:33:26
     - 57.6 min (the router 51.6 min, peak 34.6 GB)
     - 110,518 signal nets routed again; markers 16,377, 1,167, 445, 14 and 0 after iterations 0
       to 4; on global-route estimates SS setup +6.7 ps, FF hold +13.0 ps
   * - ECO round 1, router check and extraction
     - 06:37:48
     - 4.4 min
     - router check clean after 0 reroutes, 992 markers on tile edges not counted; extracted: SS
       setup +34.1 ps, hold +29.3 ps; FF setup +296.0 ps, hold +10.7 ps; no slew, capacitance or
       fanout miss
   * - ECO round 2 and final views
     - 06:42:51
     - 5.1 min
     - nothing to repair (one SRAM clock pin outside 18 to 42 ps, ``u_history.g_bank[5]`` at 16.2
       ps at SS, left as it was; inputs' FF hold +14.0 ps against the floor of 12.4 ps); final: 108,891
       placed cells besides fill, taps and macros
   * - hand-off views
     - 06:48:01
     - 5.2 min
     - 22 files in the manifest, run f6, commit ca3dc41
   * - own checks, then the sign-off run with ``--record``
     - 07:41:31
     - 53.5 min
     - every own check passed (06:48:01 to 07:01:42); ``SIGNOFF PASS`` (below)

The ECO stage took 70.0 minutes (05:32:53 to 06:42:51) with one timing round, against 60.4
minutes in f5: the router's iterations took 51.6 minutes here and 44.0 there.

Sign-off figures
----------------

From sign-off's report of the run (``build/signoff/csip/report.json`` in the clone):

- Slack, both modes: setup at SS +34.1 ps in ``func`` (``g_lane[1].u_lane.sample_q[8]`` to
  ``part_ir_high[15]``), +740.3 ps in ``shift``; hold at FF +10.7 ps
  (``u_out_merge.g_row[3].source_data[59]`` to the scan input of
  ``g_lane[1].u_lane.shift_mem[4][1]``), at TT +17.5 ps, at SS +29.3 ps, the same in both modes.
- Gate-level simulation: each of the ten bench runs, the apb run with its W1C check among them,
  passes on the synthesized and on the final netlist from three random starts and from all ones
  (20 of 20).
- Equivalence: 101 outputs, 10,237 registers' next states, clocks and resets and 1,800 macro
  inputs proved equal to the synthesized netlist (with ``scan_en`` = 0); the rtl check passes,
  with 9 of 32,630 compare points resting on 20,000 random cycles.
- Electrical: no pin over a limit; worst data slew 149.1 ps at SS, 105.8 ps at TT, 91.3 ps at FF
  (limit 160 ps). Clocks: worst clock pin slew 47.3 ps at TT; ``clk`` port skew 11.3 ps at SS.
- Routing: 0 violations, 0 opens and shorts over 110,569 signal nets; DRC deck clean on its
  112 windows; LVS check clean.
- Power 152.2 mW on ``test=workload`` at TT; static IR drop 1.14% (7.99 mV) on VDD, 1.06% on VSS.
- Mutants 29 of 30 caught (survivor 27, the known equivalent one) and 20 of 20 control mutants;
  lines 93.8%, branches 95.5%.
- Goals: slot cycles times lanes 14,608 (at most 24,576); die 54,048 um² (at most 54,050).

Own checks (``build/csip/reports/own``): SLVT 1.6% (1,700 of 108,891 placed instances); placed
size 108,891 against the planned 109,000; ``clk`` insertion mean 349.8 ps at SS (332.9 to 373.0),
skew 40.1 ps at SS and 28.1 ps at FF; SRAM clock pins 16.2 to 38.2 ps ahead of the register mean
at SS and 25.8 to 41.7 ps at FF; worst clock-network pin 53.7 ps at SS (``sram_clk_5_stage_1/A``),
47.7 ps at TT, 47.9 ps at FF, in both modes, of 13,845 pins; scan shift through every chain,
12,483 bits checked, 0 errors; hold buffers 1,605, of which 210 on scan paths.

Against run f5 and the targets set for release 1.2
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - f5 (release 1.2)
     - release 1.2 target
     - f6
   * - ``make signoff THREADS=8`` from a clean clone, wall time
     - not measured (two parts)
     - at most 4 h 30 min
     - 4 h 28 min 38 s: met
   * - ECO stage with its checks and extraction
     - 60.4 min, one timing round
     - at most 60 min, at most one timing round
     - 70.0 min, one timing round: the round count met, the time missed by 10.0 min
   * - setup at SS, hold at FF, sign-off, both modes
     - +26.2 ps, +10.3 ps
     - at least +20 ps, at least +10 ps
     - +34.1 ps, +10.7 ps: met
   * - SRAM clock pins ahead of the registers, SS and FF
     - 18.4 to 39.0 ps
     - 13 to 47 ps
     - 16.2 to 41.7 ps: met
   * - ``clk`` skew and insertion (own checks)
     - 40.3 ps, 371.3 ps
     - at least 3 ps inside 58 ps and 400 ps
     - 40.1 ps, 373.0 ps: met
   * - hold buffers, every stage counted
     - 1,616, 206 on scan paths
     - at most 2,750, at most 400 on scan paths
     - 1,605, 210 on scan paths: met

Found in this run
-----------------

- **Two builds of the same design inputs differ.** f5 and f6 built the same RTL, flow and
  constraints at the same thread count, f5 through its routed views at a642c95. Every figure of
  the tree stage that the make logs print is the same in both. They part in the routing stage: on
  the repaired global routes f5 read SS setup +6.6 ps and FF hold +13.9 ps, f6 +6.7 and +13.0 ps;
  routed and extracted, f5 +24.5 and +5.8 ps, f6 +21.1 and +5.9 ps; after the ECO, f5 +26.2 and
  +10.3 ps, f6 +34.1 and +10.7 ps. Where in the routing stage they first part was not examined.
- The ECO round's full detailed route took 51.6 minutes of the router against 44.0 in f5, with
  nothing else running beside it in f6; the ECO stage missed its 60 minutes by 10.0.
- One SRAM clock pin (``u_history.g_bank[5]``, 16.2 ps ahead at SS) stays under the ECO's own
  window of 18 to 42 ps after the round; the second round found nothing it could change there.
  It is inside the specification's 10 to 50 ps, and the own check passed.

Release run
-----------

::

    signoff run signoff/csip.toml --release -j 8 --out /var/cache/csip-r15/release
    (07:41:31 to 08:17:36)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run compared the figures just recorded with the build (the record check) and passed
every other check again, the lock check among them.

Not run or not checked
----------------------

- Beside the run, before its routing stage, at eight threads: a CI run (``.ci/run`` with an empty
  ``HOME``) in a fresh clone of 8f50167, which ended "7 passed, 0 failed" (03:16:26 to about
  03:55; bench 447 s, flow 1,515 s, early 99 s), and sign-off's lock, design, bench, coverage and
  mutant checks on the working tree of ca3dc41 (all passed).
- The kept error bit of the APB side's status (a word whose request rises while the APB domain is
  in reset) is reached by no bench run, so neither the bench nor the gate-level runs exercise it.

The final layout is the README's picture (``doc/layout_routed.png``, copied from the clone's
``build/csip/layout_final.png``).
