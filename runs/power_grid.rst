Power grid (run 13 to run 14)
=============================

Run 13's sign-off failed the static drop limit of 1% on both rails::

    drop/VSS  2.9933 % (at most 1), 21 mV at clkbuf_leaf_8_clk (224.532, 135.54)
    drop/VDD  2.555 % (at most 1), 17.9 mV at g_bank[1].u_bank.u_ram_lo.u_macro (41.494, 159.504)

The grid had been sized before the power was known. The workload draws
229 mW at the typical corner, of which the sign-off command counts 140 mW in
the macros (the macros' Liberty power plus the specification's IR figures).

Where the drop lies
-------------------

``ldpc_dec_drop_run13_vss.png`` maps the worst drop of each square micron
from the command's ``ir/VSS.voltage.csv`` (``scripts/drop_map.py``, red at
7 mV). The two bank rows and the register channels between their macros
hold the worst drop (13 to 21 mV), the rest of the L lies between 2 and 9 mV
(median 2.6 mV, 90th percentile 5.8 mV).

To split the drop by layer, the run 13 grid was solved again on its own
(``analyze_power_grid`` on the routed database, with the per-instance power
of the sign-off's ``power/instances.tsv`` and the M9 straps as the feed, which
gave the same 2.99%), each time with one group of layers made nearly
lossless:

==================  ==========  ============
Lossless layers     Worst drop  Average drop
==================  ==========  ============
none                2.99%       3.07 mV
M1, V1, M2          2.61%       2.97 mV
V2, V3, V4          2.67%       2.89 mV
M4                  2.99%       3.07 mV
M5, V5, M6          2.65%       2.68 mV
V6, M7              2.60%       2.08 mV
V7, M8, V8          2.59%       1.80 mV
==================  ==========  ============

The average drop lies mostly in M7 and M8, whose straps ran 21.6 um between
crossings, while the worst points moved little with any one layer. Those are
cells at the ends of rows in the bank channels, 3 um or more from the nearest
M2 to M5 stack, on 18 nm rails of about 95 ohm per 2.7 um.

Trials
------

The grid was then re-built on run 13's placed cells (signal wires removed)
and solved the same way:

=====  ===============================================  ======  ======
Trial  Change against run 13                            VSS     VDD
=====  ===============================================  ======  ======
e1     M8 and M9 pairs every 10.8 um                    2.58%
e3     and M7 every 5.4 um, M5 grid over the macros     2.44%
e5     and the core grid carried over the macros (a)    1.19%
e7     and M5 pairs every 2.7 um in the core            0.62%
e8     as e7, macro M5 every 2.7 um in place of 1.08    0.75%   0.76%
=====  ===============================================  ======  ======

(a) A macro grid over the whole outline with M5, M6 and M7 straps and vias
down to the macro's M4 pins. After e5 the worst points were the channel rows
(8.4 mV), after e7 the bank macros themselves (4.4 mV).

Run 14 uses e8. It keeps the macro grid's M5 at the core's 2.7 um pitch,
because straps every 1.08 um would cover the macros' signal pins on their
M4 edge. Run 13's global routing used 10% of M5, 13% of M6 and 0.5% of M7,
so the denser straps cost little routing. The trials are estimates on run
13's placement. The sign-off figure of run 14 is in ``signoff.rst``.
