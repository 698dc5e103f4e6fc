# Sialkot-LDPC

`ldpc_dec` is the spatially coupled LDPC window decoder of one carrier of the
backhaul modem. It combines retransmitted positions with their stored copies
and decodes a rate-3/4 protograph chain (coupling memory 2, 12 columns, lifting
192) with layered offset min-sum over a four-position window, 64 check-node
lanes and 23 SRAM macros. It is a flat ASAP7 block clocked at 1.0625 GHz
(941 ps), and the modem holds four instances of it.

![Routed ldpc_dec](runs/ldpc_dec_routed.png)

The block is signed off: run 26 gives **SIGNOFF PASS** (29 checks pass)
on commit ea32ec0, the current RTL, constraints, lock and flow, and every
own check of `make signoff` passes at every corner, so `make signoff` exits
0. Run 26 is one `make signoff` of commit ea32ec0 in a clean checkout
whose build folder held the stage databases of run 24, one whole `make
signoff` of the same RTL and constraints from an empty build folder. Commit
ea32ec0 changes the clock tree stage and leaves the stage keys (the hash of
each stage's inputs) of synthesis, floorplan, power grid and placement
equal to run 24's, so run 26 rebuilt from the clock tree on. The commits
after ea32ec0 change no stage input, only records and documents. Every run
and its record are listed in `runs/runs.rst`.

## Targets and results

Sign-off figures are run 26's (`signoff run --record`, commit ea32ec0,
`runs/signoff.csv`), unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1,296 cycles a position at 64 lanes | 1,296 cycles, 64 lanes | bench `workload`, run 26 sign-off |
| Read latency | at most 6 register stages | 5 in simulation, 5 on the routed design (worst stage slack 48.1 ps) | `make latency`, `make check-latency-timing`, run 26 |
| Write latency | at most 5 register stages | 4 in simulation, 4 on the routed design (worst stage slack 302.8 ps) | same |
| Cells | about 50,500 planned, 150,000 allowed | 100,087 synthesized, 112,628 placed and routed | run 26 |
| Setup, 941 ps, SS, 5% OCV | met | met: +5.5 ps at SS, +130.3 ps at TT, +169.1 ps at FF | run 26 sign-off |
| Hold, every corner | met | met: +15.8 ps at SS, +9.9 ps at TT, +3.0 ps at FF | run 26 sign-off |
| Slew and capacitance | Liberty's limits | met: worst slew 0.298 ns at SS (0.32 allowed), worst capacitance 20.9 fF at FF (23.04) | run 26 sign-off |
| Clock pin slew at TT | at most 60 ps | met: 49.4 ps worst of 23,625 (`u_rev.bank_data[411]`) | run 26 sign-off |
| Port register skew | within 47.05 ps of the mean at SS | met: 36.5 ps at SS, 34.0 ps at TT, 34.5 ps at FF (`u_out.do_data[4]` at each), 0 of 202 over | run 26 sign-off |
| Clock tree targets (own check) | specification, section Clock tree | met at every corner: clock pin slew 54.0 / 49.4 / 48.0 ps at SS / TT / FF against 75 / 54 / 50 (`u_rev.bank_data[411]` at each), insertion 427.3 / 334.5 / 283.1 ps against 520 / 420 / 360, flop skew 122.5 / 102.1 / 93.4 ps against 130 / 110 / 100, port spread 36.5 / 34.0 / 34.5 ps against 40 | run 26, `make check-clock-tree` |
| Outline | L, northeast quarter empty, 46% at start | 282 x 282 um box, L of 59,643 um2, 47.5% after detailed placement, 50.1% after global routing | run 26 (placement from run 24) |
| Routing | M1 to M7, clean | 0 violations, 913,337 um of wire, 1,276,061 vias | run 26 sign-off |
| DRC, LVS | no class beyond a stock block's | pass | run 26 sign-off |
| Static IR drop | at most 1% per rail in the block | met: 0.746% on VSS, 0.759% on VDD | run 26 sign-off |
| Power | (reported) | 235.1 mW at TT on the workload, macros as their Liberty states plus the specification's IR figures (estimate) | run 26 sign-off |
| SLVT share | at most 32% of cells | 13.30% (14,979 of 112,628 cells) | run 26, `make check-slvt` |
| Equivalence, gate-level simulation | pass | pass (23,625 registers proved, 24 runs on both netlists) | run 26 sign-off |
| Coverage | 90% of lines and branches | 99.47% of lines, 99.25% of branches | run 26 sign-off |
| Mutants | 85% of all, 70% of control | 93.3% and 95.0% | run 26 sign-off |
| Scan | 16 chains, every flop | 16 chains of 1,476 or 1,477 flops, each flushed exactly on the final netlist | run 26, `make scan-sim` |
| Hand-off views and drop-in | four instances drop in unchanged | 24 views built; drop-in passed (four instances R0/MX, notch, overlap, pin access, M9 grid, port timing of 6 abstracts within 5 ps); the obstructed-notch copy is refused | run 26, `make views dropin` |
| Outline goals of the lock | die_width_um and die_height_um at most 282 um | met: 282 and 282 um | run 26 sign-off |
| Reset entry | no port transfers while the logic behind it is in reset | no transfer or report at edge 5 of a reset, `dm_ready` at 1 from edge 5 after the release (bench `reset_entry`, which fails on the RTL before the change, and passes on the final netlist) | run 26 sign-off |
| `scan_en` in the shift mode | timed at 100 MHz, setup and hold met at every corner | met: setup from `scan_en` +6,524.9 / +6,721.4 / +6,831.5 ps at SS / TT / FF; hold of the shift mode, `scan_en`'s paths included, +15.8 / +9.9 / +3.0 ps | run 26 sign-off |
| Whole `make signoff` from an empty build folder | (time and memory recorded) | current design: run 24 took 13.6 min from an empty build folder to the end of placement, and run 26 took 4 h 21.2 min from there to the end of `make signoff`, which exited 0 (detailed routing 127.4 min on 8 threads, largest process 42.8 GB) | runs 24, 26 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks pass) | run 26, commit ea32ec0 |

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
| Utilization of the L routed | 50.1% (18,340 um2 of cells and taps by the flow's count at global routing, fill left out, run 26) |

The last RTL changes before the freeze copy the broadcast registers (lane
controls, shifter selects, reset, record row select) so that each copy drives
one group of lanes, and select the reverse shifter's input on the live flag.
Each is recorded with the run that called for it in `runs/broadcast_copies.rst`
and described in the specification, section Units.

One RTL change came after the freeze, at commit 8aa18cf, for a port that
transferred while the logic behind it was in reset: `dm_ready`, `do_valid`
and `arq_valid` clear one edge ahead of the units' reset, and `arq_tag` and
`arq_fail` load only with a report that `arq_valid` shows
(`runs/reset_entry.rst`).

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
| `make gds` | the clock tree, routing, the routed ECO, fill and GDS, into `build/ldpc_dec/` (2.7 to 4.2 hours on 8 threads; detailed routing took 95 to 160 min in runs 20 to 26 and peaks at 42 to 43 GB, so never run two at once) |
| `make eco` | the routed timing ECO alone: extraction, threshold swaps for the port registers' clocks, setup, hold and slew, delay cells for hold where no swap reaches (their nets routed again), extracted timing |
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

- The routed ECO session's own summary after its hold repair read setup
  at -640.9 ps at SS and -397.2 ps at FF in run 25, while the same report's
  worst path (+5.6 ps) and failing endpoint count (0) and the check stage's
  fresh extraction (+5.6 ps at SS, +3.0 ps at FF) agreed with the sign-off
  command. In run 26, whose hold repair made no trial swap, the summary
  agrees with the path report (+5.5 ps at SS). The cause of the wrong
  figure is not known; a trial swap that is undone swaps a cell twice in
  one session. No step of the ECO decides on that figure.
- Margins stay thin: setup +5.5 ps at SS (`u_ctrl.rec_row[4]` to the
  record macro's `wd_in[84]`), hold +3.0 ps at FF, worst slew 0.298 ns
  against 0.32 at SS, clock pin slew 48.0 ps at FF against the own 50 ps,
  port spread 36.5 ps at SS against the own 40 ps. Global routing of run
  26 ended at -10.5 ps of setup, routing took it to -17.9 ps on the flow's
  extraction, and the routed ECO's threshold swaps closed it.
- The routed ECO can add hold delay cells where no swap reaches and route
  their nets, repeating a routing attempt that stops on a pin without
  access point (DRT-1231) with that pin's net routed again, as the sign-off
  command's notes on closing advise. Runs 21, 22, 25 and 26 needed no
  delay cell. On run 15's database (two cells) the retry mended the pin that had
  stopped the first attempt, but the router then worked over the whole die
  at 43 GB, more than 20 minutes an iteration, with 417 and 413 violations
  after its first two iterations, and stopped on another pin; the trial
  was ended to free the memory for run 21 (`runs/routing.rst`). Run 24
  needed four delay cells, and the router again worked over the whole
  die: 31 min and 413 violations after its first iteration, and 43.9 GB in
  its second, where the out-of-memory killer ended it as a second process
  started. The hold swaps now slow a cell with less than 40 ps of setup
  slack on trial, which closed run 24's four paths without delay cells in
  run 25. The delay-cell path is a fallback that has not been shown to
  finish, and on this machine it needs the whole memory to itself.
- The flow repairs hold on `scan_en`'s paths under the functional
  constraints with `scan_en` released, which give it the same minimum input
  delay and hold uncertainty as the shift mode; the sign-off command times
  them in the shift mode.
- Detailed routing runs on 8 threads (41.8 to 42.0 GB at its peak; 102 min
  in run 22, 160 min in run 24, 127 min in run 26); on 12 it took 44.3 GB
  and 69 min (run 19). The saving in memory is small, and nothing of size
  may run beside it either way.
- Static IR drop (0.746% and 0.759%) is met. Note that the sign-off command
  adds the specification's macro figures for IR to the macros' own Liberty
  power (5.7 mW for each bank macro), so the bank macros count 6.9 mW each
  and 140 mW in all; the grid was sized for that.
- The lanes' own record finish (`upd_last` registered in each lane from
  `old_take`, the RTL change that the routed report asked for) was made,
  proved equal to the controller's copies wherever the lane clock runs, read
  against the requirements and run whole as run 23. It was not taken: run
  23's sign-off failed on one capacitance pin (23.59 fF against 23.04, a
  net that the routed ECO's threshold swaps cannot mend) and its tree came
  out later and wider (clock pin slew 52.6 ps at TT against 42.9, and the
  own clock tree check missed at FF), for 1 ps more setup. The change is kept as `runs/lane_record_finish.patch`,
  which applies at commit 64b68b4 and is outside the build and CI
  (`runs/broadcast_copies.rst`). The finer clock gating was not made.
- A one-hot copy of the output unit's part select for each column was made,
  proved equal to the binary select and passed the benches, mutants and
  coverage, but was not taken: on its placement the global router stopped
  in the setup repair (GRT-0229, an edge usage that wrapped below zero),
  `do_ready`'s paths to the 54 new registers became the worst at global
  route (-17.0 ps against -7.6 ps), and the tree stage moved 17 of the new
  port registers onto a branch net, leaving 31 clock pins at up to 164 ps
  of slew (`runs/broadcast_copies.rst`).
- The tree stage now holds the port register move to 60 ps of slew on the
  net it moves onto, and buffers a flop that the tree builder hung straight
  on a branch net; both were found on run 23's placement, and runs 24 to
  26 were built with them. The 60 ps limit is too loose for the
  fast corner: in run 23 the registers it let onto the input beat clock's
  upper nets ended at up to 52.0 ps at FF, over the own 50 ps on 13 pins.
- The floorplan check counted scan flops in the LVT flavour only, so a scan
  flop that the routed ECO slowed to RVT broke its chain trace in run 23;
  it now counts every flavour and passes on runs 22, 23, 25 and 26.
- The detailed placement stage gave two different databases from the same
  global placement in two builds of run 23 (HPWL 782,066.0 and 782,065.7
  um); the cause is not known. Whole runs 21 and 22 gave equal databases
  in their first five stages.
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
  sampling), and 203,889 markers in 18 rules that stock blocks also break
  are not judged (run 26). The SRAM macros have no layout and are black boxes in DRC and LVS.
- Figures that involve the SRAMs (their timing arcs, power and IR drop) rest
  on typical-only views and are estimates.
