module adm_revision_tie #(
    parameter logic [3:0] VALUE = 4'd0
) (
    output logic [3:0] value
);

    // one kept tie cell a bit, so that synthesis leaves the cells for a metal change to rewire
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
        if (VALUE[bit_index]) begin : g_high
            (* keep *)
            sg13g2_tiehi u_tie (
                .L_HI(value[bit_index])
            );
        end else begin : g_low
            (* keep *)
            sg13g2_tielo u_tie (
                .L_LO(value[bit_index])
            );
        end
    end

endmodule
