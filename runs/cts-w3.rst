Clock tree trial w3a: two SRAM trunk buffers
============================================

On the routing stage's global routes of trial w2k (runs/cts-w2.rst), one clock net stayed over the
60 ps clock-path limit at SS: the SRAM branches' trunk net, 60.9 ps, one BUFx16f driving the first
stage of all 24 SRAM clock chains. A BUFx24 (w2l) and an SLVT trunk (w2j) took under 5 ps off it,
so the slew comes from the 24 loads and their wire, not from the driver.

Trial w3a splits the chains of each tap between two trunk buffers: the macros are ordered along
the longer side of their clock pins' spread and cut at the median, and each half's trunk stands
on the line from the tap to its half's pin centroid, at most 20 um from the tap. Everything else
is ``flow/cts.tcl`` of commit 7dae817. It ran on run f2's placed database (commit 9c1f491), at four
threads, followed by the routing stage's script (``flow/route.tcl``, with lines added that print
the worst clock-network slews) stopped before detailed routing by a setup floor that it could not
meet, as w2k was.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - w2k (one trunk)
     - w3a (two trunks)
   * - tree stage, global routes: worst clock-network pin
     - 60.0 ps, ``sram_clk_trunk_0_net``
     - 50.2 ps, ``clknet_3_5__leaf_u_ingest.beat_clk``
   * - tree stage, global routes: ``clk`` registers
     - mean 397.9 ps, 383.5 to 413.0 ps, spread 29.6 ps
     - mean 401.0 ps, 386.4 to 416.5 ps, spread 30.2 ps
   * - tree stage: SRAM clock pins ahead of the register mean, SS / FF
     - 17.4 to 45.3 / 27.2 to 48.9 ps
     - 18.0 to 43.4 / 30.4 to 46.0 ps
   * - tree stage: hold buffers
     - 2,791
     - 2,739
   * - routing stage, global route before repair: SS setup, FF hold
     - −64.0 ps, +5.4 ps
     - −41.3 ps, +5.0 ps
   * - routing stage, global route repaired: SS setup, SS hold, FF hold
     - +5.2, +18.5, +5.1 ps
     - +6.7, +18.5, +5.1 ps
   * - routing stage, global route repaired: worst clock-network pin
     - 60.9 ps, ``sram_clk_trunk_0_net``
     - 45.1 ps, ``clock_repeater_9_1_net``
   * - routing stage, global route repaired: clock nets over 45 / 60 ps
     - 1 / 1
     - 1 / 0

The one-trunk column's tree-stage figures are read from run f4's tree-stage report, the same
script on the same placement, whose worst clock pin, latest register, spread and hold buffers
equal those recorded for w2k; its routing-stage figures are w2k's. The two trunk nets (12 chains each) are not among the 20 worst clock nets on the routing stage's
global routes, whose last reads 37.4 ps. The second trunk load on the tap net moved every register
about 3 ps later (latest register 416.5 against 413.0 ps on the tree stage's global routes); runs
f1 and f3 lost 28 to 43 ps of insertion from those global routes to the final layout (f3: 411.7
to 368.5 ps), against the specification's 400 ps.

Not taken into the flow
-----------------------

Run f4, whose tree is the one-trunk script, read 49.0 ps at its worst clock-network pin at SS on its
routed database before the ECO (the project's clock-path slew check, run by hand on the routed views
in f4's clone), at ``sram_clk_5_stage_1/A``, a load of the trunk net, which read 60.9 ps on the
routing stage's global routes of w2k. So the routed trunk meets the 60 ps limit with 11 ps to spare.
The split costs about 3 ps of insertion and has not been routed, so the flow keeps one trunk buffer;
w3a stays a measured alternative if a later placement takes the trunk net over the limit.

Not run or not checked
----------------------

Trial w3a was not routed in detail or extracted, so its clock-network slews, insertion and hold on
the final layout are not known. The ECO did not run on it.
