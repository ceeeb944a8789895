First routing
=============

Run ``r1`` routed the c1 tree database (``flow/route.tcl``): global route with layer adjustments
of 0.45 on M2, 0.30 on M3 and 0.15 on M4 to M7, repair on global-route parasitics at SS and FF,
then detailed route on M1 to M7. Detailed routing started because global route had no overflow and
setup was within the 50 ps floor.

.. list-table::
   :header-rows: 1

   * - figure
     - c1 (tree)
     - r1, global route
     - r1, after repair at global route
   * - SS setup WNS, TNS
     - +6.6 ps, 0
     - −40.7 ps, −2,682 ps
     - +5.6 ps, 0
   * - SS hold WNS
     - +14.5 ps
     - −4.9 ps
     - +5.3 ps
   * - FF setup WNS, hold WNS
     - +176.7 ps, +7.4 ps
     - +287.9 ps, −2.9 ps
     - +282.1 ps, +5.2 ps
   * - overflow
     -
     - 0
     - 0

Detailed routing fell from 16,704 violations after the first pass to 16 by the fifth iteration and
stayed there for the remaining 59, on 116,892 instances. The tool's report:

::

    violation type: Metal Spacing
        srcs: inst:u_history.g_bank\[9\].u_bank.u_ram net:u_history.bank_rdata\[192\]
        bbox = (164.3320, 152.6400) - (164.3560, 152.6880) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_transpose.g_bank\[2\].u_bank.u_ram net:u_transpose.bank_data\[128\]
        bbox = (18.8560, 110.6400) - (18.8800, 110.6880) on Layer M4

Every marker lies at y = 110.64 or 152.64 um, the lines where two macros of a column abut, on the
M4 pin nearest that edge. The router cannot move a pin, so the floorplan now leaves 1.92 um
between the macros of a column. That change is not in r1; the next full run carries it.
