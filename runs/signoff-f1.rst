Closing run f1
==============

Run f1 is ``make signoff THREADS=8 RUN_NAME=f1`` in a fresh clone of main with an empty
``build/``. The clone was made at commit 4b5b956 and placed the shared-register RTL in the frozen
outline (``make place``: 109,755 instances, 58.2% utilization, +0.7 ps of setup at SS on
placement parasitics). Later commits were pulled into the same clone, each before the stage that
reads it, and every stage whose inputs were unchanged by content was reused.

.. list-table::
   :header-rows: 1

   * - stages
     - commit
     - what the commit brought
   * - synthesis to detailed placement
     - 4b5b956
     - shared registers (a9b15f2) and the frozen outline (7597eb1)
   * - clock tree, routing, routed views
     - fbc624e
     - tree c4 (regional gates, SLVT tree, leaf balance, SRAM chains on global routes)
   * - ECO, final views, hand-off views
     - 4f9ef84
     - clock corrections on the extracted tree at the start of the ECO
   * - own checks and sign-off
     - 9adc7ed
     - the pending list emptied, once the own checks had passed in this run

The first ECO run, at fbc624e, was stopped by hand eight minutes in, after the own clock checks
had been run on the routed database and showed the misses below. The ECO was then changed
(4f9ef84) and ``make signoff`` started again in the same clone, which reused every stage up to
the routed views.

Tree and routing
----------------

The tree stage gave the figures of trial c4 again, to the tenth of a ps. A later rebuild of
release 1.0 matched f1's figures up to the repair on global routes and differed from detailed
routing on (Release 1.0, section Rebuild), though run rb1 found the databases already one mirrored
cell apart after the tree (record repeat-rb1). Global routing had no overflow, with M2 at 34.5% and M3
at 32.1% of their resources. Repair on global-route parasitics took setup from −39.4 ps to +4.5 ps
at SS, and the router finished with 0 violations. The routed database, extracted:

::

    final: ss setup WNS 35.7 ps TNS 0.0 ps, hold WNS -17.5 ps TNS -19.8 ps
    final: ff setup WNS 276.7 ps TNS 0.0 ps, hold WNS -21.2 ps TNS -84.0 ps
    final: 108120 placed cells besides fill, taps and macros

The own clock checks, run by hand on this routed database, failed on two items:

::

    clock clk ss: 10151 registers, insertion mean 359.1 ps (328.9 to 396.0), skew 67.1 ps; limits 400 ps and 58 ps
    CHECK FAIL: ss: u_transpose.g_bank\[0\].u_bank.u_ram is 9.1 ps ahead of the registers, not 10 to 50 ps

The registers spread 20 ps more on extracted parasitics than on global routes (47.7 ps). The
late tail was region 5 of the delay DFT's gate (about 240 registers at 391 to 396 ps), and the
early one the sequencer's and ingest's small gated leaves and the smallest ungated regions (329
to 338 ps). The SRAM chains lost about 10 ps of lead against global routes.

ECO with clock corrections
--------------------------

The ECO now measures the extracted tree first. Each leaf net whose earliest register is more
than 48 ps ahead of the latest ``clk`` register gets BUFx2 delay stages ahead of its driver, and
each SRAM clock pin less than 16 ps ahead of the register mean gets SLVT buffers in its chain,
from the leaf up, until it is. Timing repair follows as before, on the changed tree.

::

    eco start: latest clk register 396.0 ps, 47 leaves with a register over 48 ps earlier
    eco start: 8 SRAM clock pins less than 16.0 ps ahead of the register mean
    eco: 47 clock delay buffers at 47 leaves
    eco: 4 SRAM clock chain buffers made SLVT
    eco: 1622 cells changed, 11010 beside them
    eco: 20527 nets rerouted
    final: ss setup WNS 39.9 ps TNS 0.0 ps, hold WNS 22.9 ps TNS 0.0 ps
    final: ff setup WNS 264.0 ps TNS 0.0 ps, hold WNS 3.8 ps TNS 0.0 ps
    final: 109738 placed cells besides fill, taps and macros

The repair added 1,467 hold buffers and 103 port buffers. The detailed routing of the ECO took
about 80 minutes (16,015, 2,788, 2,446 and then 612 violations in its first four passes) and
ended with 0.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure (f1)
     - limit
     - result
   * - SLVT share
     - 1,353 of 109,738 cells (1.2%)
     - at most 28%
     - pass
   * - placed size
     - 109,738 placed cells
     - 109,000 within 10%
     - pass
   * - ``clk`` tree, SS
     - skew 50.0 ps, insertion 346.9 to 396.9 ps
     - 58 ps, 400 ps
     - pass
   * - ``clk`` tree, FF
     - skew 39.8 ps, insertion 228.5 to 268.3 ps
     - 58 ps, 400 ps
     - pass
   * - SRAM clock pins, SS
     - 12.8 to 31.9 ps ahead, slew at most 30.1 ps
     - 10 to 50 ps, 60 ps
     - pass
   * - SRAM clock pins, FF
     - 25.9 to 37.5 ps ahead
     - 10 to 50 ps, 60 ps
     - pass
   * - clock-path slew
     - no ``set_max_transition -clock_path`` in either SDC
     - none set
     - not applicable
   * - scan shift
     - 16 chains, 12,485 bits, 0 errors
     - every flop on a chain
     - pass
   * - approved cells
     - 0 cells outside the list in the synthesized, placed, tree, routed and final netlists
     - none
     - pass

Sign-off
--------

``signoff run signoff/csip.toml -j 8 --record`` ran after the own checks, which all passed:

::

    signoff: own checks exit 0 (reports in build/csip/reports/own), sign-off run exit 0
    SIGNOFF PASS csip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exited 0. The figures that the run wrote to ``runs/signoff.csv`` and its report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, SS / TT / FF
     - +39.9 / +208.5 / +270.1 ps
   * - hold slack, both modes, SS / TT / FF
     - +22.9 / +11.6 / +3.8 ps
   * - setup slack, ``shift``, SS
     - +728.7 ps
   * - clock skew and port skew (sign-off's figures)
     - 50.0 ps and 18.6 ps
   * - clock slew, worst
     - 34.1 ps
   * - static IR drop
     - 1.19% (8.3 mV)
   * - power on the workload
     - 152.2 mW, 130.9 mW of it the macros at 3 mW each and their Liberty
   * - placed cells, cell area, utilization
     - 109,738, 13,985.4 um², 59.7%
   * - rtl check
     - passes; 6 of 32,624 compare points rest on 20,000 random cycles (products)
   * - mutants, gatesim, equiv, crossings, DRC, LVS
     - pass

The hold slack at FF, +3.8 ps, is the thinnest figure. The flow's own extraction of the final
database read the same +3.8 ps, so the ECO's 12 ps hold margin did not survive its own
rerouting there.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - so1
     - f1
   * - setup WNS at SS (final, extracted)
     - +20.5 ps
     - +39.9 ps
   * - hold WNS at FF (final, extracted)
     - +9.3 ps
     - +3.8 ps
   * - ``clk`` skew SS / FF
     - 73.8 / 58.8 ps
     - 50.0 / 39.8 ps
   * - ``clk`` insertion at SS, latest register
     - 427.4 ps
     - 396.9 ps
   * - SRAM clock lead at SS
     - −3.9 to 9.7 ps (8 pins under 10 ps)
     - 12.8 to 31.9 ps
   * - hold buffers (the SRAM-clock check's count)
     - 5,714
     - 4,971
   * - placed cells
     - 108,983
     - 109,738
   * - rtl check
     - 1,002 next states unproved
     - 0 (6 compare points on random runs)

Not run or not checked
----------------------

The lock check is not applicable in a clean clone, because no locked folder stands beside it. The
clock-path slew check had no limit to measure, since neither SDC set one in this run. A copy of
the SDCs with 60 ps on the clock paths found 86 pins over at SS in run so1, all of them
tree-buffer inputs or the ``clk`` port. Measured later against the limits that the constraints
now set, f1's final layout had 25 clock-network pins over 60 ps at SS (worst 109.9 ps) and 21,509
data input pins over 160 ps (worst 298.6 ps), which the specification's section Transition
limits explains. The insertion of 396.9 ps leaves 3.1 ps of the 400 ps limit. The ECO's clock step
estimates the new delay buffers' wires until the final extraction, so its own figures (the
``eco estimate`` lines) are not the checked ones.
