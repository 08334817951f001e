// behavioural models of the kit cells that the RTL instantiates, for the project's own simulations;
// the kit's own models use primitives that the simulators here do not read

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_mux2_2 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

    assign X = S ? A1 : A0;

endmodule

// pad models with directed pins; the kit's pads declare the bond pad inout, which the simulators here reject on a chip input
module sg13g2_IOPadIn (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    input  wire pad,
    output wire p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    output wire pad,
    input  wire c2p
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadOut30mA (
    inout  wire iovdd,
    inout  wire iovss,
    inout  wire vdd,
    inout  wire vss,
    output wire pad,
    input  wire c2p
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadVdd (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule

module sg13g2_IOPadVss (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule

module sg13g2_IOPadIOVdd (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule

module sg13g2_IOPadIOVss (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss
);
endmodule
