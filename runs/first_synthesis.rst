First synthesis
===============

We synthesized the complete RTL at the SS corner with the functional constraints, once with
the planned write-queue depth of 4 and once with 5. Both runs keep every register by name
and polarity, so the flags and status bits that the metal-only changes reuse are in the
netlist.

================  ========  =========  ==========  ===========  ===========
``WQ_DEPTH``      cells     registers  cell area   macro area   total area
================  ========  =========  ==========  ===========  ===========
4                 26,630    9,166      4,284 um2   16,854 um2   21,138 um2
5                 28,360    10,017     4,670 um2   16,854 um2   21,524 um2
================  ========  =========  ==========  ===========  ===========

Synthesis reported the 943 ps clock as met by its layout estimate, with 9 ps to spare at
depth 4 and none at depth 5. Its own report, with ideal clocks and no repair, gave
-52 ps (depth 4) and -90 ps (depth 5):

.. code-block:: text

   Note: [FLOW-040] 26630 cells, 9166 of them registers, area 21138.5; the clock of 943 ps
   is met with 9 ps to spare
   Note: [FLOW-040] 28360 cells, 10017 of them registers, area 21524.0; the clock of 943 ps
   is met with 0 ps to spare

Both counts lie far under the planned 48,000 cells. Depth 5 comes nearer, and both depths
sustain the write rate, so the plan's rule picks 5. The RTL's default is now 5 and the flow
builds that depth. The outline follows the synthesized area (261 x 185 um of core at depth
5, against the planned 270 um width).

Not checked here: the cell count after the final RTL freeze, and timing of depth 5 after
placement.
