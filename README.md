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

![Placed top, release run 017: SRAMs, the four partitions on the south edge, cells and pin groups](doc/images/hau_small.png)

**Release 1.0, commit f0c7fde, rebuilt from 13662ec.** Both levels are signed off. One
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of f0c7fde, with
build/ a link to an empty folder, gave SIGNOFF PASS with the sign-off
command's release bars and nothing open: the partition `hau_port` in run 016
and the top `hau` in run 017. Every own check of that make passed, and
[signoff/pending](signoff/pending) is empty. `make handoff` then wrote the
hand-off from the same build: the views, netlists, parasitics and
stand-alone constraints of both levels, the views' accuracy, the lane-group
and latency tables and a manifest. [doc/release.rst](doc/release.rst) gives
what 1.0 contains, the runs behind it and its known limits, and
[doc/integration.rst](doc/integration.rst) is the integrator's guide. The
commits after f0c7fde add one testbench scenario, which catches one more of
the top's mutants, and documents. No RTL, constraint or layout script has
changed since the release commit.

## Targets and results

Every figure below is from the release make, run 016 for the partition and
run 017 for the top ([runs/016_release.rst](runs/016_release.rst)), on
commit f0c7fde. "Sign-off" is the sign-off command's check of that name;
the other rows are the project's own scripts in the same make. SRAM timing
rests on a typical-only model, so every figure that depends on the SRAMs is
an estimate.

| Target | Limit | hau_port, run 016 | hau, run 017 | Source |
|---|---|---|---|---|
| Setup slack at SS, worst path (clk_core 941 ps) | >= 0 | +95.3 ps | +51.5 ps | sign-off slack check |
| Hold slack at FF, worst path | >= 0 | +11.6 ps | +13.7 ps | sign-off slack check |
| Setup SS / hold FF across the hierarchy, flat | >= 0 | | +62.5 ps / +12.9 ps | `make flat_timing` |
| clk_core insertion, flat with late derate, SS | <= 595 ps | 226.3 ps (own registers) | 439.3 ps | `make clock_report` |
| clk_core skew, flat, SS | <= 100 ps | 29.7 ps | 52.6 ps | as above |
| SRAM clock pins in the flops' arrival band | | | 13 of 13 (387.7 to 424.3 ps, flops 386.8 to 439.3 ps) | as above |
| rx_clk insertion, pin to capture flop | <= 120 ps | 89.5 ps | 88.1 ps | as above |
| rx_clk skew in a lane group / across a port | <= 20 / 40 ps | 0.1 / 4.5 ps | 0.2 / 4.2 ps | as above |
| TX pin spread in a lane group / across a port | <= 40 / 100 ps | 5.2 / 10.4 ps | 5.7 / 14.7 ps | as above |
| Static IR drop per rail, VDD / VSS | <= 1.0% (partition), 2.0% (top) | 0.21% / 0.21% | 1.63% / 1.59% | sign-off ir check |
| SLVT share of cells | <= 35% | 3.0% | 5.3% (partitions included) | `make slvt` |
| Utilization (doc/floorplan.rst, section 9) | 58% +-2 placed / 52% +-1 synthesized | 59.8% | 51.2% | `make utilization` |
| Die area | 6,900 to 7,250 / 88,000 to 92,000 um2 | 7,022.7 um2 | 91,889 um2 | sign-off goals check |
| Cells at synthesis | ceiling 32,000 / 80,000 | 16,143 | 38,892 own cells | sign-off size check |
| RX to engine latency, line next in order | <= 16 core cycles | | 14 | sign-off goals, bench run `+test=latency` |
| Read command accept to first TX beat | <= 13 core cycles | | 10 | as above |
| Link cycles per line on each port | <= 18 | | 18.00 | sign-off goals, bench run `+test=workload` |
| Core cycles per line on the read return | <= 4 | | 4.00 | as above |
| Line / branch coverage | >= 90% | 99.4% / 99.5% | 99.5% / 99.2% | sign-off coverage check |
| Mutants caught, all / control | >= 85% / 70% | 28 of 30 / 18 of 20 | 27 of 30 / 17 of 20 | sign-off mutants check |
| Hand-off SDC against the source constraints, every endpoint | within 1 ps | 0.001 ps | 0.001 ps | `make sta_compare`, hand-off of runs 016 and 017 |
| Partition views against flat timing, 64 boundary figures | view at most 5 ps optimistic | | 1.3 ps at most (u_port3, scan_out[72], shift at FF) | `make view_accuracy`, as above |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS ([excerpt](signoff/reports/hau_port_run016.txt)) | SIGNOFF PASS ([excerpt](signoff/reports/hau_run017.txt)) | |

The mutant check of CI on commit 3e7cb0a, with the scenario added after the
release, catches 27 of 30 and 18 of 20 of the top's mutants, and 28 of 30
and 18 of 20 of the partition's.

## Closed and open

Closed at 1.0: every requirement that the sign-off command judges, at both
levels, with the release bars; the project's own checks of make signoff;
the hand-off with its stand-alone constraints, views and tables. Open, and
described in doc/release.rst, section 4:

- The hand-off SDC reproduces the open timer's reading of the source
  constraints within 0.01 ps, but not the router's own timer. That timer
  reads an output delay from a reference register otherwise at hold, and
  gives the top's worst hold in shift mode at FF as +6.7 ps at tx_start_3,
  where the hand-off SDC reads +40.4 ps (doc/integration.rst, section 9.2).
- The SRAMs have typical-only timing views and no layout, so SRAM timing,
  power and IR drop are estimates, and DRC and LVS take the SRAMs by their
  LEF pins.
- DRC runs on a sample of windows, and LVS traces metal without device
  extraction, since the kit has no LVS deck.
- Ten mutants survived the release runs, four of the partition and six of
  the top. A scenario added after the release catches one of the top's
  (mutant 95), and the coverage notes, sections 6 and 7, give the reason
  that no scenario catches the other nine.

REPLAY_DEPTH is 20, the value within 8 to 20 that brings the partition
nearest its first planned 22,000 cells at the first synthesis (14,708 cells
at 8, 15,888 at 16 and 16,119 at 20). The plan's sizes were corrected to
the synthesized counts at the frozen RTL, and the specification (section
1.1) gives the cells of each unit.

## RTL freeze

The RTL was frozen at commit 43a9676. Two changes followed, each with its
reason in its commit message: delivery sends a fault notice ahead of a line
that it has taken but not started (the failing bench run notice_order,
specification section 5.5), and the link table's append queue has the one
entry that it ever uses (code coverage, specification section 8). The
sign-off command's coverage check runs in CI at both levels, and a later
change to rtl/ needs a reason from a report, a review finding or a failing
test, named in its commit message.

## Build

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off; only its verdict SIGNOFF PASS counts as signed
off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD with its timer `sta`, Yosys,
Verilator, KLayout, ImageMagick (pictures only), the ASAP7 platform of
OpenROAD-flow-scripts, and Rumur for the protocol models. The test command
is

    bash .ci/run

which runs `make ci`: side by side, the sign-off command's lock, design,
bench, coverage and mutant checks at each level, the bench with assertions
on, and the partition's flow through placement with the placed-design,
floorplan and equivalence checks and their failing cases, followed by the
early sign-off runs of both levels. A dry run of .ci/run on a clean clone
of commit 3e7cb0a, with an empty environment and build/ empty, passed in
11.5 minutes. The main targets are given below. `DESIGN` is `hau_port`
(default) or `hau`.

| Target | Result |
|---|---|
| `make synth floorplan pdn scan place` | Stages up to placement, in build/DESIGN |
| `make tree cts route finish gds views` | Clock trees, routing, GDS and the views |
| `make check_place check_floorplan equiv` | Placed-design checks and equivalence |
| `make scan_sim reset_sim slvt utilization clock_report flat_timing cell_classes` | The project's own checks and reports |
| `make bench_assert` | Every bench run with the RTL's assertions on |
| `make signoff` | Every level to GDS, the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` or `--release` |
| `make handoff` | Views, stand-alone SDC, lane-group and latency tables and a manifest in build/handoff |
| `make pictures` | The placement pictures in doc/images |
| `make model` | Murphi models of the line protocol and the response pipeline |
| `make ci` | What CI runs |

build/ should be a link to a cache folder, made by hand, so that a clean
checkout starts empty.

## Rebuild and hand-off

Runs 016 and 017 ran on commit f0c7fde. Release 1.0 is rebuilt and handed
off from a fresh clone of commit 13662ec, whose RTL, constraints, flow and
limits equal those of f0c7fde and whose testbench adds one scenario:

    git clone <repository> hau && cd hau && git checkout 13662ec
    mkdir -p /var/cache/hau/release && ln -s /var/cache/hau/release build
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10
    make handoff HANDOFF_RUN="runs 016 and 017"

The first make builds both levels from RTL to GDS, runs the sign-off
command on each and the own checks, and took 111 minutes on 15 cores. The
second writes build/handoff, with manifest.txt naming each file, the runs
and the commit, and took 26 minutes. HANDOFF_RUN names the
runs in runs/runs.rst that the build stands for. The tools and their
versions, and which tool runs each step, are given in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification
- [doc/interface.rst](doc/interface.rst): ports and registers as seen from outside
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, pin plan, power grid and utilization
- [doc/design_review.rst](doc/design_review.rst): review and closure findings and the tests that cover them
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [doc/coverage.rst](doc/coverage.rst): code coverage and the points not reached
- [doc/integration.rst](doc/integration.rst): integration notes and hand-off
- [doc/release.rst](doc/release.rst): release 1.0, its runs and known limits
- [runs/runs.rst](runs/runs.rst): layout runs and their records
- [signoff/pending](signoff/pending): open items, each with its figure
