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

**Release 1.2, commit 63f97e4: the partition is signed off, the top
after its ECO is not.** Release 1.2 parks a context at its page-fault
commit (specification, section 5.7), which releases 1.0 and 1.1 did only
when delivery took the fault notice. The change is a functional ECO on
release 1.1's routed top: the RTL and testbench changes are patches in
eco/, `make eco_layout` runs the ECO as a script stage on 1.1's routed
database, and the ECO'd top `hau_eco` has its own sign-off configuration
with the top's limits, a frozen check and its own goals. One `make -k
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8` from a fresh clone of
63f97e4, with build/ a link to an empty folder, gave **SIGNOFF PASS** for
`hau_port` (run 035) and **SIGNOFF FAIL** for `hau_eco` (run 036): 30
checks passed, the lock and frozen checks included, and the goals check
failed on two of the ECO's own goals, which signoff/pending lists with
their figures and causes: nets rerouted (45,386 against 14,000) and cell
area (8,971.3 against 8,815.4 um2). The area goal cannot be met by this
patch at all, since it leaves out the scan flops that the ECO must use
(runs/034_eco_attempts.rst, section 4). Every locked limit passed, and
every own check of the make passed on the ECO'd top
(runs/035_release.rst). `make handoff HANDOFF_RUN="runs 035 and 036"` then
wrote the hand-off of the ECO'd top. The first release runs of 1.2, runs
032 and 033 on commit 5271d9f, had left a third goal open (cells added,
9,243 against 8,800), which the ECO now meets by keeping its repair to the
sign-off limits (run 034).

![The top after its ECO, release run 036 at commit 63f97e4: the 7,347 cells that the ECO added are marked](doc/images/hau_eco_added.png)

**Release 1.1, commit c2fc55d, signed off.** Release 1.1 recovers area and
power in the outlines of release 1.0. One `make -k signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` from a fresh clone of c2fc55d
gave **SIGNOFF PASS** with the release bars and nothing open for the
partition `hau_port` (run 026) and the top `hau` (run 027), and every own
check of the make passed. `make handoff HANDOFF_RUN="runs 026 and 027"`
wrote its hand-off.

**Release 1.0, commit f0c7fde, rebuilt from 13662ec.** Both levels were
signed off with the release bars in runs 016 and 017, with nothing open.

[doc/release.rst](doc/release.rst) gives each release's contents, changes,
runs, results and known limits (section 1 for 1.2, 2 for 1.1 and 3 for
1.0), and [doc/integration.rst](doc/integration.rst) is the integrator's
guide.

## Targets and results

The figures of 1.2 are from the release make of commit 63f97e4, run 035
for the partition and run 036 for the top after its ECO
([runs/035_release.rst](runs/035_release.rst)); those of 1.1 are from runs
026 and 027 on commit c2fc55d. The first release runs of 1.2, runs 032 and
033 on commit 5271d9f, are given in runs/032_release.rst and beside runs
035 and 036 in runs/035_release.rst. Release 1.2 keeps 1.1's partition, and its
layout repeats 1.1's. Release 1.0's figures are given in doc/release.rst,
section 3.3, and runs/016_release.rst. "Sign-off" is the sign-off command's
check of that name; the other rows are the project's own scripts in the
same make. SRAM timing and power rest on a typical-only model, so every
figure that depends on the SRAMs is an estimate.

| Target | Limit or goal | hau_port 1.1, run 026 | hau_port 1.2, run 035 | hau 1.1, run 027 | hau_eco 1.2, run 036 | Source |
|---|---|---|---|---|---|---|
| Setup slack at SS, worst path (clk_core 941 ps) | >= 0 | +74.2 ps | +74.2 ps | +48.5 ps | +28.6 ps (1) | sign-off slack check |
| Hold slack at FF, worst path | >= 0 | +5.1 ps | +5.1 ps | +6.1 ps | +2.4 ps (1) | sign-off slack check |
| Setup SS / hold FF across the hierarchy, flat | >= 0 | | | +44.1 / +6.0 ps | +11.8 / +3.1 ps (1) | `make flat_timing` |
| clk_core insertion, flat with late derate, SS | <= 595 ps | 218.9 ps (own registers) | 218.9 ps | 433.3 ps | 451.4 ps (2) | `make clock_report` |
| clk_core skew, flat, SS | <= 100 ps | 11.4 ps | 11.4 ps | 58.9 ps | 74.7 ps (2) | as above |
| SRAM clock pins in the flops' arrival band | | | | 4 of 13 | 11 of 13; 2 up to 3.2 ps before the earliest flop | as above |
| rx_clk insertion, pin to capture flop | <= 120 ps | 90.8 ps | 90.8 ps | 89.6 ps | 89.6 ps | as above |
| rx_clk skew in a lane group / across a port | <= 20 / 40 ps | 0.1 / 4.8 ps | 0.1 / 4.8 ps | 0.2 / 4.7 ps | 0.2 / 4.7 ps | as above |
| TX pin spread in a lane group / across a port | <= 40 / 100 ps | 4.9 / 31.2 ps | 4.9 / 31.2 ps | 24.3 / 33.1 ps | 24.3 / 33.1 ps (3) | as above |
| Static IR drop per rail, VDD / VSS | <= 1.0% (partition), 2.0% (top) | 0.21% / 0.22% | 0.21% / 0.22% | 1.60% / 1.64% | 1.60% / 1.69% | sign-off ir check |
| SLVT share of cells | <= 35% | 4.3% | 4.3% | 5.0% at placement (partitions included) | 6.2% (4) | `make slvt` |
| Utilization (doc/floorplan.rst, section 9) | 58% +-2 placed / 52% +-1 synthesized | 59.3% | 59.3% | 51.0% | 52.1% | `make utilization`, `make check_floorplan` |
| Die area | 6,900 to 7,250 / 88,000 to 92,000 um2 | 7,022.7 um2 | 7,022.7 um2 | 91,889 um2 | 91,889 um2 | sign-off goals check |
| Cells at synthesis | ceiling 32,000 / 80,000 | 15,806 | 15,806 | 37,608 own cells | 44,443 own cells | sign-off size check |
| Cell area | <= 4,250 / 8,000 um2 at 1.1; 8,815.4 um2 for the ECO'd top | 4,062.1 um2 | 4,062.1 um2 | 7,890.1 um2 | **8,971.3 um2, goal missed, open** (5) | sign-off goals check |
| Power, workload at TT | <= 5.2 / 102.1 mW | 5.15 mW | 5.15 mW | 99.42 mW | 100.00 mW | sign-off power check and goals |
| The top's own power, less partitions and SRAMs | <= 14.5 mW | | | 12.03 mW | 12.61 mW | `make power_groups` |
| Hold repair, share of standard cells | <= 5% | 1.2% (230 of 19,288) | 1.2% (230 of 19,288) | 2.1% (1,425 of 66,963) | 2.0% (1,443 of 73,984) | `make hold_causes` |
| Flops behind a clock gate | every held group of 8 bits or more gated or listed | 82.9% (88 gates) | 82.9% | 73.8% (1 group listed) | 76.3% (6,943 of 9,099, 1 group listed) | `make clock_gating` |
| RX to engine latency, line next in order | <= 16 core cycles | | | 14 | 14 | sign-off goals, bench run `+test=latency` |
| Read command accept to first TX beat | <= 13 core cycles | | | 10 | 10 | as above |
| Link cycles per line on each port | <= 18 | | | 18.00 | 18.00 | sign-off goals, bench run `+test=workload` |
| Core cycles per line on the read return | <= 4 | | | 4.00 | 4.00 | as above |
| Line / branch coverage | >= 90% | 99.5% / 99.5% | 99.5% / 99.5% | 99.5% / 99.4% | 99.5% / 99.4% (patched copy) | sign-off coverage check |
| Mutants caught, all / control | >= 85% / 70% | 28 of 30 / 18 of 20 | 28 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 28 of 30 / 18 of 20 (patched copy) | sign-off mutants check |
| Hand-off SDC against the source constraints, every endpoint | within 1 ps | 0.001 ps | 0.001 ps | 0.001 ps | 0.001 ps | `make sta_compare`, hand-offs of runs 026/027 and 035/036 |
| Partition views against flat timing, 64 boundary figures | view at most 5 ps optimistic | | | 3 ps at most | 3 ps at most (0.03 ps into, none out) | `make view_accuracy`, as above |
| ECO: cells added / removed / resized / moved | goals 8,800 / 500 / 400 | | | | 7,347 / 326 / 348 / 10 | sign-off frozen and goals checks |
| ECO: nets rerouted | goal 14,000 | | | | **45,386, goal missed, open** | as above |
| ECO: frozen check against 1.1's routed top (ports, pins, pin order, outline, placement, clock tree) | every change named under except | | | | PASS, 336 placement and 1,476 clock-tree changes named ([excerpt](signoff/reports/hau_eco_frozen_run036.txt)) | sign-off frozen check |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS ([excerpt](signoff/reports/hau_port_run026.txt)) | SIGNOFF PASS ([excerpt](signoff/reports/hau_port_run035.txt)) | SIGNOFF PASS ([excerpt](signoff/reports/hau_run027.txt)) | **SIGNOFF FAIL**, goals only ([excerpt](signoff/reports/hau_eco_run036.txt)) | |

Figures of 1.2 that are worse than 1.1's, and their causes:

1. Slack. The ECO routes every signal net again but the port cells', and
   its repair holds the start cells that lie on no path under its margin.
   In flat timing the worst setup path ends at a start register of
   delivery's pick (u_deliver.u_pick.any_valid[3]), whose wires the reroute
   changed, and the worst hold at a scan hop into a new group_context
   register of the commit's first stage. Flat timing of the rebuilt start
   at commit 502ab94 reads 1.1's +44.1 / +6.0 ps again.
2. clk_core insertion and skew. The latest clock pin is a new register of
   the commit's first stage, group_context, which the ECO hangs on an
   existing leaf of the frozen clock tree, which is not built again. The
   earliest pin is an SRAM's, as at 1.1. The clock report of the rebuilt
   start reads 1.1's 433.3 and 58.9 ps again.
3. The TX spread's worst figures are 1.1's: their cause is the partition's
   hold padding of its TX outputs (run 028). The ECO keeps the top's port
   cells and their wires as 1.1 left them, so every port's lane groups
   keep 1.1's spread. In the first release run of 1.2 (run 033) the ECO's
   hold repair had resized 15 of port 3's TX output buffers against the
   router's own reading of an output hold, which changed port 3's groups.
4. SLVT share. The figures are not taken at the same stage. `make slvt`
   reads CHECK_DEF, which is the placement DEF (4_place.def) unless a
   target sets it, and counts each partition from its placement DEF. So
   the partition's 4.3% and 1.1's 5.0% (run 027) are at placement, while
   1.2's 6.2% is the ECO'd top's final DEF with the partitions at
   placement. On final DEFs throughout (CHECK_DEF and PARTITION_DEF set to
   them, on layouts with the SHA-256 of runs 035 and 036's) the partition
   reads 3.3%, 1.1's routed top 5.7% and the ECO'd top 5.6%: the ECO did
   not raise the share. The check's choice of DEF is a weakness of the own
   check, left as it is in this release.
5. Cell area. The goal adds the patch's synthesized area to 1.1's, with the
   1,474 new registers as plain flops; the ECO must use scan flops
   (finding E4), 107.5 um2 more. The copied gates and scan flops less the
   removed cells add 1,041.0 um2, and the 342 repair cells 39.8 um2
   (runs/034_eco_attempts.rst, section 4).

Two of the ECO's goals are missed, and stand in signoff/pending with their
best figures and causes after the attempts of runs 029 and 034: cell area,
which this patch cannot meet (note 5), and nets rerouted, since the route
of the touched nets alone did not close in six attempts and rerouting only
the region of the new cells would already take over 31,000 start nets. The
cells added goal is met since run 034: the ECO's repair keeps to the
sign-off limits, without the router's cures for crosstalk, which had added
about 1,500 buffers in runs 029 and 033.

## Closed and open

Closed at 1.2: the park point (F1) and the review findings E1 to E5, N1 and
N2 (doc/design_review.rst, section 4), each with its test or run; the
testbench runs park_ready_low, refault and fault_burst fail on release
1.1's RTL and pass on the patched copy (run 029); the Murphi models ran
again (doc/protocol_models.rst); every check of the sign-off command at
both levels with the release bars, except the two goals below; every own
check of the make on the ECO'd top; the cells added goal of the ECO. Open
at 1.2, and described in doc/release.rst, section 1.4:

- Two of the ECO's own goals, in signoff/pending: nets rerouted and cell
  area. The ECO'd top is therefore not signed off with the release bars.
  The cell area goal cannot be met with this RTL patch (note 5 above).
- The open items of 1.1 and 1.0 remain: SRAM clock gating, the router's
  timer against the hand-off SDC, typical-only SRAM models, DRC on a sample
  of windows, LVS without device extraction, and the surviving mutants of
  the coverage notes, sections 6 to 9.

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
bench, coverage and mutant checks at each level and on the ECO's patched
copy (hau_eco, after make builds the copy from eco/), the bench with
assertions on, and the partition's flow through placement with the
placed-design, floorplan and equivalence checks and their failing cases,
followed by the early sign-off runs of both levels. A run of .ci/run on a
clean checkout of commit c9ed78d, with an empty HOME, passed in 9 minutes. The main targets are given below. `DESIGN` is `hau_port`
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
| `make eco_copy eco_bench eco_synth` | The patched copy of release 1.2 from eco/, its bench with assertions, its synthesis |
| `make eco_layout eco_except eco_picture` | The ECO on release 1.1's routed top, the frozen check's exceptions, the picture of the added cells |
| `make eco_checks CHECKS="..."` | Any own check of a finished top on the ECO'd top |
| `make ci` | What CI runs |

build/ should be a link to a cache folder, made by hand, so that a clean
checkout starts empty.

## Rebuild and hand-off

Release 1.2 was built and handed off from a fresh clone of commit 63f97e4
in runs 035 and 036, and is rebuilt the same way:

    git clone <repository> hau && cd hau && git checkout 63f97e4
    mkdir -p /var/cache/hau/release && ln -s /var/cache/hau/release build
    make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
    make handoff HANDOFF_RUN="runs 035 and 036"

The first make took 42 minutes on 15 cores (20:34 to 21:16), the recovery
checks included, and the hand-off 7 minutes. `make signoff` builds release
1.1's routed top from rtl/, then the ECO on it, and signs off `hau_port`
and `hau_eco`. The clone stood beside the project's lock, so the sign-off
command's lock check ran; in a folder without it that check is not
applicable. The first release runs of 1.2 (runs 032 and 033) were built
from commit 5271d9f the same way, with the recovery checks run by a second
make (runs/032_release.rst).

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
- [doc/release.rst](doc/release.rst): releases 1.2, 1.1 and 1.0, their runs and known limits
- [runs/runs.rst](runs/runs.rst): layout runs and their records
- [signoff/pending](signoff/pending): open items, each with its figure
