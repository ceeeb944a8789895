Run f5: the mended crossings, stopped in the ECO's detailed route
=================================================================

Run f5 is ``make signoff THREADS=8 RUN_NAME=f5`` in a fresh clone of commit a642c95 (the crossings
that hold their acknowledge high in the receiving domain's reset) with an empty ``build/`` and the
locked limits folder beside the clone, started at 08:08:39 UTC on 2026-12-27. It is the first
routed build with the tree-order scan restitch, the routing stage's 15 ps hold margin and the
selective ECO of the work toward release 1.2.

The clone was fast-forwarded twice while the run was in its routing and ECO stages, to 70a7742 at
08:53 and to c9bb603 at 12:08. Those commits change the bench (``tb/csip_tb.sv``), the bench list
in ``design.json`` and documents, none of which is an input of a layout stage, so that the
sign-off run at the end would judge the new bench. No stage reran because of them.

The run did not finish. Every stage through the routed views passed, and the ECO's first round
repaired its few endpoints, but its detailed route stopped on a pin without an access point
(DRT-1231) in each of three attempts, each time on a different pin. The fourth and last attempt
that the ECO allows was still running when this record was written, and it ends with the session.
So the run wrote no final database, hand-off views, own checks or sign-off, and the mended RTL is
not signed off.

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
   * - ECO round 1, repair
     - 10:51:17
     - 4.1 min
     - 5 SRAM clock pins outside 18 to 42 ps, 7 SRAM clock chain buffers swapped in place; FF port
       reference 2.8 ps behind the register mean; hold repaired at 4 registers under 10 ps and 3
       inputs under 12.8 ps (6 hold buffers), 4 slew buffers; 11 cells changed, 73 beside them,
       169 nets to reroute
   * - ECO round 1, route attempt 1
     - 11:20:35
     - 29 min
     - stopped at the end of the first iteration: no access point at
       ``u_beam_dft.g_pol[0].stage2_out_im[2]$_DFFE_PP_/SE``; the clear step then cleared 46 nets
       around it (11:23:47)
   * - attempt 2
     - 12:16:08
     - 52 min
     - stopped in the third iteration at ``u_transpose.rd_data[44]$_DFF_P_/D``; 49 nets cleared
       (12:17:41)
   * - attempt 3
     - 13:16:29
     - 58 min
     - stopped in the third iteration at ``u_delay_dft.g_pol[1].stage2_im_line[126]$_DFF_P_/SE``;
       its nets cleared (13:17:53)
   * - attempt 4
     - (not finished)
     -
     - started at 13:18:39; at 14:01 it was in its second iteration, with 1,986 markers after
       the first

The pin access step of each attempt reported no pin without an access point
(``#stdCellPinNoAp = 0`` over 117,352 instances in attempt 2's log). The pins lose their access
later, when the router reaches their nets in a later iteration. The round's report does not list
the cells that it changed, so whether these pins stand near them was not examined.

Hold buffers
------------

Counted by ``flow/checks/hold_buffers.py`` on the routed netlist (``routed/6_final.v``) with the
tree and routing stages' netlists written by ``flow/checks/stage_netlist.tcl``, by hand after the
routing stage, since the run's own checks did not run:

::

    total                    1221     1610   742    868            0
    CHECK PASS: hold buffers 1610 (limit 2750), 206 on scan paths (limit 400)

.. list-table::
   :header-rows: 1

   * - figure
     - f4
     - f5
   * - hold buffers at the tree stage
     - 2,791
     - 742
   * - hold buffers added on global routes
     - 3
     - 868
   * - hold buffers in the routed netlist, before the ECO
     - 2,794
     - 1,610, of which 206 on scan paths
   * - routed, extracted: SS setup / FF hold (ps)
     - +26.9 / −1.3
     - +24.5 / +5.8
   * - ECO round 1: hold buffers, nets to reroute
     - 2,532, 27,351
     - 6, 169
   * - ECO route
     - 2 rounds, 1 stop on a pin without access, 3 h 46 min in all
     - 3 stops on a pin without access in round 1, 2 h 31 min before the fourth attempt

Found in this run
-----------------

- **The ECO's detailed route is not bounded by the size of the round.** Six hold buffers, four
  slew buffers and seven swaps left 169 nets to reroute, yet each attempt was a pass of the router
  over the whole block at 32 to 34 GB, with about 1,900 markers after its first iteration. Each
  stop on a pin without access costs the whole pass again, and three stops in a row on three new
  pins took the round past two and a half hours. The clear step works as written (46 and 49 nets
  cleared, each retry got past the pin before), but it cannot foresee the next pin.
- The routing stage's 15 ps hold margin with 8 ps more at the SRAM clock pins left FF hold at
  +5.8 ps on the routed extraction (f4: −1.3 ps), so the first ECO round was small but not empty.
  The repaired global routes had +13.9 ps, so 8.1 ps went in routing. Run f4's breakdown measured
  8.7 ps for SRAM inputs near the limit; which endpoints lost it here was not examined.

Not run or not checked
----------------------

No final database, no hand-off views, no own checks and no sign-off run exist for this build, so
none of the release bars was judged on it. The hold buffer count above is the one figure taken
after the routing stage, by hand. Beside the run, at two to four threads: sign-off's lock, design,
bench, coverage and mutant checks in the project checkout at 70a7742 (08:53 to 09:09, all passed),
sign-off's crossings check on the clone's floorplan database (passed) and its early run on the
stitched database (passed), the four-state reset check, RTL against the model at ``LANES`` = 2, 4
and 6, and a CI run (``.ci/run``) in a fresh clone of c9bb603, 13:18:45 to 14:02:29, which ended
"7 passed, 0 failed" and left the checkout unmodified. Gate-level simulation and the
equivalence checks of the mended RTL ran on no netlist.

The routed layout of run f5 before the ECO, as ``flow/final.tcl`` drew it
(``build/csip/routed/layout_final.png``, copied here): `layout-f5-routed.png <layout-f5-routed.png>`_.
