Partition utilization: hold cells by threshold, then scan hold buffers by size
==============================================================================

The partition stood at 54.26% utilization against 54% (5,220 um\ :sup:`2` of cells and taps over a core of
9,620 um\ :sup:`2`, signoff-channel-n). Two earlier attempts on the PHY input delay had saved under 6 um\ :sup:`2`
(run record jvu_channel_10). About 390 um\ :sup:`2` of the partition are hold buffers, so both attempts below go
after their area. A probe on the f7c387f layout sorted the hold buffers by what they drive:

===================================  =======  ==================
hold buffers of the f7c387f layout   count    area
===================================  =======  ==================
``HB4xp67`` ahead of scan inputs     2,181    222.6 um\ :sup:`2`
``HB4xp67`` elsewhere                506      51.6 um\ :sup:`2`
``BUFx2`` (shift repair)             1,569    114.4 um\ :sup:`2`
===================================  =======  ==================

Delay cells in regular threshold
--------------------------------

A chain of each delay cell, timed at FF with its own input as load, gave this delay per stage:

===============  ==========  ==========  =====================
cell             LVT, FF     RVT, FF     RVT, SS
===============  ==========  ==========  =====================
``HB1xp67``      10.0 ps     11.8 ps     24.5 ps
``HB4xp67``      31.3 ps     37.6 ps     76.3 ps
``BUFx2``        9.6 ps      11.2 ps     22.4 ps
===============  ==========  ==========  =====================

The RVT delay cells give about a fifth more delay per area than the LVT ones, and the shift sessions, which had no delay
cells, used ``BUFx2`` at less than half the delay per area. A trial from synthesis (build folder of its own, with the
drain-status RTL change of the README's open items, which is not kept) took the delay cells in RVT for every hold
repair, the shift ones too:

=================================================  ====================  ====================
figure                                             f7c387f layout        trial
=================================================  ====================  ====================
functional hold buffers at the tree                2,638                 2,473
shift hold buffers at the tree                     1,544                 660
area after the tree's repairs                      5,213 um\ :sup:`2`    5,174 um\ :sup:`2`
area after routing                                 5,220 um\ :sup:`2`    5,185 um\ :sup:`2`
functional setup, routed estimate (``core_clk``)   +15.6 ps              -53.2 ps (TNS -2.73 ns)
``set_max_delay`` paths, routed estimate           +19.2 ps              -56.1 ps
=================================================  ====================  ====================

The shift repair times the data inputs with no minimum port delay and a 10 ns scan clock, so it puts one whole delay
cell on functional paths that need a few picoseconds of hold in shift, and at SS an ``HB4xp67`` in RVT adds 76 ps
there. The trial was stopped after routing. The scan-path buffers barely changed either (2,086 against 2,181), since
each scan step takes one buffer whatever its delay.

Scan hold buffers by size
-------------------------

Each buffer ahead of a scan input was placed for a need of a few picoseconds, with the one delay cell that the repair
uses for every path. ``flow/jvu_channel/eco_size.tcl`` now runs in the final stage on the routed and extracted
layout. Every hold buffer that drives scan inputs alone goes down to the smallest RVT delay cell that keeps 10 ps of
hold and 20 ps of setup at each of its scan inputs, and its slew under 288 ps, first in ``shift`` and then checked in
``func``. Both sessions on the f7c387f layout::

    shift: 2181 of 2181 scan hold buffers smaller, 0 grown back, 94.4 um2 less, hold -8.5 ps
    func: 2181 of 2181 scan hold buffers smaller, 0 grown back, 94.4 um2 less, hold 10.3 ps

(2,115 to ``HB1xp67``, 65 to ``HB2xp67`` and one to ``HB3xp67``). The -8.5 ps in ``shift`` are the 21 endpoints
without hold buffers that the flow's shift sessions, with ``scan_en`` free, have always read.

The first ECO route kept the untouched wires and stopped after ten minutes::

    [ERROR DRT-1231] Pin g_lane\[1\].u_fp_lane/partial\[1\]\[15\]$_DFFE_PP_/D does not have access point

The pin's net had not been touched. The step now removes every signal wire after the incremental global route and
routes the whole block again along its guides.

The final stage then ended with these figures in the flow's own sessions, against the release layout:

=====================================================  ======================  ======================
figure                                                 release 1.0 layout      resized layout
=====================================================  ======================  ======================
cells and taps                                         5,220 um\ :sup:`2`      5,126 um\ :sup:`2`
utilization (over the core of 9,620 um\ :sup:`2`)      54.26%                  53.28%
functional setup, extracted (``core_clk``)             +32.1 ps                +29.0 ps
``set_max_delay`` paths, extracted                     +26.8 ps                +27.0 ps
functional hold, extracted (``core_clk``)              +9.3 ps                 +7.7 ps
shift hold after the final swaps (``scan_en`` free)    -2.5 ps                 -2.8 ps
=====================================================  ======================  ======================

The sign-off command's slack check alone on the resized layout (views from the same run) failed one item::

    fail hold/shift/FF: -0.000383 ns (at least 0), u_rx_buffer/entry[131]$_DFF_P_/QN to
        u_rx_buffer/read_lap_error$_SDFFE_PP0P_/D; 1 of 10017 endpoints miss, by 0.000383 ns in all
    figures: period_ns=1.176 setup_slack_ns=0.028983 hold_slack_ns=-0.000383

This is the path that the README lists with the least shift hold. It has no hold buffer, and the reroute took 1.35 ps
from it (+0.97 ps in the release). The flow's shift session, with ``scan_en`` free, reads it at -1.18 ps, but
``flow/eco_hold.tcl`` had nothing to swap: its logic cells are LVT, whose RVT twins the flow does not load, and the
script reads a path from its second point on, so the launching register never entered its list. With every point read
and the register's RVT twin allowed, a further run of the final stage swapped 90 registers in ``shift``,
``u_rx_buffer/entry[131]`` among them. Its functional session then stopped on the swap list::

    Error: eco_hold.tcl, 24 unparsed swap: u_rx_buffer/entry\[131\]$_DFF_P_ SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L

The list is written without list quoting, so a name with escaped brackets loses its backslashes when it is read
back. Every earlier list held names without brackets, since each earlier final stage read its list back without
this error.

With the names quoted, the pin lookup of the functional session escaped once, and ports skipped, the two
``flow/eco_hold.tcl`` sessions were run by hand on the resized and extracted layout (outside ``make``, in a build
folder of their own)::

    shift hold after the swaps: -2.8 ps, 990 cells swapped
    0 shift swaps undone for functional setup
    func hold after the swaps: 10.0 ps, 0 cells swapped

and the sign-off command's slack check alone on a database with those swaps passed::

    PASS  slack        36 of 36 items passed, 157 s
    figures: period_ns=1.176 setup_slack_ns=0.028983 hold_slack_ns=0.004491

Status
------

The sizing was committed (3f74549) and backed out (718cada). The sizing with the ``flow/eco_hold.tcl`` changes was
committed again (033ff27) and backed out (b60e707), since neither level has been built with it by ``make`` and the top
has not been laid out on the new partition views. Release 1.0 keeps the 54.26% layout. To finish, revert b60e707 and
build both levels with ``make signoff``. Not run on the resized partition: every sign-off check but slack, the
project's checks and its views in ``make``. Not run at all: the top on these partition views.
