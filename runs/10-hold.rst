Hold at FF: a repair stage on the routed database
=================================================

The first full pass signed off hold at +4.4 ps and the second routed run at
+0.34 ps, both on paths that the global-route repair had left at 10 to 15 ps
by its own estimate. The worst paths of the second routed run::

   hold/func/FF  0.000339 ns, scan_in[6] to lanes[0].lane.p3_raw[7]$_DFF_P_/SI
   flow, global route (estimate)   hold WNS at FF +14.8 ps
   flow, final (extracted)         hold WNS at FF  -0.6 ps

Measured difference
-------------------

.. list-table::
   :header-rows: 1

   * - Database
     - Global-route estimate
     - Flow, extracted
     - Sign-off
   * - Second routed run
     - +14.8
     - -0.6
     - +0.34
   * - Rebuild, after the first repair round
     - 
     - +1.8
     - +1.76

The global-route estimate reads up to 15 ps high, worst on the tile port's
inputs. The flow's extraction (the kit's rules, the same as the final stage)
and the sign-off's own agree to within 1 ps. Hold is therefore repaired on
the routed database, timed from an extraction, with a margin of 10 ps: the
1 ps between the two extractions, and the 4 to 6 ps by which hold inside a
block reads lower in the chip's flat timing than in the block alone, with the
rest held against the reroute.

Attempts
--------

1. Extraction and repair in one session. Detailed routing after the repair
   met 443,265 violations at 30% of its first iteration, against 1,745 in a
   normal run, and was stopped. Extraction edits the routed wires in memory
   (the final stage writes its database ahead of it for the same reason), so
   the extraction now runs in a session of its own (extract.tcl) and the
   repair reads its SPEF. The same repair then met 77 violations in the first
   iteration and ended with none.
2. One round of ``repair_timing -hold -hold_margin 10``. It found 78
   endpoints under the margin (58 from ports and 20 from registers; 62 data
   inputs, 8 scan inputs and 8 SRAM address pins) and added 64 buffers. Hold
   after the reroute was +1.8 ps. The reroute moved 99% of the untouched
   endpoints by less than 0.8 ps, and the worst by 8.4 ps, all next to new
   buffers (``coef_read_address`` and ``p1_phase``). Two endpoints were left
   where they were: ``core_reset_entry`` to ``job_sync.core_rst`` at 1.7 ps
   and ``coef_read_address[12]`` to ``position.phase_c[0][0]/SI`` at 7.4 ps.
3. A second round of the same repair found 5 endpoints and added 3 buffers,
   but left ``job_sync.core_rst`` at 1.8 ps. A probe on the first round's
   database showed why: after its first move, the repair times every net by
   the placement estimate. ``job_sync.core_rst`` read 1.76 ps from the SPEF,
   10.49 ps in the repair's view after it, 10.49 ps with the placement
   estimate on every net, and 1.76 ps again once the SPEF was read back.
4. The second round now puts one buffer (BUFx2) at the pin of each endpoint
   still under the margin, timed from the extraction, and only where setup
   at SS has three times the margin to give.

Outcome
-------

With the buffers at the pins, the second round found 4 endpoints under the
margin (all from registers, among them ``job_sync.core_rst`` at +1.8 ps),
added 5 buffers (on three data inputs, an SRAM input and a scan input), and
routed with no violation. The flow read hold at FF at
+10.0 ps after it, and the sign-off +10.1 ps in both modes, with +20.7 ps at
SS (13-signoff). The two rounds together added 69 buffers and cost 0.1 ps of
setup (+57.0 to +56.9 ps at SS); each round's detailed routing works the
whole block again and takes about 20 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Database
     - Hold WNS at FF, flow (ps)
     - Hold WNS at FF, sign-off (ps)
     - Buffers added
   * - Routed, before repair
     - -0.6
     - +0.34 (second routed run)
     - 
   * - After round 1
     - +1.8
     - +1.76
     - 64
   * - After round 2
     - +10.0
     - +10.1
     - 5

Over the whole flow the final database holds 2,140 hold buffers: 1,361 from
the clock-tree stage, 710 from global route and 69 from the two rounds. By
what they drive, 991 feed a scan input (the stitches between neighbouring
flip-flops), 111 a flip-flop's data input, 4 an SRAM input and 1,034 logic
ahead of a register; 58 of the 78 endpoints that the first round repaired
started at a port.
