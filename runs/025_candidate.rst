.. ----------------------------------------------------------------------------
.. 025_candidate.rst  Candidate build of the hold repair change
.. ----------------------------------------------------------------------------

=================================================
Run 025: candidate build of the hold repair change
=================================================

1 Run
=====

A clean clone of commit f5b5898, with build/ a link to an empty folder, ran
``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in 91 minutes.
Both levels gave SIGNOFF PASS with the sign-off command's own bars (not the
release bars), and every own check of the make passed, ``make
boundary_arrival`` with 48.1 ps in the functional mode and 35.0 ps in shift
mode against 20 ps. The recorded figures were committed as c2fc55d, from
which the release runs build. Commits 568c4b0 to c2fc55d change documents
and runs/signoff.csv only.

2 Figures
=========

The figures are given in the following table beside those of the release
build of 119de4f (runs 022 and 023). Cells and areas are ``make
cell_classes``, with taps. Slack, area and power are the sign-off command's.

=============================  ==============  ==============  ==============  ==============
Figure                         hau_port 022    hau_port 025    hau 023         hau 025
=============================  ==============  ==============  ==============  ==============
Standard cells                 19,962          19,288          68,593          66,963
Standard cell area, with taps  4,153.7 um2     4,090.3 um2     8,162.3 um2     8,137.8 um2
Logic                          7,697           7,697           28,295          28,987
Setup repair                   1,371           1,371           14,408          16,793
Electrical repair              0               0               856             1,095
Hold repair                    905 (4.5%)      230 (1.2%)      6,354 (9.3%)    1,425 (2.1%)
Hold repair area               73.1 um2        14.7 um2        528.4 um2       123.8 um2
Cell area (sign-off)           4,125.4 um2     4,062.1 um2     7,914.5 um2     7,890.1 um2
Power, workload, TT            5.196 mW        5.151 mW        99.63 mW        99.42 mW
The top's own power            top only        top only        12.07 mW        12.03 mW
Setup slack, SS                +72.0 ps        +74.2 ps        +3.5 ps         +48.5 ps
Hold slack, FF                 +10.2 ps        +5.1 ps         +12.4 ps        +6.1 ps
clk_core skew, flat, SS        11.4 ps         11.4 ps         51.4 ps         58.9 ps
=============================  ==============  ==============  ==============  ==============

At the top, the hold buffers fell by 4,929 and 404.6 um2, and the setup
and electrical repair grew by 2,624 cells and 290.7 um2. The global-route
setup repair resized 4,061 cells over the whole design for five ends that
its estimate read at -45.0 ps, as in run x5 of runs/024_hold_repair.rst,
and that raised the setup slack from +3.5 to +48.5 ps. The cell area of the top fell
by 24.5 um2 and its power by 0.22 mW. The partition gave up 675 hold buffers
and 63.3 um2, and its power fell by 0.045 mW.

3 Changes seen
==============

Nine of the thirteen SRAM clock pins now arrive up to 21.5 ps before the
earliest of the top's flops (374.4 ps against 395.9 ps, late, at SS); at
023 all thirteen lay inside the flops' band. The clock tree differs
because the top's synthesis and placement read the new partition views.
Setup and hold at the SRAM pins pass, and no limit names the band. The TX
spread across a port rose from 13.8 to 31.2 ps in the partition and from
23.4 to 33.1 ps at the top, against 100 ps, and within a lane group it is
4.9 and 24.3 ps against 40 ps.
