Top level: one partition view for both modes, and the first whole run on the current layouts
============================================================================================

The top was rebuilt from its clock tree with the flow of run jvu_top_05 on the partition of signoff-channel-i, and run
through the sign-off command whole for the first time on these layouts (signoff-top-b). The project's checks ran
beside it.

Shift timing of the partitions' pins
------------------------------------

The sign-off command reads one Liberty view of a hardened block in every mode. With the partitions' functional views,
the top's shift sessions launched the PHY outputs from the ``ch_clk`` pin, up to about 290 ps before the top's mean
``scan_clk`` arrival, where the partitions' registers really take ``scan_clk`` behind their clock muxes.
``flow/merge_views.py`` now joins each corner's functional and shift views into ``jvu_channel_modes_CORNER.lib``. Every
arc keeps its clock pin, so the modes differ by the clock that the constraints put on that pin: ``ch_clk`` and
``core_clk`` in ``func``, ``scan_clk`` in ``shift``. The top's shift constraints no longer put a clock on the channel
clock ports, and ``constraints/jvu_top_joined_views.sdc``, which the sign-off command and the hand-off read after each
mode's constraints, holds ``scan_clk`` at 0 in ``func`` and the channel clock ports at 0 in ``shift``. The flow itself
keeps reading the per-mode views.

Two timing-only runs on the earlier top layout showed the effect::

    signoff-top-t1  FAIL  constrained  clock/func: 4 register clock pins have no clock: u_channel0/scan_clk, ...
                          clock/shift: 4 register clock pins have no clock: u_channel0/ch_clk, ...
                    FAIL  slack  hold/shift/FF: -0.003204 ns, u_channel1/acc_data[2] to u_reduce/acc[34]; 8 of 8477 endpoints
    signoff-top-t2  PASS  constrained  19 of 19 items passed
                    FAIL  slack  hold/shift/FF: -0.003204 ns (the same 8 endpoints)

The 712 PHY outputs, which failed shift hold by up to 290 ps on the functional views, pass. The eight endpoints that
remained lie on the earlier layout, whose shift repair never saw the current partition's shift view.

Whole run signoff-top-b
-----------------------

Timing passed in both modes (setup +43.5 ps, hold +4.7 ps), and so did DRC, LVS, the bench on RTL and netlists,
coverage, mutants, equivalence and crossings. Four checks failed::

    FAIL  electrical  slew/func/SS: 2 pins over; worst place4858/Y 0.3504 ns (at most 0.32), place4869/Y 0.3287 ns
    FAIL  ir          drop/VDD: 2.0191 % (at most 2), 14.1 mV at u_channel2 (306.288, 50.384)
    FAIL  clocks      slew/func/TT: 64.668 ps (at most 60), scan_lockup_1_ring/CLK; 1 of 2700 pins over
    FAIL  record      cell_area_um2: 3231.6, recorded as 3370.7 (within 67.4)

The two slews are BUFx2 drivers of ``cmd_data`` bits that cross to two partitions each. The flow's own report of the
final layout listed them (``final.electrical.txt``) but nothing acted on it, since routing had changed the wires after
the last repair. The lockup latch of the ring chain stood by the first core flop of its chain, a lone ring-clock sink
among core flops, at the end of an 18.7 ps leaf wire. The command draws each partition's current at its centre (the
four worst points are the four centres, 12.4 to 14.1 mV), which lie between the VDD bump rows. The record figures
follow from the new layout and are renewed by ``--record`` in ``make signoff``.

Fixes, all in the next run from the power grid:

- ``flow/eco_slew.tcl`` in the top's final stage swaps every cell output within 5% of its slew limit at SS to its
  faster twin of the same layout, ahead of the hold swaps. On this layout it swapped four cells (350.4 to 300.9 ps,
  328.7 to 281.7 ps, 315.0 to 269.0 ps and 305.8 to 262.7 ps). The partitions' input pins are left to the drivers,
  since the sign-off check reads the cells' limits.
- The ring lockup latch stands by the last ring flop.
- The M8 straps lie at a quarter of the bump pitch, so that the M7 straps carry each rail's current over 6.25 um at
  most.

Flat timing
-----------

Flat timing of both netlists missed hold in both modes, all at the register file macros' write data::

    flat-fast-func   hold core_clk -29.2 ps (TNS -1996.5 ps)    flat-slow-func   hold core_clk -9.4 ps
    flat-fast-shift  hold scan_clk -62.4 ps (TNS -10276.9 ps)   flat-slow-shift  hold scan_clk -34.8 ps

The worst path at FF in ``func`` starts at ``u_channel3/g_alu[1].u_int_alu/result[2]``, whose clock arrives at 258.3
ps, and ends at ``u_regfile/u_sram_c3_b1_h0/u_ram/wd_in[34]``, clocked at 316.8 ps, with 82.6 ps of data path against
the macro's 50 ps hold time. Each arc of the partitions' views has one delay table, and the fast view gives that
output 326.2 ps from the ``core_clk`` pin where the shortest path in flat timing takes about 195 ps, so neither the
flow nor the sign-off command sees the miss (the top's own session read +91.3 ps on the same endpoint). In ``shift``
the partitions' registers take ``scan_clk`` at their own pin, which the top does not balance against its tree, so they
launch 95 ps before the macros' clock (233.5 against 328.5 ps). The partition's budget for ``bank_wr_data`` asks
nothing of the output's earliest change (``set_output_delay -min 0`` from the mean arrival), while the macros need
their 50 ps of hold after the top's clock. The fix lies in that budget, a minimum output delay for ``bank_wr_data``
that covers the macros' hold time, on-chip variation and the level skew, in both modes, with the hold delay inside
the partition, and in a shift balance of the partitions' ``scan_clk`` pins. It needs a new partition layout and was
not made in this run.

Flat clock targets passed on this layout: ``core_clk`` skew across both levels 56.8 ps at SS and 50.1 ps at FF
(against 100 ps), insertion 545.7 and 343.8 ps (against 600 ps). The flat crossing count of ``shift`` had two false
entries, the scan links between ``scan_clk`` and the ring node's generated ``scan_ring_clk`` through their lockup
latches. ``scripts/flat_timing.tcl`` now takes a generated clock and its master as one clock, and on this layout
``flat-slow-shift`` then read no crossing timed as synchronous.

Whole run at cc53a43 (signoff-channel-k, signoff-top-c)
-------------------------------------------------------

``make signoff`` from a clean checkout of main at cc53a43 rebuilt the top from its power grid with the three fixes. The
partition gave SIGNOFF PASS again (signoff-channel-k, its layout unchanged, the bench with the C2, C4 and C5 cases).
The top passed the slew, clock and IR checks and failed on one shift hold endpoint::

    FAIL  slack  hold/shift/FF: -0.001521 ns (at least 0), u_channel2/scan_out[0] to scan_lockup_4_partition/D;
                 1 of 8477 endpoints miss

The flow's own shift session read +8.7 ps after the hold swaps. The partition's ``scan_clk`` pin is driven by a
placement buffer (``place5955``, 144 ps of slew at the pin at FF), and the link from ``scan_out`` to the lockup latch
has no hold cell for the swaps to slow.

=====================================  ===================  ===================
figure                                 signoff-top-b        signoff-top-c
=====================================  ===================  ===================
setup, SS                              +43.5 ps             +34.8 ps
hold, func FF / shift FF               +4.7 / +4.7 ps       +9.7 / -1.5 ps
worst cell output slew, SS             350.4 ps             within 320 ps
ring lockup clock slew, TT             64.7 ps              within 60 ps
static IR drop                         2.019% VDD           1.110%
flat hold, func FF / shift FF          -29.2 / -62.4 ps     -32.7 / -64.3 ps
flat core_clk skew, SS / FF            56.8 / 50.1 ps       55.7 / 49.0 ps
core_clk insertion, SS / FF            545.7 / 343.8 ps     537.7 / 337.2 ps
Gray buses, worst delay / spread, SS   192.7 / 21.2 ps      192.7 / 21.2 ps
=====================================  ===================  ===================

Hold views and the run at 02711f6 (signoff-channel-l, signoff-top-d)
--------------------------------------------------------------------

``flow/views.tcl`` now writes a hold view beside each view, in which ``flow/min_view.py`` moves every clock-to-output
table down to the output's earliest arrival at the session's 5 fF load (702 tables of 351 outputs for each partition
view; ``u_channel3/bank_wr_data[34]`` 194.6 ps at FF instead of 326.5 ps). The top's hold repairs after the tree, after
global routing and in shift read it with ``read_liberty -min``; setup keeps the one-table view. On the signoff-top-b
layout the top's own session then read -40.5 ps at the endpoint where flat timing reads -29.2 ps, so the view errs on
the safe side.

The top was rebuilt from its clock tree in ``make signoff`` from a clean checkout at 02711f6 (the first attempt's
detailed routing was stopped by the machine running out of memory beside other runs and was started again). The tree's
hold repair placed 3,162 buffers (2,141 before) and the shift repair 1,524, which took the top's shift hold on global
routing from -69.8 to +6.6 ps. The partition gave SIGNOFF PASS (signoff-channel-l). The top failed on one slew::

    FAIL  electrical  slew/func/SS: 1 pins over; worst u_regfile/u_sram_c1_b0_h1/hold6799/Y 0.3259 ns (at most 0.32)

``hold6799`` is an HB4xp67 that the shift repair placed 35 um from its macro pin (15.1 fF of wire). The final stage
swapped it to its SLVT twin (378.7 to 325.9 ps), and no faster twin is left. A slew repair after the shift hold repair,
or an ECO buffer on the routed database, is the next step.

Flat timing now passes in ``func`` at both corners (setup +30.2 ps at SS, hold +9.3 ps at FF) and in ``shift`` at SS
(hold +4.1 ps). In ``shift`` at FF it reads -7.0 ps on 24 endpoints, all from the top's instruction inputs
(``ins_data[3]`` through ``input59`` to ``u_sequencer/entry[*][3]``). Their input delay counts from the mean
``scan_clk`` arrival, which flat timing takes over both levels' registers (264.7 ps), while the capturing flop is
clocked at 310.3 ps. The top alone counts from its own registers, and the sign-off command passes these ports.

=====================================  ===================  ===================
figure                                 signoff-top-c        signoff-top-d
=====================================  ===================  ===================
setup, SS                              +34.8 ps             +30.2 ps
hold, func FF / shift FF               +9.7 / -1.5 ps       +9.1 / +6.5 ps
worst cell output slew, SS             within 320 ps        325.9 ps
static IR drop                         1.110%               1.111%
flat setup, func SS                    +28.1 ps             +30.2 ps
flat hold, func FF / shift FF          -32.7 / -64.3 ps     +9.3 / -7.0 ps
flat hold, func SS / shift SS          -11.0 / -37.7 ps     +28.7 / +4.1 ps
flat core_clk skew, SS / FF            55.7 / 49.0 ps       86.9 / 72.7 ps
core_clk insertion, SS / FF            537.7 / 337.2 ps     565.0 / 359.1 ps
Gray buses, worst delay / spread, SS   192.7 / 21.2 ps      192.7 / 21.2 ps
=====================================  ===================  ===================

The skew across both levels grew with the new tree (the tree stage ran again with the hold views), and stays within
100 ps. Not run on this layout: the release run (``signoff run --release``).
