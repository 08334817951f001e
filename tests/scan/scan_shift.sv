module scan_shift #(
    parameter int CHAINS = 4
) (
    output logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD_NS = 40.0;

    int length [CHAINS];
    int longest = 0;
    int seed = 1;

    // pattern: a walking one, a walking zero, then random bits
    function automatic bit pattern_bit(int chain, int position, int span, int random_seed);
        int segment = position / span;
        int offset = position % span;
        if (segment == 0) return offset == 0;
        if (segment == 1) return offset != 0;
        return scramble(random_seed * 65599 + chain * 100003 + position) >> 13;
    endfunction

    function automatic bit [31:0] scramble(bit [31:0] value);
        for (int round = 0; round < 3; round++) begin
            value ^= value << 13;
            value ^= value >> 17;
            value ^= value << 5;
        end
        return value;
    endfunction

    initial begin
        int span;
        int pattern_length;
        int cycles;
        int checked [CHAINS];
        int wrong [CHAINS];
        int first_wrong [CHAINS];
        bit failed;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $error("no length given for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
            checked[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
        end
        void'($value$plusargs("seed=%d", seed));

        failed = 0;
        span = longest + 2;
        pattern_length = 2 * span + 2 * longest;
        cycles = pattern_length + longest;
        $display("scan: %0d chains, longest %0d, pattern of %0d bits, %0d shift cycles at %0.0f ns",
                 CHAINS, longest, pattern_length, cycles, PERIOD_NS);

        // Data changes just after the falling edge and is compared a quarter period later. A chain
        // that starts with falling-edge flops then also takes exactly one cycle a flop.
        clk = 0;
        scan_in = '0;
        #(PERIOD_NS / 4.0);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            clk = 1;
            #(PERIOD_NS / 2.0);
            clk = 0;
            #(PERIOD_NS / 8.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = cycle < pattern_length ? pattern_bit(chain, cycle, span, seed) : 1'b0;
            end
            #(PERIOD_NS / 8.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int position = cycle - length[chain];
                if (position >= 0 && position < pattern_length) begin
                    checked[chain]++;
                    if (scan_out[chain] !== pattern_bit(chain, position, span, seed)) begin
                        wrong[chain]++;
                        if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
                    end
                end
            end
            #(PERIOD_NS / 4.0);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] != 0 || checked[chain] != pattern_length) failed = 1;
            $display("scan chain %0d: length %0d, %0d bits checked, %0d wrong%s", chain, length[chain],
                     checked[chain], wrong[chain],
                     first_wrong[chain] < 0 ? "" : $sformatf(", first in shift cycle %0d", first_wrong[chain]));
        end
        if (failed) begin
            $display("SCAN FAIL");
            $error("scan shift mismatch");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
