Memory derivative closure
=========================

The memory derivative ``rainwater_pb_m64`` is A0's function, constraints,
outline and pins with two 256x64 macros stacked in each of A0's twelve macro
places (specification, Memory derivative). This record keeps the drop
predicted before its first layout, each layout run and lever with its
figures, and what failed or went unchecked.

It passed sign-off in run ``record_m64`` (``make GRADE=m64
SIGNOFF_FLAGS=--record signoff-level`` on the layout of commit 9fd42e4):
SIGNOFF PASS, 29 passed, with frozen, antenna, levels, faults and record not
applicable, and every own check passing once the netlist tests had the
clock-gate models of the clock Vt ECO (commit 25614b1; scan flush and reset
test run again on the same netlist). No RTL change beyond the wrapper was
needed. The release run ``release_1_4`` built it again from a clean
checkout with the same final DEF and figures (run record Release 1.4).

The routed derivative of run ``record_trees_m64`` (``make GRADE=m64
routed-picture``; run record Clock trees and spares after the reset repair), each column a stack of the low bits' macro against the
core edge and the high bits' macro inside it:

.. image:: m64_routed.png
   :width: 420

Results
-------

=================================  =============  ==============  ===========
figure (SS unless named)           A0 (1.3)       derivative      goal
=================================  =============  ==============  ===========
die                                50,203 um2     50,203.3 um2    <= 50,210
utilization at first placement     47.2%          47.1%
setup slack                        +134.6 ps      +138.5 ps       >= 0
hold slack, SS / FF                +44.5 / +16.3  +25.1 / +1.2    >= 0
flag paths (own check)             283.8 ps       280.0 ps        >= 120
gate enables (own check)           163.7 ps       221.6 ps        >= 100
clk skew SS / FF (own check)       25.9 / 20.8    27.7 / 21.5     30
clk insertion (own check)          295.2 ps       298.9 ps        < 300
SRAM leads SS / FF (own check)     35 to 49 ps    33.8 to 53.3 /  >= 30 / 20
                                                  23.9 to 39.6
write and read                     271.5 Gb/s     271.5 Gb/s      >= 270
read latency                       6 cycles       6 cycles        <= 8
power                              88.3 mW        153.55 mW       <= 160
cell area                          6,037.4 um2    6,048.7 um2     <= 6,100
synthesized cells                  25,193         25,164
placed cells                       33,513         32,671
SLVT share (own check)             2.4%           2.8%            <= 28%
IR drop, VDD / VSS                 0.86% / 0.93%  1.37% / 1.43%   <= 3%
spares (own check)                 3.11%          3.19%           >= 3%
views check                        31 of 31       31 of 31
=================================  =============  ==============  ===========

Every SRAM figure rests on the typical-only macro view and is an estimate.
The hold slack at FF is thin: its worst path runs from ``wr_data[12]``
through its input buffer to its register, as in the first layouts, where it
kept +1.2 ps too; the open timer of the views check reads it 3 ps lower on
the delivered netlist (-2.2 ps with the project's and the delivered
constraints alike), so a chip using the views should add a few ps of hold on
the write link.

Power by group, from the sign-off power check (TT, workload run):

=============================  ==============  ==============
figure                         A0 (1.1)        derivative
=============================  ==============  ==============
``power_mw``                   88.3 mW         153.55 mW
SRAMs (``macro_power_mw``)     65.3 mW         129.15 mW
clock network                  5.3 mW          6.48 mW
sequential                     9.0 mW          9.12 mW
combinational                  8.8 mW          8.80 mW
leakage (in the above)         1.6 mW          3.15 mW
=============================  ==============  ==============

The SRAM line holds 4 mW assumed for each macro (48 mW in A0, 96 mW here)
and the macros' modelled power; the clock network grows by the x5 gates, the
x24 trunk buffers and the twelve extra SRAM gates, and the leakage by the
twelve extra macros (129 uW each at TT).

Static drop predicted before the first layout
---------------------------------------------

We wrote this prediction before any layout of the derivative had a drop
figure. It rests on the sign-off drop maps of A0 (run ``release_1_3``,
0.86% VDD / 0.93% VSS at 88.3 mW), the speed grade (same run, 1.23% /
1.76% at 100.85 mW) and the narrow derivative (same run, 0.79% / 0.75% at
88.86 mW).

How sign-off computes the drop, read from its scripts and logs in those
runs: each rail is fed at its own M9 pin shapes, every strap taken as an
ideal source (12 straps a rail in A0's outline, 10 in the narrow one, both at
21.6 um); every cell draws its workload power at TT as a current at 0.70 V,
and every macro its Liberty power (1.41 to 1.46 mW) plus the assumed 4 mW,
spread over its M4 stripes. We solved A0's VDD grid again on the signed-off
database with the same commands and got sign-off's map exactly (no node off
by more than 0.0 V over 139,636 nodes). The grid is linear, so a second
solve with only the macros loaded splits every map into a macro term and a
logic term. These solves were scripts outside the repository and are not
kept.

Where the worst points are:

=============  ========  ===================  ===========  ==========
level, rail    drop      place (um)           logic term   macro term
=============  ========  ===================  ===========  ==========
A0 VDD         6.02 mV   (82.94, 113.13)      5.27 mV      0.75 mV
A0 VSS         6.52 mV   (82.40, 113.40)      5.81 mV      0.71 mV
grade VDD      8.58 mV   (82.35, 28.35)       7.70 mV      0.89 mV
grade VSS      12.33 mV  (68.26, 71.82)       11.54 mV     0.79 mV
narrow VDD     5.54 mV   (193.10, 18.63)      4.96 mV      0.58 mV
narrow VSS     5.22 mV   (192.94, 133.38)     4.54 mV      0.68 mV
=============  ========  ===================  ===========  ==========

Every worst point lies at the end of a row against a macro's keep-out, on
the stretch of M1/M2 rail past its last stack to the M5 straps. The straps
are 5.4 um apart, so where the keep-out edge falls in that pitch sets a stub
of up to 5.3 um (about 150 ohm of rail, then a 46 ohm single-cut stack). A
cell at the tip of a stub sees several times the drop that the same cell sees
inside a row, where it is never more than 2.7 um from a stack. The macro
term peaks over the macros themselves (3.21 mV in A0, 0.59 mV per mW of
macro power on all three levels) and is never the worst point.

* The narrow derivative is below A0 because of what stands at its stub tips,
  not because of its width or power. Its mean drop is higher than A0's
  (1.95 against 1.46 mV on VDD), but its macro columns moved by 26.568 um,
  not a multiple of the strap pitch, so its stubs are different, and its
  worst tips carry one x24 (22.9 uW) and one x12 clock buffer. A0's worst tip
  carries a cluster of clock buffers, about 195 uW within 5.4 um.
* The grade is nearly twice A0 because its x24 trunk buffers (170 of them,
  3.16 mW, against A0's 44 and 0.66 mW) put the two strongest cells of the
  block (48.6 and 47.4 uW) 0.9 um into the 5.23 um VSS stub east of bank 0's
  lower macro. Its VDD rail has a stack 0.05 um from that edge. The rest of
  the block grew with its power (macro term +14%, mean drop +21 to 23%).

Prediction. The derivative keeps A0's grid, outline and macro columns, so it
keeps A0's stubs; its macro power doubles in each place (24 macros of about
5.4 mW). Applied node by node on A0's layout, drop = logic term + 2 x macro
term (a direct solve with the macro loads doubled gives the same):

====  ==================  ========================================
rail  predicted worst     range
====  ==================  ========================================
VDD   6.76 mV, 0.97%      0.93 to 1.09%
VSS   7.23 mV, 1.03%      0.93 to 1.09%
====  ==================  ========================================

The floor of 0.93% is the doubled macro term over bank 4's column, which
the placement cannot move. The top of the range takes the logic terms that
A0 and the narrow derivative show at their stub tips. If the derivative's
clock tree puts its strongest x24 buffers at a stub tip, as the grade's did,
the same model gives 13.1 mV (1.87%), still under 3%. The block's current on
each rail at its M9 pins is 126.1 mA for A0 (the sum over its M8-to-M9 vias
in sign-off's current map) and about 219 mA for the derivative (153.6 mW at
0.70 V).

Static drop measured
--------------------

The first sign-off run of the derivative (run ``m64_v2_signoff``) measured 1.26% on VDD
and 1.42% on VSS, and run ``record_m64`` 1.37% (9.62 mV) and 1.43%
(10.03 mV), both at ``clkbuf_5_4__f_clk`` (82.35, 62.37 um): above the
predicted range of 0.93 to 1.09% and below the tail of 1.87%. We split the
first run's maps as before, with our own solves on its signed-off database
(equal to sign-off's maps at every node):

====  ============  ==========  ==========  ===========================
rail  predicted     measured    macro term  logic term
====  ============  ==========  ==========  ===========================
VDD   6.76 mV       8.84 mV     1.50 mV     7.34 mV (5.27 in A0's worst)
VSS   7.23 mV       9.91 mV     1.43 mV     8.48 mV (5.81 in A0's worst)
====  ============  ==========  ==========  ===========================

* The macro term came out as modelled: twice A0's at every place (peak 6.41
  and 6.47 mV against 3.21), since the 256x64's M4 stripes are crossed by the
  M5 straps at the same places and each via carries twice the current. The
  floor over bank 4's columns measures 6.43 and 6.50 mV (6.50 and 6.51
  predicted).
* The excess is logic at a rail stub: the worst point lies on A0's stub west
  of bank 1 (x = 83.32 um, the rail 5.15 and 5.37 um long past its last stack
  to the M5 straps) but at y = 55 um, where the derivative's tree put an x24
  clock buffer (24.0 uW) 3.8 um out on the stub and another 7 um higher. The
  stub there carries 34.8 uW, against 3.1 uW in A0. The prediction took A0's
  tree; the derivative takes the grade's x24 trunk buffers (196 of them,
  2.78 mW, against A0's 44), which is the tail that the prediction named,
  with buffers of 24 to 31 uW rather than the grade's 48.6 uW.
* A stack at the end of each stub longer than 3 um would bring the drop down
  to the macro columns' floor (about 0.93%), by the same solves' reading of
  the stubs; it was not built or solved, since the drop is well within 3%.

The block draws 219.4 mA on each rail at its M9 pins at TT (the sum over its
M8-to-M9 vias, 153.55 mW at 0.70 V), against 126.1 mA for A0, and its
busiest strap carries 30.6 mA (VDD) and 31.6 mA (VSS), against about 16 mA in
A0. The chip's share of the 3% at the block's pins is therefore 1.63% on
VDD and 1.57% on VSS (11.4 and 11.0 mV) for 1.74 times A0's current.

Synthesized netlist
-------------------

The derivative is synthesized from its own file list with A0's script and
settings (``make GRADE=m64 synth``); A0's netlist comes out of the changed
script with the same checksum as at release 1.3. Cells by unit, attributed as
the placed unit areas are (``make unit-cells``, ``make GRADE=m64
unit-cells``), with the macros counted apart:

==============  ===========  ===========  ======  ===================
unit            A0           derivative   change  area change (um2)
==============  ===========  ===========  ======  ===================
banks (six)     11,063       11,069       +6      +2.42
``u_decoder``   8,922        8,918        -4      -0.50
``u_encoder``   1,899        1,895        -4      -0.48
``u_csr_cdc``   892          886          -6      +0.03
``u_tracker``   795          785          -10     -0.55
``u_write_in``  541          542          +1      0
``u_commit``    299          300          +1      +0.07
``u_ring``      206          205          -1      0
ports, other    588          588          0       0
total           25,205       25,188       -17     +0.99
==============  ===========  ===========  ======  ===================

Without the macros that is 25,193 against 25,164 standard cells. The
differences:

* The wrapper adds twelve x5 clock gates and twelve macros, four cells in
  each bank (+3.85 um2 of gates).
* The macros' pins explain none of the rest. The two Liberty views differ
  only in word width and area (clock pin 25 fF, every input 5 fF, 218 ps
  clock to output), and each write-data bit still drives one macro in each
  address half. Only the address, write and enable nets of each bank double
  their macro load, and their 66 flops map to the same cells in both levels,
  since synthesis leaves fan-out buffering to the layout.
* The other 41 cells come from synthesis mapping the same logic differently:
  the logic handed to mapping differs only by the wrapper and renumbered
  internal nets, and synthesis repeats exactly on equal input. The largest
  items are the banks' head-select drive (17 inverters fewer, 21 head flops
  sized up instead), each tail register's next state (an AO33x2 becomes an
  AO32x1 and two shared cells), ``u_tracker`` (-10) and a polarity choice in
  ``u_decoder`` (89 NOR2 for 80 OR2 of the same area). Four cells with
  unchanged logic are counted in another unit, which is the whole of
  ``u_ring``'s -1 and one bank's -1. Which of the changed nets or the
  renumbering decides each choice was not separated.

Floorplan and first layout
--------------------------

The first layout (v1) kept A0's arrangement with the stacks: 24 macros in
twelve stacks, upper macros 42.048 um above the lower ones, the middle
channel 16.58 um, side regions 46.44 and 46.55 um. The floorplan check
passed 66 of 66 (47.1% of the core at the first placement, stacking gap
with the facing M4 supply stripes 0.096 um apart on all twelve stacks).
Global routing ended with 1,011 gcell edges over the derated capacity and
none over the tracks (A0 at release 1.1: 1,553), and detailed routing with
no violation. By region (``make GRADE=m64 congestion``), the pin channels,
whose faces carry 278 signal pins against A0's 267, held 14, 16 and 4 edges,
mostly on M6, against 102 and 115 over the north and south macro rows and
the rest in the middle channel over banks 1 and 3, where A0's edges lie too.
The congestion needed no fix. The closing layout (v9) ended global routing
with 730 edges, 16 of them in the pin channels, and none over the tracks.

The first layout met setup (the tree step's repair found no violation) and
every own check but three of the timing check: skew 38.7 ps at SS against
30, insertion 316.4 ps against 300, and the SRAM leads 26.1 to 63.3 ps
against at least 30 (Clock tree). The first sign-off run, on the second
layout (v2), failed one item: removal in the shift mode at FF, -10.4 ps from
``ring_rst_n`` to ``u_ring.ring_ready`` (Levers).

Clock tree
----------

Each run below is a whole layout from the floorplan; all figures are the own
timing check's at SS on the routed layout.

=====  ==================================================  =========  ======  ================
run    tree settings                                       insertion  skew    SRAM leads
=====  ==================================================  =========  ======  ================
v1     A0's: x2 register-group gates, bound 30, lead 50    316.4 ps   38.7    26.1 to 63.3 ps
v2     x5 gates and x24 trunk buffers, bound 20            305.7 ps   37.8    34.5 to 53.8 ps
v3a    as v2, bound 30                                     312.6 ps   40.4    35.7 to 62.7 ps
v3b    as v2, SRAM lead 45 ps asked                        308.1 ps   36.3    15.4 to 45.6 ps
v4     as v2, bound 12 (the speed grade's rule)            319.4 ps   35.3    38.0 to 58.3 ps
v5     as v2, SRAM lead 25 ps asked                        313.5 ps   39.1    15.1 to 40.4 ps
v6     as v2, leaf buffers sized by arrival after tree     309.1 ps   43.7    34.5 to 54.9 ps
v6b    as v2, the tree builder may copy clock gates        305.7 ps   37.8    34.5 to 53.8 ps
v6c    as v2, five buffer sizes from x8 to x24             341.5 ps   29.9    40.2 to 57.6 ps
v6d    as v2, buffers x12, x16f and x24                    324.8 ps   39.9    32.8 to 63.0 ps
v7     as v2, and the shift mode's reset hold (Levers)     303.6 ps   38.1    34.7 to 54.3 ps
v8     v7 and every clock gate made SLVT after routing     290.4 ps   29.2    34.8 to 52.6 ps
v9     v7 and the late-branch clock Vt ECO                 298.9 ps   27.7    33.8 to 53.3 ps
=====  ==================================================  =========  ======  ================

The runs at four and at eight threads gave the same layouts and figures.

What limits the tree. The tree builder's estimate of the latest register
(275.9 ps in v2) lay under A0's (283.5 ps), but routing added about 30 ps to
it, against about 12 ps in A0: along the latest path of v2 the delays below
the gate grew by 16.6 ps from the tree step's estimate to the extracted
wires. The latest registers were always in gated groups of 128 to 137 flops
spread over about 120 um, such as a write-queue slot of bank 4, with three
buffer levels below the gate, and the earliest were spare flops and free
leaves; the builder balances the gated branches against the free ones only
by its estimate, and its own skew plus the reserve that it reports for
routing (16 to 19 ps) came within a few ps of the routed skew in every run.
The derivative has twelve more SRAM gates than A0, half of them 42 um from
the middle channel, which asks more of the early branch. Tighter bounds and
more buffer sizes evened the tree out at the cost of a later one (v4, v6c);
asking less SRAM lead gave smaller leads and no earlier tree (v3b, v5).

The fix is an ECO on the routed database by threshold voltage, a scripted
stage before the final report (``flow/clock_vt.tcl``, set by
``CLOCK_VT_LATE`` and ``CLOCK_VT_EARLY`` in ``flow/m64.mk``). It times the
routed tree with extracted wires at SS and swaps cells for another threshold
voltage of the same footprint, so no cell moves and no wire changes:

* a register-group gate whose latest register comes more than 12 ps after the
  registers' mean takes the SLVT cell (six gates: four write-queue slots and
  the write-data gate of bank 4, and one decoder input gate);
* then a leaf buffer whose earliest register comes more than 10 ps before the
  mean takes the LVT cell (19 leaves, none of them at a port register).

The mean moves by 0.9 ps (264.9 to 264.0 ps), the earliest register from
245.2 to 249.0 ps and the latest from 283.3 to 276.6 ps. A first version
made all 96 gates SLVT (v8): the tree met its targets, but the mean moved by
13 ps, the port registers' lead at FF fell to 1.1 ps, and the ``wr_data[12]``
input missed hold at FF by 2.4 ps in the sign-off run, where v7 had kept
+1.2 ps.

Levers
------

* x5 register-group gates and x24 trunk buffers, as in the speed grade and
  the narrow derivative (v2): insertion 316.4 to 305.7 ps.
* The shift mode's reset bypass paths get their hold delay in the layout
  (``TEST_MODE_HOLD``, as in the speed grade): the removal miss of 10.4 ps at
  FF from ``ring_rst_n`` to ``u_ring.ring_ready`` closed (v7 sign-off run,
  SIGNOFF PASS with 29 checks).
* The late-branch clock Vt ECO (v9): skew 38.1 to 27.7 ps, insertion 303.6 to
  298.9 ps.

Failed or left out: skew bounds of 12 and 30, SRAM leads of 25 and 45 ps
asked, leaf buffers sized by arrival right after the tree, copies of clock
gates, more buffer sizes, and every gate made SLVT (table above).

Late changes on the derivative
------------------------------

Both A1 change scripts ran on a copy of the routed derivative (``make
GRADE=m64 a1-eco a1-equiv a1-layout a1-views a1-timing a1-compare``, run
``m64_a1_trial``, on the layout of ``record_m64``), as a trial and not a
level.

* The first try stopped in change 2: the derivative's synthesis had merged
  the reset bypass term's OR into an OA21 after the main synchronizer, where
  the script looked for an AND2. The script now takes the one gate that reads
  the synchronizer's output, an AND2 or an OA21 (commit 8c3fd8f).
* Change 1 took 12 spare cells and change 2 took 5, 40 nets routed again.
  The change-1 spares stand within 8.8 um of their bank's flags.
* Equivalence with the patched RTL: **EQUIVALENT** (exit 0, mode replace,
  registers free, ``scan_en`` held at 0).
* The worst flag path through the added nets keeps 214.3 ps of setup at SS
  (943 ps), the whole tracker loop 154.2 ps, and hold through the added nets
  94.3 ps at SS.
* Layer comparison: 42 layers compared, 0 base layers differ, so no cell was
  added, moved or swapped.
* The respin's final report took the supply-layer settings alone; the clock
  Vt ECO did not run again on it.

Views
-----

``make GRADE=m64 check-views`` passes 31 of 31: the abstract's outline,
ports, edges, layers and reserved M7 tracks, its 1,198 pins equal to A0's
abstract, each model's input setup and hold within 0.5 ps of the timer at
SS, TT and FF, and the delivered constraints within 3 ps of the project's.
The chain view lists nine chains of 10,191 flops, equal to the scan flush of
the final netlist (``make GRADE=m64 check-chains``, 22 of 22).

Levels built again
------------------

The changed scripts keep A0's values as defaults. A0 built again from them
gave the same routed DEF as release 1.3 (checksum f3dabe41), with a GDS that
differs only in the time stamps of its structures; the speed grade and the
narrow derivative built again gave the same DEFs as release 1.3 (a5efe415 and
34617225), and A1, built again on A0 with the changed change-2 script and the
respin's final report, the same DEF as release 1.3's A1 (0fab968d). These
rebuilds ran at four threads, which gives the same layouts as eight.

DRC
---

The sign-off run and four further draws checked 213 of the die's 513 windows
with no marker (run record DRC coverage, Memory derivative); the derivative
is open at that figure, as the other levels are at theirs.

Not run and open
----------------

* The congestion map by layer and region was read at the first global route
  (v1) and at the closing one (v9); the tree trials between them change
  nothing before the tree and were judged by the timing check alone.
* The hold slack at FF is +1.2 ps at sign-off, on the ``wr_data[12]`` input,
  and the open timer reads it 3 ps lower on the delivered views; a hold margin
  on the write-link inputs was not tried, since the narrow derivative's
  record shows that a wider hold margin at the last repair adds thousands of
  buffers. Release 1.5 raised it to +11.0 ps with an input
  hold step (run record Input hold of the two derivatives).
* Insertion (298.9 ps) and skew (27.7 ps) hold their targets by 1.1 and
  2.3 ps. The swap list of the clock Vt ECO is computed in each build, not a
  committed setting; the build repeats it (same layout at four and at eight
  threads, and in the release run).
* A stack at the end of each long rail stub, which would bring the drop
  towards the macro columns' floor, was not built.
* The late-change trial is proven, not simulated.
* Every SRAM figure rests on the typical-only macro view and is an estimate.

Leaves and repair after the reset changes
-----------------------------------------

The layout of the register block's reset changes (run ``record_reset_m64``,
run record Reset faults and the hand-off abstract) failed the cell-area goal:
6,134.4 against 6,100 um2. Against release 1.6's layout of this level, built
again from commit c7bc42d in a separate checkout, its final DEF had 72.8 um2
more hold cells (3,595 against 2,496, counted by master ``HB*``), 27.4 um2
more inverters, 16.7 um2 fewer tree buffers and 10.6 um2 fewer spares. Two
causes were read from the logs and the databases.

Setup repair after the tree. On the placement estimate three endpoints
missed, ``scan_out[3]`` by 94.1 ps: the last flop of chain 3 stood 219 um
from its pin. Sizing left two; the buffering step then resized 2,502 cells
and inserted 1,192 buffers (678 inverters, 306 HB1 and 193 BUF cells named
``rebuffer`` in the final DEF), and the repair reported that most of its
changes were on paths that met. In release 1.6's layout sizing had met all 73
endpoints that missed there, and the step added 115 buffers. On the global
routes the design repair buffers the long nets, and in the adopted layout
the setup repair there met the two endpoints left by resizing 172 cells.

Leaves of the tree. The tree builder put up to 45 registers under a leaf (564
leaf buffers, ten levels; release 1.6's layout: 657 and nine). Each
register's clock arrival at FF was read on the placement estimate that the
repair after the tree times and on the global routes
(``estimate_parasitics -global_routing`` on ``5_1_grt.odb``):

===============================  =====================  =====================  =====================
figure at FF                     record_reset_m64       release 1.6's layout   adopted layout
===============================  =====================  =====================  =====================
registers, later on the routes   39.3 ps (24.8 to       21.5 ps (8.0 to 41.4,  19.9 ps (11.5 to
                                 64.0, sd 9.5)          sd 6.7)                31.4, sd 4.0)
port register leads, routes      -7.1 ps, median 8.3    1.4 ps, median 12.0    1.4 ps, median 9.4
SRAM leads, routes               7.5 ps, median 25.9    13.7 ps, median 34.3   21.4 ps, median 27.4
hold repair on the routes        955 endpoints, 2,036   522 endpoints, 1,178   152 endpoints, 526
                                 cells                  cells                  cells
===============================  =====================  =====================  =====================

The hold repair after the tree, which times the placement estimate, thus
left hundreds of endpoints that missed on the routes, most of them at the
write-port registers: 1,745 of record_reset_m64's final hold cells feed port
registers, against 1,012 in release 1.6's layout and 939 in the adopted one.

Trials, each a whole layout in a separate checkout at 4 threads, judged by
the final layout check and the timing check (the cell area as the final check
counts it, about 7 um2 under sign-off's figure; hold cells are those of the
repair on the global routes). In every row but the first and last, the setup
repair after the tree ran with the layout tool's option that changes only cells of
failing paths; it changed none, so those rows stand for a layout without
that repair (A).

====================================  =========  =====  ======  ============  =========  =========  =========
trial                                 cells um2  hold   spares  skew SS / FF  insertion  port lead  SRAM lead
                                                 cells                        SS         FF         FF
====================================  =========  =====  ======  ============  =========  =========  =========
record_reset_m64 as built             6,127      2,036  2.97%   21.4 / 23.4   340.7      +4.9       16.8
A                                     6,085      1,798  2.99%   22.1 / 22.7   342.0      +4.1       20.9
A, hold margin 12 ps                  6,090      2,117  2.98%   20.7 / 23.1   340.5      +6.1       18.2
A, port lead 30 ps                    6,096      1,958  2.98%   34.6 / 32.4   309.4      +7.5       20.5
A, leaves of at most 18 registers     6,029      527    3.01%   33.2 / 27.5   301.9      -13.3      20.0
A, every SLVT size from x4 to x24     6,088      1,245  2.98%   36.9 / 34.5   323.6      -6.8       21.9
A, both                               5,987      690    3.04%   26.4 / 28.3   327.7      -1.7       24.3
A, both, port lead 25 ps              5,978      613    3.04%   27.5 / 30.3   293.1      -0.4       23.4
both, port lead 25 ps, no setup       5,971      526    3.04%   28.9 / 31.3   294.3      -1.8       23.4
repair after the tree (adopted)
====================================  =========  =====  ======  ============  =========  =========  =========

Two more trials were stopped at global route. With each chain's ends moved
to the flops nearest its scan ports, ``scan_out[0]`` missed by 262.7 ps after
the tree, since the new last flop's own output net runs far into the die; the
buffering step ran as before and the cell area at global route was 6,155.9
um2. Moving each spare flop onto the leaf of its nearest register was tried on
the adopted settings and stopped after the timing check: only 487 of 9,483
registers sit on ungated leaves, which a spare flop needs, the farthest spare
went 150 um, and the skew came to 81.8 ps.

The same leaves and sizes on A0, the grade and the narrow derivative gave
skews at SS of 42.2, 47.5 and 41.3 ps, against 36.4, 21.4 and 27.3 ps on
their record layouts, so those levels keep their settings.

Adopted in ``flow/m64.mk``: leaves of at most 18 registers from every SLVT
buffer size from x4 to x24, a port-register lead of 25 ps, and setup repair
from the global routes on (``TREE_SETUP_REPAIR = 0``, which
``flow/clock_tree.tcl`` reads). The lead of 25 ps was asked for the port
registers' lead at FF, which it did not raise (-1.7 ps with 20, -1.8 with 25);
the latest register came 33 ps earlier with it. The layout rebuilt in the
project's build folder has the trial's DEF checksum (ed9e7869).
