// ALU/MAC unit of one slot, with its private bank of 40-bit accumulators and
// its coefficient pointer. R reads the operands and steps the pointer, M runs
// the ALU operations and prepares the multiplier operands, X forms both
// products and their sum, and W adds that sum to the accumulator as it stands
// in the bank, which already holds the previous packet's result: the
// accumulate loop is one bank read by a one-hot select registered in X, one
// 40-bit add and one bank write. The X register of the y operand doubles as
// the hold register: when the pipeline freezes with a coefficient packet in
// X, it takes the coefficient word, since the capture register takes the
// next packet's word at that edge.
module jura_mac_unit
    import jura_pkg::*;
(
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic advance,
    input  logic [SLOT_BITS-1:0] r_slot,

    // ring switch
    output logic [1:0][INDEX_BITS-1:0] ring_read_index,
    input  logic [1:0][DATA_WIDTH-1:0] ring_read_data,
    output logic ring_write_enable,
    output logic [INDEX_BITS-1:0] ring_write_index,
    output logic [DATA_WIDTH-1:0] ring_write_data,

    // coefficient bank
    output logic coefficient_read,
    output logic [CMEM_WORD_BITS-1:0] coefficient_address,
    input  logic [DATA_WIDTH-1:0] coefficient_word,

    // flags of the packet in W
    output logic test_flag_write,
    output logic [1:0] test_flag_index,
    output logic test_flag_value,
    output logic saturation_flag_write,
    output logic saturation_flag_value
);

    // R: decode
    logic [4:0] r_opcode;
    logic r_dual;
    logic r_add;
    logic r_sub;
    logic r_shr;
    logic r_shl;
    logic r_pack;
    logic r_test;
    logic r_setcp;
    logic r_ldi;
    logic r_mov;
    logic r_wen;
    logic r_active;
    logic r_uses_a;
    logic r_uses_b;
    logic r_ysel;
    logic [1:0] r_cstep;
    logic [SPEC_BITS-1:0] r_spec_a;
    logic [SPEC_BITS-1:0] r_spec_b;
    logic [SPEC_BITS-1:0] r_dest;

    assign r_opcode = r_slot[23:19];
    assign r_dual = r_opcode[4];
    assign r_add = r_opcode == MAC_ADD;
    assign r_sub = r_opcode == MAC_SUB;
    assign r_shr = r_opcode == MAC_SHR;
    assign r_shl = r_opcode == MAC_SHL;
    assign r_pack = r_opcode == MAC_PACK;
    assign r_test = r_opcode == MAC_TST;
    assign r_setcp = r_opcode == MAC_SETCP;
    assign r_ldi = r_opcode == MAC_LDI;
    assign r_mov = r_opcode == MAC_MOV;
    assign r_ysel = r_slot[7];
    assign r_cstep = r_slot[9:8];
    assign r_wen = r_dual || r_add || r_sub || r_shr || r_shl || r_pack || r_ldi || r_mov;
    assign r_active = r_wen || r_test;
    assign r_uses_a = r_active;
    assign r_uses_b = (r_dual && r_ysel) || r_add || r_sub || r_pack;
    assign r_spec_a = r_dual ? r_slot[14:10] : r_slot[13:9];
    assign r_spec_b = r_dual ? r_slot[6:2] : r_slot[8:4];
    assign r_dest = r_dual ? {1'b0, r_slot[18:15]} : r_slot[18:14];

    // R: operand read, ring values sign-extended
    logic [1:0][INDEX_BITS-1:0] private_read_index;
    logic [1:0][ACC_WIDTH-1:0] private_read_data;
    logic [REG_ENTRIES-1:0][ACC_WIDTH-1:0] private_entry;
    logic [ACC_WIDTH-1:0] r_operand_a;
    logic [ACC_WIDTH-1:0] r_operand_b;

    assign private_read_index[0] = r_spec_a[INDEX_BITS-1:0];
    assign private_read_index[1] = r_spec_b[INDEX_BITS-1:0];
    assign ring_read_index[0] = r_spec_a[INDEX_BITS-1:0];
    assign ring_read_index[1] = r_spec_b[INDEX_BITS-1:0];

    always_comb begin
        if (r_ldi) begin
            r_operand_a = ACC_WIDTH'($signed(r_slot[13:0]));
        end else if (r_spec_a[4]) begin
            r_operand_a = ACC_WIDTH'($signed(ring_read_data[0]));
        end else begin
            r_operand_a = private_read_data[0];
        end
    end

    assign r_operand_b = r_spec_b[4] ? ACC_WIDTH'($signed(ring_read_data[1])) : private_read_data[1];

    // R: coefficient pointer, stepped as the packet leaves R
    logic [7:0] pointer;
    logic [7:0] base;
    logic [7:0] length;
    logic [7:0] pointer_next;
    logic [7:0] pointer_end;
    logic pointer_step;
    logic pointer_clk;
    logic frame_clk;

    assign pointer_end = base + length;
    assign pointer_step = r_dual && (r_cstep == CSTEP_FORWARD || r_cstep == CSTEP_BACK);

    always_comb begin
        if (r_setcp) begin
            pointer_next = r_slot[18:11];
        end else if (r_cstep == CSTEP_FORWARD) begin
            pointer_next = (pointer + 8'd1 == pointer_end) ? base : pointer + 8'd1;
        end else begin
            pointer_next = (pointer == base) ? pointer_end - 8'd1 : pointer - 8'd1;
        end
    end

    jura_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (advance && (r_setcp || pointer_step)),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    jura_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (advance && r_setcp),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= '0;
        end else begin
            pointer <= pointer_next;
        end
    end

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= '0;
            length <= '0;
        end else begin
            base <= r_slot[18:11];
            length <= r_slot[10:3];
        end
    end

    assign coefficient_read = r_dual && !r_ysel;
    assign coefficient_address = pointer;

    // M: stage registers
    logic m_active;
    logic [4:0] m_opcode;
    logic m_ysel;
    logic [SPEC_BITS-1:0] m_dest;
    logic [4:0] m_shift;
    logic [ACC_WIDTH-1:0] m_a;
    logic [ACC_WIDTH-1:0] m_b;
    logic m_control_clk;
    logic m_a_clk;
    logic m_b_clk;

    jura_clock_gate u_m_control_gate (
        .clk         (clk),
        .enable      (advance && (r_active || m_active)),
        .test_enable (scan_en),
        .gated_clk   (m_control_clk)
    );

    jura_clock_gate u_m_a_gate (
        .clk         (clk),
        .enable      (advance && r_uses_a),
        .test_enable (scan_en),
        .gated_clk   (m_a_clk)
    );

    jura_clock_gate u_m_b_gate (
        .clk         (clk),
        .enable      (advance && r_uses_b),
        .test_enable (scan_en),
        .gated_clk   (m_b_clk)
    );

    always_ff @(posedge m_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_active <= 1'b0;
            m_opcode <= '0;
            m_ysel <= 1'b0;
            m_dest <= '0;
            m_shift <= '0;
        end else begin
            m_active <= r_active;
            m_opcode <= r_opcode;
            m_ysel <= r_ysel;
            m_dest <= r_dest;
            m_shift <= r_slot[8:4];
        end
    end

    always_ff @(posedge m_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_a <= '0;
        end else begin
            m_a <= r_operand_a;
        end
    end

    always_ff @(posedge m_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_b <= '0;
        end else begin
            m_b <= r_operand_b;
        end
    end

    // M: decode
    logic m_dual;
    logic m_test;
    logic m_wen;
    logic m_saturation_write;

    assign m_dual = m_active && m_opcode[4];
    assign m_test = m_active && m_opcode == MAC_TST;
    assign m_wen = m_active && !m_test;
    assign m_saturation_write = m_active && !m_opcode[4] && m_opcode != MAC_TST && m_opcode != MAC_LDI;

    // M: ALU
    logic [ACC_WIDTH:0] m_a_wide;
    logic [ACC_WIDTH:0] m_round_in;
    logic [ACC_WIDTH-1:0] m_result;
    logic m_overflow;
    logic [16:0] m_pack_high;
    logic [16:0] m_pack_low;
    logic [ACC_WIDTH-1:0] m_alu_word;
    logic m_saturated;

    assign m_a_wide = {m_a[ACC_WIDTH-1], m_a};
    assign m_round_in = m_a_wide + ((41'd1 << m_shift) >> 1);

    always_comb begin
        case (m_opcode)
            MAC_ADD: m_result = m_a + m_b;
            MAC_SUB: m_result = m_a - m_b;
            MAC_SHR: m_result = ACC_WIDTH'($signed(m_round_in) >>> m_shift);
            MAC_SHL: m_result = m_a << m_shift;
            default: m_result = m_a;
        endcase
    end

    assign m_overflow = !(&m_result[39:31] || !(|m_result[39:31]));
    assign m_pack_high = round_saturate16(m_a);
    assign m_pack_low = round_saturate16(m_b);

    // saturation only toward a ring register or a 16-bit half
    always_comb begin
        if (m_opcode == MAC_PACK) begin
            m_alu_word = ACC_WIDTH'($signed({m_pack_high[15:0], m_pack_low[15:0]}));
            m_saturated = m_pack_high[16] || m_pack_low[16];
        end else if (m_dest[4] && m_overflow) begin
            m_alu_word = ACC_WIDTH'($signed({m_result[39], {31{!m_result[39]}}}));
            m_saturated = 1'b1;
        end else begin
            m_alu_word = m_result;
            m_saturated = 1'b0;
        end
    end

    // M: test condition
    logic m_zero;
    logic m_test_value;

    assign m_zero = m_a == '0;

    always_comb begin
        case (m_shift[4:3])
            2'd0: m_test_value = m_zero;
            2'd1: m_test_value = m_a[39];
            2'd2: m_test_value = !m_a[39] && !m_zero;
            default: m_test_value = !m_a[39];
        endcase
    end

    // M: multiplier operands, crossed halves swapped and negated here
    logic m_cross;
    logic [15:0] m_first;
    logic [15:0] m_second;
    logic m_first_negate;
    logic m_second_negate;
    logic [16:0] m_factor_high;
    logic [16:0] m_factor_low;

    assign m_cross = m_opcode[2];
    assign m_first = m_cross ? m_a[15:0] : m_a[31:16];
    assign m_second = m_cross ? m_a[31:16] : m_a[15:0];
    assign m_first_negate = m_cross ? m_opcode[0] : m_opcode[1];
    assign m_second_negate = m_cross ? m_opcode[1] : m_opcode[0];
    assign m_factor_high = m_first_negate ? -17'($signed(m_first)) : 17'($signed(m_first));
    assign m_factor_low = m_second_negate ? -17'($signed(m_second)) : 17'($signed(m_second));

    // X: stage registers
    logic x_active;
    logic x_wen;
    logic x_dual;
    logic x_accumulate;
    logic [SPEC_BITS-1:0] x_dest;
    logic x_test;
    logic x_test_value;
    logic x_saturation_write;
    logic x_saturated;
    logic [ACC_WIDTH-1:0] x_word;
    logic x_control_clk;
    logic x_word_clk;

    jura_clock_gate u_x_control_gate (
        .clk         (clk),
        .enable      (advance && (m_active || x_active)),
        .test_enable (scan_en),
        .gated_clk   (x_control_clk)
    );

    jura_clock_gate u_x_word_gate (
        .clk         (clk),
        .enable      (advance && m_wen),
        .test_enable (scan_en),
        .gated_clk   (x_word_clk)
    );

    always_ff @(posedge x_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_active <= 1'b0;
            x_wen <= 1'b0;
            x_dual <= 1'b0;
            x_accumulate <= 1'b0;
            x_dest <= '0;
            x_test <= 1'b0;
            x_test_value <= 1'b0;
            x_saturation_write <= 1'b0;
            x_saturated <= 1'b0;
        end else begin
            x_active <= m_active;
            x_wen <= m_wen;
            x_dual <= m_dual;
            x_accumulate <= m_dual && m_opcode[3];
            x_dest <= m_dest;
            x_test <= m_test;
            x_test_value <= m_test_value;
            x_saturation_write <= m_saturation_write;
            x_saturated <= m_saturated;
        end
    end

    always_ff @(posedge x_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_word <= '0;
        end else if (m_dual) begin
            x_word <= {6'd0, m_factor_high, m_factor_low};
        end else begin
            x_word <= m_alu_word;
        end
    end

    // X: y operand, the register word or the coefficient. The coefficient is
    // taken from the capture register until the first edge that does not
    // advance, which moves it into the y register.
    logic x_use_capture;
    logic [DATA_WIDTH-1:0] x_y;
    logic x_y_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_use_capture <= 1'b0;
        end else begin
            x_use_capture <= advance && m_dual && !m_ysel;
        end
    end

    jura_clock_gate u_x_y_gate (
        .clk         (clk),
        .enable      (advance ? m_dual && m_ysel : x_use_capture),
        .test_enable (scan_en),
        .gated_clk   (x_y_clk)
    );

    always_ff @(posedge x_y_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_y <= '0;
        end else if (advance) begin
            x_y <= m_b[DATA_WIDTH-1:0];
        end else begin
            x_y <= coefficient_word;
        end
    end

    // X: two products and their sum, Q31
    logic [DATA_WIDTH-1:0] x_y_word;
    logic signed [32:0] x_product_high;
    logic signed [32:0] x_product_low;
    logic signed [33:0] x_product_sum;

    assign x_y_word = x_use_capture ? coefficient_word : x_y;

    assign x_product_high = $signed(x_word[33:17]) * $signed(x_y_word[31:16]);
    assign x_product_low = $signed(x_word[16:0]) * $signed(x_y_word[15:0]);
    assign x_product_sum = 34'(x_product_high) + 34'(x_product_low);

    // W: stage registers
    logic w_active;
    logic w_wen;
    logic [REG_ENTRIES-1:0] w_accumulate_select;
    logic [SPEC_BITS-1:0] w_dest;
    logic w_test;
    logic w_test_value;
    logic w_saturation_write;
    logic w_saturated;
    logic [ACC_WIDTH-1:0] w_word;
    logic w_control_clk;
    logic w_word_clk;

    jura_clock_gate u_w_control_gate (
        .clk         (clk),
        .enable      (advance && (x_active || w_active)),
        .test_enable (scan_en),
        .gated_clk   (w_control_clk)
    );

    jura_clock_gate u_w_word_gate (
        .clk         (clk),
        .enable      (advance && x_wen),
        .test_enable (scan_en),
        .gated_clk   (w_word_clk)
    );

    always_ff @(posedge w_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            w_active <= 1'b0;
            w_wen <= 1'b0;
            w_accumulate_select <= '0;
            w_dest <= '0;
            w_test <= 1'b0;
            w_test_value <= 1'b0;
            w_saturation_write <= 1'b0;
            w_saturated <= 1'b0;
        end else begin
            w_active <= x_active;
            w_wen <= x_wen;
            for (int e = 0; e < REG_ENTRIES; e++) begin
                w_accumulate_select[e] <= x_accumulate && x_dest[INDEX_BITS-1:0] == INDEX_BITS'(e);
            end
            w_dest <= x_dest;
            w_test <= x_test;
            w_test_value <= x_test_value;
            w_saturation_write <= x_saturation_write;
            w_saturated <= x_saturated;
        end
    end

    always_ff @(posedge w_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            w_word <= '0;
        end else if (x_dual) begin
            w_word <= {{5{x_product_sum[33]}}, x_product_sum, 1'b0};
        end else begin
            w_word <= x_word;
        end
    end

    // W: accumulate and write back
    logic [ACC_WIDTH-1:0] w_base;
    logic [ACC_WIDTH-1:0] w_result;
    logic private_write_enable;

    always_comb begin
        w_base = '0;
        for (int e = 0; e < REG_ENTRIES; e++) begin
            w_base = w_base | (private_entry[e] & {ACC_WIDTH{w_accumulate_select[e]}});
        end
    end

    assign w_result = w_base + w_word;
    assign private_write_enable = advance && w_wen && !w_dest[4];
    assign ring_write_enable = advance && w_wen && w_dest[4];
    assign ring_write_index = w_dest[INDEX_BITS-1:0];
    assign ring_write_data = w_result[DATA_WIDTH-1:0];

    jura_regbank #(
        .WIDTH       (ACC_WIDTH),
        .READ_PORTS  (2),
        .WRITE_PORTS (1)
    ) u_private (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_index   (private_read_index),
        .read_data    (private_read_data),
        .entry_data   (private_entry),
        .write_enable (private_write_enable),
        .write_index  (w_dest[INDEX_BITS-1:0]),
        .write_data   (w_result)
    );

    // W: flags
    assign test_flag_write = w_test;
    assign test_flag_index = w_dest[4:3];
    assign test_flag_value = w_test_value;
    assign saturation_flag_write = w_saturation_write;
    assign saturation_flag_value = w_saturated;

    // rnd16 then sat16, with the saturation flag in bit 16. The limits are
    // compared on the value itself, so that the rounding add is only 16 bits.
    function automatic logic [16:0] round_saturate16(input logic [ACC_WIDTH-1:0] value);
        if ($signed(value) >= $signed(40'sh00_7FFF_8000)) begin
            return {1'b1, 16'h7FFF};
        end
        if ($signed(value) < -$signed(40'sh00_8000_8000)) begin
            return {1'b1, 16'h8000};
        end
        return {1'b0, value[31:16] + 16'(value[15])};
    endfunction

endmodule
