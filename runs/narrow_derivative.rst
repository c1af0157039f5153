Narrow derivative closure
=========================

The narrow derivative ``rainwater_pb_n80`` is A0's synthesized netlist and
constraints in a site of 212.49 x 189.0 um (specification, Narrow
derivative). It passed sign-off in run ``record_n80`` (``signoff run
signoff/rainwater_pb_n80.toml --record`` on the layout of commit 858174f):
SIGNOFF PASS, 29 passed, with frozen, antenna, levels, faults and record not
applicable, and every own check passing. A second build of the same commit
gave the same DEF and the same views. No RTL change was needed.

The routed derivative of run ``record_trees_n80`` (``make GRADE=n80
routed-picture``; run record Clock trees and spares after the reset repair):

.. image:: n80_routed.png
   :width: 420

Results
-------

=================================  =============  ==============  ===========
figure (SS unless named)           A0 (1.2)       derivative      goal
=================================  =============  ==============  ===========
die                                50,203 um2     40,160.6 um2    <= 40,162
utilization at first placement     47.2%          59.4%           59.3% (site)
setup slack                        +134.6 ps      +127.2 ps       >= 0
hold slack, FF                     +16.3 ps       +1.8 ps         >= 0
flag paths (own check)             283.8 ps       275.6 ps        >= 120
gate enables (own check)           163.7 ps       182.3 ps        >= 100
clk skew / insertion (own check)   25.9 / 295.2   28.4 / 284.9    30 / 300
write and read                     271.5 Gb/s     271.5 Gb/s      >= 270
read latency                       6 cycles       6 cycles        <= 8
power                              88.3 mW        88.86 mW        <= 95
cell area                          6,037.4 um2    6,047.9 um2     <= 6,100
placed cells                       33,513         33,161
SLVT share (own check)             2.4%           2.2%            <= 28%
IR drop, VDD / VSS                 0.93%          0.79% / 0.75%   <= 3%
spares (own check)                 3.11%          3.58%           >= 3%
hold buffers                       1,398          793
views check                        31 of 31       31 of 31
=================================  =============  ==============  ===========

The synthesized netlist is A0's: the build takes ``build/synth/wq5``, which
A0's synthesis writes from the same RTL, constraints and script, and the
sign-off run reads that file (25,193 cells in both).

The hold slack at FF is thin. Its worst path runs from ``wr_data[289]``
through its input buffer to its register; the repair after global routing,
which keeps 20 ps at the layout's estimate, left it there (Levers).

First floorplan
---------------

The first layout (v1) kept A0's arrangement: three face-to-face pairs around
20 um pin channels with 4 um gaps, which leave 19.87 um (368 sites) for the
west region and 19.98 um for the east one, at A0's placer density of 0.45.
The macro script's floor for a side region is a setting of the level (19 um).

We measured each unit's placed area by region in A0 and in the derivative
(``make unit-area``; cells without a unit's name go to the unit of the first
named register that they drive). The units keep their sizes; the side
regions fill twice as densely, and the placer moved about a third of the
decoder into the B4|B5 channel by itself:

===============  ==============  ===================  =======================
unit             A0 (um2)        derivative (um2)     largest regions, derivative
===============  ==============  ===================  =======================
decoder          1,677           1,689                east 733, B4|B5 586,
                                                      middle east 144
encoder          439             421                  west 200, middle west 107
write link       231             232                  west 178, middle west 36
tracker          144             143                  middle B2 52, B2|B3 49
each bank        453 to 457      453 to 464           pin channels
===============  ==============  ===================  =======================

=================  =================  =================
region             A0 cell density    derivative
=================  =================  =================
west               12.9%              24.0%
east               15.6%              24.6%
B4|B5 channel      9.7%               23.1%
B2|B3 channel      16.6%              30.6%
middle channel     32 to 48%          36 to 47%
=================  =================  =================

Placed with ideal clocks, the worst setup slack was +120.3 ps. Global routing
ended with 461 gcell edges over the derated capacity and none over the
tracks, with +57.3 ps of setup and +20.1 ps of hold at the layout's estimate,
and detailed routing ended with no violation. The three other arrangements
of the plan (narrower pin channels or gaps, a shifted pair, part of the
decoder's first stage in the B4|B5 channel) were therefore not built: the
third happened by itself, and the first two would narrow the pin channels
that hold the banks' queues, or the north and south pin region. The
derivative keeps A0's arrangement.

Congestion
----------

``make GRADE=n80 congestion`` counts the closing global route by layer and
region. Of 497 edges over the derated capacity (510 tracks; A0 967), none is
over its tracks:

==================================  ====  ====  ====  ====  ====  ====  =====
region                              M2    M3    M4    M5    M6    M7    edges
==================================  ====  ====  ====  ====  ====  ====  =====
over the north macro row            11    2     0     1     183   19    216
pin channel B4|B5                   2     76    0     53    2     29    162
middle channel, pin channel B0|B1   18    3     23    1     0     1     46
over the south macro row            0     0     0     1     31    5     37
all others                          6     7     16    2     3     2     36
==================================  ====  ====  ====  ====  ====  ====  =====

The first layout (v1), built again from its settings at commit c9d740b (the
same global-route database, by its checksum), had the same pattern: 461
edges over the derated capacity and none over the tracks, 176 over the north
row (164 on M6), 178 in the B4|B5 channel (76 on M3, 55 on M5, 46 on M7) and
56 in the middle channel at the B0|B1 channel.

The M6 edges over the north row lie where the write bits and read buses
cross the macros on M6, and the vertical edges in the B4|B5 channel where
the decoder's cells in that channel sit. In A0 the middle channel held 684
of 967 edges; in the derivative it holds 74.

Levers
------

Every run below starts from the same synthesized netlist and placement
settings; the tree, the repairs and routing change.

====  ====================================================  =========  ====  ====================
run   change                                                insertion  skew  result
====  ====================================================  =========  ====  ====================
v1    A0's settings in the site                             303.5      21.2  insertion and spares
                                                                             (2.99%) fail
v2    x5 gates, x24 trunk buffers, spares sized at 3.5%     285.0      29.2  own checks pass
v3    as v2, skew bound 12 ps (the grade's)                 324.2      20.7  insertion fails; 258
                                                                             trunk buffers (105)
v4    as v2, skew bound 20 ps                               285.0      29.2  same tree as v2;
                                                                             sign-off fails slew
                                                                             on one net (325 ps)
v5    as v4, slew margin 10% at every repair                305.5      30.6  cells +92 um2 (6,141.9
                                                                             in the report), tree
                                                                             moved, both fail
v5b   as v5, skew bound 12 ps, SRAM lead 45 ps              317.9      23.3  insertion fails,
                                                                             cells 6,247.5
v6    as v4, slew margin 10% at the repair after global     284.9      28.4  sign-off passes
      routing alone (``flow/route_slew.tcl``)                                (``record_n80``)
v7    as v6, hold margin 30 ps at that repair               -          -     6,053 hold buffers,
                                                                             stopped
====  ====================================================  =========  ====  ====================

Insertion and skew are the own timing check's at SS, in ps. The run v4 was
signed off once (``n80_try4``): it failed the slew limit on the net from the
input buffer of ``wr_data[293]``, which runs 77 um up the west region to its
register (325 ps against 320), and passed every other check with +128.1 ps of
setup, +8.7 ps of hold at FF and 6,049.4 um2 of cells. The margin at the repair
after global routing mended that net with 10 buffers and 22 resized cells,
and the hold slack at FF fell from +8.7 to +1.8 ps, now on ``wr_data[289]``.
Raising the hold margin of that repair to 30 ps (v7) found 6,257 endpoints
under it and added 6,053 buffers, since the repair after the tree leaves many
paths at its own 20 ps, so that run was stopped.

Static drop
-----------

The plan scaled A0's 0.93% by the side regions' density to about 2.2%. The
routed derivative drops 0.79% on VDD and 0.75% on VSS (sign-off IR check,
static, fed at the M9 pins), with the worst point in the east region on VDD.
We did not analyse why the drop is lower than A0's although the side regions
are twice as dense.

Late changes on the derivative
------------------------------

Both A1 change scripts ran on a copy of the routed derivative (``make
GRADE=n80 a1-eco a1-equiv a1-layout a1-views a1-timing a1-compare``, run
``n80_a1_trial``, on the layout of ``record_n80``), as a trial and not a
level.

* Change 1 took 12 spare cells and change 2 took 5, placement frozen, 40 nets
  routed again. The change-1 spares stand within 10.1 um of their bank's
  flags (bank 0), and within 3.5 um for the others.
* Equivalence with the patched RTL: **EQUIVALENT** (exit 0, mode replace,
  registers free, ``scan_en`` held at 0).
* The worst flag path through the added nets keeps 245.7 ps of setup at SS
  (943 ps), and hold through them 110.9 ps at SS.
* Layer comparison: 42 layers compared, 0 base layers differ.

DRC
---

The sign-off run and two further draws checked 154 of the die's 418 windows
with no marker (run record DRC coverage, Narrow derivative); the derivative is
open at that figure, as the other levels are at theirs.

Views
-----

``make GRADE=n80 check-views`` passes 31 of 31: the abstract's outline,
ports, edges, layers and reserved M7 tracks, the west and east pins equal to
A0's (the east ones moved by -53.136 um with the edge), the north and south
pins equal to the integration notes' table, each model's input setup and
hold within 0.25 ps of the timer at SS, TT and FF, and the delivered
constraints within 3 ps of the project's. ``make GRADE=n80
check-views-faults`` fails all six bad copies, among them a west pin moved
0.144 um and notes that list ``clk`` one M5 pitch off.

Not run
-------

* No narrower pin channel, gap or shifted pair was built, since the first
  arrangement had no overflow and met timing.
* The hold slack at FF (+1.8 ps) was not raised. Release 1.5 raised it to
  +12.5 ps with an input hold step (run record Input hold of the two
  derivatives).
* The derivative's late-change trial is proven, not simulated, and the CI
  script builds and checks A0 alone.
