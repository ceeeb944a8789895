Run f2: release 1.1 candidate
=============================

Run f2 is ``make signoff THREADS=8 RUN_NAME=f2`` in a fresh clone of commit 9c1f491 with an empty
``build/`` and the locked limits folder beside the clone. It started at 03:20:23 UTC on
2026-12-26 and did not finish. It ended at 06:12:34 UTC with exit 137: the kernel killed the second ECO round's
session for memory (``Killed``, ``make: *** [flow/back.mk:47: eco] Error 137``) early in its
detailed routing, while a CI dry run and the own checks' layout cases ran beside it on the same
machine. That was our scheduling, not the flow's. It ended before the final views, the hand-off, the own checks and the sign-off run, so release 1.1 has no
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
     - 06:03:35
     - 65 min
     - no leaf more than 48 ps early, so no delay stage; 16 SRAM clock chain buffers made SLVT (10
       SRAM pins under 16 ps of lead); 16 cells changed, 122 beside them, 229 nets rerouted; router
       check clean (1,004 markers on tile edges); extracted: SS setup +14.9 ps, hold +13.2 ps; FF
       hold −2.9 ps (TNS −15.6 ps)
   * - ECO round 2 (timing)
     - not finished
     -
     - started at 06:03 on round 1's extraction (FF hold −2.9 ps, 14 ports without a buffer of
       their own, 120 data pins over a limit); 103 output port buffers, 23 slew buffers and 8
       resized cells, 2,773 hold buffers for 2,684 endpoints under the 14 ps margin; killed for
       memory at 06:12:34, a minute into its detailed routing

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

The first ECO round changed only 16 cells, yet its detailed routing took 56 minutes, about as
long as a full pass over the block: the router's cost here follows the block, not the change.
Three rounds would take about three hours. The SLVT swaps keep each cell's footprint and pins, so
they need no new wires and no round of their own; only inserted delay stages do. That is the next
change to the ECO.

Transition limits
-----------------

With the data limit on the design, detailed placement ended with 2,495 more instances than in
run f1. The global-route repair left 97 data pins over a slew, capacitance or fanout limit, for
the ECO to mend; how many stay over on the final layout is not known. The tree was built without the widened clock nets (specification,
section Floorplan, power and clock tree), so its top-level nets stay over the 60 ps clock-path
limit: 149.1 ps at worst on global routes after the tree stage. That miss stands in the pending
list.

Own checks on run f1's database
-------------------------------

With f2 unfinished, ``make test-checks-layout`` ran on run f1's final database (commit 7588099 for
the script, the constraints with the new limits). Every case behaved as the script expects except
``clock_slew_final``, the good case, which fails because f1's tree is over the 60 ps limit (49
pin and edge pairs, 25 pins, worst 109.9 ps at ``clk_region_1/A``). It stays in as a listed miss.
The script was edited while that run was going, so its closing count did not print; every case
line did. In that run the just-under case failed on the constraints' own 60 ps rather than on its limit, so
it proved nothing; the case now drops the constraints' own limits (commit 22b7a01), and run by hand
with the same command on f1's database it failed on exactly one pin (``clk_region_1/A``, 109.9 ps
against 109.8 ps). The router check passed f1's database (995 markers, all on tile edges, in
399 s at three threads) and failed the copy with two nets shorted on M3.

Not run or not checked
----------------------

The final views, the hand-off, the own checks, the sign-off run and ``--release`` were not reached,
so f2 has no sign-off figures and no final clock-slew, hold or IR-drop figures. Whether the ECO's
rounds keep the hold margin on the final extraction is therefore not measured in a full run.
