// The kit's pad models drive their inout pad from inside, and its cell models clock through wires that only the
// timing checks of their specify blocks drive. Verilator supports neither, so the cells that the RTL instantiates
// are given here by their function.

module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    output wire pad,
    input  wire c2p
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (
    output wire pad,
    input  wire c2p
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// enable latch, open while CLK is low
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);
    logic enable_latched;

    always_latch begin
        if (!CLK) enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_tiehi (
    output wire L_HI
);
    assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
    output wire L_LO
);
    assign L_LO = 1'b0;
endmodule
