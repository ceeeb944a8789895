Run f2: release 1.1 candidate
=============================

Run f2 is ``make signoff THREADS=8 RUN_NAME=f2`` in a fresh clone of commit 9c1f491 with an empty
``build/`` and the locked limits folder beside the clone. It started at 03:20:23 UTC on
2026-12-26 and did not finish. The session's time limit ended it during the second ECO round,
before the final views, the hand-off, the own checks and the sign-off run, so release 1.1 has no
verdict and is not signed off.

Four earlier starts of the same command stopped before the tree was built:

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - commit
     - end
   * - 02:09:20
     - 6f17d6f
     - tree stage, ``[ERROR EST-0104] inconsistent parasitics state`` at the leaf balance, which
       inserted buffers while the parasitics came from global routes
   * - 02:29:06
     - 7868b87
     - stopped by hand in synthesis, to change the ECO's trigger before it ran (commit 20816b7)
   * - 02:30:32
     - 20816b7
     - tree stage, ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (440, 78)
       usage=65448 limit=3300`` in the full global route after the widened clock nets (tree trial w1g)
   * - 03:10:12
     - 95ff79a
     - stopped by hand in detailed placement, after a full tree-stage trial on run f1's placement met
       GRT-0228 again in the SRAM branch corrections; the widening was then withdrawn (9c1f491)

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - end (UTC)
     - wall
     - figures
   * - synthesis to scan stitching
     - 03:23:54
     - 3.5 min
     - as run f1's (only the constraints changed)
   * - detailed placement
     - 03:35:29
     - 11.6 min
     - 112,250 instances, 59.0%, setup +2.3 ps (placement parasitics); f1 had 109,755, 58.2%, +0.7 ps
   * - clock tree
     - 03:42:46
     - 7.3 min
     - ``clk`` spread 29.0 ps on placement parasitics, 38.0 ps on global routes (f1 47.7 ps), latest
       register 411.7 ps on global routes (f1 429.0 ps); 3,015 hold buffers; worst clock-network slew
       149.1 ps on global routes, 15 clock nets over 45 ps
   * - global route, repaired
     - (inside route)
     -
     - SS setup +5.4 ps, hold +22.6 ps; FF hold +4.6 ps; 97 data pins over their slew,
       capacitance or fanout limit
   * - detailed route and router check
     - 04:56:40
     - 74 min
     - 0 router violations (56 min of detailed routing); the router's check found no marker off its
       tile edges and 995 on them
   * - routed views, extracted
     - 04:58:48
     - 2 min
     - SS setup +15.0 ps, hold +13.4 ps; FF setup +287.6 ps, hold −3.0 ps (TNS −27.4 ps); 110,636
       placed cells
   * - ECO round 1 (clock corrections)
     - ECO_ONE_END
     - ECO_ONE_WALL
     - ECO_ONE_FIGURES
   * - ECO round 2 (timing)
     - not reached
     -
     - the session ended during it

Against run f1, the routed and extracted database of f2 has less setup at SS (+15.0 against
+35.7 ps) and far less hold to mend at FF (−3.0 against −21.2 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - f1
     - f2
   * - placed instances
     - 109,755
     - 112,250
   * - global route, repaired: SS setup / FF hold (ps)
     - +4.5 / +4.9
     - +5.4 / +4.6
   * - routed, extracted: SS setup / SS hold (ps)
     - +35.7 / −17.5
     - +15.0 / +13.4
   * - routed, extracted: FF hold (ps), TNS
     - −21.2, −84.0
     - −3.0, −27.4

Transition limits
-----------------

With the data limit on the design, detailed placement ended with 2,495 more instances than in
run f1. The global-route repair left 97 data pins over a slew, capacitance or fanout limit, for
the ECO to mend; how many stay over on the final layout is not known. The tree was built without the widened clock nets (specification,
section Floorplan, power and clock tree), so its top-level nets stay over the 60 ps clock-path
limit: 149.1 ps at worst on global routes after the tree stage. That miss stands in the pending
list.

Not run or not checked
----------------------

The final views, the hand-off, the own checks, the sign-off run and ``--release`` were not reached,
so f2 has no sign-off figures and no final clock-slew, hold or IR-drop figures. Whether the ECO's
rounds keep the hold margin on the final extraction is therefore not measured in a full run.
