First synthesis and the lane count
==================================

Runs ``s1`` (commit 377a1ae, ``LANES`` = 4) and ``s2`` (commit 6b55c1c, ``LANES`` = 2) are the
ORFS synthesis with the project's script, on the approved LVT views at SS. Timing is an unplaced
check in OpenSTA on the mapped netlist, with ideal clocks, 35 ps uncertainty and the 5% late derate
(10% on the SRAMs), so it shows the logic depth only.

Cells by unit, from the tool's own ``stat`` per unit:

.. list-table::
   :header-rows: 1

   * - unit
     - s1, ``LANES`` = 4
     - s2, ``LANES`` = 2
   * - one lane
     - 19,502 to 19,558
     - 19,929 to 20,036
   * - delay DFT
     - 27,026
     - 27,135
   * - beam DFT
     - 22,472
     - 21,585
   * - history
     - 5,899
     - 3,917
   * - output merge
     - 4,644
     - 1,970
   * - transpose, ingest, sequencer, APB, crossings
     - 2,204
     - 2,204
   * - total
     - 140,353
     - 96,801
   * - cell area without macros (um²)
     - 16,907
     - 11,489

Placed instances were estimated as synthesized cells plus 5% for repair, about 1% for the clock
tree, and two hold buffers on each of the SRAM inputs that face the clock early (24 macros with 74
input pins each, about 3,600 buffers):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - synthesized
     - placed estimate
   * - 2
     - 96,801 (run s2)
     - about 106,000
   * - 4
     - 140,353 (run s1)
     - about 152,000
   * - 6
     - about 180,000 (s1 plus two lanes and four weight banks)
     - about 195,000

Two lanes come nearest the planned 50,000 instances, so ``LANES`` is 2. The block is still about
twice the planned size, because the DFTs alone are about 49,000 cells: their full-precision
butterflies and twiddle products are larger than the plan assumed. The throughput bound at two
lanes is 12,288 cycles a slot, against about 7,300 needed.

The unplaced check of s2 gave a worst setup slack of −107 ps, on the lane's 16 by 16 products
(``g_lane[1].u_lane.prod_ri[31]``), and −15 ps on the delay DFT's first twiddle product. Both
did the whole product in one stage. The products were then split on the second operand into a
high and a low byte, with the halves summed in the following stage, which the pipeline already
had. That alone gained little (run s3), because the mapped multiplier was the problem. The path
to ``g_lane[0].u_lane.part_ir_high[22]`` had 35 cells for a 16 by 8 product:

::

     2     2    37    62    62 v g_lane[0].u_lane.half_s[3]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_L)
     ...
     1     1    12    40  1220 v _102213_/Y (XNOR2x2_ASAP7_75t_L)
                          -101   slack (VIOLATED)

ORFS's area script for ABC restructures such cones for delay too, and it settled the question
(run s4). Mapping with SLVT cells allowed also met (run s5), but put 15% of the instances in SLVT
before any repair, against the limit of 28%.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and setting
     - cells
     - area (um², with macros)
     - unplaced WNS (ps)
     - TNS (ps)
   * - s2
     - whole products, speed script
     - 96,801
     - 28,343
     - −107
     - n/a
   * - s3
     - split products, speed script
     - 98,882
     - 28,468
     - −101
     - −3,666
   * - s4
     - split products, area script (``ABC_AREA`` = 1)
     - 102,363
     - 28,768
     - +369
     - 0
   * - s5
     - split products, speed script, LVT and SLVT
     - 98,837
     - 28,475
     - +120
     - 0

The flow now uses the area script with LVT cells only. Repair after placement may still use SLVT
where a path needs it. A booth mapping with a Kogge-Stone carry map (``synth -booth``) was tried
on s2's RTL and changed neither the cells nor the slack by more than a few percent.
