Maggiore-IZE specification
==========================

Maggiore-IZE redraws oscilloscope zoom windows from stored records. For each
job the acquisition memory controller streams one segment of a record into the
tile port, and the block returns points at ``start + k * step``, each an
interpolated 12-bit value with the minimum and maximum of the raw samples that
the point stepped over. That envelope keeps a glitch visible when it is
narrower than the zoom step. A point is filtered with an 8-tap sinc or a 4-tap
cubic kernel from its lane's coefficient table, or with linear weights where
the window is too steep for either.

The block is one flat ASAP7 block for 1.0625 GHz (941 ps) at SS, 0.63 V and
100 C, with hold timed at FF as well. It has two lanes (``LANES`` =
2), each producing one point per cycle, and six ``fakeram_256x128`` SRAMs. The
ports, the register ring and every cycle-level rule that a test needs are in
Interface. This note gives the structure behind them, with the pipeline, the
clocks, the floorplan and the verification plan.

Function and data flow
----------------------

Data flows from west to east. Sample beats are written into the tile buffers,
read back two rows at a time into the prefetch queue, and cut into eight-sample
windows, one per lane. Each lane filters its window, tests its slope, and
forms the envelope. The output port packs the lanes' points into beats for the
compositor. The register ring and its crossing, ``job_sync``, sit in the south
on their own clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``tile_port``
     - Beat buffer, tag routing, beat count, ``tile_ready``
   * - ``tile_buffer``
     - Four tile SRAMs, write addressing, fill and drain ownership of each tile
   * - ``row_prefetch``
     - Pair reads into the eight-row queue
   * - ``position``
     - Job control, lane positions and phases, the decision to let a group in
   * - ``window_extract``
     - Per lane, eight samples from the first three queue rows
   * - ``lane`` (x ``LANES``)
     - Coefficient SRAM, multipliers and sum, linear path, slope test,
       rounding and select, envelope
   * - ``output_port``
     - Slot packing, two-entry output queue, ``out_ready`` register bank
   * - ``ring``
     - Ring segment, job registers, status capture (``ring_clk``)
   * - ``job_sync``
     - Job request and acknowledge, status back to the ring

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers (``sram_256x128``, ``clock_gate`` and ``synchronizer``).

Tile port
~~~~~~~~~

The port takes beats into a two-entry buffer. ``tile_ready`` comes from a
register that looks at the buffer's state after the previous edge, so the
second entry is there for the beat that arrives in the cycle in which ready is
about to fall. The tag bit routes the head beat either to the tile buffers or
to every lane's coefficient table. The port counts the job's sample beats
against ``segment_beats``, which gives the row number of each beat and marks
the segment's last one. It applies the coefficient beat rules of Interface,
Tile port rules.

Tile buffers
~~~~~~~~~~~~

Two ping-pong tiles of 4,096 samples are held in four macros, one for the even
and one for the odd rows of each tile. Segment row ``k`` goes to tile
``k[9]``, parity ``k[0]``, address ``k[8:1]``. The 512 rows ``512u`` to
``512u + 511`` form use ``u`` of a tile, so use ``u`` lives in tile ``u mod 2``
and follows use ``u - 2`` in the same macros.

Each use is either being filled or being drained, never both:

- The writer takes use ``u`` once every row of use ``u - 2`` has been read into
  the queue or is not needed by the job. Rows after the job's last window are
  still taken from the port (the job ends only when all its beats are in) but
  are never read.
- The reader enters use ``u`` only when it is full or holds the segment's last
  beat.

A write and a read therefore never meet on one macro, and the reader never
sees a row that is still to come.

Row prefetch
~~~~~~~~~~~~

The prefetcher reads rows ``2m`` and ``2m + 1`` together, one from each parity
macro at the same address. Read data is always captured into the queue at the
edge after the read. The capture is not held by ``out_ready``, so the tile
macros never have to keep a read on their outputs across a stall.

The queue is eight rows deep, holds consecutive rows with row ``H`` at its
head, and shifts towards the head. A pair is read when the queue will have
room for it after the capture, the pair's tile use is full or holds the
segment's last beat, and the pair lies below ``segment_beats + 2``. Rows past
the segment's end are never read from a macro. Their queue slots are
placeholders, whose content no window uses, and at most one such pair enters
the queue.

The queue shifts only at the edge where a group enters P1, and then by that
group's advance bit (0 or 1). Thus ``H`` always equals the base row of lane
0's group in P1, and the extraction reads rows ``H`` to ``H + 2``. A group
advances its base row by at most one row, because ``LANES * step`` is at most
six samples.

Position
~~~~~~~~

``position`` keeps each lane's position as ``P(k) - 3``, so that the integer
part is the index of the window's first sample. A precompute chain runs two
groups ahead of the group about to be issued, one group per stage:

- Stage A adds the lane positions, in two 20-bit halves with the carry held
  between them, so that no 40-bit add sits in one cycle.
- Stage B clamps the window start to ``8L - 1`` (``L`` = ``segment_beats``),
  and forms the phase and the raw count for the envelope.
- Stage C forms the base row ``b = max(floor(start / 8), 0)``, the row advance
  from the previous group, the lane offsets, the upper clamp and the row
  needed, ``b + 3``.

The chain moves one group at each issue. The eight clamped 5-bit selects of
each lane are formed from stage C and loaded into P0 with the coefficient
address ``{kernel, phase}`` and the raw count. A window sample whose index
lies below 0 or above ``8L - 1`` therefore selects ``x[0]`` or ``x[8L - 1]``
in the queue, which gives the edge rule of Interface, Jobs. Clamping the
window start to ``8L - 1`` changes nothing at the ports, because a window
that starts there or later reads only the last sample.

Position
~~~~~~~~

``position`` holds the job control. It takes the job registers when a request
arrives and no job is running, limits the step to 1/128 to 3, counts points,
and ends the job (Interface, Job start). Lane ``i`` works at ``p + i * s``, and
``p`` advances by ``LANES * s`` for each group of points. For each lane it
forms ``n = floor(position)``, the phase (the top seven fraction bits), the
window offset, and the envelope mask, which says how many of ``x[n - 2]`` to
``x[n]`` lie after the previous point's position.

A group enters P0 at an enabled edge when the chain holds it, points are still
due, and ``b + 3`` is at most the number of rows captured so far, a compare of
two registers. The writer may write tile use ``u`` once the next row to read
``R`` satisfies ``R >> 9 >= u - 1``. ``R`` starts at the first needed row, so
rows before the first window count as read, and once the last group is issued
the remaining beats are taken without being written.

The front delay of Interface, Throughput and latency comes from this path. A
beat taken at edge ``a`` is written at ``a + 1``, and the first group waits
for two pair reads, each captured the edge after it is made, before its
``b + 3`` rows count as captured. It enters P0 at ``a + 5``. The front-end
unit bench measured 5 for every start and segment length that it ran (start 0,
an odd base row, a start past the segment's end, one and two beats, the step
limits), at ``LANES`` = 1, 2 and 3.

Window extraction
~~~~~~~~~~~~~~~~~

In P1 each lane picks its eight samples ``x[n - 3]`` to ``x[n + 4]`` from the
24 samples of the first three queue rows, one 24-to-1 multiplexer for each
window sample. The result goes into the lane's P2 window register. While P1 is
held, the queue keeps the rows of the held group, so the extraction gives the
same window in every cycle of the stall.

Lanes
~~~~~

Each lane has its own coefficient SRAM, written with every coefficient beat.
The row address ``128 * kernel + phase`` is set up in P0, and the macro's clock
comes through the lane's P1 clock gate, which is enabled when P1 advances or a
coefficient row is written. The macro therefore reads exactly when its point
enters P1, and its output holds that point's row for as long as P1 holds.

.. note::

   The coefficient macro must not see an edge while P1 is held. Take point
   ``k`` in P1 with its row on the macro's output and point ``k + 1`` in P0
   with its address on the macro's pins, and ``out_ready`` low, so the next
   edge holds every gated stage. A macro on the free-running clock would read
   at that edge and put point ``k + 1``'s row on its output, and P2 would later
   capture that row for point ``k``. With a phase that changes from point to
   point, every stall would corrupt one point in each lane. Holding chip
   enable low instead is no cure, because the platform's model then drives X
   on the read data.

The rest of the lane is a fixed datapath:

- Eight signed 12 x 14 products of window sample and coefficient are generated
  in P2, compressed in P3 and P4, and added in P5. The sum needs 29 bits, since
  each product has 26 bits and eight of them add three.
- The linear path uses ``c[3] = 4096 - 32 * phase`` and ``c[4] = 32 * phase``,
  which gives ``4096 * w[3] + 32 * phase * (w[4] - w[3])``. The delta times the
  phase is formed in P2 and the linear sum in P4.
- The slope test runs beside the multipliers and not ahead of the weight
  select. The seven first differences are formed in P2, their absolute values
  and maximum in P3, and the compare with the threshold in P4.
- In P6 both sums are rounded half up at bit 12 and saturated to 12 bits, and
  the slope flag selects one result and sets the mode code. This is exact,
  because rounding and saturation are the same function of the full-precision
  sum, and the flag only chooses which sum that function is applied to.
  Selecting after rounding gives the value that selecting the weights would
  have given. It takes the slope test off the path from the window to the
  weights.
- From release 1.2 the range check on the rounded kernel sum in P6 also
  gives the clip bit of Interface, Jobs (see ECO 1).
- The envelope samples are the masked ones among ``w[1]`` to ``w[3]``. With a
  step of at most 3 a point passes at most three new samples, and they always
  lie in its own window. Their minimum and maximum are formed from P2 to P4,
  and P7 combines them with the output value. The first point of a job has an
  empty mask.

While no job is running the lanes' stage gates stay closed, except that the
P1 gate opens for a coefficient write.

Output port
~~~~~~~~~~~

Each lane ends in its P8 register. At the next edge the lanes' points are
packed into slots (valid bit set, unused slots all zeros) and written into a
two-entry output queue, which drives ``out_valid`` and ``out_data`` from its
registers. From release 1.2 each point's clip bit goes into bit 14 of its slot
(Interface, Output beats).

``out_ready`` is registered at the east edge in a bank of copies. Each copy
drives the enables of a few clock gates, one gate for each stage group and
lane, placed beside the registers it clocks. A one-cycle enable over several
thousand registers thus becomes a net of a few dozen gate enables at most. The
registered value enables every stage from P0 to P8 at the next edge
(Interface, Output flow control).

Two entries are enough. In steady flow the queue holds one beat, the one on
``out_data``. When ``out_ready`` falls, the pipeline still advances once on
the old registered value, and that beat takes the second entry.

Ring and job_sync
~~~~~~~~~~~~~~~~~

``ring`` holds the 112-bit segment, the 104 bits of job registers, the pending
request and the sticky flags, all on ``ring_clk`` (Interface, Register ring).
An update never writes the job registers while a request is pending, so the
core may read them at any time during the handshake. ``job_sync`` carries the
request to the core and the acknowledge back, with a reject flag beside the
acknowledge, and brings ``busy`` and ``coefficient_error`` into the ring
domain. Its crossings are described under Clocks and resets.

Pipeline
--------

A group of points is registered in P0 and moves one stage a cycle while the
registered ``out_ready`` is high.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - Lane positions registered, phase, coefficient row address to the macro
   * - P1
     - Coefficient read, window offsets, window extraction into the P2 window
       register, envelope masks
   * - P2
     - Partial products, first differences, linear delta times phase
   * - P3
     - Partial-product compression, absolute differences and their maximum
   * - P4
     - Sum compression across the eight products, threshold compare, linear
       sum, raw envelope minimum and maximum
   * - P5
     - 29-bit carry-propagate add
   * - P6
     - Round and saturate both sums, select by the slope flag, mode code and
       clip bit
   * - P7
     - Envelope of the output value and the raw samples
   * - P8
     - Output register of the lane, packed into the output queue at the next
       edge

The latency is 9 cycles from P0 to the output beat (Interface, Throughput and
latency). The limit is 14 cycles, so five stages remain for timing fixes, each
of which adds a cycle to the latency.

Stage budget
~~~~~~~~~~~~

The cell figures are read from the ASAP7 LVT SS Liberty
(``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``) at a 40 ps slew on data and clock
and a 5.76 fF load. The SRAM figures are from ``fakeram_256x128.lib``, which
has one value for every slew and load and no corners, so every SRAM path below
is an estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock period
     - 941 ps
   * - Setup uncertainty
     - 28 ps
   * - Derate
     - 5% on the launch clock-to-Q and the logic
   * - ``DFFHQNx1_ASAP7_75t_L`` clock to QN
     - 93 ps rising, 90 ps falling
   * - ``DFFHQNx1_ASAP7_75t_L`` setup
     - 11 ps rising, 3 ps falling
   * - ``SDFHx1_ASAP7_75t_L`` clock to QN, setup (after the scan swap)
     - 94 ps, 25 ps
   * - ``ICGx1_ASAP7_75t_L`` enable setup
     - 52 ps
   * - ``fakeram_256x128`` clock to output
     - 218 ps
   * - ``fakeram_256x128`` setup, hold
     - 50 ps, 50 ps

The logic allowed between two timing points is ``(941 - 28 - setup) / 1.05 -
clock-to-Q``. Full scan replaces every flip-flop with an ``SDFH`` cell, so we
plan with the scan figures.

.. list-table::
   :header-rows: 1

   * - Path
     - Logic allowed
   * - Register to register (DFFHQN)
     - (913 - 11) / 1.05 - 93 = 766 ps
   * - Register to register (SDFH)
     - (913 - 25) / 1.05 - 94 = 752 ps
   * - Register to SRAM input
     - (913 - 50) / 1.05 - 94 = 728 ps
   * - SRAM output to register
     - (913 - 25) / 1.05 - 218 = 628 ps
   * - Register to clock gate enable
     - (913 - 52) / 1.05 - 94 = 726 ps, less the gate's early clock

At 25 to 35 ps for an LVT gate at SS, 752 ps is about 25 levels of logic.

Three stages are tight:

- P1 extraction. The eight 5-bit selects of each lane are registered in P0,
  so P1 holds only the 24-to-1 multiplexer of 12-bit samples. Each queue sample is a candidate for up to eight window
  places in each lane, so the queue registers carry sixteen multiplexer loads
  and need buffering.
- P2 partial products. The coefficient's recoding and the partial-product
  selection share the stage. Every window bit drives one selector in each
  partial-product row, the first differences, the linear term and the
  envelope, about twenty loads.
- The P0 decision. It gates the P0 registers and moves the positions that the
  next decision looks at, so a spare stage cannot split it. The row numbers of
  the next group are therefore formed two groups ahead in the precompute chain
  (see Position), and the decision is a compare of two registers.

The coefficient read in P1 has 628 ps for a direct path into the P2 register,
and the later lane stages are adder and compare logic well inside the budget.

Throughput
----------

Each lane produces one point per cycle while ``LANES * step`` is at most 8,
which holds for every step at ``LANES`` = 2. A group moves ``LANES * s`` samples
per cycle, so the first row that the group in P1 needs advances by at most one
row per cycle, and the queue sheds at most one row per edge. The prefetcher
reads two rows per cycle. The rate then depends only on whether the queue
holds the rows of each group in time, which is a question of depth.

Queue depth
~~~~~~~~~~~

We count the rows from the first row of the group in P1 to the last row of the
next group to enter P0, two groups later.

- At step 3 and ``LANES`` = 2 a group's windows cover ``x[n - 3]`` to
  ``x[n + 7]``, and the next group starts 12 samples later. That span is 23
  samples, which touches four rows at worst.
- At step 8/3 and ``LANES`` = 3 a group's windows cover ``x[n - 3]`` to
  ``x[n + 10]``, and the next group starts 16 samples later. That span is 30
  samples, which touches five rows at worst.

Rows arrive in even and odd pairs, so the queue can hold one row past the last
row needed, and the pair in flight needs two places. Five rows, one row ahead
and a pair in flight make eight at ``LANES`` = 3. At ``LANES`` = 2 the same
count is seven, one row less than the queue's depth.

Trace at step 3
~~~~~~~~~~~~~~~

The plan's trace below was worked out by hand for step 3, ``LANES`` = 2 and
start 3.0. Group ``g`` has lane 0 at ``n = 3 + 6g`` and lane 1 at ``n = 6 +
6g``, so its windows cover ``x[6g]`` to ``x[6g + 10]``. Cycle 0 follows the
edge that clocks the first pair read into the tile macros. The trace applies
these rules:

- A pair read clocked at an edge is captured into the queue at the next edge.
- At an edge a new pair is read if the queue holds at most six rows after that
  edge's shift and capture.
- A group enters P0 at the edge after a cycle in which all its rows are in the
  queue.
- At each edge the queue sheds its head row if the group entering P1 does not
  need it.

.. list-table:: Plan trace, step 3, LANES = 2, start 3.0
   :header-rows: 1

   * - Cycle
     - P1 (rows)
     - P0 (rows)
     - Next group (rows)
     - Enters P0 at next edge
     - Queue
     - Pair in flight
   * - 0
     -
     -
     - g0 (0-1)
     - no
     - empty
     - 0, 1
   * - 1
     -
     -
     - g0 (0-1)
     - yes
     - 0 to 1
     - 2, 3
   * - 2
     -
     - g0 (0-1)
     - g1 (0-2)
     - yes
     - 0 to 3
     - 4, 5
   * - 3
     - g0 (0-1)
     - g1 (0-2)
     - g2 (1-2)
     - yes
     - 0 to 5
     - 6, 7
   * - 4
     - g1 (0-2)
     - g2 (1-2)
     - g3 (2-3)
     - yes
     - 0 to 7
     -
   * - 5
     - g2 (1-2)
     - g3 (2-3)
     - g4 (3-4)
     - yes
     - 1 to 7
     -
   * - 6
     - g3 (2-3)
     - g4 (3-4)
     - g5 (3-5)
     - yes
     - 2 to 7
     - 8, 9
   * - 7
     - g4 (3-4)
     - g5 (3-5)
     - g6 (4-5)
     - yes
     - 3 to 9
     -
   * - 8
     - g5 (3-5)
     - g6 (4-5)
     - g7 (5-6)
     - yes
     - 3 to 9
     -
   * - 9
     - g6 (4-5)
     - g7 (5-6)
     - g8 (6-7)
     - yes
     - 4 to 9
     - 10, 11
   * - 10
     - g7 (5-6)
     - g8 (6-7)
     - g9 (6-8)
     - yes
     - 5 to 11
     -
   * - 11
     - g8 (6-7)
     - g9 (6-8)
     - g10 (7-8)
     - yes
     - 6 to 11
     - 12, 13
   * - 12
     - g9 (6-8)
     - g10 (7-8)
     - g11 (8-9)
     - yes
     - 6 to 13
     -
   * - 13
     - g10 (7-8)
     - g11 (8-9)
     - g12 (9-10)
     - yes
     - 7 to 13
     -

From cycle 1 on the decision is yes in every cycle, so a group enters P0 at
every edge and both lanes run at the full rate. In the cycles shown the queue
is full only in cycles 4 and 12, and from cycle 4 on each group's rows have
been in the queue for at least two cycles when it enters. Four groups use three
rows, which is 0.75 rows per cycle.

The RTL keeps the rate with the same depth. The front-end unit bench gave the
trace below at step 3, ``LANES`` = 2 and start 3.0 (cycle 0 follows the edge
that issues points 0 and 1). The queue first holds eight rows in cycle 1, and
a group is issued at every edge. Across row 512 the bench kept one group per
cycle too.

.. list-table:: Simulated trace, step 3, LANES = 2, start 3.0
   :header-rows: 1

   * - Cycle
     - Head
     - Rows held
     - Pair read or arriving
     - Issued at next edge
   * - -1
     - 0
     - 0 to 3
     - 4, 5 arriving, 6, 7 read
     - points 0, 1
   * - 0
     - 0
     - 0 to 5
     - 6, 7 arriving
     - 2, 3
   * - 1
     - 0
     - 0 to 7
     -
     - 4, 5
   * - 2
     - 0
     - 0 to 7
     -
     - 6, 7
   * - 3
     - 1
     - 1 to 7
     - 8, 9 read
     - 8, 9
   * - 4
     - 2
     - 2 to 7
     - 8, 9 arriving
     - 10, 11
   * - 5
     - 3
     - 3 to 9
     -
     - 12, 13
   * - 6
     - 3
     - 3 to 9
     - 10, 11 read
     - 14, 15
   * - 7
     - 4
     - 4 to 9
     - 10, 11 arriving
     - 16, 17
   * - 8
     - 5
     - 5 to 11
     - 12, 13 read
     - 18, 19

Tile supply
~~~~~~~~~~~

The tile port takes at most one beat, one row, per cycle, and the lanes use
``LANES * s / 8`` rows per cycle, 0.75 at step 3. After the first use the
writer fills a use in 512 cycles while the reader spends about 683 cycles on
the one before, so the next use is full before the reader needs it whenever
the controller keeps up with the lanes. The first points of a job wait for the
first tile, which is 512 beats, or all of a shorter segment, plus the fixed
front delay of Interface, Throughput and latency.

Clocks and resets
-----------------

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge and drives a single tree.
The SRAM clock pins are balanced against the register sinks. A tile macro's
clock pin is at the top of its pin edge, near the north core edge, so its
branch runs up the channel. The coefficient macros are clocked from their
lanes' P1 gates and are balanced as sinks below those gates.

``ring_clk`` drives a small tree in the south-west, next to the ring pins. The
two clocks are asynchronous.

Crossings
~~~~~~~~~

Every signal between the domains passes through ``job_sync``:

- The job request, from ring to core, is a four-phase request and acknowledge,
  each through a two-flop synchronizer.
- The 104 job-register bits cross as qualified data. The ring holds them from
  the update until the handshake is idle again, and the core reads them only
  after its synchronizer has seen the request.
- A reject flag returns beside the acknowledge. A core reset sets it and the
  taking of a job clears it. The ring samples it while it sees the acknowledge
  and then sets ``go_lost``. A job taken just before a core reset, whose
  acknowledge the ring had not yet seen, is therefore also reported lost.
- The ring refuses a go until the handshake is idle, which includes two ring
  cycles after the request falls. Without that hold a core reset could cut the
  acknowledge short, and a new request would take the core's second answer as
  its own.
- ``busy`` and ``coefficient_error`` are levels and reach the ring through
  two-flop synchronizers.

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
941 ps, with a false path for hold. The qualified data thus settles within one
core period of the request, while the core reads it no earlier than two core
edges after the request can first be sampled.

Resets
~~~~~~

Each reset is sampled by an entry register and passed through a second stage
of replicated registers, each copy placed near the control state it clears.
The resets reach only control state (valid bits, counters, state machines and
handshakes). Data registers, the tile buffers and the coefficient tables keep
their contents.

While the core is in reset, the registered reset is ORed into the enable of
every clock gate. Without it a core reset could not clear the valid bits of
stages held by a low ``out_ready`` or an idle job, since those stages get no
edge, and up to nine old beats would leave after the reset. The same holds at
power-up, when the valid bits start at random values.

The minimum lengths are in Interface, Resets. At the core's minimum length the
replicated stage is asserted for four cycles, so every control register sees
four clearing edges with its gate open. One edge clears a register that is
reset directly, and the others cover control state that loads from other
control state, such as the second register of a two-stage chain.

A reset of one domain leaves the other domain's registers alone. After its
reset the core takes a request only once it has seen it low, and a request
still high after a core reset is answered with the reject flag and dropped
(Interface, Resets).

Scan
~~~~

Full scan uses ``SDFHx*`` cells, which have only a QN output, so each
flip-flop of a chain inverts the bit it passes on. There are nine chains, eight on ``core_clk`` and one on
``ring_clk``. They are balanced, stitched in placement order, never mix clocks,
and never end on a synchronizer's first stage, so that flop keeps a single
short load. The clock gates take ``scan_en`` on their test enable and are open
in shift.

The constraints have two modes. In ``func`` ``scan_en`` is 0 by case analysis,
and in ``shift`` it is 1 and both clocks run at 100 MHz.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers, with a
minimum delay of 0. Each port is driven by ``BUFx4_ASAP7_75t_L`` and loaded
with 10 fF. The logic left inside the block is ``(period - uncertainty -
budget - setup) / 1.05`` for an input and ``(period - uncertainty - budget) /
1.05 - clock-to-Q`` for an output, with the scan flop's figures from the stage
budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
     - Left inside the block
   * - ``tile_valid``, ``tile_tag``, ``tile_data`` (in)
     - func
     - 423 ps
     - (913 - 423 - 25) / 1.05 = 443 ps
   * - ``tile_ready`` (out)
     - func
     - 423 ps
     - (913 - 423) / 1.05 - 94 = 373 ps
   * - ``out_ready`` (in)
     - func
     - 376 ps
     - (913 - 376 - 25) / 1.05 = 488 ps
   * - ``out_valid``, ``out_data`` (out)
     - func
     - 376 ps
     - (913 - 376) / 1.05 - 94 = 417 ps
   * - ``core_rst_n`` (in)
     - func
     - 470 ps, half a period
     - (913 - 470 - 25) / 1.05 = 398 ps
   * - ``ring_*`` (in, out)
     - func, shift
     - 5 ns of 10 ns, 200 ps uncertainty
     - 4,548 ps in, 4,477 ps out
   * - ``scan_in``, ``scan_out``, core chains
     - shift
     - 5 ns of 10 ns, 28 ps uncertainty
     - 4,711 ps in, 4,641 ps out
   * - ``scan_in[8]``, ``scan_out[8]``, ring chain
     - shift
     - 5 ns of 10 ns, 200 ps uncertainty
     - 4,548 ps in, 4,477 ps out

The skew among the port registers comes out of these figures. With a minimum
delay of 0 an input reaches its register when the clock does, so each input
path needs the register's hold time plus 8 ps of its own delay at FF, which
hold repair adds where the wire does not.

The budgets rule out any path from one port to another. A pin-to-port-register
path from ``core_rst_n`` to ``tile_ready`` would leave 941 - 28 - 470 - 423 =
20 ps for the whole path inside the block, and a ``tile_ready`` that followed
``tile_valid`` would leave 913 - 846 = 67 ps. ``tile_ready``, ``out_valid`` and
``out_data`` therefore come straight from registers, the two-entry buffers on
both ports absorb the cycle that this costs, and the reset is registered before
it reaches either port.

In ``func`` the scan ports keep the 5 ns budget of ``shift`` as well. They
cannot meet it in one core period, so the functional constraints give them a
multicycle path of six core cycles, with the hold check at the launch edge.
This is safe because ``scan_en`` is 0 in ``func``, so every scan flip-flop
takes D and never SI, and ``scan_out`` is read only in ``shift`` (Interface,
Scan). Every bench run toggles ``scan_in`` at random with ``scan_en`` at 0, so
on a scan netlist a path from SI that did matter would break the bit-exact
checks.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the cell area, the macros, the starting utilization
and the shape of the keep-out. The cell area is the plan figure of about
46,000 cells and 5,500 um2 before scan, clock tree and repair. The first
synthesis will replace it, and the outline is fixed from that synthesis at RTL
freeze.

- Macros, ``M = 6 x 16.72 x 84 = 8,427 um2``.
- Cells, ``C = 5,500 um2``.
- Core ``W x H`` with ``W = 1.6 H``.
- Keep-out ``W/4 x H/3`` at the north-east corner, so the placeable core is
  ``11/12`` of the core.

At 54% over the placeable core::

   (11/12) W H = (C + M) / 0.54 = 13,927 / 0.54 = 25,791 um2
   W H = 28,135 um2
   1.6 H^2 = 28,135, so H = 132.6 um and W = 212.2 um
   keep-out = 53.0 um x 44.2 um

We take 212 x 133 um, with a keep-out of 53 x 44.3 um.

.. list-table::
   :header-rows: 1

   * - Utilization of 13,927 um2
     - Base
     - Value
   * - Over the core less the keep-out
     - 25,846 um2
     - 53.9%
   * - Over the whole core (the sign-off figure)
     - 28,196 um2
     - 49.4%

The first synthesis at ``LANES`` = 2 gave 39,055 standard cells and 4,843 um2
before scan, below the plan figure, and set ``LANES`` = 2 (``LANES`` = 1 and 3
gave 24,481 and 56,850 cells, see runs). The floorplan script solves the same
equations from the synthesized area on the placement grid, which gives a core
of 206.874 x 129.600 um (die 211.194 x 133.920 um), a keep-out of 51.732 x
43.2 um, channels of 16.0 um and 6.8 um from the macro row to the keep-out. Its
utilization is 54.00% of the core less the keep-out and 49.49% of the whole
core.

Planned size
~~~~~~~~~~~~

The plan put the block at about 46,000 placed cells. We now plan on about
40,000: 39,055 cells from synthesis at ``LANES`` = 2 and 39,886 placed and
routed cells without taps, fill and decap in the signed-off database (runs,
sign-off of the rebuilt block). The plan figure assumed about 4,000 hold
buffers on the SRAM inputs at FF. Hold repair added 2,140 buffers in all
(1,361 after the clock tree, 710 at global route and 69 on the routed
database), of which 4 drive an SRAM input, and the tree, tie cells and slew
repair about 380 more, so the count rose from 37,366 at placement to 39,886.
``LANES`` = 3 would place about 54,000 cells and needs a seventh SRAM, which
the six-SRAM floorplan does not hold. The function is neither cut nor padded
to reach a count, and the outline and the 54% utilization follow from the
synthesized area, not from the cell count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - Planned now
   * - Placed cells without taps and fill
     - about 46,000
     - about 40,000
   * - Cell area before scan, tree and repair
     - about 5,500 um2
     - 4,843 um2

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 81c9aa5, the last commit that changed rtl/. The
first full pass (runs, first full pass) closed setup with +100 ps and hold
with +4.4 ps at sign-off, with coverage at 100% of lines and branches and 29 of
30 and 19 of 20 mutants caught, so no report called for an RTL change. The
outline is fixed from the frozen netlist: core 206.874 x 129.600 um, die
211.194 x 133.920 um, a die area of 28,283.1 um2. From here on an RTL change
needs a reason from a report, a review or a failing test, given in its commit
and in runs.

We use the core less the keep-out as the base, because no cell can be placed
in the keep-out (Design review, finding 7). Read as the whole-core figure, 54%
would shrink the core to about 203 x 127 um, and the macro row would no longer
fit. The floorplan check reports both figures.

Macro row
~~~~~~~~~

The six SRAMs stand flush with the north core edge in three pairs. The pin
edges of each pair face a channel of about 16 um between the two macros, and
the backs of neighbouring pairs touch. Tile 0 is the west pair, tile 1 the
middle pair, and the coefficient tables of lanes 0 and 1 the east pair,
nearest the lanes.

Each macro's 267 signal pins lie on its 84 um west edge in ``R0``, read data at
the bottom and clock and controls at the top. The west macro of each pair is
therefore mirrored (``MY``) so that its pins face east into the channel, and
the east macro is left in ``R0`` with its pins facing west into the same
channel (Design review, finding 5). Read data comes out at the bottom of each
channel, next to the logic band.

The row is ``3 x (2 x 16.72 + 16) = 148.3 um`` long. The room west of the
keep-out is ``0.75 x 212 = 159.0 um``, which leaves 10.7 um, more than the
5 um that we keep to the keep-out. If a smaller outline is chosen the channels
go down to 15 um first (145.3 um of row), and the utilization figure is
revisited after that.

Below the row a band of ``133 - 84 = 49 um`` runs along the south edge, and the
region below the keep-out is 53 um wide and 88.7 um tall. The logic fills both
and follows the data from west to east. ``LANES`` = 3 would need a seventh SRAM
and a new floorplan, and is not planned.

The macros have 828 inputs in all (eight address bits, 128 write-data bits,
write enable and chip enable on each). Hold at FF is expected to need about
five buffers on each of them, about 4,100 buffers and 300 um2 of
``BUFx2``-sized cells. These sit in the channels, whose area is 4,032 um2.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - West
     - ``tile_valid``, ``tile_tag``, ``tile_data``, ``tile_ready``
     - 131
     - M4
     - 0 to 49 um, below the macro row
   * - East
     - ``out_valid``, ``out_data``, ``out_ready``
     - 194
     - M4
     - 0 to 88 um, below the keep-out
   * - South
     - clocks, resets, ring, ``scan_en``, ``scan_in``, ``scan_out``
     - 27
     - M5
     - clocks and resets at the middle, the ring pins west of them and the
       scan pins east
   * - North
     - none
     - 0
     -
     -

The west pins stay below the row because the west macro's obstruction covers
M1 to M4 up to the core edge.

Keep-out
~~~~~~~~

The keep-out is reserved for the sample-clock PLL. It is a hard placement
blockage with routing blockages on M1 to M7, and the power straps stop at its
edges.

Sketch
~~~~~~

::

   y=133    +------+------+------+------+------+------+------+------+------+---+---------------+
            | T0e  |      | T0o  | T1e  |      | T1o  |  C0  |      |  C1  |   |               |
            |  MY >|  ch  |< R0  |  MY >|  ch  |< R0  |  MY >|  ch  |< R0  |   |    keep-out   |
            |      |      |      |      |      |      |      |      |      |   |   53 x 44 um  |
            |      |      |      |      |      |      |      |      |      |   +---------------+ y=89
            |      |      |      |      |      |      |      |      |      |                   |
            |      |      |      |      |      |      |      |      |      |  output_port      |
   y=49     +------+------+------+------+------+------+------+------+------+  out_ready bank   |
   west     |  tile_port    tile_buffer control    window_extract    lanes 0 and 1             | east
   tile     |  row_prefetch    position                            (MAC, slope, envelope)      | out
   pins     |                                                                                  | pins
   y=0      +----------------------------------------------------------------------------------+
            x=0   ring, job_sync, ring_clk     core_clk      scan pins                        x=212

``>`` and ``<`` mark the pin edge of each macro, facing the channel ``ch``.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps as on the
platform, and M7 straps. M8 and M9 belong to the chip's grid, and we draw its
straps over the block as the block's supply pins, which is where the static
drop is fed from. Each SRAM's M4 supply stripes are joined by M5 straps over
the macro. No strap enters the keep-out, and the M8 and M9 straps have no
vias down inside it.

The static drop is held to 3% of the supply on each rail, 21 mV at the 0.70 V
of TT, where it is analysed, with 4 mW for each active SRAM. We count all six
SRAMs as active, which covers the five that can be busy in one cycle (two tile
macros reading, one writing, and two coefficient tables). The cells' power
comes from the activity of the workload run.

The 3% is measured from the block's M8 and M9 pins. The chip's grid above those
pins adds its own drop, so the limit is split between the block and the chip
level, and the top-level owner adds our figure to the chip's own.

Verification plan
-----------------

The reference model (``model/maggiore_model.py``) is the golden reference. It
computes the points of Interface, Jobs exactly, and the testbench compares
every output beat with it. The testbench is written from Interface by an
engineer other than the RTL's author. This section states what is planned, and
the results are recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Checks
     - Pass
   * - ``workload``
     - Long jobs at full rate, counted from the first output beat to the last,
       and the activity for power
     - ``FIGURE sustained_rate_pct`` (points per cycle as a percentage of
       ``LANES``) at least 99
   * - ``stalls``
     - ``out_ready`` low on a random 25% of cycles at a step whose phase
       changes every point, with a drop directed at the cycle after a
       coefficient read; ``out_ready`` held low across a status poll from
       one of four cycles around the entry of a job's only group into P0,
       with a coefficient row waiting behind the last sample beat
     - Bit-exact, ``busy`` high during the hold, ``FIGURE stalled_rate_pct``
       (a percentage of 0.75 ``LANES``) from 99 to 101
   * - ``latency``
     - The count of Interface, Throughput and latency
     - ``FIGURE latency_cycles`` at most 14
   * - ``kernels``
     - Sinc, cubic and the linear fallback at the threshold's edges
     - Bit-exact
   * - ``edges``
     - Segment edges, step limits, empty jobs, and the rows across row 65,536
       and at the end of a segment of 65,540 beats, whose samples the bench
       computes from a formula instead of reading them
     - Bit-exact
   * - ``coefficients``
     - Coefficient beats before and after the go of a waiting job, and a
       mid-job beat that must be dropped and flagged
     - Bit-exact, flags as in Interface
   * - ``ring``
     - Shift and update, read-back, status polls while a job is pending,
       refused and cleared flags
     - As in Interface, Register ring
   * - ``core_reset``
     - Core reset alone in mid-traffic, with ``out_ready`` low, with the job
       idle, in every core cycle of the handshake, at the minimum length, with beats
       offered on both ports around each reset edge, and a controller model
       that is not reset
     - As in Interface, Resets, and the next job completes
   * - ``ring_reset``
     - Ring reset alone in mid-traffic and in every ring cycle of the
       handshake
     - As in Interface, Resets
   * - ``both_resets``
     - Both resets together at their minimum lengths, in every core cycle of
       the handshake and from a state left by random traffic
     - As in Interface, Resets
   * - ``random``
     - Random jobs, traffic and stalls
     - Bit-exact
   * - ``clipping``
     - From release 1.2 only. Clipped and clean points in both slots with
       both kernels, linear points beside them, back-to-back jobs, and
       ``out_ready`` low on a random 25% of cycles
     - Bit-exact against the patched model, bit 14 included

A directed section also holds ``out_ready`` low after a go and then raises it,
to show that no beat is offered while it is low and that the job completes.

Besides the bench runs, our own scripts shift a pattern through each of the
nine chains of the stitched netlist and check the data at each ``scan_out``
with the polarity that the chain's length gives, and run a short four-state simulation in Icarus in which no
control output may be unknown after reset. The sign-off command runs the bench
on the RTL and on the netlists, draws mutants from the first version whose
bench passes, and measures coverage from RTL freeze on.

The sign-off command leaves two mutants uncaught (3 and 102), which no bench
run can reach. ``tests/formal/run_survivors.sh`` shows, over the first 19 or
20 core cycles from reset, that neither changes what the lanes receive (runs,
surviving mutants).

Reset, scan and four-state rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's requirements add rules for resets, scan and four-state
simulation. The table names the run that covers each of them. Bench runs are
named as in ``design.json``, our own checks by their make rules, and proofs by
their files in ``tests/formal``. Every bench run starts with the power-up
reset, in which the ring reset is held low for its minimum of four
``ring_clk`` edges and the core reset is released only after that (Interface,
Resets).

.. list-table::
   :header-rows: 1

   * - Rule
     - Covered by
   * - A reset of one domain alone does what Interface, Resets states, and
       leaves the other domain and the crossing alone
     - ``core_reset`` (idle and in traffic), ``ring_reset`` (idle and in
       traffic), ``job_sync.sby`` for the crossing
   * - No port accepts a transfer while the logic behind it is in reset
     - Every run with a core reset checks that ``tile_ready`` and
       ``out_valid`` stay low through the reset while beats are offered.
       ``ring_reset`` checks that ``ring_out`` is 0 and that the segment reads
       back cleared.
   * - Each reset alone in mid-traffic
     - ``core_reset`` (two resets during a long job, one with ``out_ready``
       low across it), ``ring_reset`` (a job running with ``out_ready`` high
       on 20% of cycles)
   * - An access in the first cycle after each reset ends
     - Core: beats are offered through every core reset, ``tile_ready``
       must be high in cycle ``j + 2``, so the first beat is taken at edge
       ``j + 3``, and the next job must be bit-exact. Ring: ``ring_reset``
       starts a shift in cycle ``j + 1`` after a reset of minimum length and
       after one of 30 cycles, and checks the word read back.
   * - Each reset at its minimum length (4 ``core_clk``, 4 ``ring_clk``)
     - ``core_reset`` (idle and the handshake sweep), ``ring_reset`` (idle and
       the handshake sweep)
   * - Both resets together at their minimum lengths
     - ``both_resets``
   * - Resets from a random start state
     - The sign-off command's gate-level runs, which repeat every bench run
       on the synthesized and final netlists from three random starts.
       ``check-xprop`` starts the RTL and both netlists from unknown values.
       ``both_resets`` ends with both resets from a state left by random
       traffic.
   * - Resets in each cycle of a transfer between clocks
     - ``core_reset`` and ``both_resets`` place the reset in every core
       cycle from two cycles before the update edge to 70 cycles after it,
       beyond the six ring cycles that the handshake takes. ``ring_reset`` places it in every
       ring cycle from three before the update to eight after it.
       ``job_sync.sby`` proves the handshake with resets of either domain in
       any cycle and any phase of the two clocks.
   * - Data registers, tile buffers and coefficient tables keep their
       contents through a reset
     - ``core_reset``, ``ring_reset`` and ``both_resets`` load the
       coefficient table once and check every later job bit-exact
   * - A request still pending after a core reset is answered and reported
       lost
     - ``core_reset`` (``go_lost`` expected for a reset before the core can
       see the request), ``job_sync.sby``
   * - A request withdrawn by a ring reset never starts a job
     - ``ring_reset`` (the job that does or does not start), ``job_sync.sby``
   * - Scan inputs have no effect while ``scan_en`` is 0
     - Every bench run toggles ``scan_in`` at random, on the RTL and on the
       netlists
   * - A pattern shifts through each of the nine chains with the polarity
       that its length gives
     - ``check-scan`` on the stitched netlist, ``check-scan-fails``
   * - No control output is unknown after reset in a four-state simulation
     - ``check-xprop`` (Icarus, on the RTL and the synthesized and final
       netlists), ``check-xprop-fails``

Some rules are covered less than fully:

- Both resets at their minimum lengths from a random start cannot be run as
  one case, because at power-up the core reset must outlast four ring cycles.
  The random starts cover the ring reset at its minimum and a long core
  reset, and ``both_resets`` covers the minimum lengths from traffic.
- On the RTL the bench starts from all ones only. Random starts are run by
  the sign-off command on the netlists.
- The handshake sweeps run at one phase between the two clocks for each seed.
  Other phases rest on ``job_sync.sby``.

``make job-sync-proof`` runs ``job_sync.sby`` on ``job_sync`` alone, and CI
runs it. The proof (abc pdr) and a bounded check of 40 steps (smtbmc z3) must
pass, and five reachability runs must fail with a trace. With either reset
raised in any cycle and the two clocks in any phase, the proof shows that
every job start answers a go that the ring launched and that no core reset has
cut, that it takes the job word written at that go's update, that the job
parameters change only at a start, that a go is reported lost only after a
core reset, and that a go withdrawn by a ring reset starts no job later than
the third core edge after the ring edge that clears its request. The
reachability runs show a start, a lost go, a start after a lost go, a ring
reset that withdraws a go, and a start at that third edge. The bounded check
does not reach a withdrawn go (the first comes at step 44), so that property
rests on the proof. A single run of the bounded check at 60 steps passed
(runs/19-ci-function-and-handshake-proof), and is not repeated in CI. ``make job-sync-proof-fails`` shows the proof failing at
that property on a copy of ``job_sync`` whose ring reset leaves the request
raised.
- A ring update in a cycle in which the ring is in reset is reached only by
  the sweep offsets at the update edge, and its outcome is checked through the
  job that does or does not start.

ECO 1
-----

Release 1.1 is signed off, and its views are at the top level. With it the
compositor cannot tell when a drawn value was limited. Sinc rows overshoot
beside a steep edge whose slope stays under the threshold, and the saturated
value looks like any other. ECO 1 adds a clip bit to every output point
(Interface, Jobs and Output beats). It is made as a functional ECO on release
1.1's routed database, which keeps the floorplan, pins, placement and clock
tree, and not as a new build of the block. It arrives with release 1.2.

Logic
~~~~~

Each lane registers its clip bit in P7 beside the value (``p7_clipped``) and
in P8 beside the point (``point_clipped``), on the same gated clocks as the
bits beside them. The output port packs it into bit 14 of the lane's slot,
and the bit moves through the two-entry output queue with the rest of the
slot. Stalls, skid and latency therefore act on it as on the value. The
latency, the rates, the skid, the stalls, the ports and pins, the resets, the
ring and the scan ports are unchanged, and no crossing is added.

Implementation
~~~~~~~~~~~~~~

- The frozen RTL, constraints and flow scripts stay as they are. ``make``
  still rebuilds release 1.1's database in ``build/flow``, and that database
  is the ECO's start.
- The RTL, model and bench changes are patches in ``eco/eco1/``
  (``rtl.patch``, ``model.patch`` and ``bench.patch``), which ``make``
  applies to copies under ``build/eco1``.
- The frozen scripts run unchanged in ``build/eco1``, a root of their own.
  Synthesis of the patched RTL, the ECO stage, and the final stage and views
  therefore never write into ``build/flow``. The patched RTL's netlist is the
  ECO level's ``files.synth``.
- The ECO stage is a Tcl script that works on the base's routed database. It
  takes from the patched netlist every register and port whose function
  differs from the start netlist, matched by name, together with its fan-in
  cone. These are the clip registers ``p7_clipped`` and ``point_clipped`` of
  each lane, the queue bits ``output_port.second_beat[14]`` and
  ``output_port.second_beat[62]``, the output registers of ``out_data[14]``
  and ``out_data[62]`` (which synthesis names after the ports), and the two
  ports themselves, whose tie cells give way to the queue registers and the
  port buffers.
- Fillers and decaps are removed only where new cells go, and every cell of
  the start stays locked in place.
- The new flip-flops are scan flops, stitched into the nearest ``core_clk``
  chain, so the lengths of those chains grow. Their clock pins join the leaf
  nets of their neighbouring bits.
- Only the touched nets are routed again, and hold and setup repair is
  limited to the new cells and nets.
- The base holds no spare cells, so the ECO changes base layers as well as
  metal.

Sign-off
~~~~~~~~

The ECO is signed off as a level of its own, ``maggiore_eco1``, with the same
locked limits as ``maggiore``. Its ``[frozen]`` table takes the base's final
database as the start and keeps the ports, pins, pin order, outline,
placement and clock tree. Its exceptions name only the two removed tie
cells and the eight new clock sinks, because the check does not count the
fill and decap removed under the new cells. The level has the ECO's own
goals, release 1.1's power goal and the project's own margins, as below.

.. list-table::
   :header-rows: 1

   * - Goal or margin
     - Limit
   * - ``cells_moved``
     - 0
   * - ``cells_added``
     - at most 60
   * - ``nets_rerouted``
     - at most 400
   * - Block power without the SRAMs, workload run at TT
     - at most 11.25 mW, release 1.1's goal
   * - Setup at SS
     - at least +28 ps
   * - Hold at FF
     - at least +10 ps
   * - Clock-pin slew at TT
     - at most 60 ps
   * - SLVT share, port skew
     - As at release 1.1

The ECO's hand-off views are committed in ``views/eco1/`` and checked by the
level's own rebuilt entries, while the base level keeps release 1.1's views in
``views/``. The LEF does not change. The ECO's timing models are checked
against its derated database as the base's are, and compared arc by arc with
release 1.1's, where only the arcs of ``out_data[14]`` and ``out_data[62]``
may be new. ``make signoff`` rebuilds the base and the ECO and signs off both
levels. The stage digests of the base's databases must be the same before
and after the ECO.

Verification
~~~~~~~~~~~~

- The patched bench runs every existing run on the ECO's RTL and netlists,
  with the ECO's cases read from ``tests/cases/eco1/``, which the patched case
  generator writes.
- The new run ``clipping`` (``+test=clipping``, see Verification plan) is an
  extra bench entry of the ECO level, because ``design.json`` already holds
  the bench's twelve runs.
- The model's own tests cover the clip rule.
- The sign-off's mutants and coverage run on the ECO's RTL.
- The project's scan shift check, through every chain at its new length, and
  the four-state reset simulation run on the ECO's final netlist.

The results of the ECO's runs are recorded in runs/16-release-1.2.

ECO 2
-----

Release 1.2 is signed off, and a later fix should be possible in metal alone.
The block holds no spare cells, which is why ECO 1 had to change base layers
as well. ECO 2 places groups of spare cells across the standard-cell area and
removes the logic cells that serve nothing. The function does not change.
Like ECO 1 it is made on the routed database of the release before it,
release 1.2's, and it arrives with release 1.3.

What changes
~~~~~~~~~~~~

- Spare groups are added on fill. A tie-low cell in each group holds every
  input of the group, and every output is left open, so a spare draws leakage
  only.
- The sweep removes logic cells none of whose outputs drives a load or a
  port, where the paths around them keep their margins (see Sweep).
- Every other start cell keeps its place and its master. The ports, pins,
  outline, supply grid, scan chains and clock tree are those of release 1.2,
  apart from the tree buffers that the sweep removes, and the abstract does
  not change.

Spare groups
~~~~~~~~~~~~

Each group holds 15 LVT cells, 7.18 um of cell width in all.

.. list-table::
   :header-rows: 1

   * - Cells
     - Names in the group
   * - 2 ``SDFHx1``, the block's scan flip-flop
     - ``flop0``, ``flop1``
   * - 2 ``NAND2x1``
     - ``nand0``, ``nand1``
   * - 2 ``NOR2x1``
     - ``nor0``, ``nor1``
   * - 2 ``INVx1``
     - ``inv0``, ``inv1``
   * - 1 ``BUFx2``
     - ``buf0``
   * - 1 ``AOI22x1``
     - ``aoi0``
   * - 1 ``OAI22x1``
     - ``oai0``
   * - 1 ``XOR2x2``
     - ``xor0``
   * - 2 ``HB4xp67``, the kit's hold delay cell, as used by the hold repair
     - ``delay0``, ``delay1``
   * - 1 ``TIELOx1``
     - ``tie0``

A spare is named ``spare_<group>_<cell>`` with a two-digit group number (for
example ``spare_07_nand1``), and the group's tie net is
``spare_<group>_low``. The tie cell holds the clock, data, scan-in and
scan-enable pins of both flip-flops as well, so a spare's clock pin joins no
tree. The spares join no scan chain. The two delay cells are there because a
metal-only change cannot add a cell, and a new register on a leaf that holds
close to the margin may need one (Design review, finding 22).

No standard cell's centre may lie more than 25 um (Manhattan) from the centre
of a group, taken as the centre of the box around the group's cells. The
groups cover the south band, the region below the keep-out and the channels
of the SRAM pairs, and are numbered from the south-west in bands of 25 um.

The plan put each group in one or two abutting runs of fill with no signal
wire over its pins on M1 or M2. The routed database does not allow that in
the dense logic. The centre of the south band holds about 490 cells per
100 um2, and no run of fill there is long enough in two abutting rows, which
would need about 3.6 um in each, so the groups there deviate from the plan.
eco/eco2/spares.py places each group in two steps:

1. The group is tried in one row or in two abutting rows, each row side by
   side on one run of fill, within 6 um of the target point.
2. Where that fails, the cells are placed one by one, the tie cell first and
   then the widest, each on the nearest free fill. Such a group spreads over
   up to about 11 rows.

In both steps a signal wire over a cell's pins or M2 obstructions costs as
much as 2 um of distance. Wires that still lie over spare pins are left to the
detailed router, which moves them, and they count in ``nets_rerouted``. The
table below is written by eco/eco2/group_table.py (``make eco2-group-table``)
from ECO 2's final database and the stages' reports. It gives each group's
place, how many rows and runs of fill it takes, the wires that lay over its
pins and the nets changed around it. For the flip-flops it names the nearest
``core_clk`` leaf that keeps the hold rule, with the gate that drives it, and
the nearest free-running leaf that meets both the hold and the slew rule of
Metal-only change procedure. It also marks the spares that ECO 3 used (ECO 3:
busy until the last beat has left).

.. image:: images/spares_eco2.png
   :alt: Spare groups of ECO 2 in red, with the 25 um reach of each group's centre in green

The picture (``make doc/images/spares_eco2.png``, from ECO 2's final DEF) shows
the standard cells, the SRAMs, the spares in red and the 25 um reach of each
group's centre in green.

.. include:: spare_groups.rst

Sweep
~~~~~

The sweep runs first, on the start database. It finds, by query, every logic
cell none of whose outputs drives an input pin or a port, and repeats until
none is left, because a removal can leave the driver of the removed cell
without a load. Every cell of a pass is judged before any of them is removed.

A cell is removed only where every path that its input nets launch, capture
or carry keeps 3 ps over the project's margins on the start's extraction.
That is a hold slack of at least +13 ps at FF and a setup slack of at least
+31 ps at SS. For a clock net it covers every path from or to a register
below the net. Any other cell stays and is listed with its net and slack in
the sweep report.

The 3 ps is there because a lighter net moves paths that the ECO does not
touch. The input of an unloaded tree buffer (``BUFx12f``, 2.71 fF at FF) sits
on a ``core_clk`` net balanced to within 5 ps, and in ECO 1 two new sinks on
one leaf moved it by 0.4 ps and took a path from +10.0 to +9.6 ps. A repair
limited to the ECO's nets cannot reach such paths, so the cell stays instead
(Design review, finding 21).

.. list-table:: Sweep of the development run
   :header-rows: 1

   * - Cells
     - Removed
     - Kept
   * - Buffers without a load on the merged reset copies
     - 7 (six on ``net2123``, one on ``ring_reset[0]``)
     - none
   * - ``core_clk`` delay buffers left without a sink by the balancing of
       the gates' branches
     - 5 (``delaybuf_6``, ``7``, ``11``, ``14`` and ``15``)
     - 5 (``delaybuf_0``, ``4``, ``5``, ``12`` and ``13``), whose leaves hold
       10.4 to 12.1 ps at FF

Release 1.1's record had counted nine merged reset copies (seven on
``core_clk``, two on ``ring_clk``) and ten tree buffers without a sink. The
sweep of the release build is recorded in runs/17-release-1.3.

Implementation
~~~~~~~~~~~~~~

- ECO 2 starts from ECO 1's final database and runs in a root of its own,
  ``build/eco2``, so it never writes into ``build/flow`` or ``build/eco1``.
  The frozen RTL, constraints and flow scripts stay as they are, and the
  level reads ECO 1's patched RTL, bench, cases and netlist.
- The ECO stage (eco/eco2/eco.tcl) locks every start cell and reads the
  start's extraction, with both modes timed together. It runs the sweep and
  then plans the spare groups on the swept database.
- Fill and decap are removed only under the spares, and filler placement
  closes the gaps.
- Only the nets that lost a pin and the new tie nets lose their wires and
  are routed again, by the incremental global route and then the detailed
  router.
- The tie nets and the supply are connected before ``dont_touch`` is set on
  the spares, because the tool neither connects the pins nor joins the
  supply of a ``dont_touch`` cell (Design review, finding 24).
- The whole block is then timed on an extraction made in a session of its
  own (eco/eco2/eco_timing.tcl), with both modes together, and the stage
  stops if any endpoint misses the margins. Nothing is repaired, because the
  sweep kept every cell whose removal could cost a path its margin.
- The frozen final stage runs in ``build/eco2``, and the base's view rules
  write the views from its final database into ``build/eco2/views``.

Sign-off
~~~~~~~~

ECO 2 is signed off as a level of its own, ``maggiore_eco2``, with the same
locked limits as ``maggiore``. Its ``[frozen]`` table takes ECO 1's final
database as the start and keeps the ports, pins, pin order, outline, placement
and clock tree. Its exceptions name the cells that the sweep removes and
``spare_*``. The spares need their entry because the ``clock_tree`` item
counts every new instance with a clock pin as a new sink, although a spare's
clock pin sits on its tie net (Design review, finding 18). Fill and decap
under the spares are not counted.

.. list-table::
   :header-rows: 1

   * - Goal or margin
     - Limit
   * - ``cells_moved``
     - 0
   * - ``cells_added``
     - at most 600
   * - ``nets_rerouted``
     - at most 800
   * - Block power without the SRAMs, workload run at TT
     - at most 11.25 mW, release 1.1's goal
   * - Setup at SS
     - at least +28 ps
   * - Hold at FF
     - at least +10 ps
   * - Clock-pin slew at TT
     - at most 60 ps
   * - SLVT share, port skew
     - As at release 1.2

The review estimated the cover at about 31 groups of 15 cells, some 465 cells,
within the goal of 600. The goal of 800 nets comes from ECO 1, which changed
131 nets for its 30 new cells, 65 of them moved by the detailed router around
the new cells, about 2.2 for each (Design review, finding 23). The number of
groups is recorded in runs/17-release-1.3. A spare connects to nothing but its
tie net, so the other nets changed around a group are those that the router
moved off its pins or out of its way. The table of groups gives them for each
group.

The level's views are committed in ``views/eco2/`` and checked by its own
rebuilt entries. The abstract must be release 1.2's byte for byte. The
requirements keep the keep-out obstructed on M1 to M7, and the kit's
technology LEF defines no OVERLAP layer, so the abstract stays a rectangle
and no top-level macro can sit in the notch (Design review, finding 20). The
timing models must hold exactly release 1.2's pins and arcs, and every arc
that moves by more than 1 ps is listed with its cause in runs/17-release-1.3.
``make signoff`` builds and signs off the three levels, and the stage
digests of the base's and ECO 1's databases must be the same before and after
ECO 2.

Metal-only change procedure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later fix uses the spares and changes M1 to M7 only:

1. Clear ``dont_touch`` on the cells that the fix uses.
2. Cut the used inputs from the group's tie net and join them to the new
   nets. Inputs that the fix does not use stay on the tie net.
3. Join a flip-flop's clock pin to a leaf of its clock whose gate suits the
   new register, whose registers keep 3 ps over the hold margin at FF, as in
   ECO 1, and whose clock pins stay at or below 55 ps at TT in a trial join
   with the new pin. A register that must see every edge needs a
   free-running leaf, and metal alone cannot split a leaf that fails the
   slew rule. The table under Spare groups gives, for each group, the
   nearest ``core_clk`` leaf with its gate and the nearest free-running leaf
   that meets both rules, with their distances.
4. Stitch a flip-flop into the nearest chain of its clock. Its SI takes the
   predecessor's output, the successor's SI takes its QN, and its SE joins
   the chain's scan enable. The chain grows by one, so its data at
   ``scan_out`` changes polarity.
5. Where a new path needs more hold, put one of the group's delay cells into
   it.
6. Route the changed nets in a session of their own with every other net
   held as special wiring, and splice their wires into the database (ECO 3:
   busy until the last beat has left, Scratch route and splice). Extract and
   time the whole block, with hold of at least +10 ps at FF and setup of at
   least +28 ps at SS, and compare every register's clock arrival with the
   start's.

Verification
~~~~~~~~~~~~

- The RTL, model, bench and cases do not change. The sign-off runs the bench on ECO
  1's patched RTL and on the netlists, ECO 2's final netlist among them, and
  compares that netlist with the patched RTL's.
- ``make eco2-own-checks`` runs the base's own checks on ECO 2's files: the
  scan shift through the nine chains, the four-state reset run on the patched
  RTL, its netlist and ECO 2's final netlist, the SLVT share and the
  keep-out. The scan shift check passes over a spare flip-flop only where its
  clock, data, scan-in and scan-enable pins all sit on its own group's tie net,
  and a copy in which one spare's scan-in is on another group's tie net must
  fail (Design review, finding 19).
- ``make eco2-own-checks`` also runs three checks of ECO 2's final database,
  each of which must fail on a damaged copy:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - Must fail on
   * - ``eco2-check-spare-ties``
     - Every group holds its 15 planned cells, every spare input is on its
       group's tie net, that net reaches nothing else, every spare output is
       open and every spare has ``dont_touch``
     - A copy with one NAND2 input on another group's tie net
   * - ``eco2-check-spare-reach``
     - Every standard cell lies within 25 um of a group's centre
     - A copy without the group whose loss leaves cells farthest from a
       centre
   * - ``eco2-check-unloaded``
     - No logic cell is without a load but the spares and the cells that the
       sweep kept, and no removed cell is left
     - ECO 1's final database, which still holds the removed cells

- ``make eco2-check-views`` runs the base's view checks on ECO 2's views,
  compares the abstract with release 1.2's as committed at the release, and
  compares every arc of the models with release 1.2's. Copies of the views
  with a lost arc, an arc of the wrong clock, an extra pin or a pin on the
  wrong edge must be rejected.
- The sign-off's grid and LVS checks show every spare on the supply.

The results of ECO 2's runs are recorded in runs/17-release-1.3.

ECO 3: busy until the last beat has left
----------------------------------------

Release 1.3 is signed off. Its ``busy`` (read-back bit 106) falls a few
``ring_clk`` cycles after the job's end, and a job ends when its last point has
left the lanes for the output queue. With ``out_ready`` low at that moment, up
to two beats of the job still wait in the output queue, so a host that polls
``busy`` can read it low before the compositor has its last beat.
ECO 3 makes ``busy`` cover the output queue (Interface, Register ring). It is
a metal-only change on release 1.3's routed database, made with the spares of
ECO 2, and it arrives with release 1.4.

Function
~~~~~~~~

A new core register, ``core_busy``, takes ``job_running | out_valid`` at each
``core_clk`` edge and is cleared by the core reset. It drives the ``busy``
synchronizer in place of ``job_running``. The change is
``eco/eco3/rtl.patch``, applied on top of ECO 1's patched copies, since ECO 2
changed no RTL.

``busy`` is then high from the update that raises a go until the job has ended
and its last beat has left the output port, at the ``core_clk`` edge at which
``out_valid`` and ``out_ready`` take it. The register adds one ``core_clk``
cycle ahead of the two-flop synchronizer, and an update loads the value from
before its edge. If the first ring edge comes within 941 ps of the edge at
which the last beat leaves, the synchronizer's first stage can still take 1
there. Its output then falls at the third ring edge, so an update reads 1 at
the third edge and 0 first at the fourth. Interface, Register ring therefore states the
bound in update edges, for release 1.4 and for the base (Design review,
finding 27).

The rest of the read-back, the job start rules and the end of a job do not
change. The next job still starts when the running one ends, so the rates and
the latency are those of release 1.3, and a second job's points may queue
behind the first job's last beats as before. A core reset clears
``core_busy`` with the output queue and ``job_running``. A ring reset acts as
before.

Register from the spares
~~~~~~~~~~~~~~~~~~~~~~~~

The stage chooses by query the group nearest to the four places that the new
wires reach, plus the nearest qualifying leaf (see Leaf and chain). The four
places are the inverter that gives ``job_running`` to the ``busy``
synchronizer, the inverter in front of the output port's buffer of
``out_valid``, the core reset copy ``job_sync.core_rst``, and the data gate
of the ``busy`` synchronizer. Three of them sit at the job synchronizer, so
the group is costed by the sum of the distances, which keeps three wires
short. Group 20 (centre 76.1, 79.9 um) lies 20.4 um from the three and
128.1 um from the fourth.

The kit's scan flip-flop has only a QN output, so the flip-flop stores the
inverted next state, ``~(~reset & (job_running | out_valid))``, which is one
OAI22, and its QN gives ``core_busy``. Two cells of group 20 are used.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Inputs
     - Output
   * - ``spare_20_oai0``
     - ``OAI22x1``
     - A1 ``_32639_`` (``job_running``), A2 ``net3520`` (``out_valid`` at the
       input of the port's buffer ``output3520``), B1 and B2 ``_00003_``
       (``job_sync.core_rst``'s QN, the core reset low)
     - ``core_busy_next_inverted``
   * - ``spare_20_flop0``
     - ``SDFHx1``
     - D ``core_busy_next_inverted``, CLK ``clknet_4_11_0_core_clk_regs``,
       SI ``_00854_``, SE ``net3683``
     - QN ``core_busy``

``core_busy`` replaces ``job_running`` (net ``_32639_``) on pin B of
``_52148_``, the AND2 that joins the data with the ring reset in front of
``job_sync.busy_sync.first_stage``. It also drives the scan input of the next
register on the chain (see Leaf and chain).

``out_valid`` is taken at the input of the output port's buffer, where an
INVx1 drives it, and the wire to group 20 is about 124 um long. Two other
places failed on the way (runs/18-release-1.4). The delay cell on the
``out_valid`` register's scan stitch left 376 ps of slew at SS on that wire,
against Liberty's 320 ps. The port's own net added 37 ps to the port's
clock-to-output arc at SS and 103 ps to its slew, and the timing model then
no longer matched the database. From the buffer's input the port keeps its
net, and its timing model still describes it, but the inverter drives
17.4 fF with 223 ps of slew at SS. The port's clock-to-output arc is
up to 103.4 ps slower at SS and 44.3 ps at FF, and the port keeps 282.5 ps of slack
against its 376 ps output delay (Integration notes, Release 1.4).

Before routing, hold at FF was estimated at 24.1 ps at the new scan input and
26.3 ps at the next register's scan input, so the group's delay cells and
buffer were not needed. The other cells of group 20 stay on ``spare_20_low``.

Leaf and chain
~~~~~~~~~~~~~~

The flip-flop must see every ``core_clk`` edge, so it joins a free-running
leaf, not one behind a clock gate. A leaf qualifies where its registers hold
3 ps over the hold margin at FF (13 ps) and where every clock pin of the leaf
stays at or below 55 ps at TT with the new pin. Metal alone cannot split a
leaf that fails the slew rule, so the rule is judged before the join (Design
review, finding 29).

The slew is judged by a trial join on the start's extraction. The extraction
holds no wire for the new stub, so the trial adds the change in the leaf's
worst slew between placement estimates without and with the new pin to the
extracted figure.

``spare_20_flop0/CLK`` joins ``clknet_4_11_0_core_clk_regs``, 8.1 um from the
flip-flop. The leaf's registers hold 17.1 ps at FF. The trial join read
34.6 ps at TT against 26.9 ps extracted before, and after routing the leaf
reads 33.0 ps.

The flip-flop joins the scan chain in front of ``position.low_carry[1]``, the
nearest register on the same leaf. Its SI takes that register's former scan
input (``_00854_``), its SE takes the register's scan enable (``net3683``), and
``position.low_carry[1]/SI`` takes ``core_busy``. That chain grows by one
flip-flop, so its data at ``scan_out`` changes polarity. The chain and its
length are given in runs/18-release-1.4.

Scratch route and splice
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's incremental router moves wires outside the change, clock wires
among them. In ECO 2 it changed 126 nets, 46 of them clock nets, for 32 whose
wires the stage had taken off, and the hold margin leaves no room for that
(Design review, finding 25). ECO 3 therefore routes its nets in a session of
its own and keeps every other wire as it was.

Nine nets change. Four only gain pins and keep their wires: ``net3520``,
``_00003_``, the leaf ``clknet_4_11_0_core_clk_regs`` and the scan enable
``net3683``. Five lose their wires and are routed again, because they lost a
pin or are new: ``_32639_`` (it lost the data gate's pin), ``_00854_`` (it
lost the next register's scan input), the tie net ``spare_20_low``,
``core_busy_next_inverted`` and ``core_busy``.

- The scratch session (eco/eco3/route.py) reads the patched DEF. A database
  read from the .odb crashed the router once the other nets had been made
  special, so the DEF is read instead.
- A kept net's new pins move to a stub net of their own. The stub ends on a
  pin that the session places on a short piece of the kept net's nearest
  wire on a routing layer (M4 and up for the leaf), with no via of the net
  near it, and the held wiring is cut back around that piece.
- Every other net (37,991 with the kept ones) is made special, and its
  shapes become special wires (765,739 shapes, the router's patches
  included). The router never touches special wiring.
- The five routed nets and the four stubs are routed with the flow's layers
  and adjustments. Global routing runs on one thread, because at four the
  flow's incremental route gave one net other guides in some builds.
  Detailed routing runs on the flow's eight threads and ends with no
  violation.
- eco/eco3/splice.py encodes the routed nets' wiring, and each kept net's
  wiring followed by its stub's, from the DEF into the patched database, so
  every other net keeps its wires exactly.

A kept net keeps its wires because rerouting it moves its neighbours'
coupling. The first development run routed the leaf again from scratch, and
16 ``ring_clk`` registers whose leaf ran on the next M6 track arrived 1.58 ps
earlier at SS, which the arrival comparison failed. The same comparison
rejected group 14, whose shorter longest wire brought three 60 um wires into
the job synchronizer and moved 12 ``job_word`` registers by 0.58 ps. The wire
lengths are given in runs/18-release-1.4.

.. figure:: images/eco3_nets.png
   :width: 100%
   :alt: ECO 3's nine changed nets highlighted between group 20 and the output port

   The nine changed nets of ECO 3 over the cells, from x 68 to 212 um and y 58
   to 92 um, drawn from the final database (make doc/images/eco3_nets.png).
   Group 20 sits at the left, and the ``out_valid`` stub runs east to the
   inverter in front of the port's buffer.

Timing round
~~~~~~~~~~~~

The whole block is timed on an extraction made in a session of its own, with
both modes together, and the stage stops on any endpoint under the margins
and on any pin over Liberty's slew or capacitance limit.
Nothing is repaired, since a metal-only change can add no cell. The clock-pin
slew is timed at TT in another session (eco/eco3/eco_slew.tcl).

Every register's clock arrival at SS and FF is then compared with the
start's (eco/eco3/compare_arrivals.py). The comparison fails on a move over
0.5 ps off the joined leaf, on a missing register, and on a new register off
the joined leaf.

.. list-table:: Timing round of the development run
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup at SS, whole block, both modes
     - +47.9 ps, as release 1.3
     - at least +28 ps
   * - Hold at FF, whole block, both modes
     - +10.4 ps, as release 1.3
     - at least +10 ps
   * - Hold at FF, ``spare_20_flop0/D``
     - +54.1 ps
     - at least +10 ps
   * - Hold at FF, ``spare_20_flop0/SI``
     - +24.2 ps
     - at least +10 ps
   * - Hold at FF, ``position.low_carry[1]/SI``
     - +25.8 ps
     - at least +10 ps
   * - Pins over Liberty's slew or capacitance limit
     - 0
     - 0
   * - Clock-pin slew at TT, whole block
     - 53.3 ps
     - at most 60 ps
   * - Clock-pin slew at TT, ``clknet_4_11_0_core_clk_regs``
     - 33.0 ps
     - at most 55 ps
   * - Largest clock arrival move off the joined leaf, SS and FF
     - +0.132 ps (``position.lane_position[0][75]``, SS)
     - at most 0.5 ps
   * - Clock arrival moves on the joined leaf
     - +1.4 to +2.2 ps (8 registers, SS and FF)
     - not limited

Implementation
~~~~~~~~~~~~~~

- ECO 3 starts from ECO 2's final database and runs in a root of its own,
  ``build/eco3``. The frozen RTL, constraints and flow scripts stay as they
  are.
- ``make eco3-stage`` runs the choice of group and leaf
  (eco/eco3/choose.tcl), the trial join (eco/eco3/trial.tcl), the new
  connections (eco/eco3/eco.tcl), the scratch route and the splice, and the
  timing round with the arrival comparison. Its checked database takes the
  place of the clock stage that the frozen final stage reads.
- The used spares keep ``dont_touch``, so later stages leave them alone.
- The frozen final stage runs in ``build/eco3``, and the base's view rules
  write the views from its final database into ``build/eco3/views``.

Sign-off
~~~~~~~~

ECO 3 is signed off as a level of its own, ``maggiore_eco3``, with the same
locked limits as ``maggiore``. Its ``[frozen]`` table takes ECO 2's final
database as the start and keeps the ports, pins, pin order, outline, base
layers and clock tree. Its exception names ``spare_20_flop0`` alone, because
its clock pin joins a leaf and the ``clock_tree`` item counts it as a new
sink.

.. list-table::
   :header-rows: 1

   * - Goal or margin
     - Limit
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - at most 60
   * - Block power without the SRAMs, workload run at TT
     - at most 11.25 mW, release 1.1's goal
   * - Setup at SS
     - at least +28 ps
   * - Hold at FF
     - at least +10 ps
   * - Clock-pin slew at TT
     - at most 60 ps
   * - SLVT share, port skew
     - As at release 1.3

The goal of 60 nets lies below the router's collateral in either earlier
ECO. With the other nets held as special wiring the collateral falls to
nearly none, and the record splits the changed nets by cause (Design review,
finding 26).

The ``busy`` synchronizer's crossing entry names ``spare_20_flop0``, since the
final netlist holds no register named ``core_busy`` (Design review, finding
28). The level's views are committed in ``views/eco3/`` and checked by its
own rebuilt entries. ``make signoff`` builds and signs off the four levels.

Verification
~~~~~~~~~~~~

- The sign-off runs the bench on ECO 3's patched RTL and on the netlists, ECO
  3's final netlist among them, and compares that netlist with the patched
  RTL's.
- The bench run ``stalls`` sweeps the edge at which the job's last beat
  leaves over eleven ``core_clk`` cycles, which spans a ``ring_clk`` period,
  and places updates at the second, third and fourth ring edges after it
  (Design review, finding 27).
- ``make eco3-own-checks`` runs the own checks on ECO 3's final files. The
  scan shift goes through every chain, with the new flip-flop in its chain.
  The spare tie check lets only the listed used spares leave their tie net.
  The four-state reset run covers the patched RTL and both netlists. The
  keep-out, the SLVT share and the clock-arrival comparison are checked
  again, and the GDS is compared layer by layer with release 1.3's, where no
  layer below M1 may differ.
- ``make eco3-check-views`` requires a LEF equal to release 1.3's and no arc
  new or missing against release 1.3's models, and lists every arc that moves
  by more than 1 ps with its cause.

The results of ECO 3's runs are recorded in runs/18-release-1.4.

Later metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~

After ECO 3, 26 groups are whole, and group 20 keeps ``flop1``, both NAND2,
both NOR2, both inverters, the buffer, the AOI22, the XOR2 and both delay
cells on ``spare_20_low``. That leaves 53 spare flip-flops. The table under
Spare groups marks the two cells that ECO 3 used.

A later change follows the metal-only change procedure of ECO 2, whose steps
3 and 6 hold the leaf rule, the scratch route and the arrival comparison of
ECO 3. The stage's scripts work by query and from lists of nets, so the
choice, the trial join, the scratch route, the splice and the comparison can
be run again for other cells and nets.
