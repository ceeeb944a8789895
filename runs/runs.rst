Runs
====

Each row is one run of the flow, and every run has a name of its own. The sign-off runs so1 and
so2 are called s1 and s2 in the commits up to release 1.0, where those names also belong to the
first two synthesis runs. Figures come from the tool's own reports of that run. Timing before
placement is an unplaced check with ideal clocks at SS. The tree trials w1a to w1j, w2a to w2l and w3a stop before
or in the tree stage and were judged on clock figures alone, which their rows give under the stage
reached. The hold trials h2a, h2b, h3 and e1 start from run f4's placed or routed database and were
run stage by stage outside make.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - s1
     - 377a1ae
     - synthesis, ``LANES`` = 4
     - −162 (unplaced)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,907
     - synth-lanes
   * - s2
     - 6b55c1c
     - synthesis, ``LANES`` = 2
     - −107 (unplaced)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,489
     - synth-lanes
   * - s3
     - 8c5c24f
     - synthesis, speed script
     - −101 (unplaced)
     - −3,666
     - n/a
     - n/a
     - n/a
     - 11,614
     - synth-lanes
   * - s4
     - 8c5c24f
     - synthesis, area script
     - +369 (unplaced)
     - 0
     - n/a
     - n/a
     - n/a
     - 11,914
     - synth-lanes
   * - p0
     - 8c5c24f
     - detailed placement, no setup repair
     - −473.8
     - −767,531
     - n/a
     - n/a
     - n/a
     - 14,355
     - place-p1
   * - p1
     - 3188f32
     - detailed placement with setup repair
     - −17.0
     - −365
     - n/a
     - n/a
     - n/a
     - see record
     - place-p1
   * - c1
     - 3287424
     - clock tree and repair
     - +6.6
     - 0
     - +7.4 (FF)
     - n/a
     - n/a
     - see record
     - cts-c1
   * - r1
     - 3287424
     - detailed route
     - +5.6 (global route)
     - 0
     - +5.2 (FF, global route)
     - 0
     - 16 (router)
     - see record
     - route-r1
   * - full1
     - 3287424
     - sign-off run on r1's routed database
     - −11.3
     - −11.3
     - −2.7 (FF)
     - 0
     - 16 (router), 0 judged DRC
     - 13,889
     - signoff-full1
   * - p2
     - dca970b
     - detailed placement from a clean checkout (CI steps), ports buffered, columns gapped
     - +3.4
     - 0
     - n/a
     - n/a
     - n/a
     - see p1
     - place-p1
   * - p3
     - 1d93f5a
     - detailed placement of the frozen RTL, ports buffered, columns gapped
     - +2.2
     - 0
     - n/a
     - n/a
     - n/a
     - 12,280 (synthesis)
     - cts-c2
   * - c2
     - 1d93f5a
     - clock tree with ``-balance_levels`` and trunk registers moved, then repair
     - +9.8
     - 0
     - +7.7 (FF)
     - n/a
     - n/a
     - see record
     - cts-c2
   * - c3
     - trial on 1d93f5a
     - c2 with buffer chains ahead of early clock gates (not kept)
     - +10.6
     - 0
     - +7.4 (FF)
     - n/a
     - n/a
     - see record
     - cts-c2
   * - so1 route
     - 3d443a5
     - clean checkout: placement p3, tree c2, detailed route, extracted
     - +19.9
     - 0
     - −4.8 (FF)
     - 0
     - 0 (router)
     - see record
     - signoff-so1
   * - so1
     - 3d443a5, ECO 366c405
     - clean checkout: ECO (1,285 hold buffers), final views, own checks, sign-off
     - +20.5
     - 0
     - +9.3 (FF)
     - 0
     - 0 (router), 0 judged DRC
     - 13,904
     - signoff-so1
   * - so2
     - 1c600cf
     - sign-off again on so1's database with the pending list updated (``SIGNOFF OPEN``, rtl open)
     - +20.5
     - 0
     - +9.3 (FF)
     - 0
     - 0 (router), 0 judged DRC
     - 13,904
     - signoff-so1
   * - p4
     - a9b15f2
     - detailed placement of the RTL with shared registers; rtl check on its stitched database passes
     - −0.9
     - −0.9
     - n/a
     - n/a
     - n/a
     - 12,222 (synthesis)
     - rtl-p4
   * - c4
     - fbc624e
     - tree with regional gates, SLVT buffers, leaf balance and SRAM chains on global routes (global-route parasitics)
     - −41.6
     - −5,085
     - −2.0 (FF)
     - n/a
     - n/a
     - see record
     - cts-c4
   * - f1 route
     - fbc624e
     - clean checkout: shared-register RTL, frozen outline, tree c4, detailed route, extracted
     - +35.7
     - 0
     - −21.2 (FF)
     - 0
     - 0 (router)
     - see record
     - signoff-f1
   * - f1
     - 4f9ef84, sign-off at 9adc7ed
     - clean checkout: ECO with clock corrections (47 delay buffers, 1,467 hold buffers), own checks, ``SIGNOFF PASS``
     - +39.9
     - 0
     - +3.8 (FF)
     - 0
     - 0 (router), 0 judged DRC
     - 13,985
     - signoff-f1
   * - release 1.0
     - 9adc7ed
     - ``signoff run --release`` on the build of f1 (``SIGNOFF PASS``, 28 checks)
     - +39.9
     - 0
     - +3.8 (FF)
     - 0
     - 0 (router), 0 judged DRC
     - 13,985
     - release-1.0
   * - w1a
     - trial on f1's placement
     - tree trial before leaf balance, repeaters (BUFx12 SLVT) at each group's centre. Latest ``clk`` register 523.6 ps, worst clock net 45.2 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w1
   * - w1b
     - trial on f1's placement
     - tree trial before leaf balance, repeaters halfway to each group's centre. Latest ``clk`` register 505.4 ps, worst clock net 47.9 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w1
   * - w1c
     - trial on f1's placement
     - tree trial before leaf balance, repeaters aimed at 70 ps, one round. Latest ``clk`` register 464.5 ps, worst clock net 67.6 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w1
   * - w1d
     - trial on f1's placement
     - tree trial before leaf balance, 12 clock nets on a 0.048 um wide rule. Latest ``clk`` register 401.0 ps, worst clock net 89.9 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w1
   * - w1e
     - trial on f1's placement
     - tree trial before leaf balance, w1d with nets still over 45 ps widened to 0.096 um. Latest ``clk`` register 390.4 ps, worst clock net 71.5 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w1
   * - w1f
     - 0344e8c (tree script) on f1's placement
     - tree trial before leaf balance, three widths and BUFx16f drivers. Latest ``clk`` register 369.5 ps, worst clock net 55.7 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w1
   * - w1g
     - 7868b87 (first release 1.1 attempt)
     - tree stage stopped: GRT-0228 in the full global route after widening and a leaf balance on global routes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w1
   * - w1h
     - trial script on f1's placement
     - widening, then leaf balance on placement parasitics; full global route stopped with GRT-0228
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w1
   * - w1i
     - trial script on f1's placement
     - w1h with the rule taken off 675 leaf delay nets; GRT-0228 again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w1
   * - w1j
     - 95ff79a (tree script) on f1's placement
     - leaf balance, then widening; full global route passes. ``clk`` 309.8 to 374.9 ps, worst clock net 62.5 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w1
   * - rb1
     - 8c7ff7a
     - second build of release 1.0 in a fresh clone, global route repaired
     - +4.5 (global route)
     - 0
     - +17.3 (SS, global route)
     - 0
     - n/a
     - n/a
     - repeat-rb1
   * - f2
     - 9c1f491
     - release 1.1 candidate from a clean clone; routed and extracted, killed for memory in the second ECO round (no verdict)
     - +15.0 (SS, routed, before the ECO)
     - 0
     - −3.0 (FF, routed, before the ECO)
     - 0
     - 0 (router); router check clean
     - n/a
     - signoff-f2
   * - f3
     - 10c10b6
     - release 1.1 candidate from a clean clone; stopped by hand in the third ECO round, which the tied outputs alone had started; final views, own checks and a sign-off run by hand on the second round's database
     - +24.7 (SS, final, flow's extraction)
     - 0
     - +12.0 (FF, final, flow's extraction)
     - 0
     - 0 (router); router check clean
     - n/a
     - signoff-f3
   * - f4
     - 7dae817
     - release 1.1 from a clean clone, ``make signoff THREADS=8 RUN_NAME=f4``: two ECO rounds and a third that found nothing, hand-off views, own checks and sign-off; ``SIGNOFF PASS``
     - +31.8 (SS, sign-off)
     - 0
     - +11.0 (FF, sign-off)
     - 0
     - 0 (router and sign-off's routing check)
     - 14,509.2
     - signoff-f4
   * - f5
     - a642c95 to the routed views, 3dcf640 from the ECO
     - release 1.2 from a clean clone, ``make signoff THREADS=8 RUN_NAME=f5``, in two parts: through the routed views at a642c95, where the ECO's route started on the routed wires stopped on pins without access; then, fast-forwarded to 3dcf640, the ECO (one round routing every signal net from its guides, a second that found nothing), hand-off views, own checks and sign-off; ``SIGNOFF PASS``
     - +26.2 (SS, sign-off)
     - 0
     - +10.3 (FF, sign-off)
     - 0
     - 0 (router and sign-off's routing check)
     - 14,242.1
     - signoff-f5
   * - f6
     - ca3dc41
     - release 1.3 from a clean clone with an empty ``build/``, ``make signoff THREADS=8 RUN_NAME=f6``, nothing stopped, 4 h 28 min 38 s: the ECO (one round routing every signal net from its guides, a second that found nothing), hand-off views, own checks and sign-off; ``SIGNOFF PASS``
     - +34.1 (SS, sign-off)
     - 0
     - +10.7 (FF, sign-off)
     - 0
     - 0 (router and sign-off's routing check)
     - 14,240.5
     - signoff-f6
   * - w2a
     - trial on f2's placement
     - tree stage, clock nets on M5 to M7. Latest ``clk`` register 401.7 ps, worst clock pin 118.2 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w2b
     - trial on f2's placement
     - tree stage with widening as its last edit; the full global route after it stopped with GRT-0229, and in the routing stage's session the incremental route after repair stopped with GRT-0229
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w2c
     - trial on f2's placement
     - w2b with clock nets on M5 to M7; GRT-0228 in the tree stage and again in the routing stage's first full global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w2d
     - trial on f2's placement
     - tree stage with the builder's characterization at 50 ps; every figure as f2's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w2e
     - trial on f2's placement
     - tree stage, clock nets on M6 and M7; the global router turned clock rules off for congestion (GRT-0273); stopped by hand
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w2f
     - trial on f2's placement
     - clock repeaters on every net and a leaf balance on global routes; the latest leaf rose every round (416.7 to 466.1 ps); stopped by hand
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w2g
     - trial on f2's placement
     - clock repeaters on every net. Latest ``clk`` register 483.3 ps, worst clock pin 63.2 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w2h
     - trial on f2's placement
     - clock repeaters off leaf nets, 80 um. Latest ``clk`` register 401.4 ps, worst clock pin 80.6 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w2i
     - trial on f2's placement
     - w2h with passes at 55 and 40 um. Latest ``clk`` register 413.0 ps, worst clock pin 60.0 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w2j
     - trial on f2's placement
     - w2i with an SLVT SRAM trunk buffer. Latest ``clk`` register 413.5 ps, worst clock pin 56.4 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w2k
     - trial on f2's placement
     - the tree script with the repeaters (w2i's steps, chain builder shared), then the routing stage to global route repaired. Latest ``clk`` register 413.0 ps, worst clock pin 60.0 ps (SS, global routes after the tree)
     - +5.2 (global route)
     - 0
     - +5.1 (FF, global route)
     - 0
     - n/a
     - n/a
     - cts-w2
   * - w2l
     - trial on f2's placement
     - w2k with a BUFx24 SRAM trunk buffer. Latest ``clk`` register 413.3 ps, worst clock pin 58.2 ps (SS, global routes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cts-w2
   * - w3a
     - trial on f2's placement
     - the tree script of 7dae817 with the SRAM chains split between two trunk buffers, then the routing stage to global route repaired. Latest ``clk`` register 416.5 ps, worst clock pin 50.2 ps (SS, global routes after the tree); 45.1 ps after the routing stage's repair, no clock net over 60 ps. Not taken into the flow
     - +6.7 (global route)
     - 0
     - +5.1 (FF, global route)
     - 0
     - n/a
     - n/a
     - cts-w3
   * - h2a
     - trial on f4's placement
     - tree stage with the chains stitched again by region and clock arrival, then the routing stage to global route repaired (stopped there). 1,743 hold buffers at the tree stage, 925 on scan paths (f4: 2,791 and 2,117)
     - +7.0 (global route)
     - 0
     - +5.5 (FF, global route)
     - 0
     - n/a
     - n/a
     - hold-h2
   * - h2b
     - trial on f4's placement
     - tree stage with the chains stitched again in the order of the tree. 655 links between leaves (f4: 5,849), 951 hold buffers at the tree stage, 36 on scan paths
     - +12.5 (tree stage)
     - 0
     - +8.8 (FF, tree stage)
     - n/a
     - n/a
     - n/a
     - hold-h2
   * - h2c
     - trial on f4's placement
     - h2b with the fixed restitch and its check of every functional input's source (passed); the tree stage's figures equal h2b's, 951 hold buffers, 36 on scan paths
     - +12.5 (tree stage)
     - 0
     - +8.8 (FF, tree stage)
     - n/a
     - n/a
     - n/a
     - hold-h2
   * - h3
     - trial on f4's placement
     - h2b's tree, the routing stage with hold repaired to 13 ps (283 hold buffers), detailed route (0 violations, router check clean), routed extraction, then the ECO's first round: 189 hold buffers at 12 registers, 13 SRAM chain swaps; its route stopped on DRT-1231 after about 54 minutes and was started again from the repair database in a new session, which was stopped by hand after 40 minutes to free the machine. Its routed database was functionally wrong at 28 registers (sign-off rehearsal: equiv, rtl and gate-level simulation failed; fixed in 7cf1199)
     - +39.4 (routed, SS)
     - 0
     - +1.2 (FF, routed)
     - 0
     - 0
     - n/a
     - hold-h2
   * - h3b
     - trial on f4's placement
     - h2b's tree, the routing stage with hold repaired to 15 ps and 8 ps more at the SRAM clock pins, to global route repaired (stopped there): 789 hold buffers
     - +5.0 (global route)
     - 0
     - +13.5 (FF, global route)
     - 0
     - n/a
     - n/a
     - hold-h2
   * - e1
     - trial on f4's routed database
     - the ECO's repair step with the hold repair held to the registers under its floor: 581 hold buffers, 9,003 nets to reroute (f4's round: 2,532 and 27,351); its route stopped at 10% for memory
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold-h2
