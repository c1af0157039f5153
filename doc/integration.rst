Rainwater-PB integration notes
==============================

These notes are for the chip team that places sixteen slices. The block is flat
and is handed over as a hard macro.

Views
-----

``make views`` writes every view into ``build/views``. All of them come from the
signed-off layout of the same commit.

=============================  ==========================================================
file                           content
=============================  ==========================================================
``rainwater_pb.gds``           layout, SRAMs as black boxes (the kit has no SRAM layout)
``rainwater_pb.lef``           abstract, with the reserved M7 tracks left open
``rainwater_pb_ss.lib``        timing model at SS, and ``_tt`` and ``_ff`` at the other
                               corners, each written in a session of its own from
                               constraints without input drivers
``rainwater_pb.v``             final netlist, scan chains and spares included
``rainwater_pb.spef``          extracted parasitics
``rainwater_pb_func.sdc``      constraints of the functional mode, and ``_shift`` of the
                               scan shift mode
``rainwater_pb_spares.csv``    spare-cell map: group, kind, cell, place and pin nets of
                               each spare, for later metal changes
=============================  ==========================================================

The A1 GDS and its layer comparison with A0 come from ``make a1-layout
a1-compare``.

Placement and routing at the top
--------------------------------

* The die is 265.6 x 189.0 um. Pins are on their edges as the interface notes
  list them: write link west, read data east, requests, commit, clock and reset
  north, ring and test south.
* Every third M7 track is free over the whole block for the chip's
  through-routes. M8 and M9 carry only the block's power mesh.
* The supply pins are M9 straps (VDD and VSS, 12 shapes each). The block's
  own static drop is 1.27% with its pins as ideal sources. The chip's drop adds
  to it, so the chip's budget for the 3% is 1.7% at the block's M9 pins.

Timing at the top
-----------------

* Port budgets are counted from the mean clock arrival at the port registers,
  so the timing models carry the block's clock insertion (about 213 ps at SS).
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
  running.

Scan
----

Nine chains: 0 to 7 on ``clk`` and 8 on ``ring_clk``, 185 to 1,260 flops long.
The scan flops have only an inverted output, so a chain may invert: chains 1,
2, 4, 6, 7 and 8 invert and chains 0, 3 and 5 do not in the current layout.
The reset synchronizers and the three ready flops are outside the chains.
``test_mode`` high bypasses the reset synchronizers.
