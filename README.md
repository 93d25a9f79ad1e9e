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

![Placed top, release run 023: SRAMs, the four partitions on the south edge, cells and pin groups](doc/images/hau_small.png)

**Release 1.1, commit 119de4f.** Release 1.1 recovers area and power in the
outlines of release 1.0. One `make -k signoff SIGNOFF_FLAGS=--release` from
a fresh clone of 119de4f, with build/ a link to an empty folder, gave
**SIGNOFF PASS** for the partition `hau_port` (run 022, with its 1.1 goals
of 4,250 um2 and 5.2 mW) and **SIGNOFF FAIL** for the top `hau` (run 023),
whose only failed item was the record of its power: the release commit
held 78.85 mW, read in a run that counted the partitions at 0 mW, where run
023 read 99.63 mW. The power recorded on the release build was committed
after it (commit eb166fe). Every other check of the top passed, its 1.1
goals included (7,914.5 um2 against 8,000 and 99.63 mW against 102.1). Of
the project's own checks, every one passed but two: the top's hold repair
is 9.3% of its cells against the 1.1 target of 5%, which stands in
[signoff/pending](signoff/pending) with its figure and cause, and
boundary_arrival, which failed in that make on a fault of its recipe, fixed
in commit a8ea5d7 and passed on the same build. 1.1 is therefore not signed
off. `make handoff HANDOFF_RUN="runs 022 and 023"` then wrote the hand-off
from the same build: 28 files with a manifest of the clean commit 119de4f,
every stand-alone SDC within 0.001 ps of the source constraints and no
partition view more than 3 ps optimistic against flat timing.

**Release 1.0, commit f0c7fde, rebuilt from 13662ec.** Both levels were
signed off with the release bars in runs 016 and 017, with nothing open.
doc/release.rst, section 5, gives what 1.0 contains, its runs and its known
limits.

[doc/release.rst](doc/release.rst) gives what 1.1 changed and why, its runs
and its known limits, and [doc/integration.rst](doc/integration.rst) is the
integrator's guide.

## Targets and results

The figures of 1.1 are from the release make of commit 119de4f, run 022 for
the partition and run 023 for the top
([runs/022_release.rst](runs/022_release.rst)); those of 1.0 are from runs
016 and 017 on commit f0c7fde. "Sign-off" is the sign-off command's check
of that name; the other rows are the project's own scripts in the same
make. SRAM timing and power rest on a typical-only model, so every figure
that depends on the SRAMs is an estimate.

| Target | Limit | hau_port 1.0, run 016 | hau_port 1.1, run 022 | hau 1.0, run 017 | hau 1.1, run 023 | Source |
|---|---|---|---|---|---|---|
| Setup slack at SS, worst path (clk_core 941 ps) | >= 0 | +95.3 ps | +72.0 ps | +51.5 ps | +3.5 ps | sign-off slack check |
| Hold slack at FF, worst path | >= 0 | +11.6 ps | +10.2 ps | +13.7 ps | +12.4 ps | sign-off slack check |
| Setup SS / hold FF across the hierarchy, flat | >= 0 | | | +62.5 / +12.9 ps | +11.7 / +10.4 ps | `make flat_timing` |
| clk_core insertion, flat with late derate, SS | <= 595 ps | 226.3 ps (own registers) | 218.9 ps (own registers) | 439.3 ps | 444.2 ps | `make clock_report` |
| clk_core skew, flat, SS | <= 100 ps | 29.7 ps | 11.4 ps | 52.6 ps | 51.4 ps | as above |
| SRAM clock pins in the flops' arrival band | | | | 13 of 13 | 13 of 13 (393.3 to 428.7 ps, flops 392.8 to 444.2 ps) | as above |
| rx_clk insertion, pin to capture flop | <= 120 ps | 89.5 ps | 90.8 ps | 88.1 ps | 89.5 ps | as above |
| rx_clk skew in a lane group / across a port | <= 20 / 40 ps | 0.1 / 4.5 ps | 0.1 / 4.8 ps | 0.2 / 4.2 ps | 0.2 / 4.6 ps | as above |
| TX pin spread in a lane group / across a port | <= 40 / 100 ps | 5.2 / 10.4 ps | 8.9 / 13.8 ps | 5.7 / 14.7 ps | 7.8 / 23.4 ps | as above |
| Static IR drop per rail, VDD / VSS | <= 1.0% (partition), 2.0% (top) | 0.21% / 0.21% | 0.21% / 0.22% | 1.63% / 1.59% | 1.60% / 1.57% | sign-off ir check |
| SLVT share of cells | <= 35% | 3.0% | 4.3% | 5.3% | 5.6% (partitions included) | `make slvt` |
| Utilization (doc/floorplan.rst, section 9) | 58% +-2 placed / 52% +-1 synthesized | 59.8% | 59.3% | 51.2% | 51.0% | `make utilization`, `make check_floorplan` |
| Die area | 6,900 to 7,250 / 88,000 to 92,000 um2 | 7,022.7 um2 | 7,022.7 um2 | 91,889 um2 | 91,889 um2 | sign-off goals check |
| Cells at synthesis | ceiling 32,000 / 80,000 | 16,143 | 15,806 | 38,892 own cells | 37,665 own cells | sign-off size check |
| Cell area (1.1 goal) | <= 4,250 / 8,000 um2 | 4,461.4 um2 | 4,125.4 um2 | 8,394.8 um2 | 7,914.5 um2 | sign-off goals check |
| Power, workload at TT (1.1 goal) | <= 5.2 / 102.1 mW | 5.59 mW | 5.20 mW | 105.5 mW | 99.63 mW (SRAMs 66.8, estimate) | sign-off power check and goals |
| The top's own power, less partitions and SRAMs | <= 14.5 mW | | | 16.34 mW | 12.07 mW | `make power_groups` |
| Hold repair, share of standard cells | <= 5% | 20.4% | 4.5% (905 of 19,962) | 10.0% | **9.3%** (6,354 of 68,593), open | `make hold_causes` |
| Flops behind a clock gate | every held group of 8 bits or more gated or listed | 79.5% | 82.9% (88 gates) | 29.4% | 73.8% (412 gates, 1 group listed) | `make clock_gating` |
| RX to engine latency, line next in order | <= 16 core cycles | | | 14 | 14 | sign-off goals, bench run `+test=latency` |
| Read command accept to first TX beat | <= 13 core cycles | | | 10 | 10 | as above |
| Link cycles per line on each port | <= 18 | | | 18.00 | 18.00 | sign-off goals, bench run `+test=workload` |
| Core cycles per line on the read return | <= 4 | | | 4.00 | 4.00 | as above |
| Line / branch coverage | >= 90% | 99.4% / 99.5% | 99.5% / 99.5% | 99.5% / 99.2% | 99.5% / 99.4% | sign-off coverage check |
| Mutants caught, all / control | >= 85% / 70% | 28 of 30 / 18 of 20 | 28 of 30 / 18 of 20 | 27 of 30 / 17 of 20 | 27 of 30 / 18 of 20 | sign-off mutants check |
| Hand-off SDC against the source constraints, every endpoint | within 1 ps | 0.001 ps | 0.001 ps | 0.001 ps | 0.001 ps | `make sta_compare`, hand-offs of runs 016/017 and 022/023 |
| Partition views against flat timing, 64 boundary figures | view at most 5 ps optimistic | | | 1.3 ps at most | 3 ps at most | `make view_accuracy`, as above |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS ([excerpt](signoff/reports/hau_port_run022.txt)) | SIGNOFF PASS | **SIGNOFF FAIL**, record of power_mw only, open ([excerpt](signoff/reports/hau_run023.txt)) | |

## Closed and open

Closed at 1.1: every check of the sign-off command at the partition with
the release bars and its 1.1 goals; at the top every check but the record
of its power, the 1.1 goals of area and power included; the top's own
power (12.07 mW against 14.5), the partition's hold repair (4.5%) and the
clock gating rule at both levels. Open, and described in doc/release.rst,
section 4:

- The top's hold repair is 9.3% of its standard cells against 5%. Most of
  it pads the engine and register inputs, which count from the tree's mean
  arrival with no reconvergence credit, and the RX data in shift mode
  (signoff/pending, hau_hold_share).
- The top's power record of the release commit (78.85 mW) was read before
  a whole partition run existed, so run 023 failed its record check. The
  power was then recorded on the release build after the partition's
  whole run (99.63 mW) and committed after the release; a rebuild from a
  later commit compares with that figure, which was not run.
- The SRAMs' clock pins are not gated: the gates were built and taken out
  again, since the SRAM clock branches could not keep the gated pins in
  the flops' band (run 020).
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

Release 1.1 was built and handed off from a fresh clone of commit 119de4f
in runs 022 and 023. Its record of the top's power and the recipe of
boundary_arrival were corrected after it (section Closed and open), so it is
rebuilt from a later commit, which has not been run whole:

    git clone <repository> hau && cd hau && git checkout eb166fe
    mkdir -p /var/cache/hau/release && ln -s /var/cache/hau/release build
    make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make handoff HANDOFF_RUN="runs 022 and 023"

The first make took 108 minutes on 15 cores (19:00 to 20:48), and the
partition's sign-off passed after about 16 minutes of it. Release 1.0 is rebuilt the same way from commit 13662ec (runs 016
and 017 ran on f0c7fde, whose testbench lacks one scenario of the locked
one), with HANDOFF_RUN="runs 016 and 017". The second make writes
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
