module tdc_corrector (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              flush,
    input  logic [15:0]       not_empty,
    input  logic [15:0][20:0] head,
    input  logic              capture_epoch,
    output logic [15:0]       pop,
    input  logic [3:0][17:0]  trigger_time,
    input  logic [3:0]        trigger_valid,
    input  logic [15:0][15:0] t0,
    input  logic [15:0]       offset,
    input  logic              walk_request,
    input  logic              walk_write,
    input  logic [7:0]        walk_address,
    input  logic [15:0]       walk_write_data,
    output logic              walk_done,
    output logic [15:0]       walk_read_data,
    output logic              word_valid,
    output logic [3:0]        word_tube,
    output logic [17:0]       word_time,
    output logic [7:0]        word_width,
    input  logic              word_released,
    output logic              code_valid,
    output logic [3:0]        code_tube,
    output logic [7:0]        code,
    input  logic              code_released,
    output logic [15:0]       unmatched,
    output logic              busy,
    input  logic [15:0]       mask
);

    // A trailing edge holds its word credit for exactly 7 cycles while hit_ready is high, and its code credit for
    // 8 or more, so these cover one edge per cycle, the code credits also a backlog of four increments to one
    // spectra bank.
    localparam int WORD_SLOTS = 7;
    localparam int CODE_SLOTS = 12;

    logic [3:0]        word_credit;
    logic [4:0]        code_credit;
    logic [15:0]       request;
    logic              issue;
    logic [3:0]        issue_tube;

    logic              b_valid;
    logic [3:0]        b_tube;

    logic              c_valid;
    logic [3:0]        c_tube;
    logic [20:0]       c_entry;
    logic              c_epoch;
    logic              c_leading;
    logic              c_long;
    logic [17:0]       c_time;
    logic              c_held;
    logic              c_pair;
    logic              c_retire;

    logic [15:0]       held_valid;
    logic [15:0]       held_epoch;
    logic [15:0][17:0] held_time;
    logic [15:0]       expire;

    logic              d_valid;
    logic [3:0]        d_tube;
    logic [17:0]       d_lead;
    logic [17:0]       d_trail;
    logic              d_long;
    logic [17:0]       d_span;
    logic [3:0][17:0]  d_since;

    logic              e_valid;
    logic [3:0]        e_tube;
    logic [17:0]       e_lead;
    logic [7:0]        e_width;
    logic [3:0][16:0]  e_since;
    logic [3:0]        e_match;
    logic              e_low_match;
    logic [16:0]       e_low_since;
    logic              e_high_match;
    logic [16:0]       e_high_since;
    logic              e_best_match;
    logic [16:0]       e_best_since;

    logic              f_valid;
    logic [3:0]        f_tube;
    logic [17:0]       f_lead;
    logic [7:0]        f_width;
    logic              f_match;
    logic [16:0]       f_since;

    logic              g_valid;
    logic [3:0]        g_tube;
    logic [7:0]        g_width;
    logic              g_match;
    logic [17:0]       g_time;
    logic [17:0]       g_code;
    logic [17:0]       g_walk;
    logic [17:0]       g_delay;
    logic              g_binned;

    logic              walk_busy;
    logic              walk_start;
    logic [1:0]        walk_wait;
    logic              walk_enable;
    logic [7:0]        walk_sram_address;
    logic [15:0]       walk_sram_data;

    // arbitration
    always_comb begin
        for (int t = 0; t < 16; t++) begin
            request[t] = not_empty[t] && !(b_valid && b_tube == 4'(t));
        end
    end

    tdc_arbiter u_arbiter (
        .clk        (clk),
        .rst_n      (rst_n),
        .request    (request),
        .allow      (word_credit != 4'd0 && code_credit != 5'd0 && !walk_request && !flush),
        .grant      (issue),
        .grant_tube (issue_tube)
    );

    // credits for the out queue and the spectra queue, taken at issue
    assign c_retire = c_valid & ~c_pair;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_credit <= 4'(WORD_SLOTS);
            code_credit <= 5'(CODE_SLOTS);
        end else if (flush) begin
            word_credit <= 4'(WORD_SLOTS);
            code_credit <= 5'(CODE_SLOTS);
        end else begin
            word_credit <= word_credit - 4'(issue) + 4'(c_retire) + 4'(word_released);
            code_credit <= code_credit - 5'(issue) + 5'(c_retire) + 5'(g_valid && !g_binned) + 5'(code_released);
        end
    end

    // buffer read
    always_comb begin
        for (int t = 0; t < 16; t++) begin
            pop[t] = b_valid && b_tube == 4'(t);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end else if (flush) begin
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            b_valid <= issue;
            c_valid <= b_valid;
        end
    end

    always_ff @(posedge clk) begin
        b_tube <= issue_tube;
        c_tube <= b_tube;
        c_entry <= head[b_tube];
    end

    // pairing
    assign c_epoch = c_entry[20];
    assign c_leading = c_entry[19];
    assign c_long = c_entry[18];
    assign c_time = c_entry[17:0];
    assign c_held = held_valid[c_tube] && held_epoch[c_tube] == c_epoch;
    assign c_pair = c_valid & ~c_leading & c_held;

    // a held leading edge of an old epoch or of a masked tube goes once no edge of its tube is left to come
    always_comb begin
        for (int t = 0; t < 16; t++) begin
            expire[t] = held_valid[t] && (held_epoch[t] != capture_epoch || mask[t]) && !not_empty[t]
                && !(b_valid && b_tube == 4'(t)) && !(c_valid && c_tube == 4'(t));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 16'd0;
        end else if (flush) begin
            held_valid <= 16'd0;
        end else begin
            for (int t = 0; t < 16; t++) begin
                if (c_valid && c_tube == 4'(t)) begin
                    held_valid[t] <= c_leading;
                end else if (expire[t]) begin
                    held_valid[t] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (c_valid && c_leading) begin
            held_epoch[c_tube] <= c_epoch;
            held_time[c_tube] <= c_time;
        end
    end

    // width and trigger distances
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
            e_valid <= 1'b0;
            f_valid <= 1'b0;
            g_valid <= 1'b0;
        end else if (flush) begin
            d_valid <= 1'b0;
            e_valid <= 1'b0;
            f_valid <= 1'b0;
            g_valid <= 1'b0;
        end else begin
            d_valid <= c_pair;
            e_valid <= d_valid;
            f_valid <= e_valid;
            g_valid <= f_valid;
        end
    end

    always_ff @(posedge clk) begin
        d_tube <= c_tube;
        d_lead <= held_time[c_tube];
        d_trail <= c_time;
        d_long <= c_long;
    end

    assign d_span = d_trail - d_lead;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            d_since[i] = d_lead - trigger_time[i];
        end
    end

    always_ff @(posedge clk) begin
        e_tube <= d_tube;
        e_lead <= d_lead;
        e_width <= (d_long || d_span > 18'd255) ? 8'd255 : d_span[7:0];
        for (int i = 0; i < 4; i++) begin
            e_since[i] <= d_since[i][16:0];
            e_match[i] <= trigger_valid[i] & ~d_since[i][17];
        end
    end

    // latest trigger at or before the leading edge
    always_comb begin
        if (e_match[0] && (!e_match[1] || e_since[0] <= e_since[1])) begin
            e_low_match = 1'b1;
            e_low_since = e_since[0];
        end else begin
            e_low_match = e_match[1];
            e_low_since = e_since[1];
        end
        if (e_match[2] && (!e_match[3] || e_since[2] <= e_since[3])) begin
            e_high_match = 1'b1;
            e_high_since = e_since[2];
        end else begin
            e_high_match = e_match[3];
            e_high_since = e_since[3];
        end
        if (e_low_match && (!e_high_match || e_low_since <= e_high_since)) begin
            e_best_match = 1'b1;
            e_best_since = e_low_since;
        end else begin
            e_best_match = e_high_match;
            e_best_since = e_high_since;
        end
    end

    always_ff @(posedge clk) begin
        f_tube <= e_tube;
        f_lead <= e_lead;
        f_width <= e_width;
        f_match <= e_best_match;
        f_since <= e_best_since;
    end

    // t0 and offset
    always_ff @(posedge clk) begin
        g_tube <= f_tube;
        g_width <= f_width;
        g_match <= f_match;
        g_time <= f_lead - {2'd0, t0[f_tube]};
        g_code <= {1'b0, f_since} - {2'd0, offset};
    end

    // walk table, read two cycles ahead of its use
    assign walk_start = walk_request & ~walk_busy & ~b_valid & ~c_valid & ~d_valid & ~e_valid;
    assign walk_enable = e_valid | walk_start;
    assign walk_sram_address = walk_start ? walk_address : e_width;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_busy <= 1'b0;
            walk_wait <= 2'd0;
        end else begin
            walk_wait <= {walk_wait[0], walk_start};
            if (walk_start) begin
                walk_busy <= 1'b1;
            end else if (walk_wait[1]) begin
                walk_busy <= 1'b0;
            end
        end
    end

    assign walk_done = walk_wait[1];
    assign walk_read_data = walk_sram_data;

    sram_256x16 u_walk (
        .clk        (clk),
        .enable     (walk_enable),
        .write      (walk_start & walk_write),
        .address    (walk_sram_address),
        .write_data (walk_write_data),
        .write_mask (16'hffff),
        .read_data  (walk_sram_data)
    );

    // correction
    assign g_walk = {2'd0, walk_sram_data};
    assign g_delay = g_code - g_walk;
    assign g_binned = g_match && g_delay < 18'd254;

    assign word_valid = g_valid;
    assign word_tube = g_tube;
    assign word_time = g_time - g_walk;
    assign word_width = g_width;

    assign code_valid = g_valid & g_binned;
    assign code_tube = g_tube;
    assign code = g_delay[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unmatched <= 16'd0;
        end else if (flush) begin
            unmatched <= 16'd0;
        end else if (g_valid && !g_match && unmatched != 16'hffff) begin
            unmatched <= unmatched + 16'd1;
        end
    end

    assign busy = b_valid | c_valid | d_valid | e_valid | f_valid | g_valid | walk_busy;

endmodule
