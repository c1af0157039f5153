DRC coverage
============

The sign-off DRC runs the flow's KLayout deck on 103 of the die's 513 windows
of about 10 um, a draw that ``--seed`` changes. We ran further draws on the
layouts of release 1.1 (commit a6383e9, the same layout as run ``record_1_1``)
with ``make drc-draws`` and ``make a1-drc-draws`` (``signoff run --only drc
--seed N``, each into its own folder, 4 threads, about 10 minutes a draw), and
counted the windows that the full runs and the draws checked between them with
``make drc-coverage`` and ``make a1-drc-coverage`` (``scripts/drc_windows.py``).

The script finds each window's place from the shapes in the window's GDS,
which the deck's clip keeps within a thin margin of the window; a window that
holds few shapes can be placed on its neighbour, so a run's count can read one
or two under its 103 windows, and the coverage is a close figure, not an exact
one. The script fails while any window is left, and on a draw without a report.

A0
--

===================  =======  ===========  =======  ===========
run                  windows  new windows  markers  covered
===================  =======  ===========  =======  ===========
``record_1_1``       102      102          0        102 of 513
seed 1               103      61           0        163
seed 2               103      34           0        197
seed 3               103      16           0        213
seed 4               103      11           0        224
seed 5               102      16           0        240
===================  =======  ===========  =======  ===========

Every draw passed with no marker outside the 16 or 17 rules that stock blocks
break too. Each new draw added fewer windows than the one before, because the
draws come back to the same windows: of the 273 windows that no draw reached,
112 lie over the SRAM macros (of 144 such windows) and 54 on the die's edge.
Covering every window this way would take many more draws, each adding a few,
so the goal of a check on every window is open at 240 of 513 windows (47%).
The macros are black boxes in the deck, so the windows over them hold only the
block's wiring above M4 and its power grid.

A1
--

===================  =======  ===========  =======  ===========
run                  windows  new windows  markers  covered
===================  =======  ===========  =======  ===========
sign-off run         102      102          0        102 of 513
seed 1               103      61           0        163
seed 2               103      34           0        197
seed 3               103      16           0        213
seed 4               103      11           0        224
seed 5               102      16           0        240
seed 6               103      10           0        250
seed 7               101      12           0        262
seed 8               103      6            0        268
seed 9               103      6            0        274
seed 10              101      7            0        281
seed 11              103      6            0        287
===================  =======  ===========  =======  ===========

A seed draws the same windows on A1 as on A0, and the A1 draws passed with no
marker in the same way. The sign-off row is the draw of run ``release_1_5``, which
``release_1_6`` repeats window for window (``record_1_1``'s gave the same
count). Its layers
below M2 equal A0's (the A1 layer
comparison), so the windows that only the A0 draws reached hold the same
cells and differ from A0's at most in the routing that the two changes moved.

Release 1.6 added the windows that A1 changed. ``make a1-drc-coverage`` now
XORs every layer of A1's GDS with A0's and lists each window where they differ
(``scripts/drc_windows.py --changed``): 15 windows, in columns 4 to 8 and rows
3 to 8. Seeds 1 to 3 were drawn
again on A1's layout of release 1.6 (the same as ``record_1_1``'s), because
the earlier draws' folders were not kept, and gave the same counts as before;
seeds 4 to 11 are new, eight draws of 4 threads each, three side by side and
then one at a time. With release 1.5's A1 sign-off draw alone, 7 of the 15
changed windows were checked; with seeds 1 to 3, 14; seeds 4 to 11 added none.
The window left, 5,6 (x 49.2 to 59.0 um, y 59.7 to 69.6 um), lies over bank
0's south SRAM macro and holds only M5 and M6 wiring and V5 vias of the
changes; no draw reached it. The sign-off run of ``release_1_6`` drew the same
windows as that of ``release_1_5``. A1 is open at 287 of 513 windows (56%),
with 14 of its 15 changed windows checked and no marker in any draw, and ``make
a1-drc-coverage`` fails for the 226 windows left.

Speed grade
-----------

The grade's sign-off run ``record_g12`` and seeds 1 and 2 (``make GRADE=g12
drc-draws DRC_SEEDS="1 2"``, then ``make GRADE=g12 drc-coverage``), on the
grade's own layout:

===================  =======  ===========  =======  ===========
run                  windows  new windows  markers  covered
===================  =======  ===========  =======  ===========
``record_g12``       101      101          0        101 of 513
seed 1               103      58           0        159
seed 2               103      33           0        192
===================  =======  ===========  =======  ===========

The grade is open at 192 of 513 windows (37%), and ``make GRADE=g12
drc-coverage`` fails for the 321 windows left. The grade's layout of run
``record_g12b`` (one delay cell added before global routing, routed again)
gave the same counts: the sign-off run 101 windows, seed 1 58 new and seed 2
33 new, 192 of 513, 0 markers in each. No further draws of A0 or A1
were made for release 1.2.

Narrow derivative
-----------------

The derivative's sign-off run ``record_n80`` and seeds 1 and 2 (``make
GRADE=n80 drc-draws DRC_SEEDS="1 2"``, then ``make GRADE=n80 drc-coverage``),
on the layout of run ``record_n80``. Its die holds 418 windows, and the deck
runs on 84 of them a draw:

===================  =======  ===========  =======  ===========
run                  windows  new windows  markers  covered
===================  =======  ===========  =======  ===========
``record_n80``       82       82           0        82 of 418
seed 1               83       47           0        129
seed 2               80       25           0        154
===================  =======  ===========  =======  ===========

Every draw passed with no marker outside the rules that stock blocks break
too. The derivative is open at 154 of 418 windows (37%), and ``make GRADE=n80
drc-coverage`` fails for the 264 windows left.

The input hold step (run record Input hold of the two derivatives) changed
the layout, so the draws ran again on the layout of run ``record_n80_h1``
with seeds 1 to 4 (4 threads each). A seed draws the same windows on both
layouts, and the coverage now names the windows that hold the 11 hold delay
cells:

===================  =======  ===========  =======  ===========
run                  windows  new windows  markers  covered
===================  =======  ===========  =======  ===========
``record_n80_h1``    82       82           0        82 of 418
seed 1               83       47           0        129
seed 2               80       25           0        154
seed 3               82       10           0        164
seed 4               80       9            0        173
===================  =======  ===========  =======  ===========

Eight of the nine windows that hold a hold delay cell were drawn (10 of the
11 cells). Window 0,6, on the west edge, was not drawn, with one cell. Every
draw passed with no marker outside the rules that stock blocks break too. The
derivative is open at 173 of 418 windows (41%), and ``make GRADE=n80
drc-coverage`` fails for the 245 windows left.

Memory derivative
-----------------

The memory derivative's sign-off run ``record_m64`` and seeds 1 to 4 (``make
GRADE=m64 drc-draws DRC_SEEDS="1 2"`` and ``DRC_SEEDS="3 4"``, then ``make
GRADE=m64 drc-coverage``),
on the layout of run ``record_m64``. Its die is A0's, with 513 windows, and
the deck runs on 101 to 103 of them a draw:

===================  =======  ===========  =======  ===========
run                  windows  new windows  markers  covered
===================  =======  ===========  =======  ===========
``record_m64``       101      101          0        101 of 513
seed 1               102      53           0        154
seed 2               103      31           0        185
seed 3               102      14           0        199
seed 4               103      14           0        213
===================  =======  ===========  =======  ===========

Every draw passed with no marker outside the rules that stock blocks break
too. The macros bring no GDS, so no draw sees the space between the M4
supply stripes of two stacked macros; the floorplan check holds it (0.096 um
on all twelve stacks). The derivative is open at 213 of 513 windows (42%),
and ``make GRADE=m64 drc-coverage`` fails for the 300 windows left; the
draws find fewer new windows each time, as on A0.

The draws ran again on the layout of run ``record_m64_h1``, with the 148
hold delay cells of the input hold step, with seeds 1 to 4 (4 threads each):

===================  =======  ===========  =======  ===========
run                  windows  new windows  markers  covered
===================  =======  ===========  =======  ===========
``record_m64_h1``    101      101          0        101 of 513
seed 1               102      53           0        154
seed 2               103      31           0        185
seed 3               102      15           0        200
seed 4               103      14           0        214
===================  =======  ===========  =======  ===========

The hold delay cells lie in 19 windows, most of them in the west column
beside the write-link registers (windows 0,8 to 0,11 and 1,8 to 1,10 hold
129). Eighteen were drawn, with 147 of the cells; window 1,11, with one cell,
was not. Every draw
passed with no marker outside the rules that stock blocks break too. The
derivative is open at 214 of 513 windows (42%), and ``make GRADE=m64
drc-coverage`` fails for the 299 windows left.

Revision B
----------

Revision B's sign-off run ``record_revb`` and seeds 1 to 3 (``make GRADE=revb
drc-draws DRC_SEEDS="1 2 3"``, then ``make GRADE=revb drc-coverage``), on the
layout of run ``record_revb``. Its die is A0's, with 513 windows:

===================  =======  ===========  =======  ===========
run                  windows  new windows  markers  covered
===================  =======  ===========  =======  ===========
``record_revb``      102      102          0        102 of 513
seed 1               103      61           0        163
seed 2               103      34           0        197
seed 3               103      16           0        213
===================  =======  ===========  =======  ===========

The coverage names the windows that hold the ECO's new cells and new
fillers. All six were drawn: window 7,5 (the WAIT_SEEN flop), 7,6 and 7,7
(the readable and unreadable gates of banks 0, 1, 3, 4 and 5 and bank 2's
unreadable gate), 7,8 (bank 2's readable gate), 8,3 (the snapshot bit's
inverter) and 8,5 (WAIT_SEEN's next-state gates). Every draw passed with no
marker outside the rules that stock blocks break too. The rest of the die is
A0's, whose own draws have checked 240 windows; revision B is open at 213 of
513 windows, and ``make GRADE=revb drc-coverage`` fails for the 300 left.
