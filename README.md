# Jasper-VU

Jasper-VU is the near-memory vector unit of one vault of a stacked-DRAM logic die. It loads 8 KB vectors from the
vault's four DRAM channels into a 32 KB register file, runs INT32 element-wise operations and FP32 reductions on them,
and stores vectors back. It is built in ASAP7 for 850 MHz at SS (0.63 V, 100 C) as four hardened `jvu_channel`
partitions under `jvu_top`, which holds the sequencer, the reduction tree, the register ring node and 16
`fakeram_256x64` macros.

![jvu_top layout](doc/jvu_top.png)

The routed `jvu_top` of signoff-top-a (490.8 x 171.7 um), drawn from its GDS by `flow/picture.py`: the four partitions (light blue)
along the south edge, the 16 macros (orange) above them, the top's standard cells (green) in the band under the north
ports and between the macros, the M8 and M9 supply straps (purple), the port strips (red) and the upper signal routing
(grey). Fill and M1 to M3 are left out. The partition alone is in `doc/jvu_channel.png`.

**Status: `jvu_channel` signed off; `jvu_top` not signed off.** The partition gave SIGNOFF PASS in `make signoff` from
a clean checkout of main (run signoff-channel-i). The top was rebuilt on that partition, and its `make signoff` run was
still in its routing stage when this revision was committed, so the top's last verdict is that of signoff-top-a on the
earlier layout (SIGNOFF FAIL on IR drop alone). Open items are below and in `signoff/pending`.

## Targets and results

`signoff-channel-i` is the sign-off command's whole run of the partition inside `make signoff` from a clean checkout of
main at 34fc92e (layout from the flow at caca629, RTL from 4f07ab5). `signoff-top-a` and `signoff-top-ir2` are runs on
the earlier top layout (flow at 6b841ff), the second of the IR check alone under the current limits. The project's
checks name their make target, and the run records in `runs/` give their figures.

| target | specification | measured | source | verdict |
|---|---|---|---|---|
| setup at SS, partition | 0 ps or more, 35 / 38 ps uncertainty, 5% OCV | +32.1 ps | signoff-channel-i | met |
| hold, partition, func and shift | 0 ps or more, 8 ps uncertainty | +9.3 ps func (FF), +0.2 ps shift (FF) | signoff-channel-i | met |
| `core_clk` skew in the partition | 80 ps | 31.8 ps SS, 25.2 ps FF (derated spread 75.2 / 48.2 ps) | make check-clock-targets on the signoff-channel-i layout | met |
| `ch_clk` skew in the partition | 80 ps | 15.0 ps SS, 10.8 ps FF | make check-clock-targets | met |
| `ch_clk` insertion from the partition pin | 350 ps | 217.3 ps SS, 127.7 ps FF | make check-clock-targets | met |
| partition utilization | 54% | 54.3% | make check-floorplan-jvu_channel | open |
| partition die area | 10,052 um2 | 10,051 um2 | signoff-channel-i (goals) | met |
| static IR drop, partition | 1% | 0.18% VDD, 0.17% VSS | signoff-channel-i | met |
| DRC, LVS, routing, partition | clean | clean, 0 router violations | signoff-channel-i | met |
| partition power on the workload | | 7.34 mW at TT | signoff-channel-i | |
| reserved M6 tracks in the partition's abstract | every third open | 470 of 470 open, no other | make check-floorplan-jvu_channel | met |
| coverage | 90% lines and branches | 99.1% / 99.0% partition | signoff-channel-i | met |
| mutants | 26 of 30, 14 of 20 | partition 96.7% and 100% | signoff-channel-i | met |
| fill rate | 51.2 GB/s | 51.2 GB/s | signoff-channel-i, bench | met |
| partition pin to bank write | 14 core cycles | 8.19 (bench), 10.53 (skewed-clock case on the RTL and the routed netlists) | signoff-channel-i, skew-bench-c | met |
| FRED latency, two lanes | 330 cycles | 286 cycles | signoff-channel-i, bench | met |
| partition cells | about 27,000 | 34,142 synthesized (FP_LANES = 2) | signoff-channel-i | |
| top | SIGNOFF PASS | not yet judged on the current layout | | open |

## Open items

- The top's run of record on the current layouts. The top was rebuilt on the partition of signoff-channel-i with the
  level balance at both corners, the PHY ports timed at the pin, shift ports timed against `scan_clk`, the partitions'
  shift views in the flow and M8 straps at half the bump pitch (run record jvu_top_05). Its figures are in that record
  as far as the runs had come. The top has not been run with the flow of the last commit.
- Partition utilization, 54.3% against 54%. The PHY inputs, now timed from the `ch_clk` pin, need about 160 ps of hold
  delay each inside the partition (about 90 um2). An earlier capture clock for the PHY registers and fixed delay-cell
  chains were tried and saved under 6 um2 (run record jvu_channel_10).
- Flat timing and clock targets across both levels were last measured on the earlier layouts (func setup -22.5 ps at
  SS, hold -6.3 ps at FF; shift hold -278.9 ps at the PHY inputs; `core_clk` skew 180.9 ps SS and 119.7 ps FF, or
  116.8 and 82.6 ps by the midpoint measure). The level balance and the shift constraints that address them are in the
  current flow.
- In shift the sign-off command reads the partitions' functional views, which launch the PHY outputs from the `ch_clk`
  pin, while the partitions' registers take `scan_clk` behind their clock muxes. Against the top's mean `scan_clk`
  arrival those views miss hold on the 712 PHY outputs by up to about 290 ps at SS. Delay cells and hold repair on
  those outputs broke their functional budget by up to 200 ps, so the flow now repairs shift hold on the partitions'
  shift views only, and the sign-off command's shift hold on the PHY outputs is expected to fail until it can read a
  hardened block's view per mode. Flat timing of both netlists in shift judges the real paths.
- Mutant survivor 15 of the partition (SE inverted at the ALU clock gate): it only clocks the ALU result registers in
  every cycle, and each IOP write still takes the result loaded in the cycle after its operand, so no port of the RTL
  shows it in either mode; only the netlist's chains would. Survivor 107 of the top (the fold order at two lanes): at two
  lanes every lane takes two elements of each row into partials 0 and 1, so partial 1 is always full when the fold
  starts. A check bound into each lane in a separate build of the bench asserts it (`make check-fold`).
- A reading of the fill protocol models against the RTL found places where the RTL follows a variant that the models
  showed faulty or a rule that they do not cover: `cmd_ready` depends only on `fill_flush` at the partition pin (the C3
  variant, safe only through pipeline latency), `fill_flush` is low out of a core reset (against C5), `stat_drained`
  takes separate synchronizers for the channel side's busy and flush levels with a four-cycle filter, and the top aborts
  on a channel reset only while a transfer is open. The bench cases of C2, C4 and C5 (`lead_after_channel_reset`,
  `reset_at_flush_end`, `core_reset_in_flush`, with channel and core resets of minimum length) pass on the RTL. The C4
  case showed that the RTL does not follow the rule that a partition holds its idle and flushed levels low while it
  sees `stat_ch_reset`: a partition shows `stat_drained` beside `stat_ch_reset` for some core cycles after its channel
  reset is asserted, and for the whole reset outside a flush. Four drains of that case ended in such a cycle. No check
  at the top's ports can tell them from a reset that came after the drain, so the run passes. A check on the
  partition's pins (never `stat_drained` with `stat_ch_reset`) would fail on this RTL and is not written yet. The C2
  case cannot tell the two forms of the release rule apart on this RTL, since its ignore state counts down from the PHY
  latency. These need an RTL decision.
- Listed miss: the C4 case fails on some seeds with "aborted result of #N LOAD ... 0.2 channel cycles after the reset of
  channel 3 ended, within its 79-cycle quiet time": alone (`+test=reset_at_flush_end`) on 8 of seeds 1 to 40, and in
  the run `resets`, which holds the three cases after the other reset cases, on 8 of seeds 1 to 12. It has not been
  traced. It may be the `stat_drained` deviation above seen at the ports, or a bench tolerance that leaves out the
  time from the drain's end to the result. The sign-off runs use seed 1, which passes.
- A STORE whose result has returned can still have words in a partition's transmit buffer, and a channel reset then
  discards them without an abort status. The specification now says so (Channel reset).
- `make model` needs more than one free core: on one core the message model runs past the check script's five-minute
  limit and the check fails.
- The locked cell limits of the sign-off configuration are 54,000 and 34,000 cells, twice the 27,000 and 17,000 planned
  in the requirements. They are kept as locked.

## Building

The flow, the checks and the sign-off command run on one machine with the tools below. Every result is rebuilt from
the committed files by `make`. Each stage keeps a digest of its inputs' content in `build/`, so that a later `make`
repeats only the stages whose inputs changed.

| target | what it does |
|---|---|
| `make ci` | the test command that CI runs: the flow through global placement of `jvu_channel`, the partition's views from its placed database, `signoff run --early` on the placed partition and on the top's synthesized netlist, the Python model's self-tests, the receive-buffer overrun bench, the floorplan check of the placed partition, the four-state reset simulation, and `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make place-jvu_channel`, `make place-jvu_top` | synthesis, floorplan, power grid, placement |
| `make final-jvu_channel`, `make final-jvu_top` | scan, clock trees, routing, the hold swaps after extraction, GDS, parasitics and the layout picture |
| `make views-jvu_channel`, `make views-jvu_top` | each level's LEF, and its Liberty at SS, TT and FF in `func` and in `shift`, one corner a session |
| `make handoff` | both levels' hand-off views collected in `build/handoff/`, with the SDC of each mode as the final layout is timed (integration notes, Hand-off views) |
| `make signoff` | both levels from RTL to GDS and views, `signoff run` on each level with its record, the project's checks and the hand-off views; it fails unless both verdicts are PASS or OPEN and every project check passes |
| `make checks` | the project's own checks: floorplan and scan settings, design targets, four-state reset simulation, Gray-bus report, flat timing of both levels in both modes, clock targets, scan shift through every chain, the two-lane fold assertion and the skewed-clock bench on the routed netlists |
| `make check-faults` | each project check on a bad input, which it must fail for the expected reason |
| `make model` | the Murphi models of the fill protocol (needs the `rumur` package and more than one free core) |

Tools: the sign-off command `signoff`, which alone gives SIGNOFF PASS; OpenROAD and OpenSTA; Yosys with `read_slang`;
Verilator; Icarus Verilog; KLayout; Python 3; and rumur for `make model`. The ASAP7 kit and its fakeram views are read
from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/specification.rst`: the block, its clocks, resets, fill path, floorplan, budgets and verification plan
- `doc/interface.rst`: ports, instruction and result formats, registers, the PHY link and the partition contract
- `doc/integration.rst`: what the block needs from the die, and the hand-off views
- `doc/design_review.rst`: the plan's review findings and what covers each one
- `runs/`: the run table, the sign-off records and a record of each run that decided something
