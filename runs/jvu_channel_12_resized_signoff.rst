Both levels on the resized partition
====================================

Run record jvu_channel_11 left the scan hold buffer sizing and the register hold swaps of the partition's final stage
backed out, with the slack check alone passed on a hand-run. Commit 244129b brought both back, and 280eec7 quoted the
swap list of the top's setup ECO (``flow/eco_setup.tcl``) in the same way as the hold list, since a name with escaped
brackets would have stopped the top's final stage. ``make signoff`` then ran from a clean clone of 244129b whose build
folder held the stages of the release layout. The clone was moved to 280eec7 while the partition's final stage ran,
before any top stage began, and 280eec7 changes only ``flow/eco_setup.tcl``, an input of the top's final stage alone.
Every stage from the partition's final stage on ran again, and the earlier stages were kept.

=====================  ===========  ==================================================================================
run                    level        verdict
=====================  ===========  ==================================================================================
signoff-channel-p      partition    SIGNOFF PASS jvu_channel: 27 passed; not applicable: frozen, macros, antenna,
                                    rebuilt, levels, faults, record
signoff-top-h          top          SIGNOFF PASS jvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                                    record
=====================  ===========  ==================================================================================

The partition's final stage repeated the hand-run of run record jvu_channel_11 line for line::

    shift: 2181 of 2181 scan hold buffers smaller, 0 grown back, 94.4 um2 less, hold -8.5 ps
    func: 2181 of 2181 scan hold buffers smaller, 0 grown back, 94.4 um2 less, hold 10.3 ps
    2181 hold buffers resized, every signal net routed again
    shift hold after the swaps: -2.8 ps, 990 cells swapped
    func hold after the swaps: 10.0 ps, 0 cells swapped
    Design area 5126 um^2 53% utilization.

and the floorplan check read it so::

    utilization                                    53.3 %                           54 %       pass
    CHECK PASS floorplan-jvu_channel

The top was laid out again on the new partition views. Its routed estimate ended with functional setup at +0.8 ps
before the final stage (-55.8 ps on the release layout), so its setup ECO swapped 13 cells instead of the release's
larger list::

    u_reduce/u_pair_low/u_add/stage1_aligned[0]$_SDFF_PP0_/D: 9.7 ps, 13 cells swapped
    setup after the swaps: 33.9 ps, 13 cells swapped
    shift hold after the swaps: 13.8 ps, 0 cells swapped
    func hold after the swaps: 26.3 ps, 0 cells swapped

No name with brackets was swapped in that list, so the quoting of 280eec7 was not exercised.

=====================================================  ======================  ======================
figure                                                 release 1.0             this run
=====================================================  ======================  ======================
partition utilization                                  54.26%                  53.28%
partition cell area (sign-off command)                 5,181.9 um\ :sup:`2`    5,087.5 um\ :sup:`2`
partition setup at SS                                  +30.1 ps                +29.0 ps
partition hold at FF, func / shift                     +9.3 / +1.0 ps          +7.7 / +4.5 ps
partition power on the workload, TT                    7.33 mW                 7.32 mW
top setup at SS                                        +10.8 ps                +33.9 ps
top hold at FF, func / shift                           +9.8 / +9.8 ps          +12.7 / +0.3 ps
top clock slew at register clock pins, TT              30.8 ps                 53.4 ps
top power on the workload, TT                          75.0 mW                 74.9 mW
top static IR drop                                     1.11%                   1.11%
flat setup at SS, func                                 +10.8 ps                +28.9 ps
flat hold at FF, func / shift                          +9.3 / +0.6 ps          +7.7 / +4.1 ps
``core_clk`` skew across both levels, SS / FF          89.3 / 56.3 ps          56.6 / 39.1 ps
``core_clk`` insertion, SS                             563.5 ps                533.4 ps
=====================================================  ======================  ======================

Margins
-------

The partition's shift hold at FF (+4.5 ps) is set by ``u_rx_buffer/write_overflow`` to the first stage of
``u_overflow_sync``, and its functional hold at FF (+7.7 ps) by a scan step into ``u_operand/operand_b[67]``. The
``read_lap_error`` path of run record jvu_channel_11 is no longer the worst, since its launching register went to RVT.
The top's shift hold at FF (+0.3 ps) is the output hold of ``phy2_wr_valid``, driven from the partition's pin
``u_channel2/phy_wr_valid``, with the scan lockup after ``u_channel2/scan_out[0]`` next (+5.5 ps). The top's clock
slew rose to 53.4 ps at ``u_bank_control/bank_enable[7]``, within the 60 ps limit. None of these was probed
further in this run.

Project checks
--------------

Every project check in the same ``make signoff`` passed, and the run ended with both verdicts PASS::

    CHECK PASS floorplan-jvu_channel
    CHECK PASS floorplan-jvu_top
    CHECK PASS design-targets
    CHECK PASS reset-x
    CHECK PASS gray-pointers
    CHECK PASS flat-slow-func
    CHECK PASS flat-slow-shift
    CHECK PASS flat-fast-func
    CHECK PASS flat-fast-shift
    CHECK PASS clock-targets-partition-slow
    CHECK PASS clock-targets-partition-fast
    CHECK PASS clock-targets-flat-slow
    CHECK PASS clock-targets-flat-fast
    CHECK PASS scan-shift-jvu_channel
    CHECK PASS scan-shift-jvu_top
    CHECK PASS fold-check: 12 bench runs
    CHECK PASS netlist-bench

The Gray-bus report of these layouts is runs/gray_report_top_h.txt (192.8 ps and 21.0 ps at SS), and the
skewed-clock case on the routed netlists is runs/skew_bench_h.txt (10.53 cycles pin to bank, no misalignment or
overflow). The hand-off views were collected in ``build/handoff/``.

Not run
-------

``signoff run --release`` was not run on these layouts, so release 1.0 stays the release.
