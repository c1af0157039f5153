Speed grade closure
===================

The speed grade ``rainwater_pb_g12`` is A0's RTL laid out at 833 ps in A0's
outline, with A0's pins (specification, Speed grade). It passed sign-off in
run ``record_g12b`` (``make GRADE=g12 SIGNOFF_FLAGS=--record signoff-g12`` at
commit 29df79d): SIGNOFF PASS, 29 passed, with frozen, antenna, levels, faults
and record not applicable, and every own check passing. The first layout
(run ``record_g12``, commit 17be83b) also passed sign-off, but its views check
failed three items (Views, below); the layout since then adds one delay cell
before global routing and is routed again from there. We built it with ``make GRADE=g12`` in its own
synthesis, layout, view and sign-off folders, from the same synthesis script
at 833 ps. No RTL change was needed.

The routed grade of run ``record_trees_g12`` (``make GRADE=g12 routed-picture``;
run record Clock trees and spares after the reset repair):

.. image:: g12_routed.png
   :width: 480

Results
-------

=================================  =============  ============  ==========
figure (SS unless named)           A0 (1.1)       grade         grade goal
=================================  =============  ============  ==========
clock                              943 ps         833 ps
setup slack                        +134.6 ps      +63.3 ps      >= 0
hold slack, FF                     +16.3 ps       +10.0 ps      >= 0
flag paths (own check)             283.8 ps       201.1 ps      >= 120
gate enables (own check)           163.7 ps       178.4 ps      >= 100
clk skew / insertion (own check)   25.9 / 295.2   25.9 / 292.6  30 / 300
write and read                     271.5 Gb/s     307.3 Gb/s    >= 306
read latency                       6 cycles       6 cycles      <= 8
power                              88.3 mW        100.85 mW     <= 105
cell area                          6,037.4 um2    6,031.5 um2   <= 6,300
placed cells                       33,513         32,975
SLVT share (own check)             2.4%           2.5%          <= 28%
IR drop                            0.93%          1.76%         <= 3%
spares (own check)                 3.11%          3.42%         >= 3%
hold buffers                       1,398          1,820
=================================  =============  ============  ==========

The grade's column is run ``record_g12b``. The first layout (run
``record_g12``) gave +68.7 ps, +10.7 ps, 207.8 ps, 128.3 ps, 25.6 / 292.1 ps,
100.9 mW, 6,042.5 um2, 33,133 cells, 2.7%, 1.79% and 1,970 hold buffers; the
two layouts share their placement and tree, and differ from global routing on.
Power counts 4 mW (A0) or 4.53 mW (grade) for each SRAM, as the limits say,
and rests on the macro's typical-only model. The grade's power by group is
macro 73.7, clock 6.9, sequential 10.3 and combinational 9.9 mW.

Stages
------

Worst setup slack of each unit's endpoints at SS (``scripts/stage_slack.tcl``),
on the placed grade with placement estimates and ideal clocks, and on the
routed grade (runs ``record_g12`` and ``record_g12b``) and routed A0 with their
extracted wires:

=========================  ============  ============  ============  ===========
stage                      grade placed  record_g12    record_g12b   A0 routed
=========================  ============  ============  ============  ===========
decoder                    +110.7        +94.8         +66.3         +143.3
tracker                    +65.1         +108.6        +87.0         +163.4
banks and SRAM inputs      +83.6         +70.6         +68.1         +185.0
encoder                    +141.9        +130.9        +117.2        +185.5
write link                 +89.9         +68.2         +61.6         +132.6
commit                     +80.3         +120.1        +85.5         +205.0
registers and ring         +186.4        +109.0        +111.2        +138.3
=========================  ============  ============  ============  ===========

The second route lost up to 34 ps per stage against the first (decoder,
commit, tracker) on the same placement and tree: the repairs after global
routing keep only their 10 ps setup margin, and above it the slack of a path
follows the route. The write link's worst path in ``record_g12b`` runs from
``wr_valid`` along the credit adders' carry chain and does not pass the added
delay cell; the path through that cell keeps 127.2 ps at SS.

The tracker's worst path in ``record_g12b`` (+87.0 ps) runs from a timer
register to ``expired_rise``, and starts at no flag. The 120 ps that late
change 1 needs applies to every path that starts at an expired or full flag
(specification, Bank choice), which the own timing check measures: 201.1 ps.
The specification's Speed grade section names the tracker loop beside those
paths; read as every register-to-register path of the tracker, the grade
keeps 87.0 ps there (108.6 ps in ``record_g12``), under 120 ps, on paths that
no late change touches.

The plan expected the decoder's syndrome-to-output stage at about +25 ps.
Synthesized and repaired at 833 ps it kept +95 ps, and the worst stage after
routing is the write link's credit path from ``wr_valid``. The tracker loop
was the worst stage at synthesis (-17.8 ps) and after placement (+65 ps) and
kept 108.6 ps after routing, with 207.8 ps on every flag path. The repair
after placement took the placed design from -50.6 to +65.1 ps (the flow's
estimate), 8% of the period before the tree. No stage needed a placement
region or RTL change.

Levers
------

Each trial ran from the grade's committed settings; the variants of the tree
kept one placement and changed only the tree stage.

====  ==========================================  =========  ====  =====  =====
run   change                                      insertion  skew  setup  hold
====  ==========================================  =========  ====  =====  =====
t1    A0's settings at 833 ps, own pins           292.4      30.1  +78.0  -2.3
t2    test_mode free for hold; bound 27           293.4      29.3  +91.9  +11.0
t3    pins from A0's abstract                     329.8      43.8
t4    x24 trunk buffers                           322.3      38.0
v4    x5 register gates                           304.7      39.7
v5    bound 12                                    305.4      30.6
v10   as v5 without the x24 trunk                 309.9      27.0
v14   as v5, SRAM lead 45 ps                      292.1      25.6  +68.7  +10.7
v15   as v14, port-path step before global route  292.6      25.9  +63.3  +10.0
====  ==========================================  =========  ====  =====  =====

Insertion and skew are the own timing check's at SS (ps); setup and hold are
sign-off's (SS and FF) where a sign-off slack run was made. Run v14 is the
first committed grade (run ``record_g12``) and v15 the grade as committed now
(run ``record_g12b``).

* **Removal in shift (t1).** Sign-off missed removal by 2.3 ps at FF in the
  shift mode from ``ring_rst_n`` to ``ring_ready``. The path runs through the
  synchronizer bypass, which the layout's constraints turned off with
  ``test_mode`` at 0. The grade leaves ``test_mode`` free for hold in the
  layout (``TEST_MODE_HOLD``).
* **Pins (t3).** The pin placer put 1,194 of the grade's 1,198 pins off A0's
  places. They are now placed from A0's committed abstract before the pin
  placer runs (``PIN_REFERENCE_LEF``), and the views check compares the
  grade's abstract with A0's pin by pin. With A0's pins the grade's tree came
  out about 30 ps later than with its own.
* **Tree (t4 to v14).** The grade's upper tree drove 34 fF from an x12 buffer,
  and each gate's branch had a buffer level under an x2 gate. x24 trunk
  buffers and x5 gates took the latest register from 330 to 305 ps. The tree
  builder compares only its own skew with its bound and reports a routing
  reserve of about 16 ps beside it; their sum was within 0.3 ps of the routed
  skew, so the bound is 12 ps. At A0's SRAM lead of 50 ps no tree met 300 ps;
  asking 45 ps gave 292.1 ps and 25.6 ps, with the SRAMs 35 to 42 ps ahead at
  SS and 25 to 32 ps at FF. Only 6 hold buffers end at SRAM inputs (120 in
  A0).
* **Tried and left out.** A skew bound of 27 alone changed nothing (t2 built
  the same tree as t1). ``-max_slew`` 25 and 18 ps (326 and 421 ps),
  ``-distance_between_buffers 60`` (337 ps at the tree step), larger leaf
  clusters (341 ps), x24 for every tree buffer (346 ps), the port lead at 15 ps (337 ps) and clocks routed from M5
  (325 ps; it also changed the placement) all made the tree later.

Congestion
----------

Global route ended A0 with 1,553 gcell edges over the derated capacity and
the grade with 1,629, none over the tracks; detailed routing ended with no
violation in both. We repeated global route on copies of both databases
after the tree and counted the edges by layer and region. Nearly all are
horizontal (M2, M4, M6) and lie in and beside the 16 um middle channel, one or
two tracks over. In release 1.1 the placer moved the banks' capture registers
into the middle channel (464 of 768, against 93 in release 1.0) and the
decoder's input registers from the pin channels to the east region, so the
768 read bits now run east along the channel. Without placement trial buffers
(``GPL_KEEP_OVERFLOW = 0``) each input register is pulled to its loads in the
decoder; that this setting moved them is inferred, not proven by a placement
run. The scan links restitched in tree order add to it (without them, 675
edges in A0). The channel runs at 85 to 97% of its derated capacity on M2, M4
and M6, so the count is a threshold effect: a derating of 0.20 on M6 alone
gives 153.

In run ``record_g12b`` the grade, on the same placement and tree, ended global
route with 914 such edges, which fits the same threshold effect.

It costs nothing that we could measure. The derating lengthens the global
routes by 0.06% (A0) and 0.4% (grade); the worst setup and hold paths of A0
use none of these edges, and the grade's nets that cross them are routed at
their half-perimeter length. We left the cause as it is. The per-region counts
came from scripts run on copies outside the repository, and are not
reproduced by a make target.

Late changes on the grade
-------------------------

Both A1 change scripts ran on a copy of the routed grade of run
``record_g12b`` (``make GRADE=g12 a1-eco a1-equiv a1-layout a1-views a1-timing
a1-compare``, run ``g12_a1_trial_b`` at commit 55827bb), as a trial and not a
level.

* Change 1 took 13 spare cells and change 2 took 5, placement frozen (the
  script stops on any change of the cell count), 48 nets routed again.
* Equivalence with the patched RTL: **EQUIVALENT** (exit 0, mode replace,
  registers free, ``scan_en`` held at 0).
* The worst flag path through the added nets keeps 131.5 ps of setup at SS
  (833 ps), the tracker loop 86.9 ps (87.0 ps without the change), and hold
  through the added nets 112.3 ps at SS.
* Layer comparison: 42 layers compared, 0 base layers differ.

The first trial (run ``g12_a1_trial``), on the layout of run ``record_g12``,
ended without a proof
(exit 2, no relation found between the registers). The checker's hints named
``u_csr_cdc.expired_seen`` as the one undecided point. In the grade's netlist
synthesis had merged the OR of the expired flags of banks 0 and 1 for the
readable count with the one for EXPIRED_SEEN (``|expired_flags``), and the
script, which moved every reader that reaches the wait register, moved that
OR gate whole: a full bank 0 or 1 would then also have set EXPIRED_SEEN, a
real difference from the patched RTL. The script now takes the registers
that every counting reader reaches as the count's, and a reader that reaches
any other register is shared: it moves to the count like the others, and a
spare AO22 builds it as it was, from the nets it read before, for the readers
outside the count. Two other ways were tried on the same layout, both
EQUIVALENT but slower: a spare NAND2 building the OR from the readable nets
for the count (95.7 ps through the added nets), and a spare AO22 doing the
same (74.3 ps), since either put an x1 spare cell on the flag paths. On A0 no
reader is shared, and the A1 database, netlist and ECO log come out unchanged.

DRC
---

The sign-off run drew its windows, and seeds 1 and 2 drew more
(``make GRADE=g12 drc-draws DRC_SEEDS="1 2"``, ``make GRADE=g12
drc-coverage``). Each drew 101 or 103 of the die's 513 windows, with 0
markers in every draw; between them they checked 192 windows (101, then 58
and 33 new), and 321 were never checked. As for A0, later draws add fewer new
windows, since the draw favours windows with more signal wiring. These draws
ran on the layout of run ``record_g12``; on the layout of run ``record_g12b``
the sign-off draw and seeds 1 and 2 drew the same numbers again (101, then 58
and 33 new, 192 of 513 windows), with 0 markers.

Views
-----

The grade's views check (``make GRADE=g12 check-views``) passes 31 of 31 items
in run ``record_g12b``: every model input setup and hold value within 0.23 ps
of the timer's at SS, TT and FF (the check allows 2 ps), and the abstract's
pins equal to A0's.

On the first layout (run ``record_g12``) the check failed three items: the
timing model's hold time for a falling ``wr_valid`` was 5.2, 6.3 and 4.9 ps
under the timer's at SS, TT and FF. The timer's shortest path ran from the
write credit adder's input ``B`` to its carry output ``CON`` and from there to
its sum output ``SN`` (``FAx1``, whose Liberty view has arcs from ``CON`` to
``SN``); the layout tool's timer reports the same path, but its model writer
appears not to follow arcs that start at an output pin. A new step before
global routing (``flow/port_arcs.tcl``, grade only) finds each input whose
shortest path at the slow or the fast corner, for a rising or a falling
edge, runs between two output pins of one cell, and puts a hold delay cell
(``HB1xp67``) ahead of that cell's input on the path. It found one input,
``wr_valid`` falling, at both corners, and put one cell ahead of the adder's
``B``; the shortest path of a falling ``wr_valid`` now ends at ``wr_ready``
through another adder's own input-to-sum arc (145.3 ps of hold at SS). OpenROAD's model writer was tried as a stand-in
on the first layout and put all 2,392 input values more than 2 ps from the
timer's (up to 27 ps).

Build by content
----------------

A fresh clone of commit 17be83b built the grade (``make GRADE=g12 gds
views``). With every tracked file touched, the same command ran nothing and
none of the 136 built files changed. A comment added to
``flow/clock_tree.tcl`` reran the tree, global route, route, finish, GDS and
views (62 files), and no synthesis, floorplan or placement step. Restoring the
file reran the same stages again, since the content changed back. A comment in
``rtl/rwpb_ring.sv`` reran synthesis. At commit 074928a, a comment added to
``flow/port_arcs.tcl`` reran the grade's global route, detailed route, fill,
finish and GDS steps and its views, and no earlier stage, while A0's ``make
views`` ran nothing; restoring the file reran the same steps, and every
committed grade view came out equal to the rebuilt one.

Not run
-------

* A placement run that would show which setting moved the capture registers.
* Gate-level simulation of the grade with timing (sign-off's gate simulation
  has no cell delays).

Spares after the reset changes
------------------------------

The layout of the register block's reset changes (run ``record_reset_g12``,
run record Reset faults and the hand-off abstract) signed off, but its spares
came to 182.8 um2, 2.93% of 6,244 um2 of cells, under the 3% of the
requirements. The spare grid aims at A0's 3.2% of the cell area at global
placement, and the grade's cells grow by about 9% after it. The grid's pitch
shrank in steps of 1 um until it held the groups that the share asks for, and
at 3.4% the next step took the spares to 232.7 um2.

Trials, each a whole layout in a separate checkout at 4 threads, judged by
the final layout check and the timing check (hold cells are those of the
repair on the global routes):

===============================================  =========  ======  ============  =========  =========  =========
trial                                            cells um2  spares  skew SS / FF  insertion  port lead  SRAM lead
                                                                                  SS         FF         FF
===============================================  =========  ======  ============  =========  =========  =========
record_reset_g12 as built                        6,236      2.93%   21.4 / 26.2   314.3      +2.8       21.1
share 3.4%                                       6,320      3.68%   31.4 / 32.8   358.3      -0.3       18.9
share 3.4%, no setup repair after the tree       6,277      3.71%   39.1 / 38.1   364.8      -4.1       15.1
the same, with the memory derivative's leaves    6,286      3.70%   55.4 / 44.3   364.4      -9.1       25.0
and buffer sizes
the memory derivative's leaves and sizes alone   6,187      2.95%   47.5 / 48.7   332.6      -7.6       16.2
share 3.4% in pitch steps of 0.25 um, no setup   6,033      3.29%   29.0 / 34.3   315.1      +0.9       25.3
repair after the tree
share 3.4% in pitch steps of 0.25 um (adopted)   6,056      3.28%   28.2 / 27.0   314.7      +3.9       25.7
===============================================  =========  ======  ============  =========  =========  =========

Two trials that moved each spare flop onto the leaf of its nearest register
on an ungated leaf were stopped after the timing check, with skews of 84.9 and
117.1 ps at SS (run record Memory derivative closure, Leaves and repair after
the reset changes).

Adopted in ``flow/g12.mk``: a share of 3.4% with the pitch shrunk in steps of
0.25 um (``SPARE_PITCH_STEP``, which ``flow/spares.tcl`` reads; 1 um where a
level sets none, so the other levels' grids are unchanged). It holds 198.3
um2 of spares. The layout rebuilt in the project's build folder has the
trial's DEF checksum (402981e7). Its insertion, 314.7 ps at SS, stays over
the 300 ps target, as it was.
