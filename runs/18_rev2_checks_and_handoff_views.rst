Second revision's own checks, clock balance and the hand-off views
==================================================================

The second revision's layouts of the run record "Shift mode timing every
flop, clock-pin slew and setup margin" had not yet been through the pin
comparison, the equivalence proofs or ``make rev2-checks``. They were run
beside the base's sign-off chain (run record "Base sign-off chain on the
rebuilt layouts"), in the working build folder, at the pinned eight layout
threads. The hand-off read-back and the manifest are new.

First pass
----------

- ``make pins-compare``: passed at both levels. Partition: 2,318 signal
  pins, south 1,223 unchanged, north 1,095 in order and 12.150 um lower.
  Top: 9,691 signal pins, south 1,187, west 1,358 and east 576 unchanged,
  north 6,570 in order and 12.150 um lower.
- Equivalence to the base (both levels): EQUIVALENT, register by register.
- ``make rev2-checks``: scan chains and the SLVT share, channels and cell
  count passed; two checks failed:

  - starting utilization: 57.60% against 57% +/- 0.5;
  - clock balance: ``u_eu0``'s flops a mean +33.4 ps from the top's, over
    the 30 ps that the check allows (the other partitions +1.0 to +17.2 ps).

Starting utilization
--------------------

The check counted the cells of the revision's floorplan, which is the base's
ECO netlist: its repair and clock-tree cells add 236 um2 (11,009.3 against
10,772.9 um2). The statement of work defines the revision by the strip that
raises the partition's starting utilization from 54% to 57%, and the
revision's floorplan sizes its height from the base's synthesized cells at
their scan size. The check now counts those cells (the base's floorplan) in
the revision's core: 57.02% (10,772.9 um2 of cells and 12,448.8 um2 of
SRAMs over 40,726.4 um2). The base's check reads 53.98% as before.

Clock balance of the western partition
--------------------------------------

The clock-tree stage's estimate put ``u_eu0``'s flops +0.8 ps from the
top's mean; routed, they were +35.4 ps. Its clock pin is fed through the
longest trunk wires of the tree (two nets with 86 to 90 ps of slew at their
loads at SS), which the estimate read about 27 ps shorter in delay than the
route made them. The route stage already added delay buffers to partitions
that came out early; it could not take delay away from one that came out
late. It now removes the tree stage's delay buffer before a partition pin
that is late by more than 15 ps (about 30 ps per buffer with the pin's
load), before the last routed repair.

Two routes stopped in the new lines (an option that the layout tool's
``get_pins`` lacks, and a loop over all instances that reached the removed
buffer); the third ran through. The route removed one buffer before
``u_eu0`` and added one each before ``u_eu3`` to ``u_eu5``, as before.

After the ECO stage, on its own extraction (OpenROAD, as sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``u_eu0`` clock pin (SS)
     - 418.7 ps
     - 389.7 ps
   * - ``u_eu0`` flops from the top's mean
     - +33.4 ps (FAIL)
     - +4.4 ps
   * - other partitions
     - +1.0 to +17.2 ps
     - +1.0 to +17.2 ps
   * - setup at SS (both modes' worst)
     - +10.7 ps
     - +10.7 ps
   * - hold at FF (both modes)
     - +3.6 ps
     - +3.5 ps
   * - worst clock-pin slew at TT
     - 41.5 ps
     - 41.5 ps
   * - registers without a clock, any mode or corner
     - 0
     - 0
   * - router markers
     - 0
     - 0

The top's equivalence proof (EQUIVALENT), ``make rev2-checks`` (every check
passed, starting utilization and clock balance included) and the pin
comparison (passed, figures as above) ran again on the new top.

Stale parasitics
----------------

The revision's level targets built the ECO stage's database and stream but
not its extraction and corner timing, and the hand-off took whatever
parasitics lay in the build folder. So the rebuilt top first went to the
hand-off, and to the clock check, with the last build's parasitics beside
its new netlist. The hand-off read-back caught it (``hold78420/Y drives a
net without parasitics``). The revision's level targets now make both, the
hand-off refuses parasitics or a stream older than the stage's database
(seen to fail on this build), and the figures above come from the new
extraction.

Hand-off views
--------------

``make handoff-base`` and ``make handoff-rev2`` gathered the views of both
revisions from this build folder. The base's layouts here are the ones that
the base chain rebuilt, byte for byte (DEFs, netlists, GDS; the parasitics
differ only in their date line), and its partition views equal the flow's
own. Every view was then read back once (``make handoff-readback-base``,
``-rev2``):

.. list-table::
   :header-rows: 1

   * - Read by
     - Base
     - Revision 2
   * - place-and-route session (abstracts)
     - ``grf_eu`` 188.784 x 230.040 um, 2,318 signal and 2 supply pins;
       ``grf_top`` 1168.992 x 332.640 um, 9,691 and 2
     - ``grf_eu`` 188.784 x 217.890 um, ``grf_top`` 1168.992 x 320.490 um,
       same pins
   * - KLayout (streams)
     - one top cell each, within the outline, six partitions in the top
     - the same
   * - timing sessions, partition (setup at SS / hold at FF, ps)
     - +7.2 / +8.0 in both modes
     - +6.0 / +8.5 in both modes
   * - timing sessions, top with the partition's models
     - +10.9 / +3.3 in both modes
     - +10.7 / +3.5 in both modes

In each timing session the netlist linked, every driver with a load was
annotated, every register clock pin had a clock, and the level's own model
had the netlist's ports. The slacks differ from the corner timing by up to
0.4 ps, since the SDC helper picks its own reference register here. Without
the setting that tells the helper that the tree is built, the top's hold
read -326.1 ps at FF (inputs counted from the ideal clock edge); the
integration notes give the setting.

Each read-back was seen to fail on a bad view: the partition's stream under
the top's name (``has top cells ['grf_eu'], not grf_top alone``), the top's
parasitics under the partition's name (``cmp_enable[0] drives a net without
parasitics``), and the top's abstract under the partition's name (``no macro
grf_eu``). The manifest is ``runs/handoff_manifest.csv``.

Sign-off
--------

``signoff run signoff/grf_eu_rev2.toml --only clocks,slack`` (own ``--out``):
clocks passed (10 of 10 items) and slack passed (setup +5.957 ps, hold
+8.491 ps). Not run: the revision's top under ``--only``, its whole runs and
flat timing, which its chain will run.

Rebuilt on the base's new ECO stage
-----------------------------------

The base's top ECO stage then changed (run record "Base sign-off chain on
the rebuilt layouts", its slew margin), and the revision's top is laid out
from it, so the revision's top was rebuilt from its floorplan with the same
slew margin in its own ECO stage. The figures above, the hand-off views and
the manifest are of the layout before this. The new layout's ECO corner
timing: setup **-3.4 ps** at SS at one endpoint (``u_return.valid_q[4]/D``;
the next is +6.3 ps), hold +2.3 ps at FF in both modes, worst TT clock-pin
slew 43.4 ps, no register without a clock. Its clock check passes, with
87.8 ps of skew across both levels before and 120.8 ps now; the route put
``u_eu0`` and ``u_eu1`` +25.9 and +22.7 ps from the top's flops, under the
15 ps above which a delay buffer comes off, where the tree stage had put
them at +0.9 and +3.3 ps.

The miss is an input path, from ``ret_eu[2]`` through four gates and two
buffers to ``u_return.valid_q[4]``: the port delay counts from the
reference register's clock at 619.8 ps, while that register's own clock
arrives at 517.0 ps, and the last wire takes 46.8 ps. The ECO stage listed
it at -5.0 ps and sized its buffers, which left it 8.0 ps short of its aim
by the session's own reading. Why the new tree clocks this register some
100 ps before the reference was not traced in this session; the miss is
open.
