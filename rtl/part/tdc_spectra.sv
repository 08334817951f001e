module tdc_spectra (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        code_valid,
    input  logic [3:0]  code_tube,
    input  logic [7:0]  code,
    output logic        code_released,
    input  logic        clear_request,
    input  logic [3:0]  clear_tube,
    output logic        clear_accept,
    output logic        clear_pending,
    input  logic        bin_request,
    input  logic [3:0]  bin_tube,
    input  logic [6:0]  bin_index,
    output logic        bin_done,
    output logic [15:0] bin_data,
    output logic        busy
);

    localparam int CODE_SLOTS = 12;
    localparam logic [1:0] KIND_COUNT = 2'd0;
    localparam logic [1:0] KIND_CLEAR = 2'd1;
    localparam logic [1:0] KIND_READ = 2'd2;

    logic        queue_valid [CODE_SLOTS];
    logic [3:0]  queue_tube [CODE_SLOTS];
    logic [7:0]  queue_code [CODE_SLOTS];
    logic [3:0]  write_index;
    logic [3:0]  read_index;
    logic [4:0]  used;

    logic        phase;
    logic        both_busy;
    logic        issue_clear;
    logic        issue_read;
    logic        issue_queue;
    logic        read_issued;
    logic        clear_bank;
    logic        clear_all;
    logic [7:0]  clear_word;
    logic        clear_last;
    logic        head_in_range;
    logic        head_valid;
    logic [3:0]  head_tube;
    logic [7:0]  head_code;
    logic [6:0]  head_bin;

    logic        s1_valid;
    logic        s1_both;
    logic [1:0]  s1_kind;
    logic        s1_bank;
    logic [7:0]  s1_address;
    logic [1:0]  s1_lane;
    logic        s2_valid;
    logic        s2_both;
    logic [1:0]  s2_kind;
    logic        s2_bank;
    logic [7:0]  s2_address;
    logic [1:0]  s2_lane;
    logic        s3_valid;
    logic        s3_both;
    logic [1:0]  s3_kind;
    logic        s3_bank;
    logic [7:0]  s3_address;
    logic [1:0]  s3_lane;
    logic        s3_write;
    logic [1:0]  s3_bank_write;
    logic [1:0]  bank_write;
    logic [1:0]  bypass_valid;
    logic [1:0]  bypass_whole;
    logic [7:0]  bypass_address [2];
    logic [1:0]  bypass_lane [2];
    logic [15:0] bypass_count [2];
    logic        bypass_hit;

    logic [63:0] bank_data [2];
    logic [15:0] s3_read;
    logic [15:0] s3_count;
    logic [15:0] s3_next;

    // spectra queue
    // The pointers never pass the last slot, but a read past it is given as an empty slot, so that the logic is
    // defined in every state and the netlist can be proved against it from any start.
    assign head_in_range = read_index < 4'(CODE_SLOTS);
    assign head_valid = head_in_range && queue_valid[read_index];
    assign head_tube = head_in_range ? queue_tube[read_index] : 4'd0;
    assign head_code = head_in_range ? queue_code[read_index] : 8'd0;
    assign code_released = issue_queue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 4'd0;
            read_index <= 4'd0;
            used <= 5'd0;
        end else if (flush) begin
            write_index <= 4'd0;
            read_index <= 4'd0;
            used <= 5'd0;
        end else begin
            if (code_valid) begin
                write_index <= (write_index == 4'(CODE_SLOTS - 1)) ? 4'd0 : write_index + 4'd1;
            end
            if (issue_queue) begin
                read_index <= (read_index == 4'(CODE_SLOTS - 1)) ? 4'd0 : read_index + 4'd1;
            end
            used <= used + 5'(code_valid) - 5'(issue_queue);
        end
    end

    // a clear command drops the queued counts of its tube
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < CODE_SLOTS; i++) begin
                queue_valid[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < CODE_SLOTS; i++) begin
                if (code_valid && write_index == 4'(i)) begin
                    queue_valid[i] <= 1'b1;
                end else if (clear_accept && queue_tube[i] == clear_tube) begin
                    queue_valid[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < CODE_SLOTS; i++) begin
            if (code_valid && write_index == 4'(i)) begin
                queue_tube[i] <= code_tube;
                queue_code[i] <= code;
            end
        end
    end

    // bin of a code, exact for every code below 254
    assign head_bin = head_code[7:1] + 7'(head_code[0] ? head_code >= 8'd124 : head_code >= 8'd248);

    // issue
    // Each bank takes an access every second cycle, bank 0 in the cycles with phase low and bank 1 in the others,
    // so that its read and its write stage never meet. A clear of both banks writes bank 1 in the cycles of its
    // reads, so nothing else starts until those writes are past the read stage. A count dropped by a clear
    // leaves the queue in any cycle.
    assign both_busy = s1_both | s2_both | s3_both;
    assign issue_clear = clear_pending & (phase == clear_bank);
    assign issue_read = ~clear_pending & ~both_busy & bin_request & ~read_issued & (phase == bin_tube[0]);
    assign issue_queue = ~clear_pending & ~issue_read & (used != 5'd0) & ~flush
        & (~head_valid | (~both_busy & (phase == head_tube[0])));
    assign clear_accept = clear_request & ~clear_pending;
    assign clear_last = clear_all ? clear_word == 8'd255 : clear_word[4:0] == 5'd31;

    // the chip reset clears both banks whole, so that every bin reads 0 after it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
            clear_pending <= 1'b1;
            clear_all <= 1'b1;
            clear_bank <= 1'b0;
            clear_word <= 8'd0;
            read_issued <= 1'b0;
        end else begin
            phase <= ~phase;
            if (clear_accept) begin
                clear_pending <= 1'b1;
                clear_bank <= clear_tube[0];
                clear_word <= {clear_tube[3:1], 5'd0};
            end else if (issue_clear) begin
                clear_word <= clear_word + 8'd1;
                if (clear_last) begin
                    clear_pending <= 1'b0;
                    clear_all <= 1'b0;
                end
            end
            if (issue_read) begin
                read_issued <= 1'b1;
            end else if (bin_done) begin
                read_issued <= 1'b0;
            end
        end
    end

    // read, wait, modify, write
    assign s3_write = s3_valid && s3_kind != KIND_READ;
    // the banks that the write in the third stage reaches
    for (genvar b = 0; b < 2; b++) begin : g_write
        assign s3_bank_write[b] = s3_write && (s3_both || s3_bank == 1'(b));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s1_both <= 1'b0;
            s2_both <= 1'b0;
            s3_both <= 1'b0;
            bank_write <= 2'd0;
            bypass_valid <= 2'd0;
        end else begin
            s1_valid <= issue_clear | issue_read | (issue_queue & head_valid);
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s1_both <= issue_clear & clear_all;
            s2_both <= s1_both;
            s3_both <= s2_both;
            bank_write <= s3_bank_write;
            for (int b = 0; b < 2; b++) begin
                if (s3_bank_write[b]) begin
                    bypass_valid[b] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue_clear) begin
            s1_kind <= KIND_CLEAR;
            s1_bank <= clear_bank;
            s1_address <= clear_word;
            s1_lane <= 2'd0;
        end else if (issue_read) begin
            s1_kind <= KIND_READ;
            s1_bank <= bin_tube[0];
            s1_address <= {bin_tube[3:1], bin_index[6:2]};
            s1_lane <= bin_index[1:0];
        end else begin
            s1_kind <= KIND_COUNT;
            s1_bank <= head_tube[0];
            s1_address <= {head_tube[3:1], head_bin[6:2]};
            s1_lane <= head_bin[1:0];
        end
        s2_kind <= s1_kind;
        s2_bank <= s1_bank;
        s2_address <= s1_address;
        s2_lane <= s1_lane;
        s3_kind <= s2_kind;
        s3_bank <= s2_bank;
        s3_address <= s2_address;
        s3_lane <= s2_lane;
    end

    // An increment writes its own bin alone, under the macro's bit mask, and a clear the whole word. The last
    // write to a bank stands in for a read of the same bin that came before it, and is held until the bank's
    // next write, which also drives the macro from it.
    always_comb begin
        case (s3_lane)
            2'd0: s3_read = bank_data[s3_bank][15:0];
            2'd1: s3_read = bank_data[s3_bank][31:16];
            2'd2: s3_read = bank_data[s3_bank][47:32];
            default: s3_read = bank_data[s3_bank][63:48];
        endcase
        bypass_hit = bypass_valid[s3_bank] && bypass_address[s3_bank] == s3_address
            && (bypass_whole[s3_bank] || bypass_lane[s3_bank] == s3_lane);
        if (bypass_hit) begin
            s3_count = bypass_whole[s3_bank] ? 16'd0 : bypass_count[s3_bank];
        end else begin
            s3_count = s3_read;
        end
        s3_next = (s3_count == 16'hffff) ? s3_count : s3_count + 16'd1;
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (s3_bank_write[b]) begin
                bypass_whole[b] <= s3_kind == KIND_CLEAR;
                bypass_address[b] <= s3_address;
                bypass_lane[b] <= s3_lane;
                bypass_count[b] <= s3_next;
            end
        end
    end

    assign bin_done = s3_valid && s3_kind == KIND_READ;
    assign bin_data = s3_count;

    // banks by tube parity
    for (genvar b = 0; b < 2; b++) begin : g_bank
        sram_256x64 u_bank (
            .clk        (clk),
            .enable     ((s1_valid && s1_bank == 1'(b)) || bank_write[b]),
            .write      (bank_write[b]),
            .address    (bank_write[b] ? bypass_address[b] : s1_address),
            .write_data (bypass_whole[b] ? 64'd0 : {4{bypass_count[b]}}),
            .write_mask (bypass_whole[b] ? 64'hffff_ffff_ffff_ffff : 64'hffff << (16 * bypass_lane[b])),
            .read_data  (bank_data[b])
        );
    end

    assign busy = (used != 5'd0) | clear_pending | s1_valid | s2_valid | s3_valid | (bank_write != 2'd0);

endmodule
