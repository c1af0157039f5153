A1 respin on the clock-gated A0
===============================

Both late changes were wired again by their scripts (``eco/a1_change1.tcl`` and
``eco/a1_change2.tcl``) from spare cells on a copy of the routed clock-gated A0,
with every cell left in place, in the sign-off run ``record_cg``
(``make SIGNOFF_FLAGS=--record signoff``). The RTL, model and testbench changes
are the patches in ``eco/``, applied to a copy in the build folder.

============  =======================================================  ==========
change        spare cells                                              gates
============  =======================================================  ==========
1, full bank  a NAND2 and an inverter for each bank, at most 8.3 um      12
leaves the    from its flags: spare_0_inv_0, spare_1_inv_0,
read set      spare_1_nand2_0, spare_1_nand2_1, spare_2_inv_0,
              spare_2_nand2_0, spare_3_inv_0, spare_3_nand2_0,
              spare_4_inv_1, spare_4_nand2_0, spare_5_inv_0,
              spare_5_nand2_0
2, sticky     spare_28_flop (on its own clock leaf and chain),           5
WAIT_SEEN     spare_28_ao22_1, spare_28_nor2_0, spare_28_inv_1,
              spare_19_inv_1
============  =======================================================  ==========

Change 2 takes one gate fewer than on the ungated A0. Behind the snapshot's
clock gate, A0 loads ``snapshot_wait_seen`` with a tie cell's 0, so A1 only
drives its D from one spare inverter of the sticky flop's QN. The ECO's
register lookup had to skip that tie cell, which carries the register's name.
47 nets were routed again, and the router and the sign-off DRC found no marker.

Checks
------

* ``SIGNOFF PASS rainwater_pb_a1: 30 passed``. Its frozen check passed 4 of 4
  items against routed A0, and its rebuilt check compared the committed views.
* The routed A1 netlist proved equal to the patched RTL
  (``Verdict: EQUIVALENT (exit 0)``, with ``scan_en`` held at 0).
* The A1 testbench, coverage and mutants passed: 100% of lines and branches,
  30 of 30 and 20 of 20 mutants caught. The earlier survivor (the capture
  enable of the WAIT_SEEN snapshot bit) is caught by the A1 ring run, which now
  reads STATUS in every ring cycle around the first waits, and by the rule that
  every field of one read comes from one snapshot.
* The full-flag test on the A1 RTL passed: no read uses a full bank.
* The scan test passed through all nine chains of the A1 netlist, and the
  four-state reset test passed.
* The layer comparison found ``42 layers compared: 0 base layers differ, 10
  routing layers differ``.

Timing
------

Flag paths at SS on each layout's extracted parasitics (``make a1-timing``):

=======================================  ===========  ===========
figure at SS                             A0           A1
=======================================  ===========  ===========
worst path from an expired or full flag  185.1 ps     163.3 ps
tracker register to register             168.3 ps     166.9 ps
hold at the new sticky flop                           82.5 ps
sign-off setup, ``func``                 +166.8 ps    +165.1 ps
sign-off hold at FF                      +8.9 ps      +9.5 ps
=======================================  ===========  ===========

Change 1 costs the flag paths 22 ps, within the 120 ps that A0 keeps for it.
