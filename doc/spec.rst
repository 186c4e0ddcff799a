Saltmarsh GRF specification
===========================

Saltmarsh GRF is the register file and region-compression unit of one six-EU
GPU cluster, in ASAP7 at 1.2 GHz. It takes decoded SIMD8, SIMD16 and SIMD32
instructions from thread control, reads their source regions out of banked
SRAM, builds eight-lane operands for the execution pipes, and writes their
results back. Regions that are replicated (both strides zero) or that lie in
a register known to be uniform are read once and broadcast, and an instruction
whose sources are all uniform issues as a single pass.

The design has two levels. The partition ``grf_eu`` holds one EU's queue,
decode, issue, register file, gather and writeback. It is hardened once and
placed six times as ``u_eu0`` to ``u_eu5``, west to east. The top
``grf_top`` holds what the EUs share: the dispatch, return and payload spine,
the fabric pass-through and the register port. Ports, formats, registers and
the outcome of colliding requests are in the Saltmarsh GRF interfaces note;
this document gives the rules behind them.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``GATHER_UNITS``
     - 2
     - Full byte-lane crossbars per EU. 2 or 3 keep the issue-to-operand bound.
   * - Queue depth
     - 8
     - Instructions per EU, covering the credit loop of the farthest EU.
   * - Result buffer
     - 8
     - Result passes per EU, the execution pipe's credit count.
   * - Return buffer
     - 2
     - Returns per EU, the data port's credit count.
   * - Send buffer
     - 2
     - Payloads per EU.

Register file
-------------

Each EU holds 128 registers of 32 bytes for each of four threads, in eight
single-port ``fakeram7_64x256`` banks behind the wrapper ``grf_bank``. Thread
``t``, register ``r`` lives in bank ``r[2:0]`` at word ``{t, r[6:3]}``. The
two registers of a window (``r`` and ``r+1``) therefore always sit in
adjacent banks. Register numbers wrap from 127 to 0 within the thread.

Each register has a uniform tag in a flop (512 in all). Any write of a
register sets its tag when the register's eight dwords are then equal, and
clears it otherwise. The tag flop changes in the cycle in which the write
claims its bank. A core reset clears every tag and leaves the register
contents undefined.

Regions
-------

A source region has a register R, a byte offset B, a vertical stride VS, a
width W, a horizontal stride HS (all in elements) and an element size S in
bytes. The instruction's execution size N is 8, 16 or 32 lanes, executed as
N/8 passes of eight lanes. Element ``i`` (0 to N-1) of the source lies at the
thread-relative byte address

    A(i) = 32 R + B + (floor(i / W) VS + (i mod W) HS) S

taken modulo 4096. Because W divides 8, every pass has the same lane pattern.
Pass ``p`` starts at ``P(p) = 32 R + B + p (8 / W) VS S``. Its window is the
64 bytes of registers ``P(p) / 32`` and the one after it, and lane ``i`` of
the pass takes the S bytes that start at window offset

    o(i) = (P(p) mod 32 + (floor(i / W) VS + (i mod W) HS) S) mod 64

each byte again modulo 64. A region that does not fit the window therefore
reads byte addresses modulo 64 within the window. A pass needs the second
register of its window when any byte of any lane lies at an offset of 32 or
more, and then reads two banks. Otherwise it reads one.

The lane value holds the element in its low S bytes and zeros above.

A destination region has a register, a byte offset, a horizontal stride HS
and an element size S. Lane ``i`` of pass ``p`` writes the low S bytes of its
result from window offset ``(P(p) mod 32 + i HS S) mod 64``, each byte again
modulo 64, in the window that starts at register ``P(p) / 32``, where
``P(p) = 32 R + B + 8 p HS S``. When two lanes of a pass write the same byte,
the higher lane's byte stays. A pass writes the window's first register, and
its second register when any lane's byte lies at offset 32 or more, whatever
the lane mask.

Uniform sources
---------------

A source is uniform when either of these holds:

- Replicated: VS = 0 and HS = 0, so every element is the one at ``A(0)``.
  Taken when ``CTRL`` bit 0 is set.
- Tagged: every element of the whole instruction lies in one register whose
  uniform tag is set, at one byte position within its dword, and that
  register has no write outstanding. Taken when ``CTRL`` bit 1 is set.

The tagged condition is exact, not a rule of thumb. A region over two tagged
registers (``r10<8;8,1>`` in SIMD16) is not uniform, because the registers
may hold different values. Neither is a sub-dword element at two byte
positions (``<0;2,1>:w`` has elements at bytes 0 and 2). Decode evaluates it
in closed form: with ``D = (N/W - 1) VS S + (W - 1) HS S`` the span of the
instruction, the source is tagged-uniform when ``B + D + S`` is at most 32,
``(B mod 4) + S`` is at most 4, ``VS S`` is a multiple of 4 or N/W is 1, and
``HS S`` is a multiple of 4 or W is 1.

A uniform source takes the broadcast path, which uses no gather unit. The
path selects the element at its byte offset and size exactly as a gather
lane would, from the 64-byte window, and copies it to all eight lanes. A
replicated element that crosses the register boundary (``B + S`` over 32)
reads both registers of its window, so it counts two banks.

An instruction is collapsed when every source of its first pass was read
through the broadcast path. It then has exactly one pass, its
``opnd_info`` collapsed bit is set, and writeback replicates lane 0 of its
result over all N lanes of the destination. An instruction with no sources
is collapsed when either ``CTRL`` bit is set.

The ``CTRL`` bits reach each EU as the synchronized enables
(``cmp_enable``). An instruction uses the enables that its EU samples at the
edge that starts the cycle in which it moves up from decode. When the queue is
empty and issue takes the instruction at once, that is the edge that samples
its dispatch. When it waits in the queue or in decode, it is a later edge.

Outstanding writes
------------------

A register has a write outstanding from the moment an instruction that writes
it issues its last pass (or a return into it is accepted) until that write
has claimed its bank, read-modify-write included. The outstanding writes are
kept as records, one for each pass-write of an instruction (thread, window
register, and whether it spans two registers) and one for each return. There
are 32 pass-write records. An instruction takes its N/8 records when it moves
up from decode (a collapsed SIMD32 instruction takes four, a send none), and
it moves up only while that many are free. A record frees when its
pass-write is written.

- Issue never reads a register with a write outstanding.
- A tag never makes a source uniform while its register has a write
  outstanding. Decode applies this, and the tagged flag of a decoded source
  is cleared in any cycle in which a write to its register becomes
  outstanding, including the cycle in which the instruction moves from
  decode to issue and the edge at which a return into the register is
  accepted. A write that becomes outstanding after decode therefore forces
  the full gather.
- An instruction's own destination is not marked until its last pass has
  issued, and its results are held in the result buffer, neither committed
  nor marked, until then. Every pass therefore reads the source values from
  before the instruction, even when a later pass is delayed and the
  instruction overwrites its own source.

Issue
-----

Issue holds one instruction and makes one decision a cycle. The decision
completes in the cycle in which it is made, because one thread issues
back-to-back. Region decode, bank sets and the tag lookup are done in the
cycle before, so issue compares only bank sets, claims and outstanding
writes.

In each cycle, issue takes the current pass's unread sources in order 0, 1,
2, and reads each one that meets all of these:

- Its bank or banks are not claimed by writeback for the next cycle.
- No source already taken this cycle needs one of its banks for another
  register. Two reads of one register share a bank read.
- None of its registers has a write outstanding.
- If it is not uniform, fewer than ``GATHER_UNITS`` non-uniform sources have
  been taken this cycle.

A pass starts only when an operand credit is held, and takes the credit.
The pass completes in the cycle in which its last source is read, and its
operands leave together. A pass with no sources completes at once. After the
last pass the next instruction moves up from decode and can issue in the
next cycle.

Without bank conflicts a pass therefore issues every cycle when its
non-uniform sources do not outnumber ``GATHER_UNITS``, and each extra
non-uniform source costs one cycle per pass.

A send reads the register pair R, R+1 of source 0 as one full window through
the source-0 path, needs both banks free and no write outstanding on either
register, and a free send-buffer entry. It takes no operand credit and makes
no result.

Collapse events: ``cmp_event[0]`` pulses once for each collapsed instruction,
and ``cmp_event[1]`` once for each pass in which at least one source took
the broadcast path. Both come from flops.

Pipeline
--------

For a pass without bank conflict, counting from the dispatch handshake at the
EU's port:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - queue
     - instruction registered at the port
   * - 1
     - decode
     - regions, uniform flags, tags, bank sets
   * - 2
     - issue
     - decision, pass registers
   * - 3
     - address
     - bank address, enable and write data at the SRAM pins
   * - 4
     - read
     - SRAM read (218 ps, typical view derated 10%), window select from eight
       banks, register
   * - 5
     - gather 1
     - first byte-lane select (a dword pair for each lane)
   * - 6
     - gather 2
     - byte select within the pair, size mask, bus steering, operand
       register
   * - 7
     - drive
     - operands valid at the north pins

Issue to operands is 5 cycles, plus one for each non-uniform source beyond
``GATHER_UNITS``. The execution pipes' bypass timing assumes at most 6. An
empty queue is bypassed into decode, and a queue entry frees (and
``disp_credit`` pulses) when its instruction moves into decode.

Writeback
---------

Results arrive on the north edge, one pass a cycle, on eight credits. The
result buffer holds them in arrival order, and ``res_credit`` pulses when an
entry frees, two cycles after its last pass-write has started and a cycle
before that write reaches its bank. The head result may start only once its
instruction has issued its last pass. A counter of result passes from fully
issued instructions, less those started, gives this.

Each result becomes pass-writes: one for an ordinary pass, and N/8 for a
collapsed result, each with lane 0's value in every lane and mask bit 0 for
every lane. A pass-write that covers exactly one whole register (byte offset
0 in the register, HS S = 4, S = 4 and all eight lanes enabled) is written
directly. Every other pass-write is a read-modify-write of its one or two
registers, because the banks have no byte enable: a read claim, the merge a
cycle later, and the write claim two cycles after the read. Every later write
to a register still in the read-modify-write pipeline takes the merged data,
so writes to one register commit in arrival order and no update is lost.
A pass-write to a register that is still in the read-modify-write pipeline
goes through the pipeline as well, even when it covers the whole register,
so it commits after the write ahead of it.

Message returns write a register pair (``ret_reg`` and the next register)
directly in one cycle, on two credits. ``ret_credit`` pulses when the write
has claimed its banks.

Writes take banks ahead of reads. The write half of a read-modify-write (two
cycles after its read claim) comes first, then the head result's pass-write,
then the head return if its banks are free. A head return that has waited
two cycles for its banks goes ahead of the results instead. No pass-write
starts on its banks until it has claimed them, and those already started on
them are through within two more cycles. ``ret_credit`` therefore pulses at
most 11 cycles after the edge that samples the return at the partition's
pins, at most 7 when no other return is waiting ahead of it, and 3 when
nothing meets it.

The order of a result and a return to one register is not defined, so thread
control keeps them apart. Writeback decides its claims for the next cycle
from its own registered state and presents them to issue, which treats a
claimed bank as busy. A read therefore returns every result and return
accepted before its issue decision.

Send
----

A send places the 64-byte window and the instruction's descriptor in the send
buffer, and ``snd_req`` pulses four cycles after the send's issue decision.
For each ``snd_gnt`` pulse at its pin, the EU drives ``snd_valid``,
``snd_desc`` and ``snd_data`` for one cycle exactly two cycles later, oldest
payload first. A send instruction waits at issue while the send buffer is
full.

Top
---

Dispatch
^^^^^^^^

Each EU has a two-entry skid buffer at the west edge with a registered
``euN_disp_ready``, a credit counter that starts at eight, and relay
registers along the spine. The buffer forwards an instruction when a credit
is held. EU0 to EU2 are reached through one relay stage and EU3 to EU5
through two; each credit returns along the same number of stages. The loop
from forwarding to the returned credit is at most seven cycles, so the eight
queue entries let every EU take one instruction a cycle.

Message return
^^^^^^^^^^^^^^

An input register at the south centre takes ``ret_*``, then one relay
register for each EU carries the return to it, with a valid for each EU. Each
relay stands in its EU's band of the spine, 40% of the way from the
partition's pins to the centre, so that no segment of the 512-bit bus is
longer than the 420 um that a port path allows (the first route, with one
relay for each side, had segments of about 600 um to the outer EUs). A return with ``ret_eu`` of 6 or 7 is dropped. Each EU's ``ret_credit``
pulse returns through the same depth to ``ret_credit[N]``.

Send payload
^^^^^^^^^^^^

The collector at the south centre counts each EU's requests and grants
round-robin, starting after the EU last granted, one grant a cycle and only
with a data-port credit. After a core reset the search starts at EU0. The
data port holds 1 to 15 send credits. The credit counter starts at zero after
a core reset, and the data port returns its count after ``snd_link`` rises.
Every EU's payload path to the centre has the same number of register stages,
so granted payloads never collide. Each EU's payload register stands beside
its return relay, and the chain merges the payloads with AND-OR on one bus for
each side, from the outer EU inwards, one AND-OR at each relay. The output register drives ``snd_valid``, ``snd_eu``,
``snd_desc`` and ``snd_data``.

Fabric
^^^^^^

The 576-bit ring segment passes west to east through exactly two ``fab_clk``
register stages, at a quarter and three quarters of the die width, to match
the neighbour's 50%, 100% and 50% segment budgets. A word on ``fab_in`` at
edge k appears on ``fab_out`` after edge k+2. A fab reset clears both
stages.

Register port and counters
^^^^^^^^^^^^^^^^^^^^^^^^^^

The register port is a four-phase handshake on ``csr_clk`` (see the
interfaces note). ``CTRL`` lives in the ``csr_clk`` domain, and each of its
two bits reaches the EUs through its own two-flop synchronizer into
``core_clk``. The collapse counters count in the ``core_clk`` domain from the
EUs' event strobes.

A counter read crosses by a level handshake: the register side raises a
request, which is synchronized into ``core_clk``; the core side captures the
addressed counter into a snapshot register, and raises an acknowledge, which
is synchronized back; the register side then takes the snapshot, which has
been stable for at least two ``csr_clk`` cycles, and lowers its request. It
raises a new request only once it sees the acknowledge low. The address
crosses with the request and is stable while it is high. A reset of either
side alone leaves the handshake in a state from which the next read
completes.

The snapshot register has no reset, and after a core reset the core side
takes no snapshot for eight ``core_clk`` cycles. An acknowledge raised before
the reset may still be crossing, and the register side takes the snapshot on
it, so the snapshot must hold. A counter read whose acknowledge was raised
before a core reset can therefore return the count taken before the reset.

Clock-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - csr
     - core
     - ``CTRL`` bits
     - two-flop synchronizer each
   * - csr
     - core
     - counter-read request
     - two-flop synchronizer
   * - csr
     - core
     - counter address
     - held while the request is high
   * - core
     - csr
     - counter-read acknowledge
     - two-flop synchronizer
   * - core
     - csr
     - snapshot
     - held while the acknowledge is high
   * - pins
     - each domain
     - ``core_rst_n``, ``fab_rst_n``, ``csr_rst_n``
     - two-flop synchronizer, both edges

Resets
------

Each reset pin is synchronized on both edges by two plain flops of its
domain's clock, and every flop behind it uses a synchronous reset. A reset
therefore reaches every flop of its domain on the same edge, which a reset
asserted asynchronously into synchronous-reset flops would not. ASAP7 has no
scan flop with an asynchronous reset, so this also keeps the flops
scannable. ``scan_mode`` holds the synchronizer outputs inactive.

A reset of one domain clears only that domain, and no port accepts a
transfer while the logic behind it is in reset. The interfaces note gives
what each port shows, and how the credit interfaces restart.

Floorplan and clocking
----------------------

Top
^^^

The top is a long rectangle. From south to north it holds the spine, the row
of six partitions separated by 5 um plain channels, and a strip of top rows
along the north edge for the operand and result port buffers. All west and
east pins lie within the spine's height. Return and send pins, and the
register port, sit at the south centre.

``core_clk`` enters at the south centre, with a trunk along the spine to each
partition's clock pin at the centre of its south edge, balanced against the
partition's insertion delay. ``fab_clk`` enters at the west edge and reaches
only the two fabric stages. ``csr_clk`` enters at the south centre.

Routing uses M1 to M7 at the top and M1 to M6 in the partition. M8 and M9
carry power, fed from a bump array on M9.

Partition
^^^^^^^^^

The eight banks stand in two columns of four, flush with the west and east
edges, with their pins facing a central channel (the west column mirrored).
Banks 0 to 3 run down the west column and 4 to 7 up the east column, so the
banks of every window are neighbours. The channel holds the bank interface,
window select and gather units; the north strip holds operand and result
logic; the south strip holds queue, decode, issue, tags, return and send.
North and south pins are on M5, west and east pins on M4 and M6.

Power uses M1 and M2 rails, M5 straps (also across the SRAMs' M4 pins) and
M6 straps, which are the partition's supply pins. The top joins them from M7,
M8 and M9.

.. figure:: pictures/grf_eu_7_eco.png
   :width: 500
   :alt: The routed partition after its ECO, without wires

   The partition's ECO stage (``make doc-pictures STAGE=7_eco``, from the
   routed layout of the base), drawn without wires: the eight banks in two
   columns, the rows of cells between them, and the named registers of the
   crossbar's units in the channel, gather in green, window select in yellow
   and broadcast in teal. Their logic cells carry no unit name after
   synthesis and are not coloured.

The partition's clock tree is grown by clock-tree synthesis from its clock
pin, and the port registers take the arrival that the tree gives them: they
are placed within 20 um of their pins but not moved towards the mean arrival
at the partition's flops. They are held instead to sign-off's bound on the
skew at port registers, 5% of the period (41.7 ps) from the mean arrival.
The README's table of results gives what the current layouts measure.

Power
^^^^^

The top's mesh has 1.6 um straps on M9 every 25.6 um, VSS and VDD in pairs
3.2 um apart: VSS straps stand at x = 7.48 + 25.6 k um and VDD straps at
x = 10.68 + 25.6 k um (k = 0 to 45), VSS from 6.68 to 328.28 um and VDD
from 9.88 to 331.48 um in the base's die of 1168.992 by 332.64 um. The bump
array of the sign-off configurations follows from four rules:

- Columns: each rail's bumps stand on every other strap of the rail, 51.2 um
  apart: VDD on its first, third, ... strap (x = 10.68 + 51.2 n um), VSS on
  its second, fourth, ... (x = 33.08 + 51.2 n um), n = 0 to 22, so 23
  columns a rail, and along a row the rails alternate 22.4 and 28.8 um apart.
- Rows: seven, 50 um apart from 16 um above the south edge (16, 66, ...,
  316 um), as many as fit in the die.
- Pads: a 16 um pad feeds its strap at three points, its centre and 6 um
  either side along the strap.
- Ends: a point is held at least 1 um inside the ends of its strap in the
  second revision's top, whose straps end lower (VSS at 315.48 um, VDD at
  318.68 um), so that one list serves both revisions. So each VDD column's
  lowest point is at 10.88 um instead of 10.00, and its highest at
  317.68 um instead of 322.00; each VSS column's two highest points are both
  at 314.48 um, the same point twice.

That gives 23 x 7 x 3 = 483 points a rail. ``scripts/bumps.py`` writes them
into the top's sign-off configurations from the M9 straps of both
revisions' top floorplans (``make bumps``), and ``make check-bumps`` compares
the configurations with the rule. The lists in both configurations are the
rule's, point for point; held inside the base's straps instead, 69 of the
points differ and the comparison fails.

Revision 2
^^^^^^^^^^

In the second revision the execution-pipe row takes a strip along the whole
north edge, so the partition keeps its width and becomes shorter. Its height
is set by a starting utilization of 57%. The synthesized cells at their scan
size (10,773 um2) and the SRAMs (12,449 um2) ask for a core 215.80 um tall
across 188.784 um. We round down to 799 rows of 0.27 um (215.73 um, 57.02%)
and keep the margins of 1.08 um at the north and south edges, so the
partition is 217.89 um tall, 12.15 um less than the base.

The bank stack of 188.5 um still fits, and leaves 27.23 um of the core for
the two strips against 39.38 um in the base. Both strips give up the same
share of their depth, about 31%. The stack then stands from 18.864 um to
207.36 um, and its bottom stays on a multiple of 0.144 um as in the base, so
the SRAM pins stay on the M2 and M4 tracks.

.. list-table::
   :header-rows: 1

   * - Size (um)
     - Base
     - Revision 2
   * - Partition
     - 188.784 x 230.04
     - 188.784 x 217.89
   * - South strip (core edge to stack)
     - 25.70
     - 17.78
   * - Bank stack
     - 188.50
     - 188.50
   * - North strip (stack to core edge)
     - 13.68
     - 9.45
   * - Top
     - 1168.992 x 332.64
     - 1168.992 x 320.49

The netlist is the base's frozen one, and only repair buffers and sizes
change. West, east and south pins keep their exact shapes and places. North
pins keep their order and x positions and are 12.15 um lower. In the top each
partition keeps its x and its south edge at 96.12 um, so the spine, the
channels and the strip of top rows keep their sizes, and the top's north
pins come down with the partitions.

Sizes and margins
-----------------

- Bank stack: four banks of 46.8 um with gaps of 0.432 um make a column of
  188.5 um. Touching banks left the lowest read pin of each upper bank within
  M4's wide-metal spacing of the lower bank's obstruction, and 0.432 um is the
  smallest gap that keeps the pins on the M2 to M5 tracks.
- Partition: 54% starting utilization (synthesized cells after scan
  replacement, plus SRAMs, over the core), at a height of 230 um. The first
  plan of 150 um by 230 um left about 6,200 um2 for cells beside the SRAMs'
  12,449 um2. The first synthesis gave about 10,800 um2 of cells, so the
  partition is 190.9 um wide (a core of 43,020 um2), and the SRAMs take 29%
  of it.
- Issue: one cycle of 808 ps after setup uncertainty.
- Read stage: about 550 ps after the SRAM's clock-to-output, for up to about
  110 um of wire from the far bank's pins, an eight-to-one bank select and
  setup.
- Spine: at most 600 um of repeated wire a core cycle (0.5 to 0.8 ps/um at
  the slow corner), and 420 um where a segment ends at a partition port.
- Partition ports: registered within 20 um of the pin, so the spine keeps 70%
  of each cycle.
- Static IR drop: 1.0% in the partition and 2.0% in the top, 3% in total,
  with 5 mW for each SRAM (an estimate).
- Vt: LVT throughout, SLVT only where repair needs it, at most 28% of cells.
- Cells: about 68,000 synthesized per partition with two gather units (three
  give 76,500) and 19,000 in the top alone. As placed that is about 520,000
  for the whole block, against the 280,000 first planned. Every register is a
  flop with an inverted output and an inverter, and the buffers of the queue,
  windows, operands, results, returns and sends come to about 14,000 bits per
  EU. The planned size is corrected to about 520,000 cells as placed (tap
  cells and fill left out) rather than the function, and a placement must
  stay within 10% of it (468,000 to 572,000): more means logic or buffering
  that the plan doesn't hold, fewer means logic that synthesis removed.
- Clock balance across the levels: the top's trunk is balanced so that the
  mean clock arrival at each partition's flops lies within 30 ps of the mean
  arrival at the top's own flops (5% of the period is 42 ps, and the port
  budgets count from the mean arrival).

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

The partition registers every port within 20 um of its pin. Inside the
partition a port path is then one register, at most 20 um of wire and the
port buffer. We give the partition 30% of the cycle for that and leave 70% to
the top.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Input and output delay (max)
     - Left inside the partition
   * - func
     - 833 ps
     - 583.1 ps
     - 249.9 ps, or 224.9 ps after setup uncertainty
   * - shift
     - 10 ns
     - 7,000 ps
     - 3,000 ps

The delays count from the mean clock arrival at the partition's registers, so
the partition's insertion delay is in neither share, and the top balances its
trunk to each partition's clock pin against that insertion delay. The 225 ps
inside covers the worst port path at the slow corner: about 60 ps of
clock-to-output, 30 to 45 ps of port buffer and about 12 ps for 20 um of wire
going out, or buffer, wire and about 30 ps of setup coming in.

On the top's side, the last spine relay drives up to 420 um of repeated wire
at 0.5 to 0.8 ps/um (210 to 336 ps) after about 60 ps of clock-to-output into
a south pin, which fits in 583 ps less 25 ps of uncertainty. On the north
edge 35% of the period is outside the block, so with the partition's 30%,
35% (291.6 ps) is left for the top's strip of port buffers.

Model checks
------------

The message protocols and the EU's issue and writeback pipeline are checked
with two Murphi models, run by ``make model`` outside CI. Each must finish in
under five minutes.

The messages model explores four parts, each from its own start state and
under every sequence of resets that the reset rules allow: message return
(two EUs, two credits each), send (two EUs with two-entry send buffers and
the round-robin collector), operands and results (one EU), and the register
port with both synchronizers and the core side of the counter read. A
message that a state does not expect is an error. The model checks buffer and
credit overflow, order and ownership, payload collisions, that credits add up
once the partner has reloaded, that every state drains, and that a register
access completes within the bound that the interfaces note gives.

The pipeline model holds one thread with registers r0 to r3 in two banks, one
or two passes and up to two sources per instruction, with partial writes of
either half of a register, a one-entry execution pipe, result buffer and
return buffer. It checks that every read returns the program-order value
(the pre-instruction value for every pass of its own instruction), that a set
tag always describes the committed data, that the head return claims its
banks after at most four cycles of waiting (two before it goes first, then one
each for the two read-modify-write stages), and that every state drains.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (four threads)
   * - messages
     - 66,891
     - about 10 s
   * - pipeline
     - 45,063,244
     - about 3 min

What the models found, now in the rules above:

- The counter snapshot was cleared by a core reset while the register side
  was taking it. The snapshot register has no reset, and no snapshot is
  taken for eight cycles after a core reset (six is the least that passes).
- A whole-register write behind a read-modify-write of the same register was
  written first and then overwritten by the older merge. Such a write now
  goes through the read-modify-write pipeline.
- The write half of a read-modify-write takes its bank first, ahead of the
  head pass-write and the head return.
- The tagged flag must also be cleared when the write becomes outstanding in
  the cycle in which its reader moves to issue, and when a return into the
  register is accepted while the reader waits.

Each of these findings is also a directed case of a bench: the counter read
across a core reset at the acknowledge (top, ``test=csr``), the whole-register
write behind a partial one, the return credit after its write and the tagged
flag cleared at move-up and at a return (partition, ``test=review``).

The models leave out: more than two EUs and one relay stage each way, returns
to EUs 6 and 7, dispatch credits, the fabric and the ``CTRL`` synchronizers
(messages); more than one thread and four registers, more than two sources
(so the gather-unit limit never binds), pass-writes that span two registers,
sends, core reset and compression turned off (pipeline).
