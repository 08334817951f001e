module top_reg_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        spi_request,
    input  logic        spi_write,
    input  logic [11:0] spi_address,
    input  logic [15:0] spi_write_data,
    output logic        spi_done,
    input  logic        fit_request,
    input  logic        fit_write,
    input  logic [11:0] fit_address,
    input  logic [15:0] fit_write_data,
    output logic        fit_done,
    output logic [15:0] read_data,
    output logic        reg_req,
    output logic        reg_we,
    output logic [11:0] reg_addr,
    output logic [15:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [15:0] reg_rdata
);

    logic busy_q;
    logic owner_fit_q;
    logic spi_done_q;
    logic fit_done_q;
    logic take_spi;
    logic take_fit;

    // a request is masked in the cycle of its done pulse, before its owner has seen it
    assign take_spi = !busy_q & spi_request & !spi_done_q;
    assign take_fit = !busy_q & fit_request & !fit_done_q & !take_spi;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            owner_fit_q <= 1'b0;
            spi_done_q <= 1'b0;
            fit_done_q <= 1'b0;
            reg_we <= 1'b0;
            reg_addr <= 12'd0;
            reg_wdata <= 16'd0;
        end else begin
            spi_done_q <= 1'b0;
            fit_done_q <= 1'b0;
            if (take_spi | take_fit) begin
                busy_q <= 1'b1;
                owner_fit_q <= take_fit;
            end else if (busy_q & reg_ack) begin
                busy_q <= 1'b0;
                spi_done_q <= !owner_fit_q;
                fit_done_q <= owner_fit_q;
            end
            if (take_spi) begin
                reg_we <= spi_write;
                reg_addr <= spi_address;
                reg_wdata <= spi_write_data;
            end else if (take_fit) begin
                reg_we <= fit_write;
                reg_addr <= fit_address;
                reg_wdata <= fit_write_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (busy_q & reg_ack) begin
            read_data <= reg_rdata;
        end
    end

    assign reg_req = busy_q;
    assign spi_done = spi_done_q;
    assign fit_done = fit_done_q;

    assert property (@(posedge clk) disable iff (!rst_n) reg_ack |-> busy_q);

endmodule
