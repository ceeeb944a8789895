First sign-off run
==================

Run ``full1`` is ``signoff run signoff/csip.toml -j 10 -D stage=routed/6_final`` on the routed
database of run r1, before the ECO stage, built on the machine from commit 3287424's flow (the
placement of run p1, the tree of c1, the routing of r1). It is not a run from a clean checkout.
It took 25 minutes and ended:

::

    SIGNOFF FAIL csip (not signed off): 23 passed; failed: rtl, routing, slack, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Function (bench, coverage, mutants, gatesim on the synthesized and final netlists), equiv,
structure, crossings, placement, macros, grid, power, IR drop, DRC, LVS, corners, parasitics, sdc,
constrained, exceptions, size and goals passed. The figures it gave include 150.5 mW of power on
the workload, a cell area of 13,889 um², 594,640 um of signal wire and a slot period of 7,304
cycles at two lanes (14,608 lane-cycles against the limit of 24,576). DRC ran on 112 of the die's
560 windows.

The failures, in the tool's own lines:

::

    fail setup/func/SS: -0.01127 ns (at least 0), u_history.pair_bank_q[0][0]$_SDFFCE_PN0P_/QN
         to g_lane[1].u_lane.sample_q[0]$_DFFE_PP_/D; 1 of 22269 endpoints miss
    fail hold/func/FF: -0.002721 ns (at least 0), u_delay_dft.g_pol[0].delay_word[25]$_DFF_P_/QN
         to u_history.g_bank[11].u_bank.u_ram/wd_in[25]; 3 of 22262 endpoints miss
    fail slew/func/TT: 139.21 ps (at most 60), u_ingest.in_data[11]$_DFF_P_/CLK; 1 of 10235 pins over
    fail slew/func/SS: 2 pins over; worst _137206_/A2 0.3219 ns (at most 0.32)
    fail port_buffers: 53 ports meet logic with no buffer or pad between: apb_paddr[0], ...
    fail rules/Metal_Spacing/M4: 16 in routing/violations.txt
    fail registers: 2247 of 10205 registers' next states differ from the RTL: ...
    error run: runs/signoff.csv has no row for csip: run once with --record, and commit it

Diagnosis and what follows:

* The setup, hold and data-slew misses are small and local. The ECO stage (``flow/eco.tcl``)
  repairs them on the routed database with the extracted parasitics.
* The placement stage never buffered the ports. It now runs ``buffer_ports``, and the ECO stage
  buffers them on the routed database.
* The 16 spacing markers are the abutting-macro markers of run r1; the floorplan now leaves a gap.
* The clock-slew miss is one ingest input flop at the end of a long leaf wire; not yet worked on.
* The rtl check could not pair 2,247 registers. Lane 1's control registers equal lane 0's and are
  merged in synthesis, and the lane's stage arrays come out with two indices. The same netlist
  passes equiv against the synthesized netlist and gatesim with the whole bench, so we read this
  as a pairing problem, not a functional one; that reading is not proved.
* The run was not recorded, so ``record`` has no row to compare with.

Every miss stands in ``signoff/pending`` with its figure. The project's own checks run on the
routed netlist gave: approved cells only (108,542 cells and 24 macros, none outside the list),
SLVT 0.7% of instances (760 of 108,542), and 108,542 placed cells against the planned 50,000,
which the size check holds to 10% and fails.
