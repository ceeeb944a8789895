Clock tree c2 and trials on it
==============================

Runs p3, c2 and c3 start from the frozen RTL (commit 1d93f5a, with the lane's stage registers
renamed). Placement p3 and tree c2 are ``make place`` and ``flow/cts.tcl`` at that commit. The
clean-checkout run so1 built the same placement and tree again at eight threads and printed the
same figures.

Placement and tree
------------------

Placement p3 ended with 110,400 instances at 58.3% utilization and +2.2 ps of setup slack at SS
(placement parasitics). The floorplan stage gave a die of 274.97 um × 196.56 um (1.399 : 1) for
the frozen netlist's 12,280 um² of cells.

The tree of c1 spread the ``clk`` registers over 115 ps at SS. Tree c2 adds
``-balance_levels`` and moves any register that the builder left on a net that also drives
tree buffers to the nearest of those buffers. One register moved, 3.4 um away
(``g_lane[0].u_lane.part_square_im_high[8]``). The ``cts.txt`` report of each run:

::

    c1  cts: clk ss insertion mean 433.9 ps, 370.2 to 485.3 ps at 10151 registers
    c2  cts: clk ss insertion mean 445.9 ps, 407.1 to 482.6 ps at 10151 registers
    c2  cts: ss setup WNS 9.8 ps TNS 0.0 ps, hold WNS 11.4 ps TNS 0.0 ps
    c2  cts: ff setup WNS 290.6 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps
    c2  cts: 4406 hold buffers, 24 SRAM branches, 1 registers moved off trunk nets, 115931 instances

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` spread at SS (ps)
     - mean insertion (ps)
     - setup SS (ps)
     - hold FF (ps)
     - hold buffers
   * - c1
     - 115.1
     - 433.9
     - +6.6
     - +7.4
     - 4,309
   * - c2
     - 75.5
     - 445.9
     - +9.8
     - +7.7
     - 4,406
   * - c3 (trial)
     - 83.6
     - 473.8
     - +10.6
     - +7.4
     - 4,492

The spread is still over the flow's own limit of 58 ps. Grouping the registers of c2 by the clock
gate above them (a short OpenROAD script, latest arrival at each clock pin) shows where it
comes from. The gates' branches differ in their means by up to 57 ps, and two branches are wide
by themselves: the 3,338 registers behind the delay DFT's gate span 449 to 516 ps and the 785
ungated registers 435 to 509 ps. Both are spread over much of the die (an average sink wire of
145 um and 164 um in the builder's report).

Trial c3: buffer chains ahead of the early gates
------------------------------------------------

Trial c3 put a chain of BUFx4 buffers ahead of each gate (and ahead of the ungated registers'
tree) whose branch was early, to bring every branch mean to that of the latest branch of 64
registers or more. It placed 21 buffers in 13 branches and brought the means within about 12 ps
at the time of insertion, but the final spread grew to 83.6 ps and the mean insertion by 28 ps,
because the extremes lie inside the two wide branches and the later repair and legalization
moved the means again. The chains were not kept. The wide branches need a tree balanced inside
each gate's branch, which is not yet done.

rtl check trials on c2
----------------------

``signoff run signoff/csip.toml --only rtl -D stage=trial_c2`` on the c2 database (linked as
``build/csip/trial_c2.odb``) checked whether the renamed stage registers pair:

::

    c2   fail registers: 1701 of 10241 registers' next states differ from the RTL
         note: 38 registers of the RTL have no partner: g_lane[1].u_lane.half_s[5], ...
    c2b  fail registers: 1002 of 10245 registers' next states differ from the RTL
         note: 32 registers of the RTL have no partner: u_history.pair_bank_q[0][2], ...

Run full1 had 2,247 unproved. The renaming removed the two-index stage registers from the list.
Trial c2b lists under ``[[retimed]]`` the 38 RTL registers that synthesis merged into others.
The remaining 1,002 are lane 0's ring, head and update registers, the products (undecided) and
the history SRAMs' address inputs. They stay open. Both trials read the tree database, not a
routed one.
