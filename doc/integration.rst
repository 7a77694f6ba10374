Integration notes
=================

``fsync`` is one flat ASAP7 block that acquires the pilots and frame timing
of four telemetry channels. The receiver chip places two instances of it for
eight channels. Each instance takes its own sample stream on the west edge,
hands the delayed samples and the estimates to its neighbour on the east
edge, and shares the register ring, station time and scan with the level
above on the north and south edges. This page gives what you need to place
the two instances, feed them and time them against the chip.

Most measured figures here come from run 33, which is ``make signoff`` from
a clean checkout of commit e85b77e on the RTL frozen at commit 2372539
(``runs/README.rst``), and which passed sign-off. The margins at the port
registers and across the ring link come from run 62, the sign-off of
release 1.4, which the chip closes its ring link on. Each table and
sentence names its run, so that a later run can replace the figures one by
one.

Outline and pins
----------------

The block is a rectangle, long side east to west. Its rows end 2.16 um inside
the outline on every side, so the outer band holds only the pins and the ends
of the supply straps.

.. list-table:: Outline (run 33)
   :header-rows: 1

   * - Box
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die (the abstract's size)
     - 307.584
     - 193.860
     - 59,628
   * - Core
     - 303.264
     - 189.540
     - 57,481

Each pin is a 0.024 x 0.084 um rectangle on the outline, on M4 on the west
and east edges and on M5 on the north and south edges. The centres of
neighbouring pins are at least 0.096 um (two tracks) apart. Positions count
from the block's lower-left corner.

.. list-table:: Pins (run 33)
   :header-rows: 1

   * - Ports
     - Direction
     - Side
     - Layer
     - Along the edge (um)
   * - ``smp_in_valid``, ``smp_in_chan``, ``smp_in_i``, ``smp_in_q``
     - in
     - west
     - M4
     - y 80.556 to 136.428
   * - ``smp_out_valid``, ``smp_out_chan``, ``smp_out_i``, ``smp_out_q``
     - out
     - east
     - M4
     - y 69.324 to 93.612
   * - ``est_valid``, ``est_data``
     - out
     - east
     - M4
     - y 146.220 to 179.628
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - north
     - M5
     - x 242.604 to 251.916
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - north
     - M5
     - x 246.348 to 261.900
   * - ``core_rst_n``, ``ring_rst_n``, ``time_rst_n``
     - in
     - north
     - M5
     - x 253.836 to 265.068
   * - ``core_clk``, ``ring_clk``, ``time_clk``
     - in
     - north
     - M5
     - x 263.820 to 264.108
   * - ``time_in_value``
     - in
     - north
     - M5
     - x 266.988 to 292.428
   * - ``scan_en``, ``test_mode``, ``scan_clk``
     - in
     - south
     - M5
     - x 169.932, 262.284 and 263.916
   * - ``scan_in``
     - in
     - south
     - M5
     - x 4.332 to 303.180
   * - ``scan_out``
     - out
     - south
     - M5
     - x 152.844 to 154.956

The abstract has no SYMMETRY statement, so place both instances unturned and
unmirrored (R0). The sides above hold only in that orientation.

The abstract obstructs M1 to M9 and the threshold-voltage layers over the
whole outline. Route nothing of the chip across the block, and reach each pin
from outside its edge. The block asks for no halo beyond its outline, since
its SRAMs and their halos lie inside the core. Keep to the chip's own rules
for cells next to a block.

Supply pins
-----------

The block has one supply, VDD and VSS. Its only supply pins are the M9
straps, which run north to south over almost the full height. The M8 straps
below them carry the current along the rows inside the block, are not pins
and lie under the abstract's obstruction.

.. list-table:: Supply straps (run 33)
   :header-rows: 1

   * - Layer
     - Net
     - Direction
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres (um)
     - Extent (um)
     - Pin
   * - M9
     - VDD
     - north to south
     - 28
     - 1.6
     - 10.8
     - x 7.76 to 299.36
     - y 2.151 to 191.709
     - yes
   * - M9
     - VSS
     - north to south
     - 28
     - 1.6
     - 10.8
     - x 5.16 to 296.76
     - y 2.151 to 191.709
     - yes
   * - M8
     - VDD
     - east to west
     - 18
     - 1.6
     - 10.8
     - y 7.76 to 191.36
     - x 6.96 to 300.16
     - no
   * - M8
     - VSS
     - east to west
     - 18
     - 1.6
     - 10.8
     - y 5.16 to 188.76
     - x 4.36 to 297.56
     - no

A VSS strap and the VDD strap east of it are 1.0 um apart. Feed every one of
the 56 M9 straps from the chip's grid. The drop figures below assume that
each of them is held at the supply.

Using the views
---------------

``make handoff`` collects the views in build/handoff and lists every file it
collected with its size. Besides the views below, the hand-off holds the
netlist (``fsync.v``), its SPEF, the GDS, the routed database (``fsync.odb``)
and the skew schedule with its achieved arrivals.

``fsync.lef`` is the abstract for placement and routing. It gives the
outline, the signal and supply pins and the obstruction described above.

``fsync_ss.lib``, ``fsync_tt.lib`` and ``fsync_ff.lib`` are the timing views
of the three corners. Each was written in a session of its own with only that
corner's cell libraries loaded, because a session with several corners
gives the fast view the slow corner's clock-to-output and hides hold misses
at the level above. Load each view only in the matching corner of your timer.

.. list-table:: Corners of the views (run 33)
   :header-rows: 1

   * - View
     - Voltage (V)
     - Temperature (C)
     - Minimum period of core_clk (ps)
   * - ``fsync_ss.lib``
     - 0.63
     - 100
     - 879.0
   * - ``fsync_tt.lib``
     - 0.70
     - 25
     - 702.8
   * - ``fsync_ff.lib``
     - 0.77
     - 0
     - 613.6

Note these properties of the views before you time the chip with them:

* Their constraints set no driving cell on the inputs. Your own driver and
  wire set the input slew, and the view's setup and hold tables follow it,
  so no driver is counted twice.
* They limit each output to 92.16 fF of load and 320 ps of slew, and each
  input to 304 ps of slew (run 33).
* They hold the functional mode alone. ``scan_clk``, ``scan_en`` and
  ``test_mode`` carry no arc, and ``scan_in`` and ``scan_out`` carry arcs
  against the functional clocks only, where a 5 ns bound is all that times
  them. Time the shift mode from the budgets under `Port budgets`_, or flat
  with the hand-off netlist and SPEF.
* The SRAMs have one typical timing view, which stands in at every corner
  with a 10% derate. No port path passes through an SRAM, since every port
  path starts or ends at a flop. The minimum period of each view covers the
  internal paths, those through the SRAMs included, and is an estimate.

``func.sdc`` and ``shift.sdc`` in the hand-off are the constraints as
written. They count every port budget from the mean clock arrival through
``at_mean_arrival``, which the sign-off command provides, and need it to be
read. ``fsync.func.sdc`` and ``fsync.shift.sdc`` hold the same constraints
as the timer holds them on the routed layout, with each budget tied to its
reference register. Start from these, with the netlist and the SPEF, when
you time the block flat inside the chip.

Clocks
------

You provide all four clocks at their pins. The three functional clocks are
asynchronous to each other, and scan_clk runs only while ``test_mode`` is
high, for shift and capture cycles alike.

.. list-table:: Clocks (constraints of run 33)
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Common with
     - Setup / hold uncertainty in the block
   * - core_clk
     - north
     - 0.909 ns (1.1 GHz)
     - the sample source and the neighbour
     - 27.3 ps / 8 ps
   * - ring_clk
     - north
     - 8 ns (125 MHz)
     - the other instance and the ring's controller
     - 240 ps / 8 ps
   * - time_clk
     - north
     - 10 ns (100 MHz)
     - the other instance and the station time source
     - 300 ps / 8 ps
   * - scan_clk
     - south
     - 5 ns (200 MHz)
     - the tester
     - 150 ps / 8 ps

The block was closed with these uncertainties, 5% derates on cells and wires
and 10% on the SRAMs. Jitter and skew that the chip adds at the ports beyond
them must come out of the port margins below.

Each clock pin drives a tree inside the block. To line the block's registers
up with your own, balance each clock pin as a sink whose insertion delay is
the block's mean register arrival. That is also the edge every port budget
counts from.

.. list-table:: Clock arrival at the registers, from the pin (run 33, sign-off timing)
   :header-rows: 1

   * - Clock
     - Registers
     - Mean SS / TT / FF (ps)
     - Earliest to latest at SS (ps)
     - Earliest to latest at FF (ps)
     - Port registers from the mean, SS (ps)
   * - core_clk
     - 20,065
     - 318.4 / 246.9 / 209.1
     - 299.1 to 341.9
     - 196.8 to 224.4
     - 12.7
   * - ring_clk
     - 1,018
     - 345.3 / 258.5 / 209.6
     - 344.0 to 349.4
     - 208.3 to 213.3
     - 1.3
   * - time_clk
     - 71
     - 341.6 / 250.4 / 197.8
     - 341.2 to 342.1
     - 197.3 to 198.4
     - 0.5
   * - scan_clk (shift)
     - 21,154
     - 444.9 / 348.2 / 296.4
     - 425.5 to 468.3
     - 271.1 to 312.4
     - 22.2

The core_clk registers include the peak-list registers, which the skew
schedule clocks late. The flow's own check counts the unscheduled registers
alone and gives a mean of 316.6 ps at SS and 207.6 ps at FF, with insertion
from 299.0 to 332.5 ps at SS (run 33). The SRAM clock pins are not counted
in either. Their planned and achieved arrivals are in
``schedule_achieved.csv``.

The views also carry the spread of each tree as clock-tree-path arcs. For
core_clk at SS they run from 225.1 to 337.0 ps at zero input slew (run 33).
Balance to the mean above, not to the middle of that spread.

Hold scan_clk low in functional use, and hold core_clk, ring_clk and time_clk
low while ``test_mode`` is high. Each mode was timed with the other clocks
parked low, because each clock mux keeps an arc from its unused input.

Port budgets
------------

Each budget counts from the edge as it reaches the register nearest the
block's mean register arrival at that corner. When your tree delivers the
edge to your own registers at the same moment, the budgets apply to your
side as they stand.

.. list-table:: Port budgets (constraints of run 33)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Hold
   * - ``smp_in_*``
     - core_clk
     - valid at most 360 ps after the edge
     - may change from the edge on
   * - ``smp_out_*``, ``est_*``
     - core_clk
     - valid at least 410 ps before the neighbour instance's edge
     - held until the edge
   * - ``ring_in_*``
     - ring_clk
     - valid at most 3.6 ns after the edge
     - may change from the edge on
   * - ``ring_out_*``
     - ring_clk
     - valid at least 3.6 ns before the next edge
     - held until the edge
   * - ``time_in_value``
     - time_clk
     - valid at most 4.0 ns after the edge
     - may change from the edge on
   * - ``scan_in``
     - scan_clk
     - valid at most 2.0 ns after the edge
     - may change from the edge on
   * - ``scan_out``
     - scan_clk
     - valid at least 2.0 ns before the next edge
     - held until the edge
   * - ``scan_en``
     - scan_clk
     - valid at most 2.0 ns after the edge
     - may change from the edge on
   * - ``smp_in_*``, ``ring_in_*``, ``time_in_value`` in the shift mode
     - scan_clk
     - valid at most 2.0 ns after the edge
     - may change 20 ps after the edge or later
   * - ``smp_out_*``, ``est_*``, ``ring_out_*`` in the shift mode
     - scan_clk
     - valid at least 2.0 ns before the next edge
     - held until the edge
   * - ``test_mode``
     - none
     - static in each mode
     -
   * - ``core_rst_n``, ``ring_rst_n``, ``time_rst_n``
     - none
     - asynchronous, bounded by one period of the reset's own clock to its
       synchroniser
     - not timed

The east outputs are taken by the neighbour instance, so their 410 ps count
back from the neighbour's core_clk edge, and their 2.0 ns in the shift mode
from its scan_clk edge. If the neighbour's registers see the clock later or
earlier than this block's mean arrival, that skew adds to or takes from the
budget.

The margins below are what each budget leaves at the port registers. An input
may arrive later than its budget by the setup margin, and change earlier
than its budget allows by the hold margin. An output leaves its pin earlier
than its budget needs by the setup margin, and holds after the edge for the
hold margin.

.. list-table:: Margins at the port registers (run 62, release 1.4, sign-off timing, ps)
   :header-rows: 1

   * - Ports
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``smp_in_*``
     - 287.0 / 365.4 / 396.9
     - 44.6 / 25.4 / 14.3
   * - ``smp_out_*``
     - 292.2 / 350.2 / 382.8
     - 126.0 / 84.8 / 60.8
   * - ``est_*``
     - 165.3 / 271.3 / 330.8
     - 172.5 / 113.8 / 79.0
   * - ``ring_in_*``
     - 3,211.0 / 3,519.8 / 3,693.2
     - 57.7 / 36.5 / 23.4
   * - ``ring_out_*``
     - 3,857.6 / 3,961.9 / 4,019.3
     - 190.0 / 125.0 / 87.8
   * - ``time_in_value``
     - 5,448.1 / 5,532.1 / 5,578.1
     - 54.9 / 28.9 / 17.8
   * - ``scan_in`` (shift)
     - 2,290.7 / 2,471.3 / 2,575.1
     - 83.5 / 53.0 / 27.6
   * - ``scan_out`` (shift)
     - 2,394.6 / 2,546.2 / 2,630.4
     - 204.7 / 133.8 / 93.3
   * - ``scan_en`` (shift)
     - 1,246.6 / 1,754.6 / 2,030.1
     - 58.9 / 31.3 / 11.4
   * - functional inputs (shift)
     - 1,876.8 / 2,181.2 / 2,348.2
     - 40.7 / 25.2 / 14.7
   * - functional outputs (shift)
     - 2,544.7 / 2,649.1 / 2,708.1
     - 127.2 / 85.2 / 61.5
   * - ``core_rst_n``
     - 863.4 / 878.1 / 883.3
     - not timed
   * - ``ring_rst_n``
     - 7,945.3 / 7,964.6 / 7,970.8
     - not timed
   * - ``time_rst_n``
     - 9,944.8 / 9,961.6 / 9,971.2
     - not timed

The sign-off command writes these paths for each mode and corner under
``timing/MODE/CORNER`` of its output folder. A timing run of its own is
``signoff run signoff/fsync.toml --only slack`` with an ``--out`` folder of
your own.

Resets
------

Each domain has its own active-low reset pin. The pin passes a two-stage
synchroniser and one more register, and every register of the domain takes
the result as a synchronous reset. Both edges are therefore synchronised to
the domain's own clock, which must run while the pin is low and when it
rises. The interface description (Resets) gives the exact cycles.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Beats in flight are lost, sample indices restart at 0 and every
       channel returns to search. The core runs on register defaults with
       ``run`` at 0 until the ring sends the registers again, within 1 us of
       the reset's end. The template memory keeps its contents, and a
       template write that the ring had started completes afterwards.
   * - ``ring_rst_n``
     - The registers return to their defaults and the sticky bits clear. The
       core keeps its configuration and runs on. The ring port forwards
       nothing during the reset.
   * - ``time_rst_n``
     - Station time snapshots turn invalid within 10 core cycles, and stamps
       of samples accepted from then on stay invalid until the first snapshot
       after the reset.

A pin that is low across one rising edge of its clock resets the domain for
at least one cycle. Because the pin is asynchronous, hold it low for at least
two periods of its own clock (1.818 ns, 16 ns and 20 ns), so that one edge
samples it cleanly whatever its phase. In the bench runs of run 33
the shortest resets were 30 core cycles, 3 ring cycles and 170 time cycles.

Sequence the resets as follows:

1. Start core_clk, ring_clk and time_clk, with ``test_mode`` and ``scan_en``
   low and scan_clk low.
2. Pull all three reset pins low and release them. A ring reset keeps a
   template write that waits for a core in reset, so after power-up the
   ring may send one template write of undefined contents. The template
   memory is undefined after power-up until step 3 loads it.
3. Wait for STATUS bit 1 (configuration loaded). The template memory is not
   cleared by any reset, so load the templates with ``run`` at 0 before you
   set it.

Reset the ring nodes of both instances together. A node in reset forwards
nothing, so a packet that passes through it is lost. The core and time
resets of one instance do not disturb the other.

After a scan test the registers hold shifted data. Return ``test_mode`` to 0
and apply all three resets before functional use.

Register ring and station time
------------------------------

The register ring runs through both instances. Connect ``ring_out_*`` of the
first instance to ``ring_in_*`` of the second, and the second one's
``ring_out_*`` back to the ring's controller. Each node forwards a beat two
ring_clk cycles after it arrived and lowers the hop count by one, so the
first instance on the ring is addressed with hop count 0 and the second with
hop count 1 (interface description, Register ring).

The two ring budgets of 3.6 ns add up to 7.2 ns of the 8 ns period, so the
link between the instances closes on the measured margins, not on the
budgets. With ring_clk at both pins at the same moment, the link leaves the
figures below for the wire between the pins and for the second instance's
ring_clk arriving late.

.. list-table:: Link from one instance's ring_out to the next one's ring_in (run 62, release 1.4, from the sign-off margins, ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, for wire delay plus skew
     - 6,268.6
     - 6,681.7
     - 6,912.5
   * - Hold, for the second instance's clock arriving late
     - 247.7
     - 161.5
     - 111.2
   * - Setup in capture cycles at scan_clk
     - 3,428.3
     - 3,843.6
     - 4,074.9
   * - Hold in capture cycles at scan_clk
     - 227.5
     - 143.5
     - 93.6

The setup figure is the sum of the two setup margins less the part of the
period that the budgets leave (0.8 ns of ring_clk, 1.0 ns of scan_clk). The
hold figure is the sum of the two hold margins. In capture cycles it is that
sum less 20 ps, because the hold margin of ``ring_in_*`` then counts from
20 ps after the edge, while ``ring_out_*`` is only held until the edge. The
capture rows use the shift-mode margins of the ring ports alone, which the
table above merges with the other functional ports and ``make
r14-port-margins`` prints as rows of their own.

Station time comes in as the 64-bit ``time_in_value`` with a new value every
time_clk cycle. Feed both instances from the same bus and the same time_clk,
so that their stamps read the same clock. Each instance takes a snapshot
every fourth time_clk cycle, and a stamp lags the sample's acceptance by at
most 40 ns plus four core cycles (interface description, Station time stamp).

Scan
----

The block has 16 full-scan chains, one for each ``scan_in`` and ``scan_out``
bit. No chain crosses a clock domain. Every scan flop has QN only, so a chain
of odd length inverts.

.. list-table:: Scan chains of the final netlist (run 33)
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Inverting
   * - 0, 10, 11
     - core
     - 1,434
     - no
   * - 1 to 4, 6, 7, 9, 12 to 15
     - core
     - 1,433
     - yes
   * - 5
     - ring
     - 1,018
     - no
   * - 8
     - time
     - 71
     - yes

The longest chain takes 1,434 scan_clk cycles to load. In run 33 the shift
simulation of the final netlist passed through all 16 chains with these
lengths, order and inversion.

Run a scan test in this order:

1. Stop core_clk, ring_clk and time_clk low, and hold the three reset pins
   high.
2. Raise ``test_mode``. Every domain then runs on scan_clk through its clock
   mux, and the resets are held inactive.
3. Raise ``scan_en`` and shift at 5 ns. Every clock gate is open while
   ``scan_en`` is high.
4. Lower ``scan_en`` for the capture cycles, and raise it again to unload.
5. Stop scan_clk low, then lower ``test_mode``.

Each clock mux switches combinationally, so change ``test_mode`` only while
scan_clk and the functional clocks are low. A change while one of them is
high can clip a pulse.

``scan_en`` has the same budget as ``scan_in``. Change it from a scan_clk
edge on, and have it valid at most 2.0 ns after that edge. The flow builds
and repairs the block's scan enable tree, which is timed to settle
``scan_en`` at every scan flop and clock gate within that scan_clk period, so
the next edge already captures or shifts as ``scan_en`` asks. Because
``scan_en`` reaches every scan flop, its margin covers the whole scan_clk
tree (earliest to latest in the arrival table), not only the port registers.

The shift mode (constraints/shift.sdc) times shift and capture cycles alike.
In a capture cycle the functional ports are timed against scan_clk with the
scan ports' budget of 2.0 ns each way, 40% of the period, counted from the
mean scan_clk arrival. Drive the functional inputs within that budget while
you capture, and take the functional outputs, the east ones at the neighbour
included, by the same rule. Their margins are under `Port budgets`_.

In a capture cycle the block takes each functional input to hold for at
least 20 ps after the mean scan_clk arrival at its registers. Your registers
that drive these inputs run on scan_clk then too. Clock them no earlier than
that mean, as the functional budgets already ask for the functional clocks,
and their clock-to-output delay keeps the 20 ps: an ASAP7 flip-flop takes at
least 22 ps from clock to output at FF, even in SLVT and with 5% derate,
before any port driver or wire. With 0 ps
the block would pad its sample inputs against the skew and derates of its
own scan clock trunk, which no port path shares in the timer, and the
padding would cost the functional setup margin of those inputs.

Power and IR drop
-----------------

.. list-table:: Power and static drop of one instance (run 33, sign-off)
   :header-rows: 1

   * - Figure
     - Value
   * - Power at TT, on the bench's full-rate workload
     - 150.3 mW
   * - of which the SRAMs
     - 100.3 mW
   * - Worst static drop on VDD, at 0.70 V
     - 7.44 mV (1.06%), at the accumulator bank of row 3
   * - Worst static drop on VSS, at 0.70 V
     - 7.58 mV (1.08%), at the accumulator bank of row 3
   * - Limit for each rail
     - 2%
   * - Left to the chip on VDD
     - 0.94% (6.56 mV)
   * - Left to the chip on VSS
     - 0.92% (6.42 mV)

The power is an estimate. The SRAMs' share rests on the kit's typical
Liberty and on the specification's figure for each bank (2.5 mW for each
history, template and accumulator bank, 0.5 mW for each delay bank).

The drop was computed with every M9 strap held ideally at the supply. The
chip's own drop to the straps adds to the block's drop, so the chip's grid
must keep its share on each rail to the figure left above.

Estimates and unchecked areas
-----------------------------

The SRAMs have only the kit's typical timing view and no layout. These
figures rest on that view, or on the specification's power figures:

* timing of the internal paths through the SRAMs, and so the views' minimum
  period
* the arrivals at the scheduled SRAM clock pins
* the power and the static drop

The sign-off DRC ran 258 rules on 124 of the die's 620 windows of 10 um, a
fifth drawn at random (run 33). The other 496 windows were not checked. Of
the 98 windows along the outline, where your wires meet the pins, six were
drawn and none on the east edge. The deck found no marker beyond the 15
rules that stock blocks break too, whose 91,240 markers are not judged.

The SRAMs are black boxes taken as their LEF pins in DRC and LVS. The kit has
no LVS deck, so LVS traced the metal and vias to the cells' pins and extracted
no device. The kit has no antenna rules, so antenna was not checked.

Release 1.2 (ECO 1)
-------------------

Release 1.2 is ECO 1 on release 1.1's layout: a flywheel estimate carries
in ``est_data[17:0]`` the magnitude of the channel's last declared pair that
gave an estimate, where release 1.1 sends 0 (the interface's Estimates
section). For the chip nothing else changes at the ports:

* The ports, their pins' shapes and layers, their order on each edge, the
  outline and the supply pins are those of release 1.1; sign-off's frozen
  comparison with release 1.1's final layout keeps them.
* The estimate word keeps its width, fields, order and latency, and the
  estimates of declared pairs are unchanged. A tracker that took magnitude 0
  as the mark of a coasted frame must use state 3 instead.
* The clocks, resets, modes, constraints and port budgets are release 1.1's.
  The views of release 1.2 are written from the patched layout by the same
  scripts, into ``build/handoff/1.2`` (``make handoff`` at commit
  faaaf85); release 1.1's stay buildable into ``build/handoff/1.1``
  (``make handoff-1.1``).
* Scan chains 2, 3, 4, 6, 7 and 9 each take twelve of the 72 new flops and
  grow from 1,433 to 1,445 flops; they still invert. The longest chain is now
  1,445 flops, against 1,434, so a shift takes eleven cycles more.

Release 1.3 (ECO 2)
-------------------

Release 1.3 mends the stamp and the transfers between the ring and the
core across resets (the interface's Station time stamp, Registers, Resets
and Order of meeting requests). It is a new layout of the patched sources,
and for the chip it changes the following:

* The ports, their pins' layers, places and sizes, the outline and the
  supply pins are those of releases 1.1 and 1.2; the pins stage places
  every signal pin from release 1.1's table, and ``make check-pins`` holds
  the final layout to it. Every wire and cell inside the block is new, so
  use release 1.3's LEF, Liberty and netlist, not release 1.2's.
* STATUS, STAMP and STAMP_VALID read the core's reset state from 1 us into
  a core reset. A template write that waits for a core in reset is no
  longer lost to a ring reset, and no configuration transfer starts while
  the ring sees the core in reset. After power-up the ring may send one
  template write of undefined contents; load the templates after power-up
  as the sequence above says.
* The clocks, resets, modes, constraints and port budgets are release
  1.1's, and the estimate word and its latency are release 1.2's. The
  views of release 1.3 are collected in ``build/handoff/1.3`` (``make
  handoff``).
* The 14 core scan chains hold 1,560 or 1,561 flops, against 1,433 to
  1,445 in release 1.2, so a shift takes 116 cycles more; the chains still
  invert.

Release 1.4 (ECO 3)
-------------------

Release 1.4 mends three faults of release 1.3 and restores the sample
inputs' margin (the specification's ECO 3 section). It is a new layout of
the patched sources with the outline and pins of release 1.1, and for the
chip it changes the following:

* A template write staged behind a configuration transfer is kept over a
  ring reset that comes while the core is in reset or before the word is
  sent, and the core takes it after both resets (the interface's Order of
  meeting requests). After power-up the ring may still send one template
  write of undefined contents, and never more than one.
* STAMP words 1 to 3 return the copy that word 0 took, also across a core
  reset.
* The RTL's assertions are off from test mode until each domain's next
  reset, so a simulation of the chip's scan test with the block's RTL does
  not stop on them. No cell changes for this.
* The registers of ``smp_in_*`` stand beside their pins, and the margins at
  the port registers and across the ring link are those of the tables
  above, from the sign-off of release 1.4. Every wire and cell inside the
  block is new, so use release 1.4's LEF, Liberty and netlist. The views
  are collected in ``build/handoff/1.4`` (``make handoff``).
* The clocks, resets, modes, constraints, port budgets, the estimate word
  and its latency are release 1.3's.
