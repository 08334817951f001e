module top_readout_fifo (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        link_clk,
    input  logic        link_rst_n,
    input  logic        test_mode,
    input  logic        offered,
    input  logic        write_valid,
    input  logic [31:0] write_data,
    output logic        space_ok,
    output logic        empty,
    output logic        full,
    output logic        word_available,
    input  logic        fetch,
    output logic        read_valid,
    output logic [31:0] read_data,
    input  logic        commit
);

    logic        write_clk;
    logic [9:0]  write_pointer_q;
    logic [9:0]  write_pointer_next;
    logic [9:0]  write_gray_q;
    logic [9:0]  commit_gray_sync;
    logic [9:0]  commit_binary;
    logic [9:0]  commit_binary_q;
    logic [9:0]  used_q;

    logic        read_clk;
    logic [9:0]  fetch_pointer_q;
    logic [9:0]  fetch_gray_q;
    logic [9:0]  commit_pointer_q;
    logic [9:0]  commit_gray_q;
    logic [9:0]  write_gray_sync;
    logic        fetch_pending_q;
    logic        read_valid_q;
    logic        bank_q;
    logic [31:0] bank_data [2];

    // write side
    clock_gate u_write_gate (
        .clk         (core_clk),
        .enable      (!core_rst_n | write_valid | offered),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    assign write_pointer_next = write_pointer_q + 10'(write_valid);

    always_comb begin
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            commit_binary[bit_index] = ^(commit_gray_sync >> bit_index);
        end
    end

    // used counts the word written at this edge, so it stays exact once the gate closes
    always_ff @(posedge write_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer_q <= 10'd0;
            write_gray_q <= 10'd0;
            commit_binary_q <= 10'd0;
            used_q <= 10'd0;
        end else begin
            write_pointer_q <= write_pointer_next;
            write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
            commit_binary_q <= commit_binary;
            used_q <= write_pointer_next - commit_binary_q;
        end
    end

    // three words can be in flight between the merge's grant and this count
    assign space_ok = used_q <= 10'd509;

    assign empty = write_gray_q == commit_gray_sync;
    assign full = write_gray_q == {~commit_gray_sync[9:8], commit_gray_sync[7:0]};

    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_commit_sync
        sync_2ff u_sync (
            .clk   (core_clk),
            .rst_n (core_rst_n),
            .d     (commit_gray_q[bit_index]),
            .q     (commit_gray_sync[bit_index])
        );
    end

    // storage, banked by pointer bit 8
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        sram_2p_256x32 u_sram (
            .write_clk     (write_clk),
            .write_enable  (write_valid & (write_pointer_q[8] == 1'(bank))),
            .write_address (write_pointer_q[7:0]),
            .write_data    (write_data),
            .read_clk      (read_clk),
            .read_enable   (fetch & (fetch_pointer_q[8] == 1'(bank))),
            .read_address  (fetch_pointer_q[7:0]),
            .read_data     (bank_data[bank])
        );
    end

    // read side
    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_write_sync
        sync_2ff u_sync (
            .clk   (link_clk),
            .rst_n (link_rst_n),
            .d     (write_gray_q[bit_index]),
            .q     (write_gray_sync[bit_index])
        );
    end

    assign word_available = fetch_gray_q != write_gray_sync;

    clock_gate u_read_gate (
        .clk         (link_clk),
        .enable      (!link_rst_n | fetch | fetch_pending_q | read_valid_q | commit),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    // the fetch pointer runs ahead; only the commit pointer frees space for the writer
    always_ff @(posedge read_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            fetch_pointer_q <= 10'd0;
            fetch_gray_q <= 10'd0;
            commit_pointer_q <= 10'd0;
            commit_gray_q <= 10'd0;
            fetch_pending_q <= 1'b0;
            read_valid_q <= 1'b0;
            bank_q <= 1'b0;
        end else begin
            fetch_pending_q <= fetch;
            read_valid_q <= fetch_pending_q;
            if (fetch) begin
                fetch_pointer_q <= fetch_pointer_q + 10'd1;
                fetch_gray_q <= (fetch_pointer_q + 10'd1) ^ ((fetch_pointer_q + 10'd1) >> 1);
                bank_q <= fetch_pointer_q[8];
            end
            if (commit) begin
                commit_pointer_q <= commit_pointer_q + 10'd1;
                commit_gray_q <= (commit_pointer_q + 10'd1) ^ ((commit_pointer_q + 10'd1) >> 1);
            end
        end
    end

    assign read_valid = read_valid_q;
    assign read_data = bank_q ? bank_data[1] : bank_data[0];

    assert property (@(posedge write_clk) disable iff (!core_rst_n) write_valid |-> !full);
    assert property (@(posedge write_clk) disable iff (!core_rst_n) used_q <= 10'd512);
    assert property (@(posedge read_clk) disable iff (!link_rst_n) fetch |-> word_available);
    assert property (@(posedge read_clk) disable iff (!link_rst_n) commit |-> (commit_pointer_q != fetch_pointer_q));

endmodule
