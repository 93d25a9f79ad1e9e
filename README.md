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

![Placed top of release 1.4, from the placement of release run 047 at commit cf26271: each unit's cells in its own colour, SRAMs, the four partitions and the pin groups](doc/images/hau_small.png)

**Release 1.4, commit cf26271, signed off and handed off.** Release 1.4
mends five faults of release 1.3's RTL, each with a test in the bench that
failed on 1.3 and passes now: a retried line that was never sent again on a
port with one request credit, stale TX FIFO entries sent at a core reset, no
NAK for a good-CRC response with an undefined opcode, a transfer in the
read return's skid entry that left ahead of a fault notice, and a read
return and ports below their rates of 4 core cycles and 18 link cycles a
line on one context's backlog and on single-line reads of many contexts.
The top's functional constraints count the clock latency at the capture
flop in the bounds on the PHY resets and scan inputs, so that the
partition's views read them as flat timing does (runs/045_view_bounds.rst).
Both levels were built again from synthesis. One `make -k signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8` from a fresh clone of cf26271,
with build/ a link to an empty folder, gave **SIGNOFF PASS** with the
release bars and nothing open for the partition (run 046, 28 checks
passed) and the top (run 047, 30 passed), and every own check of the make
passed. `make handoff HANDOFF_RUN="runs 046 and 047"` then passed every
check and wrote the hand-off (runs/046_release.rst). The first build of
1.4, commit 75bff38 (runs 043 and 044), was signed off, and its hand-off
stopped at the view accuracy check (runs/043_release.rst).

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
runs, results and known limits (section 1 for 1.4, 2 for 1.3, 3 for 1.2,
4 for 1.1 and 5 for 1.0), and [doc/integration.rst](doc/integration.rst) is the
integrator's guide.

## Targets and results

The figures of 1.4 are from the release make of commit cf26271, run 046
for the partition and run 047 for the top, and its hand-off
(runs/046_release.rst). The partition's equal those of the recording run
042 (runs/042_record.rst), and the top's lie within the record check's 2%
of them. Those of 1.3 are from the release make of
commit 4d8de89, run 039 for the partition and run 040 for the top
(runs/039_release.rst). The release notes give those of 1.2 and 1.1. "Sign-off" is the sign-off command's check of
that name; the other rows are the project's own scripts in the same make.
SRAM timing and power rest on a typical-only model, so every figure that
depends on the SRAMs is an estimate.

| Target | Limit or goal | hau_port 1.3, run 039 | hau_port 1.4, run 046 | hau 1.3, run 040 | hau 1.4, run 047 | Source |
|---|---|---|---|---|---|---|
| Setup slack at SS, worst path (clk_core 941 ps) | >= 0 | +74.2 ps | +87.9 ps | +63.2 ps | +59.9 ps | sign-off slack check |
| Hold slack at FF, worst path | >= 0 | +5.1 ps | +4.2 ps (1) | +3.8 ps | +4.7 ps | sign-off slack check |
| Setup SS / hold FF across the hierarchy, flat | >= 0 | | | +56.9 / +7.1 ps | +59.3 / +7.1 ps (2) | `make flat_timing` |
| clk_core insertion, flat with late derate, SS | <= 595 ps | 218.9 ps (own registers) | 227.3 ps | 445.6 ps | 450.9 ps | `make clock_report` |
| clk_core skew, flat, SS | <= 100 ps | 11.4 ps | 13.0 ps | 51.2 ps | 98.9 ps (3) | as above |
| SRAM clock pins in the flops' arrival band, SS | | | | 11 of 13; 2 up to 0.9 ps before the earliest flop | 10 of 13; 3 up to 51.7 ps before (3) | as above |
| rx_clk insertion, pin to capture flop | <= 120 ps | 90.8 ps | 90.1 ps | 89.6 ps | 88.4 ps | as above |
| rx_clk skew in a lane group / across a port | <= 20 / 40 ps | 0.1 / 4.8 ps | 0.2 / 4.0 ps | 0.2 / 4.7 ps | 0.3 / 3.8 ps | as above |
| TX pin spread in a lane group / across a port | <= 40 / 100 ps | 4.9 / 31.2 ps | 2.8 / 11.0 ps | 24.3 / 33.1 ps | 7.6 / 17.6 ps | as above |
| Static IR drop per rail, VDD / VSS | <= 1.0% (partition), 2.0% (top) | 0.21% / 0.22% | 0.32% / 0.31% | 1.60% / 1.57% | 1.61% / 1.59% | sign-off ir check |
| SLVT share of cells, final DEF (partitions included at the top) | <= 35% | 3.3% | 3.6% | 4.6% | 5.8% | `make slvt` |
| Utilization at the sizing stage (doc/floorplan.rst, section 9) | 58% +-2 placed / 52% +-1 synthesized | 59.3% | 59.4% | 52.0% | 52.4% | `make utilization`, `make check_floorplan` |
| Die area | 6,900 to 7,250 / 88,000 to 92,000 um2 | 7,022.7 um2 | 7,022.7 um2 | 91,889 um2 | 91,889 um2 | sign-off goals check |
| Cells at synthesis | ceiling 32,000 / 80,000 | 15,806 | 15,885 | 43,027 own cells | 45,857 own cells | sign-off size check |
| Cell area | <= 4,250; top 9,032.8 at 1.3, 9,410.5 at 1.4 | 4,062.1 um2 | 4,054.7 um2 | 8,601.1 um2 | 9,255.3 um2 (4) | sign-off goals check |
| Power, workload at TT | <= 5.2 / 102.1 mW | 5.15 mW | 5.19 mW (5) | 99.45 mW | 100.87 mW (5) | sign-off power check and goals |
| The top's own power, less partitions and SRAMs | <= 14.5 mW | | | 12.10 mW | 13.31 mW | `make power_groups` |
| Hold repair, share of standard cells | <= 5% | 1.2% (230 of 19,288) | 0.6% (106 of 19,199) | 2.2% (1,557 of 71,151) | 2.0% (1,478 of 75,566) | `make hold_causes` |
| Flops behind a clock gate | every held group of 8 bits or more gated or listed | 82.9% (88 gates) | 82.9% (6,304 of 7,602, 2 groups listed) | 76.3% (6,943 of 9,099, 1 group listed) | 77.4% (7,499 of 9,685, 1 group listed) | `make clock_gating` |
| Scan chains, longest | <= 700 flops | 16, 612 | 16, 612 | 78 in all, 650 | 78 in all, 692 | `make scan_sim`, `make check_floorplan` |
| RX to engine latency, line next in order | <= 16 core cycles | | | 14 | 14 | sign-off goals, bench run `+test=latency` |
| Read command accept to first TX beat | <= 13 core cycles | | | 10 | 10 | as above |
| Link cycles per line on each port, worst of three shapes | <= 18 | | | 18.00 (two shapes) | 18.00 | sign-off goals, bench run `+test=workload` (6) |
| Core cycles per line on the read return, worst of two shapes | <= 4 | | | 4.00 (one shape) | 4.00 | as above |
| Line / branch coverage | >= 90% | 99.5% / 99.5% | 99.5% / 99.5% | 99.5% / 99.4% | 99.2% / 99.4% | sign-off coverage check |
| Mutants caught, all / control | >= 85% / 70% | 28 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 28 of 30 / 18 of 20 | 26 of 30 / 17 of 20 (7) | sign-off mutants check |
| Hand-off SDC against the source constraints, every endpoint | within 1 ps | 0.001 ps | 0.001 ps | 0.001 ps | 0.001 ps | `make sta_compare`, hand-offs of runs 039/040 and 046/047 |
| Partition views against flat timing, 64 boundary figures | view at most 6 ps optimistic | | | 0.02 ps into, none out | 0.09 ps into, 0.32 ps out (8) | `make view_accuracy`, hand-offs of runs 039/040 and 046/047 |
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS ([excerpt](signoff/reports/hau_port_run039.txt)) | SIGNOFF PASS ([excerpt](signoff/reports/hau_port_run046.txt)) | SIGNOFF PASS ([excerpt](signoff/reports/hau_run040.txt)) | SIGNOFF PASS ([excerpt](signoff/reports/hau_run047.txt)) | |

Notes on the figures of 1.4:

1. The partition is built again from synthesis, with release 1.1's flow
   and its routed hold margin of 3 ps. Its worst hold end is a scan
   hop in shift mode at FF.
2. The flat setup end is the issue stage's selected slot (u_issue.s0_slot).
   The path was not traced further.
3. The skew counts the SRAM clock pins. The link table's clock arrives
   51.7 ps before the earliest flop at SS, which leaves 1.1 ps of the
   skew limit. The flops alone span 47.2 ps. The tree stage's SRAM
   balancing moved that pin's feed up one level of the tree and then ran
   out of weaker buffers (runs/045_view_bounds.rst, section 4). Setup into
   the SRAM and the sign-off hold are met. The first build of 1.4 read
   63.2 ps.
4. The five mends add 335.0 um2 and 586 registers at synthesis, most of
   them the crossbar's third staging entry of each port. The goal of 1.4
   adds that difference to 1.3's goal, as finding G1 derived 1.3's
   (signoff/hau.toml). The recording run 042 was read against 1.3's goal
   and failed it alone.
5. The workload run now carries more traffic (single-line reads on all
   four ports at full rate and a one-context return), and its activity
   gives power. The partition's 5.19 mW is 0.01 mW under its goal.
6. The workload run measures write and read streams of four-line
   commands, single-line reads of many contexts on all four ports with the
   eight link clocks at independent periods (1.00004 to 1.00030 ns), a
   return of 200 lines over 32 contexts and a return of 128 lines of one
   context. Each FIGURE line gives the worst shape of its kind, and each
   shape prints its own figure.
7. Top survivors 3, 7, 10 and 14 (all) and 97, 98 and 100 (control), and
   partition survivors 7, 8 and 22 (all) and 100 and 110 (control). Mutants
   3 and 100 of the top sit in the crossbar's new staging and grant, and 98
   in delivery's skid drop. By reasoning, not traced: the bench does not
   fill a port's third staging entry, and takes no fault while a read's
   first beat waits in the skid entry with the output register full. No
   better test was written for them in this release, so they are open
   (doc/coverage.rst, section 11).
8. The largest amounts by which a view reads more slack than flat timing,
   over the 16 rows of each direction. The first build of 1.4 (commit
   75bff38) failed this check by 33.00 ps on scan_in[69] into port 3, since
   the functional bounds on the scan inputs and PHY resets ignored the
   clock latency, and a partition's view cannot leave out its own clock
   tree (runs/045_view_bounds.rst).

## Closed and open

Closed at 1.4, with every check of the sign-off command at both levels
with the release bars, every own check of the release make and every
check of the hand-off, and each fault with its test in the bench that
failed on 1.3's RTL: the retried line on a one-credit port, the TX FIFO's
stale entries at a core reset (and the RX FIFO's at an rx reset), the NAK
of an undefined opcode, the skid entry behind a fault notice, and the read
return's and ports' rates over the workload run's five shapes. The
partition's views read the top's bounds on the PHY resets and scan inputs
as flat timing does. The interface notes and the specification state the
pin rules that a reader had to guess. Open, and described in
doc/release.rst, section 1.5:

- clk_core skew at the top is 98.9 ps at SS against its 100 ps limit,
  set by the link table's SRAM clock, 51.7 ps before the earliest flop
  (note 3). Not mended.
- The views read the functional bound on the scan outputs 62 to 216 ps
  pessimistic (integration notes, section 9.3).
- Four new surviving mutants, no better test written for them (coverage
  notes, section 11).
- The sign-off's bench check reads 40.3 s for the twelve runs at the
  partition in run 046, over the 40 s that it advises, which slows its
  gate-level and mutant checks. The top's mutant check ended 46 minutes
  into run 047.
- The host model judges the packets that a port sends after the fall of
  rst_core_n only on settled links, and accepts a cut packet whose header
  was well formed.
- SRAM clock gating, typical-only SRAM models, DRC on a sample of windows,
  LVS without device extraction, and the router's output-hold reading
  (finding G5), as at 1.3.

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
scan_in[77:0] and scan_out[77:0] for its fourteen chains (finding H1).
Release 1.4 mends five faults, each commit naming the test that failed on
release 1.3's RTL (release notes, section 1.2). The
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
early sign-off runs of both levels. A run of .ci/run on a clean clone of
commit cc1283a, with HOME unset, passed in 17 minutes. The main targets are given below.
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

Release 1.4 was built and handed off from a fresh clone of commit cf26271
in runs 046 and 047, and is rebuilt the same way:

    git clone <repository> hau && cd hau && git checkout cf26271
    mkdir -p /var/cache/hau/release && ln -s /var/cache/hau/release build
    make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
    make handoff HANDOFF_RUN="runs 046 and 047"

The first make took 66 minutes on 15 cores (20:35 to 21:41), the recovery
checks included, and the second 14 minutes. The clone stood beside the
project's lock, so the sign-off command's lock check ran; in a folder
without it that check is not applicable.

Release 1.3 (commit 4d8de89, runs 039 and 040), 1.2 (commit 63f97e4, runs 035 and 036), 1.1 (commit c2fc55d, runs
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
- [doc/release.rst](doc/release.rst): releases 1.4, 1.3, 1.2, 1.1 and 1.0, their runs and known limits
- [runs/runs.rst](runs/runs.rst): layout runs and their records
- [signoff/pending](signoff/pending): open items, each with its figure
