Release 1.1
===========

Release 1.1 is commit c97165f. Its flow and design files are those of 280eec7, whose ``make signoff`` gave SIGNOFF PASS
on both levels with every project check passed (run record jvu_channel_12), so every flow stage of that run was kept.
``signoff run --release`` then ran on each level from a clean clone of c97165f, each with a folder of its own. A first
attempt ran both levels at once and the kernel ended the top's run for lack of memory before its first verdict, so the
top's run was started again alone.

=====================  ===========  ==================================================================================
run                    level        verdict
=====================  ===========  ==================================================================================
release-channel-c      partition    SIGNOFF PASS jvu_channel: 28 passed; not applicable: frozen, macros, antenna,
                                    rebuilt, levels, faults
release-top-b          top          SIGNOFF PASS jvu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
=====================  ===========  ==================================================================================

Both passed the record check against ``runs/signoff.csv`` of that ``make signoff``::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=5087.5 ... power_mw=7.3219 period_ns=1.176 setup_slack_ns=0.028983 hold_slack_ns=0.004491
    figures: ... cell_area_um2=3459.1 ... power_mw=74.905 period_ns=1.176 setup_slack_ns=0.033871 hold_slack_ns=0.000327

=================================  =====================  =====================
figure                             partition              top
=================================  =====================  =====================
setup at SS                        +29.0 ps               +33.9 ps
hold at FF, func / shift           +7.7 / +4.5 ps         +12.7 / +0.3 ps
power on the workload, TT          7.32 mW                74.9 mW
cell area                          5,087.5 um\ :sup:`2`   3,459.1 um\ :sup:`2`
utilization                        53.28%                 66.6%
=================================  =====================  =====================

Open items that no check fails are listed in the README.
