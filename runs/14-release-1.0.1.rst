Release 1.0.1: a rebuild that repeats on another machine
========================================================

A clean clone of release 1.0, built on another machine of the same kind (15
cores, 48 GB), closed timing but failed the sign-off's ``rebuilt`` check::

   FAIL  rebuilt      1 of 3 items passed
       fail views/maggiore_ss.lib: 405 entries differ from build/views/maggiore_ss.lib: ...
   SIGNOFF FAIL maggiore (not signed off): 29 passed; failed: rebuilt; ...

Its stage md5 sums were equal to ours through the clock tree, and its routed
database differed. This record gives the cause, the fix and the stage sums of
the rebuilds, then the new timing models and hand-off constraints.

Cause
-----

We compared the other machine's sums with the release build on this machine
and then rebuilt single stages from the release databases.

.. list-table::
   :header-rows: 1

   * - Database
     - Release build, this machine
     - Other machine
   * - synth.v, floorplan, pdn, scan_swap, place, cts
     - equal
     - equal
   * - global_route.odb
     - aae102c4...
     - be4f3728...
   * - route.odb
     - 076403c8...
     - 3a233434...
   * - Detailed routing, violations after each iteration
     - 9,525, 933, 479, 0
     - 9,657, 910, 472, 10, 0

The bytes of an OpenROAD database are no fingerprint of its content. Three
builds of the global-route database here (aae102c4, 6d161f1c, 2faf97c4) gave
the same DEF and the same 398,619 guides, and each gave the routed database
076403c8. We therefore compared databases by their DEF and their guides.

Detailed routing is not the cause. From the release global-route database,
run again in another folder (a path of 90 characters) under ``env -i`` with
only PATH, FLOW_HOME, THREADS, an empty HOME and a dummy variable of 3 kB, it
gave 076403c8 again, with the same violations after each iteration.

The global-route stage is. It was run again from one clock-tree database
(d1f57f59, equal on both machines), with this result:

.. list-table::
   :header-rows: 1

   * - Threads
     - Runs
     - 398,619 guides (A)
     - 398,618 guides (B)
   * - 4, as in release 1.0
     - 9
     - 7
     - 2
   * - 1
     - 6
     - 0
     - 6

The DEF was the same in every run, so the repair placed and sized the same
cells. The two sets of guides differ in one net, ``_35390_``, which the
incremental route after repair takes through the neighbouring
global-routing cell on M2 and M3::

   A  _35390_ M3 163020 36480 163590 37050
   B  _35390_ M3 163020 36480 163590 37620

Detailed routing from B went 9,657, 910, 472, 10 and 0 violations and wrote a
routed database whose md5 is 3a2334348b1782e90a0229d7dfc70abe, the other
machine's. So the other machine's build took B, and ours took A.

Four of the single-thread runs were the stage alone, in folders with names of
6 to 34 characters, one under ``env -i``, one with a dummy variable of 2 kB
and one with glibc's baseline maths code (``GLIBC_TUNABLES=glibc.cpu.hwcaps=
-AVX,-AVX2,-FMA,-FMA4``); the other two were the global-route stages of the
two rebuilds below. Four of the nine runs at four threads had that maths
setting too. The first of them gave B, and we first took the setting for the
cause; a repeat of the same command gave A, and the setting is no longer
used.

We did not find where inside the incremental route the order changes. The
likely mechanism is that the order in which it takes the changed nets
follows where their objects were allocated, and that worker threads make
that order depend on their timing. That is our reading, not a finding.

Fix
---

The global-route stage now runs on one thread, and so does the extraction of
the routed database that the first hold round repairs from. The thread counts
moved to flow/tools.mk, which is an input of every stage, so that a change of
a count rebuilds what it affects. On one thread the global-route stage took
about 15 minutes, against 9 at four threads, on a loaded machine.

The hold rounds repair with the same incremental route, and we first ran
their timing, repair, incremental route and extraction on one thread as well.
Round 1 then gave the database b951564c5278cec8567135af821fb805 from the routed
database 3a233434, the same as the other machine's round 1 at eight threads.
Round 2 stopped in both rebuilds, at the same place, in OpenSTA::

   before repair: setup WNS at SS 58.3 ps, hold WNS at FF 8.0 ps, hold TNS at FF 0.0 ps
   Signal 11 received
    2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin
    3# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, ...>)

It stopped there again with the rounds' timing and repair back on eight
threads and only their closing extraction on one, while the other machine's
round 2, from the same round-1 database and an extraction on eight threads,
ran through. We did not find the fault inside the tool. The hold rounds
therefore run exactly as in release 1.0, on eight threads throughout. Only
the first round's input, the extraction of the routed database, is made on
one thread. The comment in flow/tools.mk speaks of the extraction that the
hold rounds repair from; it holds for the first round only.

Each stage also writes ``build/flow/reports/STAGE/md5.txt`` with the md5 of
its file and of the database's DEF and guides, and ``make digests`` collects
them in flow order into ``build/flow/reports/digests.txt``, so that two
builds can be compared with ``diff``. The final stage adds the DEF, both
netlists, the GDS and the SPEF files (without the SPEF's date line). The GDS is
now written without its timestamps, which made two streams of one database
differ in their bytes.


Rebuilds
--------

We built the flow of commit 01fbbb4 twice, in two clones with empty build
folders, side by side on this machine. Both gave the same digests at every
stage, and every database from the routed one on equals the other machine's
build of release 1.0 by its md5. The global-route database differs in its
bytes alone, with the same DEF and guides.

.. list-table::
   :header-rows: 1

   * - Stage
     - Both rebuilds, file md5
     - DEF md5
     - Other machine, file md5
   * - synth.v
     - a35b68bb...
     - (netlist)
     - a35b68bb...
   * - floorplan, pdn, scan_swap
     - e1023479..., 5b8f4ab3..., e9d78a5e...
     - a5e81c32..., 750d791e..., 2e94f3bf...
     - the same
   * - place
     - 0412a0e2...
     - 2672701f...
     - 0412a0e2...
   * - cts
     - d1f57f59...
     - 7ff5c3df...
     - d1f57f59...
   * - global_route
     - 06ebab31... in both
     - 79780ef0..., guides 893c3ebd... (398,618)
     - be4f3728...
   * - route
     - 3a233434...
     - e92fa250...
     - 3a233434...
   * - hold_eco_1
     - b951564c...
     - 12a04a6b...
     - b951564c...
   * - hold_eco (round 2) and final
     - 131a4bee...
     - dd3c23c3...
     - 131a4bee...

The GDS (d1c4323a...), both netlists and the SPEF without its date line were
equal between the two rebuilds too. The hold rounds added 54 and 5 buffers,
as on the other machine; the routed database before them read +58.4 ps of
setup at SS and -0.8 ps of hold at FF by the flow's extraction, and the final
one +58.3 and +10.0 ps.

Timing models
-------------

``write_timing_model`` sets the derates aside and writes one clock-to-output
table for the late and the early arrival. The models are now characterized by
views.tcl in the same session, with the derates of the mode's SDC on, and
written by flow/scripts/timing_model.py on the pins and capacitances of
``write_timing_model``'s output:

- Setup and hold over the data pin's transition at 5, 10, 15, 20, 30, 40, 60
  and 80 ps, clock to output over the load at 1, 2, 3, 5, 10, 15, 20 and 30 fF,
  with 20 ps at the clock ports.
- A late and an early file for each mode and corner, with the same checks.
  A pair of test libraries showed where OpenSTA takes each figure from, read
  with ``read_liberty -max`` and ``-min`` in either order or named under
  ``define_scene``: setup and the latest output arrival from the ``-max``
  file, hold and the earliest arrival from the ``-min`` file.
- Each value 0.5 ps to the safe side, for the top's interpolation between
  index points.

Two OpenSTA effects had to be dealt with on the way. The top adds the model's
own output pin capacitance (0.19 to 0.70 fF) to its load, so each output is
characterized at the index load less that capacitance. With the SPEF read,
OpenSTA keeps the parasitics that it reduced at the load of its first timing,
which moved clock to output by up to 2.5 ps at 1 fF; the generator and the
check read the SPEF again at each point.

``make check-views`` times every port bit through the models in a wrapper and
through the final netlist with its SPEF and the derates, at 5, 20 and 80 ps
and at 1, 10 and 30 fF, and fails on an arc that is optimistic or more than
3 ps away. On the release 1.0 database, model less derated database, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Late clock to output
     - Early clock to output
   * - func, SS
     - +0.49 to +0.51
     - +0.50 to +0.51
     - +0.45 to +0.54
     - -0.53 to -0.46
   * - func, FF
     - +0.49 to +0.51
     - +0.49 to +0.51
     - +0.49 to +0.53
     - -0.53 to -0.47
   * - shift, SS
     - +0.50 to +0.51
     - +0.50 to +0.51
     - +0.45 to +0.54
     - -0.53 to -0.46
   * - shift, FF
     - +0.50 to +0.51
     - +0.49 to +0.51
     - +0.49 to +0.53
     - -0.53 to -0.47

The models of release 1.0, taken from commit f834787, are one more damaged
copy that the check must reject, and it does::

   PASS arcs rejects the damaged copy: FAIL damaged_release_ss: 3005 of 3012 arcs against the derated
     database, 2999 optimistic, 6 more than 3 ps pessimistic, 0 missing; first: core_rst_n hold fall at
     5 ps: model 130.88 ps, database 150.64 ps, 19.76 ps optimistic
   PASS arcs rejects the damaged copy: FAIL damaged_release_ff: 2999 of 3012 arcs ..., 2993 optimistic, ...

Hand-off constraints
--------------------

The hand-off SDC no longer sources the sign-off command's SDC library. Each
port budget names its reference register with ``-reference_pin``, and
``make views`` measures that register on the final database with one corner
loaded, as the sign-off does. The register differs between SS and FF, and no
one register gives both corners' slacks: the one nearest the mean at both
(``output_port.second_beat[61]``) gave func hold at SS of +22.070 ps against
the sign-off's +20.724 ps, because the reference register's place in the tree
also sets the clock reconvergence pessimism. There is therefore one hand-off
SDC for each mode and corner, with literal register names.

``make check-views`` times each mode and corner from its hand-off SDC in a
plain OpenSTA session (the netlist, the SPEF and the kit's Liberty files) and
compares the worst setup and hold slack with the sign-off's, within 1 ps. In
shift, OpenSTA passes no rising edge through the kit's clock gates with
``scan_en`` held at 1, since the gate's conditional fall from CLK to GCLK,
``(ENA) + (!ENA * SE)``, then always holds, and the registers behind the 11
gates went untimed (5,196 endpoints at SS). The check therefore reads the
flip-flop libraries in shift from copies without that condition, as the
sign-off reads them, and the integration notes tell the top level to do the
same. It fails on an SDC whose ``core_clk`` reference is the earliest register
of the tree instead.

Sign-off of release 1.0.1
-------------------------

The whole sign-off run of the first rebuild passed and was recorded
(``signoff run --record``); its views were committed with the record as
commit 1a60af8. The second rebuild's clone, whose build folder had started
empty, was then brought to 1a60af8, which changes no stage input, and ran
``make signoff``. Make rebuilt nothing there, so the flow and the views had
been built at 01fbbb4. The sign-off passed, 30 checks with ``lock``,
``rebuilt`` (5 of 5) and ``record``, and so did the own checks and the
release run, but the view checks failed in one place::

   PASS sdc_func_ff: setup +346.302 ps against +346.302 (+0.000), hold +10.008 ps against +10.008 (+0.000)
   FAIL sdc does not reject the damaged copy as expected, see build/view_checks/damaged/reference.log

The damaged hand-off SDC was rejected, but on this database it failed on
setup too, the setup fault came first in its line, and the expected text
named the hold fault first. Commit 518e697 accepts the hold fault wherever
the line names it, and brings the integration notes to this release.
``make signoff`` ran again on 518e697 in the same clone, with the release run
beside it:

::

   make signoff
   PASS  rebuilt      5 of 5 items passed
   PASS  lock         3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS slvt build/flow/final.odb: 40 of 39876 standard cells are SLVT, 0.10% (limit 32%)
   PASS own checks
   PASS arcs_func_ss: 3012 arcs no more optimistic than the derated database and within 3 ps of it (margin 0.44 to 0.53 ps)
   PASS arcs_func_ff: 3012 arcs ... (margin 0.47 to 0.53 ps)
   PASS arcs_shift_ss: 3036 arcs ... (margin 0.44 to 0.53 ps)
   PASS arcs_shift_ff: 3036 arcs ... (margin 0.47 to 0.53 ps)
   PASS arcs rejects the damaged copy: FAIL damaged_release_ss: 2990 of 3012 arcs against the derated database,
     2973 optimistic, 17 more than 3 ps pessimistic, 0 missing; first: core_rst_n hold fall at 5 ps: model 130.88 ps,
     database 150.94 ps, 20.06 ps optimistic
   PASS arcs rejects the damaged copy: FAIL damaged_release_ff: 2989 of 3012 arcs ..., 2982 optimistic, ...
   PASS sdc_func_ss: setup +58.268 ps against +58.268 (+0.000), hold +21.158 ps against +21.158 (+0.000)
   PASS sdc_func_ff: setup +346.302 ps against +346.302 (+0.000), hold +10.008 ps against +10.008 (+0.000)
   PASS sdc_shift_ss: setup +717.531 ps against +717.531 (-0.000), hold +21.158 ps against +21.158 (+0.000)
   PASS sdc_shift_ff: setup +830.445 ps against +830.445 (+0.000), hold +10.008 ps against +10.008 (+0.000)
   PASS sdc rejects the damaged copy: FAIL sdc_damaged_reference: setup +350.467 ps at tile_ready, ...; hold -4.561 ps
     at tile_port.second_data[110]$_DFFE_PP_/D, the sign-off's +10.008 ps, -14.569 ps apart (at most 1)
   PASS view checks

   signoff run signoff/maggiore.toml --release
   SIGNOFF PASS maggiore: 30 passed; not applicable: frozen, antenna, levels, faults

The whole ``make signoff`` took 43 minutes with nothing to rebuild, and the
release run 22 minutes beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (13-signoff)
     - Release 1.0.1
   * - Setup slack, func, SS
     - +56.9 ps
     - +58.3 ps
   * - Hold slack, FF, both modes
     - +10.1 ps
     - +10.0 ps
   * - Hold slack, func, SS
     - +20.7 ps
     - +21.2 ps
   * - Setup slack, shift, SS
     - +718.2 ps
     - +717.5 ps
   * - Port skew, core_clk, SS
     - 38.6 ps
     - 37.6 ps
   * - Clock-pin slew, TT
     - 36.6 ps
     - 36.7 ps
   * - Worst slew, SS
     - 276 ps
     - 272 ps
   * - Static IR drop, VDD and VSS
     - 0.78%, 0.80%
     - 0.78%, 0.80%
   * - DRC stock markers (62 of 308 windows)
     - 30,075
     - 30,059
   * - Hold buffers, rounds 1 and 2
     - 64, 5
     - 54, 5
   * - Cells without fill and taps
     - 39,886
     - 39,876
   * - Power, workload, TT
     - 51.72 mW
     - 51.72 mW

Not checked
-----------

- Only this machine rebuilt release 1.0.1. The claim that another machine
  repeats it rests on the other machine's md5 sums of release 1.0, which
  equal ours at every stage from the routed database on, and on four
  single-thread runs of the global-route stage here.
- The cause inside the global router was not found, and one thread was not
  tried on another OpenROAD build.
- The segmentation fault of the second hold round on one thread was not
  reported further than this record.
- The timing models were compared with the database at three points on each
  axis, with 20 ps at the clock ports only.
