# Sialkot-LDPC

`ldpc_dec` is the spatially coupled LDPC window decoder of one carrier of the
backhaul modem. It combines retransmitted positions with their stored copies
and decodes a rate-3/4 protograph chain (coupling memory 2, 12 columns, lifting
192) with layered offset min-sum over a four-position window, 64 check-node
lanes and 23 SRAM macros. It is a flat ASAP7 block clocked at 1.0625 GHz
(941 ps), and the modem holds four instances of it.

![Routed ldpc_dec](runs/ldpc_dec_routed.png)

Release 1.0 is run 15, built by `make signoff` from a clean checkout with
an empty build folder on the frozen RTL. The block is **not signed off**.
Setup, clock pin slew and static IR drop are now met; hold at FF (-18.5 ps
on the bank macros' write ports), 16 slew pins at SS and the port register
spread (57.8 ps against 47.05 ps) are not, and stand in `signoff/pending`
with their causes (see open items).

How run 15 was made: `make signoff` started on commit 003ffa0 and stopped
three times in the routed ECO's detailed routing (DRT-1231,
`runs/routing.rst`). The ECO was reduced to threshold swaps made without the
router (commits 6623be8 to 22f2515), and `make signoff` ran again in the
same build folder, where the stage keys, which hash each stage's inputs,
rebuilt the ECO and everything after it and kept synthesis to routing, whose
inputs those commits do not touch. On 22f2515 it gave SIGNOFF FAIL (failed:
ir, slack, clocks, goals, record; open: electrical), where ir and record and
one row each of slack and clocks failed only because their pending rows, left
from runs 13 and 14, no longer had anything failing under them, and goals
because the locked goals name figures that the command does not measure. The
own checks passed but for `check-clock-tree` (port spread). The pending list
was then brought up to date (commit 7fec6f4), and `signoff run` on that
commit, with the same layout, gives **SIGNOFF OPEN** (25 passed; open: slack, clocks, electrical, goals;
not applicable: lock, frozen, antenna, rebuilt, levels). The release commit is
the one whose message begins "Release 1.0" (tagged `v1.0`); it changes only
documents from 7fec6f4. The whole
chain took 2 h 27 min to the first ECO stop (peak 44.6 GB, detailed routing)
and 1 h 26 min for the last pass from the ECO through the views and the
drop-in (peak 13.7 GB).

## Targets and results

Sign-off figures are run 15's (`signoff run`, commit 4f36e3e), unless a row
names another run. Run 13 was the previous sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1,296 cycles a position at 64 lanes | 1,296 cycles, 64 lanes | bench `workload`, run 15 sign-off |
| Read latency | at most 6 register stages | 5 in simulation, 5 on the routed design (worst stage slack 60.5 ps) | `make latency`, `make check-latency-timing`, run 15 |
| Write latency | at most 5 register stages | 4 in simulation, 4 on the routed design (worst stage slack 316.7 ps) | same |
| Cells | about 50,500 planned, 150,000 allowed | 100,048 synthesized, 110,680 placed and routed | run 15 sign-off |
| Setup, 941 ps, SS, 5% OCV | met | met: +5.7 ps at SS, +102.5 ps at TT, +146.9 ps at FF (shift mode +7.0 ns at SS) | run 15 sign-off |
| Hold, every corner | met | +6.7 ps at SS, +1.3 ps at TT, **-18.5 ps at FF** on 135 endpoints (bank macros' write address and data) | run 15 sign-off |
| Slew and capacitance | Liberty's limits | **16 pins over 0.32 ns at SS** (worst 0.348 ns); none at TT or FF; capacitance met | run 15 sign-off |
| Clock pin slew at TT | at most 60 ps | met: 51.3 ps worst of 23,625 | run 15 sign-off |
| Port register skew | within 47.05 ps of the mean at SS | **57.8 ps**, 3 of 202 over (chain ends in late lane leaves) | run 15 sign-off |
| Clock tree targets (own check) | specification, section Clock tree | insertion 401.7 / 315.0 / 267.0 ps and flop skew 116.3 / 85.5 / 79.1 ps at SS / TT / FF, met; port spread **57.8 / 40.4** / 35.0 ps against 40, missed at SS and TT; clock pin slew at FF **51.1 ps on 7 pins** against the 50 ps target | run 15, `make check-clock-tree` |
| Outline | L, northeast quarter empty, 46% at start | 282 x 282 um box, L of 59,643 um2, 46.1% at floorplan, 49.9% after global routing | run 15 |
| Routing | M1 to M7, clean | 0 violations, 911,155 um of wire, 1,265,500 vias | run 15 sign-off |
| DRC, LVS | no class beyond a stock block's | pass | run 15 sign-off |
| Static IR drop | at most 1% per rail in the block | met: 0.754% on VSS, 0.759% on VDD | run 15 sign-off |
| Power | (reported) | 234.1 mW at TT on the workload, macros as their Liberty states plus the specification's IR figures (estimate) | run 15 sign-off |
| SLVT share | at most 32% of cells | 13.55% (14,993 of 110,676 cells) | run 15, `make check-slvt` |
| Equivalence, gate-level simulation | pass | pass (23,625 registers proved, 24 runs on both netlists) | run 15 sign-off |
| Coverage | 90% of lines and branches | 99.47% of lines, 99.25% of branches | run 15 sign-off |
| Mutants | 85% of all, 70% of control | 93.3% and 95.0% | run 15 sign-off |
| Scan | 16 chains, every flop | 16 chains of 1,476 or 1,477 flops, each flushed exactly on the final netlist (no renamed copy needed) | run 15, `make scan-sim` |
| Hand-off views and drop-in | four instances drop in unchanged | 24 views built; drop-in passed (four instances R0/MX, notch, overlap, pin access, M9 grid, port timing of 6 abstracts within 5 ps); the obstructed-notch copy is refused | run 15, `make views dropin` |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 25 checks pass; hold, slew, port skew and the goals' figure names are open in `signoff/pending` | run 15, commit 7fec6f4 |

Figures come from the runs named (`runs/runs.rst`, `runs/signoff.csv`).
Timing figures rest on the SRAMs' typical-only Liberty views (with a 10%
derate) and are estimates for the macros' own arcs.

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
| Utilization of the L routed | 49.5% (18,004 um2 of cells and taps, fill left out, run 15) |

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
| `make gds` | the clock tree, routing, the routed ECO, fill and GDS, into `build/ldpc_dec/` (about 2.5 hours on 8 threads and 12 for routing; routing peaks at 44 GB, so never run two at once) |
| `make eco` | the routed timing ECO alone: extraction, threshold swaps for setup (no net is routed again), extracted timing |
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

Every sign-off miss of run 15 stands in `signoff/pending` with its figure
and cause.

- The routed ECO makes threshold swaps only. With new cells (buffers for
  slew, delay cells for hold) its detailed routing stopped with DRT-1231 in
  every attempt, on pins of nets that the ECO had dropped (run 14 twice, run
  15 three times, the last two on one pin, `runs/routing.rst`); even the swaps, made
  through the resizer with the global router tracking changes, dropped the
  wires of 36 nets. The ECO now chooses its swaps in one session and makes
  them on the routed database in another, without the global router. So the
  routed hold and slew misses that need new cells stay open: -18.5 ps of hold at FF on 135 endpoints and 16 slew misses at SS in run 15.
- The hold misses lie on the bank macros' write address and data
  (`g_bank[6].u_bank.u_ram_hi.waddr[6]` to the `u_ram_lo` macro, -18.5 ps):
  those macros' clocks arrive 60 to 100 ps after their write registers at FF,
  and the clock taps moved only the macro pins whose chain had a node within
  20 um. The delay cells placed after the tree were sized on placement
  parasitics and fell short after routing.
- The locked goals name `width_um` and `height_um`, which the sign-off
  command does not measure (it gives `die_width_um` and `die_height_um`, 282
  um each), so `goals` reports an error for them; both stand in
  `signoff/pending` for the lock to be corrected.
- Global routing's hold repair put one delay cell (`hold22880`) on the launch
  net of `u_ctrl.g_copy[4].last_r`, which the lane records' critical paths
  share: -71.5 ps of setup at global route, -86.0 ps routed, mended by the
  ECO's swaps. A trial of the short-branch repair at global route (cells
  inserted under placement parasitics) gave -7.1 ps of setup and -9.8 ps of
  hold there instead (run 16, `runs/clock_tree.rst`); it is on main after the
  release commit and has not been routed.
- Port registers lie up to 57.8 ps (3 of 202) from the flops' mean arrival at SS against
  47.05 ps. The register tree now moves up its delay chain towards the mean,
  which brought the input unit's registers from 70.8 to 52.2 ps after the
  tree, but the chain ends of lanes 16, 38 and 39 have no flop within 30 um
  in an early leaf (`runs/clock_tree.rst`). A trunk of the project's own,
  with the lane groups' gates fed at equal delay, is next.
- Static IR drop (0.754% and 0.759%) and the clock pin slew (51.3 ps) are met
  since run 15. Note that the sign-off command adds the specification's macro
  figures for IR to the macros' own Liberty power (5.7 mW for each bank
  macro), so the bank macros count 6.9 mW each and 140 mW in all; the grid
  was sized for that.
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
