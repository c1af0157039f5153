A1 respin on the signed-off A0
==============================

Both late changes were wired from spare cells on a copy of the routed A0 database of run
``signoff_a0_hooks`` (commit c0f2009), with every cell left in place, by ``make a1-eco
a1-layout`` (the scripts ``eco/a1_change1.tcl`` and ``eco/a1_change2.tcl``). The RTL, model and
testbench changes are the patches in ``eco/``, applied to a copy in the build folder.

============  =======================================================  ==========
change        spare cells                                              gates
============  =======================================================  ==========
1, full bank  a NAND2 and an inverter for each bank, 1.8 to 8.1 um       12
leaves the    from its flags: spare_0_inv_0, spare_0_inv_1,
read set      spare_0_nand2_1, spare_2_nand2_1, spare_3_inv_1,
              spare_3_nand2_0, spare_4_inv_0, spare_4_nand2_0,
              spare_5_inv_1, spare_5_nand2_1, spare_6_inv_1,
              spare_6_nand2_1
2, sticky     spare_182_flop (on its own clock leaf and chain),          6
WAIT_SEEN     spare_182_ao22_1, spare_182_inv_0, spare_182_nor2_0,
              spare_47_ao22_1, spare_47_nor2_1
============  =======================================================  ==========

44 nets were routed again. The router and the sign-off DRC found no marker.

Checks
------

* ``signoff run signoff/rainwater_pb_a1.toml --record`` ended in ``SIGNOFF PASS
  rainwater_pb_a1: 29 passed``. Its frozen check passed 4 of 4 items against routed A0:
  0 cells added, removed, resized or moved, placement, base layers, pins and outline unchanged.
  The lines are in ``signoff_report_a1.txt``.
* The equivalence tool proved the routed A1 netlist equal to the patched RTL
  (``Verdict: EQUIVALENT (exit 0)``, with ``scan_en`` held at 0).
* The testbench with the A1 patches passed, with 100% of lines and branches covered and
  30 of 30 and 19 of 20 mutants caught. The control survivor inverts the capture enable of
  the WAIT_SEEN snapshot bit alone, which the snapshot window that the bench allows hides.
* The scan shift test passed through all nine chains of the A1 netlist (the same lengths as
  A0), and the four-state reset test passed.
* The layer comparison (``make a1-compare``, a per-layer XOR of the two GDS files) found no
  difference on any base layer (well, fin, gate, active, select, LIG, LISD, V0, M1 and the Vt
  layers) and differences on M2 to M7 and V1 to V6 only.

Timing
------

The flag paths were timed with ``eco/flag_timing.tcl`` at SS on each layout's extracted
parasitics (the layout tool's figures). Sign-off's own setup slack is +107.2 ps for both, since
the worst path lies elsewhere.

=======================================  ===========  ===========
figure at SS                             A0           A1
=======================================  ===========  ===========
worst path from an expired or full flag  130.1 ps     96.3 ps
tracker register to register             172.7 ps     162.9 ps
hold at the new sticky flop                           110.8 ps
sign-off setup, ``func``                 +107.2 ps    +107.2 ps
sign-off hold at FF                      +13.7 ps     +13.7 ps
=======================================  ===========  ===========

The change costs the flag paths 34 ps, within the 120 ps that A0 keeps for it. The new worst
flag path runs to a bank's SRAM enable register, through the readable count.

Note that change 1 never acts from the ports, because a full flag is never set in A0 (see the
specification, Age timer and flags); it is proved equal to its RTL, not seen in simulation.
