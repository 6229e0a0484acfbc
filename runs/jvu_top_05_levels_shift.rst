Top level: balance at both corners, PHY ports at the pin, shift views and the M8 straps
=======================================================================================

The top was rebuilt from its floorplan on the partition of run jvu_channel_10 (PHY ports timed from the ``ch_clk`` pin,
clock gates re-hung, hold buffers swapped after extraction). Five changes went in together.

Level balance
-------------

The old balance compared the partitions' registers with the top's at SS only, from the slow view's internal latency
(the midpoint of its ``min_clock_tree_path`` and ``max_clock_tree_path``), and stopped within one buffer delay. Flat
arrivals on the signoff-top-a layout, each sink midway between early and late, showed the partitions' registers 55 ps
late at SS (median 475 against 422 ps) and 40 ps late at FF, with a partition outlier 140 ps early. Each corner's
partition view now comes with the partition's median internal ``core_clk`` latency
(``jvu_channel_CORNER.latency``), and ``flow/jvu_top/balance.tcl`` compares the partitions' registers with the top's
registers and macros at SS and FF. After the tree, a buffer goes ahead of the root on the early side while the worse
corner gains by it, and on the routed estimate one goes in only while both corners lean the same way.

=====================================  ===============  ===============
after the tree (placement estimate)    SS               FF
=====================================  ===============  ===============
before balancing                       +148.2 ps        +100.1 ps
after seven buffers on the top side    -7.6 ps          +6.1 ps
on the routed estimate                 -14.7 ps         +3.1 ps
=====================================  ===============  ===============

The figure is the partitions' mean register arrival less the top's. On the routed estimate the corners lean opposite
ways, so no buffer was added there.

PHY ports and shift constraints
-------------------------------

The PHY ports are timed from the channel clock's edge at the port at both levels (interface specification, PHY link),
and the partition now holds the PHY input delay. The top's functional hold repair after the tree placed 2,141 buffers,
against 3,246 in signoff-top-a.

In shift every data and scan port of the top is timed against ``scan_clk``, the clock that reaches every register of
both levels in that mode. The flow's shift hold repair runs twice after global routing, first on the partitions' shift
views and then on their functional views, which the sign-off command reads in both modes. The functional views launch
the PHY outputs from the ``ch_clk`` pin, up to 193 ps at SS and 124 ps at FF before the top's mean ``scan_clk`` arrival
from which the ports count. Hold repair of that gap with plain buffers ran for 40 minutes on 712 outputs in a first
attempt and was stopped. Three ``HB4xp67`` cells were then put between each partition PHY output pin and its port,
which took about 250 ps at SS and left about 80 ps of the functional output budget (probe on the clock-tree database).
After them the gap still read 28.6 ps at SS and 32.8 ps at FF on all 712 outputs.

Supply
------

With the new limits, under which the macros count with their Liberty power alone, the IR check on the signoff-top-a
layout (signoff-top-ir2) passed on VDD and read 2.036% on VSS at ``u_channel1`` (184.5, 50.4 um). The M8 straps now lie
at half the bump pitch, 25 um apart for each rail, so that the M7 straps carry current over 12.5 um at most between
them. The bumps and the configuration's sources are unchanged.

Shift hold on the functional views
----------------------------------

The first whole run inside ``make signoff`` (clean checkout of main at 34fc92e) reached the route stage. Global routing
and repair ended with +0.3 ps of functional setup on the routed estimate, and the first shift session, on the
partitions' shift views, took three minutes. The second, on their functional views, had not ended after 66 minutes
and was stopped. On its input database the gap read::

    PROBE fast: 712 hold endpoints, tns -19308.6, phy ports 712, worst -32.8
    PROBE slow: 712 hold endpoints, tns -10259.1, phy ports 712, worst -28.6

Two variants of that session were run on the same database, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - repair
     - time
     - buffers
     - shift hold
     - functional setup after
   * - plain buffers, incremental global routing
     - over 66 min, stopped
     - not known
     - not known
     - not known
   * - delay cells freed, incremental global routing
     - 7 min
     - 1,424
     - +14.7 ps
     - -170 ps on the PHY outputs, after which the setup repair removed 1,921 buffers
   * - plain buffers, placement parasitics
     - 2 min
     - 3,127
     - +12.2 ps
     - not measured

The flow now takes the third, and ``make signoff`` was started again from a clean checkout at that commit.

The second whole run inside ``make signoff`` (clean checkout at e1ea02c) took the third variant. Its shift sessions
read, on the shift views, -43.8 ps before and +8.7 ps after 123 hold buffers, and on the functional views +12.2 ps.
A probe of that database with the functional constraints on placement parasitics then read::

    PROBE setup slow: 712 endpoints, phy ports 712, worst -202.526611
    phy0_wr_word[5] (output)              712.00  881.99 -169.99 (VIOLATED)

so the three delay cells and the repair together took the PHY outputs 200 ps past their functional budget, and the
functional setup repair of the next session ran on for over half an hour. The functional views' gap, about 290 ps at
SS and 140 ps at FF, does not fit in the functional budget's room with cells whose FF delay is about half their SS
delay, since the repair adds them until FF holds. The delay cells and the shift session on the functional views were
taken out of the flow. The flow repairs shift hold on the partitions' shift views only, and the sign-off command's
shift hold on the PHY outputs, which it times with the functional views, is expected to fail until it can read a
hardened block's view per mode. The top has not been run with that flow.
