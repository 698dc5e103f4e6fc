First synthesis of the full RTL
===============================

This run sized the outline. You repeat it with ``make synth``, which writes
``build/ldpc_dec/1_synth.v`` and the cell count by unit in
``build/ldpc_dec/1_synth_units.txt``.

Synthesis is flat in its result, but each unit of the top (and therefore each
of the 64 identical lanes) is mapped once as its own module and flattened
afterwards, so every cell keeps its unit's instance prefix. It used the SS
libraries, LVT first with SLVT allowed, no adder map and ABC's speed script at
941 ps. It took 57 s on 8 threads.

Cells by unit
-------------

============  ========  =======  ======================  ======
Unit             Cells    Flops  Plan (cells)            Ratio
============  ========  =======  ======================  ======
lanes           63,424   15,360  30,000                  2.1
shifters        19,731    3,095  8,000                   2.5
banks            1,256      584
controller       3,371      617  7,000 (with records)    1.0
records          2,699        0
input            6,417    1,640
store              191      187  5,500 (with output)     2.1
output           5,039    1,874
top                 94        5
total          102,222   23,362  50,500                  2.0
============  ========  =======  ======================  ======

The flop count per lane is 240, close to the plan's 230, but each lane has
751 other cells against the plan's 240. Of the 102,222 cells, 11,469 are
inverters and 5,207 buffers. The inverters come largely from the flops, which
have a QN output only. The buffers are ABC's and are removed at the floorplan,
so that repair sizes them from placement. The count is within the locked
limit (100,000 cells, with 1.5 times that allowed for the synthesized netlist
without buffers and ties), but the plan's table is off by a factor of two and
needs correcting.

SLVT cells were 18.6% of the total, inside the 32% cap.

Outline
-------

The netlist has 14,229 um2 of cells. Replacing each of the 23,362 flops by
its scan twin (SDFHx1, 0.3645 um2 against 0.2916 um2) adds 1,703 um2, which
gives 15,932 um2. With the 11,516 um2 of macros, 46% utilization needs an L
of 59,670 um2. Three quarters of a square of side 282 um is 59,643 um2, so
the bounding box is 282 x 282 um with the notch above and right of
(141, 141). The plan's 250 um box would have run at 58%.

============================  =========  ==========
Figure                        Plan       This run
============================  =========  ==========
Cell area                     10,000     15,932 (with scan flops)
Macro area                    11,516     11,516
Bounding box                  250 um     282 um
Utilization of the L          46%        46.1% after global placement
============================  =========  ==========

What was not checked: the RTL was still changing while this ran, so the
figures move by a few hundred cells between runs (the controller read 3,561
cells in a later run). The outline stays until RTL freeze.
