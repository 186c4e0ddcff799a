Design review
=============

Each finding below is a fault of the plan shown by a concrete failing case,
worked through the plan by reading it against the requirements. Findings 1 to
8 came before design work and findings 9 to 13 from a second reading. Every
one was fixed in the specification. The last column names the model, bench run
or flow run that covers it. Bench runs are named as in each level's bench list
(``grf_eu`` for the partition bench, ``grf_top`` for the top bench).

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1. With one gather unit, a SIMD8 instruction with three non-uniform
       sources in banks {0,1}, {2,3}, {4,5} issues in cycle 2 and reaches the
       north pins in cycle 9, 7 cycles after issue, over the pipes' bound of
       6.
     - high
     - ``GATHER_UNITS`` is 2 or 3. Latency is 5 cycles plus one for each
       non-uniform source beyond the gather units.
     - ``grf_eu`` ``test=workload`` and ``test=review`` (latency assertion on
       three non-uniform sources); first synthesis record (choice of the
       value).
   * - 2. Dispatch credits: EU5 sits 775 to 925 um from the west credit
       counter. With one or two relays each way the credit loop is 5 to 8
       cycles, against a four-entry queue, so a SIMD8 stream to EU5 runs at
       50 to 80%. A partition bench that returns credits locally cannot see
       it.
     - high
     - The queue has eight entries, sized from the counted loop of EU5 (at
       most seven cycles with two relay stages each way).
     - ``grf_top`` ``test=workload`` (all six EUs at once, a throughput figure
       for each EU).
   * - 3. Stale uniform tag: r10 is tagged uniform, a reader decodes and marks
       r10 uniform, then a non-uniform result for r10 is accepted (or is
       still in the pipes). The reader issues later, reads the new data and
       broadcasts dword 0 to all lanes.
     - high
     - Outstanding-write records from issue (or return acceptance) to
       commit. No tag collapse while a write is outstanding, checked at
       decode and again at issue, and the decoded flag is cleared when a
       write to its register becomes outstanding.
     - Pipeline model; ``grf_eu`` ``test=review`` and ``test=compress``
       (dependent instructions, compression on and off, against the
       reference model).
   * - 4. Tag collapse across registers: r10 all 1.0 and r11 all 2.0, both
       tagged. ``add(16) r20, r10<8;8,1>:f, r40<0;1,0>:f`` collapses and lanes
       8 to 15 get 1.0 + r40. Also ``<8;4,0>`` and sub-dword regions such as
       ``<0;2,1>:w``.
     - high
     - Tag collapse only when every element of the instruction lies in one
       tagged register at one byte position within its dword, evaluated in
       closed form at decode.
     - Reference model rule; ``grf_eu`` ``test=review`` and
       ``test=encodings``.
   * - 5. Read-modify-write order: a partial result for r20 is accepted in
       cycle c, and a ``mov r30, r20`` issues in c+1 once the outstanding bit
       clears, reading r20 before the merge is written. A third partial write
       deeper in the pipeline loses an update.
     - medium
     - A register stays outstanding until the write half of its
       read-modify-write has claimed its bank. Every later write to a
       register in the read-modify-write pipeline takes the merged data.
     - Pipeline model; ``grf_eu`` ``test=review`` (three partial writes to
       one register, then a read).
   * - 6. A broadcast scalar narrower than a dword:
       ``mul(8) r20:hf, r30<8;8,1>:hf, r40.1<0;1,0>:hf`` takes bytes 0 and 1
       of r40 instead of bytes 2 and 3 if the path copies dword 0.
     - medium
     - The broadcast path selects the element at its byte offset and size,
       and packs it as a gather lane would.
     - ``grf_eu`` ``test=review`` (scalars at every byte offset for 1- and
       2-byte types, compression on and off).
   * - 7. Core reset alone: the data port holds no credits for EU3 when the
       reset clears the returns in flight, so it never sends to EU3 again,
       while announcing a fixed count instead over-credits an idle EU. The
       same holds for send and result credits.
     - high
     - ``ret_link``, ``snd_link`` and ``euN_res_link`` are 0 through a core
       reset, and the partner reloads its full count when it samples the
       rise.
     - Messages model; ``grf_top`` ``test=reset``; ``grf_eu`` ``test=reset``.
   * - 8. Crossing constraints: one ``set_clock_groups -asynchronous`` removes
       the bound that each crossing must keep, and ``-datapath_only`` is not
       an option of the timer, so the SDC fails to read.
     - medium
     - No clock groups. Each crossing has ``set_max_delay
       -ignore_clock_latency`` and ``set_false_path -hold`` with a written
       reason.
     - Early sign-off run on each level in CI (sdc, constrained,
       exceptions).
   * - 9. Operands have no back-pressure. SIMD8 instructions whose 2-byte
       destinations all lie in bank 0 issue one pass a cycle, but each
       partial result needs a read and a write of bank 0, so results commit
       at half rate. The result buffer fills, result credits stop, and the
       execution pipes have no way to stop issue, so passes are lost.
     - high
     - An operand credit input (``opnd_credit``) from each execution pipe.
       A pass starts only with a credit.
     - ``grf_eu`` ``test=review`` and ``test=credits`` (partial writes to one
       bank with operand credits limited).
   * - 10. A replicated 4-byte element at byte offset 30 of r4 spans r4 bytes
       30 and 31 and r5 bytes 0 and 1. Reading one bank for a uniform source
       returns a wrong upper half, and the result changes with the
       compression enable.
     - high
     - A replicated element that crosses the register boundary reads both
       banks of its window and counts two banks in the conflict check.
     - ``grf_eu`` ``test=review`` and ``test=compress``.
   * - 11. A SIMD16 multiply with destination r10 and r11, source 0 r10 and
       r11, and source 1 the scalar r10.0. If partial results of older
       instructions keep bank 3 busy until pass 0's result has returned, pass
       1 waits for that result and multiplies by the new r10.0, so the data
       depends on bank traffic.
     - high
     - An instruction's results are held in the result buffer, neither
       committed nor marked outstanding, until its last pass has issued.
       The buffer of eight covers the three earlier passes of a SIMD32
       instruction.
     - Pipeline model; ``grf_eu`` ``test=review`` (own-source overwrite with
       a long stall between passes).
   * - 12. Asynchronous assertion of a reset into synchronous-reset flops:
       ``fab_rst_n`` falls shortly before a ``fab_clk`` edge, the reset net
       reaches 1,152 flops 460 um apart, and for one cycle ``fab_out``
       carries a word with some bits cleared.
     - high
     - Both edges of each reset are synchronized by two plain flops, and the
       distributed reset is timed as an ordinary synchronous signal.
     - ``grf_top`` ``test=fabric`` (fab reset alone in mid-traffic); timing
       of the reset nets at sign-off.
   * - 13. A return launched at the edge where ``ret_link`` rises is accepted
       by the block but is missing from the partner's reloaded count, so
       three returns can meet two entries. A late ``snd_credit`` gives one
       credit too many.
     - medium
     - A partner sends no transfer or credit after sampling its link at 0
       until it samples 1, and the block accepts a transfer or credit only in
       a cycle whose link value is 1.
     - Messages model; ``grf_top`` ``test=reset``; ``grf_eu`` ``test=reset``.

Budgets that the review recomputed and found to hold: partition area at 54%
(150 by 230 um, SRAMs 36% of it), pin counts on every edge, horizontal tracks
in the spine, vertical tracks in the central channel (tight), fabric segments,
the read stage and the IR split. The read stage's wire from the far bank is
about 110 um.
