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

**The design is not signed off.** The table below gives each target of the
specification against what has been measured, and
[signoff/pending](signoff/pending) lists every open item with its figure.

![Placed top: four partitions on the south edge, the SRAM row above](doc/images/hau_placed.png)

## Targets and results

Each figure names the commit of the design it was measured on and the run
that made it. "Sign-off" runs are `signoff run signoff/NAME.toml`; flow
runs are recorded in [runs/runs.rst](runs/runs.rst). SRAM timing rests on
a typical-only model, so every figure that depends on the SRAMs is an
estimate.

RESULTS_TABLE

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
