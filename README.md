# Ankobra-HAU

Ankobra-HAU is the coherent host attach unit of a server-attached
accelerator die, in ASAP7. The engines issue read and write commands of one
to four 128-byte lines on 32 contexts. The unit splits them into lines,
tags each line with one of 256 slots, spreads the lines over four link
ports and returns read data and write completions in per-context order. The
host answers every line out of order with done, retry or page fault.

The top `hau` (clk_core, 1.0625 GHz) holds the engine side, the line
tables, a 32 KB response buffer and the tag and link tables in eleven SRAMs,
and the register port. Four copies of the hardened partition `hau_port`
(rx_clk and tx_clk, 1.0 GHz) hold the link ports along the south edge.

**The design is not signed off.** The partition `hau_port` passed a whole
sign-off run (SIGNOFF PASS, run 008 at commit 5db5bae); the top's whole run
has not finished. The table below gives each target of the
specification against what has been measured, and
[signoff/pending](signoff/pending) lists every open item with its figure.

![Routed top, run 006: the four partitions on the south edge](doc/images/hau_routed.png)

## Targets and results

Each figure names the commit of the design it was measured on and the run
that made it. "Sign-off" runs are `signoff run signoff/NAME.toml`; flow
runs are recorded in [runs/runs.rst](runs/runs.rst). SRAM timing rests on
a typical-only model, so every figure that depends on the SRAMs is an
estimate.

The results of the partition are given first, then those of the top.

| Target | Limit | hau_port | hau | Commit, run |
|---|---|---|---|---|
| Setup slack, clk_core at SS, 941 ps | >= 0 | +79.3 ps routed (run 008) | +63.8 ps routed (flow and sign-off slack pass), +59.9 ps flat | b48aaf3 sign-off run 005; 711ab8a run 006, 9ffbc1b run 007 |
| Hold slack, FF | >= 0 | +7.1 ps (run 008) | +10.6 ps (run 006), +12.8 ps flat (run 007) | as above |
| clk_core insertion, flat with late derate | <= 595 ps | | 476.0 ps | 9ffbc1b, `make clock_report DESIGN=hau`, run 007 |
| clk_core skew, flat | <= 100 ps | | 95.2 ps | as above |
| rx_clk insertion, pin to capture flop | <= 120 ps | 101 to 107 ps | 71.5 ps | b48aaf3 run 005 (flow report); 9ffbc1b run 007 |
| rx_clk skew in a lane group / across a port | <= 20 / 40 ps | 0.4 / 5.4 ps | 0.3 / 4.1 ps | b48aaf3 run 005; 9ffbc1b run 007 |
| TX pin spread in a lane group / across a port | <= 40 / 100 ps | 3.3 / 20.6 ps | 20.3 / 31.9 ps | b48aaf3 run 005; 9ffbc1b run 007 |
| Static IR drop per rail | <= 1.0% (partition), 2.0% (top) | 0.28% (run 005; passes in run 008) | not reported | b48aaf3 sign-off run 005; the top's run 006 stopped before its IR check |
| SLVT share of cells | <= 35% | 0.5% | 9.7% | b48aaf3 run 005; 99477b3 run 002 (`make slvt`) |
| Utilization | 58% / 52% | 58.0% placed, 68% routed | 55.9% placed | 1534d18 run 001; 99477b3 run 002 |
| Cells | 22,000 / 17,000 planned | 16,134 synthesized, 23,533 placed | 38,806 own logic synthesized | 272bf6a first synthesis; 7d9e3c3 |
| RX to engine latency, line next in order | <= 16 core cycles | | 14 | b78252d, bench run `+test=latency` |
| Read command accept to first TX beat | <= 13 core cycles | | 10 | as above |
| Link cycles per line on each port | <= 18 | | 18.00 | b78252d, bench run `+test=workload` |
| Core cycles per line on the read return | <= 4 | | 4.00 | as above |
| Mutants caught, all / control | >= 85% / 70% | 27 of 30 / 16 of 20 | 26 of 30 / 15 of 20 | 711ab8a, CI run of `make ci` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | not reached: run 006 stopped in DRC, with gatesim and electrical failed | 5db5bae run 008 ([excerpt](signoff/reports/hau_port_run008.txt)); 711ab8a run 006 ([excerpt](signoff/reports/hau_run006.txt)) |

REPLAY_DEPTH is 20, the value within 8 to 20 that brings the partition
nearest its planned 22,000 cells at the first synthesis (14,708 cells at 8,
15,888 at 16 and 16,119 at 20). The top's own logic is more than twice the
plan's 17,000 cells, mostly in the per-slot state table and its lookups.

## RTL freeze

The RTL is frozen at commit 43a9676, whose last change makes a port send
its ack again when it drops a duplicate response (specification section
7.5, testbench scenario lost_ack_and_nak). From then on the sign-off
command's coverage check runs in CI at both levels, and a later change to
rtl/ needs a reason from a report, a review finding or a failing test,
named in its commit message.

## Build

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off; only its verdict SIGNOFF PASS counts as signed
off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts, and Rumur for the protocol
models. The test command is

    bash .ci/run

which runs `make ci`: the sign-off command's lock, design, bench and mutant
checks at both levels, the partition's flow through placement with the
placed-design, floorplan and equivalence checks, and the early sign-off
runs of both levels. The main targets are given below. `DESIGN` is
`hau_port` (default) or `hau`.

| Target | Result |
|---|---|
| `make synth floorplan pdn scan place` | Stages up to placement, in build/DESIGN |
| `make tree cts route finish gds views` | Clock trees, routing, GDS and the partition's views |
| `make check_place check_floorplan equiv` | Placed-design checks and equivalence |
| `make scan_sim reset_sim slvt utilization clock_report flat_timing` | The project's own checks |
| `make signoff` | Every level to GDS, the sign-off command and the own checks |
| `make model` | Murphi models of the line protocol and the response pipeline |
| `make ci` | What CI runs |

build/ should be a link to a cache folder, made by hand, so that a clean
checkout starts empty.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification
- [doc/interface.rst](doc/interface.rst): ports and registers as seen from outside
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, pin plan and power grid of the top
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/runs.rst](runs/runs.rst): layout runs and their records
