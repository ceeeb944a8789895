Clock tree trials w1: clock-net slew on global routes
=====================================================

The constraints now hold clock paths to 60 ps of transition at SS (specification, section
Transition limits). The tree of run f1 was built before that limit, and some of its nets were far
over it. Trials w1a to w1f tried two ways of bringing the tree's nets to 45 ps on global routes,
which leaves 15 ps for detailed routing: repeaters that split a net, and wider wires.

Every trial started from run f1's placed database (the build of commit 8c7ff7a, whose constraints
had no transition limits). It ran the tree stage's script up to the point before the leaf balance
and was then measured on global-route parasitics at SS. Trial w1f ran ``flow/cts.tcl`` as
committed in 0344e8c, and w1a to w1e ran earlier variants of it. Two figures were read: the
arrivals of the ``clk`` registers, earliest to latest, and the clock nets whose loads see more
than 45 ps.

Before any fix, the tree was the same in every trial. The ``clk`` registers arrived from 294.9 to
406.3 ps, and 12 clock nets were over 45 ps. The worst was 140.6 ps on
``clknet_2_0_0_clk_root4335``, a top-level net of the builder's tree.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells added
     - ``clk`` arrivals SS (ps)
     - nets over 45 ps
     - worst net (ps)
   * - none
     - tree as built
     - n/a
     - 294.9 to 406.3
     - 12
     - 140.6
   * - w1a
     - repeaters (BUFx12 SLVT), each net over 45 ps split into two groups with a buffer at each
       group's centre, up to 4 rounds
     - 32 buffers
     - 312.4 to 523.6
     - 1
     - 45.2
   * - w1b
     - w1a with each buffer halfway from the driver to its group's centre
     - 34 buffers
     - 308.8 to 505.4
     - 1
     - 47.9
   * - w1c
     - w1b aimed at 70 ps, one round
     - 13 buffers
     - 297.7 to 464.5
     - 10
     - 67.6
   * - w1d
     - no buffers, the 12 nets on a rule of 0.048 um width and 0.08 um spacing on M4 to M7
     - none
     - 262.3 to 401.0
     - 12
     - 89.9
   * - w1e
     - w1d, then nets still over 45 ps at 0.096 um width and spacing
     - none
     - 247.1 to 390.4
     - 10
     - 71.5
   * - w1f
     - three rules (0.048/0.08, 0.096/0.096 and 0.144/0.144 um), and an SLVT tree buffer that
       drives a widened net becomes BUFx16f
     - none
     - 234.7 to 369.5
     - 6
     - 55.7

Repeaters cured the slew but added up to about 117 ps to the latest register (523.6 against
406.3 ps in w1a). That is over the 400 ps insertion limit, and the leaf balance that follows
raises every leaf to the latest one, so the whole tree would end there. Aiming the repeaters at
70 ps (w1c) left 10 nets over 45 ps and still added 58 ps. Wider wires cut both the slew and the
arrival, and w1f ends 36.8 ps earlier than the tree as built.

In w1f the three rules widened 12, 9 and 6 nets in turn. Six nets were left over 45 ps:

.. list-table::
   :header-rows: 1

   * - net (w1f)
     - slew at SS on global routes (ps)
   * - ``clknet_2_2_0_clk_root4335``
     - 55.7
   * - ``delaynet_27_clk``
     - 53.8
   * - ``delaynet_6_clk``
     - 52.2
   * - ``u_ingest.beat_clk``
     - 50.4
   * - ``clknet_2_0_0_clk_root4335``
     - 46.5
   * - ``delaynet_2_clk``
     - 45.1

``u_ingest.beat_clk`` is driven by a clock gate, which the stage does not resize. All six are
under the 60 ps limit on global routes.

Order of widening and leaf balance
----------------------------------

The first release 1.1 run with w1f's widening ahead of a leaf balance on global routes (trial w1g)
stopped in the tree stage with ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum
allowed. (440, 78) usage=65448 limit=3300`` in the full global route after the balance. Trials
w1h to w1j, again from run f1's placed database with the tree stage's script at six or eight
threads, found the cause in the order of the steps:

.. list-table::
   :header-rows: 1

   * - trial
     - steps
     - full global route
   * - w1h
     - widening, then the leaf balance on placement parasitics
     - GRT-0228 at (4, 53)
   * - w1i
     - w1h, with the rule taken off the 675 leaf delay nets that had copied it from the net they
       split
     - GRT-0228 at (440, 78)
   * - w1j
     - leaf balance first, then widening (the flow from commit 95ff79a)
     - passes; ``clk`` 309.8 to 374.9 ps, worst clock net 62.5 ps (``delaynet_2_clk``)

Widening alone followed by a full route also passed, with the worst net at 92.5, 68.8 and 61.7 ps
after one, two and three rules. Those full-route figures are 6 to 11 ps higher than the incremental
routes of w1e and w1f read, so the table above is the optimistic one. With the widening last, the
``clk`` arrivals spread over 65 ps on global routes (w1j) against 47.7 ps in run f1's tree, since
the widened branches get faster after the balance; the ECO's clock round corrects leaves more than
48 ps early.

Run f1 against the new limits
-----------------------------

Run f1's final layout was measured against the same limits as a probe. At SS, 25 clock-network pins
were over 60 ps, the worst 109.9 ps at ``clk_region_1/A`` (a BUFx12 region buffer). On the data
side, 21,509 input pins on 1,301 nets were over 160 ps, the worst 298.6 ps, mostly behind BUFx2
fanout buffers with 25 to 48 loads.

Not run or not checked
----------------------

The leaf balance, the SRAM branches and the tree stage's repair were not run in these trials, so
their figures are not the stage's final ones. The trials give no routed slews. The worst
clock-network slew at SS read 109.9 ps on run f1's routed database, against 140.6 ps on global
routes before any fix here, so in that pair the routed figure was the lower one. That does not
bound the routed slew of w1f. The data-path slews were not part of these trials.
