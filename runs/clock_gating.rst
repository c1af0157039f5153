Clock gating
============

We gated the clocks of every register group that loads under an enable or
holds no transfer in most cycles (specification, Clock gating), kept the frozen
outline, and took the SRAM clocks early from the ungated tree. The layout was
rebuilt at commit 69d7457 and judged by the sign-off run ``signoff_cg`` on the
same outline as the A0 run before it (``signoff_a0_hooks``, commit c0f2009).

Gates and flops
---------------

Synthesis keeps the 72 instantiated gates. The cell check of the routed design
counts 8,806 of 10,222 flops behind a gate (86.1%), including scan and spare
flops. A gate lies 6.1 um from the mean place of its flops on average and
56.1 um at most.

.. code-block:: text

   INFO clock gates: 72; flops behind a gate: 8806 of 10222 (86.1%)
   INFO gate placement: mean 6.1 um, largest 56.1 um from the mean place of the gate's flops
   PASS gating: 72 gates, worst enable slack 296.5 ps, from u_write_in.in_valid$_SDFF_PP0_/QN
        to u_encoder.g_piece[5].u_gate.u_cell/ENA, target at least 100

Before and after
----------------

=================================  ====================  ====================
figure                             ``signoff_a0_hooks``  ``signoff_cg``
=================================  ====================  ====================
synthesized cells                  28,482                25,160
placed cells (sign-off count)      42,303                38,047
cell area                          6,906 um2             6,384 um2
utilization at first placement     49.0%                 47.6%
flops behind a gate                0                     86.1%
``power_mw`` (workload run)        125.2 mW              109.2 mW
  clock network                    6.2 mW                4.8 mW
  sequential                       17.5 mW               8.7 mW
  combinational                    15.4 mW               9.7 mW
  SRAMs (4 mW each, assumed)       86.0 mW               86.0 mW
setup WNS, SS                      +107 ps               +167 ps
hold WNS, FF                       +13.7 ps              +8.9 ps
flag paths, SS                     130 ps                185 ps
``clk`` skew, SS                   23 ps                 25.9 ps
``clk`` insertion, SS              241 ps                286 ps
=================================  ====================  ====================

Without the SRAMs' assumed power, the block's own power falls from 39.2 mW to
23.2 mW. The sequential part halves, because the write-queue slots, the piece
registers and the decoder stages no longer load at every edge. Both runs read
the same workload run's activity over the same window (656.8 to 4428.8 ns).

The insertion delay grew by 45 ps, because every ungated register now waits
for the branches below the gates (a gate's own delay and up to three buffer
levels). It stays under the 300 ps target by 14 ps.

What failed
-----------

The first layout with gates stitched its scan chains by location alone, so that
neighbouring flops of a chain often hung on different gates. Each such shift
path crosses between branches of the tree that share only the root, and the 5%
derates on those branches count against hold in full. The tree step found
6,781 hold misses and added 8,459 hold buffers, 5,793 of them on scan inputs,
and the routed design carried 19,200 repair buffers. Ordering each half stripe
gate by gate (``flow/scan_stitch.tcl``) brought the tree step to 1,099 misses
and 2,185 buffers.

The sign-off run ``signoff_cg`` failed drc and lvs for a missing GDS, because
the layout had been rebuilt up to the final DEF only; the decks passed on the
GDS written after it (run ``decks_cg``). The record check failed, as expected,
on the moved figures.

Early SRAM clocks
-----------------

After the tree, each SRAM clock pin is driven by a buffer beside it, fed from
the ungated tree net that clocks it nearest 55 ps ahead of the registers' mean
at SS. The tree step logged the leads that it reached (slow corner, then fast):

.. code-block:: text

   g_bank[0].u_bank.u_sram0.u_macro clocked from clknet_3_1_0_clk, ahead of the registers by slow 60.2 ps, fast 36.5 ps
   g_bank[1].u_bank.u_sram1.u_macro clocked from clknet_leaf_7_clk, ahead of the registers by slow 68.0 ps, fast 43.0 ps
   g_bank[5].u_bank.u_sram0.u_macro clocked from clknet_leaf_10_clk, ahead of the registers by slow 57.3 ps, fast 37.3 ps

All twelve lie between 54.8 and 68.0 ps at SS and 33.0 and 44.2 ps at FF. The
hold buffers of the routed designs, counted by what they end at:

===============================  ====================  ====================
hold buffers                     ``signoff_a0_hooks``  ``signoff_cg``
===============================  ====================  ====================
all                              2,471                 3,456
ending at SRAM inputs            1,087                 3
ending at scan inputs            350                   608
ending at other flop inputs      722                   1,110
global route                     31 gcells over the    69 gcells over the
                                 derated capacity,     derated capacity,
                                 none over the tracks  none over the tracks
router violations                0                     0
===============================  ====================  ====================

The early SRAM clocks took the SRAM inputs from 1,087 hold buffers to 3, and
the SRAM input and read-out paths keep their setup slack (setup WNS +167 ps).
The total still grew, because the gated branches share only the upper tree
with the registers around them. Of the 1,110 other endpoints, 515 are the
write link's port register, whose inputs have a minimum delay of 0 from the
registers' mean clock arrival, and 360 lie in the banks. The clock-gating
hold buffers are therefore gone from the SRAM inputs, not from the block as a whole.

All figures that pass through an SRAM rest on its typical-only model with the
10% derate and are estimates.

WAITS through its gate
----------------------

The design review found that a WAITS counter opened by ``read_wait_q`` alone
never sees the edges of its synchronous clear (Design review, CG-1), so its
gate also opens while the main domain is in reset. With that term taken out of
a copy of the RTL, ``signoff run --only design,bench`` failed three runs, for
example::

   fail run/test=resets,seed=11: BENCH FAIL: 2 mismatches in resets, after: MISMATCH resets at
   57843.217 ns, cycle 61339: register 3 reads 00000010, which matches no snapshot since
   57693.1 ns (model now 00000000)

and ``test=random`` with seeds 9 and 10 failed the same way. The RTL as
committed passes all twelve runs.
