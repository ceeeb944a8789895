Stage C: lanes, history reads and output merge
===============================================

Stage C predicts the 512 coefficients of a slot from the history. ``LANES`` lanes share the work,
lane l taking every c with c mod ``LANES`` = l, so lane l handles m = c div ``LANES`` from 0 to
``COUNT`` − 1, where ``COUNT`` is (511 − l) div ``LANES`` + 1. Every lane runs the same static
schedule in lockstep with the others. The schedule works on groups of seven coefficients
(m = 7g to 7g + 6) and takes 168 cycles a group, one product a cycle on the lane's single complex
multiplier. Once a group has started it cannot stall, so the output merge starts a group only
when it has reserved room for all of its results.

.. list-table:: Groups and stage C length
   :header-rows: 1

   * - ``LANES``
     - coefficients of lane 0
     - groups a slot
     - stage C, ``c_start`` to ``c_done``, with ``coef_ready`` = 1
   * - 2
     - 256
     - 37
     - 6,232 cycles
   * - 4
     - 128
     - 19
     - 3,208 cycles
   * - 6
     - 86
     - 13
     - 2,200 cycles

The last group of a slot is only partly used (two of seven coefficients at ``LANES`` = 4). A
coefficient with m ≥ ``COUNT`` issues no memory access and gives no result. The stage C length
is 168 cycles a group plus 16 cycles for the start, the pipeline and the drain of the last
results.

Group schedule
--------------

We number the steps of a group from 0 to 167. The step of a product is the cycle in which its
history read is issued, so the request registers hold the product's reads during that step. A
group has an error pass and then four blocks, one for each tap pair.

.. list-table:: Group schedule
   :header-rows: 1

   * - steps
     - pass
     - products
     - weight accesses
   * - 0 to 55
     - error pass
     - step 8j + 2r + h: conj(w_i)·x_(4+i) of coefficient j, with tap pair k = (r + p) mod 4,
       tap i = 2k + h (r = 0 to 3, h = 0 or 1)
     - read of word (j, k) at step 8j + 2r
   * - B to B + 13
     - update pass of block n, B = 56 + 28n, tap pair k = (n + p) mod 4
     - step B + 2j + h: u_i = x_(4+i)·conj(e_j), tap i = 2k + h
     - read of word (j, k) at B + 2j, write-back at B + 2j + 7
   * - B + 14 to B + 27
     - prediction pass of block n
     - step B + 14 + 2j + h: conj(w'_i)·x_i, tap i = 2k + h
     - read of word (j, k) at B + 14 + 2j

Here p = ⌊l / 2⌋ is the lane pair, j = 0 to 6 the coefficient within the group and h the half of
the weight word (tap 2k in bits 31:0, tap 2k + 1 in bits 63:32). The error pass runs one
coefficient after the other, so a single accumulator forms acc_e and P. The update and
prediction passes interleave the seven coefficients, so each coefficient keeps its own
prediction accumulator over the four blocks.

Weight reads fall on even steps and write-backs on odd steps, so a lane never requests a read
and a write in one cycle, whatever the bank. Each weight word is read once and written once in
its update pass. Its prediction read comes seven cycles after the write-back, so the prediction
always sees the updated weight. For example, in block 0 coefficient 3 reads word (3, p) at step
62, writes it back at step 69 and reads it again at step 76, where its prediction products are
steps 76 and 77.

The e and the update shift of coefficient j are ready at step 8j + 14, well before the first
update product of that coefficient at step 56 + 2j. The first error read of the next group
(step 168, which is step 0 again) comes after the last prediction read (step 164) of the
previous group.

Weight words are placed as the specification's Memories section states. At ``LANES`` = 2 a
group can hold coefficients on both sides of m = 128 (group 18 covers m = 126 to 132), so its
words fall in banks 0 and 1 as well as 2 and 3. That needs no special case, because a lane never
issues more than one weight access a cycle.

Lane pipeline
-------------

.. list-table:: Pipeline of a product issued at step s
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - s
     - request
     - history read (age and word), weight read or write, age-0 read
   * - s + 1
     - read data
     - SRAM data registered (weight word, this lane's polarization of the history word, x0)
   * - s + 2
     - partial products
     - the four 16 × 16 products of conj(a)·b, and x.re², x.im² in the error pass
   * - s + 3
     - complex product
     - real and imaginary sums (33 bits), x.re² + x.im²
   * - s + 4
     - accumulate or shift
     - error and power accumulators, prediction accumulator of coefficient j, or the
       update increment of the update pass
   * - s + 5
     - update or round
     - new weight, rounding of acc_e and ⌊log2 P⌋
   * - s + 6
     - store
     - e_j and the shift μ + ⌊log2 P⌋ of coefficient j

The multiplier operand a is the weight half in the error and prediction passes and e_j in the
update pass. Operand b is always the history sample. The weight read at step s reaches the
multiplier at s + 2 straight from its data register, because an operand register would move the
prediction read one cycle earlier and the loop from update read to write-back past seven cycles.

Update loop
-----------

The update of coefficient j in block n reads its weight word at step t = B + 2j. The data
register holds the word at t + 2 and t + 3, a second register at t + 4 and t + 5, and a third
register keeps the upper half for t + 6. The low tap gets its new value at t + 5 and the high
tap at t + 6, and the word is written back at t + 7, so the loop from read to write-back is
exactly seven cycles. No stage may be added to it.

The increment is formed without a rounding adder of its own. With u the 33-bit product and
σ = μ + ⌊log2 P⌋, the shift stage computes t = ⌊u·2^14 / 2^σ⌋, which is u·2^(1−s) for
s = σ − 13, clamped to 19 bits. The update stage then computes the new weight as
sat16(⌊(2w + t + 1) / 2⌋). For s > 0 this equals sat16(w + rnd(u, s)), and for s ≤ 0 it equals
sat16(w + u·2^(−s)). The clamp cannot change the result, because a 19-bit t already drives
every sum past the 16-bit range. When P = 0 every x_(4+i) is zero, so u = 0 and the weight keeps
its value as required.

History reads
-------------

Lanes 2p and 2p + 1 share one history word, so lane pair p issues one read a cycle for both
(``rd_en``, ``rd_age``, ``rd_addr``), with word address (``LANES`` / 2)·m + p, and the history
maps the age k to bank (``c_bank`` − k) mod 12. The error e_j also needs x_0, which is one read
more than the multiplier has cycles, so each pair has a second read of age 0 (``x0_en``,
``x0_addr``) at step 8j + 5 + p of the error pass. The data of every age-0 read comes on one
shared bus.

Because every pair starts its tap order at tap pair p, the pairs always read different ages in
one cycle, and no bank is ever addressed by two pairs. The table shows steps 0 to 7 of the error
pass and the first update and prediction steps of block 0.

.. list-table:: Ages read by the lane pairs
   :header-rows: 1

   * - step
     - pair 0
     - pair 1
     - pair 2
   * - 0, 1 (error pass)
     - 4, 5
     - 6, 7
     - 8, 9
   * - 2, 3
     - 6, 7
     - 8, 9
     - 10, 11
   * - 4, 5
     - 8, 9 and age 0 at step 5
     - 10, 11
     - 4, 5
   * - 6, 7
     - 10, 11
     - 4, 5 and age 0 at step 6
     - 6, 7 and age 0 at step 7
   * - 56, 57 (update, block 0)
     - 4, 5
     - 6, 7
     - 8, 9
   * - 70, 71 (prediction, block 0)
     - 0, 1
     - 2, 3
     - 4, 5

The age-0 reads fall inside the error pass, where no pair reads age 0 otherwise.

Output merge
------------

The prediction accumulators of a lane form a ring of seven, with the coefficient being worked on at
its head. The ring turns once after the second prediction product of every coefficient, so after
the last block it holds the seven finished sums with coefficient 0 at the head. The sums stay there
until the merge has room for them. The next ``group_start`` tells every lane that the room is
reserved, and the ring then turns once a cycle for seven cycles, each turn giving one rounded
result (``res_valid``, ``res_data``). The next group's first prediction product comes about 75
cycles after its start, so the ring is always empty by then. After the last group of a slot the
merge sends a closing ``group_start`` with ``group_base`` = 255, which is no multiple of 7. It
starts no group and only drains the results.

Because the lanes run in lockstep, every lane gives its result in the same cycle. The merge
stores them as rows of ``LANES`` results, one row for each m, and reads the oldest row beat by
beat in lane order. The beat count of the slot is then c itself, and ``coef_last`` marks the beat
with c = 511. A row whose lanes run past c = 511 (m = 85 at ``LANES`` = 6) ends early, and rows
with m ≥ ``COUNT`` of lane 0 are never written.

The merge sends ``group_start`` at most once in 168 cycles, with ``group_base`` = 7g. Each pulse
reserves the rows of the group before it, so it may be sent only when the rows still reserved or
filled leave room for that group (seven rows, or fewer for the last group). A row is free again
once its last beat has moved to the output stage. The store therefore needs seven rows, and with
``coef_ready`` high it is empty long before the next group starts, so the lanes never wait.
While ``coef_ready`` is low the store fills, the next group waits, the finished results wait in
the rings, and no result is lost. Together, the rings and the store hold two groups, which is
what a group's results need when they arrive at the very end of the group.

The store is a shift FIFO. A row moves one place towards the head whenever the place below is
empty or being emptied, and each row has its own clock gate, so no row needs a multiplexer on
its input and the head row needs none on its output beyond the lane select. The head row leaves
in the cycle after its last beat has been read, which keeps ``coef_ready`` out of the shift
chain. The output therefore gives at most ``LANES`` beats in ``LANES`` + 1 cycles, which is well
above the rate at which the lanes produce results.

.. list-table:: Output store
   :header-rows: 1

   * - ``LANES``
     - rows
     - flops of the rows
   * - 2
     - 7
     - 448
   * - 4
     - 7
     - 896
   * - 6
     - 7
     - 1,344

``c_start`` captures ``c_slot`` (merge), ``c_mu`` (lanes) and ``c_bank`` (history). ``c_done``
pulses after the closing ``group_start`` once every lane is idle, which is after the last weight
write-back and after the last result entered the store. The merge keeps the slot numbers of at
most two slots, because the store is far smaller than one slot.

Interfaces
----------

Stage C uses these signals between its units, in addition to the ones the specification names.
Every request is registered where it starts, and read data comes back in the cycle after the
request.

.. list-table:: Stage C signals
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``c_start``, ``c_bank``, ``c_mu``, ``c_slot``
     - sequencer, history, lanes and merge
     - ``c_bank`` is taken by the history, ``c_mu`` by the lanes, ``c_slot`` by the merge
   * - ``group_start``, ``group_base[7:0]``
     - merge, every lane
     - start of a group, with m of its first coefficient (7g), and the drain of the previous
       group's results; base 255 only drains
   * - ``rd_en``, ``rd_age[3:0]``, ``rd_addr[7:0]``
     - lane 2p, history (pair p)
     - history read by slot age and word address
   * - ``rd_data[63:0]``
     - history, lanes 2p and 2p + 1
     - the word read by pair p, pol 0 in bits 31:0
   * - ``x0_en``, ``x0_addr[7:0]``
     - lane 2p, history (pair p)
     - read of age 0 for x0
   * - ``x0_data[63:0]``
     - history, every lane
     - the word of the age-0 read of the previous cycle
   * - ``res_valid``, ``res_data[31:0]``
     - lane, merge
     - one prediction, {Q, I}, seven cycles in a row after a ``group_start``
   * - ``busy``
     - lane, merge
     - the lane still has reads, write-backs or results of a group to come, or holds results

Clear
-----

A pulse on ``clear_start`` clears all twelve history banks and every weight bank in the 256
cycles that follow, address 0 to 255, one address a cycle in every bank at once. The history
holds ``clear_busy`` high for exactly those cycles. The sequencer issues no stage B or stage C
work during a clear.

Checks in the RTL
-----------------

The RTL carries immediate assertions that the top-level testbench fires through Verilator
``--assert``.

.. list-table:: Assertions
   :header-rows: 1

   * - unit
     - rule
   * - lane
     - no weight read and write requested in one cycle
   * - lane
     - every write-back follows exactly one read of its word within the seven cycles before it
   * - lane
     - a prediction read finds its word written back earlier in the same block
   * - lane
     - every weight address is the one of its (m, tap pair) with m < ``COUNT``, and the writes of
       a slot visit (group, block, coefficient) in increasing order, so no address is used twice
   * - lane
     - groups start in order of ``group_base`` and never before the previous group ended or its
       results drained, and a drain never meets a prediction product
   * - lane, history
     - no SRAM access during the clear except the clear itself
   * - history
     - no bank addressed by two lane pairs in one cycle, no lane read during a stage B write
   * - merge
     - no store overflow, no row that was not reserved, at most two slots in the store
