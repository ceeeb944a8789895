Release 1.0
===========

Release 1.0 of csip is the database of the closing run f1 (record signoff-f1). It was built in a
clean clone of main by ``make signoff THREADS=8 RUN_NAME=f1``, whose last stages ran at commit
4f9ef84 and whose own checks and sign-off ran at 9adc7ed. On that same build:

::

    make signoff THREADS=8 RUN_NAME=f1
    signoff: own checks exit 0 (reports in build/csip/reports/own), sign-off run exit 0
    SIGNOFF PASS csip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/csip.toml --release -j 6 --out /var/cache/csip-final/release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csip: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run checked the figures of ``runs/signoff.csv`` against the build (the record check)
and passed every other check again. It ran alongside the sign-off run of ``make signoff``, with
its own output folder.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack (worst of both modes and three corners)
     - +39.9 ps (SS), +3.8 ps (FF)
   * - placed cells, cell area, die
     - 109,738, 13,985.4 um², 274.97 × 196.56 um
   * - static IR drop, power on the workload
     - 1.19%, 152.2 mW
   * - throughput
     - 7,304 cycles a slot at two lanes

``make handoff`` wrote the hand-off folder in the same run: GDS, database, DEF, netlist with and
without physical-only cells, SPEF for SS, TT and FF (one extraction), LEF, Liberty for SS, TT and
FF, the SDC of both modes written by the timing tool, the cell-list script, the compliance report
and a manifest of 20 files, each with run f1 and commit 4f9ef84. None of it is committed; make
rebuilds it from the checkout.

Time taken
----------

The placement of the clone took about 20 minutes (15:46 to 16:05), the tree 11, routing about 80
and the ECO with its detailed routing about 80 (after a first ECO run stopped by hand). The
hand-off views, the own checks and the sign-off run took about 35 minutes, and the release run
28 alongside them. From the clone to the verdict the run took about 4 hours 30 minutes of wall
time at eight threads.

Rebuild
-------

A later rebuild of commit 8c7ff7a, ``make signoff THREADS=8`` in a fresh clone with nothing
stopped, took 4 hours 14 minutes and ended on one routing marker:

::

    SIGNOFF FAIL csip (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  routing      5 of 6 items passed, 2076 s
            fail rules/Corner_Spacing/M3: 1 in build/signoff/csip/routing/violations.txt: _003097_ and net4277 at 144.171 100.377 um
    signoff: own checks exit 0 (reports in build/csip/reports/own), sign-off run exit 1

Every stage through the repair on global routes gave f1's figures. Detailed placement gave 109,755
instances, 58.2% utilization and +0.7 ps of setup, and the repair on global routes +4.5 ps of setup
and +17.3 ps of hold at SS, +199.9 ps and +4.9 ps at FF. The detailed route was the first stage
whose figures differed. Matching figures do not mean matching databases, though. In run rb1,
another build of 8c7ff7a compared with f1 stage by stage, the clock tree's database already
differed by one mirrored cell, and global routing and its repair differed from there on while their
summary figures agreed within 0.6 ps (record repeat-rb1).

.. list-table::
   :header-rows: 1

   * - figure
     - f1
     - rebuild
   * - routed and extracted: setup at SS, hold at FF
     - +35.7 ps, −21.2 ps
     - +31.0 ps, −20.5 ps
   * - placed cells after routing
     - 108,120
     - 108,110
   * - ECO: clock delay buffers, hold buffers
     - 47, 1,467
     - 22, 1,287
   * - final hold at FF
     - +3.8 ps
     - +4.1 ps
   * - ``clk`` skew, longest insertion at SS
     - 50.0 ps, 396.9 ps
     - 47.1 ps, 391.1 ps
   * - routing check of sign-off
     - pass
     - one Corner_Spacing marker on M3

The release stays the database of run f1, which sign-off passed. Two builds of one commit at one
thread count therefore need not give the same layout, and a pass of one of them is not a pass of
the other.

Not covered
-----------

The lock check was not applicable in the clone, since no locked folder stood beside it; it passes
in the project checkout. Figures that touch the SRAMs rest on their typical-only views with the
10% derate, so they are estimates.
