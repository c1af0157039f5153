A0 rebuilt with the A1 hook registers
=====================================

The A1 trial found that the floorplan's dead-logic sweep removed the two hook registers that
nothing reads in A0 (``u_csr_cdc.staged_clear[2]`` and ``u_csr_cdc.wait_seen_clear``), so
change 2 could not be wired. The floorplan now holds them, and A0 was laid out again from the
floorplan (commit 0db940e).

The first rebuild passed every check but one, and one own check failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 210 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: wr_valid
   FAIL clk insertion: 302.9 ps at the latest sink, target under 300

The repair after the clock tree had removed 172 buffers (``Removed 172 buffers`` in its log),
the input buffer of ``wr_valid`` among them, and ``wr_valid`` then drove an AND2 directly. The
clock tree of LVT buffers had grown by a few picoseconds with the kept registers and crossed the
300 ps target. Hold at FF kept only 1.2 ps. We made three changes (commit c0f2009):

* buffer removal is off in every repair, so the port buffers stay;
* the clock trees use SLVT buffers (``BUFx12_ASAP7_75t_SL``);
* the hold margin of the repair after the tree is 20 ps instead of 10.

====================================  ===============  ===============  ===============
figure                                first sign-off   first rebuild    second rebuild
====================================  ===============  ===============  ===============
setup at SS, ``func``                 +135.2 ps        +130.7 ps        +107.2 ps
hold at FF                            +1.3 ps          +1.2 ps          +13.7 ps
``clk`` insertion, latest sink (SS)   284.6 ps         302.9 ps         241.3 ps
``clk`` skew (SS)                     23.2 ps          about 23 ps      23.2 ps
worst tracker flag path at SS         144.3 ps                          130.1 ps
SLVT share                            0.7%                              2.3%
port buffers                          pass             wr_valid fails   pass
sign-off verdict                      PASS             FAIL             PASS
====================================  ===============  ===============  ===============

The second rebuild gave ``SIGNOFF PASS rainwater_pb: 28 passed`` with ``--record``, and every
own check passed: the floorplan check of the placed and final designs, the SLVT share, the
timing check at SS and FF, the scan shift test through all nine chains (lengths 1,260, 1,245,
1,249, 1,256, 1,255, 1,256, 1,253, 1,257 and 185) and the four-state reset test. The report
lines are in ``signoff_report.txt``. Setup fell by 23 ps with the larger hold margin and no
buffer removal, and keeps 107 ps.

Figures on SRAM paths rest on the typical-only SRAM model and are estimates. The DRC deck ran
on 103 of the die's 513 windows, as the sign-off command samples it.
