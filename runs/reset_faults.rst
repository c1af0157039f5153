Reset faults and the hand-off abstract
======================================

Four faults were mended together, and every level was laid out again from the
changed RTL. Three were in the register block and the ring slave, and one in
the hand-off abstract:

* A CONTROL or STATUS write that the ring took and answered while ``rst_n``
  was low was lost. The main side cleared its armed flop with ``rst_n`` and
  dropped the strobe's fall, and THRESHOLD went back to 8.
* Reads after power-up returned values that no register held (a first CONTROL
  of 0x30, 0x98 or 0x6A, STATUS with FULL of banks that the ports cannot
  fill). Neither the snapshot nor the ring side's copy had a reset, and the
  copy loaded from the snapshot before the main side had captured anything.
* The ring reset, which asserts at once, was the synchronous reset of
  ``control_strobe`` and ``ring_out_valid`` and a term of the staged values'
  load enable, and ``rst_n`` was a term of the snapshot clock gate's enable. A
  reset that fell at the edge could leave a write staged and not strobed, or a
  THRESHOLD with a mix of old and new bits.
* The abstract's M7 obstructions left each reserved track a 0.032 um gap, where
  the spacing table asks 0.072 um beside a shape that wide, and M1 to M6 were
  each one die-size obstruction over every signal pin.

The fix
-------

* The output register's valid is three flops, one for CONTROL write
  responses, one for STATUS write responses and one for every other frame. The
  first two are the write strobes, and the staged values load from the output
  register at the next edge under them, so one flop decides whether a write is
  answered, staged and strobed.
* The main side keeps a strobe fall seen during ``rst_n`` and applies it when
  the reset ends. Its armed flop and the record are cleared only while both
  domains are in reset, judged from the ``ring_rst_n`` pin synchronized into
  ``clk``.
* The acknowledge holds during ``rst_n``, so the capture takes the reset values.
  While both domains are in reset both sides load in every cycle, and the ring
  side's copy loads in every cycle of a ring reset.
* ``rwpb_reset_sync`` has a second output without the asynchronous clear, which
  THRESHOLD, the apply decision, the clear pulses, the acknowledge, the capture
  gate and the copy take. A first version sampled stage 1, which the sign-off
  crossing check failed (a first stage must feed one flop), so it samples stage
  2 and releases one edge later. The power-up test then caught WAITS counting
  that extra edge (16 of 16 seeds), and WAITS now holds until both resets end.
* The abstract's M7 obstructions are bands with a DESIGNRULEWIDTH whose edges
  keep the spacing to each reserved track's wire, and M4 and M5 leave each pin
  cut out to its die edge.

Specification sections Clocks and resets, Reset of one domain alone and
Clock-domain crossings, and the interface notes' Registers, say what the
design now does. The review of the changed plan is in Design review, Resets
and register crossings.

Tests before and after
----------------------

The "before" column is the RTL of commit c7bc42d (release 1.6), run from the
Makefile targets with the old RTL named on the command line.

===============================  ====================================  ====================================
test                             before                                after
===============================  ====================================  ====================================
``make reset-write``             27 cases, 11 failed                   27 cases, 0 failed
``make power-up``                fails on every seed tried (1 to 3)    16 of 16 seeds pass, A0 and A1
``make reset-crossings``         6 registers fail                      79 endpoints, 0 fail
``make check-views``             38 of 40 on the old abstract          all items, every level
``make check-abstract-access``   all 8 reserved-track nets off track   3 of 3
locked testbench (bench)         16 of 16                              16 of 16, A0 and A1
===============================  ====================================  ====================================

.. code-block:: text

   MISMATCH field at 639.800 ns: CONTROL read taken 22 ring cycles after rst_n rose returns 00000008, expected 000000ea
   MISMATCH seed 1 long rst_n at 83.149 ns: read 1 of CONTROL returns 00000086, expected 00000008
   FAIL    u_csr_cdc.staged_threshold (8 bits) at EN
   FAIL    u_csr_cdc.snapshot_counts (64 bits) at clock gate u_csr_cdc.u_snapshot_gate.g_x2.u_cell

The sign-off mutant run left one control mutant alive,
``u_ring_reset.stage2_clean`` stuck at 0, under which the ring copy loads in
every ring cycle; the locked testbench cannot see a copy taken outside the
handshake. The reset-write test now checks that the copy changes only at a
refresh or in ring reset, and ``make reset-write-faults`` plants that fault,
which it fails ("the ring copy of the snapshot changed at an edge with no
refresh, out of ring reset").

``make reset-crossings-faults`` plants four faults in the changed RTL (a ring
reset term in each staged value's enable, ``rst_n`` in the snapshot gate's
enable, the ring reset in the copy's data), and the check names the planted
register each time.

The layouts
-----------

Every level was laid out again from the floorplan with its settings of
release 1.6, and A1 and revision B were built again by their ECOs on the new
A0 (A1 takes 17 spares and routes 40 nets again; revision B adds 17 cells).
The ECO scripts now take the reset from the one AND2 or OA21 that reads the
synchronizer's stage 2, which also feeds the inverter of the new copy. The
runs ``record_reset`` (A0), ``record_reset_a1``, ``record_reset_g12``,
``record_reset_n80``, ``record_reset_m64`` and ``record_reset_revb`` signed
them off with ``--record`` on 4 threads, three at a time, and wrote their
figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rainwater_pb_a1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rainwater_pb_g12: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rainwater_pb_n80: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL rainwater_pb_m64 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record
           fail cell_area_um2: 6134.4 (at most 6100)
   SIGNOFF PASS rainwater_pb_revb: 30 passed; not applicable: antenna, levels, faults, record

=========================  ==================  ==================  ==================  ==================  ===================
figure                     A0                  grade               narrow              memory              limit or target
=========================  ==================  ==================  ==================  ==================  ===================
setup at SS, release 1.6   +134.6 ps           +63.3 ps            +127.2 ps           +138.5 ps           slack >= 0
setup at SS, now           +111.9 ps           +76.6 ps            +136.9 ps           +81.5 ps
hold SS / FF, now          +27.2 / +4.7 ps     +30.8 / +0.8 ps     +45.0 / +12.5 ps    +52.4 / +14.1 ps    slack >= 0
cell area, now             5,953 um2           6,244 um2           6,001.6 um2         6,134.4 um2         <= 6,100 (grade
                                                                                                           6,300)
power, now                 88.98 mW            104.48 mW           88.48 mW            153.49 mW           <= 95 (grade 105,
                                                                                                           memory 160)
clk insertion, SS          317.3 ps            314.3 ps            299.2 ps            340.7 ps            under 300 ps
                           (was 295.2)         (was 293)           (was 285)           (was 298.9)
clk skew SS / FF           36.4 / 26.1 ps      21.4 / 26.2 ps      27.3 / 21.9 ps      21.4 / 23.4 ps      30 ps
port register leads, FF    -0.6 to 19.4 ps     2.8 to 11.3 ps      -3.0 to 17.9 ps     4.9 to 18.5 ps      above 0
SRAM leads, FF             22.2 to 34.3 ps     21.1 to 33.9 ps     28.9 to 38.1 ps     16.8 to 40.3 ps     at least 20 ps
spare cells                3.00%, 7.7 um       2.93%, 8.1 um       3.44%, 7.8 um       2.97%, 8.8 um       >= 3%, in 20 um
static IR drop VDD / VSS   0.94 / 0.99%        1.30 / 1.55%        1.19 / 1.24%        1.22 / 1.39%        <= 3%
=========================  ==================  ==================  ==================  ==================  ===================

A1's sign-off figures are A0's within 1 ps (setup +111.7 ps, hold +27.7 /
+5.4 ps), and so are revision B's (setup +112.1 ps, hold at FF +4.9 ps, 5,954.9
um2 of cells). Revision B's spare share reads 2.9998%
(178.4 um2 of 5,947 um2), one spare's worth under A0's 3.0008%.

A0's pin placer follows the placement, so A0's north and south pins sit at
new places along their edges (``commit_addr[0]`` from x 140.736 to 124.800
um), in the abstract that the chip team receives. The grade and the
derivatives take their pins from A0's committed abstract and follow them; the
narrow derivative's pin table in the integration notes was printed again
(``make GRADE=n80 pin-table``), after its views check failed on the old table.

What moved the trees
--------------------

The clock trees came out later in every level but the narrow derivative. In A0
the tree builder put one more buffer level above bank 1's capture gate (that
gate at 185.6 ps against 135.8 ps in release 1.6), and the mean register
moved from about 264 to 277 ps at SS. In the memory derivative the path to
bank 5's write-data gate has six buffer levels, two of them single-fanout,
and the mean register is near 300 ps. Its later tree also gives the SRAMs
less lead at FF, and the layout has 734 more HB1, 195 more HB2, 108 more HB3
and 62 more HB4 hold cells than release 1.6's, which is where its cell area
went over 6,100 um2. The register block's change adds about ten flops to
some 9,500 on ``clk`` and moves no clock gate, so we read these as the tree
builder's answer to a different placement, not as a cost of the change.

Trials that were not adopted, each a whole layout in a separate checkout:

==========================================================  ==============================================
trial                                                       result at SS (and FF)
==========================================================  ==============================================
A0 with the grade's x5 gates, x24 trunk buffers, bound 20   skew 29.9 ps, insertion 308.7 ps, port leads
                                                            at FF -2.1 ps
narrow derivative with a 25 ps port register lead           port leads at FF 8.1 to 16.0 ps, insertion
                                                            349.4 ps
spare share 3.5% on A0, grade and memory derivative         A0 skew 36.7, insertion 307.8; grade skew 51.6,
                                                            insertion 344.4; memory insertion 316.7 ps and
                                                            cell area 6,138.9 um2
==========================================================  ==============================================

None met all of its level's targets, and each moved a figure the wrong way,
so the settings of release 1.6 stand. While the third trial ran, the
settings file was edited in the main checkout, where A1's own checks were
running; their make rebuilt A0 and A1 with the trial's share. The share was
set back, and A0, A1 and revision B were built again to the final DEFs that
the record runs signed off (SHA-256 fb98f956, 8259a274 and cc29e6ad), on which
A1's and revision B's own checks were run again.

Clean checkouts
---------------

Three fresh clones of commit 1a0e1c1 beside the project's folders, each with
an empty build folder, ran ``make -k THREADS=4`` with ``signoff-a0 a1-signoff
signoff-revb``, ``signoff-g12 signoff-m64`` and ``signoff-n80`` side by side.
Every layout that they built has the record run's DEF checksum (A0 fb98f956,
A1 8259a274, grade d827e2ac, narrow derivative 20fe422d, memory derivative
39ebde0d), and each record check passed 20 of 20.

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_a1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rainwater_pb_g12: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_n80: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL rainwater_pb_m64 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The own checks failed on the same items as in the record runs. The narrow
derivative's views check also failed there on its pin table, which commit
dbe7d18 printed again; in that clone, updated to dbe7d18, it passed 41 of 41.
Revision B's sign-off run in the first clone had not finished when this
record was written.

Not run or open
---------------

* The memory derivative fails sign-off on its cell-area goal (6,134.4 against
  6,100 um2).
* Own checks that fail: A0 skew 36.4 ps and insertion 317.3 ps at SS and a
  port register 0.6 ps behind the mean at FF (A1 and revision B, on A0's
  tree, the same); the grade's insertion 314.3 ps and spare share 2.93%; the
  narrow derivative's port register 3.0 ps behind the mean at FF; the memory
  derivative's insertion 340.7 ps, SRAM lead 16.8 ps at FF and spare share
  2.97%; revision B's spare share 2.9998%. A1's free spares are 1,593 of 1,610, 2.98%
  of the cells (a note; the rule counts all spares, 3.00%).
* Revision B's WAIT_SEEN flop joined chain 0 just ahead of ``spare_0_flop``,
  so that spare's scan input now comes from the new flop, and ``make
  GRADE=revb revb-spares``, which asks for a spare map equal to A0's, fails on
  that one connection. No spare is taken.
* A1's change-1 paths keep 170.4 ps and revision B's 201.7 ps (273.1 and
  267.3 ps on the release 1.6 layouts), above the 120 ps target.
* No release is declared, and no release run was made.
* DRC: each level's sign-off draw checked its sample of windows with no
  marker; the further draws of earlier records were on the release 1.6
  layouts and were not repeated.
* The late-change trials on copies of the grade and the derivatives were not
  repeated on the new layouts.

Closing the memory derivative, the grade and revision B
-------------------------------------------------------

Three levels were built again after the records above, each from a cause read
in its logs and databases, with its trials in separate checkouts:

* the memory derivative with leaves of at most 18 registers from every SLVT
  buffer size, a port lead of 25 ps and setup repair from the global routes
  on (run record Memory derivative closure, Leaves and repair after the reset
  changes);
* the grade with a spare grid aimed at 3.4% and shrunk in steps of 0.25 um
  (run record Speed grade closure, Spares after the reset changes);
* revision B with its WAIT_SEEN flop ahead of ``read_wait_q`` in its chain
  (run record Revision B, Chain position after the reset changes).

The changes to ``flow/clock_tree.tcl`` and ``flow/spares.tcl`` keep the
other levels' steps as they were: A0, the narrow derivative and A1 built
again from them to the same DEF checksums (fb98f956, 20fe422d, 8259a274).
Runs ``record_close_g12``, ``record_close_m64`` and ``record_close_revb``
(``make SIGNOFF_FLAGS=--record THREADS=4 signoff-g12``, ``signoff-m64`` and
``signoff-revb``, side by side) signed the three off:

.. code-block:: text

   SIGNOFF PASS rainwater_pb_g12: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rainwater_pb_m64: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rainwater_pb_revb: 30 passed; not applicable: antenna, levels, faults, record

==========================  ==============  ==============  ==============
figure                      grade           memory          revision B
==========================  ==============  ==============  ==============
setup at SS                 +29.9 ps        +126.6 ps       +112.1 ps
hold SS / FF                +46.2 / +18.7   +40.6 / +4.6    +28.1 / +4.9
cell area                   6,064.1 um2     5,978.9 um2     5,954.9 um2
spares                      3.28%           3.04%           2.9998%
skew SS / FF                28.2 / 27.0     28.9 / 31.3     36.4 / 26.1
insertion, SS               314.7 ps        294.3 ps        317.2 ps
port leads at FF            +3.9 ps         -1.8 ps         -0.6 ps
SRAM leads at FF            25.7 ps         23.4 ps         22.2 ps
spare map                   its own         its own         equal to A0's
==========================  ==============  ==============  ==============

The grade's setup slack fell from +76.6 to +29.9 ps with the new placement.
In the own checks of these runs the memory derivative's views check failed
four items: its delivered constraints, resolved at SS, named a reference
register 4.5 ps off the mean clock arrival at FF, and the check reads each
mode at FF within 3 ps of the project's constraints. ``flow/constraints_view.tcl``
now reads both corners, so that the timer's port reference is the register
whose larger distance from the mean at SS and FF is least, drops the library
name that the timer then writes into each driving cell (a corner that lacks
that library cannot read the line) and keeps each derate once. Every level's
delivered constraints were written again and every views check passed: A0 40
of 40, A1 40, grade 41, narrow derivative 41, memory derivative 41, revision B
42. A first version that kept the library name in each driving cell failed
the views check's comparisons at FF on A0, the grade and both derivatives (on
A0, setup read +83.2 ps against +310.2 ps); it was not committed.

Clean checkouts. Fresh clones beside the project's folders, each with an
empty build folder and 3 or 4 threads, ran ``make -k signoff-g12`` and
``make -k signoff-m64`` at commit deaa0d0 and ``make -k signoff-revb`` at
commit 27762b3. Each layout has its record run's DEF checksum (grade
402981e7, memory derivative ed9e7869, revision B 7c891b3c, and A0's beneath
revision B fb98f956), and each run passed its record check:

.. code-block:: text

   SIGNOFF PASS rainwater_pb_g12: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_m64: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_revb: 31 passed; not applicable: antenna, levels, faults

The own checks failed on the same items as in the record runs. Revision B's
clean run first stopped at its layer comparison, since nothing in its make
built A0's GDS unless A0's sign-off had run first; with A0's final DEF and
GDS handed on to A0's rules (commit 5f65aa1) it then signed off without A1's
patched sources and synthesized netlist, which its design file names, and
failed the design, bench, equivalence and the checks that read them. The
sign-off target now makes the sources and netlist that the run reads (commit
27762b3), and the third run is the one above.

Still open after these runs: the insertion of A0, A1, revision B and the
grade; the skew of A0, A1 and revision B at SS and of the memory derivative at
FF; port registers behind the mean at FF on A0, A1, revision B, the narrow
derivative and the memory derivative; and revision B's spare share, which
A0's grid, at 3.0008% of A0's cells, cannot hold above 3% once revision B adds
its 17 cells.

The own-check misses and revision B's spare share listed above were mended by
the layouts of run record Clock trees and spares after the reset repair.
