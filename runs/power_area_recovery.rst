Power and area recovery
=======================

Release 1.0 (run ``release_1_0``, commit 4478e73) spent power on idle SRAM
clock edges and area on buffers that the function did not need. We recovered
both on the same RTL function, outline, constraints and targets. The layout
was rebuilt at commit a6383e9 and judged by the sign-off run ``record_1_1``
(``make SIGNOFF_FLAGS=--record signoff``) on the same workload window (656.8
to 4428.8 ns of the workload run) as release 1.0.

Levers
------

* **SRAM clock gates** (specification, Clock gating, SRAM clocks). The macro
  model charges 1.345 pJ at each clock transition whether or not it is
  enabled. Each macro now sees edges only when its command flop enables it. The
  macros' share of ``macro_power_mw`` (the 48 mW assumed for the twelve macros
  included) fell from 86.0 to 65.3 mW, so their own clock power fell from about
  38 to about 17 mW. These figures rest on the macro's typical-only model and
  are estimates.
* **No placement buffers kept.** Timing-driven placement kept 4,685 trial
  buffers (``rebuffer*``) in release 1.0; with ``GPL_KEEP_OVERFLOW = 0`` it
  keeps none and only weights nets. The repairs after placement and the tree
  add back what timing needs.
* **Early port registers.** The write and request port registers take their
  inputs with a minimum delay of 0 from the registers' mean arrival, and sat
  late in the tree, so the late derate on their clock gave most of their 521
  pins a chain of four or five hold buffers. The tree builder now clocks them
  about 18 ps (SS) ahead of the mean from a negative pin latency, and the SRAM
  pins about 35 to 49 ps ahead (specification, Clock tree).
* **Hold delay cells.** The platform bars every cell under x1 drive; the hold
  cells ``HB1xp67`` to ``HB4xp67`` are now allowed, so a hold fix takes one
  small cell where it took a chain of ``BUFx2``.
* **Scan order by clock branch.** After the tree, each chain is stitched again
  in tree order, keeping its ends at its ports (specification, Scan order).
* **Gates among their flops.** Each register group's gate moves to the mean
  place of its flops before the tree.
* **Setup margins.** The repair after placement aims at 0 ps and the repair
  after the tree at 10 ps; the flag paths keep their 120 ps through a tighter
  limit from the tree on.

Before and after
----------------

Power by group, from the sign-off power check (TT, workload run):

=============================  ===============  ==============
figure                         ``release_1_0``  ``record_1_1``
=============================  ===============  ==============
``power_mw``                   109.2 mW         88.3 mW
SRAMs (``macro_power_mw``)     86.0 mW          65.3 mW
clock network                  4.8 mW           5.3 mW
sequential                     8.7 mW           9.0 mW
combinational                  9.7 mW           8.8 mW
leakage (in the above)         1.6 mW           1.6 mW
=============================  ===============  ==============

Area, cells and timing:

=============================  ===============  ==============
figure                         ``release_1_0``  ``record_1_1``
=============================  ===============  ==============
``cell_area_um2``              6,383.8          6,037.4
placed cells (sign-off count)  38,047           33,513
synthesized cells              25,160           25,193
setup WNS, SS                  +166.8 ps        +134.6 ps
hold WNS, SS / FF              +38.1 / +8.9     +44.5 / +16.3
flag paths, SS (own check)     185.4 ps         283.8 ps
gating enables, SS             296.5 ps         163.7 ps
static IR drop                 1.02%            0.93%
=============================  ===============  ==============

Clock tree, from the own timing check (midpoint of early and late arrival for
skew, late arrival for insertion; the port registers and macros, clocked early
on purpose, are listed apart):

=============================  ===============  ==============
figure                         ``release_1_0``  ``record_1_1``
=============================  ===============  ==============
``clk`` skew, SS / FF          25.9 / 20.4 ps   25.9 / 20.8 ps
``clk`` insertion, SS          286.2 ps         295.2 ps
mean latency (sign-off)        257 ps           261 ps
SRAM pin lead, SS / FF         55 to 68 /       35 to 49 /
                               33 to 44 ps      25 to 35 ps
port register lead, SS         none             9 to 21 ps
=============================  ===============  ==============

Hold buffers of the final layout by the pin class that their chain ends at
(``scripts/hold_buffers.tcl``; a chain of several buffers counts each):

=============================  ===============  ==============
hold buffers ending at         ``release_1_0``  ``record_1_1``
=============================  ===============  ==============
all                            3,456            1,398
area                           298.5 um2        92.3 um2
SRAM inputs                    5                120
port registers                 1,860            814
scan inputs                    721              90
bank flops                     487              56
other flops                    208              290
other cells                    175              28
=============================  ===============  ==============

What failed or stayed open
--------------------------

* Power recovery by ``repair_timing -recover_power`` after the tree did
  nothing useful: with any path under its margin it took every move back, and
  with none it upsized more cells than it downsized. It is not used. Setup
  slack of +135 ps at SS is still unused.
* Hanging the SRAM gates and port registers on tree nets after the tree (the
  release 1.0 method, extended) loaded the upper tree with long wires: the
  latest register came to 308 to 398 ps at SS. The pin latencies replaced it.
* The tree builder's skew and insertion moved by several ps with every change
  that re-placed the design, and sat near both limits in most runs (skew 27 to
  35 ps, insertion 284 to 317 ps). Runs with a lead of 45 ps reached 284 to
  289 ps of insertion but 30.5 to 33 ps of skew; ``-max_skew`` 24 to 40,
  ``-max_slew 30``, smaller leaf clusters, upsizing slow tree stages and
  ``repair_clock_tree`` on the routed design were tried and left out. The
  insertion of 295 ps is not under release 1.0's 286 ps: each gate's
  branch still has two or three buffer levels below the gate (about 100 ps),
  and the early SRAM branch makes the rest of the tree later.
* Stitched by clock branch alone, the chains ended far from their ports, and
  the layout repaired scan-input setup at the functional period; keeping the
  ends and cutting that setup check in the layout only (the shift mode times
  it in sign-off) removed both.
* The early SRAM clock is 35 to 49 ps at SS, not the 55 ps of release 1.0, so
  the SRAM inputs took 120 hold buffers (5 before).
* Global routing ends with 1,553 gcell edges over the derated capacity (69 in
  release 1.0), none short of tracks, and the router and sign-off's routing
  check find nothing; the cause was not looked into.
* The cell check still reports one gate 65 um from the mean place of the
  flops below it (8.8 um on average): the gates move to their flops before the
  tree, and the tree builder moves some of them again.
