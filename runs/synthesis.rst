==============================================================================
Synthesis record
==============================================================================

1 Partial RTL
=============

The first synthesis ran on the RTL as it stood in the work tree, with the
slow-corner LVT and RVT libraries, ``constraints/func.sdc`` and
``tools/synth.tcl``. The ingress, the lanes and the splicer were not
written yet. Empty shells stood in for them, outside the project, so
their counts are missing and the lane stores were dropped with them.

The table gives the cells of each kept module. Area is Liberty area and
includes the SRAMs.

=================  ======  ==========
Unit               Cells   Area (um2)
=================  ======  ==========
``delay_buffer``    6,917     6,620.0
``ahb_slave``       2,192       299.9
``csr``               517        74.2
``pattern_mem``       286       726.6
``mbist``             273        35.0
``ts_egress``          68        11.4
``clock_select``        2         0.2
Top level              40         4.8
``ts_ingress``          -           -
``wm_lane`` (x4)        -           -
``splicer``             -           -
Total              10,299     7,772.5
=================  ======  ==========

The netlist holds 3,417 registers. Synthesis estimated 7 ps of slack at
1,000 ps, on ``u_delay_buffer/u_list.head_idx`` to
``u_delay_buffer/u_list.count``. After placement at SS with scan flops the
worst setup slack in the functional mode was +127 ps and TNS 0, and the
shift mode had +240 ps. Both modes passed the check that every port and
endpoint is constrained.

2 Not yet run
=============

Synthesis of the complete RTL, the cell count of the ingress, lanes and
splicer, the SLVT share and the placed worst paths, congestion and layout
picture of the full design are still to be run, as is the equivalence
check of the placed netlist.
