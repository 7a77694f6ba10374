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
