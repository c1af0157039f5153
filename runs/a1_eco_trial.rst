A1 ECO trial on the routed A0 database
======================================

Both late changes were tried as scripts on a copy of the routed A0 database before A0 is
signed off, as the plan asks. Change 1 is wired, proved and timed on the real routed A0.
Change 2 cannot be wired there, because two of its hook registers are missing from the
layout, so we proved it on a scratch A0 built with those registers kept. The commands are
the ``a1-*`` targets of ``eco/eco.mk``; ``A1_CHANGES=change1`` runs change 1 alone in the
layout variant ``a1_change1``.

RTL and testbench
-----------------

The patched copy (``make a1-source``, all three patches) passes the A1 configuration's
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 165 s

Lines and branches are covered in full (395 and 172), all 30 mutants and 19 of 20 control
mutants are caught. The survivor inverts the capture enable of ``snapshot_wait_seen`` alone,
which changes the copied bit only for the cycle of a capture and is hidden by the snapshot
window that the testbench allows.

Change 1 on routed A0
---------------------

Each bank gets a spare NAND2 (unreadable) and inverter (readable) from the flag groups. Only
the gates that count readable banks, whose result ``read_wait_q`` registers, move to the new
nets; the urgency ranking keeps the expired flag as the RTL does. Our first version also moved
the ranking's readers. That is equal to the RTL only when every occupancy is a thermometer
code, and the checker, which starts from any state, could not prove it (``INCONCLUSIVE``).

====  ===============================  ==================  ==============
bank  spare cells                      farthest from flag  readers moved
====  ===============================  ==================  ==============
0     spare_0_nand2_0, spare_0_inv_0   1.8 um              3
1     spare_1_nand2_1, spare_1_inv_0   2.3 um              3
2     spare_1_nand2_0, spare_1_inv_1   6.1 um              3
3     spare_3_nand2_0, spare_3_inv_0   5.5 um              4
4     spare_4_nand2_1, spare_6_inv_1   7.1 um              4
5     spare_2_nand2_1, spare_2_inv_1   6.5 um              3
====  ===============================  ==================  ==============

Distances are Manhattan, cell centre to flag centre. 12 gates in all, 35 nets rerouted
(37 by the frozen check's count), with 0 router violations and 0 antenna violations.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Timing at SS was taken with ``eco/flag_timing.tcl`` on each database's own extracted SPEF,
propagated clocks and the 5% derates. These are the layout tool's figures, not the sign-off
command's.

=================================  ========  ==============
figure at SS                       A0        A1, change 1
=================================  ========  ==============
worst path from a flag             143.8 ps  121.1 ps
tracker register to register       149.2 ps  143.2 ps
worst path through the new nets              165.2 ps
setup WNS, whole design            126.2 ps  121.1 ps
hold WNS at SS                     16.8 ps   16.8 ps
=================================  ========  ==============

The new worst flag path runs from ``full_q[5]`` to ``u_commit.written[17]`` (the write
credit), which the change does not touch; the NAND2 pin on each full flag's QN net slows it.
The frozen check (``-D variant=a1_change1 --only frozen``) passes with 0 cells added,
removed, resized or moved. The layer comparison of the two GDS files gives:

.. code-block:: text

    19/0     M1 drawing         base                0        0.0000
    20/0     M2 drawing         routing           180        0.7843
    21/0     V1 drawing         routing           128        0.0415
    60/0     M6 drawing         routing             4        0.2424
   42 layers compared: 0 base layers differ, 10 routing layers differ

Change 2 and the missing hooks
------------------------------

``eco/a1_change2.tcl`` stops on routed A0 with ``wait_seen_clear is not in the database``.
Synthesis keeps ``u_csr_cdc.staged_clear[2]`` and ``u_csr_cdc.wait_seen_clear``, but the
stock floorplan step runs ``eliminate_dead_logic``, which removes both because nothing reads
them in A0. Without the staged mask bit, a ring-domain register, no spare flop can build the
clear.

The fix belongs in A0's flow: mark the two registers dont_touch before the floorplan step,
and clear the mark where the scan swap replaces the flops, because dont_touch also bars that
swap and the chain stitching. We tried exactly this on a scratch copy of the project, which
routed A0 again with both registers kept. Change 2 then uses spare_182_flop (on clock leaf
``clknet_leaf_137_clk``, in its chain), an inverter, an AO22 and a NOR2 from its group for the
sticky bit, and a NOR2 and an AO22 near ``snapshot_wait_seen`` for the snapshot load.

============================================  ==============  =============
figure (scratch A0 with the hooks kept)       A0              A1, both
============================================  ==============  =============
worst path from a flag                        125.1 ps        114.3 ps
tracker register to register                  123.5 ps        122.7 ps
hold through the new nets at SS                               108.0 ps
setup WNS, whole design                       120.3 ps        114.3 ps
equivalence with the A1 RTL                                   EQUIVALENT
base layers that differ                                       0 of 42
frozen check                                                  pass, 0 cells
                                                              changed
============================================  ==============  =============

The checker pairs registers by name, and the spare flop keeps its spare name in the layout, so
``eco/equiv_netlist.tcl`` gives it the RTL name in the netlist that it checks. Without that
rename the result was ``INCONCLUSIVE``, with the flop listed without a partner.

Not run
-------

* Change 2 on the real routed A0, which waits for the flow fix above and a new A0 route.
* The full A1 sign-off run, and its equiv, slack, drc and lvs checks, which need that route.
* Hold at FF on A1, and the netlist simulations (scan shift, reset) on an A1 netlist.
* The scratch A0 is placed and routed anew, so its figures show that change 2 works and
  what it costs, not what the real A0 will give once it is routed with the hooks kept.

All figures rest on the typical-only SRAM model with its 10% derate and are estimates.
