package grf_model_pkg;

  import grf_pkg::*;

  // SIZES
  localparam int GATHER_UNITS = 2;
  localparam int REGISTER_BYTES = 32;
  localparam int WINDOW_BYTES = 64;
  localparam int THREAD_BYTES = 4096;
  localparam int DISPATCH_CREDITS = QUEUE_DEPTH;
  localparam int RESULT_CREDITS = RESULT_DEPTH;
  localparam int RETURN_CREDITS = RETURN_DEPTH;

  // FIELD DECODING
  function automatic int vertical_stride(logic [2:0] code);
    return (code == 3'd0) ? 0 : (1 << (code - 3'd1));
  endfunction

  function automatic int region_width(logic [1:0] code);
    return 1 << code;
  endfunction

  function automatic int source_hstride(logic [1:0] code);
    return (code == 2'd0) ? 0 : (1 << (code - 2'd1));
  endfunction

  function automatic int destination_hstride(logic [1:0] code);
    return (code == 2'd0) ? 1 : (1 << (code - 2'd1));
  endfunction

  function automatic int element_size(logic [1:0] code);
    return (code == 2'd3) ? 4 : (1 << code);
  endfunction

  function automatic int execution_lanes(logic [1:0] code);
    return (code >= 2'd2) ? 32 : (8 << code);
  endfunction

  // FIELD ENCODING
  function automatic logic [2:0] vertical_stride_code(int elements);
    case (elements)
      0: return 3'd0;
      1: return 3'd1;
      2: return 3'd2;
      4: return 3'd3;
      8: return 3'd4;
      16: return 3'd5;
      32: return 3'd6;
      default: return 3'd7;
    endcase
  endfunction

  function automatic logic [1:0] width_code(int elements);
    case (elements)
      1: return 2'd0;
      2: return 2'd1;
      4: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] hstride_code(int elements);
    case (elements)
      0: return 2'd0;
      1: return 2'd1;
      2: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] size_code(int bytes);
    case (bytes)
      1: return 2'd0;
      2: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // Source region <vstride;width,hstride>, strides and width in elements, offset and size in bytes
  function automatic logic [SRC_BITS-1:0] source_region(int register_number, int offset, int vstride, int width,
                                                        int hstride, int size);
    logic [SRC_BITS-1:0] field;
    field = '0;
    field[R_REG +: 7] = 7'(register_number);
    field[R_OFFSET +: 5] = 5'(offset);
    field[R_VSTRIDE +: 3] = vertical_stride_code(vstride);
    field[R_WIDTH +: 2] = width_code(width);
    field[R_HSTRIDE +: 2] = hstride_code(hstride);
    field[R_SIZE +: 2] = size_code(size);
    return field;
  endfunction

  function automatic logic [DST_BITS-1:0] destination_region(int register_number, int offset, int hstride, int size);
    logic [DST_BITS-1:0] field;
    field = '0;
    field[D_REG +: 7] = 7'(register_number);
    field[D_OFFSET +: 5] = 5'(offset);
    field[D_HSTRIDE +: 2] = (hstride == 1) ? 2'd1 : hstride_code(hstride);
    field[D_SIZE +: 2] = size_code(size);
    return field;
  endfunction

  function automatic logic [INSN_BITS-1:0] alu_word(int thread, int lanes, int sources, logic [7:0] opcode,
                                                    logic [SRC_BITS-1:0] source0, logic [SRC_BITS-1:0] source1,
                                                    logic [SRC_BITS-1:0] source2, logic [DST_BITS-1:0] destination);
    logic [INSN_BITS-1:0] word;
    word = '0;
    word[I_THREAD +: 2] = 2'(thread);
    word[I_SIZE +: 2] = (lanes == 8) ? 2'd0 : (lanes == 16) ? 2'd1 : 2'd2;
    word[I_KIND] = 1'b0;
    word[I_SOURCES +: 2] = 2'(sources);
    word[I_OPCODE +: 8] = opcode;
    word[I_SRC0 +: SRC_BITS] = source0;
    word[I_SRC1 +: SRC_BITS] = source1;
    word[I_SRC2 +: SRC_BITS] = source2;
    word[I_DST +: DST_BITS] = destination;
    return word;
  endfunction

  function automatic logic [INSN_BITS-1:0] send_word(int thread, int register_number, logic [31:0] descriptor);
    logic [INSN_BITS-1:0] word;
    word = '0;
    word[I_THREAD +: 2] = 2'(thread);
    word[I_KIND] = 1'b1;
    word[I_SRC0 +: 7] = 7'(register_number);
    word[I_DESC +: 32] = descriptor;
    return word;
  endfunction

  // EXECUTION PIPE FUNCTION
  // The lane function ignores the lane number, so a collapsed pass and a full pass agree.
  function automatic logic [31:0] lane_result(logic [7:0] opcode, logic [31:0] a, logic [31:0] b, logic [31:0] c);
    case (opcode[2:0])
      3'd0: return a;
      3'd1: return a + b;
      3'd2: return a ^ b ^ c;
      3'd3: return a + b + c;
      3'd4: return {a[30:0], a[31]} ^ b ^ {c[15:0], c[31:16]};
      3'd5: return a * b + c;
      3'd6: return ~a;
      default: return a - b + c + {24'd0, opcode};
    endcase
  endfunction

  // Lane mask by opcode bits 7:6: all lanes, a pattern, no lane, one lane
  function automatic logic [7:0] result_mask(logic [7:0] opcode, int pass);
    logic [7:0] mix;
    case (opcode[7:6])
      2'd0: return 8'hff;
      2'd1: begin
        mix = opcode * 8'd29 + 8'(pass) * 8'd83 + 8'h5a;
        return mix ^ {mix[3:0], mix[7:4]};
      end
      2'd2: return 8'h00;
      default: return 8'h01 << ((int'(opcode[5:3]) + pass) % 8);
    endcase
  endfunction

  // SOURCE GEOMETRY
  function automatic int source_pass_start(int register_number, int offset, int vstride, int width, int size,
                                           int pass);
    return (32 * register_number + offset + pass * (8 / width) * vstride * size) % THREAD_BYTES;
  endfunction

  // Window offset of byte k of lane i, for a pass that starts at byte start
  function automatic int source_byte_offset(int start, int vstride, int width, int hstride, int size, int lane,
                                            int k);
    return (start % 32 + ((lane / width) * vstride + (lane % width) * hstride) * size + k) % WINDOW_BYTES;
  endfunction

  function automatic bit source_needs_second(int start, int vstride, int width, int hstride, int size);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < size; k++)
        if (source_byte_offset(start, vstride, width, hstride, size, lane, k) >= 32) return 1;
    return 0;
  endfunction

  // DESTINATION GEOMETRY
  function automatic int destination_pass_start(int register_number, int offset, int hstride, int size, int pass);
    return (32 * register_number + offset + 8 * pass * hstride * size) % THREAD_BYTES;
  endfunction

  function automatic int destination_byte_offset(int start, int hstride, int size, int lane, int k);
    return (start % 32 + lane * hstride * size + k) % WINDOW_BYTES;
  endfunction

  function automatic bit destination_needs_second(int start, int hstride, int size);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < size; k++)
        if (destination_byte_offset(start, hstride, size, lane, k) >= 32) return 1;
    return 0;
  endfunction

  // UNIFORM RULES
  function automatic bit is_replicated(int vstride, int hstride);
    return (vstride == 0) && (hstride == 0);
  endfunction

  // Every element of the instruction in register R, all at one byte position of a dword
  function automatic bit tag_shape(int register_number, int offset, int vstride, int width, int hstride, int size,
                                   int lanes);
    int position;
    position = offset % 4;
    if (position + size > 4) return 0;
    for (int element = 0; element < lanes; element++) begin
      int address;
      address = (32 * register_number + offset + ((element / width) * vstride + (element % width) * hstride) * size)
                % THREAD_BYTES;
      if (address / 32 != register_number) return 0;
      if (address % 32 + size > 32) return 0;
      if (address % 4 != position) return 0;
    end
    return 1;
  endfunction

  // The decode's closed form of the same rule
  function automatic bit tag_shape_closed(int offset, int vstride, int width, int hstride, int size, int lanes);
    int rows;
    int span;
    rows = lanes / width;
    span = (rows - 1) * vstride * size + (width - 1) * hstride * size;
    return (offset + span + size <= 32) && ((offset % 4) + size <= 4) && (((vstride * size) % 4 == 0) || (rows == 1))
           && (((hstride * size) % 4 == 0) || (width == 1));
  endfunction

  // ISSUE TIMING
  // Cycles that one pass takes at issue with no write claim and no outstanding write.
  // Registers are given as the window's first register and whether the second is read.
  function automatic int pass_issue_cycles(int count, int first[3], bit second[3], bit uniform[3]);
    bit unread[3];
    int cycles;
    int remaining;
    remaining = count;
    for (int s = 0; s < 3; s++) unread[s] = (s < count);
    cycles = 0;
    while (remaining > 0) begin
      int bank_register[8];
      int nonuniform_taken;
      for (int b = 0; b < 8; b++) bank_register[b] = -1;
      nonuniform_taken = 0;
      cycles++;
      for (int s = 0; s < 3; s++) begin
        if (unread[s]) begin
          bit ok;
          int registers[2];
          int used;
          ok = 1;
          registers[0] = first[s];
          registers[1] = (first[s] + 1) % REGISTERS;
          used = second[s] ? 2 : 1;
          for (int k = 0; k < used; k++)
            if (bank_register[registers[k] % 8] != -1 && bank_register[registers[k] % 8] != registers[k]) ok = 0;
          if (!uniform[s] && nonuniform_taken >= GATHER_UNITS) ok = 0;
          if (ok) begin
            for (int k = 0; k < used; k++) bank_register[registers[k] % 8] = registers[k];
            if (!uniform[s]) nonuniform_taken++;
            unread[s] = 0;
            remaining--;
          end
        end
      end
      if (cycles > 8) break;
    end
    return (cycles == 0) ? 1 : cycles;
  endfunction

  // INSTRUCTION
  class grf_instruction;
    logic [INSN_BITS-1:0] word;
    int thread;
    int lanes;
    int passes;
    bit send;
    int sources;
    logic [7:0] opcode;
    int src_register[3];
    int src_offset[3];
    int src_vstride[3];
    int src_width[3];
    int src_hstride[3];
    int src_size[3];
    int dst_register;
    int dst_offset;
    int dst_hstride;
    int dst_size;
    logic [15:0] dst_field;
    logic [1:0] size_field;
    logic [31:0] descriptor;

    // Progress through the block
    int serial;
    longint dispatch_cycle;
    bit quiescent;
    bit processed;
    bit collapsed;
    int passes_expected;
    int passes_seen;
    longint first_pass_cycle;
    longint last_pass_cycle;
    int results_expected;
    int results_credited;
    longint writes_done_cycle;
    bit send_seen;
    bit replicated[3];
    bit shaped[3];
    int source_tag[3];
    bit touches[REGISTERS];

    function new(logic [INSN_BITS-1:0] word);
      logic [SRC_BITS-1:0] region;
      this.word = word;
      thread = int'(word[I_THREAD +: 2]);
      size_field = word[I_SIZE +: 2];
      lanes = execution_lanes(size_field);
      passes = lanes / 8;
      send = word[I_KIND];
      sources = send ? 0 : int'(word[I_SOURCES +: 2]);
      opcode = word[I_OPCODE +: 8];
      for (int s = 0; s < 3; s++) begin
        region = word[I_SRC0 + s * SRC_BITS +: SRC_BITS];
        src_register[s] = int'(region[R_REG +: 7]);
        src_offset[s] = int'(region[R_OFFSET +: 5]);
        src_vstride[s] = vertical_stride(region[R_VSTRIDE +: 3]);
        src_width[s] = region_width(region[R_WIDTH +: 2]);
        src_hstride[s] = source_hstride(region[R_HSTRIDE +: 2]);
        src_size[s] = element_size(region[R_SIZE +: 2]);
        replicated[s] = is_replicated(src_vstride[s], src_hstride[s]);
        shaped[s] = tag_shape(src_register[s], src_offset[s], src_vstride[s], src_width[s], src_hstride[s],
                              src_size[s], lanes);
        source_tag[s] = 0;
      end
      dst_field = word[I_DST +: DST_BITS];
      dst_register = int'(dst_field[D_REG +: 7]);
      dst_offset = int'(dst_field[D_OFFSET +: 5]);
      dst_hstride = destination_hstride(dst_field[D_HSTRIDE +: 2]);
      dst_size = element_size(dst_field[D_SIZE +: 2]);
      descriptor = word[I_DESC +: 32];
      serial = 0;
      dispatch_cycle = 0;
      quiescent = 0;
      processed = 0;
      collapsed = 0;
      passes_expected = 0;
      passes_seen = 0;
      first_pass_cycle = 0;
      last_pass_cycle = 0;
      results_expected = 0;
      results_credited = 0;
      writes_done_cycle = 0;
      send_seen = 0;
      find_footprint();
    endfunction

    // Registers that the instruction may read or write, for the testbench's own hazard rule on returns
    function void find_footprint();
      for (int r = 0; r < REGISTERS; r++) touches[r] = 0;
      if (send) begin
        touches[src_register[0]] = 1;
        touches[(src_register[0] + 1) % REGISTERS] = 1;
        return;
      end
      for (int p = 0; p < passes; p++) begin
        int start;
        for (int s = 0; s < sources; s++) begin
          start = source_pass_start(src_register[s], src_offset[s], src_vstride[s], src_width[s], src_size[s], p);
          touches[start / 32] = 1;
          touches[(start / 32 + 1) % REGISTERS] = 1;
        end
        start = destination_pass_start(dst_register, dst_offset, dst_hstride, dst_size, p);
        touches[start / 32] = 1;
        touches[(start / 32 + 1) % REGISTERS] = 1;
      end
    endfunction

    // Window of source s in pass p
    function void source_window(int s, int p, output int first, output bit second);
      int start;
      start = source_pass_start(src_register[s], src_offset[s], src_vstride[s], src_width[s], src_size[s], p);
      first = start / 32;
      second = source_needs_second(start, src_vstride[s], src_width[s], src_hstride[s], src_size[s]);
    endfunction

    // Issue cycles of pass p in isolation, given which sources are uniform
    function int issue_cycles(int p, bit uniform[3]);
      int first[3];
      bit second[3];
      for (int s = 0; s < 3; s++) begin
        first[s] = 0;
        second[s] = 0;
        if (s < sources) source_window(s, p, first[s], second[s]);
      end
      return pass_issue_cycles(sources, first, second, uniform);
    endfunction

    function string text();
      string line;
      if (send)
        return $sformatf("#%0d send t%0d r%0d desc %08h", serial, thread, src_register[0], descriptor);
      line = $sformatf("#%0d op %02h(%0d) t%0d r%0d.%0d<%0d>:%0d", serial, opcode, lanes, thread, dst_register,
                       dst_offset, dst_hstride, dst_size);
      for (int s = 0; s < sources; s++)
        line = {line, $sformatf(" r%0d.%0d<%0d;%0d,%0d>:%0d", src_register[s], src_offset[s], src_vstride[s],
                                src_width[s], src_hstride[s], src_size[s])};
      return line;
    endfunction
  endclass

  // REGISTER FILE
  class grf_register_file;
    logic [7:0] bytes[THREADS][REGISTERS][REGISTER_BYTES];
    bit known[THREADS][REGISTERS][REGISTER_BYTES];
    int tag[THREADS][REGISTERS];  // 0 clear, 1 set, 2 unknown

    function new();
      forget();
    endfunction

    // Core reset: contents undefined, tags clear
    function void forget();
      for (int t = 0; t < THREADS; t++)
        for (int r = 0; r < REGISTERS; r++) begin
          tag[t][r] = 0;
          for (int b = 0; b < REGISTER_BYTES; b++) begin
            bytes[t][r][b] = 8'h00;
            known[t][r][b] = 0;
          end
        end
    endfunction

    function void update_tag(int thread, int register_number);
      bit equal;
      for (int b = 0; b < REGISTER_BYTES; b++)
        if (!known[thread][register_number][b]) begin
          tag[thread][register_number] = 2;
          return;
        end
      equal = 1;
      for (int b = 4; b < REGISTER_BYTES; b++)
        if (bytes[thread][register_number][b] !== bytes[thread][register_number][b % 4]) equal = 0;
      tag[thread][register_number] = equal ? 1 : 0;
    endfunction

    function logic [255:0] register_value(int thread, int register_number);
      logic [255:0] value;
      for (int b = 0; b < REGISTER_BYTES; b++) value[8*b +: 8] = bytes[thread][register_number][b];
      return value;
    endfunction

    function void write_pair(int thread, int register_number, logic [511:0] value);
      for (int half = 0; half < 2; half++) begin
        int r;
        r = (register_number + half) % REGISTERS;
        for (int b = 0; b < REGISTER_BYTES; b++) begin
          bytes[thread][r][b] = value[256*half + 8*b +: 8];
          known[thread][r][b] = 1;
        end
        update_tag(thread, r);
      end
    endfunction

    function void read_pair(int thread, int register_number, output logic [511:0] value, output logic [511:0] care);
      for (int half = 0; half < 2; half++) begin
        int r;
        r = (register_number + half) % REGISTERS;
        for (int b = 0; b < REGISTER_BYTES; b++) begin
          value[256*half + 8*b +: 8] = bytes[thread][r][b];
          care[256*half + 8*b +: 8] = known[thread][r][b] ? 8'hff : 8'h00;
        end
      end
    endfunction

    // Eight lanes of one source pass, element in the low bytes and zeros above
    function void gather(int thread, int register_number, int offset, int vstride, int width, int hstride, int size,
                         int pass, output logic [255:0] value, output logic [255:0] care);
      int start;
      int first;
      start = source_pass_start(register_number, offset, vstride, width, size, pass);
      first = start / 32;
      value = '0;
      care = '1;
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < size; k++) begin
          int w;
          int r;
          w = source_byte_offset(start, vstride, width, hstride, size, lane, k);
          r = (first + w / 32) % REGISTERS;
          value[32*lane + 8*k +: 8] = bytes[thread][r][w % 32];
          if (!known[thread][r][w % 32]) care[32*lane + 8*k +: 8] = 8'h00;
        end
    endfunction

    // One pass-write. Lanes go in ascending order, so the higher lane keeps a shared byte.
    function void write_pass(int thread, int register_number, int offset, int hstride, int size, int pass,
                             logic [255:0] lanes, logic [7:0] lanes_known, logic [7:0] mask);
      int start;
      int first;
      start = destination_pass_start(register_number, offset, hstride, size, pass);
      first = start / 32;
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane])
          for (int k = 0; k < size; k++) begin
            int w;
            int r;
            w = destination_byte_offset(start, hstride, size, lane, k);
            r = (first + w / 32) % REGISTERS;
            bytes[thread][r][w % 32] = lanes[32*lane + 8*k +: 8];
            known[thread][r][w % 32] = lanes_known[lane];
          end
      update_tag(thread, first);
      if (destination_needs_second(start, hstride, size)) update_tag(thread, (first + 1) % REGISTERS);
    endfunction
  endclass

  // PROGRAM-ORDER ITEMS
  typedef enum int {ITEM_ALU, ITEM_SEND, ITEM_RETURN} item_kind_t;

  class grf_item;
    item_kind_t kind;
    grf_instruction instruction;
    int thread;
    int register_number;
    logic [511:0] data;
  endclass

  // Operands of one pass as read from the model, kept until the instruction's writes
  class grf_expected_pass;
    int pass;
    logic [255:0] value[3];
    logic [255:0] care[3];
  endclass

  class grf_expected_send;
    grf_instruction instruction;
    logic [511:0] value;
    logic [511:0] care;
  endclass

  // SCOREBOARD
  // Follows one EU in program order. An ALU instruction starts when its first pass is seen, because only then
  // is its collapse decision known. Each pass reads the model when it is seen, and the instruction's writes go in
  // after its last pass, so every pass reads the values from before the instruction. Returns and sends behind it
  // wait in order.
  class grf_eu_reference;
    string name;
    grf_register_file file;
    grf_item pending[$];
    grf_instruction flight[$];
    grf_instruction current;
    grf_expected_pass current_passes[$];
    grf_instruction result_owner[$];
    grf_expected_send expected_sends[$];
    logic [543:0] actual_sends[$];
    longint enable_cycle[$];
    logic [1:0] enable_value[$];
    grf_instruction last_instruction;
    grf_instruction history[$];
    bit keep_history;
    int next_serial;
    int checks;
    int errors;
    int instructions;
    int passes;
    int collapsed_count;
    int broadcast_min;
    int broadcast_max;
    int sends;
    int returns;

    function new(string name);
      this.name = name;
      file = new();
      next_serial = 0;
      checks = 0;
      errors = 0;
      instructions = 0;
      passes = 0;
      sends = 0;
      returns = 0;
      keep_history = 0;
      collapsed_count = 0;
      broadcast_min = 0;
      broadcast_max = 0;
      enable_cycle.push_back(0);
      enable_value.push_back(2'b11);
    endfunction

    function void fail(string message);
      errors++;
      $error("%s: %s", name, message);
    endfunction

    // Core reset: work in flight is lost and the contents become undefined
    function void core_reset();
      file.forget();
      pending.delete();
      flight.delete();
      current = null;
      current_passes.delete();
      result_owner.delete();
      expected_sends.delete();
      actual_sends.delete();
      collapsed_count = 0;
      broadcast_min = 0;
      broadcast_max = 0;
    endfunction

    function void set_enables(longint cycle, logic [1:0] value);
      enable_cycle.push_back(cycle);
      enable_value.push_back(value);
    endfunction

    // Which enable bits were set at some cycle, and at every cycle, from first to last
    function void enables_between(longint first, longint last, output logic [1:0] some, output logic [1:0] every,
                                  output bit every_nonzero);
      int start;
      start = 0;
      for (int k = 0; k < enable_cycle.size(); k++)
        if (enable_cycle[k] <= first) start = k;
      some = 2'b00;
      every = 2'b11;
      every_nonzero = 1;
      for (int k = start; k < enable_cycle.size(); k++) begin
        if (k > start && enable_cycle[k] > last) break;
        some |= enable_value[k];
        every &= enable_value[k];
        if (enable_value[k] == 2'b00) every_nonzero = 0;
      end
    endfunction

    function grf_instruction push_instruction(logic [INSN_BITS-1:0] word, longint cycle, bit quiescent);
      grf_instruction instruction;
      grf_item item;
      instruction = new(word);
      instruction.serial = next_serial++;
      instruction.dispatch_cycle = cycle;
      instruction.quiescent = quiescent;
      item = new();
      item.kind = instruction.send ? ITEM_SEND : ITEM_ALU;
      item.instruction = instruction;
      pending.push_back(item);
      flight.push_back(instruction);
      last_instruction = instruction;
      if (keep_history) history.push_back(instruction);
      advance();
      return instruction;
    endfunction

    // A return is placed after every instruction dispatched before it. With ahead set it is written at once, ahead
    // of every pass and send whose issue decision is still to come, which the caller must know.
    function void push_return(int thread, int register_number, logic [511:0] data, bit ahead);
      grf_item item;
      if (ahead) begin
        file.write_pair(thread, register_number, data);
        returns++;
        return;
      end
      item = new();
      item.kind = ITEM_RETURN;
      item.thread = thread;
      item.register_number = register_number;
      item.data = data;
      pending.push_back(item);
      advance();
    endfunction

    function void advance();
      while (current == null && pending.size() > 0 && pending[0].kind != ITEM_ALU) begin
        grf_item item;
        item = pending.pop_front();
        if (item.kind == ITEM_RETURN) begin
          file.write_pair(item.thread, item.register_number, item.data);
          returns++;
        end else begin
          grf_expected_send entry;
          entry = new();
          entry.instruction = item.instruction;
          file.read_pair(item.instruction.thread, item.instruction.src_register[0], entry.value, entry.care);
          item.instruction.processed = 1;
          expected_sends.push_back(entry);
        end
      end
      match_sends();
    endfunction

    // Uniform outcome of source s that the rules allow, and that they demand
    function void source_uniform(grf_instruction instruction, int s, logic [1:0] some, logic [1:0] every,
                                 output bit possible, output bit required);
      int tag;
      tag = instruction.source_tag[s];
      possible = (instruction.replicated[s] && some[0]) || (instruction.shaped[s] && some[1] && tag != 0);
      required = (instruction.replicated[s] && every[0])
                 || (instruction.shaped[s] && every[1] && tag == 1 && instruction.quiescent);
    endfunction

    // Collapse that the rules allow and demand, in the model's state in program order
    function void collapse_rule(grf_instruction instruction, longint cycle, output bit possible, output bit required);
      logic [1:0] some;
      logic [1:0] every;
      bit every_nonzero;
      enables_between(instruction.dispatch_cycle, cycle, some, every, every_nonzero);
      if (instruction.sources == 0) begin
        possible = (some != 2'b00);
        required = every_nonzero;
        return;
      end
      possible = 1;
      required = 1;
      for (int s = 0; s < instruction.sources; s++) begin
        bit source_possible;
        bit source_required;
        source_uniform(instruction, s, some, every, source_possible, source_required);
        possible &= source_possible;
        required &= source_required;
      end
    endfunction

    function logic [33:0] expected_info(grf_instruction instruction, int pass, bit collapsed, bit last);
      logic [33:0] info;
      info = '0;
      info[O_THREAD +: 2] = 2'(instruction.thread);
      info[O_DST +: 16] = instruction.dst_field;
      info[O_SIZE +: 2] = instruction.size_field;
      info[O_PASS +: 2] = 2'(pass);
      info[O_COLLAPSED] = collapsed;
      info[O_LAST] = last;
      info[O_OPCODE +: 8] = instruction.opcode;
      info[O_SOURCES +: 2] = 2'(instruction.sources);
      return info;
    endfunction

    // Start an ALU instruction at its first pass, with the collapse decision seen at the pins
    function void start_instruction(grf_instruction instruction, longint cycle, bit collapsed);
      bit possible;
      bit required;
      for (int s = 0; s < 3; s++)
        instruction.source_tag[s] = file.tag[instruction.thread][instruction.src_register[s]];
      collapse_rule(instruction, cycle, possible, required);
      checks++;
      if (collapsed && !possible)
        fail($sformatf("%s collapsed, which the rules do not allow here", instruction.text()));
      if (!collapsed && required)
        fail($sformatf("%s not collapsed, which the rules demand here", instruction.text()));
      instruction.processed = 1;
      instruction.collapsed = collapsed;
      instruction.first_pass_cycle = cycle;
      instruction.passes_expected = collapsed ? 1 : instruction.passes;
      instruction.results_expected = instruction.passes_expected;
      for (int p = 0; p < instruction.passes_expected; p++) result_owner.push_back(instruction);
      instructions++;
      if (collapsed) collapsed_count++;
      current = instruction;
      current_passes.delete();
    endfunction

    // Operands of pass p of the current instruction, from the model as it stands
    function grf_expected_pass read_pass(int p);
      grf_expected_pass entry;
      entry = new();
      entry.pass = p;
      for (int s = 0; s < 3; s++) begin
        entry.value[s] = '0;
        entry.care[s] = '1;
        if (s < current.sources)
          file.gather(current.thread, current.src_register[s], current.src_offset[s], current.src_vstride[s],
                      current.src_width[s], current.src_hstride[s], current.src_size[s], p, entry.value[s],
                      entry.care[s]);
      end
      return entry;
    endfunction

    // Results of every pass of the current instruction, written after its last pass
    function void write_results();
      foreach (current_passes[k]) begin
        logic [255:0] lanes;
        logic [7:0] lanes_known;
        logic [7:0] mask;
        for (int lane = 0; lane < LANES; lane++) begin
          lanes[32*lane +: 32] = lane_result(current.opcode, current_passes[k].value[0][32*lane +: 32],
                                             current_passes[k].value[1][32*lane +: 32],
                                             current_passes[k].value[2][32*lane +: 32]);
          lanes_known[lane] = &{current_passes[k].care[0][32*lane +: 32], current_passes[k].care[1][32*lane +: 32],
                                current_passes[k].care[2][32*lane +: 32]};
        end
        mask = result_mask(current.opcode, current_passes[k].pass);
        if (current.collapsed) begin
          for (int q = 0; q < current.passes; q++)
            file.write_pass(current.thread, current.dst_register, current.dst_offset, current.dst_hstride,
                            current.dst_size, q, {8{lanes[31:0]}}, {8{lanes_known[0]}}, {8{mask[0]}});
        end else begin
          file.write_pass(current.thread, current.dst_register, current.dst_offset, current.dst_hstride,
                          current.dst_size, current_passes[k].pass, lanes, lanes_known, mask);
        end
      end
    endfunction

    function bit compare_bus(string what, logic [255:0] seen, logic [255:0] value, logic [255:0] care);
      checks++;
      if (((seen ^ value) & care) !== 256'd0) begin
        fail($sformatf("%s: seen %h expected %h care %h", what, seen, value, care));
        return 0;
      end
      return 1;
    endfunction

    // One operand pass at the north pins
    function void observe_pass(longint cycle, logic [33:0] info, logic [255:0] data0, logic [255:0] data1,
                               logic [255:0] data2);
      grf_expected_pass entry;
      grf_instruction instruction;
      logic [33:0] want;
      logic [255:0] seen[3];
      int p;
      bit last;
      passes++;
      if (current == null) begin
        advance();
        if (pending.size() == 0) begin
          fail($sformatf("operand pass at cycle %0d with no instruction waiting, info %h", cycle, info));
          return;
        end
        begin
          grf_item item;
          item = pending.pop_front();
          start_instruction(item.instruction, cycle, info[O_COLLAPSED] === 1'b1);
        end
      end
      instruction = current;
      p = instruction.passes_seen;
      last = (p == instruction.passes_expected - 1);
      entry = read_pass(p);
      current_passes.push_back(entry);
      instruction.passes_seen++;
      want = expected_info(instruction, p, instruction.collapsed, last);
      checks++;
      if (info !== want)
        fail($sformatf("%s pass %0d at cycle %0d: info %h, expected %h", instruction.text(), p, cycle, info, want));
      seen[0] = data0;
      seen[1] = data1;
      seen[2] = data2;
      for (int s = 0; s < 3; s++)
        void'(compare_bus($sformatf("%s pass %0d source %0d at cycle %0d", instruction.text(), p, s, cycle),
                          seen[s], entry.value[s], entry.care[s]));
      if (last) begin
        instruction.last_pass_cycle = cycle;
        count_broadcast(instruction, cycle);
        write_results();
        current = null;
        current_passes.delete();
        advance();
      end
    endfunction

    // Passes in which a source took the broadcast path: bounds from the rules
    function void count_broadcast(grf_instruction instruction, longint cycle);
      logic [1:0] some;
      logic [1:0] every;
      bit every_nonzero;
      bit any_possible;
      bit any_required;
      if (instruction.collapsed) begin
        if (instruction.sources > 0) begin
          broadcast_min++;
          broadcast_max++;
        end
        return;
      end
      enables_between(instruction.dispatch_cycle, cycle, some, every, every_nonzero);
      any_possible = 0;
      any_required = 0;
      for (int s = 0; s < instruction.sources; s++) begin
        bit possible;
        bit required;
        source_uniform(instruction, s, some, every, possible, required);
        any_possible |= possible;
        any_required |= required;
      end
      if (any_possible) broadcast_max += instruction.passes;
      if (any_required) broadcast_min += instruction.passes;
    endfunction

    function void observe_send(longint cycle, logic [31:0] descriptor, logic [511:0] data);
      actual_sends.push_back({descriptor, data});
      sends++;
      match_sends();
    endfunction

    function void match_sends();
      while (expected_sends.size() > 0 && actual_sends.size() > 0) begin
        grf_expected_send entry;
        logic [543:0] seen;
        entry = expected_sends.pop_front();
        seen = actual_sends.pop_front();
        entry.instruction.send_seen = 1;
        checks++;
        if (seen[543:512] !== entry.instruction.descriptor)
          fail($sformatf("%s: descriptor %h", entry.instruction.text(), seen[543:512]));
        checks++;
        if (((seen[511:0] ^ entry.value) & entry.care) !== 512'd0)
          fail($sformatf("%s: payload %h expected %h care %h", entry.instruction.text(), seen[511:0], entry.value,
                         entry.care));
      end
    endfunction

    function void observe_result_credit(longint cycle);
      grf_instruction owner;
      if (result_owner.size() == 0) begin
        fail($sformatf("result credit at cycle %0d with no result outstanding", cycle));
        return;
      end
      owner = result_owner.pop_front();
      owner.results_credited++;
      if (owner.results_credited == owner.results_expected) owner.writes_done_cycle = cycle;
    endfunction

    // Done: all reads seen and, for an ALU, its results credited a while ago
    function bit instruction_done(grf_instruction instruction, longint cycle);
      if (instruction.send) return instruction.send_seen;
      return instruction.processed && instruction.passes_seen == instruction.passes_expected
             && instruction.results_credited == instruction.results_expected
             && cycle > instruction.writes_done_cycle + 12;
    endfunction

    // A return to a pair that an instruction in flight touches would race with it; the bench avoids that
    function bit pair_busy(int thread, int register_number, longint cycle);
      int next;
      next = (register_number + 1) % REGISTERS;
      for (int k = flight.size() - 1; k >= 0; k--)
        if (instruction_done(flight[k], cycle)) flight.delete(k);
      foreach (flight[k])
        if (flight[k].thread == thread && (flight[k].touches[register_number] || flight[k].touches[next])) return 1;
      return 0;
    endfunction

    function bit quiet();
      return pending.size() == 0 && current == null && expected_sends.size() == 0 && actual_sends.size() == 0;
    endfunction

    function void check_events(int collapse_pulses, int broadcast_pulses);
      checks++;
      if (collapse_pulses != collapsed_count)
        fail($sformatf("cmp_event[0] pulsed %0d times for %0d collapsed instructions", collapse_pulses,
                       collapsed_count));
      checks++;
      if (broadcast_pulses < broadcast_min || broadcast_pulses > broadcast_max)
        fail($sformatf("cmp_event[1] pulsed %0d times, the rules give %0d to %0d", broadcast_pulses, broadcast_min,
                       broadcast_max));
    endfunction

    function void report_leftovers();
      if (pending.size() > 0) fail($sformatf("%0d instructions or returns never processed", pending.size()));
      if (current != null)
        fail($sformatf("%s: %0d of its passes never seen", current.text(), current.passes_expected - current.passes_seen));
      if (expected_sends.size() > 0) fail($sformatf("%0d send payloads never seen", expected_sends.size()));
      if (actual_sends.size() > 0) fail($sformatf("%0d send payloads without a send", actual_sends.size()));
    endfunction
  endclass

  // MODEL SELF-CHECK
  // The closed form and the element-by-element rule must agree on every region.
  function automatic int check_tag_rule();
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < 3 * 32 * 8 * 4 * 4 * 3; index++) begin
      int lanes;
      int offset;
      int vstride;
      int width;
      int hstride;
      int size;
      lanes = 8 << (index % 3);
      offset = (index / 3) % 32;
      vstride = vertical_stride(3'((index / 96) % 8));
      width = region_width(2'((index / 768) % 4));
      hstride = source_hstride(2'((index / 3072) % 4));
      size = element_size(2'((index / 12288) % 3));
      if (tag_shape(40, offset, vstride, width, hstride, size, lanes)
          != tag_shape_closed(offset, vstride, width, hstride, size, lanes))
        mismatches++;
    end
    return mismatches;
  endfunction

endpackage
