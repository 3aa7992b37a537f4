package jura_pkg;

    // register banks
    localparam int REG_ENTRIES = 12;
    localparam int INDEX_BITS = 4;
    localparam int SPEC_BITS = 5;
    localparam int DATA_WIDTH = 32;
    localparam int ACC_WIDTH = 40;
    localparam int SLOT_BITS = 24;

    // memories
    localparam int DMEM_WORD_BITS = 11;
    localparam int DMEM_ROW_BITS = 9;
    localparam int DMEM_BANKS = 4;
    localparam int CMEM_WORD_BITS = 8;
    localparam int CMEM_BANKS = 2;

    // stream FIFOs
    localparam int FIFO_DEPTH = 4;

    // load/store slot opcodes
    localparam logic [4:0] LS_NOP = 5'h00;
    localparam logic [4:0] LS_LD = 5'h01;
    localparam logic [4:0] LS_ST = 5'h02;
    localparam logic [4:0] LS_MODP = 5'h03;
    localparam logic [4:0] LS_LDI = 5'h04;
    localparam logic [4:0] LS_LDIH = 5'h05;
    localparam logic [4:0] LS_MOV = 5'h06;
    localparam logic [4:0] LS_IN = 5'h07;
    localparam logic [4:0] LS_OUT = 5'h08;

    // address update modes
    localparam logic [1:0] MODE_NONE = 2'd0;
    localparam logic [1:0] MODE_LINEAR = 2'd1;
    localparam logic [1:0] MODE_MODULO = 2'd2;
    localparam logic [1:0] MODE_BITREV = 2'd3;

    // ALU/MAC slot opcodes (bit 4 set: dual multiply)
    localparam logic [4:0] MAC_NOP = 5'h00;
    localparam logic [4:0] MAC_ADD = 5'h01;
    localparam logic [4:0] MAC_SUB = 5'h02;
    localparam logic [4:0] MAC_SHR = 5'h03;
    localparam logic [4:0] MAC_SHL = 5'h04;
    localparam logic [4:0] MAC_PACK = 5'h05;
    localparam logic [4:0] MAC_TST = 5'h06;
    localparam logic [4:0] MAC_SETCP = 5'h07;
    localparam logic [4:0] MAC_LDI = 5'h08;
    localparam logic [4:0] MAC_MOV = 5'h09;
    localparam logic [4:0] MAC_DUAL = 5'h10;

    // coefficient pointer steps
    localparam logic [1:0] CSTEP_FORWARD = 2'd1;
    localparam logic [1:0] CSTEP_BACK = 2'd2;

    // AHB map, byte addresses
    localparam logic [13:0] AHB_CMEM0_BASE = 14'h2000;
    localparam logic [13:0] AHB_CMEM1_BASE = 14'h2400;
    localparam logic [13:0] AHB_ID_ADDR = 14'h3000;
    localparam logic [13:0] AHB_STATUS_ADDR = 14'h3004;
    localparam logic [13:0] AHB_SATURATION_ADDR = 14'h3008;
    localparam logic [13:0] AHB_RESERVED_ADDR = 14'h300C;
    // The version field, ID bits 15:8, comes from constant cells that a change in metal
    // alone can rewire (jura_version_field); the ID word keeps its value.
    localparam logic [7:0] ID_VERSION = 8'h03;
    localparam logic [31:0] ID_VALUE = {16'h4A44, ID_VERSION, 8'(REG_ENTRIES)};

    // AHB map, core word addresses (haddr[13:2])
    localparam logic [3:0] CORE_CMEM0_PAGE = 4'h8;
    localparam logic [3:0] CORE_CMEM1_PAGE = 4'h9;
    localparam logic [11:0] CORE_SATURATION_WORD = AHB_SATURATION_ADDR[13:2];
    localparam logic [11:0] CORE_RESERVED_WORD = AHB_RESERVED_ADDR[13:2];

    // stream words a packet needs, counted before it reaches R
    function automatic logic [1:0] in_count(input logic [4:0] opcode0, input logic [4:0] opcode1);
        return 2'(opcode0 == LS_IN) + 2'(opcode1 == LS_IN);
    endfunction

    function automatic logic [1:0] out_count(input logic [4:0] opcode0, input logic [4:0] opcode1);
        return 2'(opcode0 == LS_OUT) + 2'(opcode1 == LS_OUT);
    endfunction

endpackage
