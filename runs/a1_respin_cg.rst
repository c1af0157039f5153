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

Own checks of A1's layout
-------------------------

From release 1.6, ``make a1-signoff`` runs the final layout, cell and timing
checks of the other levels on A1's own final DEF and extracted parasitics,
with A0's settings and constraints (``make a1-layout-checks``), and the SRAM
gate and read-set tests on the patched RTL. A1's layout is that of run
``record_1_1`` (the same final DEF checksum); the figures below are those of
run ``release_1_6``.

=====================================  =====================  ==============================
figure                                 A1                     from
=====================================  =====================  ==============================
setup at SS, ``func``                  +134.4 ps              sign-off run, ``slack``
hold at SS / FF, ``func``              +44.5 / +14.9 ps       sign-off run, ``slack``
setup at SS, ``shift`` (100 MHz)       +4.98 ns               sign-off run, ``slack``
hold at SS / FF, ``shift``             +44.5 / +14.9 ps       sign-off run, ``slack``
static IR drop, VDD / VSS              0.86 / 0.93%           sign-off run, ``ir``
``clk`` skew at SS / FF                25.9 / 20.8 ps         timing check
``clk`` insertion at SS                295.2 ps               timing check
gating enables at SS                   163.7 ps               timing check
flag paths at SS                       273.1 ps               timing check
SRAM leads at SS / FF                  34.5-53.2 / 23.2-36.9  timing check (ps)
SLVT share                             2.4% of 33,333 cells   cell check
M7 signal pieces on reserved tracks    0 of 52,040            final layout check
spares, all                            3.11%, 19.170 um       final layout check
spares, free after the 17 taken        3.08%, 19.170 um       final layout check, notes
=====================================  =====================  ==============================

The spare rule counts every spare, taken or free, so it reads A0's 3.11% on
A1. Beside it the check now reports the free spares: 1,673 of 1,690 (the
169 tie cells among them), 185.8 um2, 3.08% of 6,030 um2 of cells, and for
each kind the farthest tracker, queue or decoder cell from a free spare:
19.170 um for the NAND2s, 18.631 um for the NOR2s, 18.635 um for the
inverters, 18.362 um for the AO22s and 18.745 um for the flops, the same as
A0's: the farthest cell and distance are unchanged. The margin
left for a further change keeps the 3% and the 20 um.

Change 2's flop (``spare_20_flop``) sits on an existing ``clk`` leaf and in
chain 7. The skew and insertion equal A0's to 0.1 ps, the chains check passes
on A1's layout with A0's lengths, and hold in ``shift`` at FF is the level's
worst, +14.9 ps, on an input port path that the change does not touch.

The reserved M7 tracks: A0's routed database keeps the obstructions of its
floorplan (only the final DEF leaves them out), and each ECO route now
checks that every reserved track carries one before it routes (Rainwater-PB
build flow, Sign-off). A1 and revision B, rebuilt with that
step, kept their final DEF checksums. ``make a1-track-faults`` moves the M7
segment of net ``_00034_`` from x 69.840 um to the reserved track at
69.904 um in a copy of A1's final DEF; the final layout check fails on
``reserved tracks, signals`` (2 of 52,040 pieces, both on the moved M7
path) and on no other rule.
