Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each row below is a fault that a failing
case showed. The fix is in the specification and the interface description,
and the last column names the test or run that covers it. A cover marked
"open" has not passed yet; the README lists it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With the read clock early and the write through the write-data
       register, the fold of segment 2k+1 reads partial k one edge before the
       raw write of segment 2k lands, and gets the partial of the channel two
       slots earlier.
     - serious
     - Segment 2k+1 waits in a register, so the fold read comes one cycle
       after the raw write. Read and write ports alternate, one access a
       cycle, across slot boundaries too.
     - bench run ``adjacent`` (different pilots on adjacent channels at full
       rate, checked against the model); assertion in ``seg_accum`` that no
       cycle reads and writes one address
   * - R2
     - A time reset alone clears the toggle and the snapshot at one edge. The
       core sees a toggle change and takes station time 0 as valid. On the
       ring side a reset-state payload could arrive as a configuration write.
     - serious
     - The snapshot carries a valid bit cleared by the time reset. Ring and
       core use a four-phase handshake, and a sender's reset lowers its
       request but never changes a held payload. The core marks the time
       invalid after 64 cycles without a snapshot.
     - bench runs ``time_reset`` and ``ring_reset``
   * - R3
     - The ring flips the request for template word 8, and a core reset comes
       before the core has seen it. The ring counts the word as written and
       segment 8 keeps old taps.
     - serious
     - A transfer is done only when the acknowledge has risen and fallen, and
       the core's acknowledge stays low in reset, so the write is taken after
       the reset.
     - bench run ``core_reset`` (reset at several handshake phases, then
       correlation against every word written)
   * - R4
     - After a core reset, idle slots and unwritten history words give the
       search stale partials, and gate simulation starts the memories at
       random values, so false candidates pair into false estimates.
     - serious
     - A busy bit for each accumulator half, set only by a full active slot;
       a hypothesis gives a candidate only when all its samples were written
       since reset.
     - every bench run starts from reset and checks that no estimate comes
       before the first real pair; sign-off's gate simulation from random and
       all-ones starts; bench run ``gaps``
   * - R5
     - Four 256x32 delay banks in one column are 168 um tall, more than the
       core.
     - serious
     - Two columns of two, one mirrored, pin edges facing a shared channel.
     - floorplan script and the floorplan check in CI
   * - R6
     - At the stated rate a fifth or sixth row is idle in one slot of five,
       adds an SRAM and needs a third window word, logic added only to reach
       a size.
     - serious
     - ROWS is fixed at 4, which keeps up exactly (see R12).
     - cell count at the first synthesis, in the run records
   * - R7
     - An offset planned at SS only is about half as large at FF (a history
       bank planned 100 ps early arrives about 53 ps early), 47 ps off a plan
       with a 15 ps bound.
     - minor
     - Each scheduled sink has a planned arrival at SS and at FF, taken from
       the built tree; early offsets are sized for hold at FF.
     - the schedule check at SS and FF (``make check-schedule``) passes on
       the routed and trimmed layout with extracted parasitics, worst 9.8 ps
       from plan (run 17)
   * - R8
     - A reset synchroniser that asserts asynchronously drives registers that
       take it as a synchronous reset. A ring reset falling just before an
       edge clears some payload bits but not the valid and request bits, and
       the core takes a half-cleared threshold.
     - serious
     - The reset pin passes a two-stage synchroniser and one more register,
       so assertion and release are both synchronous and timed. Held
       payloads are not cleared by reset at all.
     - bench runs ``ring_reset``, ``core_reset`` and ``time_reset``; timing
       of the reset nets at sign-off
   * - R9
     - Peak-list entries never expire, so a strong frame keeps a weaker later
       frame from ever becoming the strongest, and after 65,536 samples an old
       index aliases a new one.
     - serious
     - An entry expires when the channel's newest hypothesis is more than 40
       samples past it, a declared pair empties both lists, and a hold-off of
       40 samples keeps the same peak from pairing again.
     - bench run ``expiry``
   * - R10
     - Frame start and station time were not tied to a pilot or an instant,
       so a stamp taken at declaration moves by up to 48 cycles from frame to
       frame.
     - minor
     - Frame start is pilot A's first sample, and the stamp is the snapshot
       held when pilot A's last sample was accepted, found through a tag
       recorded with each sample.
     - bench runs ``workload`` and ``time_reset`` check every stamp read
   * - R11
     - The ring port cannot stall. During a core reset of 300 ns in a back to
       back template load, four more words arrive while one is pending and
       are overwritten or dropped silently.
     - serious
     - One template write can be pending. A later one is refused, leaves the
       pending one unchanged and sets the sticky flag TMPL_LOST.
     - bench run ``lost``
   * - R12
     - With ROWS 5 or 6 the per-channel rate rises to 5/64 or 6/64 of the core
       clock, so 4,096 cycles hold 1,280 or 1,536 beats against the delay
       line's 1,024, and two samples of one channel can fall into its slot.
     - serious
     - ROWS is fixed at 4 and the rate stays at the required 68.75 MS/s; the
       50,000 cells were an estimate, and the specification gives the
       measured size by unit.
     - specification, Rates (Size)
   * - R13
     - After a ring reset the ring shows ``run`` = 0 while the core still runs.
       If the ring's copy decided, a template write would reach the memory
       while the correlator reads it.
     - serious
     - The core's active ``run`` alone decides, STATUS bit 0 shows it, and
       every write of CTRL is sent to the core, even with an unchanged value.
     - bench run ``ring_reset``

ECO 1, the flywheel estimate's magnitude
----------------------------------------

The change of release 1.2 was reviewed the same way before its patches were
written. Rows E1 to E6 come from the review of the plan. Rows E7 to E18 come
from a second review, which was given only the specification, the interface
and the change, and worked the state sequences, both CHECK_COUNT cases, a
FLYWHEEL_COUNT of 0, each reset alone, ``run`` toggled, PILOT_SEL and
thresholds changed in flywheel, scan capture and random start states through
the text. It found no case in which the text gives a wrong estimate word.
Rows E14 to E17 concern release 1.1's own text, which the ECO does not
change in function. Release 1.2 corrects the interface for each of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - CHECK_COUNT = 1, FLYWHEEL_COUNT = 2. A channel locked at one
       magnitude, ``run`` toggled, PILOT_SEL and templates changed, then a
       pair of another magnitude goes from search straight to lock. A
       register written only for pairs in window keeps the old magnitude, and
       the next miss sends it.
     - serious
     - The magnitude is written on every declared pair that gives an
       estimate, the condition of the bin and delay. The interface says so
       and says that the three are not reset.
     - the straight-lock part of bench run ``lost`` (fails on release 1.1 and
       on a register written in window only)
   * - E2
     - Channel 0 locks at one magnitude and channel 1 at another, channel 0
       ignores an out-of-window pair and misses. One case of one lock and one
       miss passes the right change, a register shared by the channels and a
       write on every declared pair alike.
     - serious
     - Cases with two channels at different magnitudes, an ignored pair
       before the miss, two flywheel estimates in a row, a return to lock at
       a new magnitude, and the E1 sequence. The two wrong versions are
       planted as faults.
     - the magnitude part of bench run ``lists`` and the straight-lock part of
       ``lost``; faults ``shared_register`` and ``every_pair`` of
       ``signoff/fsync_eco1.toml``
   * - E3
     - About 1,434 flops on each of 14 core chains, so 1% is 14 flops. The
       estimator lies on one or two chains, which would take 36 to 72 new
       flops each.
     - serious
     - The 72 flops are spread over the core chains that pass near the
       estimator, in groups at hops where each chain's order by clock
       arrival holds. The specification's ECO section gives the new lengths.
     - ECO record (chain lengths before and after); ``make check-scan-final``
       on the ECO's netlist
   * - E4
     - A flop hung from a leaf picked by distance alone may sit behind
       another unit's clock gate and load only when that gate is open.
     - serious
     - Each new flop takes the clock that synthesis gives it: the bin and
       delay registers are not gated, so the flop hangs from a leaf that the
       core clock mux drives with no gate between. Equivalence with the
       patched RTL is proved.
     - sign-off equivalence of ``fsync_eco1``; the leaf test in the database
       script; ``[frozen]`` clock tree
   * - E5
     - The lock compares a configuration only with a locked limits file of
       its own name, so a configuration ``fsync_eco1`` that included nothing
       would pass it.
     - serious
     - ``signoff/fsync_eco1.limits.toml`` is locked and includes the block's
       limits, and ``signoff/fsync_eco1.toml`` includes it.
     - ``signoff run signoff/fsync_eco1.toml --only lock``
   * - E6
     - The release pads hold only where it misses, so a new scan hop could
       end at +1 ps at FF, which passes sign-off but lies 8.8 ps under
       release 1.1's +9.8 ps.
     - serious
     - Every new end is padded to 12 ps at FF on the estimates of its new
       nets, above the release's margin.
     - the ECO's sign-off hold at FF in both modes
   * - E7
     - The plan did not say whether the new registers are scanned. Left out,
       they break full scan and leave the new logic untested; stitched in,
       they must keep the chains' balance and their hop rule.
     - serious
     - The new flops are scan flops on six core chains, twelve each; the
       specification's Test and ECO sections say so.
     - as E3
   * - E8
     - The 72 new sinks change the loads of their leaves and could move the
       mean arrival that the schedule counts from.
     - minor
     - The new flops take their enable through a hold multiplexer, with no
       new clock gate, at most four on one leaf. The clock and schedule
       checks run on the ECO's layout.
     - ``make check-clock`` and ``make check-schedule`` on the ECO's layout
   * - E9
     - "Only est_data[17:0] change their next state" leaves out the new
       registers and does not limit the change to flywheel loads.
     - minor
     - The specification says that of release 1.1's registers only
       est_data[17:0] change, and only in a cycle that loads a flywheel
       estimate, and that the 72 registers are new.
     - ``make check-confined`` against release 1.1's final netlist; the
       bench compares est_data only while est_valid is high, so a change in
       other cycles is not seen by it (listed in the README)
   * - E10
     - The text did not say which of the pair's two magnitudes is kept.
     - minor
     - Pilot A's, the value that the pair's own estimate carried in bits
       17:0.
     - the ECO parts of bench runs ``lists`` and ``lost`` against the model;
       fault ``pilot_b`` of ``signoff/fsync_eco1.toml``, a register that
       keeps pilot B's magnitude, fails both
   * - E11
     - After power-up or a scan shift with no core reset, a channel can be
       in flywheel with any kept magnitude.
     - minor
     - The interface says that estimates are defined from the end of the
       first core reset after power-up or test mode.
     - ``make check-reset-x`` on the patched copy
   * - E12
     - After a lock, a raised THR_LOCK or a new PILOT_SEL leaves flywheel
       words with a magnitude that the current threshold would refuse.
     - minor
     - The interface says that state 3 alone marks a coasted frame and that
       the kept values are repeated as the pair gave them.
     - the coast_config part of bench run ``lists``: between two misses of
       two coasting channels, THR_LOCK is raised above both kept magnitudes
       and channel 1's PILOT_SEL changes; fault ``threshold_retest``, which
       sends the magnitude only while it passes THR_LOCK, fails it
   * - E13
     - The premise that release 1.1 already writes the bin and delay on every
       estimate of a declared pair was not checked.
     - minor
     - Checked by running the ECO's bench on release 1.1's RTL.
     - ECO record: on release 1.1 every old case fails only in bits 17:0 of
       flywheel estimates
   * - E14
     - CHECK_COUNT written while a channel is in check: "lock when the hits
       reach CHECK_COUNT" can be read as equal or at least.
     - minor
     - The check row says that the channel locks when the hits are at least
       CHECK_COUNT, after an in-window or an out-of-window pair, as the RTL
       and the model do.
     - the check_lower part of bench run ``lost``: CHECK_COUNT goes from 4
       to 1 while channels 0 and 1 hold two hits and one, and the next pair
       of each locks it; fault ``check_equal``, which locks only when the
       hits equal the count, fails it (the bench without the part passed it)
   * - E15
     - A flywheel estimate has no latency bound in the interface.
     - minor
     - The interface bounds every estimate, a flywheel estimate included, at
       400 cycles after the acceptance of sample N of its evaluation.
     - the ECO's bench times every flywheel estimate whose samples arrive
       so (35 of 37 in its runs, 104 to 129 cycles); a copy of the bench
       with a limit of 110 fails ``workload``
   * - E16
     - Step 4 does not say which E it uses after a restart in check.
     - editorial
     - Step 4 uses E as step 3 left it, so a pair that sets E is never
       followed by a miss in the same evaluation.
     - none (text); the RTL tests the miss only when no pair set E
   * - E17
     - The core reset row does not say that the hold-off ends.
     - minor
     - The row says that the channels return to search with no hold-off.
     - none (text)
   * - E18
     - The field table gives bin, frame start and magnitude as pilot A's
       values with no pointer to the flywheel exception.
     - editorial
     - The Estimates section's flywheel paragraph follows the table.
     - none

ECO 2, stamps and transfers across resets
-----------------------------------------

The change of release 1.3 was reviewed by working cases through its RTL and
the specification's and interface's new text: stamps at the full rate and
after long pauses, the 16-place bound at any sample rate, list moves that
meet, the estimator's entry against later list moves, resets of each
domain alone and together in either order, short resets that a
synchroniser misses, transfers in the first ring cycles after a reset, and
power-up from random register contents. The stamp path and the status
handshake held in every case. Rows F1 to F5 are what the review found; the
gatesim run of the first sign-off found F6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - A CTRL write reaches the ring just before a core reset, and the ring
       starts the configuration transfer before it sees the reset (up to
       24 ns). A template packet staged during the reset waits behind it,
       the core takes the configuration first at the reset's end and
       refuses the word; with a ring reset meanwhile the word is lost
       without a flag.
     - minor
     - Release 1.4 (ECO 3) keeps the staged word over the ring reset and
       drops only the configuration transfer, so no request is withdrawn
       that the core has not answered.
     - run ``staged_template``; run ``reset_template`` covers a write that
       the ring sees during the reset
   * - F2
     - At power-up from random contents, either reset order, the ring can
       keep a template transfer and send it.
     - editorial
     - The interface and the specification say that one template write of
       undefined contents may follow power-up in either order.
     - none (text)
   * - F3
     - STAMP word 0 read before a core reset, word 1 read 1 us into it: the
       copy from before the reset is returned.
     - minor
     - Release 1.3 cleared the copy while the ring saw the core in reset,
       which tore a stamp read across a reset shorter than 1 us. Release
       1.4 keeps the copy, as the copy rule asks, and a read that begins
       with word 0 in the reset copies the reset state.
     - runs ``reset_status`` and ``copy_reset``
   * - F4
     - The stamp store's comment gave 12 samples as the bound, the
       specification 11.
     - editorial
     - The comment gives 11.
     - none
   * - F5
     - Pilot A's last sample accepted before a time reset, the pair declared
       after it: the interface said stamps recorded after the reset are
       invalid, but the stamp is valid, as its definition says.
     - editorial
     - The time row speaks of stamps of samples accepted after the reset.
     - none (text); run ``time_reset`` checks stamps against acceptance
   * - F6
     - Power-up from random contents in gate simulation, ring released
       first: the ring reset kept a random WAIT_ACK state whose payload was
       a configuration, and the core took ``run`` = 1 (STATUS 0x0013 at
       273 ns).
     - serious
     - A ring reset keeps the transfer only while the request is high and
       the payload's template bit is set, so power-up can at worst send one
       template write.
     - sign-off gatesim from random and all-ones starts (run 53)

ECO 3, template writes, the stamp copy and test mode
----------------------------------------------------

The change of release 1.4 was reviewed by working cases through its RTL on
a bench of the whole block: a ring reset beginning in each state of the
transfer machine with the core in reset or running, the core's reset
ending before, inside and after the ring reset, one-cycle ring resets, a
second template packet while the kept word waits, power-up from zeros,
ones and 1,500 random contents in three reset orders, STAMP reads in
every ring cycle around the core's reset edges, and test mode entered and
left. Rows G1 to G5 are what the review found. The review's benches were
throwaway runs outside the project, and the runs named below stand for
them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - Power-up with a kept template transfer and a kept staged word, core
       released first: the core takes the transfer's word, the ring sees
       the core's release before the acknowledge, and then sends the staged
       word as well, two template writes of undefined contents.
     - minor
     - A kept template transfer holds its own word, so the staged word is
       kept only behind a transfer that the ring reset dropped.
     - none in the project's runs; the review's bench on release 1.4's
       RTL, 996 starts from zeros, ones and random contents in three reset
       orders, gave at most one template write and no configuration
   * - G2
     - The core's reset ends, it takes the configuration that started
       before its reset, and a ring reset takes effect 20 to 55 ns later,
       before the staged word is sent: the word is lost without a flag.
     - minor
     - A word staged while the ring saw the core in reset is kept over a
       ring reset until it is sent (``staged_held``).
     - run ``staged_template``; fault ``staged_released``
   * - G3
     - A ring reset that takes effect in the last three core cycles of the
       core reset: the core's synchroniser still shows the dropped
       configuration, the core takes it first and refuses the kept word if
       its ``run`` is 1 (TMPL_REFUSED set).
     - minor
     - None in the RTL: the outcome follows the order of the writes and is
       flagged. The interface states the boundary.
     - none (text)
   * - G4
     - The specification said that every assertion is off while
       ``test_mode`` is 1, where the RTL keeps them off until the domain's
       next reset.
     - editorial
     - The specification says what the RTL does.
     - none (text); ``make check-test-mode``
   * - G5
     - The release also changes the layout flow (the sample inputs'
       registers and the late leaves), which none of the three RTL mends
       needs.
     - minor
     - These are the layout items of the same release, and the
       specification's ECO 3 section states them.
     - runs of release 1.4 (``runs/r16_release_1_4.rst``)
