Floorplan check on a bad database
=================================

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and
scan targets. To see it fail, a copy of the run 4 database had one bank macro
(``g_bank[0].u_bank.u_ram_hi.u_macro``) moved to (200, 200) um, inside the
notch. The check then stopped with exit code 1::

    FAIL  notch_empty            1 objects in the notch {instance g_bank[0].u_bank.u_ram_hi.u_macro}
    FAIL  macros                 23 macros, 2 problems {... is not on the northwest arm} {... is off the site grid or the M4 tracks}
    FAIL  pin_order              west edge from north to south and south edge from west to east, in the flow's port order
    check_floorplan: 3 checks failed

On the run 4 database itself every item passed (utilization 47.3% of the L,
16 chains of 1,460 or 1,461 flops, no scan flop off a chain).

The ``pin_order`` failure on that copy came from its source, not from the
moved macro. The run 4 database still had the pin order from before run 5
changed the flow's port lists, and the check reads the lists from the current
flow. The same fault planted in the run 13 placement (``4_gpl.odb``) fails
only the two macro items::

    FAIL  notch_empty            1 objects in the notch {instance g_bank[0].u_bank.u_ram_hi.u_macro}
    FAIL  macros                 23 macros, 2 problems {... is not on the northwest arm} {... is off the site grid or the M4 tracks}
    pass  pin_sides              dm_ on the west edge (M4), the rest on the south edge (M5), 0 wrong
    pass  pin_order              west edge from north to south and south edge from west to east, in the flow's port order
    check_floorplan: 2 checks failed

On a routed database the check also reads every signal wire. A copy of the
run 13 routed database with one net drawn on M8 fails that item::

    FAIL  routing_layers         signals M2 to M7, supply pins on M9, 1 problems {probe_on_m8 routed on M8}

Filler cells are left out of the utilization, which on the final database of
run 13 is 49.4% of the L.
