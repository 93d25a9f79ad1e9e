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

![Placed top of release 1.3, release run 040 at commit 4d8de89: each unit's cells in its own colour, SRAMs, the four partitions and the pin groups](doc/images/hau_small.png)

**Release 1.3, commit 4d8de89, signed off.** Release 1.3 parks a
faulted context at its page-fault commit in the base design (specification,
section 5.7): rtl/ holds the change that release 1.2 made as an ECO, both
levels are built again from synthesis, and the top has fourteen scan chains
of its own. One `make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`
from a fresh clone of 4d8de89, with build/ a link to an empty folder, gave
**SIGNOFF PASS** with the release bars and nothing open for the partition
(run 039, 28 checks passed) and the top (run 040, 30 passed), and every
own check of the make passed. `make handoff HANDOFF_RUN="runs 039 and 040"` then wrote the
hand-off (runs/039_release.rst). The partition's layout is release 1.1's,
byte for byte.

**Release 1.2, commit 63f97e4: the partition is signed off, the top after
its ECO is not.** Release 1.2 made the park point change as a functional
ECO on release 1.1's routed top (`hau_eco`). Runs 035 and 036 gave SIGNOFF
PASS for the partition and SIGNOFF FAIL for the ECO'd top, on two of the
ECO's own goals: nets rerouted (45,386 against 14,000) and cell area
(8,971.3 against 8,815.4 um2), which stay open in its record
(runs/035_release.rst). The ECO stage's scripts stay in the flow for the
next ECO, and last ran for release 1.2 at 63f97e4.

**Release 1.1, commit c2fc55d, signed off** in runs 026 and 027, and
**release 1.0, commit f0c7fde, signed off** in runs 016 and 017 (rebuilt
from 13662ec). An earlier release stands on its release runs. Its tb/, and
for 1.1 and 1.2 its limits files, no longer equal the project's lock, so it
is rebuilt from its own commit away from the lock, where the lock check
does not apply.

[doc/release.rst](doc/release.rst) gives each release's contents, changes,
runs, results and known limits (section 1 for 1.3, 2 for 1.2, 3 for 1.1 and
4 for 1.0), and [doc/integration.rst](doc/integration.rst) is the
integrator's guide.

## Targets and results

The figures of 1.3 are from the release make of commit 4d8de89, run 039 for
the partition and run 040 for the top (runs/039_release.rst), those of 1.2
from runs 035 and 036 on 63f97e4, and those of 1.1 from runs 026 and 027 on
c2fc55d. The partition of 1.2 and 1.3 is 1.1's, and its figures repeat 1.1's
unless the table gives them. "Sign-off" is the sign-off command's check of
that name; the other rows are the project's own scripts in the same make.
SRAM timing and power rest on a typical-only model, so every figure that
depends on the SRAMs is an estimate.

| Target | Limit or goal | hau_port 1.1, run 026 | hau_port 1.3, run 039 | hau 1.1, run 027 | hau_eco 1.2, run 036 | hau 1.3, run 040 | Source |
|---|---|---|---|---|---|---|---|
| Setup slack at SS, worst path (clk_core 941 ps) | >= 0 | +74.2 ps | +74.2 ps | +48.5 ps | +28.6 ps | +63.2 ps | sign-off slack check |
| Hold slack at FF, worst path | >= 0 | +5.1 ps | +5.1 ps | +6.1 ps | +2.4 ps | +3.8 ps (1) | sign-off slack check |
| Setup SS / hold FF across the hierarchy, flat | >= 0 | | | +44.1 / +6.0 ps | +11.8 / +3.1 ps | +56.9 / +7.1 ps | `make flat_timing` |
| clk_core insertion, flat with late derate, SS | <= 595 ps | 218.9 ps (own registers) | 218.9 ps | 433.3 ps | 451.4 ps | 445.6 ps (2) | `make clock_report` |
| clk_core skew, flat, SS | <= 100 ps | 11.4 ps | 11.4 ps | 58.9 ps | 74.7 ps | 51.2 ps | as above |
| SRAM clock pins in the flops' arrival band | | | | 4 of 13 | 11 of 13 | 11 of 13; 2 up to 0.9 ps before the earliest flop | as above |
| rx_clk insertion, pin to capture flop | <= 120 ps | 90.8 ps | 90.8 ps | 89.6 ps | 89.6 ps | 89.6 ps | as above |
| rx_clk skew in a lane group / across a port | <= 20 / 40 ps | 0.1 / 4.8 ps | 0.1 / 4.8 ps | 0.2 / 4.7 ps | 0.2 / 4.7 ps | 0.2 / 4.7 ps | as above |
| TX pin spread in a lane group / across a port | <= 40 / 100 ps | 4.9 / 31.2 ps | 4.9 / 31.2 ps | 24.3 / 33.1 ps | 24.3 / 33.1 ps | 24.3 / 33.1 ps (3) | as above |
| Static IR drop per rail, VDD / VSS | <= 1.0% (partition), 2.0% (top) | 0.21% / 0.22% | 0.21% / 0.22% | 1.60% / 1.64% | 1.60% / 1.69% | 1.60% / 1.57% | sign-off ir check |
| SLVT share of cells, final DEF (partitions included at the top) | <= 35% | 3.3% | 3.3% | 5.7% | 5.6% | 4.6% | `make slvt` (4) |
| Utilization at the sizing stage (doc/floorplan.rst, section 9) | 58% +-2 placed / 52% +-1 synthesized | 59.3% | 59.3% | 51.0% | 52.1% | 52.0% | `make utilization`, `make check_floorplan` |
| Die area | 6,900 to 7,250 / 88,000 to 92,000 um2 | 7,022.7 um2 | 7,022.7 um2 | 91,889 um2 | 91,889 um2 | 91,889 um2 | sign-off goals check |
| Cells at synthesis | ceiling 32,000 / 80,000 | 15,806 | 15,806 | 37,608 own cells | 44,443 own cells | 43,027 own cells (5) | sign-off size check |
| Cell area | <= 4,250; top 8,000 at 1.1, 8,815.4 for the ECO'd top, 9,032.8 at 1.3 | 4,062.1 um2 | 4,062.1 um2 | 7,890.1 um2 | 8,971.3 um2, goal missed | 8,601.1 um2 (5) | sign-off goals check |
| Power, workload at TT | <= 5.2 / 102.1 mW | 5.15 mW | 5.15 mW | 99.42 mW | 100.00 mW | 99.45 mW (6) | sign-off power check and goals |
| The top's own power, less partitions and SRAMs | <= 14.5 mW | | | 12.03 mW | 12.61 mW | 12.10 mW (6) | `make power_groups` |
| Hold repair, share of standard cells | <= 5% | 1.2% (230 of 19,288) | 1.2% (230 of 19,288) | 2.1% (1,425 of 66,963) | 2.0% (1,443 of 73,984) | 2.2% (1,557 of 71,151) (1) | `make hold_causes` |
| Flops behind a clock gate | every held group of 8 bits or more gated or listed | 82.9% (88 gates) | 82.9% | 73.8% (1 group listed) | 76.3% (6,943 of 9,099, 1 group listed) | 76.3% (6,943 of 9,099, 1 group listed) | `make clock_gating` |
| Scan chains, longest | <= 700 flops | 16, 612 | 16, 612 | 76 in all, 636 | 76 in all, 759 | 78 in all, 650 | `make scan_sim`, `make check_floorplan` |
| RX to engine latency, line next in order | <= 16 core cycles | | | 14 | 14 | 14 | sign-off goals, bench run `+test=latency` |
| Read command accept to first TX beat | <= 13 core cycles | | | 10 | 10 | 10 | as above |
| Link cycles per line on each port | <= 18 | | | 18.00 | 18.00 | 18.00 | sign-off goals, bench run `+test=workload` |
| Core cycles per line on the read return | <= 4 | | | 4.00 | 4.00 | 4.00 | as above |
| Line / branch coverage | >= 90% | 99.5% / 99.5% | 99.5% / 99.5% | 99.5% / 99.4% | 99.5% / 99.4% (patched copy) | 99.5% / 99.4% | sign-off coverage check |
| Mutants caught, all / control | >= 85% / 70% | 28 of 30 / 18 of 20 | 28 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 28 of 30 / 18 of 20 (patched copy) | 28 of 30 / 18 of 20 | sign-off mutants check |
| Hand-off SDC against the source constraints, every endpoint | within 1 ps | 0.001 ps | 0.001 ps | 0.001 ps | 0.001 ps | 0.001 ps | `make sta_compare`, hand-offs of runs 026/027, 035/036 and 039/040 |
| Partition views against flat timing, 64 boundary figures | view at most the top's routed hold margin optimistic (3 ps to 1.2, 6 ps at 1.3) | | | 3 ps at most | 0.03 ps into, none out | 0.02 ps into, none out | `make view_accuracy`, as above |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS ([excerpt](signoff/reports/hau_port_run026.txt)) | SIGNOFF PASS ([excerpt](signoff/reports/hau_port_run039.txt)) | SIGNOFF PASS ([excerpt](signoff/reports/hau_run027.txt)) | **SIGNOFF FAIL**, two ECO goals ([excerpt](signoff/reports/hau_eco_run036.txt)) | **SIGNOFF PASS** ([excerpt](signoff/reports/hau_run040.txt)) | |

Figures of 1.3 that are worse than 1.1's, and their causes:

1. Hold slack and hold repair. The routed repair aims 6 ps in the router's
   timer, which reads port inputs up to 2.9 ps above the sign-off even
   after the top's route and finish stages read the constraints again on
   the extracted wires (run 037, finding G5). The worst end is the engine
   input eng_wdp_req_valid in shift mode at FF. Release 1.1's +6.1 ps came
   with a routed margin of 3 ps at a different end, and the first 1.3 top
   with 1.1's flow read +0.4 ps. The 6 ps margin and the larger top take
   132 more hold buffers than 1.1 (2.2% of the cells against 2.1%).
2. clk_core insertion. The latest clock pin is a register of the response
   crossbar, 12 ps later than at 1.1, on a tree that now drives 1,472 more
   registers, most behind the slot table's 256 per-slot gates. Skew fell to
   51.2 ps.
3. TX spread. The partition's layout is 1.1's (finding N2, run 028).
4. SLVT share. All figures are read on final DEFs here (finding G4). 1.1's
   table gave 5.0% for the top and 4.3% for the partition at placement.
5. Cells and cell area. The park point change adds 1,474 registers and
   their cells (925.3 um2 synthesized, 1,032.8 um2 with scan flops). The
   area is 711.0 um2 more than at 1.1 and 431.7 um2 under the 1.3 goal,
   since the tree stage's repair with 30 ps in hand sized many cells down
   (run 037). The size check of 1.2 counted the ECO's patched copy
   synthesized apart.
6. Power and own power. 0.03 mW and 0.07 mW more than at 1.1. The
   change's registers are clocked only at allocation and the first commit
   stage's every cycle; the split between them was not traced.

## Closed and open

Closed at 1.3: the park point in the base design (F1, with E1 and E2), and
the review findings G1 to G5 and H1 to H4 (doc/design_review.rst, section
5), each with its test or run; the three park runs and every released run
in the top's bench; every check of the sign-off command at both levels with
the release bars; every own check of the make at both levels. Open, and
described in doc/release.rst, section 1.5:

- SRAM clock gating, typical-only SRAM models, DRC on a sample of windows,
  LVS without device extraction, and the surviving mutants of the coverage
  notes, sections 6 to 10, as at 1.1 and 1.2.
- The router reads an output's hold against its reference register from
  the late arrival, the sign-off from the early one, so the router's own
  final timing shows output holds that the sign-off passes (finding G5).
- The partition keeps release 1.1's layout and flow: its route and finish
  stages still pick the port delays' reference register on an unwired
  tree, and its TX spread is 1.1's (finding N2).
- The bench's runs take about 70 s together against the 40 s that the
  sign-off's bench check advises, which slows its gate-level and mutant
  checks.

REPLAY_DEPTH is 20, the value within 8 to 20 that brings the partition
nearest its first planned 22,000 cells at the first synthesis (14,708 cells
at 8, 15,888 at 16 and 16,119 at 20). The plan's sizes were corrected to
the synthesized counts at the frozen RTL, and the specification (section
1.1) gives the cells of each unit.

## RTL freeze

The RTL was frozen at commit 43a9676. Each later change to rtl/ names its
reason, a report, a review finding or a failing test, in its commit
message. Delivery sends a fault notice ahead of a line that it has taken
but not started (the failing bench run notice_order, specification section
5.5), and the link table's append queue has the one entry that it ever uses
(code coverage, specification section 8). Release 1.1 put clock gates into
every unit of the top and into the partition's decoder, RX FIFO and request
link, each commit naming the clock gating report of run 018. Release 1.3
takes the park point change into the top (commit c6fa695, finding F1 and
its failing runs of run 029), and widens the top's scan ports to
scan_in[77:0] and scan_out[77:0] for its fourteen chains (finding H1). The
sign-off command's coverage check runs in CI at both levels.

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
early sign-off runs of both levels. A run of .ci/run on a clean clone of commit 9720c4e, with HOME
unset, passed in 9 minutes. The main targets are given below.
`DESIGN` is `hau_port` (default) or `hau`.

| Target | Result |
|---|---|
| `make synth floorplan pdn scan place` | Stages up to placement, in build/DESIGN |
| `make tree cts route finish gds views` | Clock trees, routing, GDS and the views |
| `make check_place check_floorplan equiv` | Placed-design checks and equivalence |
| `make scan_sim reset_sim slvt utilization clock_report flat_timing cell_classes boundary_arrival` | The project's own checks and reports |
| `make clock_gating hold_causes setup_causes power_groups hold_estimate` | The reports of the 1.1 recovery, with their checks |
| `make congestion_map` | The top's global-route congestion by region, with its picture |
| `make bench_assert` | Every bench run with the RTL's assertions on |
| `make signoff` | Every level to GDS, the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` or `--release` |
| `make handoff` | Views, stand-alone SDC, lane-group and latency tables and a manifest in build/handoff |
| `make pictures` | The placement and congestion pictures in doc/images |
| `make model` | Murphi models of the line protocol and the response pipeline |
| `make eco_copy eco_synth eco_layout eco_except eco_picture eco_checks` | The ECO stage on the routed top, for a change in eco/ with its design description and sign-off configuration (last run for release 1.2) |
| `make ci` | What CI runs |

build/ should be a link to a cache folder, made by hand, so that a clean
checkout starts empty.

## Rebuild and hand-off

Release 1.3 was built and handed off from a fresh clone of commit 4d8de89
in runs 039 and 040, and is rebuilt the same way:

    git clone <repository> hau && cd hau && git checkout 4d8de89
    mkdir -p /var/cache/hau/release && ln -s /var/cache/hau/release build
    make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
    make handoff HANDOFF_RUN="runs 039 and 040"

The first make took 45 minutes on 15 cores (01:21 to 02:06), the
recovery checks included, and the hand-off 9 minutes. The clone stood beside the project's lock, so the sign-off command's
lock check ran; in a folder without it that check is not applicable.

Releases 1.2 (commit 63f97e4, runs 035 and 036), 1.1 (commit c2fc55d, runs
026 and 027) and 1.0 (commit 13662ec, runs 016 and 017 on f0c7fde) are
rebuilt the same way from their own commits, with their own HANDOFF_RUN,
away from the project's lock, whose testbench and limits files they no
longer equal. The second make writes build/handoff, with manifest.txt
naming each file, the runs and the commit. HANDOFF_RUN names the runs in
runs/runs.rst that the build stands for. The tools and their versions, and
which tool runs each step, are given in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification
- [doc/interface.rst](doc/interface.rst): ports and registers as seen from outside
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, pin plan, power grid, utilization and margins
- [doc/design_review.rst](doc/design_review.rst): review and closure findings and the tests that cover them
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [doc/coverage.rst](doc/coverage.rst): code coverage and the points not reached
- [doc/integration.rst](doc/integration.rst): integration notes and hand-off
- [doc/release.rst](doc/release.rst): releases 1.3, 1.2, 1.1 and 1.0, their runs and known limits
- [runs/runs.rst](runs/runs.rst): layout runs and their records
- [signoff/pending](signoff/pending): open items, each with its figure
