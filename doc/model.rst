Reference model
===============

The reference model is a bit-exact description of the whole csip block in pure Python 3 integers.
It takes the accepted snapshot beats, the APB writes and the resets in the order in which they
reach the block, and it gives the 512 output beats of every good slot. It knows nothing of cycles,
so it says which beats leave the block and with what value, but not when. The output does not
depend on ``LANES``, and one set of vectors serves every allowed value.

We wrote it from the specification alone, and it follows the specification's Arithmetic section
step by step, including every R14 rounding of both radix-2² transforms and the rounding and
saturation of the NLMS update. The RTL must match it bit for bit.

Structure
---------

.. list-table::
   :header-rows: 1

   * - piece
     - function
   * - ``twiddles``, ``T32``, ``T16``
     - quantized twiddles with 14 fraction bits
   * - ``beam_dft16``, ``beam_dft16_sums``
     - 16-point beam DFT per polarization, with and without the final 1/16 scaling
   * - ``delay_dft32``, ``delay_dft32_sums``
     - 32-point delay DFT per (beam, rx, pol), with and without the final 1/32 scaling
   * - ``snapshot_coefficients``
     - 1,024 beats and D0 to the 512 window coefficients, indexed by c
   * - ``nlms_step``
     - one slot of one coefficient: error, power, updated weights and prediction
   * - ``transpose_address``, ``weight_location``
     - memory layout of the transpose and weight banks
   * - ``Csip``
     - framing, slot count, resynchronization, register file, configuration, history ring,
       weights and restarts
   * - ``predict_snapshots``
     - the same at snapshot level: beats, framing and the configuration in force at beat 0
   * - ``Scenario``
     - builds a stimulus and drives the model with it, so both always agree

Unit testbenches can import the module and call the pieces directly.

Running it
----------

The self-test runs under pytest or on its own, and it finishes in a few seconds::

    python3 model/test_model.py

It checks the transforms against a floating-point DFT (within 0.75 LSB per part), and it checks
the radix-2² sums against direct sums over n·k with the same quantized twiddles, on inputs that
are multiples of 2^14 (beam) or 2^28 (delay) so that no rounding takes place. Single impulses pin
down every R14 rounding exactly, because each one meets exactly one rounding per stage. The NLMS
step is checked on the specification's worked example, on the cases P = 0, left shift and weight
saturation, and against a floating-point update within 0.5 LSB. The framing, slot count,
resynchronization, restart and slot-wrap rules are checked on short beat streams.

Vectors for a testbench are written by::

    python3 model/csip_model.py vectors --scenario mixed --seed 1 --slots 20 --out build/model/x

This writes three files that ``$readmemh`` can read. ``x.meta`` holds the record count and the
number of good slots. ``x.expect`` holds the expected beats, 512 a slot in slot order and, within
a slot, in order of c. The order in which the block sends them is free, so a testbench should
look each beat up by its c. ``x.stim`` holds one 80-bit record a line, with the operation in bits
79:76, an auxiliary field in bits 75:64 and data in bits 63:0.

.. list-table::
   :header-rows: 1

   * - op
     - record
     - aux
     - data
   * - 0
     - snapshot beat, wait until it is taken
     - bit 0: ``snap_last``
     - ``snap_data``
   * - 1
     - idle, ``snap_valid`` low
     -
     - cycles of ``clk``
   * - 2
     - APB write
     - address
     - [35:32] ``pstrb``, [31:0] ``pwdata``
   * - 3
     - APB read and compare under a mask
     - address
     - [63:32] mask, [31:0] expected value
   * - 4
     - wait until a number of slots have left the block
     -
     - slots
   * - 5
     - ``rst_n`` low
     -
     - cycles of ``clk``
   * - 6
     - ``presetn`` low
     -
     - cycles of ``pclk``
   * - 7
     - ``coef_ready`` high in a share of cycles
     -
     - percent
   * - 8
     - one-beat frames with ``snap_last``, data zero
     -
     - frames
   * - 15
     - end, after every expected slot
     -
     -

The model takes every write as settled before the next beat. The scenarios make sure of that
with an idle record of 400 cycles after each write, which covers two configuration transfers
between the clocks. A write in the middle of a snapshot simply pauses the stream. The status
word is compared only after a drain and 600 idle cycles, because the status fields lag the main
domain by up to 40 ``pclk`` cycles, and FILL is left out of the comparison while a restart is
pending, because the clear may run at once or just before the next good slot.

.. list-table::
   :header-rows: 1

   * - scenario
     - content
   * - steady
     - one D0 and the reset MU, snapshots back to back, ``coef_ready`` always high
   * - mixed
     - MU change, D0 change, early and missing ``snap_last``, disable and restart in the middle
       of a snapshot, input gaps and ``coef_ready`` at 5 to 100%, at seeded places six slots
       apart, with the status checked after each framing error
   * - reset
     - ``rst_n`` alone after a drain, then ``presetn`` alone and a new configuration
   * - wrap
     - about 65,500 one-beat frames while disabled carry the slot count and the predicted slot
       number across 2^16

Channel
-------

Snapshots come from a Doppler-like channel: three plane waves, each with its own beam (a
fractional port phase slope), delay inside the window, Doppler shift of up to 0.06 cycles a slot,
amplitude of 2,400 to 6,000 and random phase per receive antenna and polarization, plus Gaussian
noise of 2 LSB. Each coefficient is then a sum of a few complex exponentials over slots, which an
order-8 predictor can follow.

Convergence
-----------

We measure the normalized prediction error of slot n as the energy of the difference between the
predictions made at slot n and the coefficients of slot n + 4, over all 512 coefficients, divided
by the energy of those coefficients. It is defined only where both slots lie in one history. In
the first four slots after a restart the weights cannot move, because x_4 to x_11 are still zero,
so the prediction is zero and the error is 1.

On the steady scenario with seed 1 (D0 and MU = 3 as written by the scenario, 40 snapshots) the
error falls as follows.

.. list-table::
   :header-rows: 1

   * - slots
     - mean normalized error
   * - 4 to 7
     - 0.3900
   * - 32 to 35
     - 0.0692

The error therefore falls by a factor of 5.6 over 28 slots, and the self-test requires at least
5.0. The same vectors come from::

    python3 model/csip_model.py vectors --scenario steady --seed 1 --slots 40 --out build/model/converge

so a testbench can measure the figure on the RTL's own output, and since the RTL is bit-exact it
must give the same numbers. ``python3 model/csip_model.py convergence --seed 1 --slots 40`` prints
the error of every slot.

RTL against the model
---------------------

``tests/lanes/run.sh`` builds ``tests/lanes/lanes_tb.sv`` with Verilator (``--binary --timing
--assert``, unknown values made random) once for each of ``LANES`` = 2, 4 and 6. It runs five
sets of vectors on each build (steady with seed 1 and 40 slots, which are the convergence vectors,
mixed with seeds 2 and 5, reset and wrap) and prints one pass or fail line per value. The whole
run takes under a minute. The testbench plays the
records, collects every output beat and checks each slot as a set: the slot field, each c exactly
once, the value, ``coef_last`` on the 512th beat only, and no beat of the next slot before the
slot is complete. It also checks the valid/ready rules on the output, that ``snap_ready`` stays
high within a snapshot, the ID register and every status read of the scenario. It reports the
first ten mismatches and exits non-zero on any of them, on a stall of 400,000 cycles, or when
the RTL does not build. The cell models for simulation come from ``tb/models``, and the design is
every file in ``rtl``. Everything is built under ``build/model/lanes``.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes these readings.

* The slot that carries a changed D0 is good and becomes the first slot of the new history. Only
  a transfer with RESTART = 1 counts as a restart request that arrives during a slot.
* The error is e = sat16(x_0 − rnd(acc_e, 13)) on each part, so the subtraction comes before the
  saturation.
* A beat 1,023 without ``snap_last`` starts a resynchronization even while ENABLE is 0, and a slot
  that starts during it is dropped whatever ENABLE is.
* Several restart requests before one good slot give one clear.
* A reset of the main domain resets the slot count, the beat count and the resynchronization,
  and the configuration that the APB side sends again then applies as an ENABLE change from 0.
