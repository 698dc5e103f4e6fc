# Sialkot-LDPC

`ldpc_dec` is the spatially coupled LDPC window decoder of one carrier of the
backhaul modem. It combines retransmitted positions with their stored copies
and decodes a rate-3/4 protograph chain (coupling memory 2, 12 columns, lifting
192) with layered offset min-sum over a four-position window, 64 check-node
lanes and 23 SRAM macros. It is a flat ASAP7 block clocked at 1.0625 GHz
(941 ps), and the modem holds four instances of it.

![Routed ldpc_dec](runs/ldpc_dec_routed.png)

The current layout is run 18, built by `make signoff` on the frozen RTL.
The block is **not signed off**: the sign-off command gives **SIGNOFF OPEN**
(27 checks pass; open: goals). Every timing, electrical, clock, IR, routing,
DRC and LVS check passes. The one open class is the outline goals
`width_um` and `height_um` of the locked limits, which the command does not
measure (it gives `die_width_um` and `die_height_um`, 282 um each), so they
stand in `signoff/pending` until the lock is corrected. The project's own
clock tree check misses its own, tighter targets (see the table).

How run 18 was made: commit 2285716 (the global-route stage repairs slew
once more on its final routes) was checked out clean, its build folder given
run 17's first six stage databases, whose stage keys (the hash of each
stage's inputs) that commit leaves unchanged, and `make route` then
`make signoff` rebuilt from global routing on. Run 17 itself was `make
route` and `make signoff` from a clean checkout of commit 876fa7e with an
empty build folder (SIGNOFF FAIL only on the rows of `signoff/pending` that
nothing failed under any more, and on nine slew pins, which run 18 mends).
Before run 18's sign-off step began, its checkout took commit ba4b1d5, which
changes only `signoff/pending`. Global routing took 22 min, detailed routing
66 min at a peak of 43.6 GB on 12 threads, the ECO, fill and GDS 12 min,
the sign-off command 36 min, and the whole `make signoff` from the ECO
on 1 h 19 min. `make signoff` exits 1: SIGNOFF OPEN, and the own clock
tree check misses its targets.

## Targets and results

Sign-off figures are run 18's (`signoff run --record`, commit ba4b1d5,
`runs/signoff.csv`), unless a row names another run. Run 15 was the previous
release.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1,296 cycles a position at 64 lanes | 1,296 cycles, 64 lanes | bench `workload`, run 18 sign-off |
| Read latency | at most 6 register stages | 5 in simulation, 5 on the routed design (worst stage slack 55.9 ps) | `make latency`, `make check-latency-timing`, run 18 |
| Write latency | at most 5 register stages | 4 in simulation, 4 on the routed design (worst stage slack 337.8 ps) | same |
| Cells | about 50,500 planned, 150,000 allowed | 100,048 synthesized, 112,580 placed and routed | run 18 |
| Setup, 941 ps, SS, 5% OCV | met | met: +6.7 ps at SS, +103.5 ps at TT, +151.8 ps at FF | run 18 sign-off |
| Hold, every corner | met | met: +16.6 ps at SS, +8.6 ps at TT, +3.6 ps at FF | run 18 sign-off |
| Slew and capacitance | Liberty's limits | met: worst slew 0.297 ns at SS (0.32 allowed), worst capacitance 21.3 fF (23.04) | run 18 sign-off |
| Clock pin slew at TT | at most 60 ps | met: 56.9 ps worst of 23,625 | run 18 sign-off |
| Port register skew | within 47.05 ps of the mean at SS | met: 46.2 ps (`g_lane[37].u_lane.q_line[8]`), 0 of 202 over | run 18 sign-off |
| Clock tree targets (own check) | specification, section Clock tree | insertion 401.1 / 314.9 / 267.2 ps and flop skew 124.9 / 94.2 / 81.9 ps at SS / TT / FF, met; port spread **46.2** / 37.5 / 37.8 ps against 40, missed at SS; clock pin slew **56.9 ps at TT on 7 pins** against 54 and **56.0 ps at FF on 8 pins** against 50, missed (all at the bank write registers `g_bank[5].u_bank.u_ram_hi.wdata[*]`) | run 18, `make check-clock-tree` |
| Outline | L, northeast quarter empty, 46% at start | 282 x 282 um box, L of 59,643 um2, 46.1% at floorplan, 50.1% after global routing | run 18 |
| Routing | M1 to M7, clean | 0 violations, 914,903 um of wire, 1,277,489 vias | run 18 sign-off |
| DRC, LVS | no class beyond a stock block's | pass | run 18 sign-off |
| Static IR drop | at most 1% per rail in the block | met: 0.746% on VSS, 0.759% on VDD | run 18 sign-off |
| Power | (reported) | 234.5 mW at TT on the workload, macros as their Liberty states plus the specification's IR figures (estimate) | run 18 sign-off |
| SLVT share | at most 32% of cells | 13.33% (15,004 of 112,580 cells) | run 18, `make check-slvt` |
| Equivalence, gate-level simulation | pass | pass (23,625 registers proved, 24 runs on both netlists) | run 18 sign-off |
| Coverage | 90% of lines and branches | 99.47% of lines, 99.25% of branches | run 18 sign-off |
| Mutants | 85% of all, 70% of control | 93.3% and 95.0% | run 18 sign-off |
| Scan | 16 chains, every flop | 16 chains of 1,476 or 1,477 flops, each flushed exactly on the final netlist | run 18, `make scan-sim` |
| Hand-off views and drop-in | four instances drop in unchanged | 24 views built; drop-in passed (four instances R0/MX, notch, overlap, pin access, M9 grid, port timing of 6 abstracts within 5 ps); the obstructed-notch copy is refused | run 18, `make views dropin` |
| Outline goals of the lock | width_um, height_um | cannot be judged: the command measures die_width_um and die_height_um (282 um each) | run 18 sign-off, listed in `signoff/pending` |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks pass; goals open (the lock's figure names) | run 18, commit ba4b1d5 |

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
| Utilization of the L routed | 50.1% (18,337 um2 of cells and taps by the flow's count, fill left out, run 18) |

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
| `make eco` | the routed timing ECO alone: extraction, threshold swaps for setup, hold and slew (no net is routed again), extracted timing |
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

The one open class of run 18 stands in `signoff/pending` with its reason.

- The locked goals name `width_um` and `height_um`, which the sign-off
  command does not measure (it gives `die_width_um` and `die_height_um`, 282
  um each), so `goals` reports an error for them; both stand in
  `signoff/pending` for the lock to be corrected.
- Margins are thin: setup +6.7 ps at SS, hold +3.6 ps at FF, and the port
  registers 46.2 ps from the flops' mean against 47.05 ps
  (`g_lane[37].u_lane.q_line[8]`, a chain end in a late lane leaf). The
  project's own clock targets (40 ps of port spread, 54 ps of clock pin slew
  at TT) are missed: the clock pin slew at TT rose from 51.3 ps (run 15) to
  56.9 ps. The step that clocks late port registers from higher in their
  branch moved none in runs 17 and 18 (their leaf buffers add about 60 ps,
  so the node above lies as far on the other side of the mean), and a trunk
  of the project's own, with the lane groups' gates fed at equal delay, is
  still the cure (`runs/clock_tree.rst`).
- The routed ECO adds no cells. With new cells its detailed routing stopped
  with DRT-1231 in every attempt (run 14 twice, run 15 three times,
  `runs/routing.rst`). It mends setup, hold and slew by threshold swaps
  only, chosen in one session and made on the routed database in another
  without the global router; in run 18 it needed 13 swaps for setup and none
  for hold or slew, which are closed before routing (hold with 20 ps more
  margin on the macros' data pins, slew by a second design repair on the
  final global routes). The sign-off command's notes on closing describe a
  cure (destroy the wires of the nets that DRT-1231 names and route again),
  not yet tried here.
- The hold-swap pass of the ECO (slower flavours, RVT included) was tried on
  run 15's routed database only (hold -18.5 to -1.5 ps on the ECO's
  estimate); runs 17 and 18 met hold without it, so its effect on a
  sign-off run is not shown.
- Static IR drop (0.746% and 0.759%) is met. Note that the sign-off command
  adds the specification's macro figures for IR to the macros' own Liberty
  power (5.7 mW for each bank macro), so the bank macros count 6.9 mW each
  and 140 mW in all; the grid was sized for that.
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
