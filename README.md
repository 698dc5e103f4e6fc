# Sialkot-LDPC

`ldpc_dec` is the spatially coupled LDPC window decoder of one carrier of the
backhaul modem. It combines retransmitted positions with their stored copies
and decodes a rate-3/4 protograph chain (coupling memory 2, 12 columns, lifting
192) with layered offset min-sum over a four-position window, 64 check-node
lanes and 23 SRAM macros. It is a flat ASAP7 block clocked at 1.0625 GHz
(941 ps), and the modem holds four instances of it.

![Placed ldpc_dec](runs/layout.png)

This is the trial netlist: the full design, its bench and model, and the flow
through scan and placement. It is **not signed off**: clock tree, routing, GDS
and the full sign-off run are still to come.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1,296 cycles a position at 64 lanes | 1,296 cycles, 64 lanes | bench `workload` |
| Read latency | at most 6 cycles | 5 cycles | `make latency` |
| Write latency | at most 5 cycles | 4 cycles | `make latency` |
| Cells | about 50,500 planned, 150,000 allowed | see below | synthesis |
| Clock | 941 ps at SS, 0.63 V, 100 C | placed WNS, see below | placement |
| Outline | L, northeast quarter empty | see below | floorplan |
| SLVT share | at most 32% | see below | synthesis |
| Static IR drop | 1% per rail in the block | not run yet | |
| Sign-off | SIGNOFF PASS | function groups only | CI |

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
