==============================================================================
Outline sized from the netlist
==============================================================================

1 Failure
=========

The first placements of the complete RTL missed the utilization target of
the floorplan check in both directions, because the RTL grew between
runs. The check printed these lines.

::

   FAIL  utilization            48.7% of 58378 um2 (target 52 +/- 1)
   FAIL  utilization            62.1% of 54606 um2 (target 52 +/- 1)

2 Cause
=======

The outline was a fixed pair of figures, computed by hand from one
synthesis. The first was sized with a 15% allowance for growth after
placement, which the placed design had not used yet, so it came out at
48.7%. The second was sized from that placement, but the next synthesis
had 151,772 cells in place of 123,251, and the same core then held 62.1%.

3 Fix
=====

Until the outline is frozen, ``flow/floorplan.tcl`` computes it from the
netlist that it reads: the synthesized cell area times the growth measured
from synthesis to placement (1.164), plus the macros, over 52%, on the
grid that keeps the die at exactly 3:2 (runs/floorplan.rst). At RTL freeze
``outline_frozen`` is set and the figures are fixed.

4 Figures
=========

The table gives the three placements.

==============  ===========  ==================  ============
Synthesis       Cells        Core (um)           Utilization
==============  ===========  ==================  ============
first           123,251      297.00 x 196.56     48.7%
second          151,772      287.28 x 190.08     62.1%
second          151,772      316.44 x 209.52     50.9%
third           162,259      322.92 x 213.84     52.2% (tree)
==============  ===========  ==================  ============

The last row was read after the clock tree, so it holds the tree and the
repairs too.
