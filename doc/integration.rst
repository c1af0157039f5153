Rainwater-PB integration notes
==============================

These notes are for the chip team that places sixteen slices. The block is flat
and is handed over as a hard macro.

Views
-----

``make views`` writes the A0 views into ``build/views`` and ``make a1-views``
the A1 views into ``build/a1/views``, each from the layout that its sign-off
run judges. ``make signoff`` builds both sets before it runs. The abstract, the
timing models of A0 and of A1, the constraints and both spare-cell maps are
also committed in ``views/``, and every sign-off run compares the committed
abstract and models with the ones just built.

================================  ========  ==================================================
file                              revision  content
================================  ========  ==================================================
``rainwater_pb.gds``              A0        layout, SRAMs as black boxes (the kit has no SRAM
                                            layout)
``rainwater_pb.lef``              A0, A1    abstract: signal pins, the M9 supply pins,
                                            M1 to M6 obstructed over the die but for a
                                            cut-out around each pin, open to its edge, M7
                                            obstructed by bands with a DESIGNRULEWIDTH
                                            that leave every reserved track to a
                                            minimum-width wire, and the M8 and M9 straps as
                                            drawn
``rainwater_pb_ss.lib``           A0        timing model at SS, and ``_tt`` and ``_ff`` at
                                            the other corners
``rainwater_pb.v``                A0        final netlist, scan chains and spares included
``rainwater_pb.spef``             A0        parasitics extracted by the layout flow
``rainwater_pb_func.sdc``         A0        constraints of the functional mode, and
                                            ``_shift`` of the scan shift mode
``rainwater_pb_spares.csv``       A0        spare-cell map
``rainwater_pb_a1.gds``           A1        layout after the metal-only respin
``rainwater_pb_a1_ss.lib``        A1        timing model at SS written from the A1 layout,
                                            and ``_tt`` and ``_ff`` at the other corners
``rainwater_pb_a1_spares.csv``    A1        spare-cell map, with the spares that each A1
                                            change took
``rainwater_pb_a1_layers.txt``    A1        per-layer XOR of the A0 and A1 GDS files
================================  ========  ==================================================

The first line of the abstract, the models and the constraints names the make
target and the script that wrote the file. Times are in ps and capacitances in
fF, as in the ASAP7 Liberty files.

A1 has timing models of its own, written by ``make a1-views`` from its routed
layout and its own parasitics, with the script and constraints of A0's models,
because its metal changes reroute nets and its change 2 reaches the ring read
path. Inside, the library is named after the corner and the cell
``rainwater_pb``, as in A0's models, so a chip loads one revision's models or
the other's. A1 is delivered with A0's abstract. Its pins, outline and base
layers are those of A0, which the A1 sign-off run checks, and its M7 wires keep
off the reserved tracks as well. The abstract that ``make a1-abstract`` writes
from the A1 layout has the same pins and obstructions as
``rainwater_pb.lef``: the two files differ in their first line alone, which
names the target.

``make a1-model-compare`` compares A1's models with A0's committed ones over
every pin, arc and table value (``scripts/compare_models.py``). Both have the
same pins and arcs, on the same index points within 0.0034 fF or ps (the
first load point of three outputs is their own wire). The largest difference at each
corner, A1's value less A0's:

======  ================  ========================================  ==========
corner  pin               arc                                       difference
======  ================  ========================================  ==========
SS      ``wr_data[481]``  setup to ``clk`` rising, rise constraint  -6.29 ps
TT      ``wr_data[481]``  setup to ``clk`` rising, fall constraint  -3.94 ps
FF      ``wr_data[481]``  setup to ``clk`` rising, fall constraint  -2.93 ps
======  ================  ========================================  ==========

Over its whole tables the setup of ``wr_data[481]`` falls by 4.9 to 6.3 ps at
SS, 3.8 to 3.9 ps at TT and 2.8 to 2.9 ps at FF, and its hold grows by 4.4 to
5.7 ps, 3.4 to 3.6 ps and 2.6 ps: in A1's parasitics the net from its input
buffer to its hold delay cell is 1.1 fF lighter. Every other arc moves by at
most 0.32 ps at SS (the hold of ``scan_in[4]``), 0.25 ps at TT and 0.20 ps at
FF. A1's flag paths are slower than A0's (run record A1 respin on the
clock-gated A0, Timing); they run between registers inside the block, and the
models' minimum periods stay within 0.01 ps of A0's.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with one corner loaded, from the
functional constraints without their input drivers. The models leave the input
drivers, the port budgets and the clock uncertainty to the top.

* Every input on ``clk`` or ``ring_clk`` has a setup and a hold arc to its
  clock.
* Every output has a clock-to-output arc from its clock, with the early times
  in the group that carries an ``sdf_cond``.
* ``clk`` and ``ring_clk`` have their clock tree paths, minimum pulse width and
  minimum period.
* ``rst_n`` and ``ring_rst_n`` have a setup arc alone, from their bounded
  release delay.
* ``scan_en`` and ``test_mode`` have no arc, because the functional mode holds
  them at 0.

Constraints
~~~~~~~~~~~

The delivered SDC files are written by the timer after the project's
constraints have been read on the final layout with the clocks propagated, so
they need no helper script. Port budgets count from the mean clock arrival at
the port registers. In the delivered files, each port delay names, with
``-reference_pin``, the register clock pin whose larger distance from that
mean at SS and at FF is the least, so the delays stay right at both corners
(within 3 ps of the project's constraints at FF, which the views check
holds). The files also set the input drivers, the
output loads, the derates (twice the derate on the SRAMs) and the exceptions.

Spare-cell map
~~~~~~~~~~~~~~

One row a spare: its group, kind, instance, cell, centre in um, and the nets on
its pins. A spare whose output is unconnected, or a spare flop whose D is on
its group's tie net, is free. The A1 map adds the column ``used_by``
(``A1 change 1`` or ``A1 change 2``). A spare is marked where the nets on its
pins differ from the A0 map, and the map is written only if the ECO's own list
of the spares that each change took says the same. The CSV files carry no
comment line.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` runs with ``make signoff``. It reads the views as the chip
team reads them: the abstract and models as text, and the netlist, parasitics
and delivered SDC in OpenSTA with the kit's Liberty and the SRAM's.

================================  ==========================================================
item                              rule
================================  ==========================================================
abstract outline                  equals the die of the final layout
abstract ports                    each port of the interface notes with its direction and
                                  width, and no other
pin edges                         each signal pin on the edge that the interface notes give,
                                  north and south pins inside the B2|B3 channel
pin layers                        signal pins on M2 to M7, supply pins on M9 alone
reserved M7 tracks                no M7 obstruction or pin over any reserved track
reserved M7 track spacing         a minimum-width wire along every reserved track keeps
                                  the spacing that the M7 spacing table asks of each M7
                                  obstruction (at its DESIGNRULEWIDTH) and pin
signal pin access                 no obstruction of a pin's layer within that layer's
                                  spacing of the pin, and every pin on the die edge
model ports                       the pins of the abstract, with the same directions
model arcs                        as listed under Timing models, at every corner
model input timing                setup and hold of every input within 2 ps of the timer on
                                  the delivered netlist and parasitics at the same corner,
                                  at zero slew and without clock uncertainty
SDC read                          each delivered SDC at SS and FF with no warning, so every
                                  object it names exists
SDC slack                         worst setup and hold within 3 ps of the project's own SDC
                                  on the final layout, in both modes at SS and FF
================================  ==========================================================

``make check-views-faults`` runs the check on bad copies (an M7 obstruction
over a reserved track, an M7 obstruction within spacing of a reserved track, an
obstruction over a pin, a model without one setup arc, a model with one setup
value 20 ps off, an SDC that names a port the netlist lacks, SDCs with the
write link's minimum input delays 20 ps early, an abstract with one pin moved
off A0's place, and for the narrow derivative notes that list ``clk`` one M5
pitch off), each of which must fail. ``make
check-abstract-access`` places the abstract as a macro in a small top design
and routes it with the layout tool: every signal pin must have an access point
and a route from the die edge, and eight nets across the block must keep to
their reserved M7 tracks. The results on the current layout are in
the run record Hand-off views of the clock-gated layout.

Placement and routing at the top
--------------------------------

* The die is 265.6 x 189.0 um. Pins are on their edges as the interface notes
  list them: write link west, read data east, requests, commit, clock and reset
  north, ring and test south.
* Every third M7 track is free over the whole block for the chip's
  through-routes. M8 and M9 carry only the block's power mesh.
* The supply pins are M9 straps (VDD and VSS, 12 shapes each). The block's
  own static drop is 1.33% on VDD and 1.17% on VSS with its pins as ideal
  sources and the workload's power (run ``record_trees``). The chip's drop adds
  to it, so the chip's budget for the 3% is 1.67% at the block's M9 pins.

Timing at the top
-----------------

* Port budgets are counted from the mean clock arrival at the registers, so
  the timing models carry the block's clock insertion: 245 ps at SS on average
  and 278 ps at the latest register at SS (run ``record_trees``). The write and
  request port registers are clocked 11 to 32 ps ahead of that mean at SS
  (3 to 21 ps at FF) in the routed layout on purpose, which the models' input
  hold times show.
* 84 clock gates sit inside the block, 12 of them on the SRAM clocks. Their
  enables come from flops, and ``scan_en`` opens all of them.
* ``clk`` and ``ring_clk`` are asynchronous. Only the register ring crosses
  between them, inside the block.
* Every figure on an SRAM path rests on the SRAM's typical-only model with a 10%
  derate and is an estimate.

Ring and resets
---------------

* ``ring_rst_n`` should be common to every slice of a ring. After a reset of one
  slice alone the ring master times out and resends what it had in flight.
* The master sends frames only while ``ring_ready`` of every slice is high.
* Each reset needs at least three cycles of its own clock, with the clock
  running. At power-up both resets must be low together for at least three
  ``clk`` cycles, with both clocks running.
* A ring write to CONTROL or STATUS answered while ``rst_n`` is low takes
  effect when ``rst_n`` ends, unless ``ring_rst_n`` is asserted before then
  (Rainwater-PB interface, Registers).

Scan
----

Nine chains: 0 to 7 on ``clk`` and 8 on ``ring_clk``, 187 to 1,261 flops long.
The scan flops have only an inverted output, so a chain may invert: chains 2,
3, 6, 7 and 8 invert and the others do not in the current layout (run
``record_trees``). The reset synchronizers and the three ready flops are
outside the chains. ``test_mode`` high bypasses the reset synchronizers.
``scan_en`` must stay high for the whole shift, because it also opens every
clock gate and SRAM gate; in capture each gate follows the enable that the
chains loaded. Within a chain the flops follow the clock tree's branches, and
each chain starts and ends beside its scan ports; the SRAM contents are
undefined after a shift, because every macro sees every shift edge.

Scan chain view
~~~~~~~~~~~~~~~

Each level has a chain view in ``views/``, which ``make chain-view`` traces
from the scan ports on the level's final layout (``scripts/chain_view.tcl``).
The view follows every chain from ``scan_in[N]`` through the SI pins and the
QN outputs of its flops to ``scan_out[N]``, passing buffers, inverters and
lockup latches. The script stops with an error on a chain that misses its scan
output, a scan flop on no chain, a loop, a fork or any other cell on a shift
path. Every sign-off run compares the committed view with the one just built.

The view is a CSV file. Its first line names the make target and script that
wrote it, and the comment lines after it give the format. Each line below them
is one record, and the first field gives its kind:

=============  ==================================================================
record         fields after the kind
=============  ==================================================================
``chain``      chain, scan-in port, scan-out port, clock, length in flops,
               ``inverting`` or ``non-inverting`` from scan-in to scan-out
``flop``       chain, position (1 next to scan-in), instance, cell, and 1 where
               the flop holds the complement of the bit shifted in
``lockup``     chain, position of the flop before the latch, instance, cell, clock
``unscanned``  instance, cell, clock
=============  ==================================================================

A chain's flop records follow its chain record in shift order. Instance
names are those of the final netlist, without escapes. ``scan_en`` is the
shift enable of every chain, high to shift.

Every level has nine chains, 0 to 7 on ``clk`` and 8 on ``ring_clk``, and no
lockup latch. The seven flops outside the chains are the four reset
synchronizer stages and the three ready flops. The inverters on the shift
paths come in pairs, so a chain inverts exactly when its length is odd, and a
flop holds the complement of the bit shifted in at every even position.

=========  ================================  ======  ====================================================
level      file                              flops   length of chains 0 to 8
=========  ================================  ======  ====================================================
A0, A1     ``rainwater_pb_chains.csv``       10,203  1,258  1,254  1,249  1,245  1,256  1,244  1,261  1,249  187
g12        ``rainwater_pb_g12_chains.csv``   10,203  1,248  1,263  1,253  1,244  1,239  1,253  1,251  1,265  187
n80        ``rainwater_pb_n80_chains.csv``   10,207  1,251  1,250  1,248  1,250  1,250  1,251  1,256  1,264  187
m64        ``rainwater_pb_m64_chains.csv``   10,196  1,259  1,257  1,248  1,246  1,247  1,246  1,249  1,257  187
=========  ================================  ======  ====================================================

``make check-chains`` compares each chain's length and polarity in the view
with the scan test's flush of the same level's final netlist, and fails on any
difference or on a scan log that is missing, incomplete or older than the
netlist. ``make check-chains-faults`` shows the check and the tracing script
failing on bad inputs. A1 is delivered with A0's view. Change 2 takes a spare
flop that is already on a chain and changes only its D, and ``make a1-chains``
shows that the chains traced on the A1 layout equal A0's committed view and the
A1 netlist's scan test.

Speed grade
-----------

The speed grade ``rainwater_pb_g12`` drops into the same slice site as A0: the
same outline, pins (layer, place and size), power pins, reserved M7 tracks
and ports. It has A0's function, without either late change of A1, and its
views are named ``rainwater_pb_g12`` while the macro and the model cell keep the
name ``rainwater_pb``, so a chip uses one grade or the other.

===================================  ==============  ==============
item                                 A0              speed grade
===================================  ==============  ==============
``clk`` at SS                        943 ps          833 ps
write link, in and ``wr_ready``      380 ps          336 ps
read request, in and ``req_ready``   425 ps          376 ps
read data out                        470 ps          416 ps
commit out                           380 ps          336 ps
ring ports                           4.0 ns          4.0 ns
scan ports, func and shift           40%             40%
power (workload, SRAMs assumed)      89.0 mW         99.9 mW
static IR drop of the block          1.33%           1.22%
===================================  ==============  ==============

Each functional budget is the share of the period that the block takes, so the
chip's side of each link is shorter by 44 to 54 ps at the grade's period. The
grade's clock insertion is 261 ps at SS on average and 296 ps at the latest
sink, and its port registers are clocked 10 to 23 ps ahead of that mean at SS
(1 to 14 ps at FF) in the routed layout. Its nine scan chains follow its
own clock tree, so their order and inversion differ from A0's, and its own
chain view gives them (Scan chain view).

The grade's timing models agree with the timer on the delivered netlist
within 0.23 ps on every input setup and hold value at SS, TT and FF (run
record Speed grade closure, Views). The grade's layout keeps each input's
shortest path off the full adders' arcs from carry to sum output, which the
model writer appears not to follow; one hold delay cell ahead of the write credit's
adder does so for ``wr_valid``. As in the derivatives, each write-link or scan
input register pin that keeps under 14 ps of hold at FF after routing gets a
hold delay cell (87 pins in this layout), and the delivered views read
+8.97 ps of hold at FF.

Narrow derivative
-----------------

The narrow derivative ``rainwater_pb_n80`` is A0's block, function and
constraints in a site of 212.49 x 189.00 um for a chip whose column of slices
is 20% narrower. Its macro rows, middle channel, power pins on M9, reserved M7
tracks (every third from the west) and scan chains are built as A0's for the
narrower width. Its views are named ``rainwater_pb_n80``, while the macro and
the model cell keep the name ``rainwater_pb``: the derivative's views and
A0's never share one library.

=================================  ==============  ==============
item                               A0              derivative
=================================  ==============  ==============
die                                265.63 x 189.0  212.49 x 189.0
``clk`` at SS, port budgets        as A0           the same
power (workload, SRAMs assumed)    89.0 mW         88.1 mW
static IR drop, VDD / VSS          1.33% / 1.17%   1.05% / 1.09%
``clk`` insertion at SS, mean      245 ps          243 ps
``clk`` insertion at SS, latest    278 ps          276 ps
=================================  ==============  ==============

The budgets, constraints and timing arcs are those of a block with A0's
function and ports, but the models are the derivative's own, written from its
layout, and its clock tree and port-register leads differ (the write and
request port registers are clocked 10 to 23 ps ahead of the registers' mean at
SS, and 2 to 14 ps at FF). A write-link or scan input register pin that keeps
under 14 ps of hold at FF after routing gets a hold delay cell (specification,
Narrow derivative, Input hold); in this layout none did, and the delivered
views read +15.61 ps of hold at FF. The block's static drop leaves 1.9% of the
3% to the chip on each rail at the block's M9 pins. The scan chains follow the
derivative's own placement, so their order and inversion differ from A0's,
and its own chain view gives them (Scan chain view).

Pins
~~~~

The west and east edges keep A0's length. The write link pins lie on the west
edge and the read data pins on the east edge at A0's places along the edge and
on A0's layer (M4), so the chip's wiring to those edges does not change. The
north and south pins keep A0's order, layer (M5) and spacing, moved as one group
by -26.592 um (554 pitches of M5) to lie over the derivative's B2|B3 channel,
which runs from 96.19 to 116.19 um. The views check compares the west and east
pins with A0's abstract and the north and south pins with this table, which
``make GRADE=n80 pin-table`` prints from the derivative's abstract.

=====================  =====  =====  ========
pin                    edge   layer  x (um)
=====================  =====  =====  ========
``commit_addr[0]``     north  M5     98.220
``ring_in_valid``      south  M5     98.220
``commit_addr[1]``     north  M5     98.316
``ring_out_data[13]``  south  M5     98.316
``commit_addr[2]``     north  M5     98.412
``ring_out_data[14]``  south  M5     98.412
``commit_addr[3]``     north  M5     98.508
``ring_out_data[15]``  south  M5     98.508
``commit_addr[4]``     north  M5     98.604
``ring_out_data[17]``  south  M5     98.604
``commit_addr[5]``     north  M5     98.700
``ring_out_data[18]``  south  M5     98.700
``commit_addr[6]``     north  M5     98.796
``ring_out_data[19]``  south  M5     98.796
``commit_addr[7]``     north  M5     98.892
``ring_out_data[22]``  south  M5     98.892
``commit_addr[8]``     north  M5     98.988
``ring_out_data[23]``  south  M5     98.988
``commit_valid``       north  M5     99.084
``ring_out_data[24]``  south  M5     99.084
``req_addr[0]``        north  M5     99.180
``ring_out_data[25]``  south  M5     99.180
``req_addr[1]``        north  M5     99.276
``ring_out_data[26]``  south  M5     99.276
``req_addr[2]``        north  M5     99.372
``ring_out_data[27]``  south  M5     99.372
``req_addr[3]``        north  M5     99.468
``ring_out_data[28]``  south  M5     99.468
``req_addr[4]``        north  M5     99.564
``ring_out_data[29]``  south  M5     99.564
``req_addr[5]``        north  M5     99.660
``ring_out_data[30]``  south  M5     99.660
``req_addr[6]``        north  M5     99.756
``ring_out_data[31]``  south  M5     99.756
``req_addr[7]``        north  M5     99.852
``ring_out_data[33]``  south  M5     99.852
``req_addr[8]``        north  M5     99.948
``ring_out_data[34]``  south  M5     99.948
``req_ready``          north  M5     100.044
``ring_out_data[37]``  south  M5     100.044
``req_tag[0]``         north  M5     100.140
``ring_out_data[38]``  south  M5     100.140
``req_tag[10]``        north  M5     100.236
``ring_out_data[39]``  south  M5     100.236
``req_tag[11]``        north  M5     100.332
``ring_out_data[9]``   south  M5     100.332
``req_tag[12]``        north  M5     100.428
``ring_out_data[11]``  south  M5     100.428
``req_tag[13]``        north  M5     100.524
``ring_out_data[12]``  south  M5     100.524
``req_tag[14]``        north  M5     100.620
``ring_out_data[8]``   south  M5     100.620
``req_tag[15]``        north  M5     100.716
``ring_out_data[36]``  south  M5     100.716
``req_tag[1]``         north  M5     100.812
``ring_out_data[35]``  south  M5     100.812
``req_tag[2]``         north  M5     100.908
``ring_in_data[18]``   south  M5     100.908
``req_tag[3]``         north  M5     101.004
``ring_in_data[32]``   south  M5     101.004
``req_tag[4]``         north  M5     101.100
``ring_in_data[34]``   south  M5     101.100
``req_tag[5]``         north  M5     101.196
``ring_in_data[35]``   south  M5     101.196
``req_tag[6]``         north  M5     101.292
``ring_in_data[36]``   south  M5     101.292
``req_tag[7]``         north  M5     101.388
``ring_in_data[37]``   south  M5     101.388
``req_tag[8]``         north  M5     101.484
``ring_in_data[39]``   south  M5     101.484
``req_tag[9]``         north  M5     101.580
``ring_in_data[29]``   south  M5     101.580
``req_valid``          north  M5     101.676
``ring_in_data[22]``   south  M5     101.676
``ring_in_data[31]``   south  M5     101.772
``ring_out_data[10]``  south  M5     101.868
``ring_in_data[15]``   south  M5     101.964
``ring_in_data[27]``   south  M5     102.060
``ring_in_data[38]``   south  M5     102.156
``ring_in_data[24]``   south  M5     102.252
``ring_in_data[28]``   south  M5     102.348
``ring_in_data[0]``    south  M5     102.444
``ring_in_data[33]``   south  M5     102.540
``ring_in_data[25]``   south  M5     102.636
``ring_in_data[14]``   south  M5     102.732
``ring_in_data[26]``   south  M5     102.828
``ring_ready``         south  M5     102.924
``scan_in[8]``         south  M5     103.020
``ring_in_data[30]``   south  M5     103.116
``ring_in_data[21]``   south  M5     103.212
``ring_out_data[20]``  south  M5     103.308
``ring_in_data[16]``   south  M5     103.404
``ring_in_data[17]``   south  M5     103.500
``ring_out_data[21]``  south  M5     103.596
``ring_out_valid``     south  M5     103.692
``ring_in_data[23]``   south  M5     103.788
``ring_in_data[12]``   south  M5     103.884
``ring_in_data[20]``   south  M5     103.980
``ring_out_data[16]``  south  M5     104.076
``ring_in_data[19]``   south  M5     104.172
``ring_out_data[32]``  south  M5     104.268
``ring_in_data[2]``    south  M5     104.364
``ring_in_data[5]``    south  M5     104.460
``ring_in_data[10]``   south  M5     104.556
``ring_in_data[11]``   south  M5     104.652
``test_mode``          south  M5     104.748
``ring_in_data[4]``    south  M5     104.844
``ring_in_data[13]``   south  M5     104.940
``ring_rst_n``         south  M5     105.036
``ring_in_data[6]``    south  M5     105.132
``ring_in_data[3]``    south  M5     105.228
``rst_n``              north  M5     105.228
``clk``                north  M5     105.324
``scan_in[0]``         south  M5     105.324
``ring_clk``           south  M5     105.420
``ring_in_data[7]``    south  M5     105.516
``ring_in_data[9]``    south  M5     105.612
``ring_in_data[1]``    south  M5     105.708
``ring_in_data[8]``    south  M5     105.804
``ring_out_data[2]``   south  M5     105.900
``scan_out[8]``        south  M5     105.996
``ring_out_data[7]``   south  M5     106.092
``ring_out_data[0]``   south  M5     106.188
``ring_out_data[6]``   south  M5     106.284
``ring_out_data[5]``   south  M5     106.380
``ring_out_data[1]``   south  M5     106.476
``ring_out_data[3]``   south  M5     106.572
``ring_out_data[4]``   south  M5     106.668
``scan_out[0]``        south  M5     106.764
``scan_in[1]``         south  M5     106.860
``scan_out[1]``        south  M5     106.956
``scan_in[2]``         south  M5     107.052
``scan_in[3]``         south  M5     107.148
``scan_in[4]``         south  M5     107.244
``scan_en``            south  M5     107.340
``scan_out[2]``        south  M5     113.388
``scan_out[3]``        south  M5     113.484
``scan_out[4]``        south  M5     113.580
``scan_out[7]``        south  M5     113.676
``scan_in[7]``         south  M5     113.772
``scan_out[6]``        south  M5     113.868
``scan_in[6]``         south  M5     113.964
``scan_out[5]``        south  M5     114.060
``scan_in[5]``         south  M5     114.156
=====================  =====  =====  ========

Memory derivative
-----------------

The memory derivative ``rainwater_pb_m64`` is A0's block, function,
constraints, outline and pins for a chip whose memory set has the 256x64
macro and not the 256x128. Each of A0's twelve macro places holds two
``fakeram_256x64`` macros stacked in one column, the low bits' macro against
the core edge and the high bits' one 42.048 um above it (one M4 pitch more
than abutted, since the macros bring no GDS and their facing M4 supply stripes
need 0.072 um between them). Each macro is clocked through a gate of its own.
Its views are named ``rainwater_pb_m64``; the macro in its abstract and the
cell in its models keep the name ``rainwater_pb``, so its views and A0's never
share one library.

=================================  ==============  ==============
item                               A0              derivative
=================================  ==============  ==============
die, pins                          265.63 x 189.0  the same, pins equal to A0's
``clk`` at SS, port budgets        as A0           the same
SRAM macros                        12 x 256x128    24 x 256x64
power (workload, SRAMs assumed)    89.0 mW         151.4 mW
current on each rail at M9, TT     126.1 mA        219.4 mA
static IR drop, VDD / VSS          1.33% / 1.17%   1.29% / 1.30%
chip's share of 3%, VDD / VSS      1.67% / 1.83%   1.71% / 1.70%
``clk`` insertion at SS, mean      245 ps          251 ps
``clk`` insertion at SS, latest    278 ps          289 ps
=================================  ==============  ==============

The SRAM power and current are estimates on the macros' typical-only view,
with 4 mW assumed for each macro; the rail currents are those of the release
1.6 layouts. The chip's grid at the site must be sized for this level's
current: a grid sized for A0's site, which A0 leaves 1.67%, would drop about
1.74 times as much with this block, some 2.9%, and the block itself leaves the
chip 1.70% on VSS.

The port registers are clocked 18 to 38 ps ahead of the registers' mean at SS
and 8 to 25 ps at FF in the routed layout. The hold slack at FF is thin on the
write link and the scan inputs, so the layout gives each of their register
pins under 14 ps at FF a hold delay cell after routing (specification,
Narrow derivative, Input hold); 11 pins took one. The sign-off run reads
+12.6 ps of hold at FF, and the open timer reads the delivered netlist,
parasitics and constraints at +15.54 ps; release 1.4's
views read -2.23 ps on ``scan_in[0]`` (run record Input hold of the two
derivatives). Hold inside the block, timed flat at the chip, can read a few
ps lower than the block alone, so the chip should keep that margin at the
write link. The tree's register-group gates are SLVT cells, and its early
leaves were made LVT or RVT after routing (specification, Clock tree); the
models and the constraints are written after that step.

The scan chains follow the derivative's own placement, nine chains of 10,196
flops in all, given by its chain view ``rainwater_pb_m64_chains.csv`` (Scan
chain view). The late changes were tried on a copy of the routed
derivative as on A0, so a respin of it would be built the same way
(run record Memory derivative closure).

Revision B
----------

Revision B ``rainwater_pb_revb`` is A0's block with A1's function: a full
bank leaves the read set, and STATUS bit 2 (WAIT_SEEN) is a sticky bit. It
has A0's outline, pins, clocks, modes, port budgets and constraints, and it
was built by an ECO on all layers of the routed A0 database, so nearly every
cell and wire is A0's. A1 carries the same function in metal alone on A0's
base layers. A chip can take either revision in A0's place.

=================================  ==============  ==============
item                               A0              revision B
=================================  ==============  ==============
die, pins, abstract                265.63 x 189.0  the same; abstract equal to A0's
delivered constraints              A0's            A0's (the same file body)
cells added by the ECO             none            17 (12 for change 1, 5 for change 2)
power (workload, SRAMs assumed)    89.0 mW         89.0 mW
static IR drop                     1.33%           1.33%
``clk`` insertion at SS, latest    278 ps          278 ps
spare cells                        1,790           the same 1,790, all free
scan chain 0                       1,258, non-inv  1,259, inverting
=================================  ==============  ==============

Its abstract is written from its own layout and has A0's pins and
obstructions, with no difference. Its timing models are its own. Its spare
map equals A0's, because the ECO took new cells and left every spare free
for revision B's own metal fixes.

The new WAIT_SEEN flop goes just ahead of ``read_wait_q`` in chain 0, so that
chain is one flop longer and inverting, and scan patterns made for A0 or A1 do not
serve revision B. Patterns must come from revision B's netlist and its chain
view ``rainwater_pb_revb_chains.csv``. Its layer comparison with A0
(``rainwater_pb_revb_layers.txt``, written by ``make revb-compare``) lists the
regions that differ on every layer. Base-layer differences lie only inside
the new cells and the fillers that they replaced.
