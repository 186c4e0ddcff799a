Saltmarsh GRF interfaces
========================

This note gives what is seen at the ports and registers of both levels, the
cluster top ``grf_top`` and the partition ``grf_eu``. It is written to verify
from. Cycle numbers count rising edges of the named clock. "Sampled at edge
k" means the value present just before edge k.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``core_clk``
     - both
     - 833 ps. EUs, spine, counters.
   * - ``fab_clk``
     - top
     - 1000 ps. The two fabric stages only.
   * - ``csr_clk``
     - top
     - 4000 ps. Register port.
   * - ``core_rst_n``, ``fab_rst_n``, ``csr_rst_n``
     - top
     - Active low, asynchronous to every clock. Each is synchronized on both
       edges by two plain flops of its own clock, so a domain enters reset two
       or three edges after its pin falls and leaves it two or three edges
       after the pin rises. The pin must stay low for at least four edges of
       its clock, and the clock must run.
   * - ``core_rst_n``
     - partition
     - Active low, synchronous to ``core_clk``. Driven by the top's
       synchronizer.
   * - ``scan_en``
     - both
     - Scan shift enable. 0 in functional mode.
   * - ``scan_mode``
     - top
     - Test mode. Holds the three synchronized resets inactive. 0 in
       functional mode.

Resets of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - What is cleared
     - What the ports show
   * - core
     - Every EU (queues, pass state, outstanding writes, uniform tags,
       writeback and return buffers, send buffers), the spine (skid buffers,
       credit counters, relays, send collector), the collapse counters and the
       core side of the counter-read handshake. Register contents are
       undefined afterwards.
     - ``euN_disp_ready`` = 0, ``euN_opnd_valid`` = 0, ``euN_res_credit`` = 0,
       ``euN_res_link`` = 0, ``ret_credit`` = 0, ``ret_link`` = 0,
       ``snd_valid`` = 0, ``snd_link`` = 0. Transfers presented on
       ``euN_disp_*``, ``euN_res_*``, ``ret_*`` and credits on ``snd_credit``
       and ``euN_opnd_credit`` are ignored.
   * - fab
     - Both fabric stages.
     - ``fab_out`` = 0 from the first edge in reset, and for two edges after
       it ends, until ``fab_in`` words reach it.
   * - csr
     - The control register (to its reset value), the register-port state
       machine and the register side of the counter-read handshake.
     - ``csr_ack`` = 0, ``csr_rdata`` = 0. The synchronized enables follow the
       control register's reset value within three ``core_clk`` edges.

A domain that is not in reset keeps running. A counter read that is in
progress when the core domain enters reset completes after the core domain
leaves it, and returns the counter's value at that time (zero plus the events
since). A core reset does not change the control register.

Link restart
^^^^^^^^^^^^

The credit interfaces restart from a defined state after a core reset. Each has
a link output: ``ret_link`` for message return, ``snd_link`` for send, and
``euN_res_link`` for both north interfaces of EU N (results and operand
credits).

- A link output is 0 while the core domain is in reset and is driven from a
  flop. At the partition, ``res_link`` rises on the second edge after the
  first edge that samples ``core_rst_n`` at 1. At the top, ``ret_link`` and
  ``snd_link`` rise on the third edge that samples the synchronized reset
  released, and ``euN_res_link`` follows its partition.
- The block accepts a transfer or a credit only in a cycle whose link value is
  1. Inputs in a cycle whose link value is 0 are dropped.
- A partner sends no transfer and no credit after it has sampled its link at 0,
  until it samples it at 1. On sampling the rise it drops all that it had in
  flight to or from the block and reloads its credits: the data port holds two
  return credits for each EU, and each execution pipe holds eight result
  credits for its EU. The partner that receives from the block (the data port
  for send payloads, the execution pipe for operands) returns its full count
  as credit pulses, at most one a cycle, after it has sampled the rise.

Top ports
---------

Each EU group repeats with ``euN_`` for N = 0 to 5. Budgets are the share of
the period outside the block, measured from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Port
     - Dir
     - Clock
     - Budget
   * - dispatch
     - west
     - ``euN_disp_valid``, ``euN_disp_data[127:0]``
     - in
     - core
     - 45%
   * -
     - west
     - ``euN_disp_ready``
     - out
     - core
     - 45%
   * - operands
     - north
     - ``euN_opnd_valid``, ``euN_opnd_data0[255:0]``,
       ``euN_opnd_data1[255:0]``, ``euN_opnd_data2[255:0]``,
       ``euN_opnd_info[33:0]``
     - out
     - core
     - 35%
   * -
     - north
     - ``euN_opnd_credit``
     - in
     - core
     - 35%
   * - results
     - north
     - ``euN_res_valid``, ``euN_res_data[255:0]``, ``euN_res_info[31:0]``
     - in
     - core
     - 35%
   * -
     - north
     - ``euN_res_credit``, ``euN_res_link``
     - out
     - core
     - 35%
   * - message return
     - south
     - ``ret_valid``, ``ret_eu[2:0]``, ``ret_thread[1:0]``, ``ret_reg[6:0]``,
       ``ret_data[511:0]``
     - in
     - core
     - 50%
   * -
     - south
     - ``ret_credit[5:0]``, ``ret_link``
     - out
     - core
     - 50%
   * - send payload
     - south
     - ``snd_valid``, ``snd_eu[2:0]``, ``snd_desc[31:0]``,
       ``snd_data[511:0]``, ``snd_link``
     - out
     - core
     - 50%
   * -
     - south
     - ``snd_credit``
     - in
     - core
     - 50%
   * - fabric
     - west
     - ``fab_in[575:0]``
     - in
     - fab
     - 50%
   * -
     - east
     - ``fab_out[575:0]``
     - out
     - fab
     - 50%
   * - register port
     - south
     - ``csr_req``, ``csr_write``, ``csr_addr[7:0]``, ``csr_wdata[31:0]``
     - in
     - csr
     - 45%
   * -
     - south
     - ``csr_ack``, ``csr_rdata[31:0]``
     - out
     - csr
     - 45%
   * - test
     - south
     - ``scan_en``, ``scan_mode``, ``scan_in[11:0]``
     - in
     - shift
     - 50%
   * -
     - south
     - ``scan_out[11:0]``
     - out
     - shift
     - 50%

Dispatch is a valid/ready link with a registered ``euN_disp_ready``. A
transfer is a cycle in which ``euN_disp_valid`` and ``euN_disp_ready`` are
both 1. An offer may be withdrawn or changed before it is taken.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded
with 10 fF.

Partition ports
---------------

The partition ``grf_eu`` has the same groups without the ``euN_`` prefix, one
clock, and these differences.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``core_clk``
     - in
     - south centre
     - Clock.
   * - ``core_rst_n``
     - in
     - south
     - Synchronous reset, active low.
   * - ``disp_valid``, ``disp_data[127:0]``
     - in
     - south
     - One instruction a cycle on credits.
   * - ``disp_credit``
     - out
     - south
     - Pulse when a queue entry frees. Eight credits after reset.
   * - ``opnd_valid``, ``opnd_data0/1/2[255:0]``, ``opnd_info[33:0]``
     - out
     - north
     - One pass a cycle.
   * - ``opnd_credit``
     - in
     - north
     - Operand credit pulse from the execution pipe.
   * - ``res_valid``, ``res_data[255:0]``, ``res_info[31:0]``
     - in
     - north
     - One result pass a cycle on credits.
   * - ``res_credit``, ``res_link``
     - out
     - north
     - Result credit pulse; link.
   * - ``ret_valid``, ``ret_thread[1:0]``, ``ret_reg[6:0]``, ``ret_data[511:0]``
     - in
     - south
     - Message return, two credits.
   * - ``ret_credit``
     - out
     - south
     - Pulse when a return has been written and its entry frees.
   * - ``snd_req``
     - out
     - south
     - Pulse for each payload placed in the send buffer.
   * - ``snd_gnt``
     - in
     - south
     - Grant pulse, one for each request.
   * - ``snd_valid``, ``snd_desc[31:0]``, ``snd_data[511:0]``
     - out
     - south
     - Payload, exactly two cycles after ``snd_gnt`` at the pin.
   * - ``cmp_enable[1:0]``
     - in
     - south
     - Compression enables, already synchronized to ``core_clk``.
   * - ``cmp_event[1:0]``
     - out
     - south
     - Event strobes for the collapse counters.
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - south
     - Eight scan chains.
   * - ``scan_out[7:0]``
     - out
     - south
     - Eight scan chains.

The partition registers every port within 20 um of its pin, so the top keeps
70% of each cycle for the spine. Dispatch and returns are taken from the first
edge that samples ``core_rst_n`` at 1.

The execution pipe holds 1 to 15 operand credits and returns each one when it
takes the pass, whatever its result credits. Returned from the edge that
samples the pass, eight credits sustain one pass a cycle. The return must not
wait for the pass's result: an instruction's results are held until its last
pass has issued, so a pipe that kept each credit until the result was written
would hang a SIMD32 instruction for good with fewer than four credits.

Instruction word
----------------

``disp_data[127:0]`` holds one decoded instruction.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - thread
     - 0 to 3
   * - 3:2
     - execution size
     - 0 SIMD8, 1 SIMD16, 2 and 3 SIMD32
   * - 4
     - kind
     - 0 ALU, 1 send
   * - 5
     - reserved
     - ignored
   * - 7:6
     - source count
     - 0 to 3 (ALU only)
   * - 15:8
     - opcode
     - passed to the execution pipe
   * - 36:16
     - source 0 region
     - see below
   * - 57:37
     - source 1 region
     -
   * - 78:58
     - source 2 region
     -
   * - 94:79
     - destination region
     - see below
   * - 95
     - reserved
     - ignored
   * - 127:96
     - send descriptor
     - send only; ignored for ALU

A source region is 21 bits, least significant first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Decoding
   * - 6:0
     - register R
     - 0 to 127
   * - 11:7
     - byte offset
     - 0 to 31 within R
   * - 14:12
     - vertical stride VS
     - 0 gives 0, k gives 2^(k-1) elements (1 to 64)
   * - 16:15
     - width W
     - 1, 2, 4, 8 elements
   * - 18:17
     - horizontal stride HS
     - 0, 1, 2, 4 elements
   * - 20:19
     - element size S
     - 1, 2, 4, 4 bytes

The destination region is 16 bits: register (6:0), byte offset (11:7),
horizontal stride (13:12: 1, 1, 2, 4 elements) and element size (15:14: 1, 2,
4, 4 bytes).

Every encoding is legal and has the outcome that the specification's region
rules give. Fields that the kind or the source count leaves unused are
ignored. A send reads the register pair R and R+1 of source 0 (R+1 wraps from
127 to 0), and ignores the rest of source 0's region, the other sources and
the destination.

Operand and result formats
--------------------------

Byte b of a register is bits 8b+7 to 8b, and elements are little-endian.
Each data bus is eight 32-bit lanes, lane i in bits 32i+31 to 32i. An element
of one or two bytes lies in the low bytes of its lane, and the lane's other
bytes are 0. The bus of a source beyond the source count is all zeros. On
``ret_data`` and ``snd_data``, bits 255 to 0 carry the first register of the
pair and bits 511 to 256 the second. ``opnd_info`` carries the instruction's
execution-size code as it was given (3 stays 3).

``opnd_info[33:0]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - thread
   * - 17:2
     - destination region (as in the instruction)
   * - 19:18
     - execution size
   * - 21:20
     - pass number (0 to 3)
   * - 22
     - collapsed: the instruction issues as this one pass
   * - 23
     - last pass of the instruction
   * - 31:24
     - opcode
   * - 33:32
     - source count

``res_info[31:0]``: bits 22:0 are bits 22:0 of the pass's ``opnd_info``,
echoed by the execution pipe. Bit 23 is ignored. Bits 31:24 are the lane mask
of the pass (bit i enables lane i). For a collapsed result, mask bit 0 applies
to every lane of the instruction.

The execution pipe returns exactly one result for each operand pass, in the
order of the passes, on result credits.

Registers
---------

The register port is a four-phase handshake on ``csr_clk``. The master raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` valid (they may
change in the cycle in which ``csr_req`` rises), and holds all four until it
samples ``csr_ack`` at 1. It then lowers ``csr_req``. The block raises
``csr_ack`` with ``csr_rdata`` valid, holds both while ``csr_req`` is 1, and
lowers ``csr_ack`` after it samples ``csr_req`` at 0. ``csr_rdata`` is 0
whenever ``csr_ack`` is 0. A write returns ``csr_rdata`` = 0. Address bits
1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - RW
     - 0x3
     - Bit 0: collapse replicated regions. Bit 1: collapse regions by
       uniform tag. Bits 31:2 read 0. A write reaches the synchronized
       enables within three ``core_clk`` edges of the ``csr_clk`` edge that
       writes it, each bit on its own.
   * - 0x04
     - ``ID``
     - RO
     - 0x4752_0020
     - Bits 31:8 read 0x47_5200 and bits 7:4 hold ``GATHER_UNITS`` (2).
   * - 0x10 + 4N
     - ``COLLAPSED_N``
     - RO
     - 0
     - Instructions of EU N issued as one collapsed pass (N = 0 to 5).
   * - 0x30 + 4N
     - ``BROADCAST_N``
     - RO
     - 0
     - Passes of EU N in which at least one source took the broadcast path.

Every other address reads 0 and ignores writes, with the same handshake.
Counters wrap at 2^32 and are cleared by a core reset only.

Every access is acknowledged within eight ``csr_clk`` cycles of the edge that
samples its request, or of the end of the last core reset if that is later.
A counter is sampled in the ``core_clk`` domain after the request crosses, so
events in the cycles around the request may or may not be counted (the order
is free).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of one register
     - An ALU pass reads every result of older instructions and every return
       accepted before its issue decision. A return counts as accepted when it
       moves from the partition's port register into the return buffer, one
       cycle after it is sampled at the pins, so a return at the pins in the
       cycle after a reader's dispatch is not seen by that reader. It never
       reads results of its own instruction: those are held until its last
       pass has issued. A return accepted after a pass's issue decision is not
       seen by that pass; the order between a return and a read of the same
       register is otherwise free, so a partner that needs the new data waits
       for ``ret_credit``. At the top a return counts as accepted three cycles
       after it is sampled at the top's pins, and a dispatch is sampled at the
       partition pins of EU0 to EU2 at least two cycles, and of EU3 to EU5 at
       least three, after it is taken at the top's pins.
   * - A result and a return to one bank
     - The result's pass-write takes the bank first, then the return, then
       reads. A return that has waited two cycles for its banks goes first:
       no further pass-write starts on them until it has claimed them.
       ``ret_credit`` pulses at most 11 cycles after the edge that samples
       the return at the partition's pins, at most 7 when no other return is
       waiting ahead of it, and 3 when nothing meets it. At the top's pins
       each figure is four cycles more.
   * - Two partial writes to one register
     - They commit in arrival order; the later merges into the earlier's
       data. No update is lost.
   * - Two returns or two results to one register
     - Commit in arrival order; the last one stays.
   * - Two lanes of one pass writing one byte (destination window wraps)
     - The higher lane's byte stays.
   * - A register-port access during a core reset
     - ``CTRL`` and ``ID`` complete normally. A counter read completes once
       the core domain is out of reset and returns the count then, unless
       its acknowledge was raised before the reset, in which case it can
       return the count taken before the reset.
   * - A register-port access during a csr reset
     - Not accepted while the csr domain is in reset (``csr_ack`` stays 0).
       A request raised before the reset ends is acknowledged after it.
   * - Credits at zero
     - The sender waits. No transfer is lost or duplicated. How many
       instructions an EU holds while issue is stopped (nine or ten) is not
       fixed, since the dispatch credits bound the sender. The top's skid
       buffer holds up to two more.
   * - Credits at full
     - A credit pulse beyond the counter's maximum (15) is dropped; partners
       never send more than their stated count.
   * - Link restart
     - As in the section on link restart: a transfer in a cycle whose link is
       0 is dropped.
   * - Two EUs requesting send in one cycle
     - Grants go round-robin from the EU after the last one granted, one a
       cycle, and only with a data-port credit.
   * - A result and a return to one register
     - The order is not defined. A partner that needs an order waits for
       ``ret_credit`` before dispatching the instruction, or for
       ``res_credit`` of each result of the instruction that writes the
       register before sending the return. A result seen on ``res_*`` can
       still wait behind older results, so a return sent then can be written
       first.
   * - A send and a return to one register
     - The send reads the register as at its issue decision.
