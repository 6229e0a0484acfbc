Release 1.3: the receive buffer's clear in a channel reset, before and after the mend
=====================================================================================

A channel reset raises ``ch_hold`` at the first ``ch_clk`` edge after ``ch_rst_nN`` falls and ``ch_reset`` at the
second. In the RTL of release 1.2 (9614c8b) the receive buffer cleared every entry and its write pointer at the third
edge, while the core side stopped taking words only once ``ch_hold`` had passed ``u_hold_sync``, at the second
``core_clk`` edge after it arrived. Every crossing is bounded to 1.0 ns with no hold check (Jasper-VU specification,
Crossings), so with 160 ps or more on the ``ch_hold`` path the core side can take the head word at an edge after the
clear. The lap bit of that entry then reads 0 where 1 was written, the lap check fires, and ``ERROR`` reads
0x00020000 after the abort, an overflow of a channel that never overflowed. At zero delay the last take comes at least
130 ps before the clear (two ``ch_clk`` periods of 1241 ps less two ``core_clk`` periods), so no bench run showed it.

The mend (8941c07) gives the receive entries no reset. The write pointer, the read pointer's synchronizer and the
overflow flag are cleared only by ``write_clear``, which is the core side's ``read_held`` flop through
``u_read_held_sync``, and ``ch_hold`` stays high until that clear has held for two ``ch_clk`` edges. Overflow is not
judged while the channel side holds.

The check ``tb/jvu_rx_buffer_check.sv`` is bound into every ``jvu_channel`` in ``make check-drain`` and uses only names
that both RTLs have. It takes the slowest core side that the constraints allow. After ``ch_hold`` rises, that side may
still take any written entry that it has not taken until the second ``core_clk`` edge at or after the rise plus 1.0 ns,
and a core reset stops it at once. The check reports an entry that changes in that time, other than by a write at the
pointer (an overrun, which is counted), and a write pointer move other than one step forward. The case
``rx_clear_in_fill`` runs ``ch_clk1`` at 1241 ps and resets channel 1 for 52 of its cycles (64.5 ns) in each of 48
LOADs of 113 rows at full rate. Each reset is asserted 0.3 ns before a ``ch_clk1`` edge chosen so that the time from
that edge to the next ``core_clk`` edge lies within 33 ps of one of 48 values spread over a ``core_clk`` period. After
each abort ``STATUS`` and
``ERROR`` must show no overflow, and a LOAD after the last reset must be served. With ``+hold_delay_ps=N`` the check
also forces a copy of ``ch_hold`` delayed by N ps onto ``u_hold_sync.data_in`` in every partition.

Commands
--------

Both RTLs were run with the bench of 9515176, the release 1.2 RTL in a checkout of 9614c8b with that commit's
``tb/jvu_rx_buffer_check.sv``, ``tb/jvu_tb.sv`` and ``tb/drain_check.sh`` copied in, each in a build folder of its own
(Verilator 5.046). The script was run directly, as ``make check-drain`` runs it. ::

    JOBS=4 DRAIN_CHECK_OUT=<build>/drain sh tb/drain_check.sh
    <build>/drain/bench +verilator+seed+1 +test=rx_clear_in_fill +hold_delay_ps=1000 +period_ns=1.176
    <build>/drain/bench +verilator+seed+1 +test=rx_clear_in_fill +seed=N +period_ns=1.176

Results
-------

Lines from the release 1.2 run of ``rx_clear_in_fill`` at zero delay::

    ERROR 2902.378 ns: jvu_tb.dut.u_channel1.u_rx_entry_check: receive entries 011000 changed at a ch_clk edge while the core side may read them
    ERROR 3305.703 ns: jvu_tb.dut.u_channel1.u_rx_entry_check: write pointer moved from 0010 to 0000 while the core side may read it
    NOTE jvu_tb.dut.u_channel1.u_rx_entry_check: 4698 unread entries judged at 13573 ch_clk edges, 35 edges changed them, 29 pointer moves not one step, 0 overrun writes

and with ``ch_hold`` 160 ps late::

    NOTE 2898.035 ns: rx_clear_in_fill trial 6: ch_clk1 edge 0.152 ns before a core_clk edge, 47 words into the LOAD
    ERROR 3213.300 ns: rx_clear_in_fill trial 6: ERROR reads 0x00020000 after the abort, overflow on channels 0x2

In trial 6 ``ch_hold`` rises at 2899.276 ns and the next ``core_clk`` edge is at 2899.428 ns. Arriving 160 ps late, it
misses that edge, so ``buffer_hold`` rises only at 2901.780 ns. The core side's last take, at that edge, comes 22 ps
after the clear at 2901.758 ns and reads a cleared entry. These times follow from the trial's note, the check's error (judged at the
``ch_clk1`` falling edge after the clear) and the clock periods, not from a waveform.

====================================  =============================================  ================================
run                                   release 1.2 (9614c8b)                          mended RTL (8941c07)
====================================  =============================================  ================================
``rx_clear_in_fill``                  fails, 6 errors, all from the check (35        passes, 4698 entries judged on
                                      edges changed entries and 29 moved the         channel 1, 0 changed
                                      pointer in 48 resets), ``STATUS`` and
                                      ``ERROR`` clean
``rx_clear_in_fill``, 160 ps          fails, 8 errors, ``ERROR`` 0x00020000 after    passes
                                      trials 6 and 7 (0.152 and 0.148 ns), check
                                      35 and 27
``rx_clear_in_fill``, 300 ps          fails, 12 errors, ``ERROR`` 0x00020000 after   passes
                                      trials 6 to 11 (0.148 to 0.266 ns), check
                                      35 and 25
``rx_clear_in_fill``, 1000 ps         fails, 31 errors, ``ERROR`` overflow after     passes
(outside ``make check-drain``)        25 trials, check 36 and 26
``rx_clear_in_fill``, seeds 2 to 6    not run                                        passes
``skew``                              fails on the check (channels 1 and 3)          passes
``resets``                            fails on the check, 24 errors on all four      passes
                                      channels
``faults``                            fails on the check, 3 pointer moves            passes
the other 12 runs of the script       pass                                           pass
``make check-drain`` verdict          CHECK FAIL, 6 of 18 runs fail                  CHECK PASS, 18 runs
====================================  =============================================  ================================

The release 1.2 run is the check's failure on a bad input. At zero delay every functional check of the case passes on
release 1.2, as expected from the margin above. On the mended RTL the check judged entries at every partition in
every run except ``ring_reset``, which fills nothing, and counted 13 overrun writes on channels 0, 1 and 3 in
``resets``, all from ``pause_overrun``, which overruns the buffer on purpose.

Weaknesses
----------

- The check takes the core side as reading again when its ``read_reset`` falls in simulation. A late release through
  ``u_hold_sync`` is not modelled, since it only delays reading.
- Overrun writes are counted and not judged, so an overrun that the buffer failed to flag is left to the bench.
- Only the ``ch_hold`` path is delayed. ``read_held`` into the channel side and the pointer buses run at zero delay.
  The delay is applied in all four partitions, and only channel 1 is reset in the case.
- The ``STATUS`` part of the case never fired on release 1.2, because the reset has cleared the overflow level by the
  time ``STATUS`` is read. Only ``ERROR`` showed the fault.
- At 160 ps the functional fault needs the first ``ch_clk1`` edge 130 to 160 ps before a ``core_clk`` edge, and two of
  the 48 trials fall there. The trials reach their phases only to within 33 ps, half the 65 ps by which ``ch_clk1``
  moves against ``core_clk`` each cycle.
- Verilator takes a forced expression again only when the forced net's own driver changes (seen on a small model), so
  the check forces each change of the delayed copy as a constant. That the delay acts was seen in the functional
  failures on release 1.2 (none at zero delay, 2, 6 and 25 trials at 160, 300 and 1000 ps), not in a waveform.
- The case and the check run only in ``make check-drain``, so mutants do not meet them, and the check, bound by RTL
  names, does not run on netlists. Release 1.2 was run with bench seed 1 only.
