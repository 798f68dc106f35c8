module adm_revision_tie #(
    parameter logic [3:0] VALUE = 4'd0
) (
    output logic [3:0] value
);

    // Each bit has a kept tie cell of either value, one of them unloaded, so that a metal change flips the bit by
    // moving its load from one cell to the other.
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
        logic high;
        logic low;

        (* keep *)
        sg13g2_tiehi u_high (
            .L_HI(high)
        );

        (* keep *)
        sg13g2_tielo u_low (
            .L_LO(low)
        );

        assign value[bit_index] = VALUE[bit_index] ? high : low;
    end

endmodule
