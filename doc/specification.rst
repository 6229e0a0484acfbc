Jasper-VU specification
=======================

Jasper-VU is the near-memory vector unit of one vault of a stacked-DRAM logic die, and the die carries eight of them. It
loads 8 KB vectors from the vault's four DRAM channels into a 32 KB register file, runs INT32 element-wise operations
and FP32 reductions on the registers, and stores vectors back to DRAM. The block is implemented in ASAP7 and signed off
at 850 MHz at the SS corner (0.63 V, 100 C), with hold also checked at FF.

The block has two levels. Four copies of one hardened channel partition, ``jvu_channel``, sit under a top, ``jvu_top``,
which holds the sequencer, the register file, the reduction tree, the control registers and the register ring node. What
is visible at the ports and registers, the instruction and result formats, the FP32 arithmetic and the timing between
the top and a partition are given in the interface specification, *Jasper-VU interface*.

Levels and cell budgets
-----------------------

=========  ===============  ======================  ==================  ===========================
level      module           instances               planned cells       macros
=========  ===============  ======================  ==================  ===========================
partition  ``jvu_channel``  ``u_channel0`` to       27,000 each         none
                            ``u_channel3``
top        ``jvu_top``      one                     17,000 of its own   16 ``fakeram_256x64``
=========  ===============  ======================  ==================  ===========================

The whole block is about 125,000 placed cells. Cell counts are estimates until the first synthesis. The partition is
instantiated four times without parameter overrides, so one hardened layout serves all four channels.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 24 18

   * - clock
     - period
     - source
     - reaches
     - setup / hold uncertainty
   * - ``core_clk``
     - 1.176 ns
     - logic-die PLL, 850 MHz
     - the top and all partitions
     - 35 / 8 ps
   * - ``ch_clk`` in a partition, ``ch_clk0`` to ``ch_clk3`` at the top
     - 1.25 ns
     - the PHY's copy of the channel's read strobe, 800 MHz
     - its own partition only
     - 38 / 8 ps
   * - ``ring_clk``
     - 10 ns
     - register ring, 100 MHz
     - the top's ring node only
     - 35 / 8 ps
   * - ``scan_clk``
     - 10 ns
     - tester, 100 MHz
     - all registers, in shift mode only
     - 35 / 8 ps

``core_clk``, each ``ch_clk`` and ``ring_clk`` are asynchronous to one another. Signals that pass between them go
through a synchronizer or an elastic buffer. The four ``ch_clk`` run within 1% of one another and none faster than 808
MHz, the spread for which the receive buffer's drain margin and the lead rule below are derived.

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 and the functional clocks run. In ``shift``,
both are 1 and all registers are clocked by ``scan_clk`` through a ``jvu_clock_mux`` at the root of their clock domain.
Each level muxes the clocks that enter it, and the partition places its ``core_clk`` and ``ch_clk`` muxes right behind
its pins, so both levels have the same mode structure. Capture uses the functional clocks and is not part of the
sign-off set.

Data organization
-----------------

A vector register is 8 KB and is striped 2 KB to each channel. A vector word is 64 B, made of one 16 B stripe in each
channel, and all four stripes of a word sit at the same row in each channel. A register is therefore 128 rows of 128
bits in each channel, and holds 2,048 elements of 32 bits.

Each channel owns two sub-banks of 256 rows by 128 bits. A sub-bank is two ``fakeram_256x64`` macros side by side, one
for bits 63:0 and one for bits 127:64. Sub-bank 0 holds V0 in rows 0 to 127 and V1 in rows 128 to 255, and sub-bank 1
holds V2 and V3. The register file is 4 channels by 2 sub-banks by 2 macros, 16 macros and 32 KB in all. Each access
uses the same row of the same sub-bank in all four channels in the same core cycle, so the top generates one address and
one control set per sub-bank and drives it to the four channels.

A DRAM row is 256 B in each channel, that is 16 words of 16 B. A run of up to 8 KB is 128 vector words, which each
channel sees as 128 words of its own. The sequencer splits a run into bursts that end at DRAM row boundaries, so a run
that starts inside a row gives each channel up to 9 bursts of 1 to 16 words.

Operations
----------

============================  ========================================================  ========================
instruction                   action                                                    bank traffic per row
============================  ========================================================  ========================
``LOAD vd, addr, words``      DRAM to ``vd``, 1 to 128 vector words                     one write
``STORE vs, addr, words``     ``vs`` to DRAM                                            one read
``IOP vd, va, scalar, op``    INT32 element-wise on the ALUs: add, sub, and, or, xor,   one read, one write
                              signed minimum and maximum
``FRED va, vb, eop, aop``     FP32 reduction: an element operation (a+b, a-b,           one read per operand
                              abs(a-b), min, max, compare) folded by an accumulate
                              operation (add, min, max, count)
============================  ========================================================  ========================

LOADs may overlap one another, because the words of each channel stay in order and rows are written in instruction
order. Other instructions start only after all earlier instructions have finished, and a LOAD starts only after all
earlier non-LOADs have finished. A sub-bank port and a partition's write bus therefore serve one instruction at a time.
An instruction works on a range of 1 to 128 rows given in the instruction. The outcome wherever instructions meet on one
register or sub-bank is listed in the interface specification, section Ordering.

Two-operand operations are reductions and never write a vector back. Each channel has only two sub-banks, so the
destination of a two-operand element-wise operation would share a single-port sub-bank with one of its operands. That
sub-bank would need a read and a write for each row, 256 macro cycles for 128 rows, which cannot meet the 200-cycle
bound below.

Rates
~~~~~

===================================================  ===========================================================
operation                                            rate
===================================================  ===========================================================
LOAD                                                 one vector word per cycle of the slowest ``ch_clk``, which
                                                     is 4 x 16 B x 800 MHz = 51.2 GB/s when all channels run
                                                     at 800 MHz
STORE                                                limited by six transmit-buffer credits per partition (see
                                                     below), about 23 GB/s (planned)
IOP, ``va`` and ``vd`` in different sub-banks        one row per core cycle, 16 INT32 elements per cycle
IOP, ``va`` and ``vd`` in the same sub-bank          one row per two core cycles, reads and writes alternating
FRED, different sub-banks, four lanes                one row per core cycle, both operands read in parallel
FRED, same sub-bank, or two lanes                    one row per two core cycles
===================================================  ===========================================================

Each partition has four INT32 ALUs because a stripe holds four elements, so an IOP row is one cycle of work. With four
FP lanes a FRED row is also one cycle. With two lanes each lane takes two elements of a row in two cycles, so FP
operations take twice as long.

The PHY takes a command or a write word in each ``ch_clk`` cycle, so a 16-word write burst occupies 17 cycles and the
PHY alone would allow 16/17 of 51.2 GB/s. The transmit buffer's credit loop sets a lower rate. A credit is spent when
the top reads a store row or sends a command, and it returns when ``jvu_phy_tx`` has read the entry. The loop passes the
bank read and the encoder (four core cycles), the write pointer's synchronizer and the read in ``ch_clk`` (four cycles
of 1.25 ns), and the read pointer's synchronizer and the ``store_room`` pulse back to the top (five core cycles), up to
15.6 ns in all. Six entries per loop, one of every 17 a command, give about 23 GB/s, less than half the fill rate. The
requirements set no STORE rate.

FRED latency
~~~~~~~~~~~~

FRED latency is counted from the cycle in which the sequencer issues the FRED, all earlier instructions having finished,
to the cycle of the result handshake with ``res_ready`` held high. The bounds are 200 cycles with four lanes and 330
with two, for 128 rows of ``va`` and ``vb`` in different sub-banks. The planned pipeline below uses the bank read timing
of the interface specification, three stages for the FP32 adder of the element operation and of the accumulator, and the
fold order given there.

==============================================================  ==========  ==========
step (cycle at which the step ends, issue in cycle 0)           four lanes  two lanes
==============================================================  ==========  ==========
first row address registered                                    1           1
last row address registered, one row per cycle or per two       128         255
last operands loaded, two cycles after the address              130         257
element operation, three stages                                 133         261
accumulate, three stages                                        136         264
fold of each lane's three partials, two dependent adds          142         270
lanes read out on ``acc_valid``, one per cycle                  146         272
four-channel fold of the last lane, two levels of adds          152         278
fold of the lane results in order, three or one dependent adds  159         281
result record and ``res_valid``                                 161         283
==============================================================  ==========  ==========

Only the row stream doubles with two lanes, so the two-lane figure is 256 plus about 27 cycles rather than twice the
four-lane figure. The plan leaves 39 cycles against the 200-cycle bound and 47 against the 330-cycle bound for the issue
logic and the result queue. The design is built with two lanes, so the testbench's longest FRED must take 330 cycles or
fewer.

FP32 arithmetic
---------------

FRED follows IEEE 754 binary32 with round to nearest even, subnormal inputs and results flushed to zero, and one
canonical quiet NaN. The exact rules for each element and accumulate operation, including signed zeros and NaN, are
those of the interface specification, section FRED arithmetic.

The accumulate adder is pipelined in three stages, so each lane keeps three partial results, one per adder stage, and
accepts an input in each cycle. The partials are folded at the end of the run, then the lanes of the four channels in
the top. Floating-point addition is not associative, so the fold order is fixed exactly in the interface specification,
and the reference model follows it bit for bit.

Units
-----

The partition's units, in data-flow order from the south edge for reads:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - unit
     - clock
     - content
   * - ``jvu_phy_rx``
     - ch
     - 144-bit read-word pin register, and a schedule of the cycle in which each word of each issued burst is due. A
       word in a cycle that no burst expects is dropped and counted, and a missing word is replaced by a placeholder.
   * - ``jvu_ecc_decode``
     - ch
     - two Hsiao (72,64) SEC-DED decoders in one registered stage, which correct single-bit errors and flag double-bit
       errors
   * - ``jvu_rx_buffer``
     - ch to core
     - six-entry elastic buffer with 12-state Gray-coded 4-bit pointers and two-stage synchronizers, a sticky write-side
       overflow flag and a lap bit in each entry
   * - ``jvu_deskew``
     - core
     - six-entry queue of decoded words that wait until all four channels hold the same word, with a registered
       ``fill_word`` pulse for each word that enters and a pop on ``fill_take``
   * - ``jvu_operand``
     - core
     - sub-bank select and the bank read pin registers, which are operands A and B
   * - ``jvu_int_alu`` x4
     - core
     - one-stage INT32 element-wise unit
   * - ``jvu_fp_lane`` x ``FP_LANES``
     - core
     - element operation (three-stage add, one-stage min, max and compare) and accumulate operation with interleaved
       partials
   * - ``jvu_ecc_encode``
     - core
     - two (72,64) encoders for store words
   * - ``jvu_tx_buffer``
     - core to ch
     - six-entry elastic buffer of tagged entries (burst command with its read latency, or write word), with pointers
       as in the receive buffer
   * - ``jvu_phy_tx``
     - ch
     - command and write-word output registers, the release of read commands, and the count of words owed to the PHY for
       a write burst whose command it has sent
   * - ``jvu_channel_control``
     - core
     - decode of the ``seq_`` controls, the write-back select onto ``bank_wr_data``, ``store_room``, accumulator
       read-out and status

The top's units:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - unit
     - clock
     - content
   * - ``jvu_sequencer``
     - core
     - eight-entry instruction queue, decode, splitting of runs into row-aligned bursts, issue control and result
       records
   * - ``jvu_bank_control``
     - core
     - address and control of each sub-bank for the 16 macros, each partition's count of unclaimed fill words,
       ``fill_take`` and ``fill_lead``, and store read throttling
   * - ``jvu_regfile``
     - core
     - 16 ``jvu_sram_256x64`` wrappers around ``fakeram_256x64``
   * - ``jvu_reduce``
     - core
     - compare-and-reduce tree, which folds one accumulator from each partition per cycle, four per cycle
   * - ``jvu_csr``
     - core
     - control, status, error and performance registers
   * - ``jvu_ring_node``
     - ring to core
     - ring slot logic in ``ring_clk`` and the request and response handshake into ``jvu_csr``. It has one request
       outstanding, and a request that arrives while the node is busy is answered in its own slot with a busy response.

Shared wrappers are ``jvu_sync`` (two-flop synchronizer), ``jvu_reset_sync``, ``jvu_clock_gate`` (ICG with SE on
``scan_en``), ``jvu_clock_mux`` and ``jvu_sram_256x64``. Functional registers have synchronous resets, so that all
registers can be scan flops. Only the first two flops of each reset synchronizer have an asynchronous clear.

Fill path
---------

A read word is captured in the partition's pin register, decoded, written into the receive buffer, and read in
``core_clk`` into the deskew queue, which sends a registered ``fill_word`` pulse to the top. ``jvu_bank_control`` counts
each partition's unclaimed words, adding one for each ``fill_word`` and taking one away for each ``fill_take``. When all
four counts are non-zero, it registers ``fill_take`` to all four partitions together with the row's address and write
enable for the sub-bank. Each partition holds its head word on ``bank_wr_data`` until the edge at which the macros
write, so the four stripes of a vector word are written in one core cycle. Because the top counts, a word that a
``fill_take`` in flight has already claimed is never taken a second time. A take decided from the queues' own non-empty
flags would take the same word twice after any cycle without an arrival, which happens once in 17 cycles when 800 MHz
words enter an 850 MHz domain, and between LOADs.

Pin-to-bank bound
~~~~~~~~~~~~~~~~~

A word must reach its bank write within 14 core cycles of the partition pin, including a deskew wait of up to three
channel cycles. The time is measured from the ``ch_clk`` edge that launches the word at the PHY to the ``core_clk`` edge
at which the macros write its row. The deskew wait is the spread of the edges at which the four PHYs launch the words of
one row.

=================================================================  ==================  ===========
step                                                               edges               core cycles
=================================================================  ==================  ===========
pin register, decode register, buffer write                        3 ``ch_clk``        3.19
write pointer synchronizer, one cycle of phase and two stages      3 ``core_clk``      3
buffer read into the deskew queue and ``fill_word``                1 ``core_clk``      1
count and ``fill_take`` register in the top                        1 ``core_clk``      1
bank write                                                         1 ``core_clk``      1
deskew wait for the latest channel, up to three ``ch_clk`` cycles                      3.19
total                                                                                  12.38
=================================================================  ==================  ===========

Three ``ch_clk`` cycles are 3.75 ns, or 3.19 core cycles. The margin is 1.6 core cycles. A crossing delay that used its
whole 1.0 ns bound (see Timing budgets) would add under one core cycle and still fit.

Receive buffer depth and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive buffer cannot push back on the PHY, so its read side must drain faster than its write side fills.
``core_clk`` is 6.25% faster than ``ch_clk`` (850 against 800 MHz), and 5.2% faster than a channel that runs 1% fast
(808 MHz). The read side takes a word in each core cycle in which one is visible, and only a full deskew queue stops it.

A word written at a ``ch_clk`` edge is read at most four core cycles later, three for the write pointer's synchronizer
and one for the read. In those 4.70 ns the channel writes at most four more words (3.8 at 808 MHz), so five entries are
occupied at most and the sixth is a spare. A third synchronizer stage would put six words in flight, leave no spare
entry and need seven entries, so the synchronizers have two stages. The pointers count 12 states, two laps of six
entries, so the reader can tell full from empty and the current lap from the previous one. Any even cycle length has a
Gray code, and 12 states fit in 4 bits.

Overflow is caught in two ways. Each entry stores the lap bit of the write pointer, and the reader flags an entry whose
lap bit is not the one it expects, which catches a writer 7 to 11 entries ahead. At 12 to 17 entries ahead the pointer
has wrapped to a state that the reader expects, so the write side also keeps a sticky flag, set when the write pointer
leads its synchronized read pointer by ten or more. The read pointer reaches the write side through two ``ch_clk``
stages, a window of 2.5 ns plus the wire, in which at most three reads occur. A full buffer therefore shows a lead of at
most nine, and the flag never fires without an overrun, while normal flow shows at most eight. The lead grows by one per
write, so any larger overrun passes through ten and sets the flag.

The transmit buffer has the same depth and pointers. The top's six credits per partition keep it from overflowing.

Read command release and the lead rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY returns a read burst's words in order, back to back, a fixed latency after the command. The latency is set in a
control register that is written only while the unit is idle. The sequencer offers each burst to all four partitions in
the same cycle. Each partition releases a read command no earlier than one burst length of its own ``ch_clk`` cycles
after the previous read command, which is as early as a gapless stream needs, so the PHY never holds more than one
burst.

With channel clocks 1% apart, a faster channel still gains one word per 100 on a slower one, so its deskew queue would
grow without limit. The top raises a partition's ``fill_lead`` while that partition's unclaimed count is two or more
above the lowest of the four counts. The partition then delays its next read command by one ``ch_clk`` cycle. From that
command it ignores ``fill_lead`` for the command's read latency plus ``LEAD_LOOP_CYCLES`` of ``jvu_pkg``, 12 ``ch_clk``
cycles, whether the burst's words are delivered or discarded. The latency brings the delayed burst's first word to the
PHY pins, and the 12 cycles carry it through the partition into the top's count and the new lead back through the
``fill_lead`` register and the channel side's synchronizer. The loop no longer shows the old lead when the ignore state
ends, so one lead gets one correction. An abort or a core-reset flush ends the ignore state, so that the next LOAD
starts with all partitions open to a correction.

A correction starts at a lead of two words. The ignore state lasts at most 75 cycles (the longest PHY latency of 63
cycles and the loop's 12), over which a channel 1% fast gains less than one word, so the lead stays under three words.
The earliest stripe of a row therefore waits at most three ``ch_clk`` cycles for the latest, which is the deskew wait in
the pin-to-bank table, and the fill runs at the slowest channel's word rate. The Murphi models check the protocol of
this rule and the testbench its timing (see Verification).

An occupancy threshold cannot serve as the lead measure. Each word spends two cycles in its deskew queue before
``fill_take`` removes it, so each queue, the slowest channel's included, normally holds two words. A command hold that
fires at that level stops the slowest channel too, and a hold that lasts while the level is high stops the stream for a
whole PHY latency. The fill rate, the buffer occupancy and the pin-to-bank time then all fail.

Word errors
~~~~~~~~~~~

``jvu_phy_rx`` knows the due cycle of each word from the fixed PHY latency, so it never counts words to find their
place. A word that arrives in a cycle in which no burst expects one is dropped and counted, and the oldest LOAD still
filling gets an error status. A word that is due but does not arrive is replaced in that same cycle by a placeholder,
written into the receive buffer and marked uncorrectable and missing. The channel's word count and alignment are kept,
only the stripe of that one row is affected, and the instruction gets an error status. Result status bits and counters
are listed in the interface specification, sections Results and Registers.

Resets
------

Each reset port resets one clock domain. ``core_rst_n`` resets the core domain of the top and of all partitions,
``ch_rst_n0`` to ``ch_rst_n3`` the channel domain of one partition each, and ``ring_rst_n`` the ring side of the ring
node. All clocks must run while any reset is asserted. A reset of either side of an elastic buffer resets both sides,
through a synchronizer into the other domain, and both sides hold their ports not ready until both are out of reset. No
port accepts a transfer while the logic behind it is in reset.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each reset port enters its domain through a ``jvu_reset_sync``. Its first two flops have an asynchronous clear, so the
reset asserts in them at once and is released in step with the destination clock. Two plain flops in the destination
clock follow, and only the last of them drives synchronous resets. The clear flops' outputs change at any time on
assertion, and the plain flops make both edges of each synchronous reset fall on a clock edge, so no functional register
sees its reset change inside its setup window. ``test_mode`` forces the synchronizers' outputs inactive.

The top synchronizes ``core_rst_n`` once and drives ``core_reset`` to each partition through a pipeline of two
registers, the second behind the partition's pin. The top's own core logic takes its reset through two registers as
well, so all five core-clock regions leave reset in the same cycle. Each partition synchronizes its own ``ch_rst_n``.

Channel reset
~~~~~~~~~~~~~

A channel reset resets that partition's channel side, which clears the arrival schedule of ``jvu_phy_rx`` and all state
of ``jvu_phy_tx``, and it resets both buffers' core sides through their synchronizers. The partition raises
``stat_ch_reset`` while its channel side is in reset. Its drain conditions include the same in-reset level, so
``stat_drained`` falls in the cycle in which ``stat_ch_reset`` rises and stays low through the channel reset. The unit
is then not idle, and a write to ``CONTROL`` is refused. The top aborts all LOADs and STOREs in progress, flushes all
partitions with ``fill_flush``, and completes each aborted instruction with the abort status once all four partitions
show ``stat_drained``. The conditions for ``stat_drained`` are given in the interface specification, section Flush and
drain. The PHY discards a partial write burst when its channel reset is asserted, and the other channels' write bursts
are completed by the flush.

The PHY may still return words of read bursts issued before a channel reset, and the cleared schedule drops them as
unexpected. So that none of them falls in a due cycle of a new burst, ``jvu_phy_tx`` releases no read command for 79 ``ch_clk``
cycles after the channel reset ends (the longest PHY latency of 63 cycles plus the longest burst of 16), and
``stat_drained`` stays low for that time. By then the last word of any earlier burst has been due.

The receive buffer's entries have no reset, because the core side may still read an entry until it sees the channel
side's hold level. The write side keeps its pointers until it sees, through a synchronizer, that the core side has
stopped and cleared its read pointer, and clears them while it sees that. The hold level stays high until the write
side has been cleared at two ``ch_clk`` edges, so the cleared write pointer reaches the core side's synchronizer ahead
of the release. The write side judges no overflow while it holds, because the core side clears its read pointer then.

An IOP or FRED in progress is not affected by a channel reset. No LOAD or STORE starts while the top sees
``stat_ch_reset`` of any channel, which is also high out of a core reset until the partition has seen the channel
side's state (see Minimum reset lengths), and no LOAD starts while any channel is not drained. A LOAD or STORE that
starts after ``ch_rst_nN`` is asserted but before ``stat_ch_reset`` reaches the top (within the channel reset's minimum
length) is aborted like one in progress. Entries of a STORE that has already returned its result and still
wait in the reset partition's transmit buffer are discarded without an abort status, so those DRAM words are
undefined.

Core reset
~~~~~~~~~~

A core reset resets the top and the core side of each partition, and instructions in the queues are lost without
results. The top's ``fill_flush`` is high out of the reset, so the reset drains through the same handshake as an abort
(see Flush). The channel sides flush both buffers, so read commands still in the transmit buffer are not sent. The
arrival schedule of ``jvu_phy_rx`` survives a core reset, as it survives an abort, so the words of bursts issued before
it are discarded as they arrive and ``stat_drained`` stays low until the last of them is due.

``jvu_phy_tx`` is not reset by a core reset. It keeps a count of the words still owed to the PHY for the write burst
whose command it has sent. While it sees the core reset, and then during the ``fill_flush`` that follows once the
transmit buffer is empty, it pays them with filler words, all-zero data with its correct check bits (which are zero for
this code). ``stat_drained`` stays low until the count is zero, so a core reset of minimum length completes the burst as
a longer one does. The ``fill_lead`` ignore state is cleared.

The transmit buffer's entries have no reset, because the channel side may still read an entry until it sees the core
reset. The write side keeps its pointers through the core reset and clears them after the reset has ended, while
``buffer_hold`` shows that the channel side has stopped reading. A read command's entry carries the read latency that
``CONTROL`` held when the partition took the command. A read released between the core reset and the channel side
seeing it therefore leaves with the latency that ``CONTROL`` held before the reset, and its words are discarded.

The ring side of the ring node is not reset by a core reset, but it sees the core reset through a synchronizer of two
``ring_clk`` flops. From then until up to three ``ring_clk`` cycles after ``core_rst_n`` rises, the node answers every
request for it busy in the request's own slot. The handshake's core side is cleared only by a ring reset, and it answers
a request that is already held when the core reset comes. If the registers answered the request before the reset, that
response goes out in the next empty slot, normal or, for a refused ``CONTROL`` write, busy. Otherwise the request is
answered busy in the next empty slot and is not performed. A request that the node takes in the two ``ring_clk`` cycles
before its synchronizer shows the core reset is answered busy in the same way if the core side sees it during the
reset, and is otherwise performed after the reset.

Flush
~~~~~

A flush by ``fill_flush`` empties the deskew queue and drains both buffers. Words read from the receive buffer are
discarded, and so is each word of a read burst issued before or during the flush when it arrives. A write burst already
begun is completed, with its own words while the transmit buffer holds them and with filler words after that, and the
``fill_lead`` ignore state is cleared. The DRAM words of an aborted STORE are undefined. When the flush ends, the top
holds six transmit credits for each partition again.

Drain status
~~~~~~~~~~~~

The partition raises ``stat_drained`` from a filtered copy of its drain conditions. The conditions are judged in each
``core_clk`` cycle from the core side's own state and from two ``ch_clk`` flags that reach it through two-stage
synchronizers, the channel side's activity flag and its flush acknowledge. They hold in a cycle in which the receive
buffer's read side shows no word, the transmit buffer's write side counts no entry, no command or store word is staged,
the synchronized activity flag and in-reset level are low and, while ``fill_flush`` is high, the synchronized
acknowledge is high. The activity flag is a register that is set while a read burst is due, a read word is in the pin or
decode register, the receive buffer's write side holds a word, a write word is owed to the PHY, a read command delayed
by ``fill_lead`` waits, the quiet time after a channel reset runs, or the transmit buffer's channel side holds an entry.

``stat_drained`` rises at the fourth ``core_clk`` edge after the conditions begin to hold, provided they hold in all
four cycles, and falls at the first edge after a cycle in which they do not. When the last word of a write burst is the
partition's last outstanding work, the activity flag falls at the ``ch_clk`` edge at which the PHY takes that word, and
``stat_drained`` rises at the sixth ``core_clk`` edge after it (two for the synchronizer and four for the filter). A
LOAD at the head of the instruction queue that waits only for the drain is issued, and leaves the queue, at the edge
that ends the first cycle in which all four partitions show ``stat_drained``. After a STORE this is the seventh
``core_clk`` edge after the latest PHY takes its last write word.

Ring reset
~~~~~~~~~~

A ring reset clears the ring node and any register access in flight, which gets no response. The handshake's core side
synchronizes ``ring_rst_n`` with a reset synchronizer of its own in ``core_clk``. The registers of ``jvu_csr`` are in
the core domain and keep their contents, and a write in flight may or may not have taken effect. A node in reset
forwards no slots, so the ring is broken while any node on it is in reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset is long enough when each register that it must clear, in each domain that it reaches, has seen it at a clock
edge while the reset port is still asserted. Release is ordered by the handshakes between the domains, so the return
path needs no length. Each stage counts one period of its clock, and each synchronizer one more period for the phase at
which the signal arrives. The asynchronous clear acts at once, and the two plain flops of each reset synchronizer count
two periods. Each minimum is the deepest chain rounded up to whole periods of the slowest clock in it.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - reset
     - deepest chain
     - time
     - minimum
   * - ``core_rst_n``
     - plain flops of the top's synchronizer and the ``core_reset`` pipeline (4 ``core_clk``, 4.70 ns), the
       synchronizer into each partition's channel side with its phase (3 ``ch_clk``, 3.75 ns), and the flush of both
       buffers (1 ``ch_clk``, 1.25 ns)
     - 9.7 ns
     - eight periods of the slowest ``ch_clk``, 10 ns at 800 MHz
   * - ``ch_rst_nN``
     - plain flops of the partition's synchronizer (2 ``ch_clk``, 2.5 ns), the synchronizer into ``core_clk`` with its
       phase (3 ``core_clk``, 3.53 ns), the core-side registers and ``stat_ch_reset`` (1 ``core_clk``), and the top's
       abort register (1 ``core_clk``)
     - 8.4 ns
     - seven periods of the channel's ``ch_clk``, 8.75 ns at 800 MHz
   * - ``ring_rst_n``
     - plain flops of the ring node's synchronizer and the ring node's registers (3 ``ring_clk``, 30 ns). The branch
       through the core side's synchronizer takes 3.53 ns.
     - 30 ns
     - three ``ring_clk`` periods, 30 ns

``core_clk`` is faster than any ``ch_clk``, so a chain of ``core_clk`` and ``ch_clk`` stages fits in as many periods of
the slowest ``ch_clk`` at any channel frequency. The core reset's chain is eight such stages and the channel reset's
seven.

On release, each reset synchronizer lets its domain go four destination cycles after the port rises, two in the clear
flops and two in the plain flops. A side that is out of reset keeps its crossing ports not ready until it sees, through
a synchronizer, that the other side is out of reset too. In each partition, the synchronizers of the levels that gate a
transfer start from the value that keeps the ports not ready. Out of a core reset, a partition's copies of the channel
side's hold, in-reset and active levels read as held, in reset and active, and ``stat_ch_reset`` is high, so the
partition takes no command and the top starts no LOAD or STORE until the partition has seen the channel side's own
state. The synchronizers show that state two to three core cycles after the core reset ends, and it keeps the partition
waiting while the channel side is in reset or still sees the core reset. Out of a channel reset, the channel side's copy
of the core reset reads as asserted until its synchronizer has seen ``core_reset``. The resets may be released in any
order.

.. include:: ../murphi/findings.rst


Floorplan
---------

The partitions sit in a row along the top's south edge, facing the TSV field, with about 5 um below them for the top's
port buffers and 10 um channels between them (12 um at most). Each partition is first sized at about 104 x 84 um. The
planned 27,000 cells at about 0.144 um\ :sup:`2` each are 3,900 um\ :sup:`2`, or 7,200 um\ :sup:`2` at the partitions'
54% utilization, inside the first outline's 8,736 um\ :sup:`2`.

The 54% applies to the routed partition, with its clock trees, scan flops and hold buffers. These added about 4
points in the first full run, so the core is sized at 49% of the synthesized cell area, with each flop counted as
its scan twin. The netlist of the RTL freeze has 34,142 cells and 4,695 um\ :sup:`2` counted so, which gives the
partition outline below, whose 10,052 um\ :sup:`2` is also the limit on the partition's die area. The routed partition
then reaches 53.8% (run signoff-channel-f).

=============================  ==========================================================================
dimension                      value
=============================  ==========================================================================
die                            111.456 x 90.180 um (aspect ratio of the first plan, 104 : 84)
core                           the die less 1.08 um on each side
rows                           326 rows of 0.27 um
=============================  ==========================================================================

Inside a partition, the ``ch_clk`` logic (PHY registers, decoders and both buffers' channel sides) forms a band along
the south edge, under the ``ch_clk`` pin at the middle of that edge. The core logic fills the rest, with the operand
registers and the write-back select along the north edge, under the bank pins. Both Gray pointer buses of each buffer
cross between the bands over a few microns, with their launch and capture registers grouped. The north edge carries 384
bank bits and about 140 control, status and test pins, about 520 in all, on 2,166 M5 tracks (104 um at a 48 nm pitch).
The four partitions have 1,536 bank-bus bits.

Over each partition the top places that channel's four macros in one row, sub-bank 0 on the west and sub-bank 1 on the
east. A macro is 16.72 x 42 um with its signal pins on M4 along one side edge. The two macros of a sub-bank face each
other across a pin channel, the western one mirrored, so that all of the sub-bank's signal pins open into that channel,
from which the bank buses drop on M5 to the partition's north pins. The 256 data bits of a sub-bank need 12.3 um of M5
tracks, so a pin channel is about 12 um, with more M5 available over the macros, whose obstructions stop at M4. The row
is 4 x 16.72 um of macros and two pin channels, 91 um inside the partition's 104 um. The sequencer, the reduction tree,
the control registers and the ring node sit in a band north of the macros, under the north-edge ports.

=============================  ==========================================================================
dimension                      derivation (planned)
=============================  ==========================================================================
die width, about 460 um        four partitions of 104 um, three 10 um channels and 7 um at each side
die height, about 170 um       5 um of port buffers, 84 um of partition, the 42 um macro row and about
                               39 um for the gap and the north band
=============================  ==========================================================================

Partitions route signals on M1 to M6 and use only two of every three M6 tracks. The third is left for the die's
inter-vault bus, and the top also keeps it clear over the partitions' height from die edge to die edge. A partition's
supply grid ends on M6. The top routes signals up to M7 and carries the supply mesh on M7 to M9, fed at supply bumps on
a 50 um grid (the pattern is in the integration notes, *Jasper-VU integration*). Static IR drop is limited to 3% per
rail. Because the drops of the two levels add, the limit is split into 1% inside the partition and 2% for the top. Each
register file macro counts with the power that its Liberty model gives on the workload. Its clock pin toggles in every
core cycle, which gives about 2.4 mW at 850 MHz, more than the 1.2 mW that the plan allows for a macro, so the top's
drop is judged on the larger figure.

Clock trees
-----------

``core_clk`` enters at the middle of the top's north edge and is distributed to the four partitions' ``core_clk`` pins,
the 16 macros and the top's registers. The top's registers are balanced to the arrival at the partitions' registers, so
that ``core_clk`` skew across both levels is 100 ps or less and insertion delay 600 ps or less. Each ``ch_clkN`` enters
the south edge directly under its partition's ``ch_clk`` pin, and its insertion delay from that pin is 350 ps or less.
Skew within a partition's clock domain is 80 ps or less. The planned insertion is 450 to 550 ps on ``core_clk`` and
about 250 ps on ``ch_clk``.

Skew is the spread of clock arrival over a domain's register and macro clock pins at one corner, with each pin's
arrival taken midway between its early and late arrival. The 5% OCV is charged in every setup and hold check, so it is
not counted into skew again. The clock checks print the derated spread, the latest late arrival less the earliest early
one, beside it for information.

Clock gates hang on the tree at the level that suits their subtree. After the tree is built, each gate is moved to the
root-tree net whose arrival plus the gate's own subtree delay lands nearest the domain's median arrival, and the few
registers that the tree builder leaves on trunk nets are moved to a nearby leaf net at the median. The top balances
the mean arrival at the partitions' registers, from each corner's partition view, against its own registers and macros
at both SS and FF, after the tree and again on the routed estimate.

Timing budgets
--------------

Each ``core_clk`` stage has 1.176 ns less 35 ps of setup uncertainty and 5% OCV, which leaves about 1.0 ns for logic and
wire after a flop's clock-to-output and setup. Hold uncertainty is 8 ps and hold is checked at FF as well as SS. The
FP32 adder takes three stages, and the other units one stage per register. SLVT cells are at most 32% of all cells.

==================================  =======================  =======================================================
interface                           budget                   what remains inside the block
==================================  =======================  =======================================================
PHY inputs, ``ch_clkN``             560 ps max, 40 ps min    652 ps to the pin register
PHY outputs, ``ch_clkN``            500 ps                   712 ps from the output register
instructions and results, core      590 ps in and out        551 ps each way
register ring, ``ring_clk``         4.5 ns in and out        about 5.5 ns each way
==================================  =======================  =======================================================

Port delays count from the mean clock arrival at the port registers, except at the PHY ports, which are timed from the
edge of ``ch_clkN`` at the port (*Jasper-VU interface*, PHY link). Outside each port the constraints assume a
``BUFx4_ASAP7_75t_R`` driver and at least 5 fF of load. In scan shift every register of both levels takes ``scan_clk``,
and every data and scan port is timed against it with 2 ns budgets.

Bank read path
~~~~~~~~~~~~~~

Bank read data must reach the partition's operand register in the cycle after the macro's clock edge, and this path is
the reason the banks sit over their own channel. The figures rest on the typical-only SRAM model and are estimates.

=====================================================================  ==========
item                                                                   ps
=====================================================================  ==========
``core_clk`` period less setup uncertainty                             1,141
macro access, 218 ps with the 10% derate of a typical-only view        240
M4 and M5 wire from the macro pins to the partition pin, repeated      150
sub-bank select at the partition pins and register setup               90
clock skew allowed between macro and register                          40
5% OCV on the path                                                     25
spare                                                                  about 600
=====================================================================  ==========

The loop from a partition's ``fill_word`` register through the top's counts to the ``fill_take`` register crosses the
die and has about 0.55 ns to spare (planned).

Crossings
~~~~~~~~~

Each crossing between clocks (each Gray pointer bit, the buffer entry data, ``fill_lead``, and the reset, status and
handshake synchronizers) has ``set_max_delay -ignore_clock_latency`` of 1.0 ns and ``set_false_path -hold``, each with
its reason in the constraints. OpenSTA has no ``-datapath_only``. A buffer entry is read only after the synchronized
write pointer has passed it. Neither buffer's entries have a reset, and each write side clears its pointers only while
it sees that the other side has stopped reading, so no entry or write pointer changes while the other side may still
read it (see Channel reset and Core reset). No bit of ``CONTROL`` crosses, because each read command carries its
latency in its transmit entry, and the partition's ``phy_latency`` pin is a ``core_clk`` input.

A synchronizer samples a Gray pointer correctly only if successive changes, at least one source period apart, reach it
in order. Each Gray pointer bus (four in each partition, 16 in all) therefore has a bit-to-bit spread of 200 ps or less,
and each bit a delay of 1,000 ps or less, at SS and FF. The project's own report measures both on the final layout.
Where four channel trees meet one core tree, the spread must hold without added stages, because the pin-to-bank bound
fixes the synchronizer length.

Scan and test
-------------

Scan is full, with ASAP7's ``SDFH`` flops. They have only a QN output, so the chains invert at each flop. The partition
has two chains and the top eight. Top chains 2p and 2p+1 pass through partition p's two chains and then a share of the
top's own registers, so the eight chains stay within 10% of each other in length. Chains are ordered by clock domain,
with a ``DLLx1`` lockup latch at each change of domain, including the entry into and exit from a partition, and no chain
ends on a synchronizer's first stage. Clock gates are ``ICGx*`` cells with SE on ``scan_en``. The reset synchronizers'
clear flops are not scan flops and their outputs are held inactive by ``test_mode``.

Sizing parameter
----------------

The number of FP32 lanes per partition is ``FP_LANES`` in ``jvu_pkg``, 2 or 4 and planned at 4. Three lanes would lie in
the accepted range but cannot share a four-element stripe evenly, so they are not offered. ``FP_LANES`` is set to the
value whose first synthesis comes nearest 27,000 cells per partition. The flow's first synthesis of the partition
gave 46,329 cells with four lanes and 34,489 with two (27,729 of them neither buffers nor inverters), so ``FP_LANES``
is 2. FRED then takes two cycles per row and its bound is 330 cycles. The runs record gives the synthesis settings.

Verification
------------

The specification and a Python reference model in ``model/`` come before the RTL. The model executes instructions on a
register file and a DRAM image, with the ECC, the word error rules and the FP32 fold order bit for bit, and gives the
expected register contents, DRAM writes and result records. The fill path's timing (deskew occupancy, the pin-to-bank
bound and the fill rate with clocks 1% apart) is checked on the RTL by the testbench, and its protocol by the Murphi
models. There is no separate cycle model of the fill path in Python.

The self-checking top-level testbench is written from this specification and the interface specification by someone
other than the RTL's author, and it also serves the partition (instance ``dut.u_channel0``). It sees bank writes through
the macro model, which records each write in a package that the testbench reads, and it sees nothing else inside the
design. A separate build of the same bench (``make check-fold``) adds one check bound into every FP lane: with two
lanes, partials 0 and 1 are both full when the fold starts. Another (``make check-drain``) binds three checks into every
partition: ``stat_drained`` is never high in a cycle in which ``stat_ch_reset`` is high, no transmit buffer entry
changes at a ``core_clk`` edge while the channel side may read it (between its read pointer and the core side's
write pointer, outside its buffer reset), and no receive buffer entry or write pointer changes while the core side may
read it. For the receive buffer the core side is taken to read every written entry that it has not taken until a core
reset, or until the second ``core_clk`` edge at or after the rise of ``ch_hold`` plus the 1.0 ns crossing bound, and
the write pointer may move only one step forward in that time. It runs the sign-off runs and the cases ``skew_lead``,
``ring_reset``, ``core_reset_in_fill`` and ``rx_clear_in_fill``. The sign-off command takes at most twelve runs of the
bench, all under 40 seconds together, so several cases may share one run.

Each run that fills prints ``FIGURE pin_to_bank_cycles``, the worst pin-to-bank time of the run in core cycles as
defined in Pin-to-bank bound, to two decimals. The sustained workload prints ``FIGURE fill_gbps``. It is 64 B times one
less than the number of rows that the workload's LOADs write, divided by the time from the first of those bank writes to
the last. The workload writes at least 1,024 rows, so the rounding of write times to core cycles is under 0.1%, and the
figure is printed to one decimal. A gapless fill reads exactly 51.2.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - testbench case
     - content and checks
   * - ``workload``
     - Back-to-back 128-row LOADs with all channels at 800 MHz, then IOP, FRED and STORE. Data and results are checked
       against the model, and the run gives ``fill_gbps`` and the activity for power.
   * - ``skew_1pct``
     - Channel clocks up to 1% apart at staggered phases over a long fill. Bank writes stay aligned, no buffer
       overflows, and all words meet the pin-to-bank bound.
   * - ``load_gap_load``
     - LOAD, an idle gap, LOAD. No word is taken twice and the rows stay aligned.
   * - ``gap_two_cycles``
     - One channel's clock pauses for two periods in mid-LOAD. No word is taken twice, the rows stay aligned and the
       lead is corrected.
   * - ``reset_channel_mid_load``
     - A channel reset of minimum length in mid-LOAD, while the PHY model goes on returning the old burst's words, then
       a LOAD. The first ends with the abort status, the second with correct data and status, and an instruction
       offered in the first cycle after the reset ends is handled.
   * - ``reset_core_mid_load``
     - A core reset of minimum length in mid-LOAD, then a LOAD offered in the first cycle after it. Stale words are
       discarded and the data is correct.
   * - ``reset_core_mid_store``
     - A core reset in mid-STORE. All write bursts at the PHY model are complete, with filler words, ``stat_drained``
       stays low until they are paid, and the next STORE is correct.
   * - ``reset_channel_mid_store``
     - A channel reset in mid-STORE. The STORE ends with the abort status, the PHY model discards the reset channel's
       partial burst, the other channels' bursts are completed, and the next STORE is correct. A second case pauses
       another channel's clock first, so that a partition's transmit buffer runs empty with a burst still owed when
       the flush comes, and the filler words must pay it.
   * - ``extra_word``
     - A word in a cycle that no burst expects. It is dropped and counted, the LOAD gets the error status, and the
       later rows and the next LOAD stay aligned.
   * - ``missing_word``
     - A due word that does not arrive. The placeholder is written, the LOAD gets the uncorrectable and error status,
       only that stripe of that row differs, and the later rows stay aligned.
   * - ``lead_window``
     - A PHY latency of 40 cycles, so that the loop from a delayed read command to the counts spans several bursts,
       and a two-cycle pause of one channel. Each other channel delays its read commands by at most one cycle for
       each word of lead.
   * - ``deskew_full``
     - A longer pause of one channel, which fills the other partitions' deskew queues. No word is lost and no buffer
       overflows.
   * - ``reset_core_minimum``
     - A core reset of minimum length just after a read command, so that earlier bursts are still due when it ends,
       and a LOAD offered in the first cycle after it, which waits for the drain.
   * - ``store_after_core_reset``
     - A STORE offered in the first cycle after a core reset of minimum length, with the channel clocks at staggered
       phases so that the partitions' channel sides leave the reset in different core cycles. The STORE is correct.
       A second STORE follows a core reset during which one channel's clock pauses, so that its partition still
       holds its buffers when the top has left the reset, and it must not take the STORE's command until it has.
   * - ``store_pause``
     - One channel's clock stops for 12 and then 40 cycles in mid-STORE, so its transmit buffer stays full. Every row
       reaches each PHY model exactly once with the right data.
   * - ``pause_overrun``
     - Pauses of one channel in mid-LOAD, one cycle longer each time from 6, until another partition's receive buffer
       is overrun. A channel that writes banks with words its PHY did not deliver shows the overflow in ``STATUS``
       and the LOAD carries the word-error bit.
   * - ``lead_after_abort``
     - An abort while a channel's ``fill_lead`` ignore state is set, then a LOAD with skewed clocks. Alignment and the
       pin-to-bank bound hold.
   * - ``skew_lead``
     - Channel clocks of 1250, 1249, 1240 and 1238 ps, ``CONTROL`` at 45 and back-to-back LOADs of 128 rows from
       row-aligned addresses. The PHYs launch the four words of every row within three ``ch_clk`` cycles (of 1250 ps),
       and the skewed-clock runs judge every row's launch spread too.
   * - ``core_reset_in_burst``
     - A STORE of 64 rows, with a core reset of minimum length at each ``ch_clk`` cycle of the second write burst, then
       a LOAD of 16 rows. Every open burst is paid with filler words, every channel drains, and the LOAD is served.
   * - ``store_at_reset_release``
     - A channel reset released from 0.2 ns before to 0.3 ns after the core reset, on every channel, and a STORE of
       three rows taken in the first cycles after. Every channel gets the burst, or the STORE has the abort status.
   * - ``store_in_channel_reset``
     - A channel reset of 400 ns with a core reset of minimum length inside it, and a STORE offered about eight core
       cycles after the core reset. The STORE waits for the channel reset and completes without the abort status.
   * - ``status_in_channel_reset``
     - ``STATUS`` read and a ``CONTROL`` write during a channel reset. The channel's drained bit and idle are 0, and
       the write is answered busy.
   * - ``core_reset_in_fill``
     - ``CONTROL`` and the PHY latency at 40, core resets of minimum length at random points of LOADs. ``ERROR`` and
       ``COUNT_WORD_ERRORS`` stay 0 after each reset and the next LOAD is served.
   * - ``rx_clear_in_fill``
     - ``ch_clk1`` at 1241 ps and a reset of channel 1 for 52 of its cycles in each of 48 LOADs of 113 rows at full
       rate. The reset is placed so that the first ``ch_clk1`` edge after it falls at 48 phases across a ``core_clk``
       period. After each abort ``STATUS`` and ``ERROR`` show no overflow, and a LOAD after the last reset is served.
       The case runs in ``make check-drain``, once as it is and once each with ``ch_hold`` reaching the core side's
       hold synchronizer 160 ps and 300 ps late.
   * - ``ring_busy``
     - Two requests to one vault in consecutive slots. The first completes and the second gets a busy response.
   * - ``ring_reset``
     - Reads of ``ID``, writes to ``COUNT_BUSY_CYCLES``, a read whose response waits behind occupied slots and a write
       to ``COUNT_FILL_ROWS``, with a core reset of minimum length from 6 ns before to 14 ns after the node takes each.
       Every answer is busy, or normal with the read or written data, and a request answered busy was not performed.
   * - ``fred_latency``
     - FRED issued right after a LOAD. The latency from issue to the result handshake is within the bound for
       ``FP_LANES``, and the result matches the model bit for bit.
   * - ``reset_async_assert``
     - Each reset asserted at phases swept across its clock periods. Outputs change only at clock edges and reach
       their reset values through the synchronizer's plain stages and the reset pipeline.
   * - ``reset_ring``
     - A ring reset in mid-request, then a request in the first slot after it ends.
   * - ``reset_all``
     - Each reset at its minimum length, alone and together, from a random state and in each cycle of a transfer
       between clocks.
   * - ``drain_latency``
     - A four-row STORE, then one-row LOADs that fill the instruction queue, with one channel's clock paused for six
       cycles once its PHY has the write command, so that this channel drains last. The first LOAD leaves the queue
       (``ins_ready`` rises) at the seventh ``core_clk`` edge after that PHY takes the STORE's last word. Each channel
       drains last in two of eight trials, at different phases.
   * - ``store_credits``
     - With one channel's clock stopped, STOREs of two and of four rows return their results while their entries wait
       in that partition's transmit buffer, and a channel reset, asserted just before the clock restarts, discards
       them. With the clock stopped again, a STORE of 16 rows sends exactly five rows to each other PHY, so the refund
       returned all six credits. Every channel is tested.
   * - ``shift_clocks``
     - A FRED of four rows is in progress when scan shift begins. In the RTL, which has no chains, every register takes
       ``scan_clk``, so the FRED returns a result, of undefined value, within 60 ``scan_clk`` cycles. On a netlist whose
       chains move ``scan_out`` the case is not judged.
   * - ``ecc_and_ops``
     - Single-bit and double-bit errors in both halves of a word, each IOP and FRED operation with signed zeros,
       subnormals, infinities and NaN, FRED sums that meet opposite infinities, or an infinity and the largest finite
       value of the other sign, in every lane's accumulator, and illegal instructions.

Outside the bench, a unit testbench of ``jvu_rx_buffer`` (``rx_overrun``) overruns the buffer by 7 to 11 and by 12 to 17
words and expects the overflow flag in each case. CI runs ``signoff run --early`` on both levels (``early_sdc``).
``make model`` runs the two Murphi models outside CI with rumur. A model that runs past five minutes is cut down, and
Fill protocol model says what it leaves out. Each counterexample becomes a testbench case.

Coverage must reach 90% of lines and branches over all runs. Of the mutants drawn, 26 of 30 over all modules and 14 of
20 in control logic must be caught, and a surviving mutant is answered with a better test, never with a change to the
design. A multicycle or false path inside one clock has a proof or a testbench assertion.

The project's own scripts cover what the sign-off command does not measure. They are a scan shift simulation through
each chain, which expects the inversion at each flop, a short four-state reset simulation in Icarus in which no control
output is unknown after reset, flat timing across both levels from their netlists and parasitics, the report of all 16
Gray pointer buses' spread and delay at SS and FF over both levels, the skewed-clock case on the routed netlists of
both levels, the two-lane fold assertion, and checks of the SLVT share, the channel width, the clock targets and the
floorplan and scan settings, which CI holds to their targets. Each such check is seen to fail once on a bad input,
by ``make check-faults`` except the fold assertion, which failed nine of its twelve runs on a lane that never marks
partial 1 full, and the drain and entry checks, which fail on an RTL without the in-reset drain term and with the
transmit entries cleared by a core reset (run record release_1_2_bench). The receive entry check fails on the RTL of
release 1.2, whose receive entries and write pointer are cleared at the third ``ch_clk`` edge of a channel reset (run
record release_1_3_bench).
