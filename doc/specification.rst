Specification
=============

Sussexite-FSYNC is the pilot acquisition and frame-sync block of a space-time
coded telemetry receiver. One block serves four channels, and the ground
receiver chip carries two blocks for eight. Each channel carries one test
article's downlink, sent from two antennas with a known pilot each in every
frame. The block correlates every new sample position of every channel against
both pilots over eight coarse frequency bins, keeps the strongest candidates,
pairs the two pilots' peaks into frame timing, coarse frequency and
differential delay, and runs a search, check, lock and flywheel strategy for
each channel. The samples themselves pass through unchanged, 4,096 cycles
later, so that the next stage receives them together with the estimates.

The block is one flat level, ``fsync``, on ASAP7 at 1.1 GHz (period
0.909 ns), with 17 SRAMs. What you see at its ports and registers is given in
the interface description. This page is the plan: the units, the pipeline,
the memories, the clocking, the floorplan and the sizes and margins behind
them.

Rates
-----

The core clock runs at 16 times the channel sample rate, 68.75 MS/s. Four
channels share one stream, so a beat arrives at most once in four cycles and a
channel at most once in 16. Every new sample of a channel opens one new
hypothesis (a 256-sample window ending at that sample), so the block must
evaluate one hypothesis every four cycles.

A hypothesis is 16 segments of 16 samples. The correlator array evaluates one
segment of ROWS adjacent hypotheses of one channel in each cycle, so it
finishes ROWS hypotheses every 16 cycles. The array serves the channels in a
fixed rotation of 16-cycle slots, and a channel gains at most four samples
between two of its slots. ROWS = 4 therefore keeps up exactly, and it is
fixed at 4. A fifth or sixth row would only be busy at a higher sample rate
than the one required, would need more delay-line capacity than four banks
give (1,280 or 1,536 beats in 4,096 cycles, against 1,024) and would need a
second held write in the history.

Size
~~~~

The first estimate of 50,000 cells was low. At ROWS = 4 the block holds
83,041 standard cells after synthesis and 91,064 after layout (run 33).
The sign-off command counts 82,890 of them, buffers and ties aside,
against its bar of 1.5 times the 100,000 planned. ``make unit-cells``
counts the cells by unit. Synthesis flattens the design, so each
combinational cell is counted with the unit of the registers it feeds. The
correlator and the four frequency searches hold about half of the cells,
and the history banks the largest share of the area. The tables below are
release 1.1's. Release 1.3 holds 89,223 cells after synthesis and 99,612
after layout (run 53), because ECO 2's stamp store keeps a 64-bit stamp for
each of 16 recent samples of each channel and for each pilot A list entry;
``make r13-unit-cells`` counts it by unit.

.. list-table:: Cells by unit (synthesis, and the final layout of run 33)
   :header-rows: 1

   * - Unit
     - Cells after synthesis
     - Cells in the final layout
     - Area in the final layout (um2)
   * - ingress
     - 460
     - 474
     - 74.7
   * - history
     - 5,124
     - 5,621
     - 13,279.2
   * - slot control
     - 693
     - 710
     - 100.0
   * - window
     - 3,075
     - 3,437
     - 500.3
   * - correlator
     - 21,678
     - 22,697
     - 3,819.2
   * - segment accumulator
     - 3,977
     - 4,422
     - 1,795.3
   * - frequency search
     - 24,175
     - 24,902
     - 4,273.7
   * - peak ordering
     - 6,420
     - 6,784
     - 1,090.7
   * - estimator
     - 4,705
     - 4,937
     - 705.9
   * - stamp store
     - 6,879
     - 7,461
     - 1,863.1
   * - delay line
     - 648
     - 718
     - 1,509.6
   * - ring node
     - 781
     - 798
     - 128.7
   * - ring registers
     - 2,474
     - 2,600
     - 467.5
   * - core configuration
     - 1,540
     - 1,590
     - 267.1
   * - station time
     - 382
     - 433
     - 80.9
   * - template memory
     - 15
     - 16
     - 1,405.8
   * - clock muxes
     - 4
     - 4
     - 0.6
   * - reset synchronisers
     - 12
     - 12
     - 3.5
   * - top level
     - 16
     - 0
     - 0.0
   * - clock tree
     - 0
     - 1,247
     - 200.7
   * - hold buffers
     - 0
     - 1,992
     - 161.1
   * - port buffers
     - 0
     - 226
     - 19.9
   * - total (macros included)
     - 83,058
     - 91,081
     - 31,747.4

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - ingress
     - ``smp_ingress``
     - core
     - registers the west stream and numbers each channel's samples
   * - history
     - ``history``
     - core
     - four channel tiles, each a pair of 64x256 banks (even and odd words),
       a 256-bit word image of the current word of each channel, one held
       write, two consecutive words read a cycle for the channel in its slot
   * - slot control
     - ``slot_control``
     - core
     - the slot rotation, group selection and read addresses
   * - window
     - ``window_select``
     - core
     - the ROWS + 15 samples of a segment from the two words read
   * - correlator
     - ``corr_array``, ``corr_row``
     - core
     - ROWS rows one sample and one cycle apart, 16 ternary taps a pilot and
       a pipelined adder tree in each
   * - segment accumulator
     - ``seg_accum``
     - core
     - one two-port 128x64 bank a row, folding 16 segment sums into 8 partials
   * - frequency search
     - ``freq_search``
     - core
     - a row's 8-point transform, magnitude estimate and best bin
   * - peak ordering
     - ``peak_list``
     - core
     - eight lists (channel by pilot) of the four strongest candidates
   * - estimator
     - ``estimator``
     - core
     - expiry, pairing, search, check, lock and flywheel, the estimate port
   * - stamp store
     - ``stamp_store``
     - core
     - the station time of each channel's last 16 samples, the stamps of the
       pilot A list entries and the stamp of each channel
   * - delay line
     - ``delay_line``
     - core
     - four 256x32 banks holding up to 1,024 beats, replayed after exactly
       4,096 cycles
   * - ring node
     - ``ring_node``
     - ring
     - one node of the register ring
   * - ring registers
     - ``ring_regs``
     - ring
     - the register file, the template staging word and the ring side of the
       core transfers
   * - core configuration
     - ``core_config``
     - core
     - the core's copy of the configuration, template writes, status
       snapshots
   * - station time
     - ``time_sync``
     - time, core
     - snapshots of the station time handed to the core
   * - wrappers
     - ``sram_history``, ``sram_template``, ``sram_accum``, ``sram_delay``,
       ``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``
     - any
     - every SRAM, clock gate, clock mux, synchroniser and reset synchroniser

Slot schedule
~~~~~~~~~~~~~

A free-running counter of six bits gives the slot: bits 5:4 are the channel
and bits 3:0 the segment. At the start of a channel's slot, slot control
checks whether the channel's next group of four hypotheses (ending at samples
4\ *m* to 4\ *m* + 3) has all its samples written to the history and ``run``
is 1. If so the slot is active and, in segment cycle *s*, reads the two words
that hold samples 4\ *m* - 255 + 16\ *s* to 4\ *m* - 237 + 16\ *s*. That first
sample lies at offset 1, 5, 9 or 13 of the lower word, so the window always
lies in the two words of one read, one from each bank. Otherwise the slot is
idle and nothing is read. While ``run`` is 0 the next group follows the
written samples, so groups that complete meanwhile are skipped. A slot that
began with ``run`` = 1 finishes its 16 reads, so the template memory is read
for up to 17 cycles after ``run`` falls. A template write cannot reach the
core that soon, because the transfer that clears ``run`` and the next one
take more than 40 core cycles between them.

A channel gains at most four samples between two slot starts, and a sample
that arrives during the channel's own slot is written as soon as the slot
ends, so at most one group is ever waiting.

The template word of segment *s*, at address {PILOT_SEL of the channel, *s*},
is read one cycle after the history words, so that the template read data
meets the registered window at row 0. Row *r* receives both the window and
the template word one cycle after row *r* - 1, through registers in each row,
so no window or template net drives more than one row.

Accumulator schedule
~~~~~~~~~~~~~~~~~~~~

Let segment *s* of a row's hypothesis leave the adder tree in cycle
*t*\ :sub:`0` + *s*. The bank's word *k* of half *h* holds the partial *k*
(both pilots, 16 bits a component).

* Cycle *t*\ :sub:`0` + 2\ *k*: raw write of segment 2\ *k* to word *k*.
* Cycle *t*\ :sub:`0` + 2\ *k* + 1: fold read of word *k*, one cycle after
  the raw write has landed. Segment 2\ *k* + 1 waits in a register.
* Cycle *t*\ :sub:`0` + 2\ *k* + 2: the read data and the waiting sum are
  added into the write-data register.
* Cycle *t*\ :sub:`0` + 2\ *k* + 3: write-back of partial *k*.

Raw writes fall on even and write-backs on odd cycles, fold reads on odd and
search reads on even cycles, across the slot boundary too. The search reads
the eight partials of the half that the previous active slot filled, during
the 16 cycles after that slot, so the half being folded is never the half
being read. A half is read only after a full active slot has filled it, so
start-up contents and idle slots never reach the search.

Frequency search and peak lists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row's search takes one partial every two cycles and accumulates all
eight bins of both pilots, so the transform is done when the last partial is
in. The magnitudes and the best bin are then found over the next cycles, and
the row gives one candidate for each pilot every 16 cycles. The rows are one
cycle apart, and the peak lists take one candidate a cycle in the order row 0
to 3, pilot A then B, so the eight candidates of a group never meet.

Inserting into a sorted list of four compares the new magnitude with all four
entries, selects the place and shifts the rest, in one cycle. Candidates of
one list can arrive in consecutive cycles, so this loop cannot be pipelined.
The peak-list registers are clocked late by the skew schedule to give the
compare more of the cycle.

Stamps
~~~~~~

Each accepted beat stores the newest snapshot that the core held in the
cycle in which it was accepted, with its valid bit, in place *n* mod 16 of
its channel. A pilot A candidate takes the stored stamp of its last sample
as it enters its list, and the stamp then moves with the entry: the stamp
store repeats every insertion and every closed hole of the four pilot A
lists one cycle after the list. A declared pair latches the stamp of the
entry that the estimator paired, so the stamp does not depend on how long
after the acceptance the pair is declared.

A candidate enters its list at most 11 samples of its channel after its last
sample: three more samples complete its group, and from the acceptance of
the group's last sample to the list the table below gives about 140 cycles,
in which at most eight more samples arrive. The 16 places are therefore
never written again before they are read. An assertion checks this in every
bench run, where the largest distance seen is 10 samples.

Latency
~~~~~~~

The worst case of the interface's 400-cycle bound, in cycles, for the later
pilot's last sample at 4\ *m* + 2, confirmed by the group ending at
4\ *m* + 7:

============================================  ======
Step                                          Cycles
============================================  ======
five more samples at one every 16 cycles          80
held write of the last one                        16
wait for the channel's slot                       64
16 segments                                       16
history read, window, template                     3
adder tree and row skew                            8
fold of the last partial                           3
search reads of eight partials                    16
transform, magnitudes, best bin                   12
peak list, eight candidates                        9
evaluation and estimate register                   6
total                                            233
============================================  ======

Unit boundaries
---------------

Every unit has ``clk`` and an active-high synchronous ``rst`` of its
domain. Buses carry channel *c* at bits [*c*\ W +: W] where a unit has one
value a channel. Data of a sample is {I, Q}.

=================  ===============================  =======  ======================================
Unit               Signal                           Width    Meaning
=================  ===============================  =======  ======================================
smp_ingress out    beat_valid                       1        an accepted beat, two edges after the port
                   beat_chan                        2
                   beat_sample                      16       {I, Q}
                   beat_index                       16       the channel's sample index
history in         beat_*                                    from ingress
history in         rd_valid, rd_chan, rd_word       1,2,7    read word rd_word and rd_word + 1 of rd_chan
history out        rd_lo, rd_hi                     256      the two words, the cycle after rd_valid
history out        written_next                     4x16     index of each channel's next sample to write
history out        wrapped                          4        the channel's index has wrapped since reset
slot_control out   tmpl_rd_valid, tmpl_rd_addr      1, 8     template read, one cycle after the history read
slot_control out   tok_valid, tok_chan, tok_group   1,2,14   segment token of an active slot
                   tok_seg, tok_ok                  4, 4     segment; row r's hypothesis gives a candidate
corr_array out     sum_valid[r], sum_chan[r]        1, 2     row r's segment sum, one cycle after row r-1
                   sum_group[r], sum_seg[r]         14, 4
                   sum_ok[r]                        1
                   sum_data[r]                      56       {B im, B re, A im, A re}, 14 bits each
seg_accum out      part_valid, part_k               1, 3     one partial every two cycles
                   part_data                        64       {B im, B re, A im, A re}, 16 bits each
                   part_chan, part_index, part_ok   2,16,1   the hypothesis (row r ends at 4m + r)
freq_search out    cand_valid                       1        once a hypothesis, also when cand_ok is 0
                   cand_chan, cand_index, cand_ok   2,16,1
                   cand_a_mag, cand_a_bin           18, 3
                   cand_b_mag, cand_b_bin           18, 3
estimator out      est_valid, est_data              1, 48    the east port, registered
                   states                           8        channel c's state at bits 2c+1:2c
                   rec_valid, rec_chan, rec_index   1,2,6    record the stamp of pilot A's last sample
peak_list out      move_insert, move_close          4, 4     a pilot A list inserted or closed a hole, a cycle late
                   move_stays, move_hole            4x4,4x3  the list's compare and hole flags of that cycle
                   move_chan, move_index            2, 6     the inserted candidate
estimator out      rec_entry                        2        the pilot A list entry of the recorded pair
stamp_store out    stamp_value, stamp_ok            4x64,4   each channel's latest stamp
time_sync out      snap_new, snap_value, snap_ok    1,64,1   a new snapshot (core clock); current validity
core_config out    run, frame_len, thr_search       1,16,16
                   thr_lock, check_count            16, 3
                   flywheel_count, slip, pilot_sel  3,4,16
                   tmpl_wr_valid, tmpl_wr_addr      1, 8
                   tmpl_wr_data                     128
ring_node out      reg_rd, reg_wr, reg_addr         1,1,12   register access, one ring cycle
                   reg_wdata                        16
ring_node in       reg_rdata                        16       same cycle as reg_rd
ring_node out      tmpl_valid, tmpl_addr            1, 8     a complete template packet
                   tmpl_data                        128
=================  ===============================  =======  ======================================

The ring and core transfer configuration and template words by a four-phase
request and acknowledge, and status snapshots the other way.

=============  =====  ======  ===================================================
Signal         Width  Driver  Meaning
=============  =====  ======  ===================================================
cfg_req        1      ring    a transfer is pending
cfg_payload    137    ring    [136] 1 template, 0 configuration; [135:128] template address; [127:0] data
cfg_ack        1      core    the core has taken the payload
cfg_result     1      core    1 taken, 0 refused (template with ``run`` = 1); stable while cfg_ack is 1
sts_req        1      core    a status snapshot is pending
sts_payload    271    core    [0] run, [1] configuration loaded, [2] station time valid,
                              [10:3] states, [14:11] stamp valid, [270:15] four stamps, channel 0 lowest
sts_ack        1      ring    the ring has taken the snapshot
core_in_reset  1      core    the core is in reset (a level, through one sync_cell)
=============  =====  ======  ===================================================

Configuration data in cfg_payload: bit 0 ``run``, bits 31:16 FRAME_LEN, 47:32
THR_SEARCH, 63:48 THR_LOCK, 79:64 SCLF, 95:80 PILOT_SEL.

A sender loads its payload register only while request and acknowledge are
both low, one cycle of its clock before it raises the request, and holds it
until it sees the acknowledge. Its reset lowers the request and leaves the
payload as it is. The receiver takes the payload when its synchronised
request is high and its acknowledge low, then raises the acknowledge, and
lowers it when the request has fallen. A transfer is done when the sender
has seen the acknowledge rise and fall. While the core is in reset its
acknowledge is low, so a pending template write waits and is taken after the
reset.

A core reset can drop sts_req before the ring has taken the payload, and the
ring's synchroniser still shows the request for up to three ring cycles
(24 ns). The core therefore loads no status payload while it is in reset
and for 64 core cycles (58 ns) after the reset, and the ring never takes a
payload that is changing. The core's reset level crosses to the ring
through a ``sync_cell`` of its own. While the ring sees it, the ring takes
no status and its STATUS, STAMP and STAMP_VALID read the core's reset state
(``run`` 0, configuration not loaded, station time invalid, every channel in
search, every stamp 0 and invalid), and it starts no configuration
transfer, so a template write staged during the reset goes first when the
reset ends. The core's first status after the reset has the
configuration-loaded bit clear, and the ring then sends the configuration.

A ring reset clears the ring's transfer, except a template write that
waits for a core in reset: the core has not taken it, so the ring keeps it
and sends it when both resets have ended. A template transfer is kept only
while its request is high and the payload's template bit agrees. A
template word staged while the ring saw the core in reset is kept until it
is sent, also after the core's reset has ended, when a ring reset begins
while a transfer is armed, requested or free. Such a word waits behind a
configuration transfer that started in the 24 ns before the ring saw the
core reset. The ring reset drops that configuration transfer, the core
asks for the configuration after its reset, and the staged word goes
first. No transfer starts during the ring reset. A ring reset that takes
effect in the last three core cycles of the core reset drops the request
too late for the core's synchroniser, and the core then takes that
configuration first. The conditions limit what power-up can keep,
because at power-up both resets are low together and the ring starts from
whatever state it powered up with. The ring can then send one template
write of undefined contents after power-up, whichever reset ends first,
but never a configuration and never a request that no acknowledge
answers. The template memory is undefined after power-up until the
templates are loaded, so the write changes nothing that is defined.

Each receiver takes the payload at most four of its own cycles after the
request rose, and the payload cannot change until the acknowledge has
crossed back or, after a dropped request, until the 58 ns have passed, so
the payload paths are bounded by set_max_delay and need no synchroniser of
their own.

Station time crosses as a held 64-bit snapshot with a valid bit and a toggle.
The time side loads the snapshot from ``time_in_value`` and flips the toggle
every fourth time_clk cycle. Its reset clears snapshot and valid bit at the
first edge and flips the toggle there if the snapshot was valid, so that the
core takes the invalid snapshot at once instead of after its 64-cycle
timeout. Later reset edges clear the toggle. The
core takes the snapshot three core cycles after it sees the toggle change,
long before the next change 40 ns later. During a core reset the core
follows the toggle without taking a snapshot, so a toggle that changed
during the reset is not taken at a random moment afterwards.

Memories
--------

=============  ======================  =====  ==============  ===========================================
Bank           Macro                   Count  Size (um)       Use
=============  ======================  =====  ==============  ===========================================
history        ``fakeram7_64x256``     8      33.25 x 46.80   a channel's ring of 128 words of 16 samples,
                                                              even words in one bank and odd in the other
template       ``fakeram_256x128``     1      16.72 x 84.00   16 pilot pairs of 16 segments
accumulator    ``fakeregfile_128x64``  4      8.36 x 33.60    two halves of eight partials for each row
delay          ``fakeram7_256x32``     4      8.36 x 42.00    beat *k* in bank *k* mod 4: {valid, channel,
                                                              I, Q, 12-bit entry cycle}
=============  ======================  =====  ==============  ===========================================

Macro area is 16,381 um2. Every macro's pins lie on its west edge on M4. The
kit's views have one typical timing view (clock to output 218 ps, setup and
hold 50 ps), so sign-off derates them by 10% and every figure that rests on
them is an estimate. The kit ships a stub or a wrong model for some of them,
so the project has its own behavioural model of each at the kit's pin names
(rtl/models). In those models a read updates the read data after the clock
edge and a write leaves it unknown, so the design uses read data only in the
cycle after a read.

Clocks, resets and modes
------------------------

=========  ============  ==================  ==========================================
Clock      Period        Relation            Domain
=========  ============  ==================  ==========================================
core_clk   0.909 ns      own                 everything but the ring and time units
ring_clk   8 ns          asynchronous        ``ring_node``, ``ring_regs``
time_clk   10 ns         asynchronous        time side of ``time_sync``
scan_clk   5 ns          shift mode only     every register, through one ``clock_mux`` a domain
=========  ============  ==================  ==========================================

Setup uncertainty is 3% of each period (27.3 ps on core_clk) and hold
uncertainty 8 ps. The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0)
and ``shift`` (``test_mode`` = 1), each with its own constraint file, each
timed at SS, TT and FF with 5% OCV. The shift mode leaves ``scan_en`` free,
so it times both the shift and the capture cycles at scan_clk. ``scan_en``
and every functional port then have the scan ports' budget: 0 to 2 ns
(40% of the scan period) from the mean scan_clk arrival at the registers,
except that the functional inputs hold for 20 ps after it. The chip drives
them from its own registers on scan_clk then, and an ASAP7 flip-flop takes
at least 22 ps from clock to output at FF.

Each domain's reset pin passes through a two-stage ``sync_cell`` and one more
register in ``reset_sync``, so its assertion and release are both synchronous
and timed, and every register of the domain takes it as a synchronous reset.
No ASAP7 scan flip-flop has an asynchronous reset, so none is used. A reset
that reached some registers one cycle before others could otherwise tear a
held payload. In shift mode the resets are held inactive. The registers
then hold shifted and captured data, which no functional rule governs, and
the domain may run on it after test mode until its next reset, so every
assertion of the RTL is off from test mode until that reset
(``checks_off`` of ``reset_sync``).

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east to west, sized for 54%
utilisation: standard-cell area of the scan netlist plus the 16,381 um2 of
macros, over the core area. The floorplan stage takes the synthesized
netlist and counts every flop at the size of the scan flop that replaces it
in the scan stage.

The RTL is frozen at commit 2372539, and with it the outline. Synthesis gives
13,097 um2 of standard cells, and the scan flops add 1,542 um2, so the core
is (14,639 + 16,381) / 0.54 = 57,446 um2. Rounded up to whole rows and to the
M5 pitch, the outline is:

=============  ==============  ==============  ===========
Box            Width (um)      Height (um)     Area (um2)
=============  ==============  ==============  ===========
Core           303.264         189.540         57,481
Die            307.584         193.860         59,628
=============  ==============  ==============  ===========

The core is inset 2.16 um from the die on every side, and the utilisation
of the scan netlist is 53.97%. Later RTL changes need a reason from a
report, a review or a failing test.

Release 1.3 (ECO 2) keeps this outline. Its synthesis gives 14,044 um2 and
its scan flops 1,672 um2 more, so the utilisation of its scan netlist is
(15,715 + 16,381) / 57,481 = 55.84%, within the floorplan check's 54% +/- 2.
The floorplan stage takes the frozen core from ``FLOW_CORE_UM``. The pins
stage places each signal pin where release 1.1's layout has it, from the
table ``flow/pin_table.csv``; left to itself it would place them anew for
the larger netlist, and the chip would have to route both instances again.
Release 1.4 (ECO 3) keeps the same outline and pins at 55.85% (15,723 +
16,381 um2 of scan netlist and macros), and its placement stage moves the
sample inputs' registers beside their pins (``FLOW_PORT_REGISTERS``).

A history tile of two 33.25 um banks and their shared pin channel is 96.4 um
wide, so two tiles and the channel between them fill about 66% of
the 303 um length, near the planned 65%. Two tiles of 46.8 um on the long
edges leave a middle band of 95.9 um for the array, and the delay
columns, 2 x 42.0 um each, fit the 190 um height with room for the pin
channel's halos. Placement buffers, the clock tree and hold repair add about
1,100 um2 of cells by the end of routing, which the outline does not follow.

Data flows west to east, and so does the floorplan.

* History tiles lie along the north edge (channels 0 and 1) and the south
  edge (channels 2 and 3) in the western 65% of the core. The two banks of a
  tile face each other, one mirrored, so that their pin edges share one
  vertical channel that holds the word image, the held write and the read
  registers of that tile.
* The band between the north and south tiles holds the ingress at its west
  end, then the window select and the correlator rows from west to east.
* The template bank stands upright at the east end of the history tiles, its
  pins facing west toward the start of the array.
* The accumulator banks stand beside their rows, and the frequency search,
  peak lists and estimator follow eastward.
* The delay banks stand near the east edge as two columns of two, one column
  mirrored so that both pin edges face a shared channel that holds the
  read-ahead and output registers. A single column would be 168 um tall,
  more than the core.
* The ring node and the station time capture sit under the north pins.

Every macro keeps a halo for pin escape and hold buffers, and no macro is
turned by 90 degrees.

Clock tree and skew schedule
----------------------------

The register tree of core_clk is balanced for at most 80 ps of skew and
350 ps of insertion delay at its unscheduled sinks. The scheduled sinks are
the SRAM clock pins and the peak-list registers.

* The history and template banks and the accumulators' read clocks are
  clocked early, so that their reads reach the window register, the sign
  select and the 16-bit add in time, and their 50 ps hold needs fewer
  buffers.
* The accumulators' write clocks stay on the tree.
* The peak-list registers are clocked late, so that the compare gets more of
  the cycle. The loop through a list gains nothing from an offset and must
  fit the period on its own.

Offsets are made of buffer delay, which about halves from SS to FF, so each
scheduled sink has a planned arrival at SS and at FF, taken from the built
tree. Early offsets are sized for hold at FF and checked for setup at SS. No
offset exceeds 120 ps at either corner, and each achieved arrival must lie
within 15 ps of its plan.

The tree is built of SLVT buffers, and its 347 clock gates are swapped for
their SLVT twins after the tree is built. With LVT cells the far corner of
the 1.6:1 outline was 392 ps from the port at SS on estimated wires (run 8).
LVT leaf buffers alone were tried for power and cost more than they saved,
because the slower clock edge raised the registers' internal power. The
core_clk port has its own SLVT buffer beside the pin, which drives the clock
mux alone.

Each SRAM clock pin hangs from a leaf net of the tree through two buffers,
one beside the tap and one beside the pin, and each leaf net of the peak
lists gets one to three buffers in front of its registers. The clock tree
stage sizes them on estimated wires. After routing, the eco stage gives each
of these buffers the flavour (LVT, RVT or SLVT) that brings its sink nearest
the plan on the extracted wires, unless that would leave hold at the sink's
own data inputs under 5 ps. A flavour keeps the footprint and the pins, so
no wire moves. A late leaf keeps its buffers only where they bring every pin
nearer the plan than the bare leaf does.

The schedule is the file ``flow/skew_schedule.csv``, which the clock tree
stage reads. Offsets count from the mean arrival of the unscheduled core_clk
registers. They were taken from the slacks of the first built tree (run 4),
with each SRAM clock pin read on its nearest leaf net.

=================  ========  ===========  =================================================
Sinks              Role      SS / FF ps   Reason
=================  ========  ===========  =================================================
history banks      early     -42 / -25    write-data hold at FF was -17 ps on the tree
template bank      early     -70 / -50    the read to the row-0 sign select had 5 ps
accumulator read   early     -58 / -40    the read to the 16-bit add had 40 ps
accumulator write  on tree   0 / 0        its write-data hold is left to hold repair
delay banks        early     -42 / -30    hold at FF was -18 ps, with 300 ps of setup
peak lists         late      +20 / +12    paths into the lists had 70 ps, out 13.5 ps
=================  ========  ===========  =================================================

The compare, select and shift of a list runs from list register to list
register, so it gains nothing from the late clock. The offset only moves
slack from the paths that leave the lists to those that enter them, so it
is kept small.

Power
-----

Signals use M1 to M7. M8 and M9 carry the power mesh and the block's supply
pins. M1 and M2 carry the rails, and M5 straps cross the macros' M4 supply
pins. Static IR drop is at most 2% on each rail, with 2.5 mW for each
history, template and accumulator bank and 0.5 mW for each delay bank, on
abstract models.

===========  ===========  ===========  ==========================================
Layer        Width (um)   Pitch (um)   Use
===========  ===========  ===========  ==========================================
M1, M2       0.018        0.54         rails along the rows
M5           0.12         5.4          straps across the rows; 2.7 over macros
M6           0.288        5.4          straps along the rows
M7           0.544        10.8         straps centred under the M9 strap of the
                                       same net
M8           1.6          10.8         straps along the rows
M9           1.6          10.8         the block's supply pins
===========  ===========  ===========  ==========================================

Every M9 strap is a supply pin, and the chip's grid is expected to feed the
block over all of them. The drop inside the block is then the block's share
of the 2% limit, and the chip's own drop to the M9 straps comes on top of
it. The accumulator banks draw 2.5 mW each on 8.4 x 33.6 um and set the
worst drop.

Synthesis maps the registers to LVT and the logic to RVT, with SLVT where
a path needs it, and the repairs add LVT and SLVT cells. On the extracted
wires the eco stage then gives a register its RVT twin where its output
keeps 45 ps of setup slack at every corner, and a logic cell where it keeps
100 ps, and an SLVT logic cell that misses that goes LVT where it keeps
50 ps. Cells that drive a clock net keep their flavour. Swaps are then
taken back until setup keeps 30 ps, one a round on each path under that
floor, a logic cell before a register. An RVT register draws less power at
its clock pin, which switches every cycle. In run 33 the standard cells drew
50.05 mW at TT on the workload, of which the registers drew 23.5 mW and the
clock tree 9.9 mW (estimates, ``make power-groups``). In release 1.3 (run 53)
they drew 51.17 mW, of which the registers drew 25.1 mW and the clock tree
9.6 mW (``make r13-power-groups``).

Test
----

Full scan uses 16 chains. No chain crosses a clock domain: the ring and
time domains have one chain each, and the core's 14 chains are balanced
within one flip-flop: 1,433 or 1,434 flops in release 1.1, and 1,560 or
1,561 in release 1.3, whose stamp store adds about 1,800 flops. In release
1.2, chains 2, 3, 4, 6, 7 and 9 each carried twelve of ECO 1's new flops. No chain ends on a synchroniser's first stage. Every
clock gate is an ICG behind ``clock_gate`` with its test enable on
``scan_en``. In shift mode every domain runs on ``scan_clk`` through its
``clock_mux``.

The chains are stitched by location after the first placement, which sets
each chain's flops, and stitched again in the clock tree stage, once the
tree is built. Each chain then runs from its latest leaf group to its
earliest. The flops on one leaf net form a group, and the next group is the
nearest of those whose mean arrival at FF lies within 3 ps of the latest
group left. A hop therefore reaches a flop whose group is clocked at most
3 ps later than its own, and mostly one on the same leaf net, where the
timer credits the whole common path. Such a hop meets hold with the flop's own clock to
output, so no lockup latch is needed. The order costs wire: the chains of
run 33 are 41% longer than the stitch by location left them.

Hand-off
--------

``make handoff`` builds the layout from the committed files and collects
the hand-off views in ``build/handoff``. It lists what it collected and stops
when a view is missing or empty.

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
``fsync.odb``                       the routed database of the final stage
``fsync.gds``                       the routed layout, with the kit's cells; the SRAMs are
                                    empty cells that carry their LEF names
``fsync.lef``                       the abstract, with supply pins on the M9 straps
``fsync_ss.lib``, ``_tt``, ``_ff``  timing views at SS, TT and FF, each written in a session
                                    with that corner's libraries alone, from constraints
                                    without a driving cell on the inputs
``fsync.v``                         the final netlist
``fsync.spef``                      the extracted parasitics; one set of rules serves every
                                    corner
``func.sdc``, ``shift.sdc``         the constraints of both modes as written, which need the
                                    sign-off command's port budget helper
``fsync.func.sdc``, ``.shift.sdc``  the same constraints as the timer holds them on the routed
                                    layout, with the budgets counted from the tree
``skew_schedule.csv``               the planned arrivals
``schedule_achieved.csv``           each scheduled sink's planned and achieved arrival at SS
                                    and FF, from ``make check-schedule``
``check_schedule.log``              that check's report
==================================  ==========================================================

Offsets count from the mean arrival of the unscheduled core_clk registers,
316.6 ps at SS and 207.6 ps at FF. The achieved arrivals below come from run
33, on the routed and trimmed layout with extracted parasitics, and were
printed by ``make schedule-table``. The worst sink is a peak-list register
12.3 ps from its plan at SS, and the worst SRAM clock pin is 7.8 ps from
its plan (history tile 2's even bank at FF). Arrivals that involve the
SRAMs' clock pins rest on the typical-only SRAM views and are estimates. In release 1.3 (run 53) every
scheduled sink lies within 8.4 ps of its plan, the worst a history bank at
FF and the worst peak-list register 5.7 ps; ``make r13-schedule-table``
prints its table, and ``build/handoff/1.3`` holds it as
``schedule_achieved.csv``.

=================================================  =======  =============  =======  =============
Sink                                               Plan SS  Achieved SS    Plan FF  Achieved FF
=================================================  =======  =============  =======  =============
``u_history.g_tile[0].u_tile.u_even.u_macro/clk``  -42      -41.9          -25      -29.7
``u_history.g_tile[0].u_tile.u_odd.u_macro/clk``   -42      -41.4          -25      -25.9
``u_history.g_tile[1].u_tile.u_even.u_macro/clk``  -42      -39.3          -25      -30.0
``u_history.g_tile[1].u_tile.u_odd.u_macro/clk``   -42      -38.2          -25      -28.1
``u_history.g_tile[2].u_tile.u_even.u_macro/clk``  -42      -41.6          -25      -32.8
``u_history.g_tile[2].u_tile.u_odd.u_macro/clk``   -42      -37.7          -25      -25.8
``u_history.g_tile[3].u_tile.u_even.u_macro/clk``  -42      -42.2          -25      -29.5
``u_history.g_tile[3].u_tile.u_odd.u_macro/clk``   -42      -41.4          -25      -32.5
``u_template.u_macro/clk``                         -70      -71.0          -50      -49.6
``g_row[0].u_accum.u_bank.u_macro/rclk``           -58      -61.5          -40      -41.9
``g_row[1].u_accum.u_bank.u_macro/rclk``           -58      -60.9          -40      -41.6
``g_row[2].u_accum.u_bank.u_macro/rclk``           -58      -58.5          -40      -41.2
``g_row[3].u_accum.u_bank.u_macro/rclk``           -58      -55.4          -40      -43.4
``g_row[0].u_accum.u_bank.u_macro/wclk``           +0       +1.3           +0       -2.3
``g_row[1].u_accum.u_bank.u_macro/wclk``           +0       +3.7           +0       -3.0
``g_row[2].u_accum.u_bank.u_macro/wclk``           +0       +5.5           +0       -3.3
``g_row[3].u_accum.u_bank.u_macro/wclk``           +0       -2.1           +0       -3.7
``u_delay_line.g_bank[0].u_sram.u_macro/clk``      -42      -41.2          -30      -32.7
``u_delay_line.g_bank[1].u_sram.u_macro/clk``      -42      -37.6          -30      -30.9
``u_delay_line.g_bank[2].u_sram.u_macro/clk``      -42      -36.3          -30      -31.9
``u_delay_line.g_bank[3].u_sram.u_macro/clk``      -42      -46.0          -30      -34.7
peaks registers (1462)                             +20      +7.7 to +24.9  +12      +4.0 to +15.9
=================================================  =======  =============  =======  =============

ECO 1: the flywheel estimate's magnitude (release 1.2)
-------------------------------------------------------

What changes. A flywheel estimate carries in bits 17:0 the magnitude of the
channel's last declared pair that gave an estimate, where release 1.1 sends
0, so that a tracker downstream can weigh a coasted frame like the frame
that set it. That pair is the one whose bin and delay the flywheel estimate
already repeats: the pair that last set *E*, including the step from search
straight to lock when CHECK_COUNT is 1 or less (the interface's Estimates
section). The estimate word keeps its width, fields, order and latency, and
the estimates of declared pairs are unchanged. No clock, reset, port,
memory or timing exception is added.

Names. The estimator keeps ``last_mag[c]`` (18 bits for each channel *c*,
72 core_clk registers ``u_estimator.last_mag[c][b]``) beside ``last_bin``
and ``last_delay``. All three are written under the same condition, an
estimate of a declared pair (``pair_estimate`` on a valid evaluation), and
none is reset; the flywheel branch of the estimate word reads
``last_mag[track_chan]``, the kept magnitude of the evaluated channel, where
release 1.1 put 18 zeros. Of release 1.1's registers only
``u_estimator.est_data[17:0]`` change their next state, and only in a cycle
that loads a flywheel estimate; the 72 registers are new.

Release 1.2 made this change on release 1.1's routed database, with the
patches and the database script of ``eco/1_flywheel_magnitude/``
(``make eco1`` at commit faaaf85, ``runs/r14_eco1.rst``). Release 1.3 keeps
the change and lays it out anew with ECO 2, so the database script is no
longer run; the patches of the RTL, the model, the bench and the cases are
applied to ECO 2's copy.

ECO 2: stamps and transfers across resets (release 1.3)
--------------------------------------------------------

What changes. A stamp is the snapshot held when pilot A's last sample was
accepted, however late the pair is declared (Stamps above). During a core
reset the ring shows the core's reset state in STATUS, STAMP and
STAMP_VALID from 1 us into the reset, the core's status payload never
changes while the ring can take it, a configuration transfer never starts
while the ring sees the core in reset, and a ring reset keeps a template
transfer that waits for a core in reset (Unit boundaries above, and the
interface's Resets and Order of meeting requests). The ports, the estimate
word, the registers' addresses and fields, the clocks, the modes and the
port budgets are unchanged.

Names. ``stamp_store`` holds ``sample_stamp`` (64 places of 65 bits, one
per channel and sample index mod 16, each behind its clock gate),
``entry_stamp`` and ``entry_index`` (one per pilot A list entry) and
``newest_value``; the snapshot table and the sample tags of release 1.2
are gone. ``peak_list`` gives ``move_insert``, ``move_close``,
``move_stays``, ``move_hole``, ``move_chan`` and ``move_index``, and the
estimator gives ``rec_entry``. ``core_config`` holds ``quiet`` (the 64-cycle
count) and ``core_in_reset``, and ``ring_regs`` synchronises the latter
into ``core_held`` and keeps a transfer by ``template_kept``.

Why a new layout. The stamp store grows from about 3,600 to about 5,400
registers and its read paths change throughout, far beyond what a patch of
a routed database carries with its released cells in place. The sources
stay patches of release 1.1's, because the bench and the released cases
are locked: ``make eco2-copy`` copies the sources to ``build/eco2/``,
applies ECO 1's four patches and ECO 2's patches of the RTL, the bench's
case folder and the functional constraints' comments, and the release's
flow and checks lay the copy out in ``build/eco2/flow/`` (``make eco2``).
The flow keeps the core of the RTL freeze, which ``FLOW_CORE_UM`` gives the
floorplan stage, so the utilisation of the larger scan netlist rises from
53.97% to 55.84%. ``signoff/fsync_eco2.toml`` (name ``fsync_eco2``) signs
it off with the block's limits, which ``signoff/fsync_eco2.limits.toml``
includes from the locked ``signoff/fsync.limits.toml``. Five wrong
versions of the mends stand in it as faults.

Its own runs. The four cases of the mends stand as an extra bench beside
the twelve runs of the bench (``tests/README.rst``). ``make eco2-cases``
runs them on the copy, and ``make eco2-cases-1.2`` on release 1.2's RTL,
where each of them fails. The targets and files named in this section
build release 1.3 at commit b7377aa. Release 1.4 applies the same patches
in ``make eco3-copy`` and runs these cases in ``make eco3-cases``.

ECO 3: template writes, the stamp copy and test mode (release 1.4)
-------------------------------------------------------------------

What changes. A ring reset that begins while the ring sees the core in
reset keeps a template word staged behind a transfer, and the core takes it
after both resets (Unit boundaries above, and the interface's Resets and
Order of meeting requests). Words 1 to 3 of STAMP return the copy that
word 0 took, whatever core resets come between the reads. The assertions
of the RTL are off from test mode until their domain's next reset. The
registers, ports, estimate word, clocks, modes and port budgets are
unchanged, and so are the cells of the last part: synthesis gives the same
netlist with and without it.

Names. ``ring_regs`` holds ``template_staged``, ``staged_held`` (a word
staged while the ring saw the core in reset, until it is sent) and
``staged_kept``, and resets ``stamp_copy`` with the ring reset alone. ``reset_sync`` gives each
domain ``checks_off``, from a register that only assertions read, so
synthesis removes it. Every module with assertions takes ``checks_off``.

Why a new layout. The placement stage moves the sample inputs' registers
beside their pins (``FLOW_PORT_REGISTERS`` = ``smp_in_*``). Release 1.3's
timing-driven placement had pulled ``port_chan[1]`` and ``port_valid`` 104
and 124 um into the core, towards their loads, which cut the margin of the
sample inputs at SS to 221.5 ps. The move changes the placement and the
clock tree of the west edge, so release 1.4 is laid out anew from the
patched copy, like release 1.3, with the same core (``FLOW_CORE_UM``) and
release 1.1's pins (``FLOW_PIN_TABLE``). The new tree left more late
leaves of the peak lists without an offset buffer, and its mean rose after
them, so the eco stage trims such a leaf by the flavour of its driver
(``FLOW_LEAF_TRIM``). ``make eco3-copy`` copies the
sources to ``build/eco3/``, applies ECO 1's and ECO 2's patches and then
ECO 3's patches of the RTL and the bench's case folder, and ``make eco3``
lays the copy out in ``build/eco3/flow/``. ``signoff/fsync_eco3.toml``
(name ``fsync_eco3``) signs it off with the block's limits, which
``signoff/fsync_eco3.limits.toml`` includes from the locked
``signoff/fsync.limits.toml``. Nine wrong versions of the mends of ECO 2
and ECO 3 stand in it as faults.

Its own runs. ``staged_template`` and ``copy_reset`` join the four runs of
ECO 2 as an extra bench (``tests/README.rst``), and ``make eco3-cases``
runs all six on the copy. ``make check-test-mode`` runs the test mode
testbench. ``make eco3-cases-1.3`` and ``make check-test-mode-1.3`` run the
new and changed runs and the test mode testbench on release 1.3's RTL,
where each of them fails.
