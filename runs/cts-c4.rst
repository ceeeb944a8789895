Clock tree c4: regional gates and leaf balance
==============================================

Tree c2 spread the ``clk`` registers over 73.8 ps at SS after routing (run so1), with insertion up
to 427.4 ps, against the specification's 58 ps and 400 ps. Most of the spread lay inside two
wide branches, the delay DFT's clock gate (3,338 registers over 190 um) and the ungated
registers (785), and 8 of 24 SRAM clock pins ended under the 10 ps lead because their chains were
set on placement parasitics. The trials below start from a placed database and stop after the
tree stage's repair. Each is judged on global-route parasitics (``global_route`` with the routing
stage's layer adjustments, then ``estimate_parasitics -global_routing``), measured as the own
clock-tree check measures.

Trials
------

t2 and t3 ran on the placement of run so1 (frozen RTL); c4 and its variant ran on the placement of
the shared-register RTL (commit 4b5b956, the placement that the closing run f1 rebuilds).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk`` spread SS / FF (ps)
     - insertion mean / max SS (ps)
     - SRAM lead SS / FF (ps)
     - setup SS (ps)
     - hold buffers
   * - c2
     - tree of run so1
     - 79.2 / 60.3
     - 458.5 / 497.8
     - 4.0–34.6 / 17.7–37.9
     - −27.6
     - 4,406
   * - t2
     - root buffer, regional gates, SRAM chains on global routes
     - 150.5 / 92.0
     - 415.9 / 502.1
     - 15.3–38.0 / 16.6–30.6
     - −37.3
     - 3,612
   * - t3
     - root buffer, SRAM chains on global routes
     - 82.9 / 61.0
     - 466.4 / 506.2
     - 13.2–40.9 / 14.3–35.3
     - −37.2
     - 4,560
   * - c4
     - t2, SLVT tree buffers, x4 SLVT gates, leaf balance rounded down
     - 47.7 / 34.6
     - 399.3 / 429.4
     - 17.0–46.2 / 29.4–48.9
     - −41.6
     - 3,449
   * - c4 variant
     - leaf balance rounded to the nearest stage, SRAM lead 27 ps
     - 51.8 / 33.9
     - 416.3 / 447.5
     - 19.8–45.4 / 30.9–48.5
     - −44.0
     - 4,059

Regional gates alone (t2) made each region tight, within 3 ps, but the builder left the regions'
means 350 to 502 ps apart, so the spread doubled. The root buffer alone (t3) moved nothing. c4
keeps the regions and closes the gaps between them. Before the tree, every gate with twenty
sinks or more becomes ICGx4 SLVT, and the builder uses SLVT buffers, which cut the latest leaf
from about 480 ps (c2, placement parasitics) to 403 ps. After the tree, each leaf net that
arrives early gets BUFx2 delay stages ahead of its driver. The first c4 run placed 1,918 of
them, and the leaf means went from 283.8–403.4 ps to 376.5–403.4 ps::

    Leaf balance clk round 1: 642 leaves, means 283.8 to 403.4 ps
    Leaf balance clk round 4: 642 leaves, means 376.5 to 403.4 ps
    cts: grt clk ss insertion mean 399.3 ps, 381.7 to 429.4 ps at 10151 registers, spread 47.7 ps
    cts: grt clk ff insertion mean 270.3 ps, 252.5 to 287.1 ps at 10151 registers, spread 34.6 ps

The variant rounded each leaf to the nearest stage, toward the first round's latest mean. It
placed 2,511 delay buffers, moved the latest leaf up by 9 ps, and read worse on global routes in
every figure but FF spread, so it was dropped. The committed stage is c4 with the SRAM lead aimed at
27 ps, as in the variant, since the chains gained about 10 ps more lead at FF than at SS in both
runs.

An earlier form of the variant took the latest mean again in every round. Overshooting leaves
then set new latest means, which rose from 403.4 to 425.2 ps in four rounds with 3,271 delay
buffers. Its run stopped with ``STA-0341 incomplete command at end of file`` after writing its
database, because its script was replaced while it ran, and it gave no global-route figures.

Still open after c4
-------------------

Setup on global routes is 14 ps worse than with c2 (−41.6 against −27.6 ps), because the leaf
balance delays the early leaves that some paths had used. The routing stage's setup floor is
−50 ps, and the ECO repairs what routing leaves. The clock-path slew of the tree buffers' inputs
was not measured in these trials. The figures rest on global-route parasitics; the closing run
f1 measures the routed, extracted tree.
