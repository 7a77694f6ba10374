Interface
=========

Sussexite-FSYNC (``fsync``) takes four interleaved telemetry channels on one
sample stream, passes every sample on unchanged exactly 4,096 core cycles
later, and reports for each channel the frame timing, coarse frequency and
differential delay of the two pilots that arrive in every frame. This page
gives what you see at the ports and in the registers, fully enough to build a
checker from. The plan of the block is in the specification.

Ports
-----

All core_clk ports are sampled and driven on the rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Side
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - core clock, 1.1 GHz (0.909 ns)
   * - ``ring_clk``
     - 1
     - in
     -
     - north
     - register ring clock, 125 MHz, asynchronous to core_clk
   * - ``time_clk``
     - 1
     - in
     -
     - north
     - station time clock, 100 MHz, asynchronous to core_clk
   * - ``core_rst_n``, ``ring_rst_n``, ``time_rst_n``
     - 1 each
     - in
     - async
     - north
     - active-low reset of each domain
   * - ``smp_in_valid``
     - 1
     - in
     - core_clk
     - west
     - a sample beat is present
   * - ``smp_in_chan``
     - 2
     - in
     - core_clk
     - west
     - channel number of the beat
   * - ``smp_in_i``, ``smp_in_q``
     - 8 each
     - in
     - core_clk
     - west
     - in-phase and quadrature sample, two's complement
   * - ``smp_out_valid``, ``smp_out_chan``, ``smp_out_i``, ``smp_out_q``
     - 1, 2, 8, 8
     - out
     - core_clk
     - east
     - the input beat, exactly 4,096 cycles later
   * - ``est_valid``
     - 1
     - out
     - core_clk
     - east
     - one-cycle strobe of an estimate
   * - ``est_data``
     - 48
     - out
     - core_clk
     - east
     - the estimate word
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 16
     - in
     - ring_clk
     - north
     - register ring input beat
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 16
     - out
     - ring_clk
     - north
     - register ring output beat
   * - ``time_in_value``
     - 64
     - in
     - time_clk
     - north
     - station time, a new value every time_clk cycle
   * - ``scan_clk``
     - 1
     - in
     -
     - south
     - scan shift clock, 200 MHz
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - 1 selects scan_clk for every domain and holds the resets inactive
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - south
     - 1 shifts the chains, 0 captures; settles within one scan_clk period
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - scan_clk
     - south
     - scan chain ends (``scan_out`` is low until the chains are stitched)

In functional use ``test_mode`` and ``scan_en`` are held low.

Sample stream
-------------

A beat is taken on every rising edge of core_clk at which ``smp_in_valid`` is
high. The sender must keep two rules:

* at most one beat in any four consecutive cycles, and
* at most one beat of a channel in any 16 consecutive cycles.

Channels may arrive in any order and with gaps. At the full rate the sender
gives one beat every four cycles in channel rotation, which is four channels of
68.75 MS/s at 1.1 GHz. No stall exists: the block keeps up with every stream
that keeps the rules. A beat that breaks them is not defined.

Each channel's beats are numbered from 0 after a core reset. This is the
channel's sample index, 16 bits wide, wrapping at 65,536.

Delayed samples
~~~~~~~~~~~~~~~

Every accepted beat leaves at the east port with its channel, I and Q
unchanged. If the block sampled ``smp_in_valid`` high at rising edge *k*, the
neighbour samples ``smp_out_valid`` high with that beat at rising edge
*k* + 4,096. ``smp_out_valid`` is low in every other cycle. Beats leave in the
order they arrived.

Pilots and hypotheses
---------------------

Each frame of a channel carries pilot A (from the first antenna) and pilot B
(from the second). A pilot is 256 samples of the template taps described under
`Templates`_. A hypothesis of channel *c* ending at sample index *n* is the
256 samples *n* - 255 to *n*. It is evaluated once against both pilots of the
pilot pair that PILOT_SEL selects for the channel.

A hypothesis gives a candidate only when all its samples were accepted since
the last core reset (*n* >= 255, or the channel's index has wrapped since
reset) and the correlator was running (``run`` = 1) when it was evaluated.

Correlation
~~~~~~~~~~~

A template tap *t* = *a* + j\ *b* has a real and an imaginary part, each
-1, 0 or +1. Sample *x* = *I* + j\ *Q* times the conjugate of the tap is
(*aI* + *bQ*) + j(*aQ* - *bI*).

For segment *s* (0 to 15) of a hypothesis ending at *n*, the segment sum is
the sum over *k* = 0 to 15 of sample *n* - 255 + 16\ *s* + *k* times the
conjugate of tap *k* of segment *s*. Each component is a 14-bit signed value
and never overflows.

The partial sum *P*\ :sub:`k` (*k* = 0 to 7) is segment 2\ *k* plus segment
2\ *k* + 1, exact in 16 bits.

Frequency search
~~~~~~~~~~~~~~~~

For each pilot the eight partials are transformed into eight bins:

    *X*\ :sub:`b` = sum over *k* = 0 to 7 of rot(*P*\ :sub:`k`, (*b* x *k*) mod 8)

where rot(*x* + j\ *y*, *m*) multiplies by e\ :sup:`-j pi m / 4` with the
exact integer rounding below. Let *u* = floor(181 (*x* + *y*) / 256) and
*v* = floor(181 (*x* - *y*) / 256).

.. list-table::
   :header-rows: 1

   * - *m*
     - real part
     - imaginary part
   * - 0
     - *x*
     - *y*
   * - 1
     - *u*
     - -*v*
   * - 2
     - *y*
     - -*x*
   * - 3
     - -*v*
     - -*u*
   * - 4
     - -*x*
     - -*y*
   * - 5
     - -*u*
     - *v*
   * - 6
     - -*y*
     - *x*
   * - 7
     - *v*
     - *u*

Each bin's components fit in 20 bits. Its magnitude estimate is
max(\|re\|, \|im\|) + floor(min(\|re\|, \|im\|) / 2), an 18-bit unsigned
value. The candidate of a pilot is the bin with the largest magnitude, the
lowest bin number winning a tie. A candidate carries the channel, the pilot,
the hypothesis's last sample index *n*, the magnitude and the bin.

Bin *b* stands for a carrier offset of *b*/8 of a turn every 32 samples, bins
4 to 7 being the negative offsets -4/8 to -1/8.

Peak lists
~~~~~~~~~~

Each channel has one list per pilot of at most four candidates, in order of
decreasing magnitude. Candidates of one group arrive in order of increasing
index. A candidate is inserted after every entry whose magnitude is equal or
greater, and the entry pushed beyond the fourth place is dropped. A candidate
that would land beyond the fourth place is dropped.

A candidate is also dropped while the channel's hold-off is active and
(*n* - *L*) mod 65,536 <= 40, where *L* is the later index of the last
declared pair.

Evaluation and pairing
~~~~~~~~~~~~~~~~~~~~~~

The hypotheses of a channel are evaluated in groups of four, ending at
4\ *m* to 4\ *m* + 3, in order. After all candidates of a group have entered
the lists, the channel is evaluated with *N* = 4\ *m* + 3, its newest
hypothesis, in these steps:

1. Expire. Remove every entry with (*N* - *n*) mod 65,536 > 40, keeping the
   order of the rest. End the hold-off if (*N* - *L*) mod 65,536 > 40.
2. Pair. With the threshold *T* = 4 x THR_SEARCH in search and check and
   *T* = 4 x THR_LOCK in lock and flywheel, go through the pilot A entries in
   list order and, for each, the pilot B entries in list order. The first pair
   (A\ :sub:`i`, B\ :sub:`j`) in which both magnitudes are at least *T*, the
   signed 16-bit difference *d* = *n*\ :sub:`B` - *n*\ :sub:`A` lies in -32 to
   +32, and (*N* - *n*) mod 65,536 >= 2 for both entries, is declared. Both
   lists of the channel are then emptied and the hold-off starts with *L* the
   later of the two indices.
3. Track. A declared pair has the frame start *f* = *n*\ :sub:`A` - 255 (mod
   65,536), the first sample of pilot A. The state changes as the next table
   gives, where *E* is the expected frame start and "in window" means that
   the signed 16-bit difference *f* - *E* lies within +/-SLIP.
4. Miss. In check, lock and flywheel, a miss occurs when the signed 16-bit
   value *N* - (*E* + 255) exceeds SLIP + 40, with *E* as step 3 left it, so
   an evaluation whose pair sets *E* has no miss. Pilot A of a frame in
   window can no longer be paired by then, because its entry has expired.

.. list-table::
   :header-rows: 1

   * - State
     - Declared pair
     - Miss
   * - search
     - go to check with one hit, or to lock if CHECK_COUNT <= 1; E = f + FRAME_LEN; estimate
     - (not tested)
   * - check
     - in window: one more hit; out of window: restart with one hit; in both, lock if the hits are then at least CHECK_COUNT, misses = 0; E = f + FRAME_LEN; estimate
     - go to search, no estimate
   * - lock
     - in window: stay in lock, misses = 0, E = f + FRAME_LEN, estimate; out of window: ignored
     - misses = 1; if misses > FLYWHEEL_COUNT go to search, else go to flywheel, flywheel estimate, E = E + FRAME_LEN
   * - flywheel
     - in window: go to lock, misses = 0, E = f + FRAME_LEN, estimate; out of window: ignored
     - misses = misses + 1; if misses > FLYWHEEL_COUNT go to search, else flywheel estimate, E = E + FRAME_LEN

An ignored pair still empties the lists and starts the hold-off. One
evaluation gives at most one estimate.

While ``run`` is 0 no group is evaluated. Every channel is then held in search
with empty lists and no hold-off, and the groups that complete meanwhile are
skipped. When ``run`` returns to 1, evaluation starts with the first group
whose four samples all arrive afterwards; a group that straddles the change
may or may not be evaluated.

Estimates
~~~~~~~~~

An estimate is a one-cycle strobe of ``est_valid`` with the word below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 47:46
     - channel
     - channel number
   * - 45:44
     - state
     - state after the evaluation: 0 search, 1 check, 2 lock, 3 flywheel
   * - 43:41
     - bin
     - coarse frequency bin of pilot A's candidate
   * - 40:34
     - delay
     - *n*\ :sub:`B` - *n*\ :sub:`A`, 7-bit two's complement (-32 to +32)
   * - 33:18
     - frame start
     - sample index of pilot A's first sample
   * - 17:0
     - magnitude
     - pilot A's candidate magnitude

A flywheel estimate has state 3, the expected frame start *E* before it
advances, and the bin, delay and magnitude of the channel's last declared
pair that gave an estimate: the pair that last set *E* to *f* + FRAME_LEN,
with the values that its own estimate carried (pilot A's bin and magnitude).
In search that is every declared pair, in check every pair in window or
not, and in lock and flywheel a pair in window. It includes the pair that
takes a channel from search straight to lock when CHECK_COUNT <= 1. A pair
that lock or flywheel ignores changes none of the three. Release 1.1 sent
magnitude 0 in a flywheel estimate; release 1.2 sends the magnitude (ECO 1
in the specification).

State 3 alone marks a coasted frame. The kept values are repeated as the
pair gave them: they are not tested against the current thresholds, and a
change of PILOT_SEL does not change them. They are not reset either, and
they are never read before they are written, because a core reset or
``run`` = 0 puts the channel in search, and it reaches flywheel only from
lock, which it enters only with a declared pair that writes all three.
Estimates are therefore defined from the end of the first core reset after
power-up or after test mode.

Only declared pairs give estimates of states 0 to 2; the search state
appears in no estimate, because a pair always leaves search.

Every estimate is sampled high at most 400 cycles after the edge that
accepted sample *N* of its evaluation, at any sample rate. While the
channel's samples arrive every 16 cycles, a declared pair's estimate is also
sampled high at most 400 cycles after the edge that accepted the later
pilot's last sample, unless the threshold kept the pair from an earlier
evaluation. At most one estimate leaves in a cycle,
and a channel's estimates leave in the order of its evaluations. Estimates
of different channels may leave in any order.

Station time stamp
~~~~~~~~~~~~~~~~~~

With each estimate of a declared pair, the block records for the channel the
station time when pilot A's last sample (*n*\ :sub:`A`) was accepted: the
newest station time snapshot that the core held in that cycle. Snapshots are
taken every fourth time_clk cycle, so the stamp lags the true acceptance time
by at most 40 ns plus four core cycles. The stamp is valid if that snapshot
was valid (see `Resets`_). The stamp is read from the registers STAMP and
STAMP_VALID. A flywheel estimate leaves the stamp unchanged.

Templates
---------

The template memory holds 16 pilot pairs of 16 segments. Word address
{*pair*, *segment*} (8 bits) holds 128 bits: pilot A's 16 taps in bits 63:0
and pilot B's in bits 127:64, tap *k* of pilot *p* in bits
64\ *p* + 4\ *k* + 3 to 64\ *p* + 4\ *k*. Of these four bits, bits 1:0 are the
real part and bits 3:2 the imaginary part, each coded 00 = 0, 01 = +1,
11 = -1, 10 = 0.

The template memory is not cleared by any reset. A template word is written
only while the core's active ``run`` is 0 (STATUS bit 0). A template write that
reaches the core while its ``run`` is 1 is refused, leaves the memory
unchanged and sets TMPL_REFUSED.

Register ring
-------------

The ring port passes packets of 16-bit beats. A packet is a header beat
followed at once by its data beats, with ``ring_in_valid`` high on every beat.
A cycle with ``ring_in_valid`` low inside a packet ends it: the addressee
discards an incomplete packet, and other nodes forward what they received.
A template packet cut short is discarded and sets no flag.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - operation: 0 read, 1 write, 2 template write, 3 read response
   * - 13:12
     - hop count
   * - 11:0
     - register address, or the template word address in bits 7:0, bits 11:8
       ignored

.. list-table:: Packets
   :header-rows: 1

   * - Operation
     - Data beats
     - At the addressee
   * - read
     - 1 (any value)
     - leaves as a read response, with the register value in the data beat
   * - write
     - 1
     - writes the register, and the packet is not forwarded
   * - template write
     - 8, bits 15:0 of the template word first
     - starts a template write, and the packet is not forwarded
   * - read response
     - 1
     - forwarded unchanged by every node

A node whose header has a hop count above 0 forwards the packet with the hop
count one lower. The node that receives a hop count of 0 is the addressee.
A read response is forwarded unchanged whatever its hop count, and the
addressee sends it with hop count 0.
``fsync`` holds one node. Each beat leaves two ring_clk cycles after it
arrived (a beat that this node samples at edge *k* is sampled by the next
node at edge *k* + 2), so the order and spacing of forwarded beats are
kept. A packet addressed to this node and not forwarded leaves
``ring_out_valid`` low for its beats.

Registers
~~~~~~~~~

Reads of an address not listed return 0, and writes to it are ignored.
Bits that a row does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CTRL
     - RW
     - 0x0000
     - 0: ``run``
   * - 0x001
     - FRAME_LEN
     - RW
     - 0x0400
     - 15:0: frame length in samples, 512 to 16,384
   * - 0x002
     - THR_SEARCH
     - RW
     - 0x0800
     - 15:0: threshold in search and check, in units of 4
   * - 0x003
     - THR_LOCK
     - RW
     - 0x0400
     - 15:0: threshold in lock and flywheel, in units of 4
   * - 0x004
     - SCLF
     - RW
     - 0x0222
     - 2:0 CHECK_COUNT, 6:4 FLYWHEEL_COUNT, 11:8 SLIP (samples)
   * - 0x005
     - PILOT_SEL
     - RW
     - 0x0000
     - 4\ *c* + 3:4\ *c*: pilot pair of channel *c*
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x0000
     - 0 core ``run``, 1 configuration loaded, 2 TMPL_REFUSED, 3 TMPL_LOST,
       4 station time valid, 15:8 state of channel 3 down to 0, two bits each
   * - 0x010 + 4\ *c* + *w*
     - STAMP
     - RO
     - 0
     - word *w* (0 lowest) of channel *c*'s stamp
   * - 0x020
     - STAMP_VALID
     - RO
     - 0
     - bit *c*: channel *c*'s stamp is valid

Writing STATUS with a 1 in bit 2 or 3 clears that sticky bit. A refusal
sets TMPL_REFUSED within 200 ns of the end of the refused packet while the
core is out of reset, and a loss sets TMPL_LOST when the lost packet ends. A
write that clears the bit in the ring cycle in which a new refusal or loss
sets it leaves it set. The STATUS values of bits 0, 1, 4 and 15:8, STAMP and
STAMP_VALID come from the core and are at most 1 us old.
Reading STAMP word 0 of a channel takes a copy of that channel's stamp, and
words 1 to 3 read from the copy, so a 64-bit stamp read low word first is
never torn.

Configuration
~~~~~~~~~~~~~

The core runs on its own copy of CTRL, FRAME_LEN, THR_SEARCH, THR_LOCK, SCLF
and PILOT_SEL. Every write to one of them, even of an unchanged value, sends
the whole set to the core. The core applies a set at once, so a group that is
being evaluated when it arrives may use old or new values. A write of the
same register during a transfer is sent with the next one, and the last value
written arrives unless a ring reset keeps it from the core (see `Resets`_).
A transfer completes within 200 ns of the write while the core is out of
reset.

The core's ``run`` alone decides whether a template write is taken (STATUS
bit 0 shows it). A template write arrives at the core within 200 ns. One
template write can be pending at a time: a template packet that ends while the
previous template write has not completed is refused, leaves the pending one
unchanged and sets TMPL_LOST. At the full ring rate a template packet takes 72
ns (nine beats), which is more than the transfer, so back-to-back template
packets are all taken while the core is out of reset and no configuration
transfer is under way. After a core reset the ring sends the configuration
again, and a back-to-back load that meets that transfer can lose one packet,
with TMPL_LOST set. Set ``run`` to 0 and wait for STATUS bit 0 to read 0
before you load templates, and read TMPL_LOST after a load.

Resets
------

Each reset is asserted by its pin going low and ends when the pin rises.
Both edges are synchronised to the domain's own clock, which must run. If
the pin is first sampled low at rising edge *k*, the last beat accepted is at
edge *k* + 2. If the pin is first sampled high at edge *k*, the first beat
accepted is at edge *k* + 3. A pin that changes close to an edge may add one
cycle. A port accepts nothing while its domain is in reset: sample beats and
ring beats are then ignored, and the outputs of the domain are sampled low
from edge *k* + 4.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core
     - Beats in flight in the delay line are lost and ``smp_out_valid`` stays
       low until beats that entered after the reset leave. Sample indices
       restart at 0, every channel returns to search with empty lists and no
       hold-off, and the core's configuration returns to the register
       defaults with ``run`` = 0 until the ring sends the register values
       again, which it does without a write within 1 us of the reset's end.
       A template write that the ring had started is completed after the
       reset, never lost or half written. The template memory keeps its
       contents. Every stamp and its valid bit are cleared, and the station
       time reads invalid until the first snapshot after the reset's end
       (within 50 ns). If the ring is in reset when the core's reset ends,
       the ring sends its values within 1 us of its own release. After a
       ring reset during a core reset, the core runs on the ring's values,
       unless the ring reset takes effect in the last three core cycles
       (2.7 ns) of the core reset (see `Order of meeting requests`_).
       From 1 us into the reset until the core's first status after it,
       STATUS, STAMP and STAMP_VALID read the core's reset state, so a
       STAMP word 0 read then copies the reset state. Words 1 to 3 still
       return the copy that word 0 took, also when word 0 was read before
       the reset.
   * - ring
     - Registers return to their defaults and sticky bits clear. The core keeps
       its configuration and runs on, so CTRL may then read 0 while STATUS
       bit 0 reads 1. A transfer that the ring had started still reaches the
       core with the values written before the reset. Register reset values
       are never sent to the core by a ring reset. A template write that
       waits for a core in reset, in its transfer or staged behind another,
       is kept and sent after both resets, and a staged one stays kept
       until it is sent. After power-up the ring may so send one template
       write of undefined contents, into a memory whose contents are
       undefined until the templates are loaded. STAMP and STAMP_VALID
       read 0 until the core's next status, within 1 us. A ring reset that
       takes effect within 200 ns of a configuration write may keep that
       write from the core, which then keeps its earlier values. The ring
       port forwards nothing during the reset.
   * - time
     - Station time snapshots become invalid within 10 core cycles of the
       reset taking effect. Stamps of samples accepted from then on are
       invalid until the first snapshot after the reset, which is valid. The core also
       treats the station time as invalid when no snapshot has arrived for 64
       core cycles. time_clk may stop while time_rst_n is high.

Order of meeting requests
-------------------------

Where two requests can meet on one resource, the outcome is fixed as follows.
None of these is visible at the ports except through the rules above.

.. list-table::
   :header-rows: 1

   * - Resource
     - Meeting
     - Outcome
   * - history bank of a channel
     - a new sample of the channel during the channel's slot, whose reads use
       both banks every cycle
     - the sample's write waits in one register until the slot ends; the next
       sample of that channel is at least 16 cycles away
   * - accumulator bank
     - fold read against search read, raw write against write-back
     - the read port alternates fold and search reads and the write port
       alternates raw writes and write-backs, one access a cycle; no cycle
       reads and writes one address
   * - delay bank
     - read-ahead against a write to the same bank
     - the write goes first and the read is taken in the next free cycle; the
       read-ahead holds enough beats that no beat leaves late
   * - template memory
     - template write against a correlator read
     - cannot meet: a write is taken only with ``run`` = 0, when nothing reads
   * - peak lists
     - candidates of the four rows of a group
     - one candidate a cycle in a fixed order (row 0 to 3, pilot A then B);
       the order of a group's candidates does not change the lists, since
       equal magnitudes keep their order of arrival and indices increase
   * - ring to core transfers
     - configuration against template write
     - a pending template write goes first; configuration follows. No
       configuration transfer starts while the ring sees the core in reset,
       so a template write staged during a core reset reaches the core
       first. The ring sees the reset up to 24 ns after it takes effect. A
       configuration transfer that starts in that time is taken first when
       the reset ends, so a template write staged behind it meets the new
       ``run`` and is refused if that is 1. A ring reset that comes before
       the word is sent keeps the word, also after the core's reset has
       ended. If the ring reset takes effect while the core is in reset,
       it drops that configuration transfer and the core takes the word
       after both resets with ``run`` = 0. If it takes effect in the last
       three core cycles (2.7 ns) of the core reset or later, the core has
       taken or still takes the configuration first, and the word meets
       its ``run`` as above
