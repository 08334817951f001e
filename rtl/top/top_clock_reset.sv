module top_clock_reset (
    input  logic clk_core_pad,
    input  logic spi_sck_pad,
    input  logic rst_n_pad,
    input  logic spi_cs_n_pad,
    input  logic test_mode,
    output logic clk_core,
    output logic clk_spi,
    output logic core_rst_n,
    output logic part_rst_n,
    output logic spi_rst_n,
    output logic spi_chip_rst_n
);

    logic core_sync_n;
    logic part_release_q;
    logic select_rst_n;
    logic pin_release_q;
    logic spi_window;
    logic spi_test_clk;

    assign clk_core = clk_core_pad;

    // test multiplexer on the spi root
    // The core clock reaches its test input only in test mode, through a gate of its own, so that the delay
    // that balances it there stands still in operation.
    clock_gate u_spi_test_gate (
        .clk         (clk_core_pad),
        .enable      (1'b0),
        .test_enable (test_mode),
        .gated_clk   (spi_test_clk)
    );

    clock_mux u_spi_mux (
        .clk0   (spi_sck_pad),
        .clk1   (spi_test_clk),
        .select (test_mode),
        .clk    (clk_spi)
    );

    // reset synchronizer
    sync_2ff u_core_sync (
        .clk   (clk_core),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (core_sync_n)
    );

    // the pin enters the reset at once and the synchronizer times only the release, so a reset
    // that is low from power-up holds before any clock edge has loaded the synchronizer
    assign core_rst_n = test_mode ? rst_n_pad : rst_n_pad & core_sync_n;

    // one flop drives all four partitions, so their coarse counters leave reset in the same cycle
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            part_release_q <= 1'b0;
        end else begin
            part_release_q <= 1'b1;
        end
    end

    assign part_rst_n = test_mode ? rst_n_pad : core_rst_n & part_release_q;

    // the spi slave has no clock in a chip reset, so its registers take the reset from a falling
    // edge alone, which a pin that is low from power-up never gives; the released pin therefore
    // lifts both slave resets until the next core edge, they fall again there, and they end with
    // the core reset one cycle later
    always_ff @(posedge clk_core or negedge rst_n_pad) begin
        if (!rst_n_pad) begin
            pin_release_q <= 1'b0;
        end else begin
            pin_release_q <= 1'b1;
        end
    end

    assign spi_window = rst_n_pad & ~pin_release_q;

    // the spi slave is held in reset while select is high; its release by the falling edge of
    // select is timed as recovery against spi_sck, which has no edge to clock a synchronizer
    assign select_rst_n = spi_window | (core_rst_n & ~spi_cs_n_pad);
    assign spi_rst_n = test_mode ? rst_n_pad : select_rst_n;
    assign spi_chip_rst_n = test_mode ? rst_n_pad : spi_window | core_rst_n;

endmodule
