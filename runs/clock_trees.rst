Clock trees and spares after the reset repair
=============================================

The layouts built from the repaired RTL (run record Reset faults and the
hand-off abstract) signed off, but missed own targets that release 1.6's
layouts had met: the ``clk`` insertion of A0, A1, revision B and the grade,
the skew of A0, A1 and revision B at SS and of the memory derivative at FF, a
port register behind the registers' mean at FF on A0, A1, revision B and both
derivatives, and revision B's spare share. Every level was laid out once more,
A0 first, and A1 and revision B were built again by their ECOs on the new A0.

Cause
-----

A0's tree was read at three points: after the tree step on the placement
estimate that the tree builder works from, on the global routes, and on the
final layout with extracted wires, each time at SS with the register arrival
taken midway between early and late (as the timing check takes it). The same
was read on release 1.6's layout of A0, rebuilt from commit c7bc42d in a
separate checkout.

=================================  ======================  ======================
registers at SS (port registers,   layout of the repaired  release 1.6's layout
SRAMs and gates left out)          RTL (record_reset)
=================================  ======================  ======================
mean after the tree, estimate      261.5 ps                259.0 ps
mean on the global routes          308.6 ps                288.5 ps
mean, final layout                 276.2 ps, sd 5.6        263.3 ps, sd 3.7
latest, final layout               295.4 ps                276.2 ps
shift from estimate to final       14.4 ps (2.0 to 27.6)   4.0 ps (-11.6 to 14.4)
clock levels above a gated         8 (8,038 registers),    7 (1,980), 8 (5,520),
register                           9 (768)                 9 (1,306)
=================================  ======================  ======================

The tree builder's own estimate was as good as release 1.6's; the routed tree
came later. Of the 14.4 ps, 13.9 ps arose above the leaf buffers, spread over
the upper levels, and 0.5 ps at the leaves. No clock cell moved between the
tree step and the final layout, and the clock nets' wire length and layers
were within 4% of release 1.6's. The first net, from the root buffer by the
``clk`` pin to the die's centre, shows the kind: 108 um and 15.0 fF extracted,
against 98 um and 11.1 fF in release 1.6's layout, where the new layout has
190 mm of signal wire on M5 against 169 mm. The placement of the repaired RTL
thus left the tree's upper nets more load than the builder's estimate, and
the tree builder has no latency aim of its own to keep.

The register-group gates lie on that path: 93% of the registers are clocked
through one, and the gates were the RVT cell that the RTL instantiates, while
every buffer of the tree is SLVT. Swapped in place on the final layout (no
wire changed), SLVT gates put the mean 11.5 ps earlier at SS; built into the
tree, as the adopted layout shows, they took one clock level off most gated
registers (7 levels for 7,441 of them).

A0's spare grid held 178.4 um2, 3.0008% of A0's final cell area: the grid is
sized at global placement, 3.25% of the cells there, and the cells grow by
about 8% after it. Revision B's 17 new cells took the share to 2.9998%.

Trials on A0
------------

Each a whole layout in a separate checkout at 4 threads, judged by the timing
check on the final layout (skew and insertion at SS, the port registers' least
lead at FF) and the final layout check (cell area as that check counts it,
about 8 um2 under sign-off's figure). All but the first row aim the spare grid
at 3.4% in steps of 0.25 um.

=========================================  ============  =========  =========  =========
trial                                      skew SS / FF  insertion  port lead  cell area
                                                         SS         FF         um2
=========================================  ============  =========  =========  =========
record_reset as built                      36.4 / 26.1   317.3      -0.6       5,945
SLVT x2 gates, skew bound 12 ps            29.0 / 25.6   305.7      -1.2       6,154
the same, evened by threshold voltage      25.0 / 24.3   305.7      -1.2       6,154
SLVT x5 gates, x24 trunk, bound 12 ps      33.1 / 25.7   298.0      +3.1       6,208
SLVT x5 gates, x24 trunk, A0's bound,      33.6 / 29.3   306.5      +4.5       5,996
evened (a bound of 20 gave the same DEF)
SLVT x2 gates, A0's bound, evened          24.2 / 20.9   277.6      +3.0       5,991
(adopted)
=========================================  ============  =========  =========  =========

A bound of 12 ps, which the grade had used so that the builder's skew and its
reserve for routing stay under 30 ps, nearly doubled the clock buffers (1,149
and 1,241 against 678) and took the cell area over the 6,100 um2 goal. The
evening by threshold voltage (``flow/clock_vt.tcl``, which the memory
derivative already ran) swaps the routed tree's cells for another threshold
voltage of the same footprint: late register-group gates to SLVT, and early
leaf buffers to LVT. On the adopted layout it made 8 leaf buffers LVT and
moved the earliest register from 230.3 to 236.0 ps.

Trials on the grade and the derivatives
---------------------------------------

Each on A0's new settings, with the level's own settings as listed, in a
separate checkout at 4 threads; the evening by threshold voltage ran where
the row says so, with one LVT step on leaf buffers until the last rows.

=========================================  ============  =========  =========  =========
trial                                      skew SS / FF  insertion  port lead  cell area
                                                         SS         FF         um2
=========================================  ============  =========  =========  =========
grade, record_close_g12 as built           28.2 / 27.0   314.7      +3.9       6,064 (1)
grade, SLVT x2 gates, bound 12, evened     27.1 / 22.0   328.5      +7.8       6,141
grade, SLVT x5, trunk, bound 12, evened    27.3 / 25.3   325.0      -2.8       6,231
grade, A0's tree, evened                   31.0 / 25.8   296.2      +1.0       6,018
grade, A0's tree, evened in two steps      25.4 / 22.3   296.2      +1.0       6,018
(adopted)
narrow, record_reset_n80 as built          27.3 / 21.9   299.2      -3.0       6,002 (1)
narrow, SLVT x2 gates, no trunk, bound 20  31.2 / 21.0   297.8      +6.3       6,014
narrow, SLVT x5, trunk, bound 20           32.1 / 26.9   276.4      +2.0       6,021
the same, evened                           30.2 / 26.2   276.4      +2.1       6,021
the same, evened in two steps, gates too   23.8 / 26.2   276.4      +2.1       6,021
(adopted)
memory, record_close_m64 as built          28.9 / 31.3   294.3      -1.8       5,979 (1)
memory, SLVT x2, no trunk, bound 20,       21.5 / 16.4   306.5      +7.6       6,024
evened
memory, SLVT x5, trunk, bound 20, evened   35.0 / 29.7   326.6      -0.1       6,152
memory, A0's tree, evened                  28.0 / 23.6   289.0      +8.3       5,903
memory, A0's tree, evened in two steps     27.8 / 23.6   289.0      +8.3       5,903
(adopted)
=========================================  ============  =========  =========  =========

(1) sign-off's figure of the record run; the final layout check's count of
those layouts was not kept.

"A0's tree" is A0's new settings: SLVT x2 gates, A0's skew bound and the tree
builder's own upper levels. The memory derivative keeps its leaves of at most
18 registers, its buffer sizes, its 25 ps port lead and its setup repair from
the global routes, and the grade its 45 ps SRAM lead.

With one LVT step, the grade kept registers 15.9 ps before the mean under a
leaf buffer already LVT, and the narrow derivative 16 registers 16.4 ps before
it under a gate that drives them without a buffer. The evening now slows a
leaf, buffer or register-group gate that drives registers alone, first to LVT
and, where its earliest register is still more than 10 ps before the mean, to
RVT. A0's layout has no leaf left so early after the first step, and was
built again with the new step to the same DEF (SHA-256 52ee3aed).

A quick sign-off of the grade's adopted layout (``--only slack,electrical``)
found ``scan_in[7]`` 3.4 ps short of hold at FF in both modes. The grade now
runs the input hold step of both derivatives after the evening (each
write-link or scan input pin under 14 ps of hold at FF on extracted wires
takes a hold delay cell); the narrow and memory derivatives' quick runs met
hold (+13.9 and +12.6 ps).

Adopted
-------

* ``flow/config.mk`` (A0, and every level that does not set its own): SLVT x2
  register-group gates, the spare grid aimed at 3.4% in steps of 0.25 um, and
  the evening by threshold voltage after routing.
* ``flow/clock_vt.tcl``: the second, RVT step, and gates among the leaves.
* ``flow/g12.mk``: A0's tree (its x5 gates, trunk buffers and 12 ps bound
  dropped) and the input hold step; its spare settings are now A0's.
* ``flow/n80.mk``: SLVT x5 gates, and the evening ahead of the input hold
  step.
* ``flow/m64.mk``: A0's tree (its x5 gates, trunk buffers and 20 ps bound
  dropped).

Record runs
-----------

Every level was built in the project's build folder from the committed
settings, each to the DEF of its trial (A0 52ee3aed, grade 76579260 with the
input hold step, narrow derivative 62b9ad66, memory derivative eb0864e5), and
A1 and revision B by their ECOs on the new A0 (adf4b752, 754c3818). A0's
abstract changed in its routing obstructions alone, so the grade and the
derivatives, which read its pins, were built again from it to the same DEFs.
Runs ``record_trees``, ``record_trees_a1``, ``record_trees_g12``,
``record_trees_n80``, ``record_trees_m64`` and ``record_trees_revb`` (``make
SIGNOFF_FLAGS=--record THREADS=4 signoff-a0``, ``a1-signoff`` and
``signoff-g12``, ``n80``, ``m64``, ``revb``, up to four side by side) signed
them off and wrote their figures to ``runs/signoff.csv``; every own check of
each level passed.

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rainwater_pb_a1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS rainwater_pb_g12: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rainwater_pb_n80: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rainwater_pb_m64: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rainwater_pb_revb: 30 passed; not applicable: antenna, levels, faults, record

==========================  ==============  ==============  ==============  ==============  ==============  ==============
figure                      A0              A1              grade           narrow          memory          revision B
==========================  ==============  ==============  ==============  ==============  ==============  ==============
setup at SS                 +120.8 ps       +120.2 ps       +106.7 ps       +128.2 ps       +110.4 ps       +120.7 ps
hold SS / FF, both modes    +41.2 / +8.8    +40.6 / +8.8    +36.4 / +8.8    +52.5 / +13.9   +35.1 / +12.6   +41.1 / +8.9
skew SS / FF                24.2 / 20.9     24.2 / 21.0     25.4 / 22.3     23.8 / 26.2     27.8 / 23.6     24.2 / 21.0
insertion, SS               277.6 ps        277.6 ps        296.2 ps        276.4 ps        289.0 ps        277.6 ps
port leads, SS / FF         10.9 / 3.0      10.9 / 3.0      9.6 / 1.0       10.1 / 2.1      17.9 / 8.3      10.9 / 3.0
SRAM leads at FF            31.5 ps         31.5 ps         28.0 ps         35.3 ps         25.2 ps         31.5 ps
spares                      3.31%           3.31%           3.29%           3.37%           3.23%           3.31%
cell area                   5,998.9 um2     5,998.9 um2     6,031.1 um2     6,029.2 um2     5,910.8 um2     6,000.8 um2
power, workload             88.98 mW        88.98 mW        99.85 mW        88.14 mW        151.39 mW       88.98 mW
static drop VDD / VSS       1.33 / 1.17%    1.33 / 1.17%    1.01 / 1.22%    1.05 / 1.09%    1.29 / 1.30%    1.33 / 1.17%
==========================  ==============  ==============  ==============  ==============  ==============  ==============

Port leads are the least lead of the 548 port registers. A1 takes 17 of the
1,790 spares (3.29% of the cells stay free); revision B adds 17 cells, its
spare map equals A0's (``make GRADE=revb revb-spares``, 1,790 spares), and
its WAIT_SEEN flop sits on ``clknet_leaf_63_clk`` between
``g_bank[0].u_bank.head[0]`` and ``read_wait_q`` in chain 0, which grows from
1,258 to 1,259 flops and inverts. The cell area rose by about 46 um2 on A0
(20 um2 of it spares), and the static drop by up to 0.4 points; both stay
within their limits. The grade's input hold step put 87 hold delay cells at
input pins, the memory derivative's 11 and the narrow derivative's none.

Clean checkout
--------------

A fresh clone of commit bf627ef beside the project's folders, with an empty
build folder, built every layout again (``make THREADS=4 gds a1-layout
revb-layout``, then ``make GRADE=g12``, ``n80`` and ``m64 gds``, synthesis
included) to the same six DEF checksums. Updated to commit c927593, which
changes no source of a layout, it wrote the views and signed every level off
with the record and lock checks (``make -k THREADS=4 signoff-a0``,
``a1-signoff``, ``signoff-g12``, ``n80``, ``m64`` and ``revb``, up to four
side by side); each record check passed 20 of 20, every own check passed,
and revision B's spare map equals A0's:

.. code-block:: text

   SIGNOFF PASS rainwater_pb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_a1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS rainwater_pb_g12: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_n80: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_m64: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rainwater_pb_revb: 31 passed; not applicable: antenna, levels, faults

A comment in the memory derivative's settings was corrected afterwards
(commit 9ecaaff); the derivative built from it has the same DEF.

Not run or open
---------------

* DRC on these layouts is each sign-off run's draw alone.
* The late-change trials on copies of the grade and the derivatives were not
  repeated on these layouts.
* No release is declared, and no release run was made.
