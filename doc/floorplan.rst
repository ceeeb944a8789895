Floorplan and power plan
========================

The csip block is a rectangle 1.4 wide to 1 tall. Its 24 fakeram_256x64 macros stand in eight
columns of three along the north edge of the core, and the logic fills the channels between the
columns and a band along the south edge. The figures on this page are those of run f1, the closing
build from a clean checkout, unless they name another run.

Outline
-------

The specification derives the outline from the frozen netlist (section Floorplan, power and clock
tree): a die of 274.968 um × 196.56 um around a core of 270.648 um × 192.24 um, with a margin of
2.16 um, at 56.0% starting utilization. The floorplan stage takes it from the outline settings
of the flow and never grows it for the scan flops, taps and buffers that come later. The RTL of
run f1, in which no two registers hold one value, synthesizes to 12,222.5 um² of cells, so the
same outline starts at 55.9%.

Macros
------

Each macro has all its signal pins on M4 along one 42 um side, which is its west side in R0. A
column in MY therefore has its pins on the east, and a column in R0 on the west. The columns
alternate MY and R0 from the west, so that columns 0 and 1, 2 and 3, 4 and 5, 6 and 7 face each
other across a pin channel. Between the pairs the macros turn their backs to each other.

The macros follow the data flow from west to east and, within a column, from north to south.

.. list-table::
   :header-rows: 1

   * - column
     - orientation
     - macros, north to south
   * - 0
     - MY
     - T0, T1, T2
   * - 1
     - R0
     - T3, H0, H1
   * - 2
     - MY
     - H2, H3, H4
   * - 3
     - R0
     - H5, H6, H7
   * - 4
     - MY
     - H8, H9, H10
   * - 5
     - R0
     - H11, W(0, 0), W(0, 1)
   * - 6
     - MY
     - W(0, 2), W(0, 3), W(1, 0)
   * - 7
     - R0
     - W(1, 1), W(1, 2), W(1, 3)

Tn is ``u_transpose/g_bank[n].u_bank/u_ram``, Hn is ``u_history/g_bank[n].u_bank/u_ram`` and
W(l, b) is ``g_lane[l].u_lane/g_wbank[b].u_bank/u_ram``, with four weight banks a lane at
``LANES`` = 2. The floorplan script finds the macros by
their master and sorts them by these names, so a macro that matches none of them stops the flow.

The outer columns are flush with the west and east core edges. The three macros of a column stand
1.92 um apart, because macros that abut left spacing markers on the M4 pins next to the shared
edge in the first routing (run r1). The width left over is split equally between the seven
channels, 19.56 um each, which is nearly twice the 10 um that a pin channel needs.

The columns are flush with the north core edge. Their top lies on the nearest multiple of
0.048 um at or below the core top, because the M4 tracks lie at 0.012 + 0.048k um and each macro
pin 0.060 um above the macro's origin, so every pin then sits on a track. The core top (194.40 um)
is such a multiple, so the columns reach it, and the stack of three with its two gaps ends
129.84 um lower, at 64.56 um. That leaves the south band of 62.40 um under the macros.

Rows stop 2 um short of every macro, and no cell is placed in that halo.

Logic
-----

The south band holds the logic that is not a lane: the ingest and the beam DFT at its west end,
beside the snapshot pins, the delay DFT under the transpose and history columns, the sequencer,
the register file and the synchronizers in the middle, and the output merge at its east end beside
the coefficient pins. The lanes sit in the channels beside the history and weight columns. The
placer finds these places from the connections to the macros and pins, and the flow sets no
region. The band is 62.40 um tall rather than the 45 um of the first estimate, because the logic
came out larger than estimated.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - where
   * - west
     - ``snap_*`` (67)
     - beside the band, from the core bottom to 1 um below the band top, on M4
   * - east
     - ``coef_*`` (67)
     - the same height as the west pins, on M4
   * - south
     - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*`` (125)
     - the middle third of the edge, on M5

The pin placer orders the pins within their region by the placed cells. The supply pins are the
M9 straps of the grid.

Power grid
----------

Every cell row has its VDD and VSS rails on M1, repeated on M2 above them (0.018 um wide, one
rail of each net in every 0.54 um row pair). Straps on M5, M6 and M7 carry the current down to
the rails, and a mesh on M8 and M9 spreads it over the block from the M9 straps, which are the
block's supply pins.
Signals route on M1 to M7, so M8 and M9 carry nothing but supply.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - spacing VDD to VSS
     - pitch of a pair
   * - M1, M2
     - horizontal, on the rows
     - 0.018 um
     - one row
     - 0.54 um
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 0.48 um
     - 10.8 um
   * - M8
     - horizontal
     - 1.6 um
     - 1.6 um
     - 21.6 um
   * - M9
     - vertical
     - 1.6 um
     - 1.6 um
     - 21.6 um

The M2 rails join M5 directly. The vias from M6 up to M9 use the cut pitch of the kit's own via
rules (0.078 um for V6 and V7, 0.114 um for V8), because the grid generator's default arrays
break the cut spacing there.

The macros block M1 to M4 only. Their supply pins are M4 rails across the whole macro, 0.384 um
apart, and the core's M5 straps cross every macro and drop vias onto them. A column takes three
VDD and three VSS straps. One M5 strap of the westmost column overlaps the end of the macro's rails
by less than a cut, so it gets no via there, and the grid generator reports it (165 PDN-0110
warnings at x = 18.792 um in run f1).

The specification limits the static drop to 3% per rail with each SRAM at 3 mW, which is 72 mW
for the 24 macros. Sign-off's IR check of run f1, fed from every M9 strap, read 1.14% (7.99 mV) on
VDD and 1.19% (8.33 mV) on VSS with these pitches.

Taps
----

Every row, including the short ones beside the macros, gets an end cap at each end and taps at
most 25 um apart, inside the kit's rule of 30 um along each well. Run f1 has 7,292 end caps and
1,125 taps.
