Run f4: release 1.1
===================

Run f4 is ``make signoff THREADS=8 RUN_NAME=f4`` in a fresh clone of commit 7dae817 with an empty
``build/`` and the locked limits folder beside the clone, started at 13:14:12 UTC on 2026-12-26 and
not stopped. Beside it ran, at four threads each, one tree-stage trial and one routing-stage trial
stopped before detailed routing (trial w3a, 13:24 to 13:58), and the
project's clock-path slew check at SS on its routed views before the ECO (one session, two
threads, after 15:07). Nothing else ran beside its detailed routes.

It ended at 19:30:13, after 6 hours 16 minutes, with ``SIGNOFF PASS`` and every own check
passing, and ``make`` exited 0:

::

    SIGNOFF PASS csip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks exit 0 (reports in build/csip/reports/own), sign-off run exit 0

The record check is not applicable in a run with ``--record``, which wrote the run's 16 figures to
``runs/signoff.csv`` (copied here from the clone). Then, on the same build, in the clone:

::

    signoff run signoff/csip.toml --release -j 8 --out /var/cache/csip-r13/release
    (19:35:44 to 19:59:18)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run compared the figures just recorded with the build (the record check) and passed
every other check again, the lock check among them.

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
     - 13:18:21
     - 4.2 min
     - as f3's
   * - detailed placement
     - 13:30:19
     - 12.0 min
     - 112,250 instances, 59.0%, setup +2.3 ps (placement parasitics), as f2's and f3's
   * - clock tree
     - 13:41:03
     - 10.7 min (a four-thread trial ran beside it)
     - 30 clock repeaters, 2,791 hold buffers, 118,454 instances; ``clk`` spread 28.0 ps on
       placement parasitics, 29.6 ps on global routes, latest register 413.0 ps on global routes;
       worst clock-network pin 60.0 ps on global routes (``sram_clk_trunk_0_net``), 2 clock nets
       over 45 ps (f3: 149.1 ps, 15 nets); SRAM clock pins 17.4 to 45.3 ps ahead at SS, 27.2 to
       48.9 ps at FF on global routes
   * - global route, repaired
     - (inside route)
     -
     - SS setup −64.0 ps before repair, +5.2 ps after, hold +18.5 ps; FF hold +5.1 ps; 95 data pins
       over a limit before repair, 0 after (f3: −38.0, +5.4, +22.6, +4.6, 97 pins after)
   * - detailed route and router check
     - 15:04:40
     - 83.6 min (detailed routing 64.3 min)
     - 0 router violations; the router's check found no marker off its tile edges and 955 on them;
       118,853 instances
   * - routed views, extracted
     - 15:07:25
     - 2.8 min
     - SS setup +26.9 ps, hold +8.9 ps; FF setup +295.5 ps, hold −1.3 ps (TNS −1.3 ps); 110,412
       placed cells (f3: +15.0, +13.4, −3.0 with TNS −27.4)
   * - ECO round 1 (swaps and timing)
     - 16:40:04
     - 92.6 min with its check and extraction
     - latest ``clk`` register 389.1 ps (f3: 368.2), no leaf more than 48 ps early, 2 SRAM clock
       pins under 16 ps ahead, 0 ports without their own buffer; 3 SRAM clock chain buffers made
       SLVT in place (FF hold unchanged); 13 slew buffers and 2 resized cells, 2,532 hold buffers
       for 2,481 endpoints under the 14 ps margin; 2,547 cells changed, 14,911 beside them, 27,351
       nets rerouted; router check clean (1,015 markers on tile edges); extracted: SS setup +30.3
       ps, hold +30.3 ps; FF setup +296.1 ps, hold +9.5 ps, under the ECO's 10 ps floor; no data
       pin over a limit
   * - ECO round 2 (timing)
     - 18:49:51
     - 129.8 min with its check and extraction
     - on round 1's extraction: no SRAM clock pin under 16 ps ahead, 0 ports without their own
       buffer; 2 slew buffers, 186 hold buffers for 180 endpoints under 14 ps; 188 cells changed,
       1,812 beside them; the detailed route stopped in its third iteration with DRT-1231 (no
       access point at ``u_ingest.port_beat[8]$_SDFFE_PP0P_/SI``), the ECO cleared the wires of
       that cell's and its neighbours' 31 nets and ran the router again in the same session, which
       ended on 1,964 markers of its own count; 4,253 nets rerouted; the router check in a session
       of its own found no marker off its tile edges (1,002 on them); extracted: SS setup +31.8 ps,
       hold +30.1 ps; FF setup +293.5 ps, hold +13.1 ps; no data pin over a limit
   * - ECO round 3 and final views
     - 18:53:02
     - 3.2 min
     - the third round found nothing to repair (every floor met); final: SS setup +31.8 ps, hold
       +30.1 ps; FF setup +293.5 ps, hold +13.1 ps; 113,145 placed cells
   * - hand-off views
     - 18:57:32
     - 4.5 min
     - 20 files in the manifest, run f4; every netlist of the run on the approved list (synthesis
       101,272 instances, final 113,145 placed cells besides physical-only ones and macros)
   * - own checks, then the sign-off run with ``--record``
     - 19:30:13
     - 32.7 min
     - see below



Against run f1
--------------

F1 is release 1.0 (commit 8c7ff7a, one ECO round). Flow figures are the flow's own extraction;
the sign-off rows are sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - f1
     - f4
   * - placed instances after detailed placement
     - 109,755
     - 112,250
   * - worst clock-network pin at SS on the tree stage's global routes
     - not measured (no limit in f1's constraints)
     - 60.0 ps (``sram_clk_trunk_0_net``)
   * - routed, extracted: SS setup / SS hold / FF hold (ps)
     - +35.7 / −17.5 / −21.2
     - +26.9 / +8.9 / −1.3
   * - ECO
     - one round: 47 clock delay buffers, 4 SLVT chain buffers, 1,467 hold buffers
     - two rounds and a third that found nothing: 3 SLVT chain buffers in place, no delay stage,
       2,532 and 186 hold buffers
   * - final (flow): SS setup / SS hold / FF hold (ps)
     - +39.9 / +22.9 / +3.8 (sign-off's)
     - +31.8 / +30.1 / +13.1
   * - sign-off: setup at SS (``func``), hold at FF, hold at SS (ps)
     - +39.9, +3.8, +22.9
     - +31.8, +11.0, +29.3
   * - final placed cells
     - 109,738
     - 113,145 (within the plan's 98,100 to 119,900)
   * - SLVT share
     - 1.2% (1,353 cells)
     - 1.4% (1,575 cells)
   * - ``clk`` skew at SS / FF, longest insertion (own check)
     - 50.0 / 39.8 ps, 396.9 ps
     - 36.2 / 31.3 ps, 388.8 ps
   * - SRAM clock pins ahead of the register mean at SS / FF (own check; window 10 to 50 ps)
     - 12.8 to 31.9 / 25.9 to 37.5 ps
     - 17.6 to 49.1 / 26.9 to 44.9 ps
   * - worst clock-network pin at SS / TT / FF, both modes (own check; limit 60 ps)
     - 109.9 ps at SS, 25 pins over (measured after f1, against the limits set since)
     - 49.0 / 42.9 / 41.7 ps at ``sram_clk_5_stage_1/A``, no pin over

The ECO's hold margin: the first round repaired to 14 ps and its extraction read +9.5 ps at FF,
so 4.5 ps went in its routing of 27,351 nets, under the 10 ps floor; the second repaired 180
endpoints to 14 ps and read +13.1 ps, keeping all but 0.9 ps of its margin.

Own checks
----------

Run by ``make signoff`` from 18:57:32, each on the final views:

::

    slvt: 1575 SLVT, 103585 LVT, 7985 RVT of 113145 placed instances, SLVT 1.4% against at most 28%
    CHECK PASS: slvt share
    size: 113145 placed instances against the planned 109000 (within 10%, 98100 to 119900)
    CHECK PASS: placed size
    clock clk ss: 10151 registers, insertion mean 369.4 ps (352.6 to 388.8), skew 36.2 ps; limits 400 ps and 58 ps
    CHECK PASS: clock tree at ss
    clock clk ff: 10151 registers, insertion mean 243.2 ps (230.2 to 261.5), skew 31.3 ps; limits 400 ps and 58 ps
    CHECK PASS: clock tree at ff
    CHECK PASS: SRAM clock pins at ss
    CHECK PASS: SRAM clock pins at ff
    clock slew csip_func ss: 15421 of 15421 clock network pins under a limit, worst 49.0 ps at sram_clk_5_stage_1/A (rise)
    CHECK PASS: clock slew in csip_func at ss
    (tt 42.9 ps, ff 41.7 ps, the same pin; csip_shift the same figures; all PASS)
    scan: 12485 bits checked, 0 errors
    CHECK PASS: scan shift
    (approved cells: synthesized and final netlists, not approved: 0, PASS)

The SRAM clock pins stood 17.6 to 49.1 ps ahead of the register mean at SS and 26.9 to 44.9 ps at
FF, with at most 30.2 ps of slew. The 49.1 ps (``g_lane[1].u_lane.g_wbank[1].u_bank.u_ram`` at SS)
is 0.9 ps inside the 10 to 50 ps window: the thinnest own figure of the run.

Sign-off
--------

``signoff run signoff/csip.toml -j 8 --record``, started by ``make signoff`` after the own checks:
every check passed, the lock check among them (the locked folder stood beside the clone). Its figures: setup +31.8 ps at SS in ``func`` (``u_transpose.rd_index[3]`` to
``u_delay_dft.twiddle_cos[12]``), +719.3 ps in ``shift``; hold +11.0 ps at FF and +29.3 ps at SS,
both modes (scan inputs to scan flops); clock slew at the clock pins 32.3 ps (clocks check); port
skew of ``clk`` 12.7 ps against 58.1 ps; static drop 1.14% (7.99 mV) on VDD and 1.06% on VSS;
152.6 mW on the workload at TT; routing with no violation, short or open; DRC and LVS clean; cell
area 14,509.2 um², wire 600,538 um. The rtl check left 9 of 32,624 compare points on random runs
(20,000 cycles, 64 runs, no difference). The mutants check caught 29 of 30 with one survivor,
number 27, the equivalent mutant of the weight clear's address (``rtl/csip_lane.v`` line 271) that
the test plan describes.

The hold figure of sign-off (+11.0 ps at FF) is 2.1 ps under the flow's final extraction (+13.1
ps); in f3 the two agreed (+12.0 ps).

The routed layout of run f4 as ``flow/final.tcl`` drew it (``build/csip/layout_final.png``, copied
here): `layout-f4.png <layout-f4.png>`_.

Found in this run
-----------------

- **The ECO's retry after DRT-1231 counts its own markers wrongly.** In the second round the
  detailed route stopped in its third iteration on a scan input pin without an access point. The
  ECO's retry (wires of 31 nets cleared, the router run again in the same session) started from
  7,744 markers, twice the first attempt's M1 spacing count (2,277 against 1,150), and ended on
  1,964 markers that did not fall over its last iterations. The router's full check in a session of
  its own then found no marker off its tile edges, and sign-off's routing check found none, so the
  database was clean; but the retry took about 68 minutes (the first attempt's log ends at 17:33, the retry's at 18:41), and its own count cannot be trusted. A
  retry in a fresh session from the database written before the route is the next change.
- **The hand-off manifest names the commit "+modified".** The placement picture stage writes
  ``doc/layout_placed.png``, a committed file, so every run from a clean clone modifies its own
  checkout and the manifest says ``7dae817...+modified``; no other tracked file had changed when
  the manifest was written (``git status`` in the clone after the run: that picture, and
  ``runs/signoff.csv`` written later by ``--record``).
- The ECO's first round lost 4.5 ps of its 14 ps hold margin in routing 27,351 nets (f3: 5 ps of
  30,038), so the second round is routine, as the f3 record expected.
- The latest ``clk`` register on the routed database before the ECO was 389.1 ps (f3: 368.2 ps), and
  388.8 ps on the final layout: 11.2 ps inside the 400 ps insertion limit.

Not run or not checked
----------------------

Trial w3a (two SRAM trunk buffers, four threads) ran beside the run's placement, tree and global
routing stages until 13:58; its figures are recorded on their own. The clock-path slew check that
ran by hand on the routed views before the ECO wrote to a scratch folder outside the clone. No
second build of 7dae817 was made, so whether another build of this commit also passes is not known
(a rebuild of release 1.0 did not). The hand-off views were written but not read back by any
consumer here beyond the flow's own checks of the LEF and Liberty views.
