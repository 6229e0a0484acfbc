Drain status held low in a channel reset: trial build
=====================================================

The C4 bench case (``reset_at_flush_end``) fails on some seeds because a partition shows ``stat_drained`` beside
``stat_ch_reset`` for two core cycles after its channel reset is asserted, and the top ends a flush on that stale level
(README, listed miss of the C4 case). A trial build, in a clone and build folder of its own on the flow of 280eec7,
added ``~ch_in_reset`` to the quiet term of ``jvu_channel_control``, the level that ``stat_ch_reset`` registers, and
mended the two weaknesses of the bench that the README lists: the PHY model no longer counts a clock edge at the
instant of a channel reset's assertion as one of the partition's four reset edges, and the abort timing check judges
each reset against the end of the drain. It also bound a check into each partition that fails any core cycle with
``stat_drained`` and ``stat_ch_reset`` both high.

Bench runs on the RTL alone (Verilator 5.046):

===========================================  ==================================  ==================================
run                                          RTL and bench of main               trial RTL and bench
===========================================  ==================================  ==================================
``reset_at_flush_end``, seeds 1 to 40        fails 2, 4, 5, 10, 21, 26, 34, 37   passes every seed
``resets``, seeds 1 to 12                    fails 2, 3, 6, 8, 9, 10, 11, 12     passes every seed
pin check, the twelve runs of seed 1         fails ``resets`` and ``faults``     passes
===========================================  ==================================  ==================================

The pin check on the RTL of main::

    FAIL test=resets: ERROR 18517.296 ns: jvu_tb.dut.u_channel0.u_drain_check: stat_drained high beside stat_ch_reset

Layout
------

Both levels were laid out again from the partition's synthesis. The partition's final stage::

    shift: 2056 of 2056 scan hold buffers smaller, 0 grown back, 86.4 um2 less, hold -2.0 ps
    shift hold after the swaps: 5.7 ps, 20 cells swapped
    func hold after the swaps: 7.8 ps, 0 cells swapped
    Design area 5159 um^2 53% utilization.

and the top's, which needed no setup swap::

    setup after the swaps: 22.2 ps, 0 cells swapped
    shift hold after the swaps: 15.6 ps, 0 cells swapped
    func hold after the swaps: 30.0 ps, 0 cells swapped

``make signoff`` in the trial clone gave this for the partition (signoff-channel-trial-c4)::

    FAIL  goals        0 of 1 items passed, 0 s
    figures: ... synth_cells=34208 die_area_um2=10081 core_area_um2=9649.7 cell_area_um2=5121.1 ...
        setup_slack_ns=0.042614 hold_slack_ns=0.006473 ...
    SIGNOFF FAIL jvu_channel (not signed off): 26 passed; failed: goals

The goal that failed is the die area, 10,081 um\ :sup:`2` against 10,052. The floorplan stage sizes the core from the
synthesized cell area at the target utilization, and 66 more cells gave one more row::

    cell area 4702 um2 with scan flops, die 111.456 x 90.450 um

Every other check of the partition passed, and so did the project's checks that had ended (floorplan, design targets,
reset, Gray buses, flat timing in both modes and at both corners, clock targets, partition scan shift). The run was
stopped there, with the top's sign-off run, the top's scan shift, the fold and drain checks and the skewed-clock bench
not finished, since the outline has to be fixed in the floorplan stage and both levels laid out again before the change
can be signed off. None of the trial's files is in main.
