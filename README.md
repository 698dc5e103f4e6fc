# Sialkot-LDPC

`ldpc_dec` is the spatially coupled LDPC window decoder of one carrier of the
backhaul modem. It combines retransmitted positions with their stored copies
and decodes a rate-3/4 protograph chain (coupling memory 2, 12 columns, lifting
192) with layered offset min-sum over a four-position window, 64 check-node
lanes and 23 SRAM macros. It is a flat ASAP7 block clocked at 1.0625 GHz
(941 ps), and the modem holds four instances of it.

![Routed ldpc_dec](runs/ldpc_dec_routed.png)

The block has been taken to GDS and through a whole sign-off run once (run
13). It is **not signed off**: the sign-off command gave SIGNOFF FAIL, with 25 checks passed and setup, hold, electrical, clock slew and port skew, IR drop and the figure record failed (`runs/signoff.rst`). The own checks of `make signoff` passed on the same database, run one by one; `make signoff` as a whole, from a clean checkout, has not been run. Every miss is listed in
`signoff/pending` with its figure and below under open items.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1,296 cycles a position at 64 lanes | 1,296 cycles, 64 lanes | bench `workload` |
| Read latency | at most 6 register stages | 5 in simulation, 5 on the routed design (worst stage slack 228 ps) | `make latency`, run 13 |
| Write latency | at most 5 register stages | 4 in simulation, 4 on the routed design (worst stage slack 268 ps) | `make latency`, run 13 |
| Cells | about 50,500 planned, 150,000 allowed | 100,071 synthesized, 106,291 routed (7,862 taps and 818,055 fillers apart) | run 13 |
| Setup, 941 ps, SS, 5% OCV | met | -39.2 ps on 42 endpoints (TNS -771 ps); TT met by 128.6 ps | run 13, sign-off |
| Hold, TT and FF | met | -14.0 ps at TT (1 endpoint), -32.6 ps at FF (6 endpoints), all shift paths in the reverse shifter | run 13, sign-off |
| Slew and capacitance | Liberty's limits | 153 pins over 0.32 ns at SS (worst 0.456 ns), 32 at FF; one pin 0.06 fF over at FF | run 13, sign-off |
| Clock pin slew at TT | at most 60 ps | 109 ps, 77 of 23,625 pins over | run 13, sign-off |
| Port register skew | within 47 ps of the mean | 50.0 ps at SS (2 of 202 registers over), 43 ps at TT, 40 ps at FF | run 13, sign-off |
| Insertion delay and skew at the flops (own check) | no budget stated | SS 351 to 474 ps (skew 123), TT 275 to 383 ps (108), FF 233 to 333 ps (100) | run 13, `runs/ldpc_dec_clock_tree.txt` |
| Outline | L, northeast quarter empty, 46% at start | 282 x 282 um box, L of 59,643 um2, 46.1% at floorplan, 49.4% routed | run 13 |
| Routing | M1 to M7, clean | 0 router markers, 872,093 um of wire, 1,194,189 vias | run 13 |
| DRC, LVS | no class beyond a stock block's | pass (DRC on 169 of 841 windows) | run 13, sign-off |
| Static IR drop | at most 1% per rail in the block | 2.99% on VSS, 2.56% on VDD | run 13, sign-off |
| Power | (reported) | 229.2 mW at TT on the workload, macros as their Liberty states (estimate) | run 13, sign-off |
| SLVT share | at most 32% of cells | 13.9% | run 13, `make check-slvt` |
| Equivalence, gate-level simulation | pass | pass (23,625 registers proved, 24 runs on both netlists) | run 13, sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | sign-off |
| Mutants | 85% of all, 70% of control | 86.7% and 70.0% | sign-off |
| Scan | 16 chains, every flop | 16 chains of 1,476 or 1,477 flops, each flushed exactly | run 13, `make scan-sim` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; ir, slack, clocks, electrical and record fail | run 13, sign-off |

Figures come from the runs named (`runs/runs.rst`), on the commit that adds
them. Timing figures rest on the SRAMs' typical-only Liberty views (with a 10%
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
| `make gds` | the clock tree, routing, fill and GDS, into `build/ldpc_dec/` (about 2.5 hours on 8 and 12 threads, 40 GB at the peak) |
| `make eco` | the timing ECO on the routed database; it does not route clean yet and is not part of `make gds` |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/ldpc_dec.toml` and the own checks below |
| `make scan-sim` | flushes a pattern through all 16 scan chains of the final netlist |
| `make check-slvt`, `check-clock-tree`, `check-latency-timing`, `check-floorplan` | SLVT share, clock tree at every corner, register stages of the read and write paths, floorplan and scan targets |

`make signoff` runs the sign-off command and these own checks: the scan shift
simulation, the four-state reset simulation (`make xcheck`), the latency
simulation (`make latency`) and its count by timing, the SLVT share, the
clock tree at every corner, and the floorplan check with the utilization of
the L. It fails where any of them fails.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/` | the top-level testbench, unit benches, scan simulation targets and SRAM models |
| `model/` | the bit-true Python model and its tests |
| `tests/` | bench vectors written by `model/gen_cases.py`, and fault patches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis and the OpenROAD flow, one file a stage |
| `scripts/` | own checks, the GDS stream and `make signoff` |
| `signoff/` | sign-off configuration, limits and the pending list |
| `doc/` | specification, interface, review table |
| `runs/` | run table, records, pictures and report excerpts |

## Open items and known weaknesses

Every sign-off miss of run 13 stands in `signoff/pending` with its figure.

- Setup misses by 39.2 ps at SS on 42 endpoints, and hold by 32.6 ps at FF on
  6 shift paths. Slew is over Liberty's 0.32 ns on 153 pins at SS. These are
  meant for the routed ECO (`make eco`), which repairs them in a scripted
  stage but whose detailed routing still fails (1.6 million markers, out of
  memory at 47 GB). It is kept out of the chain to the GDS until it routes
  clean (`runs/routing.rst`).
- Clock pin slew reaches 109 ps at TT against 60 ps on 77 lane flops, and two
  bank write data registers lie 50.0 ps from the mean arrival against 47 ps.
  Both come from the tree's leaf clusters of 30 sinks within 80 um, which
  halved the hold repair (`runs/clock_tree.rst`). Smaller clusters for the
  lanes, or one clock gate for each pair of lanes, are the next step.
- Static IR drop is 2.99% on VSS and 2.56% on VDD against 1% (review item
  R10). The grid was laid out before the power (229 mW at TT) was known, and
  needs denser M5 to M7 straps over the lanes.
- An edge to a retired position carries `Q = P`, which holds the check's own
  last message. The model measures a frame error rate of 0.115 against 0.070
  for the exact message at 4.0 dB (review item S2, open).
- A position with all four columns of one coupling pattern inverted meets
  every check, so the verdict cannot see it (review item S5, open). The model
  saw it at the last position of a frame only.
- The timing abstract and integration notes for the modem (review item R9)
  are not written yet.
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
- The sign-off DRC ran on 169 of the die's 841 windows (the command's own
  sampling), and 97,144 markers in rules that stock blocks also break are not
  judged. The SRAM macros have no layout and are black boxes in DRC and LVS.
- Figures that involve the SRAMs (their timing arcs, power and IR drop) rest
  on typical-only views and are estimates.
