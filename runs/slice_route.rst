Slice clock tree and routing, base revision
==========================================

These runs took the placed ``depth_slice`` (RTL of 8ed14c6, WNS -1.2 ps and
loop slack +135.9 ps at placement) through the clock tree, global and
detailed routing, fill and GDS, and wrote its views. Flow figures are at SS
with 5% OCV and the 10% memory derate, hold at FF. The banks and the summary
store have a typical view only, so every figure through them is an
estimate. Each stage ran on 8 threads.

Clock tree
----------

The memories' clock pins are taken off ``clk`` before the tree and put back
after it. The first attempt hung each memory on the nearest leaf net, and
the two 25 fF pins of a bank made that leaf 45 to 65 ps late. Each memory
now gets its own buffer, fed from the ungated net whose arrival brings the
pins nearest the register mean. On the routed slice they sit 8 to 36 ps
ahead of the mean at SS, which helps the hold at their inputs.

Hold repair with the platform's buffers stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6894 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most of the 7,363 endpoints were scan inputs, where chains cross from one
gated subtree to another, and bank inputs. We let the HB delay cells in for
hold after the tree and lowered the hold margin from 15 to 8 ps. The next
run met hold at +8.0 ps with 496 buffers.

The tree builder clocks every clock gate ahead of its registers by the
depth of its subtree. The skid entry gates drive 422 flops each and are
clocked about 180 ps before the register mean. Their enables come from
``cmd_take`` through 146 ps of logic that repair had already made SLVT, so
the gating check misses by about 50 ps at every stage
(``runs/excerpts/slice_route_gate_path.txt``)::

    skid/entries[1].entry_gate/gate/ENA (ICGx1_ASAP7_75t_R)  966.24 1014.04  -47.80 (VIOLATED)

No placement or sizing change can win this back. The enable must come from
a register, or the skid entries must load without a gate on the port's
take. That is an RTL change and is left open.

Routing
-------

Global routing had no overflow after three extra rounds (M2 50.4%, M3
53.0%, M4 28.6%). Detailed routing took 62 minutes and ended clean::

    Number of violations = 8166, 807, 445, 14, 1, 1, 0

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - placement
     - -1.2
     - -1.2
     - -12.1 (ideal clock)
     - loop +135.9 ps
   * - clock tree, plain hold buffers
     - -51.0
     - -7,032
     - -39.3
     - hold repair stopped at 6,894 buffers
   * - clock tree, delay cells
     - -51.5
     - -6,249
     - +8.0
     - 496 hold buffers
   * - global route
     - -64.3
     - -31,153
     - +8.0
     - no overflow
   * - routed, extracted
     - -48.1
     - -20,752
     - +1.2
     - loop +2.2 ps, 0 router markers

The clock-tree and global-route figures use the flow SDC, in which
``scan_en`` is free at 943 ps. The routed figures are the ``func`` mode on
extracted parasitics. The ``scan`` mode has +3,574.7 ps of setup and +1.1 ps
of hold at FF.

The routed tree has 308.0 ps of mean insertion at SS (284.3 to 372.1 ps,
skew 87.8 ps) and 188.0 ps at FF (skew 74.8 ps). Seven reload buffer
registers and ``writeback_valid`` sit up to 52.3 ps after the mean. The
views carry clock tree paths of 218 to 320 ps (slow), 170 to 257 ps (typ)
and 142 to 222 ps (fast).

Sign-off
--------

The whole run (both modes, both corners) misses setup at SS (-54.5 ps, 1,971
endpoints), port skew (52.0 ps at SS against 47.2 ps), slew on one net of
98 loads (0.37 ns against 0.32 ns), the slice's IR share (0.75% on VDD and
0.77% on VSS against 0.5%), and the bench's coverage and mutant scores.
Routing, DRC, LVS, equivalence, gate simulation, power and every other
timing check pass. Each miss has a row in ``signoff/pending``.

Not done: no ECO round was run on the routed database, so the slew net and
the late port registers are not mended. The loop fell from +135.9 ps at
placement to +2.2 ps after routing and was not analysed further.

Second pass: one-hot write pointer
----------------------------------

The skid buffer now keeps its write pointer and the entry behind it as
one-hot flops (RTL 3835372), so each entry's gate enable and port select are
one gate from ``cmd_take``. The slice's repair also aims 15% under the slew
and load limits, and its views are written without driving cells. The slice
was run again from synthesis to GDS on 8 threads.

The gate enables now meet. What remains is the port select of the entry
data: ``cmd_take[0]`` chooses between ``cmd_data0`` and ``cmd_data1`` in
all 422 bits of an entry, through one ``BUFx24`` with 79 loads::

    79   80.8   24.8   36.9 1029.7 ^ skid/place5529/Y (BUFx24_ASAP7_75t_L)
     1    0.7   65.6  149.1 1178.8 v skid/_19018_/Y (NOR2x1_ASAP7_75t_L)
                             -38.1   slack (VIOLATED)

A slice may receive only the second transfer of a pair, so the select can't
be taken from the pointer flops alone. A select tree that repair builds
from placement, or a data path that fills the entry behind the pointer from
port 1 only, are the two fixes to try next.

.. list-table::
   :header-rows: 1

   * - run (func, SS, extracted)
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - loop (ps)
   * - first pass, RTL 8ed14c6
     - -48.1
     - -20,752
     - +1.2
     - +2.2
   * - second pass, RTL 3835372
     - -38.1
     - -557
     - +1.6
     - +72.7

Global routing had no overflow, and detailed routing ended with 0
violations after 55 minutes. The clock tree took 4,532 hold buffers after
the tree and 153 more at global route, against 496 and 303 in the first
pass. The scan mode has +3,584.7 ps of setup and +1.6 ps of hold at FF.

Third pass: a fanout limit
--------------------------

The third pass tried the first of those fixes: a fanout limit of 24 before
setup repair at placement. Repair split 359 nets with 666 buffers. The pass
routed with 0 violations after 77 minutes, but the flow's report at SS got
worse::

    SUMMARY func slow setup worst slack -187.0 ps, total negative slack -14262.0 ps
    SUMMARY func fast hold worst slack 3.0 ps, total negative slack 0.0 ps

     9    8.9   18.0   32.0 1044.6 ^ skid/place5497/Y (BUFx10_ASAP7_75t_SL)
    24   25.2  404.7  200.8 1245.4 ^ skid/fanout6210/Y (HB3xp67_ASAP7_75t_SL)

One of the new fanout buffers on the select ended as an ``HB3xp67`` delay
cell, which the flow lets in for hold repair after the tree. The limit was
taken out again and the second pass stands. A select tree needs its buffers
kept out of hold repair, and is still to be tried.

Fourth pass: bit-group select, registered entry enables, designed tree
----------------------------------------------------------------------

The fourth pass took the slice from synthesis on RTL 6d8de7b with the flow
of c834fad. Two changes act together:

- The skid buffer decodes its port select per bit group, from kept copies of
  the pointer flops, and clocks the two entries at the write pointer whenever
  they are free, from a registered enable (review row R29). Splitting the
  select alone, tried first, moved the miss to the entry gate enables: -46.0
  ps at global route against -19.4 ps.
- The tree clusters up to 12 clock gates within 30 um, feeds each memory
  from the best of the three nearest timed candidates, and the chains are
  stitched again by clock leaf after the tree. On the placed slice the shift
  pairs sharing a leaf rose from 920 to 4,468 of 4,863.

Synthesis gave 31,377 cells (30,620 before), and utilization at global
placement 53.25%. Hold repair took 378 buffers after the tree and 3 at
global route, 1,016 hold cells in all (second pass: 4,685). Global route
had no overflow and detailed route ended with 0 markers. The flow's report
on the extracted parasitics::

    SUMMARY func slow setup worst slack -0.5 ps, total negative slack -0.5 ps
    SUMMARY func slow hold worst slack 26.6 ps, total negative slack 0.0 ps
    SUMMARY func fast setup worst slack 130.9 ps, total negative slack 0.0 ps
    SUMMARY func fast hold worst slack -0.5 ps, total negative slack -0.5 ps
    SUMMARY func slow loop worst slack 115.3 ps

The sign-off run ``signoff_slice4`` passes 26 checks, slew among them. Setup
misses by 0.7 ps on 3 endpoints (``cmd_take[0]`` through a bit group's
select), power reads 49.0 mW (46.0 before, from the entries clocked while
free) and the IR drop 0.77% against 1.2%.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (``signoff_slice_base``)
     - fourth pass (``signoff_slice4``)
   * - setup at SS
     - -39.9 ps, 41 endpoints
     - -0.7 ps, 3 endpoints
   * - slew
     - 0.380 ns at FF, 47 pins
     - within limits
   * - hold cells
     - 4,685
     - 1,016
   * - register skew (``checks/clock_tree.py``), SS / FF
     - 70.8 / 67.9 ps
     - 47.6 / 48.9 ps
   * - loop at SS, routed
     - +72.7 ps
     - +115.3 ps
   * - static IR drop
     - 1.01%
     - 0.77%

Register skew is still 0.6 and 1.9 ps over the project's 47 ps. The
flow's ECO stage was added after this run and is running on its database.

Fourth pass, ECO round
~~~~~~~~~~~~~~~~~~~~~~

The flow's ECO stage then ran on the fourth pass (``make slice-route``, 8
threads). One round added 144 cells, routed again to 0 markers in 37.6
minutes, and the flow's own report on its extraction read setup +8.8 ps
and FF hold +6.5 ps, so the stage stopped. Sign-off does not agree: its run
``signoff_slice5`` on the repaired database reads setup -5.2 ps on 13
endpoints (-22.9 ps in all), from ``cmd_data0[117]`` into a skid entry,
where ``signoff_slice4`` had -0.7 ps on 3. Every other check passes, 28 in
all, record and IR (0.77%) among them. The stage judges a round with the
flow's extraction, which reads about 14 ps better than sign-off's here; it
is to read sign-off's parasitics instead, as the round in the ECO notes of
``signoff help closing`` does. The lines are in
``runs/excerpts/slice_pass4_eco.txt``. The project's clock report reads
register skew 48.2 ps at SS and 48.5 ps at FF, against 47 ps.

Why the ECO's judge disagreed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two causes were found, one after the other.

The technology LEF gives the cut layers no resistance, so the flow's
extraction counted every via as a short. Sign-off sets the kit's via values
first. The flow now does the same before every extraction
(``flow/lib/via_resistance.tcl``, from the platform's ``setRC.tcl``). The
second ECO run (``build/slice_eco2.log``) judged its first state at -0.5 ps,
against sign-off's -0.7 ps on that database. Its round then read +8.7 ps,
and sign-off (``signoff_slice6``) still read -5.2 ps on 13 endpoints, on the
same path. So via resistance was not the 14 ps.

The paths differ at the launch of the input delay::

    judge      315.9  315.9   clock network delay (propagated)
               565.8  881.7 v input external delay
    sign-off   0.3299 ^ merge/buffer/entries[2].stored[53]$_DFF_P_/CLK
               0.5658 0.8957 v input external delay

The SDC takes the register nearest the mean clock arrival as the
reference of its port delays when it is read. Sign-off reads the SPEF first.
The flow's timing script and the ECO session read the SDC before any
parasitics, so they picked a register whose routed arrival is 14 ps before
the mean, and every input budget looked 14 ps longer than it is. Both now
read the SDC after the parasitics. With that, the ECO's first round
(``build/slice_eco3.log``) read -1.4 ps after its reroute and a second round
crashed in repair (``rsz::Resizer::stitchTrees`` from ``UnbufferMove``). The
stage now repairs with ``-skip_buffer_removal`` and a margin of 10 ps.

The same ``signoff_slice6`` run read register skew 45.5 ps at SS and 47.3
ps at FF in the project's clock report, after one leaf buffer was trimmed
(``clkbuf_leaf_8_issue_stage/held_clk``, BUFx24 to BUFx8). At FF the
earliest registers stand in a dozen groups within 1 ps of each other, so
the trim now also tries larger drives on the clock path of the latest
register, up to its clock gate.

Rounds with the judge aligned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the SDC read after the parasitics, the ECO's first judgement of the
fourth pass reads -0.5 ps, against sign-off's -0.7 ps. Two more runs of the
stage followed, each with one round:

.. list-table::
   :header-rows: 1

   * - run
     - repair margin
     - repair
     - after the reroute
   * - ``build/slice_eco4.log``
     - 10 ps
     - 25 cells added, 50 resized; +10.0 ps on estimated wires
     - -0.5 ps, -0.9 ps in all; not kept
   * - ``build/slice_eco5.log``
     - 20 ps
     - 40 cells added, 542 resized
     - -6.4 ps, -36.4 ps in all; not kept

Both rounds end on the same path, from ``cmd_take[0]`` through the skid's
select buffer (a BUFx24 with 66 loads) into entry 2::

     66   66.6   46.6   33.7 1066.0 ^ skid/place6362/Y (BUFx24_ASAP7_75t_SL)
      1    0.8   34.2   75.0 1141.0 v skid/_14415_/Y (NOR2x1_ASAP7_75t_R)

Repair reads the new and changed nets from placement, where this path met
its margin, and every round routes every wire again, which moves the
routed slack of the skid's input paths by 7 to 10 ps either way. The stage
therefore keeps the fourth pass as it stands, and the slice's sign-off
stays at -0.7 ps on 3 endpoints. The next fix belongs at the cause: an
incremental reroute of the changed nets only, and a select buffer per
bit group placed by the group's registers rather than one net over the
group's whole spread.

Flavour round
~~~~~~~~~~~~~

The kit's L, R and SL cells share one layout apart from the implant, so a
cell can change flavour on the routed database without moving a wire, and
the extraction stays valid. The ECO stage now begins with such a round
(``build/slice_eco6.log``)::

    ECO flavour trim: clkbuf_leaf_8_issue_stage/held_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R, spread 47.6 to 45.8 ps
    ECO flavour trim: clkbuf_leaf_7_issue_stage/compare_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, spread 45.8 to 44.5 ps
    ECO flavour pass 1: 500 endpoints under 20 ps, 1114 cells to SL
    ECO flavours: 2633 cells changed flavour or drive, 0 width changes undone, register spread 44.5 ps
    ECO flavours setup    20.0 ps (total      0.0), hold    3.3 ps (total     0.0), limit misses 0, 2.4 min

Repair's own size-up crashed in this session, in the global router's
callback (``addDirtyNet`` from ``swapMaster``), so the swaps are made by the
stage's own loop over the paths under the 20 ps margin. The round took 4.7
minutes in all, against 45 for a reroute round.

The first flavour run wrote the ECO session's database, which still held
the first extraction's RC network. Sign-off (``signoff_slice7``) then failed
routing (3,191 corner-spacing markers on M2 to M6) and LVS (6 wires of the
database missing from the GDS), on a database whose wires had not moved.
The swaps are now written by a session of their own on the input database
(``eco_flavours.tcl`` in the results), and the round is judged on the first
extraction. Sign-off run ``signoff_slice8`` on that database:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (``signoff_slice4``)
     - flavour round (``signoff_slice8``)
   * - setup at SS
     - -0.7 ps, 3 endpoints
     - +19.9 ps
   * - hold at FF
     - +4.8 ps
     - +3.3 ps
   * - cells changed
     -
     - 2,633 to SL, 2 clock buffers (one to R, one to SL)
   * - register skew, SS / FF (project's clock report)
     - 47.6 / 48.9 ps
     - 44.5 / 47.4 ps
   * - power
     - 49.0 mW
     - 49.1 mW

Every sign-off check passed except the pending row that no longer had a
miss under it and the run record, both updated after the run. The fast
corner's register skew stays 0.4 ps over the project's limit: the trim
reads the fast corner from early arrivals, which come out narrower than the
midway arrivals that the report takes.

The project's clock report was later found to read the late arrival for
both the early and the late edge: OpenROAD's Python
``Timing.getPinArrival`` returned 711.1 ps for ``Min`` and ``Max`` on one
register of the routed top, where the timer's pin properties read 608.8
and 711.1 ps. The report now takes both from the properties. On this
slice's signed-off database it reads 42.4 ps at SS and 41.6 ps at FF
(``make slice-clock-report``), so the skew target is met and its pending
row was removed.

A whole sign-off run on the same database after those updates,
``signoff_slice9`` (commit 3d0ac00)::

    SIGNOFF PASS depth_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuilt on a new machine
------------------------

The machine was replaced, and the slice was built again from synthesis
with the flow of 590fe57 (``make slice-views slice-final``, 8 threads, 1 h
40 min to the views). The ECO stage repeated its figures exactly::

    ECO flavours setup    20.0 ps (total      0.0), hold    3.3 ps (total     0.0), limit misses 0, 1.6 min
    ECO flavours: 2633 cells changed flavour or drive, 0 width changes undone, register spread 44.5 ps

The views give a mean register latency of 267.3, 207.6 and 173.4 ps at SS,
TT and FF. Sign-off on the rebuilt database, ``signoff_slice10`` (4 jobs,
15 minutes)::

    figures: ... setup_slack_ns=0.019877 hold_slack_ns=0.003252 timed_endpoints=26648 ...
    SIGNOFF PASS depth_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuilt with views for both modes
---------------------------------

The machine was replaced again, and the slice was built from synthesis with
the flow of commit 470ec2a (``make slice-final``, 8 threads, 64 minutes to
GDS). Every figure repeated::

    ECO flavours setup    20.0 ps (total      0.0), hold    3.3 ps (total     0.0), limit misses 0, 1.6 min
    ECO flavours: 2633 cells changed flavour or drive, 0 width changes undone, register spread 44.5 ps

The views are now written per mode and merged (``mode_views``). The merge
adds the scan model's two arcs on ``scan_en`` (setup 155.8 ps at SS, hold
118.9 ps at FF), and ``checks/scan_arcs.py`` passes on all three corners. The mean register latency is unchanged at
267.3, 207.6 and 173.4 ps.

The first sign-off run failed its record check alone, because the bench's
new figure ``bench_reload_cycles`` was missing from ``runs/signoff.csv``.
The run with ``--record`` (``signoff_slice``, 3 jobs)::

    figures: ... setup_slack_ns=0.019877 hold_slack_ns=0.003252 timed_endpoints=26648 ...
    SIGNOFF PASS depth_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``checks/vt_share.py`` on the finished database reads SLVT 3,960 of 34,821
cells (11.4%), after the ECO's flavour round.
