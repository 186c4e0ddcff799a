package grf_top_bench_pkg;

  import grf_pkg::*;

  // FIELD DECODING

  function automatic int lanes_of(logic [1:0] code);
    return code == 2'd0 ? 8 : code == 2'd1 ? 16 : 32;
  endfunction

  function automatic int vstride_of(logic [2:0] code);
    return code == 3'd0 ? 0 : 1 << (code - 1);
  endfunction

  function automatic int width_of(logic [1:0] code);
    return 1 << code;
  endfunction

  function automatic int hstride_of(logic [1:0] code);
    return code == 2'd0 ? 0 : 1 << (code - 1);
  endfunction

  function automatic int size_of(logic [1:0] code);
    return code == 2'd0 ? 1 : code == 2'd1 ? 2 : 4;
  endfunction

  function automatic int dst_hstride_of(logic [1:0] code);
    return code <= 2'd1 ? 1 : code == 2'd2 ? 2 : 4;
  endfunction

  function automatic logic [20:0] source_of(logic [127:0] insn, int index);
    return insn[I_SRC0 + SRC_BITS * index +: SRC_BITS];
  endfunction

  function automatic logic [15:0] dest_of(logic [127:0] insn);
    return insn[I_DST +: DST_BITS];
  endfunction

  function automatic int insn_lanes(logic [127:0] insn);
    return lanes_of(insn[I_SIZE +: 2]);
  endfunction

  function automatic bit is_send(logic [127:0] insn);
    return insn[I_KIND];
  endfunction

  function automatic int source_count(logic [127:0] insn);
    return insn[I_SOURCES +: 2];
  endfunction

  // ENCODING

  function automatic logic [20:0] make_source(int number, int offset, int vs_code, int width_code,
                                              int hs_code, int size_code);
    logic [20:0] region;
    region[R_REG +: 7] = number[6:0];
    region[R_OFFSET +: 5] = offset[4:0];
    region[R_VSTRIDE +: 3] = vs_code[2:0];
    region[R_WIDTH +: 2] = width_code[1:0];
    region[R_HSTRIDE +: 2] = hs_code[1:0];
    region[R_SIZE +: 2] = size_code[1:0];
    return region;
  endfunction

  function automatic logic [15:0] make_dest(int number, int offset, int hs_code, int size_code);
    logic [15:0] region;
    region[D_REG +: 7] = number[6:0];
    region[D_OFFSET +: 5] = offset[4:0];
    region[D_HSTRIDE +: 2] = hs_code[1:0];
    region[D_SIZE +: 2] = size_code[1:0];
    return region;
  endfunction

  // Unused fields get random values, because the block must ignore them.
  function automatic logic [127:0] make_alu(int thread, int size_code, int count, int opcode,
                                            logic [20:0] src0, logic [20:0] src1, logic [20:0] src2,
                                            logic [15:0] dst);
    logic [127:0] insn;
    insn = {$urandom, $urandom, $urandom, $urandom};
    insn[I_THREAD +: 2] = thread[1:0];
    insn[I_SIZE +: 2] = size_code[1:0];
    insn[I_KIND] = 1'b0;
    insn[I_SOURCES +: 2] = count[1:0];
    insn[I_OPCODE +: 8] = opcode[7:0];
    if (count > 0) insn[I_SRC0 +: SRC_BITS] = src0;
    if (count > 1) insn[I_SRC1 +: SRC_BITS] = src1;
    if (count > 2) insn[I_SRC2 +: SRC_BITS] = src2;
    insn[I_DST +: DST_BITS] = dst;
    return insn;
  endfunction

  function automatic logic [127:0] make_send(int thread, int number, logic [31:0] descriptor);
    logic [127:0] insn;
    insn = {$urandom, $urandom, $urandom, $urandom};
    insn[I_THREAD +: 2] = thread[1:0];
    insn[I_KIND] = 1'b1;
    insn[I_SRC0 +: 7] = number[6:0];
    insn[I_DESC +: 32] = descriptor;
    return insn;
  endfunction

  function automatic logic [255:0] random_register();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [255:0] uniform_register();
    logic [31:0] dword;
    dword = $urandom;
    return {8{dword}};
  endfunction

  // SOURCE REGION GEOMETRY

  // Window of one pass: first register and byte start within it.
  function automatic void source_window(logic [20:0] region, int pass, output int base, output int start);
    int address;
    address = 32 * region[R_REG +: 7] + region[R_OFFSET +: 5]
            + pass * (8 / width_of(region[R_WIDTH +: 2])) * vstride_of(region[R_VSTRIDE +: 3])
              * size_of(region[R_SIZE +: 2]);
    address = address % 4096;
    base = address / 32;
    start = address % 32;
  endfunction

  function automatic int lane_offset(logic [20:0] region, int start, int lane, int byte_index);
    int w;
    int element;
    w = width_of(region[R_WIDTH +: 2]);
    element = (lane / w) * vstride_of(region[R_VSTRIDE +: 3]) + (lane % w) * hstride_of(region[R_HSTRIDE +: 2]);
    return (start + element * size_of(region[R_SIZE +: 2]) + byte_index) % 64;
  endfunction

  // Whether the pass reads the second register of its window; a broadcast source reads lane 0 only.
  function automatic bit source_second(logic [20:0] region, int pass, bit broadcast);
    int base;
    int start;
    source_window(region, pass, base, start);
    for (int lane = 0; lane < (broadcast ? 1 : 8); lane++)
      for (int j = 0; j < size_of(region[R_SIZE +: 2]); j++)
        if (lane_offset(region, start, lane, j) >= 32) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_replicated(logic [20:0] region);
    return region[R_VSTRIDE +: 3] == 3'd0 && region[R_HSTRIDE +: 2] == 2'd0;
  endfunction

  // Region part of the tagged-uniform rule, in the specification's closed form.
  function automatic bit tag_shape(logic [20:0] region, int lanes);
    int b;
    int vs;
    int w;
    int hs;
    int s;
    int span;
    b = region[R_OFFSET +: 5];
    vs = vstride_of(region[R_VSTRIDE +: 3]);
    w = width_of(region[R_WIDTH +: 2]);
    hs = hstride_of(region[R_HSTRIDE +: 2]);
    s = size_of(region[R_SIZE +: 2]);
    span = (lanes / w - 1) * vs * s + (w - 1) * hs * s;
    if (b + span + s > 32) return 1'b0;
    if ((b % 4) + s > 4) return 1'b0;
    if ((vs * s) % 4 != 0 && lanes / w != 1) return 1'b0;
    if ((hs * s) % 4 != 0 && w != 1) return 1'b0;
    return 1'b1;
  endfunction

  // DESTINATION REGION GEOMETRY

  function automatic void dest_window(logic [15:0] region, int pass, output int base, output int start);
    int address;
    address = 32 * region[D_REG +: 7] + region[D_OFFSET +: 5]
            + 8 * pass * dst_hstride_of(region[D_HSTRIDE +: 2]) * size_of(region[D_SIZE +: 2]);
    address = address % 4096;
    base = address / 32;
    start = address % 32;
  endfunction

  // Registers that any pass of the instruction may touch, as thread * 128 + register.
  function automatic void touched_registers(logic [127:0] insn, ref int reads[$], ref int writes[$]);
    int thread;
    int base;
    int start;
    thread = insn[I_THREAD +: 2];
    reads.delete();
    writes.delete();
    if (is_send(insn)) begin
      reads.push_back(thread * 128 + insn[I_SRC0 +: 7]);
      reads.push_back(thread * 128 + ((insn[I_SRC0 +: 7] + 1) % 128));
      return;
    end
    for (int s = 0; s < source_count(insn); s++)
      for (int p = 0; p < insn_lanes(insn) / 8; p++) begin
        source_window(source_of(insn, s), p, base, start);
        reads.push_back(thread * 128 + base);
        reads.push_back(thread * 128 + (base + 1) % 128);
      end
    for (int p = 0; p < insn_lanes(insn) / 8; p++) begin
      dest_window(dest_of(insn), p, base, start);
      writes.push_back(thread * 128 + base);
      writes.push_back(thread * 128 + (base + 1) % 128);
    end
  endfunction

  // SCOREBOARD ITEMS

  class flight;
    logic [127:0] insn;
    int passes;
    int expected;
    int reads[$];
    int writes[$];
  endclass

  class result_item;
    logic [31:0] info;
    logic [255:0] data;
    longint ready;
    bit last;
    int writes[$];
  endclass

  class return_item;
    int eu;
    int thread;
    int number;
    logic [511:0] data;
  endclass

  class payload_item;
    int reads[$];
  endclass

  // Per-EU queues of the bench. Every change goes through a method: the simulator mishandles queue methods
  // called on an element of an array of queues.
  class eu_lane;
    logic [127:0] dispatch[$];
    flight flights[$];
    payload_item payloads[$];
    result_item results[$];
    result_item accepted[$];
    int returns[$];

    function void push_dispatch(logic [127:0] insn);
      dispatch.push_back(insn);
    endfunction

    function logic [127:0] pop_dispatch();
      return dispatch.pop_front();
    endfunction

    function void push_flights(flight item);
      flights.push_back(item);
    endfunction

    function flight pop_flights();
      return flights.pop_front();
    endfunction

    function void clear_flights();
      flights.delete();
    endfunction

    function void push_payloads(payload_item item);
      payloads.push_back(item);
    endfunction

    function payload_item pop_payloads();
      return payloads.pop_front();
    endfunction

    function void clear_payloads();
      payloads.delete();
    endfunction

    function void push_results(result_item item);
      results.push_back(item);
    endfunction

    function result_item pop_results();
      return results.pop_front();
    endfunction

    function void clear_results();
      results.delete();
    endfunction

    function void push_accepted(result_item item);
      accepted.push_back(item);
    endfunction

    function result_item pop_accepted();
      return accepted.pop_front();
    endfunction

    function void clear_accepted();
      accepted.delete();
    endfunction

    function void push_returns(int pair);
      returns.push_back(pair);
    endfunction

    function int pop_returns();
      return returns.pop_front();
    endfunction

    function void clear_returns();
      returns.delete();
    endfunction
  endclass

endpackage
