Both levels again: partition hold margin, top slew and setup by ECO
=====================================================================

The partition's final stage and the whole top were built again after signoff-top-d, which failed on one slew
(``hold6799``, 325.9 ps against 320 ps at SS), and whose flat timing missed hold in ``shift`` at FF by 7.0 ps.

Flat reference of the top's ports
---------------------------------

Flat timing took the top's port delays from the flop nearest the mean ``scan_clk`` arrival over both levels' registers
(264.7 ps), where the top's sign-off and its views count from the top's own flops (310.3 ps at the capturing flops of
``ins_data``). ``scripts/flat_timing.tcl`` now reads the top's constraints with its own choice of reference pin: the
top's flop nearest the mean of the top's flops alone, each taken midway between early and late. On the signoff-top-d
layout this took the worst shift hold at FF from -7.0 ps to -0.06 ps, and the worst endpoint moved into the partitions::

    u_channel1/u_rx_buffer/read_lap_error$_SDFFE_PP0P_/D   required 289.74   actual 289.68   -0.06 (VIOLATED)
    u_channel3/u_rx_buffer/read_lap_error$_SDFFE_PP0P_/D   required 333.65   actual 333.66    0.01 (MET)

The partition alone passed this path by +0.17 ps (signoff-channel-l). Flat timing reads it a little worse, since the
partition's ``scan_clk`` pin is driven by the top's buffers instead of an ideal source.

Partition hold margin
---------------------

``flow/eco_hold.tcl`` keeps 6 ps of hold at the partition (2 ps at the top), and on a path without hold buffers it
swaps the logic cells to their slowest loaded twin of the same layout. The flow loads the regular-threshold libraries
only for the sequential and buffer cells, so a low-threshold logic cell has no slower twin there, and only SLVT cells
move, to LVT. The first attempt swapped logic cells to regular-threshold masters whose timing was not loaded and
crashed OpenSTA (``sta::equivCellsArcs``). The functional session undoes a shift swap of a logic cell that leaves less
than 20 ps of functional setup through it (none on this layout).

The partition's final stage then swapped 766 cells in ``shift``. Its sign-off timing, with the rest of the layout
unchanged (run so-ch-full, later signoff-channel-m in ``make signoff``)::

    pass setup/func/SS:  0.030146 ns, core_reset to u_core_reset_sync/stage1$_SDFF_PP0_/D
    pass hold/func/FF:   0.00928 ns
    pass hold/shift/FF:  0.000969 ns, u_rx_buffer/entry[131]$_DFF_P_/QN to u_rx_buffer/read_lap_error$_SDFFE_PP0P_/D

The read_lap_error path gained 0.8 ps only, from its one SLVT cell. The flow's own two-corner session read -2.5 ps
after the swaps, where the sign-off command, one corner at a time, reads +0.97 ps.

Top
---

The new partition views made the top run again from its floorplan. ``flow/jvu_top/route_shift.tcl`` now repairs slew
after the shift hold repair, with the hold buffers held as they are so that a slow net gets a buffer. On the
signoff-top-d database this took ``hold6799`` from 306.0 to 218.5 ps on the routed estimate, and six slew misses were
found. In the new run the shift hold repair placed 2,258 buffers (1,524 before) from -43.9 ps, and functional setup on
the routed estimate fell from +0.2 ps to -197.5 ps, which the setup repair brought back to -55.8 ps only. The worst
paths run from ``u_reduce/acc`` into ``u_reduce/u_pair_low/u_add/stage1_aligned``, launched 94 ps after their capture
clock. Extracted, the top read -30.9 ps (TNS -41.8 ps) at SS.

Two ECO steps were added to the top's final stage, both scripted:

- ``flow/eco_setup.tcl`` swaps the logic cells of each path under 10 ps of setup at SS to their faster twins of the
  same layout. It swapped 42 cells and took setup to +10.8 ps.
- ``flow/jvu_top/eco_buffer.tcl`` puts a BUFx4 beside each driver that its fastest twin leaves within 5% of the slew
  limit, and routes the touched nets again. A quick sign-off check of that layout (slack, electrical and clocks only)
  had failed on three hold cells by the same macro, ``u_regfile/u_sram_c1_b0_h1``::

      fail slew/func/SS: 3 pins over; worst u_regfile/u_sram_c1_b0_h1/hold6937/Y 0.3451 ns (at most 0.32),
           u_regfile/u_sram_c1_b0_h1/hold7001/Y 0.3306 ns (at most 0.32)

  The buffers went in beside ``hold6937``, ``hold7001`` and ``hold6953``. ``detailed_route`` rerouted the whole top in
  its first pass (11.6 minutes, 56 violations) and ended with none after three more. The first attempt stopped because
  ``insert_buffer`` appends a number to the net name that it is given. The touched nets are now found from the loads.

After the ECO routing the layout was extracted again. No slew was left within 5% of the limit, ``eco_setup.tcl``
swapped 31 cells (setup -30.5 to +11.1 ps), and no hold swap was needed.

==========================================  ==================  ==================  ==================
figure                                      signoff-top-d       first final, new    after the ECO
==========================================  ==================  ==================  ==================
shift hold buffers                          1,524               2,258               2,258
setup, SS, flow's extracted session         +30.2 ps            -30.9 ps            +11.1 ps
worst cell output slew, SS                  325.9 ps            345.1 ps            under 304 ps
flat hold, shift FF                         -7.0 ps             +0.6 ps             see below
==========================================  ==================  ==================  ==================

The flat figures of the first final were read with the new reference (all four sessions passed: setup +10.8 ps at SS,
hold +9.3 ps func and +0.6 ps shift at FF, +18.9 ps shift at SS).

Whole run at 445b039 (signoff-channel-m, signoff-top-e)
--------------------------------------------------------

``make signoff`` from a clean checkout at 445b039 gave SIGNOFF PASS for the partition (28 checks) and SIGNOFF FAIL for
the top on one check::

    FAIL  clocks  slew/func/TT: 71.45 ps (at most 60), u_reduce/acc[50]$_SDFF_PP0_/CLK; 4 of 2700 pins over
                  slew/shift/TT: 71.45 ps (at most 60), u_reduce/acc[50]$_SDFF_PP0_/CLK; 4 of 2700 pins over
    SIGNOFF FAIL jvu_top (not signed off): 28 passed; failed: clocks

The top's setup was +11.1 ps, hold +9.8 ps in both modes at FF, IR 1.11%, DRC and LVS clean. Three of the four pins
(``u_reduce/acc[49]``, ``[50]``, ``[53]``) hang on the leaf net ``clknet_leaf_261_core_clock``, whose BUFx8 drives
them over a long wire with 23 ps of slew at its output; the fourth is ``stage1_aligned[23]`` at 63.2 ps. The same
leaf explains the 94 ps late launch of the setup path above. The quick check of the first final had shown the same
failure (71.40 ps), but its clock result was read only after the commit. The project's checks failed on the
partition's utilization alone (54.3%); flat timing passed in both modes at both corners. ``signoff run --release`` on
the partition at the same commit gave SIGNOFF PASS.

``flow/jvu_top/eco_buffer.tcl`` now also reads the typical corner and puts a BUFx8 at the centre of the register
clock pins of a leaf net that are within 5% of the 60 ps limit, and the final stage runs it whenever it finds
something to mend. On this layout it added ``clock_slew_4`` (three pins) and ``clock_slew_5`` (one pin) beside the
three data buffers. The ECO routing ended clean, and ``eco_setup.tcl`` then swapped 31 cells (setup +10.8 ps).

A ``signoff run --release`` of the top beside ``make signoff`` at f7c387f was stopped by the machine running out of
memory (the kernel killed the sign-off process, at 7.1 GB, among the other runs' compilations). Started again with a
high OOM score, it was stopped by hand when the two top runs' compilations left 4 GB free, to keep the top's run in
``make signoff``. The release run was not made in this session.

Run at f7c387f (signoff-channel-n, signoff-top-f)
--------------------------------------------------

``make signoff`` from a clean checkout at f7c387f gave SIGNOFF PASS on both levels::

    SIGNOFF PASS jvu_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's clock slew was 30.8 ps at its worst register clock pin, setup +10.8 ps at SS, hold +9.8 ps at FF in both
modes, IR 1.11%, DRC and LVS clean. The project's checks passed apart from the partition's utilization (54.3%), so
``make signoff`` itself ended in an error after the verdicts.

=====================================  ===================  ===================
figure                                 signoff-top-e        signoff-top-f
=====================================  ===================  ===================
setup, SS                              +11.1 ps             +10.8 ps
hold, func FF / shift FF               +9.8 / +9.8 ps       +9.8 / +9.8 ps
worst register clock slew, TT          71.45 ps             30.8 ps
static IR drop                         1.110%               1.110%
flat setup, func SS                    +11.1 ps             +10.8 ps
flat hold, func FF / shift FF          +9.3 / +0.6 ps       +9.3 / +0.6 ps
flat core_clk skew, SS / FF            82.5 / 59.0 ps       89.3 / 56.3 ps
core_clk insertion, SS / FF            556.7 / 342.5 ps     563.5 / 339.3 ps
Gray buses, worst delay / spread, SS   192.8 / 21.2 ps      192.8 / 21.2 ps
=====================================  ===================  ===================

Not run on this commit: ``signoff run --release`` on either level.
