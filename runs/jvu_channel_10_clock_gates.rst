Partition: clock gates by subtree delay, PHY ports at the pin, hold by threshold flavour
========================================================================================

The run of record signoff-channel-f passed, but the project's clock check read 112.8 ps of ``core_clk`` skew at SS
against 80 ps. Per sink, the latest register, ``u_tx_buffer/entry[531]``, sat under the clock gates of transmit buffer
entries 2 and 3, whose clock pins the tree builder had hung 24 ps later than those of the other four entries
(219.7 against 186 ps at SS). The earliest, ``u_channel_control/acc_data[8]``, was the only register on a trunk net of
the second level. Every other register lay within 50 ps. The check also took the latest late-derated arrival less the
earliest early-derated one, which adds about a tenth of the insertion delay.

Fix
---

After the tree is built, ``flow/jvu_channel/cts_balance.tcl`` measures for each clock gate the mean delay from its clock
pin to its registers and moves the gate to the root-tree net whose arrival plus that delay lands nearest the domain's
median, if that gains 4 ps or more, within 30 um. Registers with two or fewer neighbours on a trunk net are moved to a
nearby leaf net at the median. On this netlist it moved four pins: the second operand gate, the gates of transmit
buffer entries 2 and 3, and ``acc_data[8]``. Skew is now measured from each sink's arrival midway between early and late
(specification, Clock trees), with the derated spread printed beside it.

The PHY ports are timed from the ``ch_clk`` pin (interface specification, PHY link), so the partition's hold repair now
adds the PHY input delay, about 160 ps at SS, beside its registers. The delay cells are freed for the functional hold
repairs.

===============================================  ==========================  ==========================
figure                                           signoff-channel-f layout    this layout
===============================================  ==========================  ==========================
``core_clk`` skew, SS / FF (midpoint)            72.3 / 41.2 ps              31.8 / 25.2 ps
``core_clk`` late less early, SS / FF            112.8 / 63.7 ps             75.2 / 48.2 ps
``ch_clk`` skew, SS / FF (midpoint)              15.9 / 10.8 ps              15.0 / 10.8 ps
``ch_clk`` insertion from the pin, SS / FF       217.5 / 127.8 ps            217.3 / 127.7 ps
hold buffers, functional at the tree             2,517                       2,638
hold buffers, shift at the tree                  2,071                       1,544
hold TNS before the functional repair, FF        -2.55 ns                    -22.78 ns (PHY inputs)
setup / hold, flow's final report                +36.8 / +4.1 ps             +32.1 / +9.3 ps
utilization (make check-floorplan)               53.8%                       54.3%
===============================================  ==========================  ==========================

Skew at the clock-tree estimate fell from 75.5 to 29.7 ps at SS and from 42.1 to 20.7 ps at FF with the four moves,
in a session of its own before the stage was changed. The tree's shift hold buffers fell by a quarter, since fewer scan
steps now run from an early free register into a late gated one.

Utilization
-----------

The PHY input delay adds about 90 um\ :sup:`2` (the functional hold repair grew by 5.6% of cell area, against 3.8%
before), which takes the partition to 54.3% against 54%. Two other ways were tried at the clock-tree stage, each in a
session of its own on the same placed netlist:

=====================================================================  ==============================
trial                                                                  area after functional hold
=====================================================================  ==============================
this flow                                                              5,100 um\ :sup:`2`
PHY capture registers on ``ch_clock`` nets under 120 ps (six nets)     5,106 um\ :sup:`2`
two ``HB4xp67`` cells ahead of the repair on every PHY input           5,095 um\ :sup:`2`
three ``HB4xp67`` cells ahead of the repair on every PHY input         5,095 um\ :sup:`2`
=====================================================================  ==============================

An earlier capture clock moves the hold need to the next stage, and fixed delay cells only replace what the repair
would add. The miss stays open in ``signoff/pending``.

Shift hold after routing
------------------------

The first whole run on this layout (signoff-ch-g, outside ``make signoff``) failed one item::

    fail hold/shift/FF: -0.000355 ns (at least 0), u_phy_rx/dropped_toggle$_SDFFE_PP0P_/QN to
        u_dropped_sync/stage1$_SDFF_PP0_/D; 1 of 10017 endpoints miss, by 0.000355 ns in all

In shift both clocks come from ``scan_clk``, and the ``ch_clk`` tree ends 62 ps before the ``core_clk`` tree at FF, so
the crossing's synchronizer input is an ordinary hold path. The final stage now extracts first, times shift and then
functional hold on the extracted wires, and swaps the hold buffers of each path under 2 ps to their RVT twins, which
have the same layout and are slower (``flow/eco_hold.tcl``). Nothing is placed or routed again. It swapped 264 cells
on 91 endpoints. The sign-off command's slack check on the result (a run of that check alone) read::

    PASS  slack        36 of 36 items passed, 157 s
    figures: period_ns=1.176 setup_slack_ns=0.032098 hold_slack_ns=0.000174

OpenROAD's shift session, with ``scan_en`` left free, still reads -8.5 ps on 21 endpoints whose paths hold no hold
buffer. The sign-off command, with ``scan_en`` held at 1, reads +0.2 ps for the whole shift mode, so it times those
paths otherwise or not at all. They were not read one by one and were not mended.
