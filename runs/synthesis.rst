==============================================================================
Synthesis record
==============================================================================

1 Partial RTL
=============

The first synthesis ran on the RTL as it stood in the work tree, with the
slow-corner LVT and RVT libraries, ``constraints/func.sdc`` and
``tools/synth.tcl``. The ingress, the lanes and the splicer were not
written yet. Empty shells stood in for them, outside the project, so
their counts are missing and the lane stores were dropped with them. The
netlist held 10,299 cells and 3,417 registers. After placement at SS with
scan flops the worst setup slack in the functional mode was +127 ps and
TNS 0, and the shift mode had +240 ps.

2 Complete RTL
==============

The complete RTL was synthesized three times while its units were still
being written. The table gives the cells of each kept module at the last
synthesis. Area is Liberty area and includes the SRAMs.

=================  ==========  ==========
Unit               Cells       Area (um2)
=================  ==========  ==========
``splicer``        46,605      6,671.5
``delay_buffer``   32,113      9,983.9
``wm_lane`` (x4)   17,915      3,185.2
``ts_ingress``      6,335        898.2
``ahb_slave``       3,310        418.5
``csr``             1,430        206.9
``pattern_mem``       373        737.8
``mbist``             294         37.6
``ts_egress``          71         11.6
``clock_select``        2          0.2
Top level              58          7.2
Total             162,259     31,715.3
=================  ==========  ==========

The netlist holds 32,622 registers. Synthesis estimated a worst slack of
-688 ps at 1,000 ps, by ideal clocks and fan-out wires. The three
syntheses had 123,251, 151,772 and 162,259 cells. The plan estimated
47,000, and the sign-off limits set a ceiling of 100,000 cells, so the RTL
must shrink before the outline is frozen. The splicer alone has grown
from 28,645 to 46,605 cells.

3 Not yet run
=============

SLVT is not read, and the share is 0%. It was not tried, because the
worst placed paths lie 25 to 35% of the period beyond the clock, which no
threshold swap recovers (runs/runs.rst).
