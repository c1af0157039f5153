Placement density
=================

Cells and macros fill 48% of the core, but the standard cells alone fill about a fifth of
the free rows, so the placer's target density decides how far the logic spreads. At the
first setting (0.62) the logic crowded into the bank channels and the middle channel, and
the west and east regions stayed nearly empty. We placed the design at depth 5 with three
densities and ran the router's global routing on each placed database in a scratch session
(M2 to M7, layer adjustment 0.25, ideal clocks), to see congestion and timing with routed
parasitics. The flow itself still stops at placement.

=============================  ==========  ==========  ==========
figure                         0.45        0.62        0.75
=============================  ==========  ==========  ==========
placed worst setup slack       +126.1 ps   +134.8 ps   +145.1 ps
placed tracker loop slack      173.3 ps    173.2 ps    169.2 ps
global route overflow          27 edges    118 edges   159 edges
die area over 100% demand      0.0%        0.2%        0.3%
setup slack at global route    +111.2 ps   +101.5 ps   +55.3 ps
tracker loop at global route   177.1 ps    170.5 ps    158.4 ps
=============================  ==========  ==========  ==========

Most of the overflow was on M6, the only horizontal layer free over the macros:

.. code-block:: text

   density 0.62
   M6              780464        230160           29.49%             2 /  0 / 40
   Total          5473011       1201089           21.95%             4 /  2 / 118
   [INFO GRT-9011] Tightest area (85.5, 93.5) (87.8, 95.8) um: 106% of what detailed
   routing can fill; 0.2% of the die is above 100%.

The denser placements look better at placement and worse once wires are routed, because
they pile the encoder and decoder logic into the channels where the 768 write bits and the
read buses already cross. We set the density to 0.45. The encoder now sits in the west
region and the decoder in the east region, as the plan has them (see placed.png).

An earlier global route at depth 4 and density 0.62, on a narrower die, ended with 2,408
edges of overflow and +2.8 ps of setup slack, with the tracker loop at 113 ps. That run is
why we looked at density before the clock tree.

Not checked: detailed routing, and timing with the clock tree and extracted parasitics.
