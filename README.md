# Sialkot-LDPC

`ldpc_dec` is the spatially coupled LDPC window decoder of one carrier of the
backhaul modem. It combines retransmitted positions with their stored copies
and decodes a rate-3/4 protograph chain (coupling memory 2, 12 columns, lifting
192) with layered offset min-sum over a four-position window, 64 check-node
lanes and 23 SRAM macros. It is a flat ASAP7 block clocked at 1.0625 GHz
(941 ps), and the modem holds four instances of it.

![Placed ldpc_dec](runs/ldpc_dec_placed.png)

This is the trial netlist: the full design, its bench and model, and the flow
through scan and placement. It is **not signed off**: clock tree, routing, GDS
and the full sign-off run are still to come.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1,296 cycles a position at 64 lanes | 1,296 cycles, 64 lanes | bench `workload` |
| Read latency | at most 6 cycles | 5 cycles (simulation) | `make latency` |
| Write latency | at most 5 cycles | 4 cycles (simulation) | `make latency` |
| Cells | about 50,500 planned, 150,000 allowed | 100,639 synthesized, 99,044 placed | run 5, `runs/runs.rst` |
| Clock, SS with OCV | 941 ps | placed WNS -4.3 ps, TNS -31.2 ps (ideal clock); -162.3 ps with global-route parasitics | run 5 |
| Outline | L, northeast quarter empty, 46% at start | 282 x 282 um box, L of 59,643 um2, 47.3% placed | run 5 |
| Routing estimate | no overflow | 17.7% of resources, overflow 0 | run 5 |
| SLVT share | at most 32% of cells | 15.8% | run 5 |
| Static IR drop | 1% per rail in the block | not run yet | |
| Hold, clock tree, routing, DRC, LVS | clean | not run yet | |
| Sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; the rest not run | CI |

The cell count is about twice the plan's estimate, mostly in the lanes (750
cells each against 240 planned), while the cell area (16,668 um2 placed) is
1.7 times what the plan allowed for. The outline was sized from the first
synthesis at 46% utilization of the L (`runs/first_synthesis.rst`). Timing is
estimated with ideal clocks: the worst paths are the controller's broadcasts
to the 64 lanes and the forward shifter's macro select
(`runs/placement.rst`).

Figures above come from the runs named, all on the commit that adds them.

## Using it

You need the tools of this machine's image: Yosys (with `read_slang`),
Verilator, Icarus Verilog, OpenROAD, Python 3 with NumPy, and the `signoff`
command, which is the project's sign-off. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`.

The test command is

    make test

It runs the model's tests, the unit benches, the latency simulation and the
four-state reset simulation. `make place` builds the design through detailed
placement into `build/ldpc_dec/`, and
`signoff run signoff/ldpc_dec.toml --only lock,design,bench` runs the bench
under the sign-off tool.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/` | the top-level testbench, unit benches and SRAM models |
| `model/` | the bit-true Python model and its tests |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis and the OpenROAD flow |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, review table |
| `runs/` | run table and records |

## Open items and known weaknesses

- Not signed off. The clock tree, routing, GDS and the whole `signoff` run
  are not built yet, so hold, IR drop, DRC, LVS, equivalence and gate-level
  simulation are unchecked.
- With global-route parasitics the placed design misses 941 ps by 162.3 ps.
  The worst paths are the controller's broadcasts to the 64 lanes
  (`upd_last`, `edge_col`) and the forward shifter's macro select
  (`runs/ldpc_dec_placed_grt_timing.txt`). Both need replicated registers.
- An edge to a retired position carries `Q = P`, which holds the check's own
  last message. The model measures a frame error rate of 0.115 against 0.070
  for the exact message at 4.0 dB (review item S2, open).
- A position with all four columns of one coupling pattern inverted meets
  every check, so the verdict cannot see it (review item S5, open). The model
  saw it at the last position of a frame only.
- The mutation run passes its bars, but these mutants survive: the posterior
  and record macros' read enables stuck at 1 (they only save power), the
  store's age limit (511 positions, far beyond a bench run), the lane's
  initial minimum of 63 turned into 62 (no output changes), and the busy
  terms and the controller's wait condition, whose timing the bench does not
  pin down.
- The floorplan check also reported `pin_order` on a copy with one macro moved
  into the notch, where no pin had moved (`runs/floorplan_check.rst`).
