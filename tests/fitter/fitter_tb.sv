module fitter_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import ixora_model_pkg::WINDOW_CODES;
    import ixora_model_pkg::bin_of_code;
    import ixora_model_pkg::first_code;
    import ixora_model_pkg::codes_in_bin;

    // the steady drift spectrum, in half cycles from the window's start
    localparam real DRIFT_HC = 180.0;
    localparam real SMEAR_HC = 0.5;
    localparam real BACKGROUND = 0.03;
    localparam real SD_LIMIT_HC = 0.5;
    localparam logic [15:0] OFFSET = 16'd100;

    localparam logic [11:0] ADDRESS_T0 = 12'h100;
    localparam logic [11:0] ADDRESS_CLEAR = 12'h111;
    localparam logic [11:0] ADDRESS_OFFSET = 12'h112;

    logic        clk = 0;
    logic        rst_n = 0;
    logic        cal_enable = 0;
    logic [15:0] fit_min;
    logic        request;
    logic        write;
    logic [1:0]  part;
    logic [11:0] address;
    logic [15:0] write_data;
    logic        ack = 0;
    logic [15:0] read_data = 0;
    logic        busy;
    logic [15:0] fit_count;
    logic [5:0]  tube;

    top_fitter dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .cal_enable (cal_enable),
        .fit_min    (fit_min),
        .request    (request),
        .write      (write),
        .part       (part),
        .address    (address),
        .write_data (write_data),
        .ack        (ack),
        .read_data  (read_data),
        .busy       (busy),
        .fit_count  (fit_count),
        .tube       (tube)
    );

    int fit_tube = 37;
    int fits_wanted = 40;
    int seed = 1;
    real edge_hc = 40.75;
    int errors = 0;
    int counts[64][128];
    int expected_t0[64];
    bit t0_written[64];
    real t0_values[$];
    int clears;

    always #3.2255 clk = ~clk;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("[%0.1f ns] ERROR %s", $realtime, message);
    endfunction

    // xorshift64*, so that a seed gives the same spectra in every simulator
    bit [63:0] state;

    function automatic real uniform();
        bit [63:0] value;
        state ^= state >> 12;
        state ^= state << 25;
        state ^= state >> 27;
        value = state * 64'h2545_f491_4f6c_dd1d;
        return (real'(value[63:34]) + 1.0) / real'(1 << 30);
    endfunction

    // drift times fall from 1.3 to 0.7 of their start density over the drift, smeared by the resolution
    function automatic int draw_code();
        real t;
        if (uniform() < BACKGROUND) return int'($floor(uniform() * WINDOW_CODES)) % WINDOW_CODES;
        forever begin
            real x = uniform();
            if (uniform() * 1.3 < 1.3 - 0.6 * x) begin
                t = edge_hc + DRIFT_HC * x + SMEAR_HC * $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307 * uniform());
                if (t >= 0.0 && t < WINDOW_CODES) return int'($floor(t));
            end
        end
    endfunction

    // the fit of Interface, Fitter, on a spectrum that holds still through both passes
    function automatic int fit(int spectrum[128], int tube_offset);
        int weighted[128];
        int plateau = 0;
        int edge_bin = -1;
        int step = 0;
        for (int bin = 0; bin < 128; bin++) begin
            weighted[bin] = (codes_in_bin(bin) == 1) ? 2 * spectrum[bin] : spectrum[bin];
            if (weighted[bin] > plateau) plateau = weighted[bin];
        end
        for (int bin = 0; bin < 128 && edge_bin < 0; bin++) begin
            if (2 * weighted[bin] >= plateau) edge_bin = bin;
        end
        if (codes_in_bin(edge_bin) == 2 && edge_bin > 0) begin
            if (2 * (plateau / 2 - weighted[edge_bin - 1]) >= weighted[edge_bin] - weighted[edge_bin - 1]) step = 1;
        end
        return tube_offset + first_code(edge_bin) + step;
    endfunction

    function automatic void fill(int chip_tube);
        for (int bin = 0; bin < 128; bin++) counts[chip_tube][bin] = 0;
        for (int n = 0; n < fit_min; n++) counts[chip_tube][bin_of_code(draw_code())]++;
        expected_t0[chip_tube] = fit(counts[chip_tube], OFFSET);
        t0_written[chip_tube] = 0;
    endfunction

    // register partner: one access at a time, acknowledged two cycles after it is seen, and a request in
    // the cycle after an acknowledge taken as the next access
    int wait_cycles = -1;
    always @(posedge clk) begin
        int chip_tube;
        chip_tube = tube;
        ack <= 0;
        if (!rst_n) begin
            wait_cycles = -1;
        end else if (wait_cycles > 0) begin
            wait_cycles--;
        end else if (wait_cycles == 0) begin
            wait_cycles = -1;
            ack <= 1;
            if (part != tube[5:4]) fail($sformatf("access to partition %0d while at tube %0d", part, tube));
            if (!write && address == ADDRESS_OFFSET) begin
                read_data <= OFFSET;
                if (chip_tube == fit_tube) fill(chip_tube);
            end else if (!write && address[11] && address[10:7] == tube[3:0]) begin
                read_data <= 16'(counts[chip_tube][address[6:0]]);
            end else if (write && address == (ADDRESS_T0 | 12'(tube[3:0]))) begin
                if (chip_tube != fit_tube) begin
                    fail($sformatf("t0 written on tube %0d, whose spectrum is empty", chip_tube));
                end else if (write_data != 16'(expected_t0[chip_tube])) begin
                    fail($sformatf("tube %0d: t0 %0d written, the spectrum gives %0d", chip_tube, write_data, expected_t0[chip_tube]));
                end
                t0_written[chip_tube] = 1;
                t0_values.push_back(real'(write_data));
            end else if (write && address == ADDRESS_CLEAR && write_data == 16'(tube[3:0])) begin
                if (!t0_written[chip_tube]) fail($sformatf("clear of tube %0d without a t0 write", chip_tube));
                for (int bin = 0; bin < 128; bin++) counts[chip_tube][bin] = 0;
                t0_written[chip_tube] = 0;
                clears++;
            end else begin
                fail($sformatf("access to partition %0d address %03h, write %0d", part, address, write));
            end
        end else if (request && !ack) begin
            wait_cycles = 1;
        end
    end

    initial begin
        real sum;
        real squares;
        real mean;
        real sd;
        int fits;
        fit_min = 16'd16384;
        if ($value$plusargs("fit_min=%d", fit_min)) ;
        if ($value$plusargs("fits=%d", fits_wanted)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("edge_hc=%f", edge_hc)) ;
        state = 64'h9e37_79b9_7f4a_7c15 * 64'(seed + 1);
        foreach (counts[t, b]) counts[t][b] = 0;
        $display("fitter: FIT_MIN %0d, %0d fits of tube %0d, edge at %0.2f, seed %0d", fit_min, fits_wanted, fit_tube, edge_hc, seed);

        #20;
        rst_n = 1;
        @(posedge clk);
        cal_enable = 1;
        fork
            wait (t0_values.size() >= fits_wanted && clears >= fits_wanted);
            begin
                #(fits_wanted * 400000.0);
                fail("watchdog: the fits did not come");
            end
        join_any
        repeat (4) @(posedge clk);

        fits = t0_values.size();
        sum = 0.0;
        squares = 0.0;
        foreach (t0_values[i]) sum += t0_values[i];
        mean = sum / fits;
        foreach (t0_values[i]) squares += (t0_values[i] - mean) ** 2;
        sd = (fits > 1) ? $sqrt(squares / (fits - 1)) : 0.0;
        $display("FIGURE fitter_fits %0d", fits);
        $display("FIGURE fitter_t0_mean_hc %0.3f", mean);
        $display("FIGURE fitter_t0_sd_hc %0.3f", sd);
        if (fit_count != 16'(fits)) fail($sformatf("FIT_COUNT %0d after %0d fits", fit_count, fits));
        if (sd > SD_LIMIT_HC) fail($sformatf("t0 standard deviation %0.3f half cycles over %0d fits, limit %0.1f", sd, fits, SD_LIMIT_HC));
        if (errors == 0) $display("FITTER PASS");
        else $display("FITTER FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
