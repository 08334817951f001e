module tdc_control (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              reg_req_i,
    input  logic              reg_we_i,
    input  logic [11:0]       reg_addr_i,
    input  logic [15:0]       reg_wdata_i,
    output logic              reg_ack_o,
    output logic [15:0]       reg_rdata_o,
    input  logic              epoch,
    input  logic              running,
    input  logic              quiet,
    input  logic [15:0]       unmatched,
    input  logic [15:0][15:0] dropped,
    output logic              flush,
    output logic [15:0][15:0] t0,
    output logic [15:0]       offset,
    output logic              walk_request,
    output logic              walk_write,
    output logic [7:0]        walk_address,
    output logic [15:0]       walk_write_data,
    input  logic              walk_done,
    input  logic [15:0]       walk_read_data,
    output logic              clear_request,
    output logic [3:0]        clear_tube,
    input  logic              clear_accept,
    input  logic              clear_pending,
    output logic              bin_request,
    output logic [3:0]        bin_tube,
    output logic [6:0]        bin_index,
    input  logic              bin_done,
    input  logic [15:0]       bin_data,
    output logic              busy,
    output logic [15:0]       tube_mask,
    output logic [15:0]       realign
);

    logic        request;
    logic        write;
    logic [11:0] address;
    logic [15:0] data;
    logic        start;
    logic        done;
    logic        ack;
    logic [15:0] read_data;
    logic [1:0]  flush_count;

    logic        is_walk;
    logic        is_t0;
    logic        is_command;
    logic        is_clear;
    logic        is_offset;
    logic        is_status;
    logic        is_unmatched;
    logic        is_dropped;
    logic        is_bin;
    logic        is_mask;
    logic        mask_write;
    logic [15:0] value;

    // request capture; a request waits while the partition reset lasts
    assign start = reg_req_i & ~request & ~ack & ~flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            write <= 1'b0;
            address <= 12'd0;
            data <= 16'd0;
        end else if (start) begin
            request <= 1'b1;
            write <= reg_we_i;
            address <= reg_addr_i;
            data <= reg_wdata_i;
        end else if (done) begin
            request <= 1'b0;
        end
    end

    // decode
    assign is_walk = address[11:8] == 4'h0;
    assign is_t0 = address[11:4] == 8'h10;
    assign is_command = address == 12'h110;
    assign is_clear = address == 12'h111;
    assign is_offset = address == 12'h112;
    assign is_status = address == 12'h113;
    assign is_unmatched = address == 12'h114;
    assign is_dropped = address[11:4] == 8'h12;
    assign is_bin = address[11];
    assign is_mask = address == 12'h115;

    assign walk_request = request & is_walk;
    assign walk_write = write;
    assign walk_address = address[7:0];
    assign walk_write_data = data;

    assign clear_request = request & is_clear & write;
    assign clear_tube = data[3:0];

    assign bin_request = request & is_bin & ~write;
    assign bin_tube = address[10:7];
    assign bin_index = address[6:0];

    always_comb begin
        if (is_walk) begin
            done = request & walk_done;
        end else if (clear_request) begin
            done = clear_accept;
        end else if (bin_request) begin
            done = bin_done;
        end else begin
            done = request;
        end
    end

    // read data
    always_comb begin
        value = 16'd0;
        if (is_walk) begin
            value = walk_read_data;
        end
        if (is_t0) begin
            value = t0[address[3:0]];
        end
        if (is_clear) begin
            value = {15'd0, clear_pending};
        end
        if (is_offset) begin
            value = offset;
        end
        if (is_status) begin
            value = {13'd0, running, quiet, epoch};
        end
        if (is_unmatched) begin
            value = unmatched;
        end
        if (is_dropped) begin
            value = dropped[address[3:0]];
        end
        if (is_bin) begin
            value = bin_data;
        end
        if (is_mask) begin
            value = tube_mask;
        end
    end

    assign read_data = write ? 16'd0 : value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
            reg_rdata_o <= 16'd0;
        end else begin
            ack <= done;
            if (done) begin
                reg_rdata_o <= read_data;
            end
        end
    end

    assign reg_ack_o = ack;

    // writable registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t0 <= '0;
            offset <= 16'd0;
        end else if (done && write) begin
            if (is_t0) begin
                t0[address[3:0]] <= data;
            end
            if (is_offset) begin
                offset <= data;
            end
        end
    end

    // tube mask, kept by the partition reset like t0
    // A write realigns the edge flops of every tube that is masked before or after it, in the cycle after the
    // mask changes. The realign bits come from flops, so that the register decode does not reach capture's
    // gate enables in the same cycle.
    assign mask_write = request & write & is_mask;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tube_mask <= 16'd0;
            realign <= 16'd0;
        end else begin
            realign <= {16{mask_write}} & (tube_mask | data);
            if (mask_write) begin
                tube_mask <= data;
            end
        end
    end

    // partition reset, four cycles from the acknowledge of the command
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush <= 1'b0;
            flush_count <= 2'd0;
        end else if (done && write && is_command && data[0]) begin
            flush <= 1'b1;
            flush_count <= 2'd3;
        end else if (flush_count != 2'd0) begin
            flush_count <= flush_count - 2'd1;
        end else begin
            flush <= 1'b0;
        end
    end

    assign busy = request | ack | flush;

endmodule
