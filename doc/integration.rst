Sialkot-LDPC integration notes
==============================

``ldpc_dec`` is handed to the modem as a hard block. Its bounding box is
282 x 282 um, and its northeast quarter (141 x 141 um) is the notch that holds
the carrier equalizer, so the block itself is an L. The modem places four
instances, one a carrier, each with its equalizer in its notch.

You build the views from the final database with ``make views``. They are
written to ``build/views/`` and are never committed. ``VIEWS=`` writes them
elsewhere, and ``VIEWS_DB=`` and ``VIEWS_GDS=`` name another routed database
and GDS. ``make dropin`` then places four instances from the views alone and
checks them (see Drop-in check).

Views
-----

===============================  ==============================================================
File                             Contents
===============================  ==============================================================
``ldpc_dec.gds``                 layout, SRAM macros as empty cell references
``ldpc_dec.lef``                 abstract with the L drawn by obstructions, ``SYMMETRY X``
``ldpc_dec.v``                   netlist with VDD and VSS connections, fillers left out
``ldpc_dec_<c>.spef``            parasitics at corner ``<c>`` (``ss``, ``tt``, ``ff``)
``ldpc_dec_<m>_<c>.sdc``         constraints of mode ``<m>`` (``func``, ``shift``) at corner ``<c>``
``ldpc_dec_<m>_<c>_max.lib``     late timing abstract, read with ``read_liberty -max``
``ldpc_dec_<m>_<c>_min.lib``     early timing abstract, read with ``read_liberty -min``
``ldpc_dec_<m>_<c>_ports.txt``   slack at every port of the routed block, the reference of the
                                 drop-in check
===============================  ==============================================================

The netlist and the SPEF let you time the block flat inside the modem. The kit
has one set of extraction rules, so the three SPEF files hold the same
parasitics.

The GDS is the block's own stream (``scripts/stream_gds.py``). It contains
the kit's standard cells under their own names, and the SRAM macros
``fakeregfile_128x64`` (16 instances), ``fakeram_256x128`` (3) and
``fakeram_256x64`` (4) as empty cells of those names. Your merge must fill
them from the modem's SRAM views. The kit has no layout for them, so they
stay black boxes in DRC and LVS, as they are in the block's own sign-off.

Outline and abstract
--------------------

LEF gives a macro a rectangular ``SIZE`` only. A polygon in the macro's
``OBS`` is an obstruction, not an outline, and the ``OVERLAP`` layer that LEF
provides for rectilinear blocks is not defined in the kit's technology LEF.
The abstract is therefore a 282 x 282 um macro in which the L is drawn by
obstructions and the notch is left empty. Nothing of the block lies in the
notch on any layer, so the equalizer may be placed inside the block's
bounding box. Your placer and your overlap check must be told that the notch
is free, because a tool that reads only ``SIZE`` sees the whole box as taken.

``write_abstract_lef`` obstructs the whole box on every layer, notch
included, since the block's own notch obstructions count as shapes.
``flow/ldpc_dec/views.tcl`` therefore keeps its pins and replaces its
obstructions as follows:

- M1 to M9 are obstructed over the L.
- Each signal pin is cut out of the obstruction on its layer with the layer's
  spacing on every side, so the pin is reached from outside the die edge only.
  The block's own wiring reaches the edge beside the pins, so nothing else
  along the edge is free.
- Each M9 supply strap is cut out with its spacing over the whole height of
  the L, so your M9 straps can run across the block on top of the block's.

Pins
----

The pin order is written in ``constraints/ldpc_dec_pins.csv``, the table from
which the floorplan places every pin. Every pin is 0.024 um wide and reaches
0.2 um into the block from the die edge.

======  =====  ==================================  ======================
Edge    Layer  Ports, in order                     Centre positions
======  =====  ==================================  ======================
west    M4     ``dm_`` ports, from the north end   133.692 down to 6.012
south   M5     ``do_``, ``arq_``, ``st_``,         87.996 up to 249.564
               ``scan_``, ``clk``, ``rst_n``,
               from the west end
======  =====  ==================================  ======================

Every pin centre lies on the kit's M4 or M5 track grid (offset 0.012 um,
pitch 0.048 um) in the block's own frame.

Placement
---------

You can place an instance at R0 or MX. MX mirrors the block about its
horizontal axis, so a carrier at R0 and one at MX above it face each other
with their notches, and their equalizers sit side by side. MY and R180 are
not allowed for two reasons. The M9 straps come in pairs with VSS 2.6 um to
the left of VDD, and a mirror about the vertical axis puts VDD to the left,
so no position puts both nets on the modem's straps. A mirrored south edge
would also need a half-track shift to bring the M5 pins back on track.

Place each instance as follows:

- The x origin lies on a multiple of the M9 strap pitch, so the block's
  straps fall on the modem's grid.
- The y origin of an R0 instance lies on the M4 track pitch (0.048 um). An MX
  instance is moved up by a further 0.024 um, which puts its M4 pins back on
  the tracks.
- Keep at least 2 um clear in front of every pin edge, on the pin layers, for
  the modem's wiring. The stand-in floorplan of the drop-in leaves 20.4 um
  between instances and 21.6 um to the die edge.

Power
-----

VDD and VSS are pins on the block's M9 straps, at the width and pitch that
``flow/ldpc_dec/pdn.tcl`` states, with VDD one strap width and one spacing to
the right of VSS. Your M9 straps must overlay the block's at the same width.
The straps are 1.6 um wide, one of each net every 10.8 um, with VSS at
5.36 um and VDD at 7.96 um from the block's origin modulo the pitch. The
block's own drop is 0.746% on VSS and 0.759% on VDD in run 26's sign-off,
fed from the whole M9 straps. The
block's static drop budget is 1% a rail, which leaves 2% of the
specification's 3% to the modem's grid and bumps.

Clock and port budgets
----------------------

The port budgets count from the mean clock arrival at the block's registers.
Your clock tree must treat the block's ``clk`` pin as a sink whose insertion
delay is that mean, so that the block's registers are balanced with the
modem's own. The abstracts carry the range of arrivals as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``.

======  ====================  ==================  ===================
Corner  Mean arrival (func)   Mean arrival        Range (func, rise)
                              (shift)
======  ====================  ==================  ===================
SS      408.7 ps              408.7 ps            334.7 to 569.3 ps
TT      323.5 ps              323.5 ps            267.5 to 453.8 ps
FF      275.9 ps              275.9 ps            229.2 to 387.5 ps
======  ====================  ==================  ===================

The constraints of the project (``constraints/ldpc_dec_*.sdc``) find the
register nearest the mean with a helper of the sign-off tool, which you do not
have. ``flow/ldpc_dec/views_sdc.tcl`` writes them out at each corner with
explicit numbers that count from the clock at the ``clk`` pin. An input delay
becomes the budget plus the mean arrival, and an output delay the budget less
the mean arrival, so a minimum output delay of 0 becomes the negative mean.
Port drivers are left out, because your own cells drive the ports.

Timing abstracts
----------------

There is one abstract for each mode and corner, written from the routed
database with its extracted parasitics in an OpenROAD session that holds that
corner alone. The shift mode is included, because the modem stitches the
block's 16 chains into its own and times them at 100 MHz.

``write_timing_model`` leaves out the derates of the constraints (5% on cells
and nets, 10% on the SRAMs) and writes one delay for each output arc, which is
the late one. In run 13 its raw abstract was up to 37.5 ps optimistic for setup at the
inputs and up to 80.6 ps optimistic for hold at the outputs at SS.
``flow/ldpc_dec/views_abstract.tcl`` therefore times the raw abstract with the
same constraints as the flat block, and shifts each port's arcs by the
difference. The late view gets the setup delays of the outputs and the early
view their hold delays. Both carry the same setup and hold checks at the
inputs. The match is exact at the loads of the constraints (4 fF, 10 fF on
``arq_`` and ``st_``) and at ideal input transitions. At other loads the
slope of the raw abstract applies.

Because the abstract already holds the block's derates, you must take it out
of the modem's own:

.. code-block:: tcl

   read_liberty -max ldpc_dec_func_ss_max.lib
   read_liberty -min ldpc_dec_func_ss_min.lib
   foreach cell [get_lib_cells */ldpc_dec] {
       set_timing_derate -cell_delay -early 1.0 $cell
       set_timing_derate -cell_delay -late 1.0 $cell
   }

The SRAM macros have a typical view only, so every figure that involves their
arcs is an estimate.

Reset and configuration
-----------------------

``rst_n`` is asserted low, must stay low for at least 8 cycles of ``clk`` and
is synchronized inside the block. The internal reset follows ``rst_n`` by
four edges in both directions, and while it is asserted ``dm_ready``,
``do_valid`` and ``arq_valid`` are 0. Beats offered in the entry lag are
dropped. After a reset the input drops data until a configuration packet,
and every frame starts with one: a single beat with ``dm_cfg = 1`` that
carries the frame length, the min-sum offset and the input scaling, sent
directly before the frame's first beat. The fields, the edges of the reset
and every outcome at the ports are in the interface specification
(``doc/interface.rst``).

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, of 1,476 or
1,477 ``SDFH`` flops each. ``SDFH`` has an inverting output, so the data
leaves a chain of odd length inverted. The order of every chain is written
to ``build/ldpc_dec/scan_chains.txt`` by the clock stage. In shift mode the
clock runs at 100 MHz (10 ns) and every port has 2.5 ns of the period outside
the block, as the shift constraints state. These constraints leave ``scan_en``
free, so its paths to the scan flops, the clock gates and the macro enables
are timed at that clock, and you can switch it between shift and capture
cycles of the shift clock. The shift-mode views are written under these
constraints. While ``scan_en`` is 1 the clock gates are open and the SRAM
macros are neither read nor written. ``make scan-sim`` flushes a pattern
through every chain of the routed netlist.

Static drop
-----------

The specification allows 3% of static drop a rail from the bumps to the
cells. The block keeps 1% of it, measured with its M9 straps as ideal
sources, and leaves 2% to your grid and bumps. The review of the plan
(Design review of the decoder plan, finding R10) estimated the modem's part
at 1.3% to 2.7% for 1.6 W/mm2 on thin M9, depending on whether a bump feeds
one point or the straps under a 16 um pad, with each rail's bumps 50 um
apart. The block draws 229 mW at the typical corner on the bench workload,
3.8 W/mm2 over the L, more than twice that estimate, so check your grid and
bump pitch over the four carriers against their own current.

Drop-in check
-------------

``make dropin`` reads the LEF, the Liberty abstracts, the constraints and the
port reports from the views folder, and the kit's technology LEF and tracks.
It places four carriers in a stand-in modem (c0 and c2 at R0, c1 and c3 at MX
above them), blocks each notch for an equalizer on every layer, and writes the
floorplan to ``dropin/modem.def``. It fails when one of these checks fails:

==================  ================================================================
Check               Fails on
==================  ================================================================
``notch_free``      a shape of the abstract, on any layer, in the notch
``supply_straps``   a VDD or VSS shape off M9, of another width, or straps of a net
                    at another pitch than ``flow/ldpc_dec/pdn.tcl`` states
``orientation``     an orientation that the abstract's ``SYMMETRY`` does not allow
``overlap``         two instances, equalizers or an instance and the die edge that
                    overlap, or a shape of an instance over its equalizer
``pin_access``      a pin off the outline, under the block's own obstruction, off
                    the modem's track of its layer, or with a neighbour, an
                    equalizer or the die edge within 2 um in front of it
``supply_grid``     a strap of any instance off the modem's M9 grid
timing              a port whose setup or hold slack with the abstract differs from
                    the flat block's by more than 5 ps, in either mode at any corner
==================  ================================================================

The 5 ps tolerance covers the rounding of the abstract's tables. Note that
the abstract is matched to the same port reports, so the timing check proves
that the delivered files agree with the flat block, not that the raw abstract
was right.

To see the check fail, run ``make dropin-bad-notch``. It writes a copy of the
LEF whose notch is obstructed on M1 to M9, and passes only when the drop-in
refuses it. ``make dropin DROPIN_MIRROR=MY`` fails the orientation and supply
grid checks, ``make dropin DROPIN_ACCESS_UM=25`` the pin access check (the
corridors reach past the die edge and the neighbours), and
``make dropin DROPIN_CHANNEL_UM=-40`` the overlap check. ``DROPIN_GRID=``
names another grid script to hold the straps to, for example the one that
built the views when the grid has changed since.

To see the timing check fail, point ``VIEWS_DIR`` at a folder in which copies
of the raw abstract, renamed to the late and early libraries, stand in for
the views, and run
``sta -no_init -exit scripts/dropin_timing.tcl`` with ``DROPIN_DIR``,
``DROPIN_VIEW`` (for example ``ldpc_dec_func_ss``) and
``DROPIN_TOLERANCE_PS`` set.

What was run
------------

The views and the figures above come from the routed database of run 26,
which the sign-off command passes (SIGNOFF PASS, see the README); its
margins are thin (setup +5.5 ps at SS, hold +3.0 ps at FF, port registers
36.5 ps from the mean at SS against 47.05 ps). The drop-in has not been run against
a modem floorplan, and nothing here was timed flat with four instances.
