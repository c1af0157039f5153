Input hold of the two derivatives
=================================

At release 1.4 the narrow derivative kept 1.8 ps of hold at FF on
``wr_data[289]`` and the memory derivative 1.2 ps on ``wr_data[12]``. The open
timer read the delivered views of the memory derivative at -2.23 ps, so a chip
that times the slice from its views would see a violation. Both levels now
pass sign-off with 12.48 ps (n80) and 11.04 ps (m64) of hold at FF, and the
delivered views read +11.68 and +12.48 ps.

Cause
-----

Every write-link input reaches its port register through one input buffer,
and the port registers are clocked early on purpose, so these paths carry
their whole hold margin in one or two short nets. The repairs after the tree
and after global routing work from estimated wires, which put more than twice
the extracted capacitance on those nets. The repair saw 20 ps or more
at FF, and the routed layout kept a few ps.

We timed the release layouts in the layout tool on the global route's
estimate and on extracted wires, with the layout's own constraints:

==========================  ===================  ===================
figure at FF                m64 ``wr_data[12]``  n80 ``wr_data[289]``
==========================  ===================  ===================
input buffer                HB1xp67, R           BUFx3, R
buffer's net, estimate      11.49 fF (port net)  16.30 fF
buffer's net, extracted     5.34 fF              7.20 fF
data path, estimate         40.3 ps              44.5 ps
data path, extracted        26.8 ps              27.1 ps
hold slack, estimate        +20.36 ps            +27.07 ps
hold slack, extracted       +3.03 ps             +5.79 ps
==========================  ===================  ===================

Sign-off reads a few ps less again, because it counts the port delays from
the register nearest the mean clock arrival of the routed layout, while the
layout's constraints keep the register that was nearest when the tree was
built (2.1 ps later in m64, 4.2 ps later in n80). The placement estimate
does not rank these paths either (correlation 0.2 to 0.4 with the sign-off
slack, also with the wires taken at a third or half of their estimate), so
delay cells chosen before routing would have needed 200 to 470 cells in m64 to
cover the 29 paths under 8 ps.

The thin path of the delivered views in m64 was not the write link but
``scan_in[0]`` into ``g_bank[0].u_bank.g_slot[4].data[127]/SI`` (+2.1 ps in
sign-off, -2.23 ps in the open timer), with the same structure. The fix
therefore covers the scan inputs too.

No Vt swap was possible: every input buffer and port register on these paths
is already RVT, the slowest threshold voltage of the kit.

Fix
---

``flow/port_hold.tcl`` runs in the finish of both derivatives, after the
level's own hook (``final_rc.tcl`` in n80, the clock Vt ECO in m64):

* it extracts the routed layout and times each input of ``PORT_HOLD_INPUTS``
  at FF, counted from the register nearest the mean as sign-off counts it;
* each register pin under ``PORT_HOLD_SLACK`` (14 ps) gets an
  ``HB1xp67_ASAP7_75t_R`` beside it, in a gap made by taking out the fillers
  around the register, with every other cell locked;
* only the nets of the new cells and the nets that lost a register pin are
  routed again, and the run stops if the router leaves more violations than
  the route stage did.

The 14 ps leave room for sign-off's own extraction, which read up to 3 ps less
than the layout tool's on these paths, and for the views. The hold margin of
the repairs is unchanged. The stages up to the route are the release's
(``4_cts.odb`` and ``5_route.odb`` have the release checksums), and the final
DEFs differ from the release's only in the new cells, their nets, the
refilled gaps and one scan enable net (``scan_enable_112`` in m64) that the
router moved.

.. code-block:: text

   [INFO FLW-0926] input delays count from g_bank[0].u_bank.sram_wdata[114]$_DFF_P_/CLK, 4.16 ps after the register nearest the mean at FF
   [INFO FLW-0923] 11 hold delay cells at input pins, worst of them 17.35 ps at FF after routing
   [INFO FLW-0926] input delays count from g_bank[3].u_bank.g_slot[4].data[5]$_DFF_P_/CLK, 2.10 ps after the register nearest the mean at FF
   [INFO FLW-0923] 148 hold delay cells at input pins, worst of them 14.75 ps at FF after routing

Results
-------

Sign-off runs ``n80_h1`` and ``m64_h1`` (``signoff run`` with ``-j 4``, not
recorded) gave SIGNOFF PASS with 30 checks on both levels. Skew and insertion
are the own timing check's at SS.

=================================  ==============  ==============  ===========
figure                             n80 before      n80 after       goal
=================================  ==============  ==============  ===========
setup slack, SS (func)             +127.2 ps       +127.2 ps       >= 0
hold slack, SS (func and shift)    +24.3 ps        +48.5 ps        >= 0
hold slack, FF (func and shift)    +1.8 ps         +12.5 ps        >= 0
worst write-link hold, FF          +1.8 ps         +13.7 ps
``wr_data[289]`` hold, FF          +1.8 ps         +16.4 ps
delivered views, hold at FF        +0.85 ps        +11.68 ps       >= 0
power                              88.86 mW        88.86 mW        <= 95
cell area                          6,047.9 um2     6,048.5 um2     <= 6,100
placed cells                       33,368          33,379
clk skew / insertion               28.4 / 284.9    28.4 / 284.9    30 / 300
=================================  ==============  ==============  ===========

=================================  ==============  ==============  ===========
figure                             m64 before      m64 after       goal
=================================  ==============  ==============  ===========
setup slack, SS (func)             +138.5 ps       +138.5 ps       >= 0
hold slack, SS                     +25.1 ps        +38.8 ps        >= 0
hold slack, FF                     +1.2 ps         +11.0 ps        >= 0
worst write-link hold, FF          +1.2 ps         +11.0 ps
``wr_data[12]`` hold, FF           +1.2 ps         +12.5 ps
``scan_in[0]`` hold, FF            +2.1 ps         +17.4 ps
delivered views, hold at FF        -2.23 ps        +12.48 ps       >= 0
power                              153.55 mW       153.56 mW       <= 160
cell area                          6,048.7 um2     6,057.3 um2     <= 6,100
placed cells                       32,671          32,819
clk skew / insertion               27.7 / 298.9    27.7 / 298.9    30 / 300
=================================  ==============  ==============  ===========

The record runs ``record_n80_h1`` and ``record_m64_h1`` (``signoff run --record
-j 7`` on the same layouts) gave SIGNOFF PASS with 29 checks passed on each
level (the record item is not applicable in a recording run), rebuilt views 5
of 5, LVS 7 of 7 and the sign-off DRC draw 3 of 3, and wrote the figures
above into ``runs/signoff.csv``: hold 0.012483 ns (n80) and 0.011041 ns
(m64), cell area 6,048.54 and 6,057.32 um2, power 88.864 and 153.559 mW,
setup unchanged.

The placed cells are counted as for A0's 33,513: every cell but fillers,
taps and macros. The narrow derivative's closure record gave 33,161 for
release 1.3's layout, which counts 33,368 this way on the same DEF; where
the 33,161 came from was not found.

The release figures of m64 were kept for the worst of both modes only. After
the fix the two modes read the same hold slack on both levels.

The worst hold at FF is now ``req_addr[4]`` into ``u_tracker.port_request[4]``
in n80 (+12.5 ps, unchanged) and ``wr_data[105]`` in m64 (+11.0 ps, which the
layout tool read at +14.2 ps, so it got no cell). ``make check-final
check-cells check-timing check-views`` passed on both levels (n80 51, 2, 9 and
39 items, m64 64, 2, 9 and 39).

The timing models of both levels changed with the layouts, and
``views/rainwater_pb_{n80,m64}_{ss,tt,ff}.lib`` were written again with ``make
copy-views``. The abstracts, constraints, spare maps and chain views came out
equal to the committed ones.

Late changes on the new layouts
-------------------------------

Both A1 change scripts ran again on copies of the final databases with the
hold delay cells (``make GRADE=n80 a1-eco a1-equiv a1-layout a1-timing
a1-compare`` and the same for m64, 3 threads, runs ``n80_a1_trial_h1`` and
``m64_a1_trial_h1``):

==================================  ==============  ==============
figure                              n80             m64
==================================  ==============  ==============
spares taken, change 1 and 2        12 and 5        12 and 5
nets routed again                   40              40
equivalence with the patched RTL    EQUIVALENT      EQUIVALENT
flag path through the added nets    246.1 ps        213.8 ps
  (release 1.4 trial)               (245.7 ps)      (214.3 ps)
hold through the added nets, SS     110.8 ps        94.9 ps
base layers that differ             0 of 42         0 of 42
==================================  ==============  ==============

Not run
-------

* A0, A1 and the speed grade were not built. Their stage prerequisites in the
  Makefile are unchanged, which we checked on make's rule database.
* The netlist tests (scan flush, reset) and the DRC draws beyond the sign-off
  draw were not run on the new layouts.
* The late-change trials time hold through the added nets at SS only, not at
  FF. Their final report takes ``final_rc.tcl`` alone, so the hold ECO does
  not run on a respin, which may add no cell.
