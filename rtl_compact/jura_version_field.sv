// Version field of the ID register (ID bits 15:8), in the base layers as constant cells.
// Each bit has a tie-high and a tie-low cell side by side and is wired to one of them,
// so that a change in metal alone can set any version: it moves the bit's wire to the
// other cell of its pair. The cells are kept through synthesis by name (u_high, u_low),
// as the clock gates are, and neither may be merged with another bit's.
module jura_version_field #(
    parameter logic [7:0] VALUE = 8'h00
) (
    output logic [7:0] version
);

    for (genvar b = 0; b < 8; b++) begin : g_bit
        logic high;
        logic low;

        sg13g2_tiehi u_high (
            .L_HI (high)
        );

        sg13g2_tielo u_low (
            .L_LO (low)
        );

        assign version[b] = VALUE[b] ? high : low;
    end

endmodule
