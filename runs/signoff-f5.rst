Run f5: release 1.2, the mended crossings
=========================================

Run f5 is ``make signoff THREADS=8 RUN_NAME=f5`` in a fresh clone of commit a642c95 (the crossings
that hold their acknowledge high in the receiving domain's reset) with an empty ``build/`` and the
locked limits folder beside the clone, started at 08:08:39 UTC on 2026-12-27. It is the first
routed build with the tree-order scan restitch, the routing stage's 15 ps hold margin and the
selective ECO.

It ran in two parts in the same clone:

- 08:08:39 to 14:06. Every stage through the routed views passed. The ECO's first round repaired
  its few endpoints, but its detailed route, started on the routed wires, stopped with DRT-1231 (a
  pin without access point) in three attempts, each on a different untouched pin, and the fourth
  attempt ended with the session. The clone was fast-forwarded in this part to 70a7742 (08:53) and
  c9bb603 (12:08), commits that change only the bench, its list in ``design.json`` and documents.
- From 15:03:36, after the clone was fast-forwarded to 3dcf640, whose ECO routes every signal net
  again from its guides, ``make signoff THREADS=8 RUN_NAME=f5`` ran again in the clone. Every stage
  through the routed views found its inputs unchanged (their content is the same at a642c95 and
  3dcf640), so ``make`` ran the ECO and every later stage, and it exited 0 at 16:44:42:

::

    SIGNOFF PASS csip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks exit 0 (reports in build/csip/reports/own), sign-off run exit 0

The record check is not applicable in a run with ``--record``, which wrote the run's 16 figures to
``runs/signoff.csv`` (copied here from the clone). Then, on the same build, in the clone:

::

    signoff run signoff/csip.toml --release -j 8 --out /var/cache/csip-r14/release
    (16:48:25 to 17:14:17)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run compared the figures just recorded with the build (the record check) and passed
every other check again, the lock check among them.

So the build was not one uninterrupted run: the stages through the routed views ran once, from
08:08:39 to 10:47:11, and the ECO and later stages at 3dcf640. The stage times below add up to
4 h 19.6 min; that is a sum, not a measured wall time from a clean checkout.

Stages
------

Stage ends are the times of the stage stamps and reports in the clone's ``build/csip/``.

.. list-table::
   :header-rows: 1

   * - stage
     - end (UTC)
     - wall
     - figures
   * - synthesis to scan stitching
     - 08:14:17
     - 5.6 min
     - 101,099 cells synthesized; 10,237 flops swapped to SDFH
   * - detailed placement
     - 08:36:46
     - 22.5 min
     - 112,206 instances, 59.0%, setup +1.4 ps (placement parasitics)
   * - clock tree
     - 08:51:26
     - 14.7 min
     - 25 clock repeaters, 742 hold buffers, 115,636 instances; chains restitched in the order of
       the tree with 675 links between leaves and 26,411 um of scan wire (33,972 um before);
       ``clk`` spread 28.3 ps on placement parasitics, 28.5 ps on global routes, latest register
       393.6 ps; worst clock-network pin 64.6 ps on global routes (``sram_clk_trunk_0_net``);
       SS setup +12.5 ps, FF hold +8.8 ps (global routes −46.6 ps and +2.2 ps)
   * - global route, repaired
     - (inside route)
     -
     - before repair SS setup −52.6 ps, FF hold +5.7 ps, 117 slew, capacitance or fanout misses;
       after it SS setup +6.6 ps, SS hold +36.4 ps, FF hold +13.9 ps, none; 868 hold buffers
   * - detailed route and router check
     - 10:43:36
     - 112.2 min for the stage (the global route and its repair about 37 min)
     - 0 router violations; the router's check found no marker off its tile edges and 964 on
       them; 117,342 instances
   * - routed views, extracted
     - 10:47:11
     - 3.6 min
     - SS setup +24.5 ps, hold +27.4 ps; FF setup +302.7 ps, hold +5.8 ps; 108,901 placed cells
       besides fill, taps and macros
   * - ECO round 1, repair (first part)
     - 10:51:17
     - 4.1 min
     - 5 SRAM clock pins outside 18 to 42 ps, 7 SRAM clock chain buffers swapped in place; FF port
       reference 2.8 ps behind the register mean; hold repaired at 4 registers under 10 ps and 3
       inputs under 12.8 ps (6 hold buffers), 4 slew buffers; 11 cells changed, 73 beside them,
       169 nets to reroute
   * - ECO round 1, route attempts at c9bb603 (replaced)
     - 14:06
     - 3 h 15 min from 10:51:17; stops at 11:20:35, 12:16:08 and 13:16:29, a fourth attempt unfinished
     - each a pass of the router over the whole block at 32 to 34 GB, started on the routed wires
       with about 1,900 markers after its first iteration (1,100 of them M1 spacing) that no fresh
       check of the database found; stops on pins without access at
       ``u_beam_dft.g_pol[0].stage2_out_im[2]$_DFFE_PP_/SE`` (iteration 0),
       ``u_transpose.rd_data[44]$_DFF_P_/D`` and ``u_delay_dft.g_pol[1].stage2_im_line[126]$_DFF_P_/SE``
       (iteration 2); the pin access step of each reported no pin without access
       (``#stdCellPinNoAp = 0``). These databases were left unused.
   * - ECO round 1 at 3dcf640, repair
     - 15:06:31
     - 2.9 min
     - as the first part's repair: 7 SRAM clock chain buffers swapped in place, hold repaired at 4
       registers under 10 ps and 3 inputs under 12.8 ps, 3 slew misses repaired; 11 cells changed,
       23 nets with new guides
   * - ECO round 1, detailed route of every signal net from its guides
     - 15:55:27
     - 48.9 min (the router's iterations 44.0 min, at 31 to 34 GB)
     - 110,533 signal nets' wires destroyed; markers 16,262, 1,027, 417, 4 and 0 after iterations
       0 to 4 (routing stage: 16,235, 1,061, 469, 6, then 1, 1 and 0); on global-route estimates
       SS setup +6.6 ps, FF hold +13.9 ps
   * - ECO round 1, router check and extraction
     - 16:00:16
     - 4.8 min
     - router check clean after 0 reroutes, 975 markers on tile edges not counted; extracted: SS
       setup +26.2 ps, hold +30.3 ps; FF setup +304.2 ps, hold +10.3 ps; no slew, capacitance or
       fanout miss
   * - ECO round 2 and final views
     - 16:04:00
     - 3.7 min
     - nothing to repair: no SRAM clock pin outside 18 to 42 ps, inputs' FF hold +14.1 ps against
       the floor of 12.9 ps; final: SS setup +26.2 ps, hold +30.3 ps; FF setup +304.2 ps, hold
       +10.3 ps; 108,911 placed cells besides fill, taps and macros
   * - hand-off views
     - 16:08:59
     - 5.0 min
     - 22 files in the manifest, run f5, commit 3dcf640; every netlist of the run on the approved
       list (synthesis 101,099 instances, final 108,911 placed cells besides physical-only ones and
       macros); 16 scan chains (15 on ``clk``, one of 86 flops on ``pclk``), 10,237 flops
   * - own checks, then the sign-off run with ``--record``
     - 16:44:42
     - 35.7 min
     - every own check passed; ``SIGNOFF PASS`` (below)

The ECO stage took 60.4 minutes (15:03:39 to 16:04:00) with one timing round.

Sign-off figures
----------------

From sign-off's report of the run (``build/signoff/csip/report.json`` in the clone):

- Slack, both modes: setup at SS +26.2 ps in ``func`` (``g_lane[1].u_lane.sample_q[8]`` to
  ``part_ir_high[15]``), +742.6 ps in ``shift``; hold at FF +10.3 ps (``u_seq.c_slot[3]`` to the
  scan input of ``u_ingest.slot_count[13]``), at TT +18.4 ps, at SS +30.3 ps, the same in both modes.
- Gate-level simulation: each of the ten bench runs, ``test=reset_cross`` among them, passes on
  the synthesized and on the final netlist from three random starts and from all ones (20 of 20).
- Equivalence: 101 outputs, 10,237 registers' next states, clocks and resets and 1,800 macro
  inputs proved equal to the synthesized netlist (with ``scan_en`` = 0); the rtl check passes,
  with 9 of 32,630 compare points resting on 20,000 random cycles.
- Electrical: no pin over a limit; worst data slew 150.9 ps at SS, 105.1 ps at TT, 93.6 ps at FF
  (limit 160 ps). Clocks: worst clock pin slew 45.3 ps at TT; ``clk`` port skew 12.4 ps at SS.
- Routing: 0 violations, 0 opens and shorts over 110,589 signal nets; DRC deck (258 rules) clean;
  LVS check clean.
- Power 152.2 mW on ``test=workload`` at TT; static IR drop 1.14% (7.99 mV) on VDD, 1.06% on VSS.
- Mutants 29 of 30 caught (survivor 27, the known equivalent one) and 20 of 20 control mutants;
  lines 93.8%, branches 95.5%.
- Goals: slot cycles times lanes 14,608 (at most 24,576); die 54,048 um² (at most 54,050).

Own checks (``build/csip/reports/own``): SLVT 1.6% (1,706 of 108,911 placed instances); placed
size 108,911 against the planned 109,000; ``clk`` insertion mean 348.3 ps at SS (331.1 to 371.3),
skew 40.3 ps at SS and 28.3 ps at FF; SRAM clock pins 18.4 to 35.2 ps ahead of the register mean at
SS and 25.7 to 39.0 ps at FF; worst clock-network pin 52.5 ps at SS (``sram_clk_20_stage_1/A``),
46.5 ps at TT, 45.8 ps at FF, in both modes, of 13,845 pins; scan shift through every chain,
12,483 bits checked, 0 errors; hold buffers 1,616, of which 206 on scan paths.

Against run f4 and the targets set for release 1.2
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - f4 (release 1.1)
     - release 1.2 target
     - f5
   * - hold buffers in the final netlist, every stage counted (``flow/checks/hold_buffers.py``)
     - about 5,500
     - at most 2,750, at most 400 on scan paths
     - 1,616, 206 on scan paths: met
   * - ECO stage with its checks and extraction
     - 3 h 46 min, two timing rounds and a third
     - at most 60 min, at most one timing round
     - 60.4 min, one timing round: the round count met, the time missed by 0.4 min
   * - ``make signoff THREADS=8`` from a clean clone, wall time
     - 6 h 16 min
     - at most 4 h 30 min
     - not measured: the build ran in two parts; its stages add up to 4 h 19.6 min
   * - placed cells
     - 113,145
     - fewer
     - 108,911: met
   * - power on the workload at TT (sign-off)
     - 152.6 mW
     - lower
     - 152.2 mW: met
   * - setup at SS, hold at FF, sign-off, both modes
     - +31.8 ps, +11.0 ps
     - at least +20 ps, at least +10 ps
     - +26.2 ps, +10.3 ps: met
   * - SRAM clock pins ahead of the registers, SS and FF
     - 17.6 to 49.1 ps
     - 13 to 47 ps
     - 18.4 to 39.0 ps: met
   * - ``clk`` skew and insertion (own checks)
     - 36.2 ps, 388.8 ps
     - at least 3 ps inside 58 ps and 400 ps
     - 40.3 ps, 371.3 ps: met

The flow's own final extraction and sign-off read the same FF hold (+10.3 ps); in f4 they parted
by 2.1 ps.

Found in this run
-----------------

- **An ECO route started on the routed wires does not converge here.** With 11 changed cells and
  23 nets to rewire, each attempt swept the whole block in every 23-minute iteration, met about
  1,900 markers that no fresh check of the database found, and stopped on an untouched pin without
  access. Routing every signal net again from its guides (3dcf640) started the router as in the
  routing stage and routed clean in five iterations, in less time than one of the failed attempts
  took to its stop.
- **The stops come from the routed wires, not from the changes.** Two probes after the run, each
  ``detailed_route -droute_end_iter 1`` in a session of its own at eight threads on the clone's
  databases (not part of the flow): on the ECO's repair database at 3dcf640, whose only nets
  without wires are the 23 of the changed cells, all over 50 um from the pin, the router counted
  714 markers at 30% of iteration 0 and stopped after about 9 minutes with DRT-1231 at
  ``u_beam_dft.g_pol[0].stage2_out_im[2]$_DFFE_PP_/SE`` (a flop at (50.65, 20.79) um), the pin of
  attempt 1; on the routing stage's own ``5_route.odb``, with no change at all, it counted 702
  markers at 30% and stopped at the same pin. So a detailed route started on wires that this
  router wrote and the database kept does not start clean here. Why (for instance, access points
  chosen anew in a new session that the old vias on the pins then block) was not examined.
- The full route moved timing only a little: FF hold went from +13.9 ps on the round's
  global-route estimate to +10.3 ps extracted, SS setup from +24.5 to +26.2 ps, and the second
  round found nothing to repair. Every ECO round now costs a full detailed route (44 minutes of
  the router here), however small the round.
- The routing stage's 15 ps hold margin with 8 ps more at the SRAM clock pins left FF hold at
  +5.8 ps on the routed extraction (f4: −1.3 ps), so the first ECO round was small but not empty.
  The repaired global routes had +13.9 ps, so 8.1 ps went in routing; which endpoints lost it was
  not examined.

Hold buffers
------------

Counted by ``flow/checks/hold_buffers.py`` on the routed netlist before the ECO, by hand after
the routing stage of the first part (its tree and routing stages' netlists written by
``flow/checks/stage_netlist.tcl``):

::

    total                    1221     1610   742    868            0
    CHECK PASS: hold buffers 1610 (limit 2750), 206 on scan paths (limit 400)

The own check of the final netlist (``make check-hold-buffers`` in the sign-off run) counted
1,616: the ECO's six hold buffers on top.

Not run or not checked
----------------------

- No build of 3dcf640 has run from an empty ``build/`` to the end without a stop. Runs rebuild
  alike only in part (runs table, run rb1), so another clean build may give other figures.
- Beside the first part, at two to four threads: sign-off's lock, design, bench, coverage and
  mutant checks at 70a7742 (all passed), its crossings check on the floorplan database and its
  early run on the stitched database (passed), the four-state reset check, RTL against the model at
  ``LANES`` = 2, 4 and 6, and a CI run in a fresh clone of c9bb603 ("7 passed, 0 failed"). Beside
  the second part's release run: a CI run (``.ci/run`` with an empty ``HOME``) in a fresh clone of
  3dcf640, 16:48:28 to 17:14:42, which ended "7 passed, 0 failed" (bench 345 s, flow 1,076 s,
  early 58 s) and left the checkout unmodified.
- The kept error bit of the APB side's status (a word whose request rises while the APB domain is
  in reset) is reached by no bench run, so neither the bench nor the gate-level runs exercise it.

The routed layout before the ECO (``build/csip/routed/layout_final.png``, copied here):
`layout-f5-routed.png <layout-f5-routed.png>`_. The final layout is the README's picture
(``doc/layout_routed.png``).
