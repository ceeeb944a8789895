csip integration notes
======================

The csip block is one flat hard macro on ASAP7 with 24 fakeram_256x64 macros inside, 273.46 um
wide and 195.48 um tall at the present synthesis (the floorplan description derives the size). It connects to the channel estimator on its west edge, to the report
encoder on its east edge, and to the control fabric, the clocks, the resets and the test
controller on its south edge. Its behaviour at the ports is given in the interface specification,
and its design in the specification.

Views
-----

``make handoff`` builds every view from the final database into the hand-off folder of the build
(``build/csip/handoff``).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - file
     - content
   * - layout
     - ``6_final.gds``
     - The routed block, streamed with the kit's cell layouts. The kit has no layout for
       fakeram_256x64, so its cells are left empty in the stream.
   * - abstract
     - ``csip.lef``
     - Outline, pins and supply pins. Every layer the block uses is blocked over the whole block,
       so the chip routes nothing across it.
   * - timing models
     - ``csip_ss.lib``, ``csip_tt.lib``, ``csip_ff.lib``
     - One Liberty model per corner, from the extracted final layout with propagated clocks.
       Sign-off checks setup at SS and hold at SS and FF, so the TT model is for reference
       only.
   * - netlist
     - ``6_final.v``
     - The final netlist without fill, decap and tap cells.
   * - parasitics
     - ``6_final.spef``
     - One extraction, used for every corner, because the kit has one RC model.
   * - constraints
     - ``csip_func.sdc``, ``csip_shift.sdc``, ``csip_views.sdc``
     - The functional and scan shift modes, and the functional mode without its driving cell,
       which made the timing models.
   * - database
     - ``6_final.odb``
     - The routed OpenROAD database.

The two mode constraints take their port budgets from the mean clock arrival at the registers
through the SDC procedures of the installed sign-off command, so they run only where that is
installed. The timing models give the block's own setup, hold and clock to output at each port
and need neither.

The cell-list setup script (``flow/cells/approved_cells.tcl``) and the compliance reports of
every netlist from synthesis to the routed database (``build/csip/reports/cells_*.txt``) go with
the views.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
   * - ``clk``
     - 860.16 MHz, seven times the modem's 122.88 MHz sample rate
     - 100 MHz
   * - ``pclk``
     - 100 MHz from the control fabric, asynchronous to ``clk``
     - 100 MHz
   * - ``rst_n``
     - main-domain reset, active low, asynchronous
     -
   * - ``presetn``
     - APB-domain reset, active low, asynchronous
     -

The block generates no clock and needs no phase relation between ``clk`` and ``pclk``. Each
reset is synchronized inside the block on its own clock, so the chip may assert and release it at
any time. Inside the block the path from each reset pin to its synchronizer is held to one
``clk`` period.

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
apply in both directions of each interface.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place
     - layer
   * - west
     - ``snap_*`` (67)
     - the lower part of the edge, beside the logic band below the macros
     - M4
   * - east
     - ``coef_*`` (67)
     - the same height as the west pins
     - M4
   * - south
     - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*`` (125)
     - the middle third of the edge
     - M5

The pin placer orders the pins within their region after the cells, so their order along an
edge comes from the abstract and may change between builds.

Power
-----

The supply pins are the block's M9 straps, VDD and VSS, vertical, 1.6 um wide, 1.6 um apart and
one pair every 21.6 um across the core. The chip grid must connect to every strap. M8 and
M9 carry nothing but supply inside the block, and signals use M1 to M7.

The static drop of the block is limited to 3% per rail, measured from its M9 pins to the cell
rails, with each SRAM counted at 3 mW (72 mW for the 24 macros). The drop of the chip grid down to
those pins adds to it, so the chip must hold its own share of the overall budget on the straps
and not count the block's 3% as its own.

Scan
----

The block has 16 scan chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``pclk``, and
no chain mixes the clocks, because the approved cell list has no latch for a lockup stage. The
chip must therefore not join a ``clk`` chain to the ``pclk`` chain without a lockup of its own.
Every chain enters at ``scan_in[i]`` and leaves at ``scan_out[i]``. Each scan flop has only an
inverting output, so the shift data inverts at every flop, and a chain with an odd number of flops
gives its data out inverted. The stitching writes the length of each chain into its report
(``build/csip/reports/scan_chains.txt``).

``scan_en`` is shared by every chain. It is also the test enable of every clock gate, and it
holds every SRAM idle, because the macros are on no chain. The block is constrained for shift at
100 MHz on both clocks and has no capture-mode constraints of its own.

What the chip must provide
--------------------------

* ``clk`` and ``pclk`` running whenever their reset is low.
* ``rst_n`` and ``presetn`` each low for at least 50 ns, in any order.
* ``scan_en`` = 0 in functional operation.
* Outside delays within the port budgets above, with the drivers and loads stated.
* For the stated throughput, each snapshot's 1,024 beats within 11,100 ``clk`` cycles of its first
  beat and ``coef_ready`` held high, which gives one snapshot every 12,288 cycles at the built
  ``LANES`` = 2. The interface specification, section Input burst contract and throughput, gives
  the contract.
* A connection to every M9 supply strap within the chip's share of the drop.

Open items
----------

The block is not signed off yet. The README's table gives each target against its measured
result, and the runs table gives how far each run of the flow has gone. These are known now:

* The block is about twice the planned size. At ``LANES`` = 2 the placed estimate is about
  106,000 instances against about 50,000 (the specification, section Size and the lane count).
* The static drop has not been analysed, and the strap pitches are a first choice.
* The SRAMs have a typical view only, so every figure that rests on it, the timing models
  included, is an estimate.
