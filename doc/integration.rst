Integration notes
=================

The cluster top ``grf_top`` is delivered as one hard block with its EUs
inside. The partition ``grf_eu`` is hardened once and placed six times in the
top (``u_eu0`` to ``u_eu5``, west to east), so chip integration places only
the top. The partition's own views are needed to time the top down to the
EU's registers.

We deliver two revisions of both levels, because the next stepping's
floorplan is not yet approved. The base is built from the RTL. The second
revision (``rev2``) lays out the base's frozen netlist again in a shorter
partition, with only repair buffering and resizing changed, so that the
execution-pipe row gets a strip along the north edge. The top is shorter by
the same amount. The revision's outline and north pin y below are those
of its current layout (run record "Second revision's own checks, clock
balance and the hand-off views"); its floorplan has not changed since its
first layout.

Outline
-------

The revision's partition is 54/57 of the base's height, at 57% starting
utilization. On the 0.27 um row grid that is 217.89 um, so its north edge,
and the top's, is 12.15 um lower. The south-west corner of each level stays at
the origin.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Width (um)
     - Height (um)
   * - ``grf_eu``
     - base
     - 188.784
     - 230.040
   * - ``grf_eu``
     - rev2
     - 188.784
     - 217.890
   * - ``grf_top``
     - base
     - 1168.992
     - 332.640
   * - ``grf_top``
     - rev2
     - 1168.992
     - 320.490

In the base top, partition N is placed unrotated at x = 5.184 + 193.968 N um
and y = 96.120 um. The channels between partitions are 5.184 um, the spine
below them is 96.12 um deep and the strip of top rows above them is 6.48 um
deep. The partition's abstract blocks M1 to M6 over it; the top routes no
signal over the partitions. In the revision the route stage obstructs M2 to
M7 over the row of partitions and its channels, from 2 um above their south
edge to 2 um below their north edge (the obstructions stand in its DEF);
without them the router took parts of the send bus up M7 over ``u_eu1`` to
the north strip and back.

Pins
----

Every signal pin is a shape on the die edge, and positions below are the
centres of the shapes. Bus bits run in ascending order from west to east on
the north and south edges, and from south to north on the west and east
edges. M5 pins (0.024 by 0.084 um) and M4 pins (0.084 by 0.024 um) are
0.096 um apart, and M6 pins (0.070 by 0.032 um) 0.128 um.

West, east and south pins keep their exact positions in the revision. North
pins keep their order and x, and move down with the edge. ``make
pins-compare`` checks this on the saved layouts of both revisions (the ECO
stage, or ``PINS_STAGE=2_floorplan``). The partition's supply pins are checked
for presence only, since the M6 straps are laid again in a shorter die. The
ECO stages of both levels pass it (same run record): in the partition 1,223
south pins unchanged and 1,095 north pins in order, 12.150 um lower; in the
top 1,187 south, 1,358 west and 576 east pins unchanged and 6,570 north pins
in order, 12.150 um lower.

Partition
^^^^^^^^^

All signal pins are on M5. The west and east edges carry no signal pins.
North pins lie at y = 229.998 um in the base and 217.848 um in the revision
, south pins at y = 0.042 um in both.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - x (um)
   * - north
     - ``opnd_data0[255:0]``
     - 256
     - 41.868 to 66.348
   * - north
     - ``opnd_data1[255:0]``
     - 256
     - 66.444 to 90.924
   * - north
     - ``opnd_data2[255:0]``
     - 256
     - 91.020 to 115.500
   * - north
     - ``opnd_info[33:0]``
     - 34
     - 115.596 to 118.764
   * - north
     - ``opnd_valid``, ``opnd_credit``, ``res_credit``, ``res_link``,
       ``res_valid``
     - 5
     - 118.860 to 119.244
   * - north
     - ``res_info[31:0]``
     - 32
     - 119.340 to 122.316
   * - north
     - ``res_data[255:0]``
     - 256
     - 122.412 to 146.892
   * - south
     - ``disp_valid``, ``disp_data[127:0]``, ``disp_credit``
     - 130
     - 29.580 to 41.964
   * - south
     - ``cmp_enable[1:0]``, ``cmp_event[1:0]``, ``core_rst_n``
     - 5
     - 42.060 to 42.444
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - 42.540 to 44.076
   * - south
     - ``ret_valid``, ``ret_thread[1:0]``, ``ret_reg[6:0]``,
       ``ret_data[511:0]``, ``ret_credit``
     - 523
     - 44.172 to 94.284
   * - south
     - ``core_clk``
     - 1
     - 94.380
   * - south
     - ``snd_req``, ``snd_gnt``, ``snd_valid``, ``snd_desc[31:0]``,
       ``snd_data[511:0]``
     - 547
     - 94.476 to 146.892

The supply pins ``VDD`` and ``VSS`` are the partition's M6 straps, which run
across its whole width.

Top
^^^

North pins lie at y = 332.598 um in the base and 320.448 um in the revision
, south pins at y = 0.042 um. West pins lie at x = 0.042 um (M4) and
0.035 um (M6), east pins at x = 1168.957 um. The north group of EU N lies
193.968 N um east of EU0's, which the table gives.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Position (um)
   * - north
     - ``eu0_opnd_data0/1/2[255:0]``
     - 768
     - M5
     - x 47.052 to 120.684
   * - north
     - ``eu0_opnd_info[33:0]``, ``eu0_opnd_valid``, ``eu0_opnd_credit``
     - 36
     - M5
     - x 120.780 to 124.140
   * - north
     - ``eu0_res_credit``, ``eu0_res_link``, ``eu0_res_valid``,
       ``eu0_res_info[31:0]``, ``eu0_res_data[255:0]``
     - 291
     - M5
     - x 124.236 to 152.076
   * - south
     - ``scan_in[7:0]``
     - 8
     - M5
     - x 47.820 to 48.492
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[11:8]``, ``scan_out[11:8]``
     - 10
     - M5
     - x 532.380 to 533.244
   * - south
     - ``core_rst_n``
     - 1
     - M5
     - x 533.340
   * - south
     - ``ret_valid``, ``ret_eu[2:0]``, ``ret_thread[1:0]``, ``ret_reg[6:0]``,
       ``ret_data[511:0]``, ``ret_credit[5:0]``, ``ret_link``
     - 532
     - M5
     - x 533.436 to 584.412
   * - south
     - ``core_clk``, ``csr_clk``, ``csr_rst_n``
     - 3
     - M5
     - x 584.508 to 584.700
   * - south
     - ``csr_req``, ``csr_write``, ``csr_addr[7:0]``, ``csr_wdata[31:0]``,
       ``csr_ack``, ``csr_rdata[31:0]``
     - 75
     - M5
     - x 584.796 to 591.900
   * - south
     - ``snd_credit``, ``snd_link``, ``snd_valid``, ``snd_eu[2:0]``,
       ``snd_desc[31:0]``, ``snd_data[511:0]``
     - 550
     - M5
     - x 591.996 to 644.700
   * - south
     - ``scan_out[7:0]``
     - 8
     - M5
     - x 1018.428 to 1019.100
   * - west
     - ``fab_rst_n``, ``fab_clk``
     - 2
     - M6
     - y 10.128, 10.256
   * - west
     - ``euN_disp_valid``, ``euN_disp_data[127:0]``, ``euN_disp_ready``
       (EU5 lowest, EU0 highest, 12.48 um each)
     - 780
     - M4
     - y 10.668 to 85.452
   * - west
     - ``fab_in[575:0]``
     - 576
     - M6
     - y 11.280 to 84.880
   * - east
     - ``fab_out[575:0]``
     - 576
     - M6
     - y 11.280 to 84.880

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry
     - Reaches
     - Insertion delay, base (ps, SS)
     - Insertion delay, rev2 (ps, SS)
   * - ``core_clk``
     - top, south edge, x 584.508 um
     - the spine and each partition's ``core_clk`` pin (its south edge,
       x 94.380 um)
     - partitions' clock pins 374.1 to 415.5; top's flops 648.6 to 773.2
       (mean 700.9); partition's flops behind its pin: mean 315.1 (235.6 at
       TT, 190.9 at FF)
     - partitions' clock pins 384.3 to 394.0; top's flops 637.6 to 715.5
       (mean 674.3); partition's flops behind its pin: mean 282.3 (212.6 at
       TT, 173.1 at FF)
   * - ``fab_clk``
     - top, west edge, y 10.256 um
     - the two fabric stages only
     - 500.7 to 590.6
     - 504.9 to 591.6
   * - ``csr_clk``
     - top, south edge, x 584.604 um
     - the register port
     - 51.4 to 61.1
     - 50.4 to 59.6

The figures are of the layouts that are handed over: the base's of commit
``d805fdb`` (built again, the same, in the chain of ``a00d6fc``) and the
revision's of commit ``6d7b291``. ``core_clk`` comes from the clock check
(``make check-clock`` in ``make checks``, and ``make rev2-checks`` for the
revision): the late arrival at SS on the ECO stages with their extracted
wires, at the clock pins of the top's flops (SRAMs and clock gates left
out). The partition's means come from the mean-arrival file beside each of
its timing models. ``fab_clk`` and ``csr_clk`` give the rising-edge clock
latency (its minimum and maximum columns) of flat timing at SS in functional
mode; the read-back of the hand-off views at SS gives the same figures. The
partition's timing models give only the earliest and latest arrival behind
its clock pin, so its mean arrival at the flops is written beside each
model. The top balances its trunk to each partition's clock pin against that
mean, so that the mean arrival at each partition's flops lies within 30 ps
of the mean at the top's own flops: -11.8 to +29.7 ps in the base, -7.8 to
+2.0 ps in the revision.

- ``core_clk``, ``fab_clk`` and ``csr_clk`` are asynchronous to each other.
  The block's constraints bound every crossing by ``set_max_delay
  -ignore_clock_latency`` and keep no clock groups, and the chip's
  constraints must do the same.
- Reset pins are asynchronous. Each must stay low for at least four edges of
  its clock while the clock runs.
- ``scan_mode`` must be 0 in functional mode, and ``scan_en`` 0 outside
  shift.

Shift-mode constraints hold the scan enable at 1 on the scan flops' ``SE``
pins, not at the ``scan_en`` port. The clock gates take ``scan_en`` as their
test enable, and with a constant on a gate's ``SE`` pin the sign-off timer
(OpenSTA) drops the gate's ``CLK`` to ``GCLK`` arc, although the gate passes
the clock then; every flop behind a gate would have no clock in shift mode.
A chip-level shift mode should hold the enable the same way, or check that
its timer clocks the gated flops. The layout steps time the functional
constraints with ``scan_en`` left free, so the scan paths between registers,
gated ones included, get hold repair at every stage in the same pass as the
functional paths; the port paths of both modes share their minimum budgets
and, since every flop is clocked in both, their reference register.

Port budgets
------------

Budgets are the share of each period outside the block, measured from the
mean clock arrival at the block's port registers. Every input is assumed to be
driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Group (top)
     - Edge
     - Clock
     - Budget
   * - dispatch
     - west
     - core
     - 45%
   * - operands, results
     - north
     - core
     - 35%
   * - message return, send payload
     - south
     - core
     - 50%
   * - fabric
     - west in, east out
     - fab
     - 50%
   * - register port
     - south
     - csr
     - 45%
   * - test
     - south
     - shift
     - 50%

The partition registers every port within 20 um of its pin and leaves 70% of
each cycle to the top: 583.1 ps of the 833 ps core period in the functional
mode, and 7,000 ps of 10 ns in shift. The same budgets hold for both
revisions.

Partners of the credit interfaces must follow the link rule of the
interfaces note. After a core reset they stay silent until they sample the
link at 1, and then reload their credits.

Power
-----

The supplies are ``VDD`` and ``VSS``. In the partition, M1 and M2 rails follow
the rows, M5 straps (0.12 um every 5.4 um) cross the whole block and the SRAMs'
M4 supply stripes, and M6 straps (0.288 um every 5.4 um) are its supply pins.
The top has the same rails and M5 and M6 straps in the spine and the north
strip, M7 straps (0.544 um every 10.8 um) over the whole die that drop onto
the partitions' M6 pins, and a mesh of 1.6 um straps on M8 (every 6.4 um) and M9 (every 25.6 um).

The top is fed from a bump array on M9. Each rail has 23 bumps in each of
seven rows, 51.2 um apart along a row, with rows 50 um apart from 16 um above
the south edge, and the other rail's bumps between them. Sign-off takes each
bump as three points of its M9 strap.

The static IR-drop limit of 3% per rail is shared out between the levels,
since their drops add: 1.0% in the partition and 2.0% in the top. Both shares
count 5 mW for each SRAM, an estimate.

Estimates
---------

The SRAM ``fakeram7_64x256`` has a typical Liberty view only, and no layout.
These figures rest on it and are estimates:

- The timing of every path into or out of a bank, at every corner. The same typical view
  is read at SS, TT and FF, with 10% derate either way in the constraints.
  The partition registers every port, so the arcs of its timing models end at
  flops, not at a bank.
- The SRAM power of 5 mW each, and with it the IR drop of both levels and
  the partition's power of 93.2 mW (93.6 mW in the revision) from its whole sign-off run.
- The layout: the SRAMs' cells are empty in the partition's GDS, so no DRC or
  LVS covers their inside.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and both levels into
``build/handoff/REVISION/LEVEL`` (REVISION is ``base`` or ``rev2``). It
builds both revisions to their ECO stage first, then reads that stage in
each revision's build folder (``build`` and ``build/rev2`` unless
``BASE_BUILD`` and ``REV2_BUILD`` name others). ``make handoff-base-grf_eu``
gathers one revision and level from what is built, and fails on a missing
stage.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/REVISION/LEVEL``
   * - Layout
     - ``LEVEL.gds``. The top's holds its partition's stream.
   * - Abstract
     - ``LEVEL.lef``
   * - Timing models
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``, each written in a
       session of its own from the extracted layout with propagated clocks,
       and from the functional SDC without its driving cells. The scan enable
       is left free, so the models hold the scan paths for shift mode too.
       The top's models are written with the partition's models of the same
       revision.
   * - Mean clock arrival at the flops
     - ``LEVEL_SS.clock``, ``LEVEL_TT.clock``, ``LEVEL_FF.clock``
       (``core_clk`` at the top)
   * - Netlist
     - ``LEVEL.v``. The top's holds the partition as a cell.
   * - Parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``. ASAP7 has a
       single set of extraction rules, so the three corners come from the same
       extraction, and each name links to ``LEVEL.spef``.
   * - Model constraints
     - ``LEVEL_SS.model.sdc``, ``LEVEL_TT.model.sdc``, ``LEVEL_FF.model.sdc``:
       the functional SDC without its driving cells, from which each model
       was written
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``. They source the sign-off
       command's SDC helper for the port budgets, so they are read where
       that command is installed.

The constraints count the port delays from a register's clock arrival
only when the session says that the tree is built: set the Tcl variable
``clock_tree_built`` to 1 before reading either SDC of a routed level, and
time with propagated clocks. Without it the SDC helper counts them from the
ideal clock edge, and hold at the top's dispatch inputs reads some 330 ps
short at FF.

``make handoff`` then reads every view back once, in the tool that would
use it (``make handoff-readback-base`` or ``-rev2`` on views already
gathered), and fails on any that does not load:

- the abstracts in a place-and-route session (OpenROAD), after the
  technology, the standard cells and the SRAM: outline, signal and supply
  pins, blocked layers;
- the layouts in KLayout: one top cell of the level's name, no empty cell
  but the SRAM's, the extent within the abstract's outline, and six
  placements of the partition in the top;
- the netlists, parasitics, both SDCs and the timing models in timing
  sessions of OpenSTA, at SS, TT and FF in the functional mode and at FF in
  shift mode. The top's session reads the partition's model of the same
  corner in place of its netlist. Each session requires a full link, every
  driver with a load annotated, every register clock pin clocked, and the
  level's own model to have the netlist's ports by name and direction. Its
  slacks are written beside, for comparison with the level's corner timing.

The reports go to ``build/handoff/REVISION/readback``. Last, ``make
handoff`` writes ``runs/handoff_manifest.csv``: name, size and sha256 of
every file in ``build/handoff``, the commit that gathered them, and for
each revision the build that made them with its chain log's first and last
lines. That file is generated and committed; the views are not.

Sign-off runs
-------------

Every layout build runs its place-and-route sessions on eight threads. The
tool's placement, repair and routing come out differently at another thread
count, so the count is fixed in the build (``PNR_THREADS``), and a value given
on make's command line or in the environment is overridden: a chain, a
rebuild and a fix attempt then lay out alike, and an attempt is compared only
with a build at that count. Eight leave room on the 15-core build machine for
the partition's whole sign-off run beside the top's layout build.

Each revision is signed off by one command from an empty build folder:
``make signoff`` for the base and ``make signoff-rev2`` for the second
revision. A chain builds its layouts from the sources to GDS, ECO stages
included, runs the whole sign-off of the partition and then of the top (the
top's check of levels and its power and IR checks read the partition's
report of the same GDS, so the top's run starts after the partition's has
ended), then the project's own checks and flat timing, and for the revision
its equivalence to the base and the pin comparison. It fails when any step
fails, and writes each step's start, duration and exit code to
``build/signoff/base_steps.log`` or ``rev2_steps.log``.

A top's whole run takes up to about 33 GB, a partition's about 10 GB, flat
timing two sessions of 12.4 GB and a layout build about 6 GB, on a 47 GB
machine. There is one chain per revision, each of about five hours or
less. Both chains may run side by side when ``SIGNOFF_LOCK`` names one lock
file for both: a top's whole run and flat timing hold the lock alone, a
partition's whole run holds it shared, and layout builds take none. A top
run beside the other chain's partition run and a layout build came to 49 GB
and was stopped by the kernel. Within a chain the top's layout build, which
needs only the partition's views, runs beside the partition's whole run.
The whole runs use ``--record``, so the sign-off record in
``runs/signoff.csv`` holds the figures of the runs that signed off.

Open items
----------

- All four levels are signed off, each revision by its chain from a clean
  clone: the base's of commit ``a00d6fc``, the revision's of ``6d7b291`` (top: setup +5.839 ps at SS, hold +5.088 ps at FF, port
  registers within 31.74 ps). In the chains flat timing met in all four
  sessions of each revision (base +2.8 ps setup at SS and +4.2 ps hold at
  FF, revision +5.8 and +5.3 ps), and the revision is equivalent to the
  base at both levels. The chains' lock check read n/a, since the clones
  stood outside the folder that holds the locked limits; ``signoff run
  --only lock`` of all four configurations passed in the working tree.
- Flat timing runs in OpenSTA's own shell, since the layout tool's timer
  reads setup at an output against the port reference register's early
  clock arrival where sign-off reads the late one.
- The hand-off views of both revisions are gathered from the layouts of
  ``6d7b291`` and each read back once (``runs/handoff_manifest.csv``).
- The layout tool's own extraction reads the dispatch inputs' hold several
  ps better than sign-off does (about 7 ps in the base, 25 ps in the
  revision), and slews a fraction of a ps lower; the ECO stages and the
  revision's clock-tree stage keep margins for it.
- The revision's top keeps the base's bump rows, so the row at 316 um lies
  4.5 um inside its new north edge; the chip's bump map decides.
