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

![Placed top, release run 027: SRAMs, the four partitions on the south edge, cells and pin groups](doc/images/hau_small.png)

**Release 1.1, commit c2fc55d, signed off.** Release 1.1 recovers area and
power in the outlines of release 1.0. One `make -k signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` from a fresh clone of c2fc55d,
with build/ a link to an empty folder, gave **SIGNOFF PASS** with the
release bars and nothing open for the partition `hau_port` (run 026) and
the top `hau` (run 027), their 1.1 goals of area and power included, and
every own check of the make passed, the 1.1 targets among them. `make
handoff HANDOFF_RUN="runs 026 and 027"` then wrote the hand-off from the
same build: 28 files with a manifest of the clean commit c2fc55d, every
stand-alone SDC within 0.001 ps of the source constraints, and no
partition view more than 3 ps optimistic against flat timing.
A first release build of commit 119de4f (runs 022 and 023) did not sign
off the top: its hold repair took 9.3% of its cells, and its record of
power was stale. Run 024 traced the hold padding to the router's own
repair, and the candidate run 025 checked the fix before this release.

**Release 1.0, commit f0c7fde, rebuilt from 13662ec.** Both levels were
signed off with the release bars in runs 016 and 017, with nothing open.
doc/release.rst, section 5, gives what 1.0 contains, its runs and its known
limits.

[doc/release.rst](doc/release.rst) gives what 1.1 changed and why, its runs
and its known limits, and [doc/integration.rst](doc/integration.rst) is the
integrator's guide.

## Targets and results

The figures of 1.1 are from the release make of commit c2fc55d, run 026
for the partition and run 027 for the top
([runs/026_release.rst](runs/026_release.rst)); those of 1.0 are from runs
016 and 017 on commit f0c7fde. "Sign-off" is the sign-off command's check
of that name; the other rows are the project's own scripts in the same
make. SRAM timing and power rest on a typical-only model, so every figure
that depends on the SRAMs is an estimate.

| Target | Limit | hau_port 1.0, run 016 | hau_port 1.1, run 026 | hau 1.0, run 017 | hau 1.1, run 027 | Source |
|---|---|---|---|---|---|---|
| Setup slack at SS, worst path (clk_core 941 ps) | >= 0 | +95.3 ps | +74.2 ps | +51.5 ps | +48.5 ps | sign-off slack check |
| Hold slack at FF, worst path | >= 0 | +11.6 ps | +5.1 ps | +13.7 ps | +6.1 ps | sign-off slack check |
| Setup SS / hold FF across the hierarchy, flat | >= 0 | | | +62.5 / +12.9 ps | +44.1 / +6.0 ps | `make flat_timing` |
| clk_core insertion, flat with late derate, SS | <= 595 ps | 226.3 ps (own registers) | 218.9 ps (own registers) | 439.3 ps | 433.3 ps | `make clock_report` |
| clk_core skew, flat, SS | <= 100 ps | 29.7 ps | 11.4 ps | 52.6 ps | 58.9 ps | as above |
| SRAM clock pins in the flops' arrival band | | | | 13 of 13 | 4 of 13; 9 up to 21.5 ps before the earliest flop (374.4 to 410.9 ps, flops 395.9 to 433.3 ps) | as above |
| rx_clk insertion, pin to capture flop | <= 120 ps | 89.5 ps | 90.8 ps | 88.1 ps | 89.6 ps | as above |
| rx_clk skew in a lane group / across a port | <= 20 / 40 ps | 0.1 / 4.5 ps | 0.1 / 4.8 ps | 0.2 / 4.2 ps | 0.2 / 4.7 ps | as above |
| TX pin spread in a lane group / across a port | <= 40 / 100 ps | 5.2 / 10.4 ps | 4.9 / 31.2 ps | 5.7 / 14.7 ps | 24.3 / 33.1 ps | as above |
| Static IR drop per rail, VDD / VSS | <= 1.0% (partition), 2.0% (top) | 0.21% / 0.21% | 0.21% / 0.22% | 1.63% / 1.59% | 1.60% / 1.64% | sign-off ir check |
| SLVT share of cells | <= 35% | 3.0% | 4.3% | 5.3% | 5.0% (partitions included) | `make slvt` |
| Utilization (doc/floorplan.rst, section 9) | 58% +-2 placed / 52% +-1 synthesized | 59.8% | 59.3% | 51.2% | 51.0% | `make utilization`, `make check_floorplan` |
| Die area | 6,900 to 7,250 / 88,000 to 92,000 um2 | 7,022.7 um2 | 7,022.7 um2 | 91,889 um2 | 91,889 um2 | sign-off goals check |
| Cells at synthesis | ceiling 32,000 / 80,000 | 16,143 | 15,806 | 38,892 own cells | 37,608 own cells | sign-off size check |
| Cell area (1.1 goal) | <= 4,250 / 8,000 um2 | 4,461.4 um2 | 4,062.1 um2 | 8,394.8 um2 | 7,890.1 um2 | sign-off goals check |
| Power, workload at TT (1.1 goal) | <= 5.2 / 102.1 mW | 5.59 mW | 5.15 mW | 105.5 mW | 99.42 mW (SRAMs 66.8, estimate) | sign-off power check and goals |
| The top's own power, less partitions and SRAMs | <= 14.5 mW | | | 16.34 mW | 12.03 mW | `make power_groups` |
| Hold repair, share of standard cells | <= 5% | 20.4% | 1.2% (230 of 19,288) | 10.0% | 2.1% (1,425 of 66,963) | `make hold_causes` |
| Flops behind a clock gate | every held group of 8 bits or more gated or listed | 79.5% | 82.9% (88 gates) | 29.4% | 73.8% (412 gates, 1 group listed) | `make clock_gating` |
| RX to engine latency, line next in order | <= 16 core cycles | | | 14 | 14 | sign-off goals, bench run `+test=latency` |
| Read command accept to first TX beat | <= 13 core cycles | | | 10 | 10 | as above |
| Link cycles per line on each port | <= 18 | | | 18.00 | 18.00 | sign-off goals, bench run `+test=workload` |
| Core cycles per line on the read return | <= 4 | | | 4.00 | 4.00 | as above |
| Line / branch coverage | >= 90% | 99.4% / 99.5% | 99.5% / 99.5% | 99.5% / 99.2% | 99.5% / 99.4% | sign-off coverage check |
| Mutants caught, all / control | >= 85% / 70% | 28 of 30 / 18 of 20 | 28 of 30 / 18 of 20 | 27 of 30 / 17 of 20 | 27 of 30 / 18 of 20 | sign-off mutants check |
| Hand-off SDC against the source constraints, every endpoint | within 1 ps | 0.001 ps | 0.001 ps | 0.001 ps | 0.001 ps | `make sta_compare`, hand-offs of runs 016/017 and 026/027 |
| Partition views against flat timing, 64 boundary figures | view at most 5 ps optimistic | | | 1.3 ps at most | 3 ps at most | `make view_accuracy`, as above |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS ([excerpt](signoff/reports/hau_port_run026.txt)) | SIGNOFF PASS | SIGNOFF PASS ([excerpt](signoff/reports/hau_run027.txt)) | |

## Closed and open

Closed at 1.1: every check of the sign-off command at both levels with the
release bars, the 1.1 goals of area and power included; the top's own
power (12.03 mW against 14.5), the hold repair target at both levels (1.2%
and 2.1% against 5%) and the clock gating rule at both levels.
signoff/pending is empty. Open, and described in doc/release.rst, section
4:

- The SRAMs' clock pins are not gated: the gates were built and taken out
  again, since the SRAM clock branches could not keep the gated pins in
  the flops' band (run 020).
- Nine of the thirteen SRAM clock pins arrive up to 21.5 ps before the
  earliest of the top's flops, where the first 1.1 build had all inside
  the flops' band. No limit names the band, and timing passes there.
- The open items of 1.0 remain: the router's timer against the hand-off
  SDC at the top's shift-mode output hold, typical-only SRAM models, DRC
  on a sample of windows, LVS without device extraction, and the mutants
  that survive for the reasons of the coverage notes, sections 6 to 8.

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
test, named in its commit message. Release 1.1 put clock gates into every unit of
the top and into the partition's decoder, RX FIFO and request link, each
commit naming the clock gating report of run 018 as its reason.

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
of commit a0797c0, with an empty environment and build/ empty, passed in
15 minutes beside other runs on the same machine. The main targets are given below. `DESIGN` is `hau_port`
(default) or `hau`.

| Target | Result |
|---|---|
| `make synth floorplan pdn scan place` | Stages up to placement, in build/DESIGN |
| `make tree cts route finish gds views` | Clock trees, routing, GDS and the views |
| `make check_place check_floorplan equiv` | Placed-design checks and equivalence |
| `make scan_sim reset_sim slvt utilization clock_report flat_timing cell_classes boundary_arrival` | The project's own checks and reports |
| `make clock_gating hold_causes setup_causes power_groups hold_estimate` | The reports of the 1.1 recovery, with their checks |
| `make bench_assert` | Every bench run with the RTL's assertions on |
| `make signoff` | Every level to GDS, the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` or `--release` |
| `make handoff` | Views, stand-alone SDC, lane-group and latency tables and a manifest in build/handoff |
| `make pictures` | The placement pictures in doc/images |
| `make model` | Murphi models of the line protocol and the response pipeline |
| `make ci` | What CI runs |

build/ should be a link to a cache folder, made by hand, so that a clean
checkout starts empty.

## Rebuild and hand-off

Release 1.1 was built and handed off from a fresh clone of commit c2fc55d
in runs 026 and 027, and is rebuilt the same way:

    git clone <repository> hau && cd hau && git checkout c2fc55d
    mkdir -p /var/cache/hau/release && ln -s /var/cache/hau/release build
    make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make handoff HANDOFF_RUN="runs 026 and 027"

The first make took 101 minutes on 15 cores (00:14 to 01:55). Release 1.0
is rebuilt the same way from commit 13662ec (runs 016 and 017 ran on
f0c7fde, whose testbench lacks one scenario of the locked one), with
HANDOFF_RUN="runs 016 and 017". The second make writes
build/handoff, with manifest.txt naming each file, the runs and the commit.
HANDOFF_RUN names the runs in runs/runs.rst that the build stands for. The
tools and their versions, and which tool runs each step, are given in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification
- [doc/interface.rst](doc/interface.rst): ports and registers as seen from outside
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, pin plan, power grid and utilization
- [doc/design_review.rst](doc/design_review.rst): review and closure findings and the tests that cover them
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [doc/coverage.rst](doc/coverage.rst): code coverage and the points not reached
- [doc/integration.rst](doc/integration.rst): integration notes and hand-off
- [doc/release.rst](doc/release.rst): releases 1.1 and 1.0, their runs and known limits
- [runs/runs.rst](runs/runs.rst): layout runs and their records
- [signoff/pending](signoff/pending): open items, each with its figure
