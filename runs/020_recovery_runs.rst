.. ----------------------------------------------------------------------------
.. 020_recovery_runs.rst  Flow runs of the 1.1 area and power recovery
.. ----------------------------------------------------------------------------

=================================================
Run 020: flow runs of the 1.1 recovery
=================================================

1 Purpose
=========

Each change of release 1.1 was judged by a flow run of the level it touches,
from synthesis or from the stage that it changes, on 4 threads. The runs
below are named by level and letter. None of them went to the sign-off
command except for its power check where stated; their figures are the
flow's own timing (7_final_timing, extracted parasitics) and ``make
cell_classes``. The 1.0 figures are those of runs 016 and 017.

2 Partition
===========

The partition runs are given in the following table. Cells and area are the
standard cells with taps; hold is the hold repair's share of them.

=====  ==============================================  ==============  ===============  =========  ==============
Run    Change                                          Cells, area     Hold buffers     Setup SS   Result
=====  ==============================================  ==============  ===============  =========  ==============
1.0    run 016                                         24,366 4,489.7  4,970 (20.4%)    +89.3
p1     hold margins 8/8 ps, 20 ps input budget         20,897 4,222.4  1,505 (7.2%)     +74.1      margins lowered
p2     hold margins 6/3 ps, 20 ps input budget         20,369 4,183.2  978 (4.8%)       +78.4      5.52 mW power
p3     p2 with slack given back for power              20,376 4,175.6  982 (4.8%)       +38.0      rejected
p5     p2 with chains walked by clock leaf             20,045 4,158.6  616 (3.1%)       +65.9      kept
c1     p5 with the partition's gated RTL               19,817 4,131.1  676 (3.4%)       +75.0      5.12 mW power
c2     c1 with the 7 ps tree margin                    19,875 4,135.0  733 (3.7%)       +74.7      candidate
=====  ==============================================  ==============  ===============  =========  ==============

Run p3 gave the slack beyond the setup margin back as area and power on the
tree (repair_timing -recover_power). It saved 7.6 um2 and took 40 ps of
setup slack, so it was not kept. Chains walked by clock leaf (p5) cut the
hold buffers on scan hops from 720 to 200. The partition's gated RTL (c1)
raised its share of flops behind a gate from 79.5% to 83.2%, and the
sign-off command's power check on its workload read 5.12 mW, against 5.52 mW
for p2 and 5.59 mW at 1.0.

3 Top
=====

The top runs are given in the following table, each with the partition
views of the run named.

=====  ==============================================  ==============  ===============  =========  ==============
Run    Change                                          Cells, area     Hold buffers     Setup SS   Result
=====  ==============================================  ==============  ===============  =========  ==============
1.0    run 017                                         72,357 8,642.6  7,235 (10.0%)    +50.6
B      1.0 without buffering in timing-driven          +79 um2 of      not counted      +0.2       rejected
       placement                                       design area
t1     margins, test clock balance, input registers    73,130 8,575.0  5,408 (7.4%)     +3.6
       advanced in the tree (views of p2)
t2     t1 with the gated RTL (one gate a slot) and     74,606 8,934.8  5,197 (7.0%)     +44.0
       chains walked by clock leaf (views of a
       first version of p5)
c1     t2 with SRAM clock gates and a gate a slot      not routed      not counted      not timed  rejected
       on its state alone
c2     c1 without the SRAM clock gates                 not routed      not counted      not timed  test clock
                                                                                                   feed failed
c3     c2 with a buffered test clock feed and the      69,632 8,456.6  4,650 (6.7%)     +54.0      candidate
       global-route setup margin (views of c2)
=====  ==============================================  ==============  ===============  =========  ==============

Run B left the buffering of timing-driven placement out. The later repairs
then added 8,363 buffers, the final area rose by 79 um2 and the worst setup
slack fell to +0.2 ps, so the placement's buffering was kept.

Runs t1 and t2 moved the flops that take the engine and register inputs up
the tree, to arrive 15 to 40 ps before the flops' mean, so that their
inputs, which count from the mean with no reconvergence credit, would need
no padding. It cured the functional mode (eng_wdp_data[0] went from -33.8 to
-5.5 ps before repair) but not shift mode, where the test clock's feed adds
about 23 ps of derate to the same paths (-28.6 ps), and it raised the skew
to 81 ps. The padding of eng_wdp_data fell only from 1,636 to 1,330 buffers,
so the change was not kept.

In run t2 the gate of each slot also took its head and notice flags. Their
decodes entered every slot gate's enable, the state kept its hold
multiplexer, and the setup repair grew by 280 um2 over t1, so each slot's
gate now opens on a write of its state alone (c1).

In run c1 the SRAM clock gates stopped the SRAM clock branches from
converging. With the pin's own buffer ahead of the gate, the branches'
feeds climbed to the clock mux, the root's load moved the flops' band 170 ps
later (to 580-613 ps, over the 595 ps insertion limit), and the run was
stopped. With the gate itself on the feed, the band moved 40 ps and every
SRAM pin ended early. The gates were taken out (commit 78849e0).

In run c2 placement had left test_clk on one port buffer, so the clock mux
saw it 350 ps late, and the test clock balance could not add one delay cell
at any partition (launch hold slack -194 ps). The feed is now buffered by
chains of its own (c3), and the balance met its launch margin at every
partition with 15, 11, 8 and 4 cells.

4 Not checked
=============

Runs p1 to p5, t1 and t2 ran from the working tree between commits, and the
flow runs were not signed off. The partition's power figures come from the
sign-off command's power check alone. Runs c1 and c2 were stopped at the
tree and hold stages.
