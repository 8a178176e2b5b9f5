Setup at SS: what moved the worst path
======================================

The first full pass (runs/05) signed off setup at +100 ps, and the second
routed run at +57 ps. Three things changed between them: the port buffers of
the placement stage, the global-route margins of commit a8e7e94 (slew 10 to
25, hold 10 to 15), and the fixed outline. The sign-off lines of the two
runs::

   first full pass   setup/func/SS 0.099996 ns, lanes[0].lane.product[3].digit[0].single$_DFF_P_/QN to lanes[0].lane.p3_raw[4]$_DFF_P_/D
   second routed     setup/func/SS 0.057002 ns, read_pair[8]$_SDFFE_PP0P_/QN to tile_port.second_data[122]$_DFFE_PP_/D

The worst path moved from a lane multiplier to the tile port. ``read_pair``
selects which SRAM pair the tile port writes next. Its cone runs through about
fifteen levels of logic to the SRAM address pins and to the capture enable of
``tile_port.second_data``, which fans out to 128 flip-flops. Every one of the
500 worst endpoints of the second routed run starts at ``read_pair[8]`` (STA
on its final database, 2 threads, script outside the flow).

Diagnosis
---------

We took the three changes one at a time.

- Outline. The floorplan database of the rebuild on the fixed-outline
  commit is bit for bit the one of the second routed run (same md5), so the
  outline moved nothing.
- Port buffers. A variant of the rebuild without ``buffer_ports``, and
  otherwise the same scripts, was taken to global route. Its ``read_pair[8]``
  paths had +57.7 ps there, against +8.1 ps with the buffers, and its worst
  path went back to the lanes (``job_params[75]`` to ``lanes_active``, +11.8
  ps). With the buffers, the tile port's logic is placed and restructured
  differently (the repair chose a BUFx5 and an OR2/AO33 chain after
  ``read_pair[8]`` where the variant has two OR3 gates), and the cone comes
  out about 50 ps longer. Routing then added about 49 ps of slack in both
  cases.
- Global-route margins. An intermediate routed run with the port buffers and
  the old margins signed off setup at +59.7 ps on the same
  ``read_pair[8]`` paths (and failed hold by 3.8 ps at ``tile_data[105]``).
  The higher hold margin put one hold buffer on the D pin of 20 of the 30
  worst ``second_data`` flip-flops (23 to 25 ps each), where the tile data
  input and the capture enable meet. That took 2.7 ps off the worst path.

.. list-table::
   :header-rows: 1

   * - Run
     - Port buffers
     - Margins, slew and hold (ps)
     - Setup at global route
     - Setup at sign-off
     - Worst path
   * - First full pass (runs/05)
     - no
     - 10, 10
     - not kept
     - +100.0
     - lane multiplier
   * - Intermediate routed run
     - yes
     - 10, 10
     - not kept
     - +59.7
     - ``read_pair[8]``
   * - Second routed run
     - yes
     - 25, 15
     - +8.1
     - +57.0
     - ``read_pair[8]``
   * - Variant without port buffers
     - no
     - 25, 15
     - +11.8 (``read_pair[8]`` +57.7)
     - not routed
     - ``job_params[75]``

Outcome
-------

The port buffers cost about 40 ps of setup on the ``read_pair`` cone, and
the margins 3 ps. Both stay: the buffers are a sign-off requirement (every
switching port meets one buffer), and the margins clear the slews and the
hold misses that the intermediate run failed. +57 ps is 6% of the period, so
no RTL change is called for. Shift-mode setup and the crossings' maximum
delays stand at +718 ps and above in the second routed run. The rebuilt
run's figures are in 06-rebuild.
