module link_gate_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_HALF_NS = 3.2255;
    localparam real LINK_HALF_NS = 5.0;
    localparam real STOP_NS = 250.0;
    localparam int FIRST_WORD_EDGES = 11;
    localparam int HANDSHAKE_EDGES = 40;
    localparam real LIMIT_NS = 500000.0;

    logic clk_core_pad = 0;
    logic clk_link_pad = 0;
    logic rst_n_pad = 0;
    logic link_hold = 0;

    logic        clk_core;
    logic        core_rst_n;
    logic        clk_link;
    logic        clk_link_gated;
    logic        link_rst_n;

    logic        offered = 0;
    logic        write_valid = 0;
    logic [31:0] write_data = 0;
    logic        space_ok;
    logic        fifo_empty;
    logic        fifo_full;
    logic        word_available;
    logic        fetch;
    logic        read_valid;
    logic [31:0] read_data;
    logic        commit;
    logic        stop_request;
    logic        stop_ack;
    logic        stop_seen;
    logic        stop_seen_clear = 0;
    logic        link_busy;
    logic [3:0]  beat_data;
    logic        beat_frame;
    logic        heartbeat;
    logic        link_wake;
    logic [3:0]  link_data;
    logic        link_frame;

    // design
    top_clock_reset u_clock_reset (
        .clk_core_pad   (clk_core_pad),
        .spi_sck_pad    (1'b0),
        .rst_n_pad      (rst_n_pad),
        .spi_cs_n_pad   (1'b1),
        .test_mode      (1'b0),
        .clk_core       (clk_core),
        .clk_spi        (),
        .core_rst_n     (core_rst_n),
        .part_rst_n     (),
        .spi_rst_n      (),
        .spi_chip_rst_n ()
    );

    top_link_island u_link_island (
        .clk_link_pad   (clk_link_pad),
        .clk_core_pad   (clk_core_pad),
        .test_mode      (1'b0),
        .rst_n_pad      (rst_n_pad),
        .wake           (link_wake),
        .busy           (link_busy),
        .beat_data      (beat_data),
        .beat_frame     (beat_frame),
        .clk_link       (clk_link),
        .clk_link_gated (clk_link_gated),
        .link_rst_n     (link_rst_n),
        .heartbeat      (heartbeat),
        .link_data      (link_data),
        .link_frame     (link_frame)
    );

    top_readout_fifo u_readout_fifo (
        .core_clk       (clk_core),
        .core_rst_n     (core_rst_n),
        .link_clk       (clk_link_gated),
        .link_rst_n     (link_rst_n),
        .test_mode      (1'b0),
        .offered        (offered),
        .write_valid    (write_valid),
        .write_data     (write_data),
        .space_ok       (space_ok),
        .empty          (fifo_empty),
        .full           (fifo_full),
        .word_available (word_available),
        .fetch          (fetch),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .commit         (commit)
    );

    top_link_tx u_link_tx (
        .clk            (clk_link_gated),
        .rst_n          (link_rst_n),
        .test_mode      (1'b0),
        .word_available (word_available),
        .fetch          (fetch),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .commit         (commit),
        .stop_request   (stop_request),
        .stop_ack       (stop_ack),
        .busy           (link_busy),
        .beat_data      (beat_data),
        .beat_frame     (beat_frame)
    );

    top_link_monitor u_link_monitor (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .heartbeat       (heartbeat),
        .buffer_empty    (fifo_empty),
        .stop_ack        (stop_ack),
        .stop_request    (stop_request),
        .stop_seen       (stop_seen),
        .stop_seen_clear (stop_seen_clear),
        .link_wake       (link_wake)
    );

    // clocks, asynchronous to each other; the link clock holds its level while link_hold is set
    always #(CORE_HALF_NS) clk_core_pad = ~clk_core_pad;

    initial begin
        #0.3;
        forever begin
            #(LINK_HALF_NS);
            if (!link_hold) clk_link_pad = ~clk_link_pad;
        end
    end

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("[%0.1f ns] ERROR %s", $realtime, message);
    endfunction

    // the forwarded clock follows the pad clock with its polarity, gate open or closed
    always @(clk_link_pad) begin
        #0.01;
        if (clk_link !== clk_link_pad) fail("forwarded link clock differs from the pad clock");
    end

    // link edges, all and gated
    longint edge_count = 0;
    longint gated_count = 0;
    longint closed_run = 0;

    always @(posedge clk_link) edge_count++;
    always @(posedge clk_link_gated) gated_count++;

    // the gate must pass every edge of a word, from its load to the edge that samples its last beat
    always @(posedge clk_link) begin
        automatic bit in_word = u_link_tx.beat_valid_q;
        automatic bit pins_busy = link_frame | (link_data != 4'd0);
        #0.05;
        if (link_rst_n && !clk_link_gated) begin
            closed_run++;
            if (in_word) fail("root gate closed inside a word");
            if (pins_busy) fail("root gate closed while data or frame are not idle");
        end else begin
            closed_run = 0;
        end
    end

    // receiver of Interface, Link
    bit          candidate = 0;
    int          candidate_beats = 0;
    logic [31:0] candidate_word;
    logic [31:0] expected[$];
    longint      accepted_at[$];
    longint      first_beat_at = -1;
    int          accepted = 0;

    always @(posedge clk_link) begin
        if (link_rst_n) begin
            if (!link_frame) begin
                candidate = 1;
                candidate_beats = 1;
                candidate_word = {28'd0, link_data};
                if (link_data != 4'd0 && first_beat_at < 0) first_beat_at = edge_count;
            end else if (candidate) begin
                candidate_word = {candidate_word[27:0], link_data};
                candidate_beats++;
                if (candidate_beats == 8) begin
                    candidate = 0;
                    if (expected.size() == 0) begin
                        fail($sformatf("word %08x accepted with none expected", candidate_word));
                    end else begin
                        if (candidate_word != expected[0]) begin
                            fail($sformatf("word %08x accepted, expected %08x", candidate_word, expected[0]));
                        end
                        void'(expected.pop_front());
                    end
                    accepted_at.push_back(edge_count);
                    accepted++;
                end
            end
        end
    end

    // the monitor must never see a running link clock as stopped
    bit stop_allowed = 0;
    int acks = 0;
    int acks_before = 0;

    always @(posedge stop_ack) acks++;

    always @(posedge clk_core) begin
        if (core_rst_n && stop_seen && !stop_allowed) fail("link stop flagged on a running link clock");
    end

    // writer, as the merge does it, with words whose first nibble is never 0 for the latency check
    int word_number = 0;

    // a link that never sends a word would leave the waits below hanging
    initial begin
        #(LIMIT_NS);
        $display("[%0.1f ns] ERROR no end within %0.0f us", $realtime, LIMIT_NS / 1000.0);
        $display("LINK FAIL (%0d errors)", errors + 1);
        $finish;
    end

    task automatic write_word();
        logic [31:0] word;
        word = {4'(1 + word_number % 15), 28'($urandom)};
        word_number++;
        @(posedge clk_core);
        while (!space_ok || fifo_full) @(posedge clk_core);
        offered <= 1;
        write_valid <= 1;
        write_data <= word;
        expected.push_back(word);
        @(posedge clk_core);
        offered <= 0;
        write_valid <= 0;
    endtask

    task automatic link_edges(int count);
        repeat (count) @(posedge clk_link);
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    // every word received, the handshake idle and the root gate closed for good
    task automatic settle(string what);
        int waited = 0;
        while ((expected.size() != 0 || !fifo_empty || stop_request || stop_ack || link_wake || closed_run < 20)
               && waited < 4000) begin
            link_edges(1);
            waited++;
        end
        if (expected.size() != 0) fail($sformatf("%s: %0d words not received", what, expected.size()));
        if (!fifo_empty) fail($sformatf("%s: readout buffer not empty", what));
        if (stop_request || stop_ack) fail($sformatf("%s: stop handshake not finished", what));
        if (link_wake) fail($sformatf("%s: wake still high", what));
        if (closed_run < 20) fail($sformatf("%s: root gate not closed once idle", what));
    endtask

    task automatic stop_link(real length_ns);
        acks_before = acks;
        link_hold = 1;
        stop_allowed = 1;
        #(length_ns);
        link_hold = 0;
    endtask

    // the stop flag of a stop longer than the monitor's threshold, then its handshake to the end
    task automatic check_stop_seen(string what);
        int waited = 0;
        while ((stop_request || stop_ack || !stop_seen) && waited < HANDSHAKE_EDGES) begin
            link_edges(1);
            waited++;
        end
        if (!stop_seen) fail($sformatf("%s: link stop not flagged", what));
        if (acks == acks_before) fail($sformatf("%s: serializer not restarted", what));
        if (stop_request || stop_ack) fail($sformatf("%s: stop not acknowledged within %0d link edges", what, HANDSHAKE_EDGES));
        @(posedge clk_core);
        stop_seen_clear <= 1;
        @(posedge clk_core);
        stop_seen_clear <= 0;
        @(posedge clk_core);
        stop_allowed = 0;
    endtask

    task automatic wait_load();
        do @(posedge clk_link_gated); while (!u_link_tx.load);
    endtask

    longint edges_before;
    longint gated_before;
    int     accepted_before;
    longint write_edge;

    initial begin
        #40;
        rst_n_pad = 1;

        // idle link: no stop, and the root gate stays closed
        link_edges(10);
        gated_before = gated_count;
        #3000;
        if (gated_count != gated_before) fail($sformatf("idle: root gate passed %0d edges", gated_count - gated_before));
        if (stop_request || stop_seen) fail("idle: stop raised on an idle link");
        $display("LINK idle: %0d gated edges in 3 us", gated_count - gated_before);

        // one word behind the closed gate
        first_beat_at = -1;
        write_word();
        write_edge = edge_count;
        settle("first word");
        if (first_beat_at - write_edge > FIRST_WORD_EDGES) begin
            fail($sformatf("first word: beat 1 sampled %0d link edges after the write", first_beat_at - write_edge));
        end
        $display("LINK first word: beat 1 sampled %0d link edges after the write", first_beat_at - write_edge);

        // a word written as the gate closes, at every core cycle around the close
        for (int delay = 0; delay < 24; delay++) begin
            write_word();
            wait (u_link_tx.commit);
            @(posedge clk_core);
            core_cycles(delay);
            write_word();
            settle($sformatf("word %0d core cycles after the commit", delay));
        end

        // queued words at one word per 8 link edges
        accepted_before = accepted;
        for (int n = 0; n < 12; n++) write_word();
        settle("queued words");
        for (int n = accepted_before + 1; n < accepted; n++) begin
            if (accepted_at[n] - accepted_at[n - 1] != 8) begin
                fail($sformatf("queued words: %0d link edges between words %0d and %0d",
                               accepted_at[n] - accepted_at[n - 1], n - 1, n));
            end
        end
        $display("LINK queued words: %0d words in %0d link edges", accepted - accepted_before,
                 accepted_at[accepted - 1] - accepted_at[accepted_before] + 8);

        // a drained link stop, with the gate closed throughout
        link_edges(30);
        stop_link(STOP_NS);
        check_stop_seen("drained stop");
        settle("drained stop");

        // a stop at every edge around the end of a word, with the clock held high and low
        for (int level = 0; level < 2; level++) begin
            for (int offset = 0; offset < 14; offset++) begin
                write_word();
                wait_load();
                link_edges(offset);
                if (level == 1) @(negedge clk_link);
                stop_link(STOP_NS);
                check_stop_seen($sformatf("stop %0d edges after the load, clock %s", offset, level ? "low" : "high"));
                settle($sformatf("stop %0d edges after the load", offset));
            end
        end

        // a stop inside the second of two queued words, whose cut word is sent again
        write_word();
        write_word();
        wait_load();
        wait_load();
        link_edges(4);
        stop_link(STOP_NS);
        check_stop_seen("stop inside a queued word");
        settle("stop inside a queued word");

        // a word written during a stop of an idle link
        acks_before = acks;
        link_hold = 1;
        stop_allowed = 1;
        #100;
        write_word();
        #(STOP_NS);
        link_hold = 0;
        check_stop_seen("write during a stop");
        settle("write during a stop");

        $display("LINK words: %0d written, %0d received in %0.1f us", word_number, accepted, $realtime / 1000.0);
        if (accepted != word_number) fail("words lost or repeated");
        if (errors == 0) $display("LINK PASS");
        else $display("LINK FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
