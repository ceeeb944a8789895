Sign-off runs so1 and so2 from a clean checkout
===============================================

Run so1 is ``make signoff THREADS=8`` in a fresh clone of main at commit 3d443a5 (frozen RTL of
1d93f5a), with an empty ``build/``. It built synthesis, placement (the same as p3), the tree (the
same as c2), routing, the final views, the ECO, the hand-off views, the project's own checks and
then ``signoff run signoff/csip.toml -j 8 --record``. Later commits were pulled into the same
clone while it ran, each before the stage that reads it: the ``[[retimed]]`` list and the
negative tests (bcac5e7) during routing, and two ECO fixes (fdac027, 366c405) after the ECO
stage had stopped. ``make signoff`` was then started again; every stage up to the final routed
views found its inputs unchanged by content and was reused, and the ECO and everything after it
ran again. Run so2 is ``make signoff`` once more in that clone after the pending list was brought
up to date (1c600cf), which reran the own checks and the whole sign-off on so1's database.

The ECO stage
-------------

The routed database had +19.9 ps of setup at SS and −9.6 ps (SS) and −4.8 ps (FF) of hold,
extracted. With the ECO's margins of 10 ps setup and 12 ps hold, ``repair_timing`` put in 1,285
hold buffers at 1,223 endpoints and six buffers for one slew miss, and ``buffer_ports`` buffered
the ports that met logic directly. The first ECO run stopped in detailed routing after 11
minutes:

::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.wt_addr\[4\]$_SDFF_PP0_/SE does not have access point

That pin's net had kept its wires beside a new hold buffer. The ECO now also clears the nets
of every cell within 1 um in the changed cell's row and the rows next to it (9,266 cells, 17,248
nets in all), and retries the router on such a pin. The second run routed to 0 violations and
then stopped on ``ODB-0269``, because the router's command reached ``tee`` with an unsubstituted
report path. With that fixed, the third run routed in about 40 minutes to 0 violations. The
``final.txt`` of the ECO'd database:

::

    final: ss setup WNS 20.5 ps TNS 0.0 ps, hold WNS 19.5 ps TNS 0.0 ps
    final: ff setup WNS 296.0 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps
    final: 108983 placed cells besides fill, taps and macros

Global routing of so1 (before the ECO) had no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              707737        245442           34.68%             0 /  0 /  0
    M3             1179910        376499           31.91%             0 /  0 /  0
    M4             1099644        162693           14.80%             0 /  0 /  0
    M5             1276928        125538            9.83%             0 /  0 /  0
    M6             1003392        113368           11.30%             0 /  0 /  0
    M7             1017855          6049            0.59%             0 /  0 /  0
    Total          6285466       1029589           16.38%             0 /  0 /  0

Sign-off of so1
---------------

::

    SIGNOFF FAIL csip (not signed off): 22 passed; failed: routing, slack, clocks, electrical,
    record; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every item of slack, clocks, electrical and routing passed. Those checks and record failed
only on their pending rows, which named misses of run full1 that are gone:

::

    fail pending/setup/func/SS: nothing fails under the pending row csip:slack:setup/func/SS: remove the row
    fail pending/hold/func/FF: nothing fails under the pending row csip:slack:hold/func/FF: remove the row
    fail pending/slew/func/TT: nothing fails under the pending row csip:clocks:slew/func/TT: remove the row
    fail pending/port_buffers: nothing fails under the pending row csip:electrical:port_buffers: remove the row
    fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row csip:routing:rules/Metal_Spacing/M4: remove the row
    fail pending/*: nothing fails under the pending row csip:record: remove the row

The rtl check stays open on its pending rows:

::

    fail registers: 1002 of 10245 registers' next states differ from the RTL:
         g_lane[0].u_lane.final_valid[0], ... and 997 more
    fail macros: 124 of 1800 macro inputs differ from the RTL: u_history.g_bank[9].u_bank.u_ram/addr_in[0], ...
    note: 32 registers of the RTL have no partner: u_history.pair_bank_q[0][2], ...

The ``lock`` check was not applicable in the clone, which has no lock folder beside it; it
passes in the project checkout. DRC ran on 112 of the die's 560 windows and judged no marker;
58,347 markers lie in 14 rules that stock blocks break too. The mutants check passed with one
survivor, the weight clear's address permutation that earlier runs also left
(``rtl/csip_lane.v:267``, ``clear_addr[3]`` inverted in the clear's address multiplexer).

The figures that so1 wrote to ``runs/signoff.csv``:

::

    bench_slot_cycles=7304 bench_lanes=2 synth_cells=1.0179e+05 die_area_um2=54048
    core_area_um2=52029 cell_area_um2=13904 wire_length_um=6.0086e+05 power_mw=150.44
    period_ns=1.1626 setup_slack_ns=0.020524 hold_slack_ns=0.009295 timed_endpoints=44696
    exceptions=14 excepted_endpoints=160 max_delays_ns=1.1626 slot_lane_cycles=14608

The worst path of each mode and corner, from sign-off's ``sta.tsv``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst hold path
   * - func, SS
     - +20.5
     - +19.5
     - ``u_out_merge.g_row[5].source_data[3]`` to ``u_out_merge.slot_queue[0][9]`` (SI)
   * - func, TT
     - +227.7
     - +15.7
     - ``u_out_merge.g_row[5].source_data[61]`` to ``g_lane[1].u_lane.ring_im[116]`` (SI)
   * - func, FF
     - +296.9
     - +9.3
     - the same
   * - shift, SS / TT / FF
     - +698.7 / +825.0 / +890.7
     - +19.5 / +15.7 / +9.3
     - the same as in func

The worst setup path at SS runs from ``u_transpose.rd_index[7]`` to
``u_delay_dft.g_pol[0].stage2_out_total[18]``: 0.99 ns from the launch clock pin to the data
pin. The launch clock arrives at 449.6 ps through the ungated registers' tree and the capture
clock at 375.6 ps through the delay DFT's gate (OCV included), so the tree's spread between
those two branches costs this path 74 ps.

The project's own checks on so1
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - pass: 646 SLVT of 108,983 cells (0.6%)
   * - placed size
     - fail: 108,983 placed instances against 45,000 to 55,000
   * - clock tree, SS
     - fail: ``clk`` 10,151 registers, insertion 353.6 to 427.4 ps (mean 389.2), skew 73.8 ps, against 400 ps and 58 ps
   * - clock tree, FF
     - fail: skew 58.8 ps against 58 ps
   * - SRAM clock pins, SS
     - fail: 8 of 24 pins lead the register mean by −3.9 to 9.7 ps, against 10 to 50 ps; slews 28 to 30 ps
   * - SRAM clock pins, FF
     - pass; 4,190 buffers on SRAM inputs, 5,714 hold buffers in the block
   * - clock-path slew
     - not applicable: neither mode's SDC sets a clock-path slew limit (sign-off's clocks check holds the 60 ps limit and passed)
   * - scan shift
     - pass: 16 chains (15 of 676 or 677 flops on ``clk``, one of 84 on ``pclk``), 12,485 bits, 0 errors
   * - approved cells, final database
     - pass: 108,983 cells, 589,413 physical-only (fill, taps), 24 macros, none outside the list; run by hand (``make check-cells CHECK_DB=build/csip/6_final.odb``), since ``check-own`` gained this check after so1

The SRAM branch lengths were set on placement parasitics in the tree stage, and routing moved
the pins' arrivals by up to 35 ps against the register mean. Sign-off's own hold check at the
SRAM inputs passed at every corner, with the hold buffers that this took.

Writing the negative tests of these checks (``make test-checks``) showed three weaknesses that
are not fixed. The clock-path slew check reads a limit only when ``set_max_transition`` names
it as its first argument. The clock input itself reaches the first tree buffer with 174 ps of
slew, from the SDC's BUFx2 driving cell, which a 60 ps clock-path limit in the SDC would fail.
The SLVT share counts fill, tap and decap cells in its total while the placed-size check leaves
them out; no written netlist holds them today, so the figures above are not affected.

Sign-off of so2
---------------

With the stale rows gone, the same database ended:

::

    SIGNOFF OPEN csip (not signed off): 26 passed; open: rtl; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

Slack (36 items), clocks (16), electrical (13), routing (6), DRC, LVS, power, IR drop,
gatesim, equiv, crossings and the rest passed, with the same figures as so1. The rtl check is
open on its two pending rows, with the same 1,002 registers and 124 SRAM inputs. Record was not
applicable because the run wrote its figures to ``runs/signoff.csv`` (the file committed with
this record, written by ``signoff run --record`` through ``make signoff``).

What was not checked: the lock comparison (the clone has no lock folder beside it), DRC on the
448 windows that the deck did not draw, and the rtl points listed above.
