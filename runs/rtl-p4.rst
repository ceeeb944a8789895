RTL check and the shared registers (run p4)
===========================================

The sign-off of run so1 left the rtl check open: 1,002 of 10,245 register next states and 124
history SRAM inputs of the final netlist differed from the RTL or were not proved, and 32 RTL
registers had no partner. Run p4 is ``make place`` (eight threads) of commit a9b15f2 in the
project checkout, and ``signoff run signoff/csip.toml --only rtl -D stage=stitched`` on its
globally placed and stitched database.

Cause
-----

Reading ``points.txt`` of the so1 check and the synthesized netlist showed that every register
without a partner was one of two RTL registers holding the same value. Synthesis keeps one
flop for both, under either name, and the rtl check compares the RTL's copies from different
random start values. Lane 0's history read address was the worst case. ``rd_addr`` and
``x0_addr`` both took the same word, the netlist kept it as ``x0_addr``, and the check took
``rd_addr`` for a free input. The history SRAM addresses then differed from the first cycle,
and so did everything that reads those banks: lane 0's ring, head and update registers.

.. list-table::
   :header-rows: 1

   * - unit
     - registers holding one value
     - now
   * - lane
     - ``rd_addr`` and ``x0_addr``; ``rd_en`` and ``valid_s[1]``; ``hist_s2`` and
       ``valid_s[2]``; ``rd_age[0]`` and ``half_s[1]``; ``rd_age[1]`` and ``wt_addr[0]``
     - one register each, the other name a wire
   * - sequencer
     - ``wr_bank`` and ``c_bank``; ``status_slot[1:0]`` and ``c_slot[1:0]`` (a slot and
       the slot four later)
     - ``c_bank`` is ``wr_bank``; the status slot takes its two low bits from ``c_slot``
   * - beam DFT
     - ``final_tag_hold`` and six bits of ``out_addr``; the sine and cosine codes' low bits
     - the tag is read back from ``out_addr``; one twiddle bit for both codes
   * - delay DFT
     - the low bits of ``twiddle_difference`` and ``twiddle_sum`` (they differ by 2S);
       ``operand_scaled`` in both polarizations
     - one flop each
   * - history
     - ``pair_bank_q`` as an array of words, whose bits the check could not name
     - a flat vector

The number of flops stays at 10,235, since synthesis had merged these already. The
``[[retimed]]`` list of 38 registers is gone, because none of them was moved across logic.

Result
------

::

    FAIL  rtl          7 of 9 items passed, 194 s
            fail pending/registers: nothing fails under the pending row csip:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row csip:rtl:macros: remove the row
            note: not a full proof: 9 of 32624 compare points rest on 20000 random cycles
            (g_lane[0].u_lane.prod_im[31], u_beam_dft.g_pol[0].im_by_cos[18], ... and 6 more)

The two failures are the pending rows themselves, which were then removed. The check took
194 s on the stitched database, against 1,412 s in so1. The bench, coverage and mutants pass on
the new RTL (``make bench``: 13 of 13 bench items, coverage 3 of 3, mutants pass).

.. list-table::
   :header-rows: 1

   * - figure
     - so1 (commit 3d443a5)
     - p4 (commit a9b15f2)
   * - register next states not proved
     - 1,002 of 10,245
     - 0 (9 compare points on random runs)
   * - SRAM inputs not proved
     - 124 of 1,800
     - 0
   * - synthesized cells (area)
     - 101,813 (28,791.7 um², macros included)
     - 101,272 (28,733.8 um²)
   * - placed instances, utilization, setup WNS at SS (placement parasitics)
     - 110,400, 58.3%, +2.2 ps (p3)
     - 109,799, 58.3%, −0.9 ps

Not checked in p4
-----------------

The floorplan stage still computed the outline from the synthesized area, so p4's die came out
at 274.81 um × 196.29 um, 0.16 um and 0.27 um under the frozen outline. The outline has since
been fixed in the flow settings. The rtl check ran on the stitched database, not on a routed
one, and the equivalence, gate-level and layout checks did not run in p4.
