First clock tree
================

Runs ``c0`` and ``c1`` built the clock trees on the p1 placement (``flow/cts.tcl``): the register
tree of ``clk`` and ``pclk`` at SS with the clock wires set on M5, a separate branch for the 24
SRAM clock pins, then the SDC again with the tree built and repair at SS (setup) and at SS and FF
(hold).

c0 used the functional SDC in which ``scan_en`` counted its half-period budget from the mean clock
arrival. With the tree built, that put 466 ps of latency in front of a path to the ``pclk`` flops
that has only the 1,162.57 ps crossing bound, and the tool's worst path was:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_cdc.apb_slot[3]$_SDFFE_PP0P_
     581.3 1047.4 v input external delay
      ...
       1.1 1220.3 v u_cdc.apb_slot[3]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)
            -103.7   slack (VIOLATED)

The system holds ``scan_en`` at 0 in the functional mode, so the functional SDC now sets it by
case analysis for sign-off. The flow sets ``CSIP_SCAN_FREE`` to leave it free, so that the scan
multiplexers' shift paths still get hold repair, and then counts its budget from the mean arrival
itself. c1 is the same tree with that SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - c0
     - c1
   * - ``clk`` insertion at SS (mean, range)
     - 433.9 ps, 370.2 to 485.3 ps
     - 433.9 ps, 370.2 to 485.3 ps
   * - ``clk`` insertion at FF
     - 251.1 ps, 207.7 to 296.1 ps
     - 251.1 ps, 207.7 to 296.1 ps
   * - ``pclk`` insertion at SS
     - 135.9 ps
     - 135.9 ps
   * - SS setup WNS, TNS
     - −103.7 ps, −97,460 ps
     - +6.6 ps, 0
   * - SS hold WNS
     - +14.5 ps
     - +14.5 ps
   * - FF setup WNS, hold WNS
     - +130.3 ps, +7.3 ps
     - +176.7 ps, +7.4 ps
   * - hold buffers
     - 4,303
     - 4,309
   * - instances
     - 116,791
     - 116,753

Every SRAM clock pin arrives 4 to 44 ps ahead of the register mean at SS with a slew of about
29 ps, against the plan's 30 ps lead and the 60 ps slew limit. The spread of the register tree,
115 ps at SS, is larger than we would like; it has not been worked on yet. Timing here uses
placement parasitics, so routing will move it.
