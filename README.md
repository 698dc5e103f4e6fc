# Sialkot-LDPC

`ldpc_dec` is the spatially coupled LDPC window decoder of one carrier of the
backhaul modem. It combines retransmitted positions with their stored copies
and decodes a rate-3/4 protograph chain (coupling memory 2, 12 columns, lifting
192) with layered offset min-sum over a four-position window, 64 check-node
lanes and 23 SRAM macros. It is a flat ASAP7 block clocked at 1.0625 GHz
(941 ps), and the modem holds four instances of it.

![Routed ldpc_dec](runs/ldpc_dec_routed.png)

The block has been taken to GDS and through the sign-off command once (run
13), which gave SIGNOFF FAIL. It is **not signed off**. Run 14 rebuilt the
layout with a power grid derived from the workload's power and a reworked
clock tree, and routed clean, but its routed ECO stopped in routing
(DRT-1231, `runs/routing.rst`), so run 14 has no final database and has not
been through the sign-off command. `make signoff` as a whole, from a clean
checkout, has not been run. Every sign-off miss is listed in
`signoff/pending` with its figure and below under open items.

## Targets and results

Sign-off figures are run 13's. Run 14's figures are the flow's own, on its
routed database with extracted parasitics, and are marked so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1,296 cycles a position at 64 lanes | 1,296 cycles, 64 lanes | bench `workload` |
| Read latency | at most 6 register stages | 5 in simulation, 5 on the routed design (worst stage slack 228 ps) | `make latency`, run 13 |
| Write latency | at most 5 register stages | 4 in simulation, 4 on the routed design (worst stage slack 268 ps) | `make latency`, run 13 |
| Cells | about 50,500 planned, 150,000 allowed | 100,071 synthesized; 109,915 placed after repair in run 14 (106,291 routed in run 13) | runs 13 and 14 |
| Setup, 941 ps, SS, 5% OCV | met | -39.2 ps on 42 endpoints (TNS -771 ps), TT met by 128.6 ps; run 14 routed -101.3 ps on 44 endpoints (flow's extraction), +5.1 ps after the ECO's repairs, whose routing stopped | run 13 sign-off; run 14 flow |
| Hold, TT and FF | met | -14.0 ps at TT, -32.6 ps at FF (6 shift paths); run 14 routed -7.4 ps at FF (4 endpoints, flow) | run 13 sign-off; run 14 flow |
| Slew and capacitance | Liberty's limits | 153 pins over 0.32 ns at SS, 32 at FF, one pin 0.06 fF over; run 14 routed 53 pins over (flow, `scan_en` released) | run 13 sign-off; run 14 flow |
| Clock pin slew at TT | at most 60 ps | 109 ps, 77 of 23,625 pins over; run 14 routed 64.6 ps worst, a few bank write registers over (own check) | run 13 sign-off; run 14 `make check-clock-tree` |
| Port register skew | within 47.05 ps of the mean at SS | 50.0 ps (2 of 202 over); run 14 routed 68.6 ps (own check) | run 13 sign-off; run 14 `make check-clock-tree` |
| Clock tree targets (own check) | specification, section Clock tree | run 14 routed: insertion 399 / 312 / 264 ps and skew 116 / 97 / 90 ps at SS / TT / FF met; port spread missed at every corner | run 14, `make check-clock-tree` |
| Outline | L, northeast quarter empty, 46% at start | 282 x 282 um box, L of 59,643 um2, 46.1% at floorplan, 50.0% after global routing in run 14 | run 14 |
| Routing | M1 to M7, clean | run 14: 0 router markers, 908,312 um of wire, 1,261,177 vias (router's count); run 13 sign-off: 0 markers | runs 13 and 14 |
| DRC, LVS | no class beyond a stock block's | pass (DRC on 169 of 841 windows) | run 13 sign-off |
| Static IR drop | at most 1% per rail in the block | 2.99% on VSS, 2.56% on VDD; run 14's grid on run 13's placement 0.75% and 0.76% (trial estimate, `runs/power_grid.rst`) | run 13 sign-off; trial e8 |
| Power | (reported) | 229.2 mW at TT on the workload, macros as their Liberty states plus the specification's IR figures (estimate) | run 13 sign-off |
| SLVT share | at most 32% of cells | 13.6% | run 14, `make check-slvt` |
| Equivalence, gate-level simulation | pass | pass (23,625 registers proved, 24 runs on both netlists) | run 13 sign-off |
| Coverage | 90% of lines and branches | 99.47% of lines, 99.25% of branches | sign-off `--only` on commit dff802c |
| Mutants | 85% of all, 70% of control | 93.3% and 95.0% | sign-off `--only` on commit dff802c |
| Scan | 16 chains, every flop | 16 chains of 1,476 or 1,477 flops, each flushed exactly | run 13, `make scan-sim` |
| Hand-off views and drop-in | four instances drop in unchanged | views built and drop-in passed on run 13's database with its grid | run 13, `make views dropin` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; ir, slack, clocks, electrical and record fail | run 13 sign-off |

Figures come from the runs named (`runs/runs.rst`). Run 14 is the flow of
commit 33eb796 on the frozen RTL. Timing figures rest on the SRAMs'
typical-only Liberty views (with a 10% derate) and are estimates for the
macros' own arcs.

## RTL freeze and outline

The RTL is frozen at commit 36e65b0 (2026-12-25). From here on an RTL
change needs a reason from a report, a review finding or a failing test, and
is recorded with it.

| Outline | Value |
|---|---|
| Bounding box | 282 x 282 um |
| Die area | 79,524 um2 |
| L area (northeast quarter removed) | 59,643 um2 |
| Utilization of the L at floorplan | 46.1% (15,959 um2 of cells with scan flops and taps, 11,517 um2 of macros) |
| Utilization of the L routed | 49.4% (17,953 um2 of cells and taps, fill left out) |

The last RTL changes before the freeze copy the broadcast registers (lane
controls, shifter selects, reset, record row select) so that each copy drives
one group of lanes, and select the reverse shifter's input on the live flag.
Each is recorded with the run that called for it in `runs/broadcast_copies.rst`
and described in the specification, section Units.

## Using it

You need the tools of this machine's image: Yosys (with `read_slang`),
Verilator, Icarus Verilog, OpenROAD, KLayout's Python module, Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command is

    make test

It runs the model's tests, the unit benches, the latency simulation and the
four-state reset simulation.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | the clock tree, routing, the routed ECO, fill and GDS, into `build/ldpc_dec/` (about 3.5 hours on 8 and 12 threads; routing and the ECO's routing take 44 GB each at the peak, so never run two at once) |
| `make eco` | the routed timing ECO alone: extraction, repairs, routing of the changed nets, extracted timing |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/ldpc_dec.toml`, the own checks below and the views |
| `make views` | the hand-off views into `build/views/` (doc/integration.rst) |
| `make dropin` | four instances placed from the views in a stand-in modem floorplan and checked; `make dropin-bad-notch` shows it refusing an obstructed notch |
| `make scan-sim` | flushes a pattern through all 16 scan chains of the final netlist |
| `make check-slvt`, `check-clock-tree`, `check-latency-timing`, `check-floorplan` | SLVT share, clock tree against its targets at every corner, register stages of the read and write paths, floorplan and scan targets |

`make signoff` runs the sign-off command and these own checks: the scan shift
simulation, the four-state reset simulation (`make xcheck`), the latency
simulation (`make latency`) and its count by timing, the SLVT share, the
clock tree at every corner, and the floorplan check with the utilization of
the L, then builds the views and runs the drop-in. It fails where any of them
fails.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/` | the top-level testbench, unit benches, scan simulation targets and SRAM models |
| `model/` | the bit-true Python model and its tests |
| `tests/` | bench vectors written by `model/gen_cases.py`, and fault patches |
| `constraints/` | SDC for the `func` and `shift` modes, and the pin table |
| `flow/` | synthesis and the OpenROAD flow, one file a stage |
| `scripts/` | own checks, the GDS stream, the views, the drop-in, the drop map and `make signoff` |
| `signoff/` | sign-off configuration, limits and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, records, pictures and report excerpts |

## Open items and known weaknesses

Every sign-off miss of run 13 stands in `signoff/pending` with its figure.

- The routed ECO is in the chain to the GDS (`make gds`), but on run 14 its
  detailed routing stopped twice with DRT-1231 on
  `g_lane[58].u_lane.post_reg[0]_reg/D`, a pin whose net it had not changed,
  even with the nets of every cell within 1 um of a change routed again
  (`runs/routing.rst`). `make gds` and `make signoff` therefore stop there on
  run 14's database. Each attempt costs about 45 minutes and 44 GB, because
  the router reads the whole die in every pass.
- Run 14's routed setup misses by 101 ps at SS on the record macros' write
  data, where global routing's hold repair put four `HB4xp67` delay cells in
  series for the macros' 50 ps hold time. The ECO's sizing repairs them on
  its estimate (+5.1 ps). The lasting fix is to meet the macros' hold
  without delay cells on long wires: clock the record macros later, or
  register their write data beside them.
- Run 14's netlist holds 1,128 nets named like an instance (the scan enable
  tree's and the far clock buffers' names), which Icarus refuses. The flow now
  names them apart. `make scan-sim` ran on a copy with the nets renamed.
- Port registers lie up to 68.6 ps from the flops' mean arrival at SS in run
  14 against 47.05 ps (own check, routed). Chains 6 and 7 lie wholly in lane
  group 4, whose leaves are late, and the ungated registers sit 40 ps after
  the mean behind the tree builder's delay chain. Taking that chain out
  opened hold misses at the bank macros (`runs/clock_tree.rst`). A trunk of
  the project's own, with the macros moved with the registers, is next.
- Clock pin slew is 64.6 ps at TT on a few bank write registers in run 14
  against 60 ps (run 13: 109 ps on 77 pins).
- Static IR drop is signed off only for run 13 (2.99% and 2.56% against 1%).
  Run 14's grid estimates 0.75% and 0.76% on run 13's placement. Note that
  the sign-off command adds the specification's macro figures for IR to the
  macros' own Liberty power (5.7 mW for each bank macro), so the bank macros
  count 6.9 mW each and 140 mW in all.
- The finer clock gating and the registered `upd_last` copies that the clock
  and timing reports ask for are RTL changes after freeze and need their own
  review, bench, mutant and equivalence runs. They have not been made.
- An edge to a retired position carries `Q = P`, which holds the check's own
  last message. The model measures a frame error rate of 0.115 against 0.070
  for the exact message at 4.0 dB (review item S2, open).
- A position with all four columns of one coupling pattern inverted meets
  every check, so the verdict cannot see it (review item S5, open). The model
  saw it at the last position of a frame only.
- Mutants pass their bars, and three of the drawn ones survive the bench.
  The store's age limit (slot 1's 511 turned into 507) shows only when a
  failed position's copy has aged past 507 positions, far beyond a bench run,
  and the input unit's bench (`in_unit_tb`) catches it. The reverse shifter
  gate's enable term `gd_p3` and the `|busy` term of the controller's
  `win_busy` change no output. `gd_p3` alone holds the gate open only in the
  ten cycles after the last group before a pause, whose columns 10 and 11 are
  never live, so neither a write-back nor an input word passes the shifter
  then. A busy slot always comes with a running step, a loaded position or a
  group in the pipeline, which the other terms of `win_busy` already cover.
  Neither equivalence is proved.
- The timing abstract is shifted to match the flat block's port reports, so
  the drop-in's timing check shows that the delivered files agree with the
  block, not that the raw abstract was right (`doc/integration.rst`).
- The sign-off DRC ran on 169 of the die's 841 windows (the command's own
  sampling), and 97,144 markers in rules that stock blocks also break are not
  judged. The SRAM macros have no layout and are black boxes in DRC and LVS.
- Figures that involve the SRAMs (their timing arcs, power and IR drop) rest
  on typical-only views and are estimates.
