// Load/store unit of one slot, with its private bank of 32-bit registers.
// R reads the pointer and the operand, forms the memory request and the
// updated pointer, which is written as the packet leaves R and wins over a
// write-back to the same register in that cycle. The load word is taken in
// X from this unit's capture register of the addressed bank, and every
// result is written back as the packet leaves W. The X value register
// doubles as the hold register: when the pipeline freezes with a load in X,
// it takes the load word, since the next load can refill the capture
// register at that edge.
module jura_ls_unit
    import jura_pkg::*;
(
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic advance,
    input  logic [SLOT_BITS-1:0] r_slot,

    // ring switch
    output logic [INDEX_BITS-1:0] ring_read_index,
    input  logic [DATA_WIDTH-1:0] ring_read_data,
    output logic ring_write_enable,
    output logic [INDEX_BITS-1:0] ring_write_index,
    output logic [DATA_WIDTH-1:0] ring_write_data,

    // data memory
    output logic mem_request,
    output logic mem_write,
    output logic [DMEM_WORD_BITS-1:0] mem_address,
    output logic [DATA_WIDTH-1:0] mem_write_data,
    input  logic [DMEM_BANKS-1:0][DATA_WIDTH-1:0] load_word,

    // streams
    input  logic [DATA_WIDTH-1:0] sample_data,
    input  logic sample_last,
    output logic [DATA_WIDTH-1:0] out_data,

    // flag of the packet in W
    output logic in_flag_write,
    output logic in_flag_value
);

    // R: decode
    logic [4:0] r_opcode;
    logic r_ld;
    logic r_st;
    logic r_modp;
    logic r_ldi;
    logic r_ldih;
    logic r_mov;
    logic r_in;
    logic r_pointer_update;
    logic r_wen;
    logic [SPEC_BITS-1:0] r_spec;
    logic [INDEX_BITS-1:0] r_pointer_index;
    logic [1:0] r_mode;
    logic [7:0] r_step;

    assign r_opcode = r_slot[23:19];
    assign r_ld = r_opcode == LS_LD;
    assign r_st = r_opcode == LS_ST;
    assign r_modp = r_opcode == LS_MODP;
    assign r_ldi = r_opcode == LS_LDI;
    assign r_ldih = r_opcode == LS_LDIH;
    assign r_mov = r_opcode == LS_MOV;
    assign r_in = r_opcode == LS_IN;
    assign r_pointer_update = r_ld || r_st || r_modp;
    assign r_wen = r_ld || r_ldi || r_ldih || r_mov || r_in;
    assign r_spec = r_mov ? r_slot[13:9] : r_slot[18:14];
    assign r_pointer_index = r_slot[13:10];
    assign r_mode = r_slot[9:8];
    assign r_step = r_slot[7:0];

    // R: register read
    logic [1:0][INDEX_BITS-1:0] private_read_index;
    logic [1:0][DATA_WIDTH-1:0] private_read_data;
    logic [DATA_WIDTH-1:0] pointer;
    logic [DATA_WIDTH-1:0] operand;

    assign private_read_index[0] = r_pointer_index;
    assign private_read_index[1] = r_spec[INDEX_BITS-1:0];
    assign ring_read_index = r_spec[INDEX_BITS-1:0];
    assign pointer = private_read_data[0];
    assign operand = r_spec[4] ? ring_read_data : private_read_data[1];

    // R: circular buffer of length L, mask of its N offset bits
    logic [DMEM_WORD_BITS-1:0] address;
    logic [DMEM_WORD_BITS-1:0] length;
    logic [DMEM_WORD_BITS-1:0] length_minus_one;
    logic [DMEM_WORD_BITS-1:0] mask;
    logic [3:0] offset_bits;
    logic [DMEM_WORD_BITS-1:0] offset;

    assign address = pointer[DMEM_WORD_BITS-1:0];
    assign length = pointer[28:18];
    assign length_minus_one = length - 1'b1;
    assign offset = address & mask;

    always_comb begin
        mask[DMEM_WORD_BITS-1] = length_minus_one[DMEM_WORD_BITS-1];
        for (int i = DMEM_WORD_BITS - 2; i >= 0; i--) begin
            mask[i] = mask[i+1] || length_minus_one[i];
        end
        if (length[DMEM_WORD_BITS-1:1] == '0) begin
            mask = '0;
        end
    end

    always_comb begin
        offset_bits = '0;
        for (int i = 0; i < DMEM_WORD_BITS; i++) begin
            if (mask[i]) begin
                offset_bits = 4'(i + 1);
            end
        end
    end

    // R: modulo step, the three candidates formed side by side
    logic [12:0] modulo_plain;
    logic modulo_wrap_down;
    logic [DMEM_WORD_BITS-1:0] modulo_minus;
    logic [DMEM_WORD_BITS-1:0] modulo_plus;
    logic [DMEM_WORD_BITS-1:0] modulo_offset;

    assign modulo_plain = {2'b00, offset} + 13'($signed(r_step));
    assign modulo_wrap_down = $signed(modulo_plain) >= $signed({2'b00, length});
    assign modulo_minus = modulo_plain[DMEM_WORD_BITS-1:0] - length;
    assign modulo_plus = modulo_plain[DMEM_WORD_BITS-1:0] + length;

    always_comb begin
        if (modulo_wrap_down) begin
            modulo_offset = modulo_minus;
        end else if (modulo_plain[12]) begin
            modulo_offset = modulo_plus;
        end else begin
            modulo_offset = modulo_plain[DMEM_WORD_BITS-1:0];
        end
    end

    // R: bit-reverse step, added at the top of the reversed offset
    logic [DMEM_WORD_BITS-1:0] reversed_offset;
    logic [DMEM_WORD_BITS-1:0] aligned_step;
    logic [DMEM_WORD_BITS-1:0] reversed_sum;
    logic [DMEM_WORD_BITS-1:0] reverse_offset;

    assign reversed_offset = {<<{offset}};
    assign aligned_step = DMEM_WORD_BITS'($signed(r_step)) << (4'(DMEM_WORD_BITS) - offset_bits);
    assign reversed_sum = reversed_offset + aligned_step;
    assign reverse_offset = {<<{reversed_sum}};

    // R: new pointer
    logic [DMEM_WORD_BITS-1:0] next_address;
    logic [DATA_WIDTH-1:0] next_pointer;

    always_comb begin
        case (r_mode)
            MODE_LINEAR: next_address = address + DMEM_WORD_BITS'($signed(r_step));
            MODE_MODULO: next_address = (address & ~mask) | (modulo_offset & mask);
            MODE_BITREV: next_address = (address & ~mask) | (reverse_offset & mask);
            MODE_NONE: next_address = address;
        endcase
    end

    assign next_pointer = {pointer[DATA_WIDTH-1:DMEM_WORD_BITS], next_address};

    // R: memory request and stream word
    assign mem_request = r_ld || r_st;
    assign mem_write = r_st;
    assign mem_address = address;
    assign mem_write_data = operand;
    assign out_data = operand;

    // R: result known before W
    logic [DATA_WIDTH-1:0] r_value;

    always_comb begin
        if (r_ldi) begin
            r_value = DATA_WIDTH'($signed(r_slot[13:0]));
        end else if (r_ldih) begin
            r_value = {r_slot[13:0], operand[17:0]};
        end else if (r_in) begin
            r_value = sample_data;
        end else begin
            r_value = operand;
        end
    end

    // M: stage registers
    logic m_wen;
    logic m_load;
    logic m_in;
    logic m_last;
    logic [SPEC_BITS-1:0] m_dest;
    logic [1:0] m_bank;
    logic [DATA_WIDTH-1:0] m_value;
    logic m_control_clk;
    logic m_value_clk;

    jura_clock_gate u_m_control_gate (
        .clk         (clk),
        .enable      (advance && (r_wen || m_wen)),
        .test_enable (scan_en),
        .gated_clk   (m_control_clk)
    );

    jura_clock_gate u_m_value_gate (
        .clk         (clk),
        .enable      (advance && r_wen && !r_ld),
        .test_enable (scan_en),
        .gated_clk   (m_value_clk)
    );

    always_ff @(posedge m_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_wen <= 1'b0;
            m_load <= 1'b0;
            m_in <= 1'b0;
            m_last <= 1'b0;
            m_dest <= '0;
            m_bank <= '0;
        end else begin
            m_wen <= r_wen;
            m_load <= r_ld;
            m_in <= r_in;
            m_last <= sample_last;
            m_dest <= r_slot[18:14];
            m_bank <= address[1:0];
        end
    end

    always_ff @(posedge m_value_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_value <= '0;
        end else begin
            m_value <= r_value;
        end
    end

    // X: stage registers
    logic x_wen;
    logic x_in;
    logic x_last;
    logic [SPEC_BITS-1:0] x_dest;
    logic [1:0] x_bank;
    logic [DATA_WIDTH-1:0] x_value;
    logic x_control_clk;
    logic x_value_clk;

    jura_clock_gate u_x_control_gate (
        .clk         (clk),
        .enable      (advance && (m_wen || x_wen)),
        .test_enable (scan_en),
        .gated_clk   (x_control_clk)
    );

    always_ff @(posedge x_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_wen <= 1'b0;
            x_in <= 1'b0;
            x_last <= 1'b0;
            x_dest <= '0;
            x_bank <= '0;
        end else begin
            x_wen <= m_wen;
            x_in <= m_in;
            x_last <= m_last;
            x_dest <= m_dest;
            x_bank <= m_bank;
        end
    end

    // X: result word. A load word is taken from the capture register until
    // the first edge that does not advance, which moves it into the value
    // register.
    logic x_use_capture;
    logic [DATA_WIDTH-1:0] capture_word;
    logic [DATA_WIDTH-1:0] x_result;

    assign capture_word = load_word[x_bank];
    assign x_result = x_use_capture ? capture_word : x_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_use_capture <= 1'b0;
        end else begin
            x_use_capture <= advance && m_wen && m_load;
        end
    end

    jura_clock_gate u_x_value_gate (
        .clk         (clk),
        .enable      (advance ? m_wen && !m_load : x_use_capture),
        .test_enable (scan_en),
        .gated_clk   (x_value_clk)
    );

    always_ff @(posedge x_value_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_value <= '0;
        end else if (advance) begin
            x_value <= m_value;
        end else begin
            x_value <= capture_word;
        end
    end

    // W: stage registers
    logic w_wen;
    logic w_in;
    logic w_last;
    logic [SPEC_BITS-1:0] w_dest;
    logic [DATA_WIDTH-1:0] w_value;
    logic w_control_clk;
    logic w_value_clk;

    jura_clock_gate u_w_control_gate (
        .clk         (clk),
        .enable      (advance && (x_wen || w_wen)),
        .test_enable (scan_en),
        .gated_clk   (w_control_clk)
    );

    jura_clock_gate u_w_value_gate (
        .clk         (clk),
        .enable      (advance && x_wen),
        .test_enable (scan_en),
        .gated_clk   (w_value_clk)
    );

    always_ff @(posedge w_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            w_wen <= 1'b0;
            w_in <= 1'b0;
            w_last <= 1'b0;
            w_dest <= '0;
        end else begin
            w_wen <= x_wen;
            w_in <= x_in;
            w_last <= x_last;
            w_dest <= x_dest;
        end
    end

    always_ff @(posedge w_value_clk or negedge rst_n) begin
        if (!rst_n) begin
            w_value <= '0;
        end else begin
            w_value <= x_result;
        end
    end

    // W: write back
    logic [1:0] private_write_enable;
    logic [1:0][INDEX_BITS-1:0] private_write_index;
    logic [1:0][DATA_WIDTH-1:0] private_write_data;

    assign private_write_enable[0] = advance && r_pointer_update;
    assign private_write_index[0] = r_pointer_index;
    assign private_write_data[0] = next_pointer;
    assign private_write_enable[1] = advance && w_wen && !w_dest[4];
    assign private_write_index[1] = w_dest[INDEX_BITS-1:0];
    assign private_write_data[1] = w_value;

    assign ring_write_enable = advance && w_wen && w_dest[4];
    assign ring_write_index = w_dest[INDEX_BITS-1:0];
    assign ring_write_data = w_value;

    assign in_flag_write = w_wen && w_in;
    assign in_flag_value = w_last;

    // private bank: the pointer update on port 0 wins
    jura_regbank #(
        .WIDTH       (DATA_WIDTH),
        .READ_PORTS  (2),
        .WRITE_PORTS (2)
    ) u_private (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_index   (private_read_index),
        .read_data    (private_read_data),
        .entry_data   (),
        .write_enable (private_write_enable),
        .write_index  (private_write_index),
        .write_data   (private_write_data)
    );

endmodule
