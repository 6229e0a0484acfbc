Release 1.0
===========

Release 1.0 is commit 081c144. Its flow and design files are those of f7c387f, so every flow stage of that layout was
kept, and ``make signoff`` ran the sign-off command on both levels, the project's checks and the hand-off views.
``signoff run --release`` then ran on each level from the same checkout, one at a time, each with a folder of its own.

=====================  ===========  ==================================================================================
run                    level        verdict
=====================  ===========  ==================================================================================
signoff-channel-o      partition    SIGNOFF PASS jvu_channel: 27 passed; not applicable: frozen, macros, antenna,
                                    rebuilt, levels, faults, record
signoff-top-g          top          SIGNOFF PASS jvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                                    record
release-channel-b      partition    SIGNOFF PASS jvu_channel: 28 passed; not applicable: frozen, macros, antenna,
                                    rebuilt, levels, faults
release-top-a          top          SIGNOFF PASS jvu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
=====================  ===========  ==================================================================================

The release runs passed the record check against ``runs/signoff.csv``, which ``make signoff`` wrote again with the
same figures::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=5181.9 ... power_mw=7.3321 period_ns=1.176 setup_slack_ns=0.030146 hold_slack_ns=0.000969

The project's checks in the same ``make signoff`` all passed but the partition's utilization::

    CHECK FAIL floorplan-jvu_channel: utilization (54.3 %)
    CHECK FAIL design-targets: partition utilization (54.3 %)

Flat timing in both modes and at both corners, the clock targets, the Gray-bus report, scan shift through every chain
at both levels, the four-state reset simulation, the two-lane fold check and the skewed-clock bench on the routed
netlists (10.53 cycles pin to bank, no misalignment or overflow) passed. The hand-off views were collected in
``build/handoff/``.

=================================  =====================  =====================
figure                             partition              top
=================================  =====================  =====================
setup at SS                        +30.1 ps               +10.8 ps
hold at FF, func / shift           +9.3 / +1.0 ps         +9.8 / +9.8 ps
power on the workload, TT          7.33 mW                75.0 mW
cell area                          5,181.9 um\ :sup:`2`   3,467.3 um\ :sup:`2`
=================================  =====================  =====================

The design is not signed off in full: the partition's utilization target stays open (``signoff/pending``).
