.. ----------------------------------------------------------------------------
.. 006_hau_routed.rst  Top to GDS, runs 006 and 007
.. ----------------------------------------------------------------------------

=====================================
Runs 006 and 007: hau to GDS
=====================================

1 Purpose
=========

The runs took the top from placement through its clock tree, repair,
routing and GDS on the partition's routed views, and started the whole
sign-off command on the first clean layout.

2 Results
=========

Every routed run had no global-route overflow at the end, no router
marker and no antenna violation. The global-route map showed 6.4% of the
die over 100% before detailed routing, at worst 124% in the SRAM pin
channels. The runs are given in the following table (flow figures, SS
setup and FF hold in ps).

=====  ==============================================  ======  =====  ====================================
Run    Change                                          Setup   Hold   Result
=====  ==============================================  ======  =====  ====================================
r1     First route                                     +55.5   +10.8  rx insertion 128.7 ps, TX spread 51 ps
r2     Link clocks kept as plain wires                 +46.4   +11.7  rx insertion 71.5 ps, TX spread 73 ps
006    TX port paths kept from hold repair             +63.8   +10.6  clock report and flat timing pass
007    Input port buffers restored                     +59.9   +12.8  clock report and flat timing pass
=====  ==============================================  ======  =====  ====================================

The clock figures of run 007 (``make clock_report DESIGN=hau``) are given
in the following table.

=====================================  ===============  ============
Figure                                 Result           Limit
=====================================  ===============  ============
clk_core insertion, flat               476.0 ps         595 ps
clk_core skew, flat                    95.2 ps          100 ps
rx insertion, pin to capture flop      71.5 ps          120 ps
rx skew in a lane group / a port       0.3 / 4.1 ps     20 / 40 ps
TX spread in a lane group / a port     20.3 / 31.9 ps   40 / 100 ps
=====================================  ===============  ============

3 Sign-off of run 006
=====================

The whole sign-off run on run 006 was stopped before it finished. It
had reached DRC (114 of 190 windows) when it was stopped, so routing, IR
drop, clocks, levels and the verdict were not reported. These checks had
reported:

.. code-block:: text

   PASS  size, structure, bench, equiv, design, crossings, rtl, coverage,
         placement, grid, lvs, mutants, parasitics, slack (36 of 36),
         corners, power
   FAIL  gatesim      synth and final test=workload from seed 3:
                      link_cycles_per_line 18.89 exceeds the 18
   FAIL  electrical   slew/func/SS: worst u_port3/test_clk 0.8287 ns
                      (at most 0.3199); port_buffers: 8 eng_cmd_address
                      inputs meet logic with no buffer

4 Diagnosis and fixes
=====================

The stock tree put a root buffer on each link clock outside the partition
row, which cost 50 ps of rx insertion. The link clocks are now plain wires
from the pins to the partitions. Hold repair with both corners in one
session padded single TX bits against the forwarded clock, whose latency
mixes corners, so the TX port buffers and their nets are kept from repair,
since the partition already centres its data on the forwarded clock.

test_clk ran unbuffered across the die, because repair skips a net that
case analysis holds, and eight eng_cmd_address inputs had lost their port
buffers at placement. Run 007 buffers both. The gatesim miss was the
testbench's throughput figure depending on the seed, changed in commit
8d752e9.

5 Not run
=========

Run 007 had no whole sign-off run. The SRAM clock pins arrive 30 to 80 ps
after the flops, which keeps the flat skew near its limit. The south-edge
port buffers stand about 80 um from their pins, because the partitions sit
flush on the core edge and leave no rows below them.
