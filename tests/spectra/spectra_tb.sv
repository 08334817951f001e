module spectra_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LIMIT = 65535;
    localparam int TUBE = 5;
    localparam int BIN = 20;

    logic        clk = 0;
    logic        rst_n = 0;
    logic        code_valid = 0;
    logic [3:0]  code_tube = 0;
    logic [7:0]  code = 0;
    logic        code_released;
    logic        clear_request = 0;
    logic [3:0]  clear_tube = 0;
    logic        clear_accept;
    logic        clear_pending;
    logic        bin_request = 0;
    logic [3:0]  bin_tube = 0;
    logic [6:0]  bin_index = 0;
    logic        bin_done;
    logic [15:0] bin_data;
    logic        busy;

    tdc_spectra dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (1'b0),
        .code_valid    (code_valid),
        .code_tube     (code_tube),
        .code          (code),
        .code_released (code_released),
        .clear_request (clear_request),
        .clear_tube    (clear_tube),
        .clear_accept  (clear_accept),
        .clear_pending (clear_pending),
        .bin_request   (bin_request),
        .bin_tube      (bin_tube),
        .bin_index     (bin_index),
        .bin_done      (bin_done),
        .bin_data      (bin_data),
        .busy          (busy)
    );

    int errors = 0;
    int expected[16][128];
    int credit = 4;

    always #3.2255 clk = ~clk;

    // the corrector's credit for the spectra queue, taken by the increment and returned at release
    always @(posedge clk) begin
        if (rst_n && code_released) credit++;
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("[%0.1f ns] ERROR %s", $realtime, message);
    endfunction

    function automatic int counted(int count);
        return (count >= LIMIT) ? LIMIT : count + 1;
    endfunction

    // least code of a bin, as in Interface, Spectra
    function automatic int code_of_bin(int bin);
        for (int value = 0; value < 254; value++) begin
            if ((value * 125) / 248 == bin) return value;
        end
        return -1;
    endfunction

    task automatic increment(int tube, int bin);
        while (credit == 0) @(posedge clk);
        credit--;
        code_valid <= 1;
        code_tube <= 4'(tube);
        code <= 8'(code_of_bin(bin));
        @(posedge clk);
        code_valid <= 0;
        expected[tube][bin] = counted(expected[tube][bin]);
    endtask

    task automatic settle();
        @(posedge clk);
        while (busy) @(posedge clk);
    endtask

    task automatic check_bin(int tube, int bin, string what);
        bin_request <= 1;
        bin_tube <= 4'(tube);
        bin_index <= 7'(bin);
        do @(posedge clk); while (!bin_done);
        bin_request <= 0;
        if (bin_data != 16'(expected[tube][bin])) begin
            fail($sformatf("%s: tube %0d bin %0d reads %0d, expected %0d", what, tube, bin, bin_data, expected[tube][bin]));
        end
        @(posedge clk);
    endtask

    task automatic clear(int tube);
        clear_request <= 1;
        clear_tube <= 4'(tube);
        do @(posedge clk); while (!clear_accept);
        clear_request <= 0;
        for (int bin = 0; bin < 128; bin++) expected[tube][bin] = 0;
        settle();
    endtask

    initial begin
        foreach (expected[tube, bin]) expected[tube][bin] = 0;
        #20;
        rst_n = 1;
        settle();
        check_bin(TUBE, BIN, "after reset");

        // the word of the bin also holds bins 21 to 23, and tube 4 shares its address in the other bank
        for (int n = 0; n < LIMIT - 3; n++) begin
            increment(TUBE, BIN);
            if (n % 20000 == 0) begin
                increment(TUBE, BIN + 1);
                increment(TUBE, BIN + 3);
                increment(TUBE - 1, BIN);
            end
        end
        settle();
        check_bin(TUBE, BIN, "three below the limit");

        for (int n = 0; n < 3; n++) increment(TUBE, BIN);
        settle();
        check_bin(TUBE, BIN, "at the limit");

        for (int n = 0; n < 40; n++) increment(TUBE, BIN);
        settle();
        check_bin(TUBE, BIN, "40 increments past the limit");
        check_bin(TUBE, BIN + 1, "beside a saturated bin");
        check_bin(TUBE, BIN + 2, "beside a saturated bin");
        check_bin(TUBE, BIN + 3, "beside a saturated bin");
        check_bin(TUBE - 1, BIN, "same address in the other bank");

        clear(TUBE);
        increment(TUBE, BIN);
        settle();
        check_bin(TUBE, BIN, "after a clear of the saturated bin");

        if (errors == 0) $display("SPECTRA PASS");
        else $display("SPECTRA FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
