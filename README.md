# Jasper-VU

Jasper-VU is the near-memory vector unit of one vault of a stacked-DRAM logic die. It loads 8 KB vectors from the
vault's four DRAM channels into a 32 KB register file, runs INT32 element-wise operations and FP32 reductions on them,
and stores vectors back. It is built in ASAP7 for 850 MHz at SS (0.63 V, 100 C) as four hardened `jvu_channel`
partitions under `jvu_top`, which holds the sequencer, the reduction tree, the register ring node and 16
`fakeram_256x64` macros.

![jvu_top layout](doc/jvu_top.png)

The routed `jvu_top` of release 1.3 (490.8 x 171.7 um), drawn from its GDS by `flow/picture.py`: the four partitions
(light blue) along the south edge, the 16 macros (orange) above them, the top's standard cells (green) in the band under
the north ports and between the macros, the M8 and M9 supply straps (purple), the port strips (red) and the upper signal
routing (grey). Fill and M1 to M3 are left out. The partition alone is in `doc/jvu_channel.png`.

**Status: release 1.3 is the commit that records these runs. Both levels give SIGNOFF PASS (signoff-channel-r,
signoff-top-j), laid out from the partition's synthesis with the receive buffer's reset handshake (run record
jvu_top_09), and every project check passes on these layouts.** `make checks` was run in three parts side by side with
`CHECK_STRICT=1`, and `make check-drain` on the same RTL and bench. Both sign-off runs were at cf853aa, and the
commits after it change only the unit bench of `make ci`, documents and records. The bench case and the check of the
release's fix, each run on the RTL of release 1.2 and on the mended RTL, are in runs/release_1_3_bench. `signoff run --release`
was not run for this release. Release 1.2 is commit 9614c8b (runs/jvu_top_08). Open items, none of which a
check fails, are below.

## Targets and results

signoff-channel-r and signoff-top-j are the sign-off command's runs with `--record`, as `make signoff` runs them,
and the project's checks, which name their make target, come from `make checks` on the same layouts. The figures of
earlier releases are in runs/release_1_0, runs/release_1_1 and runs/jvu_top_08. Run records are in `runs/`, the
latest being jvu_top_09 and release_1_3_bench.

| target | specification | measured | source | verdict |
|---|---|---|---|---|
| setup at SS, partition | 0 ps or more, 35 / 38 ps uncertainty, 5% OCV | +18.7 ps | signoff-channel-r | met |
| hold, partition, func and shift | 0 ps or more, 8 ps uncertainty | +8.4 ps func (FF), +6.2 ps shift (FF) | signoff-channel-r | met |
| setup at SS, top | as above | +27.5 ps | signoff-top-j | met |
| hold, top, func and shift | as above | +13.3 ps func (FF), +13.3 ps shift (FF) | signoff-top-j | met |
| flat timing of both levels, func | setup and hold met | setup +18.6 ps (SS), hold +8.1 ps (FF) | make check-flat-timing | met |
| flat timing of both levels, shift | setup and hold met | hold +23.1 ps (SS), +6.0 ps (FF) | make check-flat-timing | met |
| slew, capacitance, fanout | kit limits | within the limits | signoff-top-j, signoff-channel-r | met |
| clock slew at register clock pins | 60 ps at TT | 36.5 ps top, 18.4 ps partition | signoff-top-j, signoff-channel-r | met |
| `core_clk` skew in the partition | 80 ps | 24.7 ps SS, 18.1 ps FF (derated spread 65.3 ps at SS) | make check-clock-targets | met |
| `core_clk` skew across both levels, register and macro clock pins | 100 ps | 54.5 ps SS, 45.1 ps FF (macros 448.6 to 479.1 ps at SS) | make check-clock-targets | met |
| `core_clk` insertion | 600 ps | 515.8 ps SS, 321.1 ps FF | make check-clock-targets | met |
| `ch_clk` skew in the partition | 80 ps | 13.9 ps SS, 10.1 ps FF | make check-clock-targets | met |
| `ch_clk` insertion from the partition pin | 350 ps | 219.3 ps SS, 127.0 ps FF | make check-clock-targets | met |
| Gray pointer buses, delay and bit spread | 1,000 ps, 200 ps | 184.3 ps and 17.7 ps at SS, 97.6 ps and 8.8 ps at FF | make check-gray (runs/gray_report_top_j.txt) | met |
| partition utilization | 54% | 53.0% | make check-design-targets, signoff-channel-r | met |
| partition die area | 10,052 um2 | 10,051 um2 | signoff-channel-r (goals) | met |
| top die area | 84,272 um2 | 84,272 um2 | signoff-top-j (goals) | met |
| static IR drop | 1% partition, 2% top | 0.18% partition, 1.10% top (estimate, as for power) | signoff-channel-r, signoff-top-j | met |
| DRC, LVS, routing | clean | clean, 0 router violations, both levels | signoff-channel-r, signoff-top-j | met |
| power on the workload | | 7.25 mW partition, 74.6 mW top with partitions and macros, at TT (estimate: the macros count only as their views state) | signoff-channel-r, signoff-top-j | |
| reserved M6 tracks | every third open | 470 of 470 open in the partition's abstract, and 470 of 470 open across the whole partition row in the top's | make check-floorplan | met |
| coverage | 90% lines and branches | 99.1% / 99.0% partition, 99.6% / 99.4% top | signoff-channel-r, signoff-top-j | met |
| mutants | 26 of 30, 14 of 20 | 93.3% / 100% partition, 100% / 90% top | signoff-channel-r, signoff-top-j | met |
| fill rate | 51.2 GB/s | 51.2 GB/s | signoff-top-j, bench | met |
| partition pin to bank write | 14 core cycles | 8.19 (bench), 11.01 (bench maximum, sign-off goal) (skewed-clock case on the RTL and the routed netlists) | signoff-top-j, make check-netlist-bench | met |
| launch spread of a row's words | 3 `ch_clk` cycles | 2.24 (bench), 2.60 (`skew_lead` in make check-drain) | signoff-top-j, make check-drain | met |
| FRED latency, two lanes | 330 cycles | 286 cycles | signoff-top-j, bench | met |
| cells | about 27,000 partition, 17,000 top | 33,866 and 19,790 synthesized (FP_LANES = 2) | signoff-channel-r, signoff-top-j | |

## Open items

- Shift hold at FF has the least margin of any check: +6.2 ps in the partition alone (signoff-channel-r), +6.0 ps in
  flat timing of both levels, and +13.3 ps at the top (signoff-top-j). On the release 1.2 layout flat timing read
  -4.5 ps at one macro write-data pin, which the top alone read as met, so the top's final stage puts a delay cell at
  that pin and at the next one (run record jvu_top_08). It still does so on this layout.
- The sign-off command's hold at the partitions' pins rests on the partitions' Liberty views, whose arcs have one
  delay table each, which does not follow the shortest path. The flow writes hold views (each clock-to-output table
  moved to the output's earliest arrival) and the top's hold repair reads them. The sign-off command still reads the
  one-table views, so flat timing stands in for hold across the partition pins.
- Partition utilization is met at 53.0% with little room: the PHY inputs, timed from the `ch_clk` pin, need
  about 160 ps of hold delay each inside the partition, and the final stage resizes the 2,114 hold buffers ahead of
  scan inputs by ECO routing, which reroutes every signal net of the partition.
- The partitions' `scan_clk` pins are driven by placement buffers, not by a balanced tree, so in shift the partitions'
  registers run ahead of the top's macros, and the top's shift hold repair pays for it with buffers.
- The top drives some partition inputs with long wires: on the routed estimate of an earlier layout their slew at the
  pin reached 987 ps at SS (`u_channel3/seq_scalar[1]`, run record jvu_channel_12). The sign-off command does not check
  slew at a hardened block's pins, and the partition's views do not limit it, so flat timing is the only judge there.
- Mutant survivor 15 of the partition (SE inverted at the ALU clock gate): it only clocks the ALU result registers in
  every cycle, and each IOP write still takes the result loaded in the cycle after its operand, so no port of the RTL
  shows it in either mode; only the netlist's chains would. Survivor 106 of the top (the fold order at two lanes): at
  two lanes every lane takes two elements of each row into partials 0 and 1, so partial 1 is always full when the fold
  starts. A check bound into each lane in a separate build of the bench asserts it (`make check-fold`). Survivor 103
  of the top (`access | pending | request_synced` stuck at 1 in the ring node's `refused` term): the core side then
  acknowledges busy in every cycle of a core reset, also with no request held. A request held then is answered busy as
  in the RTL, and the acknowledge falls one core cycle after the reset. Only a request that the node takes just before
  the core reset ends, and that reaches the core side just after, is answered differently: the RTL performs it and the
  mutant answers it busy, and the protocol allows both, so no check at the ports tells them apart. No better test was
  found.
- Mutant survivor 18 of the partition (`reset_early` of the channel reset synchronizer stuck at 0) is new in this
  release. The channel side's hold and in-reset levels then rise two `ch_clk` edges later, with the synchronous
  reset. Release 1.2's sign-off run caught it, most likely (by reading the RTL) through that release's clear of the
  receive buffer at the edge at which the late hold rose. With the reset handshake the buffers are right whenever the hold arrives, so the mutant only
  delays the hold and `stat_ch_reset`, whose timing no bench check judges. No test for it was written in this
  release, so it stands as a miss.
- A reading of the fill protocol models against the RTL found places where the RTL follows a variant that the models
  showed faulty or a rule that they do not cover: `cmd_ready` depends only on `fill_flush` at the partition pin (the
  C3 variant, safe only through pipeline latency), `stat_drained` takes separate synchronizers for the channel side's
  busy and flush levels with a four-cycle filter, and the top aborts on a channel reset only while a transfer is open.
  The bench cases of C2, C4 and C5 (`lead_after_channel_reset`, `reset_at_flush_end`, `core_reset_in_flush`) pass,
  `reset_at_flush_end` on seeds 1 to 40.
- In a core reset, the receive buffer's core side clears its read pointer at the first `core_clk` edge, before the
  channel side has seen the reset, so the channel side's overflow flag can rise for a few cycles from a pointer caught
  in its change. The channel side clears the flag once its copy of the core reset rises, at most 4.75 ns after
  `core_reset`, and with the crossing at its 1.0 ns bound the cleared flag reaches the core side's synchronizer at
  most 5.75 ns after `core_reset` rises, while that synchronizer is still held by the 10 ns minimum core reset. This
  rests on the minimum reset length, and no bench case shows it.
- Weaknesses of the bench cases of release 1.2 are listed in runs/release_1_2_bench: `store_at_reset_release` shows
  the release 1.1 fault in 1 of 84 trials, the functional part of `core_reset_in_fill` passes on release 1.1 in
  zero-delay simulation (its entry check fails there), `skew_lead` depends on the clock phases, `ring_reset` accepts
  either counter value after a normal answer to a write, and the abort timing check takes the end of a drain from the
  aborted result. With a start-up that waits for STATUS idle before the `CONTROL` write, `faults` failed on the mended
  RTL ("extra_word: channel 0 delivered no gap in mid-stream after channel 3 fell behind").
- Weaknesses of the receive buffer's case and check are listed in runs/release_1_3_bench. The `STATUS` part of
  `rx_clear_in_fill` never fired on release 1.2 (only `ERROR` showed the fault), only the `ch_hold` crossing is given
  a delay (160 and 300 ps), and at 160 ps only two of the 48 reset phases reach the fault.
- The sign-off bench holds at most twelve runs and no check bound inside the design, so the cases `skew_lead`,
  `ring_reset`, `core_reset_in_fill` and `rx_clear_in_fill`, the transmit and receive entry checks and the drain check
  run only in `make check-drain`, and mutants do not meet them.
- A STORE whose result has returned can still have words in a partition's transmit buffer, and a channel reset then
  discards them without an abort status. The specification says so (Channel reset).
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
| `make final-jvu_channel`, `make final-jvu_top` | scan, clock trees, routing, the threshold swaps for slew and setup (top) and hold after extraction, a buffer by ECO routing for a slew that no swap mends (top), GDS, parasitics and the layout picture |
| `make views-jvu_channel`, `make views-jvu_top` | each level's LEF, and its Liberty at SS, TT and FF in `func` and in `shift`, one corner a session, and both modes joined in one view for each corner, which the top's sign-off reads for the partitions |
| `make handoff` | both levels' hand-off views collected in `build/handoff/`, with the SDC of each mode as the final layout is timed (integration notes, Hand-off views) |
| `make signoff` | both levels from RTL to GDS and views, `signoff run` on each level with its record, the project's checks and the hand-off views; it fails unless both verdicts are PASS or OPEN and every project check passes |
| `make checks` | the project's own checks: floorplan and scan settings, design targets, four-state reset simulation, Gray-bus report, flat timing of both levels in both modes, clock targets, scan shift through every chain, the two-lane fold assertion, the drain, transmit entry and receive entry checks bound in the partitions over the bench runs and the cases outside the sign-off bench, and the skewed-clock bench on the routed netlists |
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
