csip integration notes
======================

The csip block is one flat hard macro on ASAP7, 274.968 um wide and 196.56 um tall, with 24
fakeram_256x64 macros inside. It takes snapshots from the channel estimator on its west edge,
gives predicted coefficients to the report encoder on its east edge, and has its register file,
clocks, resets and scan ports on its south edge. The specification derives the outline (section
Floorplan, power and clock tree), and the interface specification gives the behaviour at every
port. Every figure on this page comes from run f5 of the runs table, the ``make signoff`` that signed
off release 1.2 (commit 3dcf640), unless it names another run. Release 1.3 (commit ca3dc41, run f6)
has the same RTL, flow and constraints and a bench with one more check; run f6's figures are in
its run record and in the README.

Outline and pins
----------------

Signal pins sit on the die edge, each a 0.084 um by 0.024 um shape. The pin placer orders the pins
of a group by the placed cells, so the order and the exact positions along an edge come from the
LEF of each build (``csip_pins.tsv`` in the hand-off folder lists them). The spans below are those
of run f5, at the pins' centres.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span along the edge (um from the south or west corner)
   * - west
     - ``snap_data[63:0]`` in
     - 64
     - M4
     - 16.00 to 34.14
   * - west
     - ``snap_valid``, ``snap_last`` in, ``snap_ready`` out
     - 3
     - M4
     - 60.92 to 61.50
   * - east
     - ``coef_data[63:0]`` out
     - 64
     - M4
     - 7.64 to 61.50
   * - east
     - ``coef_valid``, ``coef_last`` out, ``coef_ready`` in
     - 3
     - M4
     - 44.80 to 45.37
   * - south
     - ``clk``, ``scan_en``, ``scan_in[15:0]``
     - 18
     - M5
     - 101.24 to 106.14
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - 54
     - M5
     - 91.74 to 135.52
   * - south
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 34
     - M5
     - 134.36 to 161.72
   * - south
     - ``pclk``, ``presetn``, ``rst_n``
     - 3
     - M5
     - 136.67 to 177.56
   * - south
     - ``scan_out[15:0]``
     - 16
     - M5
     - 149.92 to 155.68

The west and east pins lie beside the logic band under the macros, and the south pins in the
middle third of the edge. Signals inside use M2 to M7, and M8 and M9 carry only supply.

The abstract obstructs every layer from M1 to M9 over the full width of the block, from the south
edge up to the highest shape inside it. In run f5 that is y = 194.999 um, so the top 1.561 um
of the outline is left open. The block has nothing there, so the chip can route through the strip
as through any free area. Everywhere else the chip routes nothing across the block.

Supply
------

The supply pins are the block's vertical M9 straps, 1.6 um wide and running from y = 2.151 um to
194.409 um. There are 13 of each net, one pair every 21.6 um.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - centre lines (x, um)
   * - VDD
     - 13
     - 10.76 + 21.6·k, k = 0 to 12 (10.76 to 269.96)
   * - VSS
     - 13
     - 7.56 + 21.6·k, k = 0 to 12 (7.56 to 266.76)

The LEF abstract, the DEF and the database carry all 26 straps. The chip grid must connect to
every strap.

The specification limits the static drop to 3% per rail, with each SRAM counted at 3 mW. In a
hierarchy the drops of the levels add, so the 3% is shared between the chip grid and the block.
The sign-off IR check of run f5 fed every M9 strap at 0.7 V and read a worst drop of 7.99 mV
(1.14%) on VDD and 7.41 mV (1.06%) on VSS, at the 152.2 mW of the bench's workload. That leaves
the chip 13.0 mV (1.86%) on VDD and 13.6 mV (1.94%) on VSS from its supply to the straps. The
block's figure rests on the typical-only SRAM model (see Timing views) and on the workload's
activity.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
     - insertion to the registers (mean at SS and FF, run f5)
   * - ``clk``
     - 860.16 MHz (1,162.57 ps)
     - 100 MHz
     - 348.3 and 230.3 ps
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - 129.0 and 82.2 ps
   * - ``rst_n``
     - main-domain reset, active low, asynchronous
     -
     -
   * - ``presetn``
     - APB-domain reset, active low, asynchronous
     -
     -

The block generates no clock and needs no phase relation between ``clk`` and ``pclk``. The port
budgets count from the mean insertion above, so the chip balances its own clock to that point.
The block was timed with a BUFx2_ASAP7_75t_R driving every input, clocks included. Each clock
port drives only a BUFx24 root buffer placed just inside the core edge, so the chip's clock
driver sees one short net, and a stronger driver only helps.

Each reset is synchronized inside the block on its own clock, so the chip may assert and release
it at any time. Each must stay low for at least 50 ns, in any order and overlap (interface
specification, section Minimum lengths). Inside the block the path from each reset pin to its
synchronizer is held to one ``clk`` period.

Port budgets
------------

The block assumes these delays outside it, counted from the mean clock arrival at its registers.
Every input is driven by a BUFx2_ASAP7_75t_R and every output sees 4 fF. The minimum outside delay
is 0 everywhere, so the block closes hold against data that changes right at the clock edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside delay, functional
     - outside delay, scan shift
   * - snapshot
     - ``snap_valid``, ``snap_data``, ``snap_last`` in, ``snap_ready`` out
     - ``clk``
     - 520 ps
     - 5.0 ns
   * - coefficients
     - ``coef_ready`` in, ``coef_valid``, ``coef_data``, ``coef_last`` out
     - ``clk``
     - 465 ps
     - 5.0 ns
   * - register file
     - ``apb_*``
     - ``pclk``
     - 5.0 ns
     - 5.0 ns
   * - scan
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - half a period
     - 5.0 ns
   * - scan
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - half a period
     - 5.0 ns

The channel estimator and the report encoder sit close to the block, which is why the budgets
apply in both directions of each interface. The registers on port paths sat within 12.4 ps of
the mean clock arrival in run f5 (sign-off's port skew figure). The mean ``clk`` insertion at TT
was 271.6 ps (``pclk`` 98.4 ps).

The ports are held to the transition limits that the block keeps inside (specification, section
Transition limits), and the hand-off SDCs carry them.

.. list-table::
   :header-rows: 1

   * - ports
     - transition at the pin
   * - ``clk``, ``pclk``
     - at most 60 ps, from the chip
   * - every other input
     - at most 160 ps, from the chip
   * - every output
     - at most 160 ps into the SDC's 4 fF, driven by the block

Timing views
------------

One Liberty model per corner is written from the extracted final layout, with propagated clocks,
in the functional mode. Each corner has its own timing session, and the constraints are the
functional ones without their driving cell, which the model writer would otherwise add to every
arc. The conditions are those of the kit's Liberty headers.

.. list-table::
   :header-rows: 1

   * - model
     - corner
     - closed for
   * - ``csip_ss.lib``
     - SS, 0.63 V, 100 C
     - setup and hold
   * - ``csip_tt.lib``
     - TT, 0.70 V, 25 C
     - timed in sign-off, no target of its own
   * - ``csip_ff.lib``
     - FF, 0.77 V, 0 C
     - hold

Each model holds setup and hold at every input that reaches a register, setup alone at ``rst_n``
and ``presetn``, clock to output at every output driven by a register, and the insertion of both
clock trees. In run f5 that is 106 setup, 104 hold, 103 clock-to-output and 4 clock-tree arcs in
each model. The 33 inputs that reach no cell (``apb_pprot``, ``apb_pstrb[3:1]`` and
``apb_pwdata[31:5]``) and the 14 outputs driven by tie cells (``coef_data[47:41]``,
``apb_prdata[8]`` and ``apb_prdata[15:10]``) have no arcs. ``scan_en`` is held at 0, so it is
untimed in the models. They have no scan shift mode, which the chip times on the netlist with the
shift constraints and the parasitics.

The SRAM macro has a single typical view (0.7 V, 25 C), and the block uses it at every corner
with a derate of 10% both ways (``set_timing_derate`` 0.90 early and 1.10 late on the macro).
Every figure that depends on a macro's timing or power is therefore an estimate: the slack of
paths that start or end at a macro, the SRAM hold margins, the power and the IR drop.

Hand-off views
--------------

``make handoff`` writes the views from the final database into ``build/csip/handoff``. The folder
holds these 22 files and the manifest (20 in runs f1 to f4, before the scan chain view).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - layout
     - ``csip.gds``
     - The routed block, streamed with the kit's cell layouts. The kit has no layout for
       fakeram_256x64, so its cells are left empty in the stream.
   * - database and DEF
     - ``csip.odb``, ``csip.def``
     - The routed OpenROAD database after the ECO, with fill and taps, and its DEF with every
       supply strap.
   * - netlists
     - ``csip.v``, ``csip_physical.v``
     - The final netlist without the physical-only cells (fill, decap, taps, end caps) and with
       them.
   * - parasitics
     - ``csip_ss.spef``, ``csip_tt.spef``, ``csip_ff.spef``
     - One extraction of the final layout under three names (see below).
   * - abstract
     - ``csip.lef``, ``csip_pins.tsv``, ``csip_lef_check.txt``
     - The outline, pins, supply straps and obstructions, the edge, layer and shape of every port
       as the database has them, and the check of the one against the other.
   * - timing models
     - ``csip_ss.lib``, ``csip_tt.lib``, ``csip_ff.lib``, ``csip_liberty_check.txt``
     - The three models (see Timing views) and the check of the arcs and capacitance of every
       port in each.
   * - constraints
     - ``csip_func.sdc``, ``csip_shift.sdc``, ``csip_views.sdc``
     - The functional and scan shift SDC as the timing tool writes them on the final layout,
       with the budgets resolved to numbers, so they stand alone, and the functional SDC without
       its driving cell, from which the models were made.
   * - scan chains
     - ``csip.scandef``, ``csip_scan_chains.tsv``
     - The scan chains as traced in the final database, as a DEF 5.8 SCANCHAINS section and as a
       table of every scan flop in shift order (see Scan).
   * - cell list
     - ``approved_cells.tcl``, ``cells_compliance.txt``
     - The cell-list setup script and the compliance report of every netlist of the run.
   * - manifest
     - ``MANIFEST.tsv``
     - The size, SHA-256, run and commit of every other file, and what it holds.

The kit has one RC rule set, so there is no separate maximum or minimum RC to extract. The
parasitics are one extraction of the final layout, and the TT and FF files are copies of the SS
file. The sign-off command times every corner with that extraction unscaled, and the chip should
do the same.

The SDC files are written by the timing tool, which drops every comment. The reason for each
exception (the bounds on the reset inputs and on the crossings between ``clk`` and ``pclk``, and
``scan_en`` held at 0 in the functional mode) stays in the project's own constraints, in
``constraints/``.

Cell list on the chip's flow
----------------------------

The chip's own flow can build the block's filtered kit views and check its netlists with the
block's two scripts. The setup script writes the views:

::

    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 tclsh flow/cells/approved_cells.tcl OUTPUT_DIR

It reads the kit from ``PLATFORM_DIR``, or from ``$FLOW_HOME/platforms/asap7`` when that is not
set, and takes the one output folder as its only argument.

.. list-table::
   :header-rows: 1

   * - output
     - content
   * - ``lib/``
     - the kit's Liberty files of the R, L and SL cells at SS, TT and FF, with every cell outside
       the list removed
   * - ``lef/``
     - the kit's cell LEF of each flavor, with the same cells removed and the physical-only cells
       (taps, fillers) kept
   * - ``approved_cells.txt``
     - the approved cells, one a line (297 in run f5)
   * - ``physical_cells.txt``
     - the physical-only cells (30)
   * - ``removed_cells.txt``
     - each removed cell with its reason (309: 207 fractional drive, 84 three-high stack, 18
       latch)

The chip flow reads ``OUTPUT_DIR/lib`` and ``OUTPUT_DIR/lef`` in place of the kit's cell views.
The script exits with 1 when a kit view is missing or the cells of a flavor differ between
corners, and with 2 when it is called wrongly. The compliance check then reads any netlist or
database against the same folder:

::

    tclsh flow/cells/check_cells.tcl DESIGN.v OUTPUT_DIR REPORT
    CHECK_DESIGN=DESIGN.odb CHECK_KIT=OUTPUT_DIR CHECK_REPORT=REPORT openroad -exit -no_init flow/cells/check_cells.tcl

It counts approved, physical-only and macro instances, lists every other cell with its first
instances, and ends with PASS or FAIL (exit 1). ``make handoff`` runs it on every netlist of the
run and writes one report, ``cells_compliance.txt``. In run f5 it read:

.. list-table::
   :header-rows: 1

   * - netlist
     - approved cells
     - physical-only cells
     - macros
     - other cells
   * - synthesis
     - 101,075
     - 0
     - 24
     - 0
   * - detailed placement
     - 103,765
     - 8,417
     - 24
     - 0
   * - clock tree
     - 107,195
     - 8,417
     - 24
     - 0
   * - routed, before the ECO
     - 108,901
     - 577,890
     - 24
     - 0
   * - final, after the ECO
     - 108,911
     - 577,865
     - 24
     - 0

Every netlist passed.

Scan
----

The block has 16 scan chains. Chains 0 to 14 are clocked by ``clk`` (676 or 677 flops each) and
chain 15 by ``pclk`` (86 flops). No chain mixes the clocks, because the approved cell list has no
latch for a lockup stage, so the chip must not join a ``clk`` chain to the ``pclk`` chain without
a lockup of its own. Every chain enters at ``scan_in[i]`` and leaves at ``scan_out[i]``. Each scan
flop has only an inverting output, so the shift data inverts at every flop, and a chain with an
odd number of flops gives its data out inverted. The flow stitches the chains by location after
placement and again in the order of the clock tree once the tree is built (specification, section
Test structure), so the order in the final database is not the stitching report's
(``build/csip/reports/scan_chains.txt``). The hand-off's scan chain view below has the final order.

``scan_en`` is shared by every chain. It is also the test enable of every clock gate, and it holds
every SRAM idle, because the macros are on no chain. The block is constrained for shift at
100 MHz on both clocks and has no capture-mode constraints of its own.

Pattern generation takes the chains from the hand-off folder. Both files are traced by
connectivity in the final database. ``csip.scandef`` has one entry per chain, from
``START PIN scan_in[i]`` to ``STOP PIN scan_out[i]``, with the flops ``ORDERED`` in shift order as
``( IN SI ) ( OUT QN )`` and a ``PARTITION`` named after the clock, so a tool that reorders chains
never moves a flop between ``clk`` and ``pclk``. The instance names are those of ``csip.def``.
``csip_scan_chains.tsv`` begins with a summary line for each chain, marked with ``#``, and then has
one row a flop, with the instance named as in ``csip.v``.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``chain``, ``position``
     - the chain (0 to 15) and the flop's place in it, 1 next to ``scan_in``
   * - ``instance``, ``master``
     - the scan flop and its cell
   * - ``scan_in_pin``, ``scan_out_pin``
     - ``SI`` and ``QN``
   * - ``clock``
     - ``clk`` or ``pclk``, traced from the flop's clock pin to the port
   * - ``si_parity``, ``qn_parity``
     - ``even`` or ``odd``, the shift data at SI and at QN against ``scan_in``, counting every
       flop and every inverter on the way

The summary gives each chain's ports, clock, length, inversions and whether the data arrives at
``scan_out`` inverted. A pattern tool defines each chain from its two ports, with ``scan_en`` = 1
and the chain's clock, traces it on ``csip.v``, and should find the length and the inversion of
the summary. The flop's state after a shift is the value at its SI, so ``si_parity`` tells
whether a loaded bit is stored as shifted in or inverted. The hand-off stops when a chain is
broken or loops, mixes the clocks, has a scan port missing, leaves a scan flop off every chain,
has lengths more than one flop apart on ``clk``, or puts anything between a synchronizer's two
stages, and when the database has other than 15 chains on ``clk`` and one on ``pclk``.

What the chip must provide
--------------------------

* ``clk`` running while ``rst_n`` is low, and ``pclk`` while either reset is low. Otherwise either
  clock may stop, and the bounds of 40 ``pclk`` cycles under Status and Configuration from
  software in the interface specification count only the cycles in which ``clk`` runs.
* ``rst_n`` and ``presetn`` each low for at least 50 ns, in any order.
* ``scan_en`` = 0 in functional operation.
* Outside delays within the port budgets above, with the drivers and loads stated.
* Transitions at the input pins within their limits, 60 ps at ``clk`` and ``pclk`` and 160 ps at
  every other input.
* For the stated throughput, each snapshot's 1,024 beats within 11,100 ``clk`` cycles of its first
  beat and ``coef_ready`` held high, which gives one snapshot every 12,288 cycles at the built
  ``LANES`` = 2 (interface specification, section Input burst contract and throughput).
* A connection to all 26 M9 supply straps, with the chip's own drop within its share of the 3%.

Open items
----------

The block is signed off at release 1.3. Run f6 ended ``SIGNOFF PASS`` with every one of the
project's own checks passing, and the release run passed on the same build. The thinnest figures
are the hold slack at FF (+10.7 ps in f6, +10.3 ps in f5) and the worst clock-network pin, on the
SRAM branches' trunk net (53.7 ps at SS in f6, 52.5 ps in f5, against the 60 ps limit). Figures that touch the SRAMs rest on their
typical-only view (Timing views). Releases 1.0 and 1.1 carry crossings that can take a word from
before a reset of one domain alone in the first cycle after it; release 1.2 does not.
