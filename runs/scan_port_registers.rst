==============================================================================
Scan balance moved port registers between phase groups
==============================================================================

1 Failure
=========

The first clock tree of the complete RTL stopped making progress in setup
repair at -1,162 ps, with 1,083 failing endpoints. The repair log began as
below.

::

   Iter | ... |    WNS    |    TNS    | Endpts | Endpt
      0 | ... | -1203.096 |  -44887.2 |    882 | u_ingress/in_data\[7\]$_DFF_P_/D
     5r | ... | -1161.940 |  -59418.6 |   1085 | u_ingress/in_data\[7\]$_DFF_P_/D

2 Cause
=======

The failing endpoints were the port registers of the ingress. The scan
balance had moved them, with other flops near the centre of group 1, from
group 0 to group 1 (the scan report lists
``u_ingress/in_data\[5\]$_DFF_P_`` and its neighbours under ``0 1``). In the
shift mode the TS-in ports keep a 2.0 ns budget against ``test_clk0``, but
group 1 captures on ``test_clk1``, which rises 1.25 ns after ``test_clk0``.
The data of a port launched at 0 with 2.0 ns of input delay cannot reach a
capture edge at 1.25 ns, so every moved port register failed by about
0.75 ns plus its path.

3 Fix
=====

The scan balance in ``flow/scan.tcl`` now keeps every flop whose D or QN
net reaches a port in the group that the RTL gave it. The groups balance
within 1% with the remaining movable flops. The run was stopped and the
placement and tree were built again.

4 Figures
=========

The table compares the stopped run with the next run that passed the tree
(run 5 of runs/runs.rst). That run is on a later synthesis, 151,772 cells
in place of 123,251, so only the kind of worst endpoint compares directly.

==============================  ===========================  ================================
Figure                          Before (run 3)               After (run 5)
==============================  ===========================  ================================
Worst setup slack after tree    -1,162 ps, repair stuck      -117 ps after repair
Failing endpoints               1,083                        1,065
Worst endpoint                  ingress port register        splicer register, inner path
==============================  ===========================  ================================
