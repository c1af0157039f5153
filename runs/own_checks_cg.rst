Own checks added with clock gating
==================================

Three own checks were added or changed for the clock-gated layout. Each was run
once on a bad input, made in a scratch folder from the final layout of run
``signoff_cg``, and failed as it should.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - check
     - bad input
     - result
   * - SRAM clocks (cell check)
     - final DEF with one SRAM clock pin moved onto the output net of a clock gate
     - ``FAIL SRAM clocks: 12 macros, 1 clocked through a gate or unclocked
       {g_bank\[0\].u_bank.u_sram0.u_macro}``
   * - gating (timing check, SS)
     - functional constraints with a 700 ps ``clk``
     - ``FAIL gating: 72 gates, worst enable slack 53.5 ps ... target at least 100``
   * - outline (floorplan check)
     - placed DEF with a 270 um die and a flow configuration with ``DIE_WIDTH = 270.0``
     - ``FAIL setting DIE_WIDTH: 270.0, target 265.626`` and ``FAIL outline: die 270.000 x
       189.000 um ... frozen die 265.626 x 189.000 um``

The gate-placement line of the cell check is a report, not a check, and was not
tried on a bad input. The flag-path check also failed on the 700 ps
constraints (-57.6 ps), as it did before clock gating.
