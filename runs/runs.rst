.. ----------------------------------------------------------------------------
.. runs.rst  Table of layout runs
.. ----------------------------------------------------------------------------

==========
Run table
==========

1 Runs
======

Every layout run that decided something is listed in the following table,
newest last. Slack figures are in ps at the slow corner with 5% OCV and the
specification's uncertainty. Before clock-tree synthesis the clocks are
ideal. Hold is at the fast corner where a tree exists. A record of each run
stands beside this file under the run's number.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 12 9 9 9 9 8 12

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - hau_port
     - 1534d18
     - placement
     - -58.0 (tx_fwd_clk), +108.0 (clk_core)
     - -1,331.9
     - not run
     - not run
     - not run
     - 3,867
   * - 002
     - hau
     - 99477b3
     - placement
     - -565.2 (clk_core)
     - -481,894
     - not run
     - not run
     - not run
     - 48,821 (with macros)
   * - 003
     - hau_port
     - c73e32d
     - GDS, sign-off
     - +89.5
     - 0
     - +12.2
     - 0
     - 0
     - 4,423
   * - 004
     - hau_port
     - 53205bb
     - GDS, sign-off
     - +89.0
     - 0
     - +5.6
     - 0
     - 0
     - 4,503
   * - 005
     - hau_port
     - b48aaf3
     - GDS, sign-off
     - +79.3
     - 0
     - +7.1
     - 0
     - 0
     - 4,503
   * - 006
     - hau
     - 711ab8a
     - GDS, sign-off begun
     - +63.8
     - 0
     - +10.6
     - 0
     - 0
     - 48,954 (with macros)
   * - 007
     - hau
     - 9ffbc1b
     - GDS
     - +59.9
     - 0
     - +12.8
     - 0
     - 0
     - 48,844 (with macros)
   * - 008
     - hau_port
     - 5db5bae
     - GDS, SIGNOFF PASS
     - +79.3
     - 0
     - +7.1
     - 0
     - 0
     - 4,467
   * - 009
     - hau_port
     - 82d7600
     - GDS, SIGNOFF PASS
     - +95.3
     - 0
     - +11.6
     - 0
     - 0
     - 4,461
   * - 010
     - hau
     - 82d7600
     - GDS
     - +22.4
     - 0
     - -178.6 (shift), +13.2 (func)
     - 0
     - 0
     - 49,266 (with macros)
   * - 011
     - hau
     - 5f888a0
     - GDS, SIGNOFF PASS
     - +24.4
     - 0
     - +14.4
     - 0
     - 0
     - 49,161 (with macros)
   * - 012
     - hau
     - def755f flow, 8b1e002 RTL
     - GDS, sign-off slack, clocks, electrical PASS
     - +76.4
     - 0
     - +12.9
     - 0
     - 0
     - 48,988 (with macros)
   * - 013
     - hau
     - def755f flow, 8b1e002 RTL
     - GDS, sign-off slack, clocks, electrical PASS
     - +17.8
     - 0
     - +9.7
     - 0
     - 0
     - 48,779 (with macros)
   * - 014
     - hau_port
     - def755f, clean checkout
     - GDS, SIGNOFF PASS
     - +95.3
     - 0
     - +11.6
     - 0
     - 0
     - 4,461
   * - 015
     - hau
     - def755f, clean checkout
     - GDS, SIGNOFF PASS
     - +51.5
     - 0
     - +13.7
     - 0
     - 0
     - 48,634 (with macros)
   * - 016
     - hau_port
     - f0c7fde, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +95.3
     - 0
     - +11.6
     - 0
     - 0
     - 4,461
   * - 017
     - hau
     - f0c7fde, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +51.5
     - 0
     - +13.7
     - 0
     - 0
     - 48,634 (with macros)
   * - 018
     - both
     - f0c7fde databases
     - reports on 1.0, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.0 figures
   * - 019
     - both
     - 6b69b3e to 330937c
     - routed, no repair after the tree
     - +17.9 (hau, 019d)
     - 0
     - -14.6 (hau, 019b)
     - not read
     - not read
     - estimates only
   * - 020
     - both
     - working tree, 6b69b3e to bce6e63
     - routed, final database, not signed off
     - +54.0 (hau, c3)
     - 0
     - +11.1 (hau, c3)
     - not read
     - not read
     - 8,456.6 std cells (hau, c3)
   * - 021
     - both
     - partition c3, clone of dbbcec8
     - --record --only; the candidate clone's figures committed
     - +72.0 / +3.5
     - 0
     - +10.2 / +12.4
     - 0
     - not run
     - 4,125.4 / 7,914.5
   * - 022
     - hau_port
     - 119de4f, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +72.0
     - 0
     - +10.2
     - 0
     - 0
     - 4,125
   * - 023
     - hau
     - 119de4f, clean checkout, release bars
     - GDS, SIGNOFF FAIL (record of power_mw, open)
     - +3.5
     - 0
     - +12.4
     - 0
     - 0
     - 48,154 (with macros)
   * - 024
     - both
     - flow runs x1 to x8, p6, p7 from the trees of 119de4f
     - final database (flow only); hold repair kept to the margins
     - +62.1 / +68.3
     - 0
     - +3.3 / +3.1
     - 1 track / 0
     - 0 (router)
     - 1,628 / 230 hold buffers
   * - 025
     - both
     - f5b5898, clean checkout, --record
     - GDS, SIGNOFF PASS at both levels (own bars); figures committed as c2fc55d
     - +74.2 / +48.5
     - 0
     - +5.1 / +6.1
     - 0
     - 0
     - 4,062.1 / 7,890.1
   * - 026
     - hau_port
     - c2fc55d, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +74.2
     - 0
     - +5.1
     - 0
     - 0
     - 4,062
   * - 027
     - hau
     - c2fc55d, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +48.5
     - 0
     - +6.1
     - 0
     - 0
     - 7,890 (standard cells)
   * - 028
     - both
     - f0c7fde and c2fc55d final databases
     - timing reports on 1.0 and 1.1, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - TX spread traced to 23 partition hold cells a port
   * - 029
     - hau (ECO)
     - 443045d to 41b45de, working trees
     - ECO attempts 1 to 4 and A to H on 1.1's routed top, kept attempt H
     - +10.8 (H, the router's estimate after the ECO's repair)
     - not read
     - -2.2 (H, the router's reading at tx_fwd_clk_3, shift FF)
     - not read
     - 0 (H, empty DRC report of the ECO's route)
     - 9,125.7 (H)
   * - 030
     - both
     - 41b45de ECO scripts, working tree
     - GDS, sign-off with --record; hau_port SIGNOFF PASS, hau_eco FAIL on frozen (fixed in 2c26eba) and three goals
     - +23.0 (hau_eco)
     - 0
     - +2.2
     - 0
     - 0
     - 9,125.7
   * - 031
     - both
     - 5f422d6, clean checkout, release bars
     - GDS, hau_eco SIGNOFF FAIL with five checks in error; logs lost
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 032
     - hau_port
     - 5271d9f, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +74.2
     - 0
     - +5.1
     - 0
     - 0
     - 4,062
   * - 033
     - hau_eco
     - 5271d9f, clean checkout, release bars
     - GDS, SIGNOFF FAIL on three ECO goals (pending)
     - +23.0
     - 0
     - +2.2
     - 0
     - 0
     - 9,126 (standard cells)
   * - 034
     - hau (ECO)
     - 11bd4a0 with working-tree changes, kept as d239e4d
     - ECO attempts I to M on 1.1's routed top, kept attempt M; sign-off slack, electrical, frozen and goals only
     - +28.6 (M, sign-off); +11.8 (M, the router's estimate)
     - 0
     - +2.4 (M, sign-off); -1.7 (M, the router's reading at tx_start_3, shift FF)
     - not read
     - 0 (M); 281 to 611 left in the touched-net routes J and K
     - 8,971.3 (M)
   * - 035
     - hau_port
     - 63f97e4, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +74.2
     - 0
     - +5.1
     - 0
     - 0
     - 4,062
   * - 036
     - hau_eco
     - 63f97e4, clean checkout, release bars
     - GDS, SIGNOFF FAIL on two ECO goals (pending)
     - +28.6
     - 0
     - +2.4
     - 0
     - 0
     - 8,971 (standard cells)
   * - 037
     - hau
     - c6fa695 to d1bff79 (first build), attempts x1 and x2 in working trees, kept as 97b8618
     - GDS; sign-off slack and electrical checks only
     - +25.1 (first build), +63.2 (x1, x2; sign-off)
     - 0
     - +0.4 (first build), +1.8 (x1), +3.8 (x2; sign-off)
     - 0
     - 0
     - 8,936.8 (first build), 8,601.1 (x2)
   * - 038
     - hau_port, hau
     - 97b8618 to 7b2842f (build of 97b8618), recorded as 4cc6a11
     - GDS; partition SIGNOFF PASS with --record; top's figures by --record runs of some checks
     - +74.2 / +63.2
     - 0
     - +5.1 / +3.8
     - 0
     - 0
     - 4,062 / 8,601.1
   * - 039
     - hau_port
     - 4d8de89, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +74.2
     - 0
     - +5.1
     - 0
     - 0
     - 4,062
   * - 040
     - hau
     - 4d8de89, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +63.2
     - 0
     - +3.8
     - 0
     - 0
     - 8,601 (standard cells)
   * - 041
     - hau_port, hau
     - aae01c8, project build, no release bars
     - GDS; partition SIGNOFF FAIL (gate-level assertion at 0 ns, a chain end on a synchronizer stage); top stopped
     - +63.1 / +57.3 (router)
     - 0
     - +3.1 / +6.3 (router)
     - 0
     - 0
     - not read
   * - 042
     - hau_port, hau
     - 60f3c3c built, 6e87f8c signed off with --record
     - GDS; partition SIGNOFF PASS; top SIGNOFF FAIL on release 1.3's area goal alone
     - +87.9 / +71.0
     - 0
     - +4.2 / +6.0
     - 0
     - 0
     - 4,055 / 9,285 (standard cells)
   * - 043
     - hau_port
     - 75bff38, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +87.9
     - 0
     - +4.2
     - 0
     - 0
     - 4,055
   * - 044
     - hau
     - 75bff38, clean checkout, release bars
     - GDS, SIGNOFF PASS; hand-off view accuracy FAIL on one row
     - +71.0
     - 0
     - +6.0
     - 0
     - 0
     - 9,285 (standard cells)
   * - 045
     - hau
     - 1cf53a2 and cf26271, project build, hand-off only
     - GDS; hand-off view accuracy FAIL on 1cf53a2 (33.00 ps, as run 044), PASS on cf26271
     - +57.7 (router)
     - 0
     - +7.1 (router)
     - 0
     - 0
     - not read
   * - 046
     - hau_port
     - cf26271, clean checkout, release bars
     - GDS, SIGNOFF PASS
     - +87.9
     - 0
     - +4.2
     - 0
     - 0
     - 4,055
   * - 047
     - hau
     - cf26271, clean checkout, release bars
     - GDS, SIGNOFF PASS; hand-off PASS
     - +59.9
     - 0
     - +4.7
     - 0
     - 0
     - 9,255 (standard cells)
