// Memory enable rules at the pins of each SRAM macro, for RTL runs only
module jura_memory_check #(
    parameter bit COEFFICIENT = 1'b0
) (
    input logic clk,
    input logic enable,
    input logic write,
    input logic read
);

    timeunit 1ns;
    timeprecision 1ps;

    // Reset edges are counted here, on the macro clock, so that the window
    // does not race the bench's own count at the same edge.
    int   low_edges = 0;
    int   high_edges = 0;
    int   last_low_run = 0;
    logic reset_seen = 1'b0;
    int   bank = -1;

    // The bind reaches every macro of a kind alike, so the bank number comes
    // from the instance path, g_bank[k] in RTL and netlist alike.
    function automatic int bank_from_path(string path);
        for (int i = 0; i + 8 < path.len(); i++) begin
            if (path.substr(i, i + 6) == "g_bank[" && path[i + 8] == "]" && path[i + 7] >= "0" && path[i + 7] <= "9") begin
                return path[i + 7] - "0";
            end
        end
        return -1;
    endfunction

    initial begin
        jura_tb.memory_monitor_bound = 1'b1;
        bank = bank_from_path($sformatf("%m"));
        if (bank < 0 || bank >= (COEFFICIENT ? jura_tb.COEFFICIENT_BANKS : jura_tb.DATA_BANKS)) begin
            jura_tb.fail($sformatf("%m: memory monitor finds no bank number in its path"));
        end
    end

    always @(posedge clk) begin
        logic reset_window;

        if (jura_tb.rst_n !== 1'b1) begin
            low_edges++;
            high_edges = 0;
            if (low_edges >= 4) reset_seen = 1'b1;
        end else begin
            if (low_edges > 0) last_low_run = low_edges;
            low_edges = 0;
            high_edges++;
        end

        // One edge of margin on each side of the window covers an rst_n edge
        // that falls on a clock edge.
        reset_window = low_edges >= 4 || (high_edges >= 1 && high_edges <= 2 && last_low_run >= 4);

        if (reset_seen) begin
            if ($isunknown(enable)) begin
                jura_tb.fail($sformatf("%m: memory enable unknown"));
            end else if (enable && reset_window) begin
                jura_tb.fail($sformatf("%m: memory enabled while the core reset holds the memories off"));
            end else if (enable && ($isunknown({write, read}) || read === write)) begin
                jura_tb.fail($sformatf("%m: enabled cycle with write %b and read %b, not exactly one of them", write, read));
            end

            if (enable === 1'b1 && bank >= 0) begin
                if (COEFFICIENT) begin
                    jura_tb.coefficient_enables[bank]++;
                end else begin
                    jura_tb.data_enables[bank]++;
                end
            end
        end
    end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist jura_memory_check #(
    .COEFFICIENT (1'b0)
) u_memory_check (
    .clk    (A_CLK),
    .enable (A_MEN),
    .write  (A_WEN),
    .read   (A_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist jura_memory_check #(
    .COEFFICIENT (1'b1)
) u_memory_check (
    .clk    (A_CLK),
    .enable (A_MEN),
    .write  (A_WEN),
    .read   (A_REN)
);
