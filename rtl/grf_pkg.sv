// Shared field positions and sizes of the register file and compression block.
package grf_pkg;

  // SIZES
  localparam int THREADS = 4;
  localparam int REGISTERS = 128;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 64;
  localparam int LANES = 8;
  localparam int REG_BITS = 256;
  localparam int EUS = 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int RESULT_DEPTH = 8;
  localparam int RETURN_DEPTH = 2;
  localparam int SEND_DEPTH = 2;
  localparam int FABRIC_BITS = 576;

  // INSTRUCTION WORD
  localparam int INSN_BITS = 128;
  localparam int I_THREAD = 0;      // [1:0]
  localparam int I_SIZE = 2;        // [3:2]
  localparam int I_KIND = 4;        // [4]
  localparam int I_SOURCES = 6;     // [7:6]
  localparam int I_OPCODE = 8;      // [15:8]
  localparam int I_SRC0 = 16;       // [36:16]
  localparam int I_SRC1 = 37;       // [57:37]
  localparam int I_SRC2 = 58;       // [78:58]
  localparam int I_DST = 79;        // [94:79]
  localparam int I_DESC = 96;       // [127:96]

  // SOURCE REGION, 21 BITS
  localparam int SRC_BITS = 21;
  localparam int R_REG = 0;         // [6:0]
  localparam int R_OFFSET = 7;      // [11:7]
  localparam int R_VSTRIDE = 12;    // [14:12]
  localparam int R_WIDTH = 15;      // [16:15]
  localparam int R_HSTRIDE = 17;    // [18:17]
  localparam int R_SIZE = 19;       // [20:19]

  // DESTINATION REGION, 16 BITS
  localparam int DST_BITS = 16;
  localparam int D_REG = 0;         // [6:0]
  localparam int D_OFFSET = 7;      // [11:7]
  localparam int D_HSTRIDE = 12;    // [13:12]
  localparam int D_SIZE = 14;       // [15:14]

  // OPERAND INFO, 34 BITS
  localparam int OPND_INFO_BITS = 34;
  localparam int O_THREAD = 0;      // [1:0]
  localparam int O_DST = 2;         // [17:2]
  localparam int O_SIZE = 18;       // [19:18]
  localparam int O_PASS = 20;       // [21:20]
  localparam int O_COLLAPSED = 22;  // [22]
  localparam int O_LAST = 23;       // [23]
  localparam int O_OPCODE = 24;     // [31:24]
  localparam int O_SOURCES = 32;    // [33:32]

  // RESULT INFO, 32 BITS
  localparam int RES_INFO_BITS = 32;
  localparam int RES_ECHO_BITS = 23;  // [22:0] as in operand info
  localparam int RES_MASK = 24;       // [31:24]

  // REGISTER PORT
  localparam logic [7:0] CSR_CTRL = 8'h00;
  localparam logic [7:0] CSR_ID = 8'h04;
  localparam logic [7:0] CSR_COLLAPSED = 8'h10;
  localparam logic [7:0] CSR_BROADCAST = 8'h30;
  localparam logic [31:0] CSR_ID_BASE = 32'h4752_0000;

endpackage
