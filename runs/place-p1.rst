First placements
================

Runs ``p0`` (commit 8c5c24f) and ``p1`` (commit 3188f32 with setup repair in the placement
stage) took the ``LANES`` = 2 netlist through floorplan, grid, taps, scan swap, pins, global
placement, chain stitching and detailed placement (``make place``). Timing is at SS in the
functional mode with placement parasitics, ideal clocks, scan flops, 5% OCV and 35 ps uncertainty.

p0 placed with electrical repair only and missed by 474 ps. The tool's worst path:

::

    Startpoint: g_lane[0].u_lane.update_s[3]$_SDFF_PP0_
    Endpoint: g_lane[0].u_lane.part_ri_low[24]$_DFF_P_
        14    21   137    67   121 ^ fanout3713/Y (BUFx2_ASAP7_75t_L)
        15    20   129    88   209 ^ fanout3712/Y (BUFx2_ASAP7_75t_L)
        17    26   161   111   320 ^ fanout3711/Y (BUFx2_ASAP7_75t_L)
       ...
        13    23   294   192   985 ^ _098211_/Y (INVx1_ASAP7_75t_L)
                              -474   slack (VIOLATED)

About 800 ps of it is the fanout tree of the multiplier's operand select, which reaches about 400
loads, in front of the partial products. The next group was the delay DFT's twiddle adder behind
its table (−420 ps). The lane now registers the chosen operand in stage 2, the twiddle table holds
C, C − S and C + S directly, and the placement stage repairs setup after electrical repair.

p1 placed at −17.0 ps, within the 58 ps (5% of the period) that the plan allows before the tree.
Its worst path is a beam-DFT stage select (``u_beam_dft.g_stage[0].out_valid_reg``) fanning out
through three levels of buffers to the second butterfly's adders.

.. list-table::
   :header-rows: 1

   * - figure
     - p0
     - p1
   * - instances
     - 110,697
     - 111,275
   * - starting utilization (synthesized cells and macros over the core)
     - 56.0%
     - 56.0%
   * - placed utilization
     - 58.3%
     - 58.2%
   * - setup WNS (ps)
     - −473.8
     - −17.0
   * - setup TNS (ps)
     - −767,531
     - −365
   * - SLVT share of the netlist
     - 0%
     - see the tree run

The die is 275.08 by 196.29 um (1.401 : 1) for a core of 51,977 um², with eight columns of three
macros, channels of 19.57 um and a 66 um band under them. The floorplan check passed on p1: every
signal port on its edge, macros in R0 and MY, 15 ``clk`` chains of 676 or 677 flops and one
``pclk`` chain of 84. The approved-cell check passed on the netlist and the placed database.
Global placement is routability driven only, because the timing-driven mode spent over 20 minutes
in its own repair.

Run ``p2`` repeated the placement from a clean checkout of commit dca970b, with every port
buffered and 1.92 um between the macros of a column: setup WNS +3.4 ps and TNS 0 at SS, 111,542
instances and 58.2% utilization. Its floorplan check failed once, because the check still
required abutting macros; the check now holds each column to its gaps.
