Global placement time
=====================

CI runs the flow through global placement on every landing and has about 20
minutes for it. The first global placements were run on a stand-in netlist of
91,000 cells with the 23 macros, before the RTL synthesized. They took 10.5
minutes, far more than the rest of the flow together.

Cause
-----

The time stamps of the log show where it went. The first timing-driven pass
of ``global_placement`` kept its repairs (the default), and after its
``repair_design`` it rebuffered every net of the design::

    18:04:44 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    18:06:43    Iter   |    Area   | Removed | Inserted |   Pins
    18:13:14     final |     -1.2% |    5201 |     2338 |         0
    18:13:20 [INFO GPL-0106] Timing-driven: worst slack -4.7e-10

That pass alone took 8.5 minutes. Connecting every SE pin to scan_en before
placement was suspected first, but moving that connection to the stitching
step changed nothing.

Fix
---

Global placement now runs with ``-keep_resize_below_overflow 0``, so its
timing passes only weight the nets and leave the netlist alone. The
synthesis buffers are removed at the floorplan instead, and the placement
step repairs the design once, after the scan chains are stitched. Each scan
chain also gets its own scan_en buffer at its centre, so that no net has
23,000 loads when repair starts.

===================  =========================  ===============  ============
Run                  Netlist                    Timing passes    Time
===================  =========================  ===============  ============
stand-in             91,000 cells, 23 macros    keep repairs     10.5 min
full RTL (4 runs)    100,600 to 102,400 cells   weighting only   260 to 272 s
===================  =========================  ===============  ============

The whole CI flow part, ``.ci/flow.sh`` from an empty build folder with the
signoff early run and the floorplan check, then took 9.4 minutes.

What was not checked: the two settings were not run on the same netlist, and
their placement quality was not compared. The timing after repair is in the
placement record.
