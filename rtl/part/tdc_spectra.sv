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

    localparam int CODE_SLOTS = 4;
    localparam logic [1:0] KIND_COUNT = 2'd0;
    localparam logic [1:0] KIND_CLEAR = 2'd1;
    localparam logic [1:0] KIND_READ = 2'd2;

    logic        queue_valid [CODE_SLOTS];
    logic [3:0]  queue_tube [CODE_SLOTS];
    logic [7:0]  queue_code [CODE_SLOTS];
    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic [2:0]  used;

    logic        phase;
    logic        issue_clear;
    logic        issue_read;
    logic        issue_queue;
    logic        read_issued;
    logic        clear_bank;
    logic        clear_all;
    logic [7:0]  clear_word;
    logic        clear_last;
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
    logic        s4_write;
    logic        s4_both;
    logic        s4_bank;
    logic [7:0]  s4_address;
    logic [63:0] s4_word;
    logic        written;

    logic [63:0] bank_data [2];
    logic [63:0] s3_base;
    logic [15:0] s3_count;
    logic [15:0] s3_next;
    logic [63:0] s3_word;

    // spectra queue
    assign head_valid = queue_valid[read_index];
    assign head_tube = queue_tube[read_index];
    assign head_code = queue_code[read_index];
    assign code_released = issue_queue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 2'd0;
            read_index <= 2'd0;
            used <= 3'd0;
        end else if (flush) begin
            write_index <= 2'd0;
            read_index <= 2'd0;
            used <= 3'd0;
        end else begin
            if (code_valid) begin
                write_index <= write_index + 2'd1;
            end
            if (issue_queue) begin
                read_index <= read_index + 2'd1;
            end
            used <= used + 3'(code_valid) - 3'(issue_queue);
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
                if (code_valid && write_index == 2'(i)) begin
                    queue_valid[i] <= 1'b1;
                end else if (clear_accept && queue_tube[i] == clear_tube) begin
                    queue_valid[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (code_valid) begin
            queue_tube[write_index] <= code_tube;
            queue_code[write_index] <= code;
        end
    end

    // bin of a code, exact for every code below 254
    assign head_bin = head_code[7:1] + 7'(head_code[0] ? head_code >= 8'd124 : head_code >= 8'd248);

    // issue, every second cycle, so that reads and writes of the pipeline never meet
    assign issue_clear = ~phase & clear_pending;
    assign issue_read = ~phase & ~clear_pending & bin_request & ~read_issued;
    assign issue_queue = ~phase & ~clear_pending & ~issue_read & (used != 3'd0) & ~flush;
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
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_write <= 1'b0;
            written <= 1'b0;
        end else begin
            s1_valid <= issue_clear | issue_read | (issue_queue & head_valid);
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_write <= s3_valid && s3_kind != KIND_READ;
            if (s3_valid && s3_kind != KIND_READ) begin
                written <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        s1_both <= issue_clear & clear_all;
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
        s2_both <= s1_both;
        s2_kind <= s1_kind;
        s2_bank <= s1_bank;
        s2_address <= s1_address;
        s2_lane <= s1_lane;
        s3_both <= s2_both;
        s3_kind <= s2_kind;
        s3_bank <= s2_bank;
        s3_address <= s2_address;
        s3_lane <= s2_lane;
    end

    // the last written word stands in for a read that came before its write
    always_comb begin
        if (written && (s4_both || s4_bank == s3_bank) && s4_address == s3_address) begin
            s3_base = s4_word;
        end else begin
            s3_base = bank_data[s3_bank];
        end
        case (s3_lane)
            2'd0: s3_count = s3_base[15:0];
            2'd1: s3_count = s3_base[31:16];
            2'd2: s3_count = s3_base[47:32];
            default: s3_count = s3_base[63:48];
        endcase
        s3_next = (s3_count == 16'hffff) ? s3_count : s3_count + 16'd1;
        case (s3_lane)
            2'd0: s3_word = {s3_base[63:16], s3_next};
            2'd1: s3_word = {s3_base[63:32], s3_next, s3_base[15:0]};
            2'd2: s3_word = {s3_base[63:48], s3_next, s3_base[31:0]};
            default: s3_word = {s3_next, s3_base[47:0]};
        endcase
        if (s3_kind == KIND_CLEAR) begin
            s3_word = 64'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (s3_valid && s3_kind != KIND_READ) begin
            s4_both <= s3_both;
            s4_bank <= s3_bank;
            s4_address <= s3_address;
            s4_word <= s3_word;
        end
    end

    assign bin_done = s3_valid && s3_kind == KIND_READ;
    assign bin_data = s3_count;

    // banks by tube parity
    for (genvar b = 0; b < 2; b++) begin : g_bank
        sram_256x64 u_bank (
            .clk        (clk),
            .enable     ((s1_valid && s1_bank == 1'(b)) || (s4_write && (s4_both || s4_bank == 1'(b)))),
            .write      (s4_write && (s4_both || s4_bank == 1'(b))),
            .address    (s4_write ? s4_address : s1_address),
            .write_data (s4_word),
            .write_mask (64'hffff_ffff_ffff_ffff),
            .read_data  (bank_data[b])
        );
    end

    assign busy = (used != 3'd0) | clear_pending | s1_valid | s2_valid | s3_valid | s4_write;

endmodule
