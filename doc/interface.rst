Maggiore-IZE interface
======================

Maggiore-IZE takes sample records from the acquisition memory controller on
the tile port and returns interpolated points, each with its glitch-preserving
envelope, to the display compositor on the output port. Jobs are written and
status is read through a daisy-chained register ring on its own clock. This
note gives everything that is seen at the ports and in the ring segment, to
the cycle where a test needs it. The sizing parameter ``LANES`` is 2.

A cycle ``c`` of a clock is the time after its edge ``c``. A transfer on a
valid/ready port happens at an edge at which both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz (941 ps)
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Core reset, active low, synchronous
   * - ``tile_valid``
     - in
     - 1
     - core_clk
     - Tile beat offered
   * - ``tile_tag``
     - in
     - 1
     - core_clk
     - 0 sample beat, 1 coefficient beat
   * - ``tile_data``
     - in
     - 128
     - core_clk
     - Beat payload
   * - ``tile_ready``
     - out
     - 1
     - core_clk
     - Beat accepted at this edge if valid; driven by a register
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - Output beat offered; driven by a register
   * - ``out_data``
     - out
     - 192
     - core_clk
     - Four point slots; driven by registers
   * - ``out_ready``
     - in
     - 1
     - core_clk
     - Compositor can take a beat
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - Ring reset, active low, synchronous
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - Serial data from the previous segment
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - Shift the segment one bit
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - Copy the segment to the job registers and load status
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - Serial data to the next segment; bit 0 of the segment
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs; chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs

All outputs are driven by registers. ``scan_out`` is tied low in the RTL and
connected when the chains are stitched.

Tile beats
----------

A sample beat (``tile_tag`` = 0) is one row of the segment. It carries eight
12-bit two's-complement samples, each sign-extended in a 16-bit field, lowest
field first. Sample ``8k + j`` of the segment is in bits ``16j+11:16j`` of row
``k``. The block reads bits 11:0 of each field and ignores bits 15:12.

A coefficient beat (``tile_tag`` = 1) is one row of the coefficient table and is
written to the table of every lane.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``16j+13:16j``, j = 0 to 7
     - Coefficient ``j``, signed Q1.12 (14 bits, -2.0 to 8191/4096)
   * - ``16j+15:16j+14``, j = 0 to 3
     - Table row address bits ``2j+1:2j``
   * - ``16j+15:16j+14``, j = 4 to 7
     - Ignored

Rows 0 to 127 hold the sinc phases 0 to 127, and rows 128 to 255 the cubic
phases 0 to 127. Coefficient ``j`` multiplies window sample ``j``. The lanes
apply all eight coefficients of a row as stored, so a cubic row must hold zero
in coefficients 0, 1, 6 and 7. The table contents are undefined after power-up
and are kept through both resets.

Output beats
------------

An output beat holds four 48-bit slots. Slot ``i`` is in bits
``48i+47:48i`` and carries the point of lane ``i``.

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Content
   * - 11:0
     - Output value, 12-bit two's complement
   * - 13:12
     - Mode: 0 sinc, 1 cubic, 2 linear
   * - 14
     - ``clipped``, the point's value was saturated (see Jobs)
   * - 15
     - Slot valid
   * - 31:16
     - Envelope minimum, sign-extended from 12 bits
   * - 47:32
     - Envelope maximum, sign-extended from 12 bits

Point ``k`` of a job (k = 0, 1, ...) is carried by slot ``k mod LANES`` of beat
``floor(k / LANES)``. Every beat but the last of a job has slots 0 to
``LANES-1`` valid. In the last beat the slots past the job's final point are
invalid. Slots from ``LANES`` upward are never valid. An invalid slot is all
zeros. ``out_data`` is undefined while ``out_valid`` is low.

At ``LANES`` = 2 the clip bit of slot 0 is ``out_data[14]`` and that of
slot 1 is ``out_data[62]``. Slots 2 and 3 are never valid, so their bit 14
stays 0 with the rest of them. The bit is part of its slot and moves through
the output queue with it, so flow control and latency apply to it exactly as
to the value. It was added by ECO 1 at release 1.2. In release 1.1 bit 14 is
0 in every slot.

Register ring
-------------

The segment is 112 bits long. While ``ring_shift`` is high and ``ring_update``
low, the segment shifts one bit towards ``ring_out`` at each ``ring_clk`` edge:
bit ``i`` takes bit ``i+1`` and bit 111 takes ``ring_in``. ``ring_out`` is bit
0, so the host sends and receives the segment lowest bit first, and the first
bit that it sends lands in bit 0 after 112 shifts. When ``ring_update`` is high
at an edge the segment does not shift. Instead, at that edge:

1. if no job request is pending (see `Job start`_), the job registers take
   bits 103:0 of the segment, and a request is raised if the go bit (104) is
   set;
2. if a request is pending, the job registers are left unchanged and a set go
   bit is refused: the sticky ``go_refused`` flag is set;
3. if the clear bit (105) is set, ``go_lost`` and ``go_refused`` are cleared,
   unless this same update sets one of them;
4. the segment is loaded with the read-back word below.

``ring_update`` acts at every edge at which it is high. It is meant as a
one-cycle pulse.

.. list-table:: Segment written by the host
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``start_fraction``
     - Fraction of the first point's position
   * - 35:16
     - ``start_integer``
     - Integer sample index of the first point, 0 to 1,048,575
   * - 51:36
     - ``step_fraction``
     - Fraction of the step between points
   * - 53:52
     - ``step_integer``
     - Integer part of the step
   * - 73:54
     - ``point_count``
     - Points in the job, 0 to 1,048,575
   * - 90:74
     - ``segment_beats``
     - Sample beats in the segment, 0 to 131,071
   * - 91
     - ``kernel``
     - 0 sinc, 1 cubic
   * - 103:92
     - ``threshold``
     - Slope threshold, unsigned
   * - 104
     - ``go``
     - Start the job
   * - 105
     - ``clear``
     - Clear the sticky flags
   * - 111:106
     - ignored
     -

.. list-table:: Segment after an update (read-back)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 103:0
     - job registers
     - As held after this update
   * - 105:104
     - 0
     -
   * - 106
     - ``busy``
     - A request is pending, or the core still holds a job (see below)
   * - 107
     - ``pending``
     - A request is pending (raised, and the handshake not yet idle again)
   * - 108
     - ``go_lost``
     - Sticky: a pending request was dropped by a core reset
   * - 109
     - ``go_refused``
     - Sticky: a go arrived while a request was pending
   * - 110
     - ``coefficient_error``
     - The current or last job dropped a coefficient beat
   * - 111
     - 0
     -

The status bits 106 to 110 are sampled in the ring domain. ``busy`` and
``coefficient_error`` come from the core through two-flop synchronizers, and
an update loads the value that a synchronizer held before the update's edge.
Bits 107 to 109 read back as they stand after steps 1 to 3 of this update.
``coefficient_error`` lags the core by up to three ``ring_clk`` cycles. The
job registers are not reset and read back undefined until first written.

``busy`` is ``pending`` ORed with a core term, so it is high from the update
that raises a go. The core term and the ``core_clk`` edge from which its fall
is counted (the reference edge) depend on the release.

.. list-table::
   :header-rows: 1

   * - Release
     - Core term high
     - Reference edge
   * - 1.1 to 1.3
     - While a job runs
     - The edge at which the job ends (see `Job start`_)
   * - 1.4
     - While a job runs or the output queue holds a beat
     - The first edge after which no job runs and the output queue is empty.
       Normally this is the edge at which ``out_valid`` and ``out_ready`` take
       the job's last beat.

At release 1.4 a ``busy`` read low after a job's go therefore means that the
job has ended and that its last beat has left the output port, even where
``out_ready`` held up to two of its beats in the output queue after the job's
end. A ring reset is the exception (`Resets`_).

An update that leaves no request pending reads ``busy`` from the core term
alone. Counted in ``ring_clk`` edges after the reference edge, such an update
reads it as follows in every release, up to the next go.

.. list-table::
   :header-rows: 1

   * - Update at ``ring_clk`` edge
     - ``busy`` read back
   * - First or second
     - 1
   * - Third
     - 0 or 1
   * - Fourth and later
     - 0

At release 1.4 the core term is registered, so after a job it falls one
``core_clk`` cycle after the reference edge. When the first ``ring_clk`` edge
comes less than one ``core_clk`` period (941 ps) after the reference edge, the
synchronizer can still take 1 there, and the update at the third edge then
reads 1.

When the core term is high, a core reset clears it at edge ``k + 2`` of
`Resets`_ in every release, and the table applies with that edge as the
reference edge. A ring reset clears the synchronizer (`Resets`_).

Jobs
----

A job redraws one zoom window from one segment of a stored record. The
segment is ``segment_beats`` sample beats, rows 0 to ``segment_beats - 1``,
holding samples ``x[0]`` to ``x[8 * segment_beats - 1]``. The controller must
send exactly ``segment_beats`` sample beats for each job, rows in order. It may
send them before the go reaches the core: the tile port holds a sample beat
that arrives while no job is running until the next job starts.

Point ``k`` lies at position ``P(k) = start + k * step``, where the start is
``start_integer + start_fraction / 65536`` and the step is ``step_integer +
step_fraction / 65536``, computed exactly. A step below 1/128 (including 0) is
taken as 1/128, and a step above 3 as 3, when the job starts. Let ``n =
floor(P(k))`` and ``phase`` the top seven bits of the fraction of ``P(k)``
(``floor(65536 * (P(k) - n)) >> 9``).

Window
   ``w[j] = x[n - 3 + j]`` for ``j = 0`` to 7. A sample index below 0 reads
   ``x[0]``, and one above ``8 * segment_beats - 1`` reads the last sample.
Slope test
   ``slope = max |w[j+1] - w[j]|`` over ``j = 0`` to 6. If ``slope >
   threshold`` the point is linear (mode 2), otherwise it takes the job's
   kernel (mode 0 or 1).
Weights
   For a linear point, ``c[3] = 4096 - 32 * phase``, ``c[4] = 32 * phase``
   and the others 0. Otherwise ``c[j]`` is coefficient ``j`` of table row
   ``128 * kernel + phase``.
Sum
   ``s = sum c[j] * w[j]``, exact (29 bits are enough).
Value
   ``y = floor((s + 2048) / 4096)``, then limited to -2048 to 2047.
Clip
   ``clipped`` is 1 when ``floor((s + 2048) / 4096)`` lies outside -2048 to
   2047, so that ``y`` was saturated, and 0 otherwise. A linear point never
   sets it, because its rounded sum lies between ``w[3]`` and ``w[4]``.
Envelope
   For point 0, ``min = max = y``. For point ``k > 0``, with ``m =
   floor(P(k-1))``, the minimum and maximum of ``y`` and of the raw samples
   ``x[m+1]`` to ``x[n]`` (read with the same edge rule as the window; none
   when ``n = m``).

The reference model (``model/maggiore_model.py``) computes exactly this.

Job start
---------

A go is carried to the core by a four-phase request and acknowledge. The ring
raises the request at the update, and holds the job registers unchanged until
the handshake is back to idle. The core answers a request once it has no job
running, captures the job registers and starts the job. The request is pending
from the update until the handshake is idle again, which is five to six
``ring_clk`` cycles after the core takes it. A second go while a request is
pending is refused (``go_refused``). A go while the core is running a job and
no request is pending stays pending and starts when that job ends.

A job ends when all its points have left the lanes for the output queue and all
its sample beats have been taken. Up to two beats can then still wait in the
output queue. From release 1.4 ``busy`` stays high until they have left (see
`Register ring`_). A job with ``point_count`` = 0 takes its ``segment_beats``
beats and returns no point. A job with ``segment_beats`` = 0 ends at once with
no point, whatever its ``point_count``.

Throughput and latency
----------------------

With ``LANES * step`` at most 8 samples, which holds for every step at ``LANES``
= 2, the lanes produce one point each per cycle while the tile port keeps the
prefetch queue fed and ``out_ready`` stays high. The block starts reading a
tile of 512 rows when that tile is full or holds the segment's last beat, so
the first points of a job wait for the first 512 beats, or for all of a
shorter segment.

The latency is 9 ``core_clk`` cycles from a point's position register (stage
P0) to its output beat: a point registered in P0 at edge ``e`` is in the beat
presented on ``out_valid`` from edge ``e + 9``, with ``out_ready`` high in
cycles ``e - 1`` to ``e + 8``. The position register is not seen at a port. A
testbench measures the latency from the last sample beat of a segment of at
most 512 beats: with the job started, the prefetch queue empty and
``out_ready`` high, the segment's first point enters P0 at edge ``a + 5`` when
its last sample beat is taken at edge ``a``, so its beat is presented from edge
``a + 14``. The latency is that count less the fixed front delay of 5.

Output flow control
-------------------

``out_ready`` is registered at the port. Its registered value enables every
pipeline stage from P0 to P8 at the next edge. A beat that was in flight when
``out_ready`` fell lands in the two-entry output queue, which never holds more
than two beats. ``out_valid`` is high whenever the queue holds a beat, and the
queue's oldest beat is presented on ``out_data``. The beat leaves at an edge at
which ``out_ready`` is high.

The compositor must raise ``out_ready`` whenever it has space, whether
``out_valid`` is high or not. It must not wait for ``out_valid`` before raising
``out_ready``: with ``out_ready`` low no stage advances, so no beat reaches an
empty output queue and the job would not progress.

With ``out_ready`` low in a fraction ``f`` of the cycles the point rate is
``1 - f`` of the full rate, and the points are unchanged.

Tile port rules
---------------

The tile port takes beats in order into a two-entry buffer. ``tile_ready`` is
a register output and does not depend on the beat offered. The beat at the
head of the buffer is handled as follows.

.. list-table::
   :header-rows: 1

   * - Beat
     - Core state
     - Outcome
   * - sample
     - no job running
     - Waits for the next job
   * - sample
     - job running, beats still due
     - Written to the tile buffers when a tile is free
   * - sample
     - job running, all its sample beats taken
     - Waits for the next job
   * - coefficient
     - no job running
     - Written to every lane's table
   * - coefficient
     - job running, no sample beat taken yet
     - Written to every lane's table
   * - coefficient
     - job running, at least one sample beat taken and at least one still due
     - Dropped; ``coefficient_error`` is set for this job
   * - coefficient
     - job running, all sample beats taken
     - Waits until the job ends, then written

``coefficient_error`` is cleared when the next job starts and by a core reset.
When the buffer is full, ``tile_ready`` is low. ``tile_valid`` may fall, and
the beat may change, before the beat is taken.

Resets
------

Both resets are active low and synchronous to their own clock. Each is
sampled by an entry register and handed on through a second, replicated
register stage. They reach only control state: valid bits, counters, state
machines and handshakes. Data registers, the tile buffers and the coefficient
tables keep their contents.

Core reset
   Let ``core_rst_n`` be sampled low at edges ``k`` to ``j - 1`` and high at
   edge ``j``. ``tile_ready`` and ``out_valid`` are low in cycles ``k + 1`` to
   ``j + 1``. The core is in reset in cycles ``k + 1`` to ``j``: every control
   register is cleared at each edge from ``k + 2`` to ``j + 1``, clock gates
   are held open so that held stages are cleared too, and no transfer is taken
   on either core port. ``tile_ready`` can rise at edge ``j + 2``, so the
   first beat can be taken at edge ``j + 3``. A beat taken at edge ``k + 1`` is
   discarded. A core reset ends the running job and discards every beat held in
   the tile port, the tile buffers, the pipeline and the output queue.

   The minimum length is 4 ``core_clk`` cycles (edges ``k`` to ``k + 3``).

Ring reset
   Let ``ring_rst_n`` be sampled low at edges ``k`` to ``j - 1`` and high at
   edge ``j``. The ring is in reset in cycles ``k + 1`` to ``j``. It then
   neither shifts nor updates. The segment is cleared, so ``ring_out`` is 0
   from cycle ``k + 2``, the request is withdrawn and the sticky flags are
   cleared. The job registers keep their contents. The minimum length is 4
   ``ring_clk`` cycles. The synchronizers of ``busy`` and
   ``coefficient_error`` are cleared with the ring, so an update at edge
   ``j + 2`` or ``j + 3`` can read ``busy`` low while its core term
   (`Register ring`_) is still high.

A reset of one domain leaves the other domain's registers alone, and leaves
the crossing idle without a spurious request.

At power-up the ring's request register holds an arbitrary value until the
ring reset has acted, and the core reads that register through its
synchronizer. ``core_rst_n`` must therefore be released only after
``ring_rst_n`` has been low for its minimum length. Later resets of either
domain have no such order.

.. list-table:: Resets against the job-start handshake
   :header-rows: 1

   * - Reset
     - Handshake phase
     - Outcome
   * - core
     - idle
     - No effect on the ring; a running job ends
   * - core
     - request raised, not yet taken by the core (also one that waits behind
       a running job)
     - After its reset the core answers the request without taking the job;
       the ring sets ``go_lost``
   * - core
     - request seen, acknowledge raised
     - The job ends with the reset. If the ring has not yet seen the
       acknowledge, the core answers the still-pending request after its reset
       without taking it, and the ring sets ``go_lost``
   * - core
     - request withdrawn, acknowledge still high
     - The job ends with the reset; the handshake returns to idle
   * - ring
     - request raised, not yet taken by the core (also one that waits behind
       a running job)
     - The request is withdrawn; the job does not start
   * - ring
     - request taken by the core (acknowledge raised)
     - The job runs as written; the handshake returns to idle
   * - both
     - any
     - No job runs; the handshake is idle when both resets have ended

In the ring rows the ring clears the request at edge ``k + 2`` of the ring
reset, and the core can still take it up to its third ``core_clk`` edge after
that edge, but never later.

After its reset the core takes a request only once it has seen it low. A
request raised by an update in the core reset, before edge ``j``, is answered
and dropped with ``go_lost``, and one raised after edge ``j`` is taken. One
that reaches the core's synchronizer within its sampling window at edge ``j``
can go either way.

A core reset does not reach the controller. The controller must treat a core
reset, and a go reported as lost, as the end of the segment it was sending: it
offers none of that segment's beats from cycle ``j + 2`` on, and writes the
next go only once it has stopped. Sample beats carry no job identity, so beats
left over from a cancelled segment would otherwise be taken by the next job.

A ring reset reports no withdrawn go, so a host that resets the ring while a go
may be pending must also reset the core and cancel the segment.

Scan
----

In scan shift (``scan_en`` = 1, both clocks at 100 MHz) every working
flip-flop is on one of nine chains: chains 0 to 7 on ``core_clk`` and chain 8
on ``ring_clk``. From release 1.3 on, the spare flip-flops of the spare groups
(Specification, ECO 2) are on no chain. Their clock, data, scan-in and
scan-enable pins sit on their group's tie-low net, so they hold no state that
a test can see. From release 1.4 one of them, ``spare_20_flop0``, holds the
core term of ``busy`` and is a working flip-flop on a ``core_clk`` chain
(Specification, ECO 3: busy until the last beat has left).
The scan flip-flops have only a QN output, so each flip-flop of a chain
inverts the bit that it passes on. A chain of odd length therefore inverts its
data from ``scan_in`` to ``scan_out``, and one of even length does not. The
chain lengths are those of the stitched netlist. With ``scan_en`` at
0 the scan inputs have no effect, and ``scan_out`` has no defined value and is
not read.
