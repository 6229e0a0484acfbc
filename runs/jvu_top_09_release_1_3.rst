Release 1.3: the receive buffer's reset handshake, laid out from the partition's synthesis
==========================================================================================

Both levels were laid out again from the partition's synthesis in the build folder of release 1.2, whose top
synthesis was kept because the top's RTL did not change. The RTL mend is in 8941c07 and its bench case and check in
run record release_1_3_bench. The sign-off configuration of the partition names the two clears of the pointer
synchronizers under ``gated_by`` (cf853aa). No ECO script or patch of release 1.2 is left outside the build, since
the top's final stage still places the two delay cells at the macro write-data pins as part of ``make``.

Partition
---------

The netlist shrank to 33,866 cells (34,004 before), since the receive entries lost their reset logic. The final
stage::

    shift: 2114 of 2114 scan hold buffers smaller, 0 grown back, 91.6 um2 less, hold 2.9 ps
    shift hold after the swaps: 6.1 ps, 39 cells swapped
    func hold after the swaps: 10.9 ps, 0 cells swapped
    final max core_clk wns 18.7 tns 0.0
    Design area 5096 um^2 53% utilization.

The first sign-off run failed its crossing check on the Gray pointer entry::

    fail synchroniser/u_rx_buffer.write_gray: u_rx_buffer.read_gray[0] to u_rx_buffer.u_read_pointer_sync.stage1[0]:
      logic between stage 1 ... takes u_rx_buffer.u_read_held_sync.data_out (a clear or an enable goes under gated_by)

The receive buffer's read-pointer synchronizer is now cleared by ``u_read_held_sync``, and the core-side pointer
synchronizers by ``u_hold_sync``. With both named under ``gated_by``, ``signoff run --only crossings`` passed 11 of 11
items, and the full run gave SIGNOFF PASS jvu_channel, 27 passed (signoff-channel-r). The setup path is the fold
control into the accumulate adder (+18.7 ps, 28.6 ps in release 1.2), and the shift hold path at FF a receive entry
into the deskew queue (+6.2 ps).

Mutant survivor 18 is new. It holds ``reset_early`` of the channel reset synchronizer at 0, so ``ch_hold`` and
``ch_in_reset`` rise two ``ch_clk`` edges later, with ``ch_reset``. Release 1.2's sign-off run caught it, and that
run's mutant log was not kept. By reading the RTL, the hold then rose at the edge at which release 1.2 cleared the
receive buffer, so the core side could take cleared entries, which is the likely way it was caught. With the handshake
the buffers are right at any hold delay, so the bench sees only a later hold and a later ``stat_ch_reset``, whose
timing it does not judge. No test was written for it in this release.

Top
---

The top was laid out again from its floorplan, because the partition's views changed. The final stage placed the two
``HB1xp67`` delay cells at ``u_regfile/u_sram_c2_b1_h1/u_ram/wd_in[48]`` and ``u_regfile/u_sram_c2_b0_h1/u_ram/wd_in[48]``
as before, and swapped no cell::

    shift hold after the swaps: 11.3 ps, 0 cells swapped
    func hold after the swaps: 26.8 ps, 0 cells swapped
    final max core_clk wns 28.2 tns 0.0
    Design area 55138 um^2 67% utilization.

The first sign-off run of the top failed only its levels check::

    fail jvu_channel: no run of its own has judged this GDS; see 'signoff help levels'

It had been started while the partition's second run was still writing its report folder, which a run empties
first. Its power, 45.6 mW, also left out the partitions' own. Run again once the partition's report said PASS, it gave
SIGNOFF PASS jvu_top, 29 passed (signoff-top-j), with 74.6 mW. Both top runs read the same layout. The setup path is
``ins_valid`` into the sequencer's queue (+27.5 ps, +10.6 ps in release 1.2), and the hold path at FF runs inside the
reduction tree (+13.3 ps). The top's mutant survivors are 103 and 106, as in release 1.2.

Figures of the signed-off layouts
---------------------------------

==========================  ===================  ===================  =============================
figure                      partition            top                  release 1.2, partition / top
==========================  ===================  ===================  =============================
sign-off verdict            SIGNOFF PASS, 27     SIGNOFF PASS, 29     PASS 27 / PASS 29
setup at SS                 +18.7 ps             +27.5 ps             +28.6 / +10.6 ps
hold at FF, func / shift    +8.4 / +6.2 ps       +13.3 / +13.3 ps     +9.1 / +6.3, +14.2 / +11.7 ps
clock slew at TT            18.4 ps              36.5 ps              20.4 / 56.4 ps
static IR drop              0.18%                1.10%                0.16 / 1.10%
power on the workload, TT   7.25 mW              74.6 mW              7.28 / 74.7 mW
cell area                   5,057.7 um2          3,388.2 um2          5,077.8 / 3,375.1 um2
die area (goal)             10,051 (10,052) um2  84,272 (84,272) um2  10,051 / 84,272 um2
coverage, lines / branches  99.1 / 99.0%         99.6 / 99.4%         99.1 / 99.0, 99.6 / 99.4%
mutants, all / control      93.3 / 100%          100 / 90%            96.7 / 100, 100 / 90%
==========================  ===================  ===================  =============================

Project checks
--------------

``make checks`` was run on these layouts in three parts side by side with ``CHECK_STRICT=1`` (the floorplan, design
target, reset, Gray, flat timing, clock target and scan shift checks in one, the fold check and the netlist bench in
others), and ``make check-drain`` before them on the same RTL and bench. Each gave CHECK PASS:

==============================  ===============================================================================
check                           figures
==============================  ===============================================================================
floorplan, both levels          470 of 470 reserved M6 tracks open in the abstract, 0 of 23,954 shapes on them
design targets                  SLVT 17.9% (32%), partition utilization 53.0% (54%), widest channel 10.368 um
reset-x                         0 groups unknown after reset
Gray pointer buses              delay 184.3 ps at SS (1,000), spread 17.7 ps at SS (200), runs/gray_report_top_j
flat timing, func               setup +18.6 ps at SS, hold +8.1 ps at FF
flat timing, shift              hold +23.1 ps at SS, +6.0 ps at FF
clock targets, across levels    ``core_clk`` skew with the macros 54.5 ps SS, 45.1 ps FF (100); insertion 515.8 ps
clock targets, partition        ``core_clk`` skew 24.7 / 18.1 ps, ``ch_clk`` skew 13.9 / 10.1 ps, insertion 219.3 ps
scan shift                      every chain of both levels
fold                            12 bench runs
drain and entry checks          18 bench runs, ``rx_clear_in_fill`` with ``ch_hold`` 0, 160 and 300 ps late
netlist bench                   ``skew`` on the RTL and the routed netlists, pin to bank 10.53 cycles, runs/skew_bench_j
==============================  ===============================================================================

The first start of the netlist bench was killed by the kernel's out-of-memory handler while it compiled beside the
top's sign-off run and the fold check (three compilers of 4.6 GB each), and it was started again alone.

Continuous integration
----------------------

A run of ``.ci/run`` in a clean clone at cf853aa stopped after 346 s in the receive buffer's unit bench, which still
drove the removed ``write_reset`` port::

    %Error-PINNOTFOUND: tests/unit/rx_buffer_tb.sv:24:6: Pin not found: 'write_reset'

The bench now drives ``write_hold`` with the read side's reset and checks that the write side is cleared before the
release (f3b1bd5); its 20 cases pass. ``.ci/run`` in a new clean clone at f3b1bd5, with an empty HOME, then
passed in 4,046 s.

Not run
-------

``signoff run --release`` was not run on either level for this release.
