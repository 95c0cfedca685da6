// ============================================================================
// cse_channel_tb.sv : self-checking testbench of one partition
// ============================================================================

`timescale 1ns/1ps

module cse_channel_tb;

    localparam int EXPECT_NONE = 0;
    localparam int EXPECT_CASE = 1;
    localparam int EXPECT_ANY  = 2;
    localparam int EXPECT_FROM = 3;
    localparam int HISTORY     = 16384;
    localparam int LATENCY_MAX = 42;
    localparam int FETCH_WATCH = 400;

    localparam logic [7:0] ADDRESS_COMMIT     = 8'h0F;
    localparam logic [7:0] ADDRESS_STATUS     = 8'h10;
    localparam logic [7:0] ADDRESS_SNAP       = 8'h11;
    localparam logic [7:0] ADDRESS_GAIN       = 8'h12;
    localparam logic [7:0] ADDRESS_CAND_DROPS = 8'h13;
    localparam logic [7:0] ADDRESS_OVERRUNS   = 8'h14;
    localparam logic [7:0] ADDRESS_COUNT_LO   = 8'h15;

    localparam int         REGISTERS   = 9;
    localparam logic [7:0] RESET_VALUE [REGISTERS] = '{8'h03, 8'h00, 8'h02, 8'h12, 8'h01, 8'h20, 8'h08, 8'h20, 8'h05};
    localparam logic [7:0] WIDTH_MASK  [REGISTERS] = '{8'h03, 8'hFF, 8'hFF, 8'hFF, 8'h01, 8'hFF, 8'hFF, 8'h3F, 8'h0F};
    localparam logic [7:0] UNLISTED    [7] = '{8'h09, 8'h0E, 8'h18, 8'h1F, 8'h40, 8'h80, 8'hFF};

    // ========================================================================
    // Clocks, resets and bench state
    // ========================================================================

    real         period_ns  = 6.45;
    logic        clk        = 1'b0;
    logic        ring_clk   = 1'b0;
    logic        rst_n      = 1'b1;
    logic        ring_rst_n = 1'b1;
    longint      cycle      = 0;
    int unsigned errors     = 0;
    string       test_name  = "basic";
    int          seed       = 1;
    logic [7:0]  ring_model [REGISTERS] = RESET_VALUE;
    logic [7:0]  core_model [REGISTERS] = RESET_VALUE;

    bit          clk_paused = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            if (!clk_paused || clk)
                clk = ~clk;
        end
    end

    initial begin
        #3.7;
        forever #12.5 ring_clk = ~ring_clk;
    end

    always @(negedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    endtask

    // Rising edges since each reset was released, up to two. The bench drives
    // at falling edges and judges at rising edges, so that no drive races the
    // edge that takes it in either simulator.
    int core_edges  = 0;
    int ring_edges  = 0;
    bit core_active = 1'b0;
    bit ring_active = 1'b0;
    bit core_settled = 1'b0;
    bit ring_settled = 1'b0;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic [7:0]  dfe_i        = '0;
    logic [7:0]  dfe_q        = '0;
    logic        dfe_valid    = 1'b0;
    wire  [5:0]  dfe_gain;
    wire         pss_valid;
    wire  [56:0] pss_data;
    wire         cand_valid;
    wire  [47:0] cand_data;
    logic        fetch_req    = 1'b0;
    wire         fetch_valid;
    wire  [31:0] fetch_data;
    logic        cand_release = 1'b0;
    wire  [7:0]  ring_in_data;
    wire         ring_in_frame;
    wire  [7:0]  ring_out_data;
    wire         ring_out_frame;
    logic        scan_en      = 1'b0;
    logic        test_mode    = 1'b0;
    logic [7:0]  scan_in      = '0;
    wire  [7:0]  scan_out;

    cse_channel dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .dfe_i          (dfe_i),
        .dfe_q          (dfe_q),
        .dfe_valid      (dfe_valid),
        .dfe_gain       (dfe_gain),
        .pss_valid      (pss_valid),
        .pss_data       (pss_data),
        .cand_valid     (cand_valid),
        .cand_data      (cand_data),
        .fetch_req      (fetch_req),
        .fetch_valid    (fetch_valid),
        .fetch_data     (fetch_data),
        .cand_release   (cand_release),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    ring_master #(.NODES(1)) u_ring (
        .ring_clk       (ring_clk),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame)
    );

    case_loader u_case ();

    // ========================================================================
    // Outputs in and out of reset
    // ========================================================================

    // A register that starts in reset sees no falling reset edge in
    // simulation, so nothing is judged before one clock edge in reset.
    task automatic check_outputs();
        if (!core_active) begin
            if (core_settled && (pss_valid !== 1'b0 || cand_valid !== 1'b0 || fetch_valid !== 1'b0))
                fail($sformatf("valid outputs %b%b%b (pss, cand, fetch) while the core is in reset",
                               pss_valid, cand_valid, fetch_valid));
        end else begin
            if ($isunknown({pss_valid, cand_valid, fetch_valid, dfe_gain}))
                fail($sformatf("unknown control output: pss_valid %b cand_valid %b fetch_valid %b dfe_gain %b",
                               pss_valid, cand_valid, fetch_valid, dfe_gain));
            if (pss_valid === 1'b1 && $isunknown(pss_data))
                fail($sformatf("unknown pss_data %h", pss_data));
            if (cand_valid === 1'b1 && $isunknown(cand_data))
                fail($sformatf("unknown cand_data %h", cand_data));
            if (fetch_valid === 1'b1 && $isunknown(fetch_data))
                fail($sformatf("unknown fetch_data %h", fetch_data));
        end
    endtask

    always @(posedge ring_clk) begin
        ring_active = ring_rst_n && ring_edges == 2;
        ring_edges  = !ring_rst_n ? 0 : (ring_edges < 2 ? ring_edges + 1 : 2);
        if (ring_settled && !ring_rst_n && ring_out_frame !== 1'b0)
            fail($sformatf("ring_out_frame is %b while ring_rst_n is low", ring_out_frame));
        if (ring_active && $isunknown({ring_out_frame, ring_out_data}))
            fail($sformatf("unknown ring output: frame %b data %h", ring_out_frame, ring_out_data));
        ring_settled = ring_settled || !ring_rst_n;
    end

    // ========================================================================
    // DFE sample player
    // ========================================================================

    int          play_channel   = 0;
    int          play_next      = 0;
    int          play_last      = -1;
    int          play_interval  = 40;
    int          play_short     = 0;
    bit          play_random    = 1'b0;
    bit          pins_scrambled = 1'b0;
    bit          playing        = 1'b0;
    bit          player_drives  = 1'b1;
    int          play_wait      = 0;
    int          taken          = 0;
    longint      stamp [HISTORY];
    logic [15:0] fed   [HISTORY];

    // Sample taken at this edge, indexed as the partition counts it
    task automatic take_sample();
        if (!core_active) begin
            taken = 0;
        end else if (dfe_valid === 1'b1) begin
            if (taken < HISTORY) begin
                stamp[taken] = cycle;
                fed[taken]   = {dfe_q, dfe_i};
            end
            gain_sample(taken);
            taken = taken + 1;
        end
    endtask

    // Next sample
    always @(negedge clk) begin
        if (playing && play_wait == 0) begin
            if (play_random)
                {dfe_q, dfe_i} = 16'($urandom);
            else
                {dfe_q, dfe_i} = u_case.samples[play_channel][play_next];
            dfe_valid = 1'b1;
            play_next = play_next + 1;
            play_wait = play_interval - 1;

            // Every other sample follows its predecessor after play_short cycles
            if (play_short > 0)
                play_wait = play_next % 2 == 1 ? play_short - 1 : 2 * play_interval - play_short - 1;
            if (play_next > play_last)
                playing = 1'b0;
        end else begin
            if (player_drives)
                dfe_valid = 1'b0;
            if (player_drives && pins_scrambled)
                {dfe_q, dfe_i} = 16'($urandom);
            if (play_wait > 0)
                play_wait = play_wait - 1;
        end
    end

    task automatic play(input int channel, input int first, input int last, input int interval);
        play_channel  = channel;
        play_next     = first;
        play_last     = last;
        play_interval = interval;
        play_random   = 1'b0;
        play_wait     = 0;
        playing       = last >= first;
        while (playing)
            @(posedge clk);
    endtask

    task automatic play_background(input int channel, input int first, input int last, input int interval);
        play_channel  = channel;
        play_next     = first;
        play_last     = last;
        play_interval = interval;
        play_random   = 1'b0;
        play_wait     = 0;
        playing       = last >= first;
    endtask

    // ========================================================================
    // PSS reports
    // ========================================================================

    int     pss_mode       = EXPECT_NONE;
    int     pss_channel    = 0;
    int     pss_pointer    = 0;
    int     pss_from       = 0;
    int     pss_seen       = 0;
    bit     probe          = 1'b0;
    int     probe_misses   = 0;
    bit     latency_judged = 1'b1;
    int     latency_fixed  = -1;
    longint last_report    = -1;

    task automatic miss(input string message);
        if (probe)
            probe_misses++;
        else
            fail(message);
    endtask

    task automatic pss_report(input logic [56:0] data);
        int     index;
        int     latency;
        logic [56:0] expected;
        index = data[56:33];
        pss_seen++;

        // Order and uniqueness
        if (last_report >= 0 && index <= last_report)
            miss($sformatf("PSS report for sample %0d after one for sample %0d", index, last_report));
        last_report = index;

        // Latency
        if (index < taken && index < HISTORY) begin
            latency = int'(cycle - stamp[index]);
            if (latency_judged) begin
                if (latency_fixed < 0)
                    latency_fixed = latency;
                if (latency != latency_fixed)
                    miss($sformatf("PSS report for sample %0d after %0d cycles, earlier reports after %0d",
                                   index, latency, latency_fixed));
                if (latency > LATENCY_MAX)
                    miss($sformatf("PSS report for sample %0d after %0d cycles, limit %0d", index, latency, LATENCY_MAX));
            end
        end else begin
            miss($sformatf("PSS report for sample %0d, only %0d samples taken", index, taken));
        end

        // Content
        case (pss_mode)
            EXPECT_NONE:
                miss($sformatf("unexpected PSS report %h", data));
            EXPECT_CASE, EXPECT_FROM: begin
                if (pss_mode == EXPECT_FROM && index < pss_from)
                    return;
                while (pss_mode == EXPECT_FROM && pss_pointer < u_case.pss_count[pss_channel]
                       && int'(u_case.pss[pss_channel][pss_pointer][56:33]) < pss_from)
                    pss_pointer++;
                if (pss_pointer >= u_case.pss_count[pss_channel]) begin
                    miss($sformatf("PSS report %h beyond the %0d expected", data, u_case.pss_count[pss_channel]));
                end else begin
                    expected = u_case.pss[pss_channel][pss_pointer];
                    if (data !== expected)
                        miss($sformatf("PSS report %0d: got %h, expected %h", pss_pointer, data, expected));
                    pss_pointer++;
                end
            end
            default: ;
        endcase
    endtask

    // Every expected report with a sample index below the samples played
    task automatic pss_complete(input int played);
        int expected;
        expected = 0;
        if (pss_mode != EXPECT_CASE && pss_mode != EXPECT_FROM)
            return;
        while (pss_mode == EXPECT_FROM && pss_pointer < u_case.pss_count[pss_channel]
               && int'(u_case.pss[pss_channel][pss_pointer][56:33]) < pss_from)
            pss_pointer++;
        for (int k = 0; k < u_case.pss_count[pss_channel]; k++)
            if (int'(u_case.pss[pss_channel][k][56:33]) < played)
                expected = k + 1;
        if (pss_pointer != expected)
            miss($sformatf("%0d of %0d expected PSS reports seen", pss_pointer, expected));
    endtask

    // ========================================================================
    // Candidates and slot fetch, acting as the top
    // ========================================================================

    int          cand_mode      = EXPECT_NONE;
    int          cand_channel   = 0;
    int          cand_pointer   = 0;
    int          cand_skipped   = -1;
    int          cand_taken     = 0;
    bit          release_enable = 1'b1;
    int          fetch_repeat   = 1;
    bit          fetch_interrupt = 1'b0;
    bit          fetch_active   = 1'b0;
    bit          agent_busy     = 1'b0;
    int          fetch_words    = 0;
    logic [47:0] presented      = '0;

    function automatic int sss_offset();
        int offset;
        offset = {core_model[4][0], core_model[3]};
        if (offset < 128)
            offset = 128;
        if (offset > 380)
            offset = 380;
        return offset;
    endfunction

    function automatic logic [15:0] fed_sample(input int index);
        if (index < 0 || index >= taken || index >= HISTORY)
            return 'x;
        return fed[index];
    endfunction

    task automatic fetch_slot(input logic [47:0] candidate, input bit interrupt, output bit completed);
        int peak;
        int offset;
        int wait_cycles;
        int start;
        bit interrupted;
        logic [31:0] expected;

        peak        = candidate[32:9];
        offset      = sss_offset();
        completed   = 1'b0;
        fetch_words = 0;
        wait_cycles = 0;
        interrupted = 1'b0;
        @(negedge clk);
        fetch_req    = 1'b1;
        fetch_active = 1'b1;
        @(negedge clk);
        fetch_req = 1'b0;

        // Words as the next rising edge takes them
        while (fetch_words < 128) begin
            if (!core_active) begin
                fetch_active = 1'b0;
                return;
            end
            fetch_req = interrupt && fetch_words == 20 && !interrupted;
            interrupted = interrupted || fetch_req;
            if (fetch_valid === 1'b1) begin
                start = peak - 127 + (fetch_words < 64 ? 0 : offset) + 2 * (fetch_words % 64);
                expected = {fed_sample(start + 1), fed_sample(start)};
                if (fetch_data !== expected)
                    miss($sformatf("candidate %h word %0d: got %h, expected %h (samples %0d and %0d)",
                                   candidate, fetch_words, fetch_data, expected, start, start + 1));
                fetch_words++;
            end
            wait_cycles++;
            if (wait_cycles > 4000) begin
                fail($sformatf("candidate %h: fetch stopped after %0d words", candidate, fetch_words));
                fetch_active = 1'b0;
                fetch_req = 1'b0;
                return;
            end
            @(negedge clk);
        end
        fetch_req = 1'b0;

        // No word beyond the 128th
        repeat (48) begin
            @(negedge clk);
            if (!core_active)
                break;
            if (fetch_valid === 1'b1)
                fail($sformatf("candidate %h: word %h after the 128th", candidate, fetch_data));
        end
        fetch_active = 1'b0;
        completed    = 1'b1;
    endtask

    // Presented candidates
    initial begin
        bit completed;
        int waited;
        forever begin
            @(negedge clk);
            agent_busy = 1'b0;
            if (!(core_active && cand_valid === 1'b1))
                continue;
            agent_busy = 1'b1;
            presented  = cand_data;
            cand_taken++;

            case (cand_mode)
                EXPECT_NONE:
                    miss($sformatf("unexpected candidate %h", presented));
                EXPECT_CASE: begin
                    if (cand_pointer < u_case.cand_count[cand_channel]
                        && int'(u_case.cand[cand_channel][cand_pointer][32:9]) == cand_skipped)
                        cand_pointer++;
                    if (cand_pointer >= u_case.cand_count[cand_channel])
                        miss($sformatf("candidate %h beyond the %0d expected", presented, u_case.cand_count[cand_channel]));
                    else if (presented !== u_case.cand[cand_channel][cand_pointer])
                        miss($sformatf("candidate %0d: got %h, expected %h (offsets %0d %0d %0d, expected %0d %0d %0d)",
                                       cand_pointer, presented, u_case.cand[cand_channel][cand_pointer],
                                       $signed(presented[37:33]), $signed(presented[42:38]), $signed(presented[47:43]),
                                       $signed(u_case.cand[cand_channel][cand_pointer][37:33]),
                                       $signed(u_case.cand[cand_channel][cand_pointer][42:38]),
                                       $signed(u_case.cand[cand_channel][cand_pointer][47:43])));
                    cand_pointer++;
                end
                default: ;
            endcase

            // Fetch, then release once allowed
            completed = 1'b1;
            for (int r = 0; r < fetch_repeat && completed; r++)
                fetch_slot(presented, fetch_interrupt, completed);
            if (!completed)
                continue;
            while (!release_enable && core_active) begin
                @(negedge clk);
                if (core_active && (cand_valid !== 1'b1 || cand_data !== presented))
                    fail($sformatf("candidate %h withdrawn before its release", presented));
            end
            if (!core_active)
                continue;
            @(negedge clk);
            cand_release = 1'b1;
            @(negedge clk);
            cand_release = 1'b0;

            // Wait for the slot to go
            waited = 0;
            do begin
                @(negedge clk);
                waited++;
            end while (core_active && cand_valid === 1'b1 && cand_data === presented && waited < 64);
            if (waited >= 64)
                fail($sformatf("candidate %h still presented 64 cycles after its release", presented));
        end
    end

    // Every expected candidate whose copy could start before the samples played ended
    task automatic cand_complete(input int played);
        int expected;
        expected = 0;
        for (int k = 0; k < u_case.cand_count[cand_channel]; k++)
            if (int'(u_case.cand[cand_channel][k][32:9]) + sss_offset() < played)
                expected = k + 1;
        if (cand_mode == EXPECT_CASE && cand_pointer < expected
            && int'(u_case.cand[cand_channel][cand_pointer][32:9]) == cand_skipped)
            cand_pointer++;
        if (cand_mode == EXPECT_CASE && cand_pointer != expected)
            miss($sformatf("%0d of %0d expected candidates presented", cand_pointer, expected));
    endtask

    // ========================================================================
    // Gain word
    // ========================================================================

    int         gain_mode     = EXPECT_NONE;
    int         gain_channel  = 0;
    logic [5:0] gain_expected = 6'h20;
    logic [5:0] gain_previous = 6'h20;
    longint     gain_due      = -1;
    int         gain_updates  = 0;

    task automatic gain_sample(input int index);
        int block;
        if (gain_mode != EXPECT_CASE || !core_model[0][1] || index % 256 != 255)
            return;
        block = index / 256;
        if (block >= u_case.gain_count[gain_channel])
            return;
        gain_previous = gain_expected;
        gain_expected = u_case.gain[gain_channel][block];
        gain_due      = cycle + 8;
        gain_updates++;
    endtask

    task automatic check_gain();
        if (core_active && gain_mode != EXPECT_NONE && gain_mode != EXPECT_ANY) begin
            if (cycle >= gain_due && dfe_gain !== gain_expected)
                fail($sformatf("dfe_gain %h, expected %h", dfe_gain, gain_expected));
            else if (cycle < gain_due && dfe_gain !== gain_expected && dfe_gain !== gain_previous)
                fail($sformatf("dfe_gain %h, expected %h or %h", dfe_gain, gain_previous, gain_expected));
        end
    endtask

    task automatic expect_gain(input logic [5:0] value);
        gain_previous = value;
        gain_expected = value;
        gain_due      = -1;
    endtask

    // ========================================================================
    // Registers
    // ========================================================================

    task automatic registers_reset();
        ring_model = RESET_VALUE;
        core_model = RESET_VALUE;
    endtask

    task automatic configure(input logic [7:0] address, input logic [7:0] data);
        u_ring.write(0, address, data);
        if (address < REGISTERS)
            ring_model[address] = data & WIDTH_MASK[address];
    endtask

    task automatic commit_registers();
        u_ring.commit(0);
        core_model = ring_model;
    endtask

    task automatic read_expect(input logic [7:0] address, input logic [7:0] expected, input string what);
        logic [7:0] data;
        u_ring.read(0, address, data);
        if (data !== expected)
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    task automatic check_registers(input string what);
        for (int a = 0; a < REGISTERS; a++)
            read_expect(8'(a), ring_model[a], what);
    endtask

    // Status after a snapshot
    task automatic check_status(input int count, input int overruns, input int drops, input string what);
        logic [7:0] data;
        logic [7:0] held_low;
        logic [23:0] snap_back;
        logic [23:0] read_back;
        bit came_back;
        int value;

        // A read right behind SNAP is served before that snapshot completes
        u_ring.read(0, ADDRESS_COUNT_LO, held_low);
        u_ring.transfer_pair({8'h00, ADDRESS_SNAP, 8'h00}, {8'h80, ADDRESS_COUNT_LO, 8'h00},
                             snap_back, read_back, came_back);
        if (!came_back || read_back[23:16] !== 8'h88 || read_back[7:0] !== held_low)
            fail($sformatf("%s: COUNT_LO read behind SNAP returned command %h, data %h, expected 88 and the last snapshot %h",
                           what, read_back[23:16], read_back[7:0], held_low));
        u_ring.wait_status_clear(0, 1);

        u_ring.snapshot(0);
        read_expect(ADDRESS_GAIN, {2'b00, dfe_gain}, {what, ", GAIN"});
        read_expect(ADDRESS_CAND_DROPS, 8'(drops > 255 ? 255 : drops), {what, ", CAND_DROPS"});
        read_expect(ADDRESS_OVERRUNS, 8'(overruns > 255 ? 255 : overruns), {what, ", OVERRUNS"});
        value = 0;
        for (int k = 0; k < 3; k++) begin
            u_ring.read(0, ADDRESS_COUNT_LO + 8'(k), data);
            value = value | (int'(data) << (8 * k));
        end
        if (value != (count & 24'hFFFFFF))
            fail($sformatf("%s: COUNT reads %0d, expected %0d", what, value, count));
    endtask

    // Snapshot values without expectations
    task automatic read_counters(output int count, output int overruns, output int drops);
        logic [7:0] data;
        u_ring.snapshot(0);
        u_ring.read(0, ADDRESS_CAND_DROPS, data);
        drops = data;
        u_ring.read(0, ADDRESS_OVERRUNS, data);
        overruns = data;
        count = 0;
        for (int k = 0; k < 3; k++) begin
            u_ring.read(0, ADDRESS_COUNT_LO + 8'(k), data);
            count = count | (int'(data) << (8 * k));
        end
    endtask

    // Ring writes of one channel's node from the case
    task automatic apply_case_config(input int channel);
        logic [23:0] entry;
        for (int k = 0; k < u_case.write_count; k++) begin
            entry = u_case.writes[k];
            if (entry[23:16] != 8'(channel + 1))
                continue;
            if (entry[15:8] == ADDRESS_COMMIT)
                commit_registers();
            else
                configure(entry[15:8], entry[7:0]);
        end
    endtask

    // ========================================================================
    // Rising-edge checks of the clk domain, in order
    // ========================================================================

    always @(posedge clk) begin
        core_active = rst_n && core_edges == 2;
        core_edges  = !rst_n ? 0 : (core_edges < 2 ? core_edges + 1 : 2);
        check_outputs();
        core_settled = core_settled || !rst_n;
        take_sample();
        if (core_active && pss_valid === 1'b1)
            pss_report(pss_data);
        if (!core_active)
            last_report = -1;
        if (core_active && fetch_valid === 1'b1 && !fetch_active)
            fail($sformatf("fetch_valid with no fetch requested, word %h", fetch_data));
        check_gain();
        check_watched_gain();
    end

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic settle_clk(input int edges);
        repeat (edges) @(posedge clk);
    endtask

    task automatic settle_ring(input int edges);
        repeat (edges) @(posedge ring_clk);
    endtask

    // Both resets from mid-cycle, released away from either clock's edge
    task automatic reset_both(input real length_ns);
        playing = 1'b0;
        #0.37;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(length_ns);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        registers_reset();
        settle_ring(4);
        settle_clk(4);
    endtask

    task automatic reset_core(input real length_ns);
        #0.29;
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        registers_reset();
        settle_ring(4);
        settle_clk(4);
    endtask

    task automatic reset_ring(input real length_ns);
        #0.53;
        ring_rst_n = 1'b0;
        #(length_ns);
        ring_rst_n = 1'b1;
        registers_reset();
        settle_ring(4);
        settle_clk(4);
    endtask

    // Checkers quiet while the state is disturbed
    task automatic quiet_checkers();
        pss_mode  = EXPECT_NONE;
        cand_mode = EXPECT_NONE;
        gain_mode = EXPECT_NONE;
        wait (!agent_busy);
    endtask

    task automatic clear_checkers();
        pss_pointer   = 0;
        pss_seen      = 0;
        cand_pointer  = 0;
        cand_taken    = 0;
        latency_fixed = -1;
        gain_updates  = 0;
        expect_gain(core_model[7][5:0]);
    endtask

    // Fresh start from both resets
    task automatic restart();
        quiet_checkers();
        reset_both(200.0);
        clear_checkers();
    endtask

    // ========================================================================
    // Case playback
    // ========================================================================

    // Wait for the last reports and candidates after the last sample
    task automatic drain();
        int cycles;
        settle_clk(200);
        cycles = 0;
        while ((agent_busy || cand_valid === 1'b1) && cycles < 20000) begin
            @(posedge clk);
            cycles++;
        end
        if (cycles >= 20000)
            fail("candidates still waiting 20,000 cycles after the last sample");
    endtask

    // Whole case on one channel, every output judged
    task automatic replay_case(input int channel, input int interval, input int drops);
        replay_part(channel, u_case.sample_count, interval, drops);
    endtask

    // The first samples of a case on one channel
    task automatic replay_part(input int channel, input int length, input int interval, input int drops);
        apply_case_config(channel);
        expect_gain(core_model[7][5:0]);
        pss_mode     = EXPECT_CASE;
        pss_channel  = channel;
        cand_mode    = EXPECT_CASE;
        cand_channel = channel;
        gain_channel = channel;
        gain_mode    = EXPECT_CASE;
        if (core_model[0][1] && u_case.gain_count[channel] != u_case.sample_count / 256)
            fail($sformatf("case %s channel %0d: %0d gain words for %0d samples with AGC on",
                           u_case.loaded, channel, u_case.gain_count[channel], u_case.sample_count));
        play(channel, 0, length - 1, interval);
        drain();
        pss_complete(length);
        cand_complete(length);
        check_status(length, 0, drops + u_case.candidate_drops(channel, sss_offset(), length),
                     $sformatf("%s channel %0d", u_case.loaded, channel));
        $display("%s channel %0d: %0d PSS reports, %0d candidates, %0d gain updates, latency %0d cycles",
                 u_case.loaded, channel, pss_seen, cand_taken, gain_updates, latency_fixed);
        quiet_checkers();
    endtask

    task automatic run_case_channel(input int channel, input int interval, input int drops);
        restart();
        replay_case(channel, interval, drops);
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // Register defaults, widths and unlisted addresses
    task automatic test_register_map();
        logic [7:0] data;
        logic [7:0] command_back;
        bit came_back;

        check_registers("after reset");
        read_expect(ADDRESS_STATUS, 8'h00, "STATUS after reset");
        for (int a = 8'h12; a <= 8'h17; a++)
            read_expect(8'(a), 8'h00, "status before any snapshot");

        // Widths
        for (int a = 0; a < REGISTERS; a++)
            configure(8'(a), 8'hFF);
        check_registers("after writing all ones");
        for (int a = 0; a < REGISTERS; a++)
            configure(8'(a), RESET_VALUE[a]);
        check_registers("after restoring");

        // Unlisted addresses
        foreach (UNLISTED[i]) begin
            u_ring.write(0, UNLISTED[i], 8'h5A);
            read_expect(UNLISTED[i], 8'h00, "unlisted address");
        end
        check_registers("after writes to unlisted addresses");

        // Frames for further nodes pass with the hop count less one
        for (int hop = 1; hop < 8; hop++) begin
            u_ring.transfer({1'b0, 3'(hop), 4'b0000}, 8'h07, 8'h11, command_back, data, came_back);
            if (!came_back || command_back !== {1'b0, 3'(hop - 1), 4'b0000} || data !== 8'h11)
                fail($sformatf("frame for node %0d returned %b, command %h, data %h", hop, came_back, command_back, data));
        end

        // A frame already served passes unchanged
        u_ring.transfer(8'h08, 8'h07, 8'h11, command_back, data, came_back);
        if (!came_back || command_back !== 8'h08 || data !== 8'h11)
            fail($sformatf("acknowledged frame returned %b, command %h, data %h", came_back, command_back, data));
        u_ring.transfer(8'h88, 8'h07, 8'h00, command_back, data, came_back);
        if (!came_back || command_back !== 8'h88 || data !== 8'h00)
            fail($sformatf("acknowledged read returned %b, command %h, data %h", came_back, command_back, data));
        check_registers("after frames for other nodes");
    endtask

    // Commit and snapshot rules. Stopping clk holds each handshake pending
    // while the ring side goes on serving frames.
    task automatic test_pending_rules();
        logic [7:0] command_back;
        logic [7:0] data;
        logic [7:0] held_before [6];
        bit came_back;

        // Commit pending
        configure(8'h07, 8'h15);
        clk_paused = 1'b1;
        u_ring.write_once(0, ADDRESS_COMMIT, 8'h00, command_back, came_back);
        if (!came_back || command_back !== 8'h08)
            fail($sformatf("COMMIT returned %b, command %h", came_back, command_back));
        u_ring.read_once(0, ADDRESS_STATUS, data, command_back, came_back);
        if (!came_back || command_back !== 8'h88 || data !== 8'h01)
            fail($sformatf("STATUS during a commit returned command %h, data %h, expected 88 and 01", command_back, data));
        u_ring.write_once(0, 8'h07, 8'h2A, command_back, came_back);
        if (!came_back || command_back !== 8'h0C)
            fail($sformatf("write during a commit returned command %h, expected REJ", command_back));
        u_ring.write_once(0, ADDRESS_COMMIT, 8'h00, command_back, came_back);
        if (!came_back || command_back !== 8'h0C)
            fail($sformatf("COMMIT during a commit returned command %h, expected REJ", command_back));
        read_expect(8'h07, 8'h15, "GAIN_INIT after a rejected write");
        u_ring.read_once(0, ADDRESS_GAIN, data, command_back, came_back);
        if (!came_back || command_back !== 8'h88)
            fail($sformatf("GAIN read during a commit returned command %h", command_back));
        clk_paused = 1'b0;
        core_model = ring_model;
        u_ring.wait_status_clear(0, 0);
        settle_clk(4);
        if (dfe_gain !== 6'h15)
            fail($sformatf("dfe_gain %h after committing GAIN_INIT 15", dfe_gain));

        // Snapshot pending
        for (int a = 8'h12; a <= 8'h17; a++) begin
            u_ring.read_once(0, 8'(a), data, command_back, came_back);
            held_before[a - 8'h12] = data;
        end
        clk_paused = 1'b1;
        u_ring.write_once(0, ADDRESS_SNAP, 8'h00, command_back, came_back);
        if (!came_back || command_back !== 8'h08)
            fail($sformatf("SNAP returned %b, command %h", came_back, command_back));
        u_ring.read_once(0, ADDRESS_STATUS, data, command_back, came_back);
        if (!came_back || command_back !== 8'h88 || data !== 8'h02)
            fail($sformatf("STATUS during a snapshot returned command %h, data %h, expected 88 and 02", command_back, data));
        for (int a = 8'h12; a <= 8'h17; a++) begin
            u_ring.read_once(0, 8'(a), data, command_back, came_back);
            if (!came_back || command_back !== 8'h88 || data !== held_before[a - 8'h12])
                fail($sformatf("read of %h during a snapshot returned command %h, data %h, expected 88 and the last snapshot %h",
                               a, command_back, data, held_before[a - 8'h12]));
        end
        u_ring.write_once(0, ADDRESS_SNAP, 8'h00, command_back, came_back);
        if (!came_back || command_back !== 8'h0C)
            fail($sformatf("SNAP during a snapshot returned command %h, expected REJ", command_back));
        u_ring.write_once(0, 8'h07, 8'h16, command_back, came_back);
        if (!came_back || command_back !== 8'h0C)
            fail($sformatf("configuration write during a snapshot returned command %h, expected REJ", command_back));
        clk_paused = 1'b0;
        u_ring.wait_status_clear(0, 1);
        read_expect(ADDRESS_GAIN, 8'h15, "GAIN after a snapshot");

        configure(8'h07, 8'h20);
        commit_registers();
    endtask

    // Both queue slots held while a third candidate waits
    task automatic test_burst();
        int peak;
        int release_at;

        if (u_case.cand_count[0] < 3) begin
            fail("burst case has fewer than three candidates on channel 0");
            return;
        end
        peak = u_case.cand[0][2][32:9];
        for (int late = 0; late < 2; late++) begin
            restart();
            release_at     = late ? peak + 384 + 40 : peak + 274 + 30;
            cand_skipped   = late ? peak : -1;
            release_enable = 1'b0;
            fork
                begin
                    while (taken < release_at)
                        @(negedge clk);
                    release_enable = 1'b1;
                end
            join_none
            replay_case(0, 40, late);
            cand_skipped = -1;
            $display("burst: slots held until sample %0d, third candidate at %0d %s", release_at, peak,
                     late ? "dropped" : "kept");
        end
    endtask

    // Two one-cycle requests on the presented slot, the second some cycles
    // after the first, with no copy running. Words 0 to 127 of the first
    // fill cycles 5 to 132 after it and the fetch streams from cycle 1 to
    // 132, so a second request in that span is ignored. One at 133 or later
    // fetches the slot again.
    task automatic fetch_twice(input logic [47:0] candidate, input int second);
        int peak;
        int offset;
        int word;
        int start;
        int words;
        int expected_words;
        int misplaced;
        int first_misplaced;
        int wrong;
        bit word_due;
        logic [31:0] expected;

        peak            = candidate[32:9];
        offset          = sss_offset();
        expected_words  = second > 132 ? 256 : 128;
        words           = 0;
        misplaced       = 0;
        first_misplaced = -1;
        wrong           = 0;
        fetch_active    = 1'b1;

        // Step k is what the rising edge k cycles after the first request takes
        @(negedge clk);
        for (int step = 0; step < FETCH_WATCH; step++) begin
            fetch_req = step == 0 || step == second;
            word = step - 5;
            if (second > 132 && step >= second + 5)
                word = step - second - 5;
            word_due = word >= 0 && word < 128;
            if (fetch_valid === 1'b1)
                words++;
            if (fetch_valid !== word_due) begin
                if (misplaced == 0)
                    first_misplaced = step;
                misplaced++;
            end else if (word_due) begin
                start = peak - 127 + (word < 64 ? 0 : offset) + 2 * (word % 64);
                expected = {fed_sample(start + 1), fed_sample(start)};
                if (fetch_data !== expected) begin
                    if (wrong == 0)
                        fail($sformatf("second fetch_req at t0+%0d: word %0d at t0+%0d is %h, expected %h",
                                       second, word, step, fetch_data, expected));
                    wrong++;
                end
            end
            @(negedge clk);
        end
        fetch_req    = 1'b0;
        fetch_active = 1'b0;

        if (words != expected_words)
            fail($sformatf("second fetch_req at t0+%0d: %0d words streamed, expected %0d", second, words, expected_words));
        if (misplaced > 0)
            fail($sformatf("second fetch_req at t0+%0d: fetch_valid out of place in %0d cycles, first at t0+%0d",
                           second, misplaced, first_misplaced));
        if (wrong > 0)
            fail($sformatf("second fetch_req at t0+%0d: %0d words with wrong data", second, wrong));
        $display("fetch: second fetch_req at t0+%0d, %0d words streamed", second, words);
    endtask

    // Second requests during the lead of 5 cycles, during the last words of
    // the stream, and in the first cycle after it
    task automatic test_fetch_streaming();
        int waited;
        int delays [10] = '{1, 2, 3, 4, 5, 129, 130, 131, 132, 133};
        logic [47:0] candidate;

        restart();
        pss_mode       = EXPECT_ANY;
        cand_mode      = EXPECT_ANY;
        fetch_repeat   = 0;
        release_enable = 1'b0;

        // First candidate of channel 0 only, so that no copy follows
        play(0, 0, 599, 32);
        waited = 0;
        while (cand_valid !== 1'b1 && waited < 4000) begin
            @(negedge clk);
            waited++;
        end
        if (cand_valid !== 1'b1) begin
            fail("fetch: no candidate presented 4,000 cycles after sample 599");
            release_enable = 1'b1;
            fetch_repeat   = 1;
            return;
        end
        settle_clk(100);
        candidate = cand_data;

        foreach (delays[i]) begin
            fetch_twice(candidate, delays[i]);
            settle_clk(20);
        end

        release_enable = 1'b1;
        fetch_repeat   = 1;
        quiet_checkers();
    endtask

    // Search and AGC switched off
    task automatic test_switches();
        // Search off, samples counted and nothing reported
        restart();
        configure(8'h00, 8'h02);
        commit_registers();
        pss_mode  = EXPECT_NONE;
        cand_mode = EXPECT_NONE;
        play(0, 0, 599, 40);
        settle_clk(400);
        check_status(600, 0, 0, "search off");

        // AGC off, gain word held at GAIN_INIT
        restart();
        configure(8'h00, 8'h01);
        configure(8'h07, 8'h2B);
        commit_registers();
        expect_gain(6'h2B);
        gain_mode = EXPECT_CASE;
        gain_channel = 0;
        pss_mode  = EXPECT_ANY;
        cand_mode = EXPECT_ANY;
        play_random = 1'b0;
        play(0, 0, 599, 40);
        settle_clk(200);
        drain();
        gain_mode = EXPECT_NONE;
        if (gain_updates != 0)
            fail("gain updates counted with AGC off");
    endtask

    // One pass of the case at a sample interval, judged without failing
    task automatic try_interval(input int interval, output bit clean);
        int count;
        int overruns;
        int drops;
        int length;

        length = u_case.sample_count < 800 ? u_case.sample_count : 800;
        restart();
        apply_case_config(0);
        pss_mode       = EXPECT_CASE;
        pss_channel    = 0;
        cand_mode      = EXPECT_CASE;
        cand_channel   = 0;
        latency_judged = interval >= 40;
        probe          = 1'b1;
        probe_misses   = 0;
        play(0, 0, length - 1, interval);
        drain();
        pss_complete(length);
        cand_complete(length);
        probe = 1'b0;
        read_counters(count, overruns, drops);
        clean = probe_misses == 0 && overruns == 0 && count == length;
        $display("interval %0d cycles: %0d samples taken, %0d overruns, %0d mismatches",
                 interval, count, overruns, probe_misses);
        if (count + overruns != length && overruns < 255)
            fail($sformatf("interval %0d: %0d samples taken and %0d overruns of %0d", interval, count, overruns, length));
        latency_judged = 1'b1;
    endtask

    // Shortest sample interval with every report and no overrun, stepping
    // down from 36 cycles, or up when 36 is not sustained
    task automatic test_interval();
        int best;
        bit clean;

        best = -1;
        try_interval(36, clean);
        if (clean) begin
            best = 36;
            for (int interval = 35; interval >= 20 && clean; interval--) begin
                try_interval(interval, clean);
                if (clean)
                    best = interval;
            end
        end else begin
            for (int interval = 38; interval <= 80 && !clean; interval += 2) begin
                try_interval(interval, clean);
                if (clean)
                    best = interval;
            end
        end
        if (best < 0)
            fail("no sample interval up to 80 cycles is sustained");
        $display("FIGURE sample_interval_cycles %0d", best);
    endtask

    // One sample waits and the next is lost
    task automatic test_overrun();
        int count;
        int overruns;
        int drops;
        int groups;

        restart();
        pss_mode  = EXPECT_ANY;
        cand_mode = EXPECT_ANY;
        latency_judged = 1'b0;

        // Two samples 10 cycles apart are both taken
        for (int k = 0; k < 4; k++) begin
            play(0, 0, 1, 10);
            settle_clk(100);
        end
        read_counters(count, overruns, drops);
        if (count != 8 || overruns != 0)
            fail($sformatf("pairs 10 cycles apart: %0d taken, %0d overruns, expected 8 and 0", count, overruns));

        // The third of three is lost
        groups = 5;
        for (int k = 0; k < groups; k++) begin
            play(0, 0, 2, 10);
            settle_clk(100);
        end
        read_counters(count, overruns, drops);
        if (count != 8 + 2 * groups || overruns != groups)
            fail($sformatf("triples 10 cycles apart: %0d taken, %0d overruns, expected %0d and %0d",
                           count, overruns, 8 + 2 * groups, groups));

        // Back to back samples are all counted one way or the other
        play(0, 0, 99, 1);
        settle_clk(100);
        read_counters(count, overruns, drops);
        if (count + overruns != 8 + 3 * groups + 100)
            fail($sformatf("back to back: %0d taken and %0d overruns of %0d offered", count, overruns, 8 + 3 * groups + 100));
        latency_judged = 1'b1;
    endtask

    // Pairs of samples 8 cycles apart, so that every other sample waits for
    // the correlator, with other values on the pins while dfe_valid is low
    task automatic test_paired(input int channel);
        restart();
        latency_judged = 1'b0;
        pins_scrambled = 1'b1;
        play_short     = 8;
        replay_part(channel, 700, 40, 0);
        play_short     = 0;
        pins_scrambled = 1'b0;
        latency_judged = 1'b1;
    endtask

    // SNAP data bytes as the partition takes them
    int snap_writes = 0;
    int ring_byte   = 3;
    bit snap_frame  = 1'b0;

    always @(posedge ring_clk) begin
        if (ring_in_frame === 1'b1) begin
            ring_byte  = 0;
            snap_frame = ring_in_data === 8'h00;
        end else if (ring_byte < 3) begin
            ring_byte = ring_byte + 1;
            if (ring_byte == 1)
                snap_frame = snap_frame && ring_in_data === ADDRESS_SNAP;
            if (ring_byte == 2 && snap_frame && ring_rst_n)
                snap_writes++;
        end
    end

    // Snapshots while samples arrive. In each step one sample arrives a
    // little later after the SNAP write than in the step before, as COUNT
    // bit 5 changes, and the snapshot must hold the count from before or
    // after that sample.
    task automatic test_snapshot_traffic(input int steps);
        int first_count;
        int last_count;
        int value;
        int writes;
        int missing;
        logic [7:0] data;

        restart();
        pss_mode  = EXPECT_ANY;
        cand_mode = EXPECT_ANY;
        for (int step = 0; step < steps; step++) begin
            missing = (31 - taken % 32 + 32) % 32;
            if (missing > 0)
                play(0, 0, missing - 1, 33);
            settle_clk(40);
            first_count = taken;
            writes = snap_writes;
            fork
                u_ring.snapshot(0);
                begin
                    wait (snap_writes != writes);
                    #(step * 6.1);
                    play(0, 0, 0, 33);
                end
            join
            settle_clk(40);
            last_count = taken;
            value = 0;
            for (int k = 0; k < 3; k++) begin
                u_ring.read(0, ADDRESS_COUNT_LO + 8'(k), data);
                value = value | (int'(data) << (8 * k));
            end
            if (value < first_count || value > last_count)
                fail($sformatf("snapshot step %0d: COUNT reads %0d, %0d samples taken before SNAP and %0d after",
                               step, value, first_count, last_count));
        end
        quiet_checkers();
    endtask

    // ========================================================================
    // Reset tests
    // ========================================================================

    // First sample and first frame right after each reset
    task automatic test_first_access();
        logic [7:0] command_back;
        logic [7:0] data;
        bit came_back;
        int count;
        int overruns;
        int drops;

        // Samples at the second and third rising edges after rst_n rises
        restart();
        pss_mode  = EXPECT_ANY;
        cand_mode = EXPECT_ANY;
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        settle_clk(20);
        #(period_ns / 4.0);
        player_drives = 1'b0;
        rst_n = 1'b1;
        @(posedge clk);
        @(negedge clk);
        dfe_valid = 1'b1;
        {dfe_q, dfe_i} = 16'h1111;
        @(negedge clk);
        {dfe_q, dfe_i} = 16'h2222;
        @(negedge clk);
        dfe_valid = 1'b0;
        player_drives = 1'b1;
        settle_clk(100);
        read_counters(count, overruns, drops);
        if (count != 1 || overruns != 0)
            fail($sformatf("samples at the second and third edges after rst_n: %0d taken, %0d overruns, expected 1 and 0",
                           count, overruns));

        // Frame entering at the third rising edge after ring_rst_n rises
        @(posedge ring_clk);
        #5.0;
        ring_rst_n = 1'b0;
        settle_ring(6);
        #5.0;
        ring_rst_n = 1'b1;
        registers_reset();
        @(posedge ring_clk);
        @(posedge ring_clk);
        u_ring.write_once(0, 8'h07, 8'h19, command_back, came_back);
        if (!came_back || command_back !== 8'h08)
            fail($sformatf("write at the third ring edge after ring_rst_n returned %b, command %h", came_back, command_back));
        else
            ring_model[7] = 8'h19;
        check_registers("after the first frame after ring_rst_n");
        configure(8'h07, 8'h20);
    endtask

    // In test mode the reset synchronizers are bypassed, so a sample at the
    // first rising edge after rst_n rises is taken, and a frame whose command
    // byte arrives at the first ring edge after ring_rst_n rises is served.
    task automatic test_mode_resets();
        logic [7:0] command_back;
        bit came_back;
        int count;
        int overruns;
        int drops;

        restart();
        pss_mode  = EXPECT_ANY;
        cand_mode = EXPECT_ANY;
        test_mode = 1'b1;
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        settle_clk(20);
        #(period_ns / 4.0);
        player_drives = 1'b0;
        rst_n = 1'b1;
        @(negedge clk);
        dfe_valid = 1'b1;
        {dfe_q, dfe_i} = 16'h3333;
        @(negedge clk);
        dfe_valid = 1'b0;
        player_drives = 1'b1;
        settle_clk(100);
        read_counters(count, overruns, drops);
        if (count != 1 || overruns != 0)
            fail($sformatf("test mode: sample at the first edge after rst_n gave COUNT %0d, OVERRUNS %0d, expected 1 and 0",
                           count, overruns));

        @(posedge ring_clk);
        #5.0;
        ring_rst_n = 1'b0;
        settle_ring(6);
        #5.0;
        ring_rst_n = 1'b1;
        registers_reset();
        u_ring.write_once(0, 8'h07, 8'h1B, command_back, came_back);
        if (!came_back || command_back !== 8'h08)
            fail($sformatf("test mode: write at the first ring edge after ring_rst_n returned %b, command %h",
                           came_back, command_back));
        else
            ring_model[7] = 8'h1B;
        check_registers("test mode, after the first frame after ring_rst_n");
        test_mode = 1'b0;
        restart();
    endtask

    // First frame after ring_rst_n rises, its command byte at the ring edge
    // given, with rst_n held low from the same reset or high throughout.
    // With rst_n held the core is still in reset when the frame arrives, so a
    // write comes back rejected with RST and a STATUS read shows bit 2.
    task automatic ring_first_frame(input bit core_held, input bit status_read, input int ring_edge);
        logic [7:0] command_back;
        logic [7:0] data;
        logic [7:0] command_expected;
        logic [7:0] status_expected;
        bit came_back;
        string what;

        what = $sformatf("THRESH_LO write at ring edge %0d after ring_rst_n", ring_edge);
        if (status_read)
            what = $sformatf("STATUS read at ring edge %0d after ring_rst_n", ring_edge);
        if (core_held)
            what = {what, " with rst_n held"};
        else
            what = {what, " alone"};
        status_expected = core_held ? 8'h04 : 8'h00;
        restart();
        @(posedge ring_clk);
        #5.0;
        if (core_held)
            rst_n = 1'b0;
        ring_rst_n = 1'b0;
        settle_ring(6);
        #5.0;
        ring_rst_n = 1'b1;
        registers_reset();
        repeat (ring_edge - 1)
            @(posedge ring_clk);

        // Frame at the edge
        if (status_read) begin
            command_expected = core_held ? 8'h8A : 8'h88;
            u_ring.read_once(0, ADDRESS_STATUS, data, command_back, came_back);
            if (!came_back || command_back !== command_expected || data !== status_expected)
                fail($sformatf("%s: returned %b, command %h, data %h, expected command %h and data %h",
                               what, came_back, command_back, data, command_expected, status_expected));
        end else begin
            command_expected = core_held ? 8'h0E : 8'h08;
            u_ring.write_once(0, 8'h01, 8'h5A, command_back, came_back);
            if (!came_back || command_back !== command_expected)
                fail($sformatf("%s: returned %b, command %h, expected %h", what, came_back, command_back,
                               command_expected));
            else if (!core_held)
                ring_model[1] = 8'h5A;
        end

        // Registers a few ring cycles later, and again once rst_n has risen
        settle_ring(3);
        check_registers(what);
        read_expect(ADDRESS_STATUS, status_expected, {what, ", STATUS after the frame"});
        if (core_held) begin
            #0.41;
            rst_n = 1'b1;
            settle_ring(4);
            settle_clk(4);
            check_registers({what, ", after rst_n"});
            read_expect(ADDRESS_STATUS, 8'h00, {what, ", STATUS after rst_n"});
        end
    endtask

    // Ring released first with rst_n held, and ring_rst_n alone
    task automatic test_ring_release();
        for (int held = 1; held >= 0; held--)
            for (int status_read = 0; status_read < 2; status_read++)
                for (int ring_edge = 3; ring_edge <= 5; ring_edge++)
                    ring_first_frame(held, status_read, ring_edge);
        $display("first frames at ring edges 3 to 5 after ring_rst_n, with rst_n held and high");
    endtask

    // Writes during and right after a main reset
    task automatic test_write_in_reset();
        logic [7:0] command_back;
        logic [7:0] data;
        bit came_back;
        bit accepted;

        restart();
        #0.41;
        rst_n = 1'b0;
        settle_ring(4);
        u_ring.write_once(0, 8'h07, 8'h0D, command_back, came_back);
        if (!came_back || command_back !== 8'h0E)
            fail($sformatf("write during rst_n returned %b, command %h, expected ACK, REJ and RST", came_back, command_back));
        u_ring.read_once(0, ADDRESS_STATUS, data, command_back, came_back);
        if (!came_back || command_back[3] !== 1'b1 || command_back[1] !== 1'b1 || data !== 8'h04)
            fail($sformatf("STATUS during rst_n returned command %h, data %h", command_back, data));
        u_ring.read_once(0, 8'h07, data, command_back, came_back);
        if (!came_back || data !== 8'h20)
            fail($sformatf("GAIN_INIT during rst_n returned %b, data %h", came_back, data));
        u_ring.write_once(0, ADDRESS_SNAP, 8'h00, command_back, came_back);
        if (!came_back || command_back[2] !== 1'b1)
            fail($sformatf("SNAP during rst_n returned command %h, expected REJ", command_back));

        // Right after release, either rejected and unchanged or accepted
        #0.41;
        rst_n = 1'b1;
        accepted = 1'b0;
        for (int attempt = 0; attempt < 32 && !accepted; attempt++) begin
            u_ring.write_once(0, 8'h07, 8'h0D, command_back, came_back);
            if (!came_back || command_back[3] !== 1'b1) begin
                fail($sformatf("write after rst_n returned %b, command %h", came_back, command_back));
                break;
            end
            accepted = command_back[2] !== 1'b1;
            if (!accepted) begin
                u_ring.read(0, 8'h07, data);
                if (data !== 8'h20)
                    fail($sformatf("rejected write changed GAIN_INIT to %h", data));
            end
        end
        if (!accepted)
            fail("writes still rejected 32 frames after rst_n");
        ring_model[7] = 8'h0D;
        check_registers("after the retried write");
        commit_registers();
        settle_clk(4);
        if (dfe_gain !== 6'h0D)
            fail($sformatf("dfe_gain %h after committing GAIN_INIT 0D following rst_n", dfe_gain));
        configure(8'h07, 8'h20);
        commit_registers();
    endtask

    // Main reset in mid-traffic, then the whole case again
    task automatic test_core_reset_traffic();
        int stop;
        restart();
        apply_case_config(0);
        pss_mode  = EXPECT_CASE;
        pss_channel = 0;
        cand_mode = EXPECT_ANY;
        gain_mode = EXPECT_NONE;
        stop = u_case.sample_count / 2 + $urandom_range(0, 200);
        play_background(0, 0, u_case.sample_count - 1, 40);
        while (taken < stop)
            @(posedge clk);
        pss_mode  = EXPECT_ANY;
        #($urandom_range(0, 400) * 0.1);
        playing = 1'b0;
        reset_core(100.0);
        check_registers("after rst_n in mid-traffic");
        if (dfe_gain !== 6'h20)
            fail($sformatf("dfe_gain %h after rst_n in mid-traffic, expected 20", dfe_gain));
        quiet_checkers();
        clear_checkers();
        replay_case(0, 40, 0);
    endtask

    // Ring reset in mid-traffic, with the core running
    task automatic test_ring_reset_traffic();
        int stop;
        int quiet;

        // Two commits leave both ends of the commit handshake as after reset
        restart();
        configure(8'h07, 8'h11);
        commit_registers();
        configure(8'h01, 8'hFF);
        configure(8'h02, 8'hFF);
        commit_registers();
        pss_mode  = EXPECT_NONE;
        cand_mode = EXPECT_NONE;
        gain_mode = EXPECT_NONE;

        // A point with no expected report within 40 samples either side
        stop = -1;
        for (int n = 300; n < u_case.sample_count - 300 && stop < 0; n += 7) begin
            quiet = 1;
            for (int k = 0; k < u_case.pss_count[0]; k++)
                if (int'(u_case.pss[0][k][56:33]) > n - 40 && int'(u_case.pss[0][k][56:33]) < n + 40)
                    quiet = 0;
            if (quiet)
                stop = n;
        end
        if (stop < 0) begin
            fail("case has no quiet point for the ring reset");
            return;
        end

        play_background(0, 0, u_case.sample_count - 1, 40);
        while (taken < stop)
            @(posedge clk);
        reset_ring(100.0);
        if (dfe_gain !== 6'h20)
            fail($sformatf("dfe_gain %h after ring_rst_n in mid-traffic, expected GAIN_INIT 20", dfe_gain));
        pss_from    = taken + 2;
        pss_pointer = 0;
        pss_mode    = EXPECT_FROM;
        cand_mode   = EXPECT_ANY;
        check_registers("after ring_rst_n in mid-traffic");
        while (playing)
            @(posedge clk);
        drain();
        pss_complete(u_case.sample_count);
        check_status(u_case.sample_count, 0, 0, "after ring_rst_n in mid-traffic");
        pss_mode = EXPECT_NONE;
    endtask

    // Gain word never a mix of old, new and default
    bit         watch_gain      = 1'b0;
    logic [5:0] watch_values [3] = '{6'h15, 6'h0A, 6'h20};

    task automatic check_watched_gain();
        if (watch_gain && rst_n && dfe_gain !== watch_values[0] && dfe_gain !== watch_values[1]
            && dfe_gain !== watch_values[2])
            fail($sformatf("dfe_gain %h during a reset sweep, expected %h, %h or %h", dfe_gain,
                           watch_values[0], watch_values[1], watch_values[2]));
    endtask

    // Reset of either domain swept across a commit or a snapshot
    task automatic sweep_handshake(input int which, input bit snapshot, input int steps);
        logic [7:0] command_back;
        logic [7:0] data;
        logic [2:0] status;
        bit came_back;
        bit released;
        real offset;
        string name;

        if (which == 0)
            name = "rst_n";
        else if (which == 1)
            name = "ring_rst_n";
        else
            name = "both resets";
        if (snapshot)
            $display("%s swept across a snapshot in %0d steps", name, steps);
        else
            $display("%s swept across a commit in %0d steps", name, steps);
        for (int step = 0; step < steps; step++) begin

            // Known start with AGC off and the gain word at 15
            configure(8'h00, 8'h01);
            configure(8'h07, 8'h15);
            commit_registers();
            settle_clk(4);
            if (dfe_gain !== 6'h15)
                fail($sformatf("%s step %0d: dfe_gain %h before the sweep, expected 15", name, step, dfe_gain));
            configure(8'h07, 8'h0A);
            gain_mode = EXPECT_NONE;
            watch_gain = 1'b1;
            watch_values = '{6'h15, 6'h0A, 6'h20};

            // Reset lands in cycle step of the transfer
            offset   = 1.3 + step * 5.9;
            released = 1'b0;
            fork
                begin
                    #(offset);
                    if (which != 1)
                        rst_n = 1'b0;
                    if (which != 0)
                        ring_rst_n = 1'b0;
                    #100.0;
                    rst_n      = 1'b1;
                    ring_rst_n = 1'b1;
                    released   = 1'b1;
                end
            join_none
            u_ring.judged = which == 0;
            u_ring.write_once(0, snapshot ? ADDRESS_SNAP : ADDRESS_COMMIT, 8'h00, command_back, came_back);
            wait (released);
            u_ring.judged = 1'b1;
            registers_reset();
            settle_ring(6);
            settle_clk(6);

            // Defaults on both sides, and no hang
            u_ring.read_status(0, status);
            if (status !== 3'b000)
                fail($sformatf("%s step %0d during a %s: STATUS %b after the reset", name, step,
                               snapshot ? "snapshot" : "commit", status));
            u_ring.wait_status_clear(0, 0);
            u_ring.wait_status_clear(0, 1);
            check_registers($sformatf("%s step %0d", name, step));
            read_expect(ADDRESS_COUNT_LO, 8'h00, $sformatf("%s step %0d, COUNT_LO before a snapshot", name, step));
            if (which != 1 && dfe_gain !== 6'h20)
                fail($sformatf("%s step %0d: dfe_gain %h after the reset, expected 20", name, step, dfe_gain));
            watch_gain = 1'b0;

            // Handshakes work again
            u_ring.snapshot(0);
            read_expect(ADDRESS_GAIN, {2'b00, dfe_gain}, $sformatf("%s step %0d, GAIN after a snapshot", name, step));
            configure(8'h00, 8'h01);
            configure(8'h07, 8'h2E);
            commit_registers();
            settle_clk(4);
            if (dfe_gain !== 6'h2E)
                fail($sformatf("%s step %0d: dfe_gain %h after a commit following the reset, expected 2E",
                               name, step, dfe_gain));
        end
    endtask

    // Minimum-length resets from random states
    task automatic test_random_resets(input int rounds);
        int which;
        int count;
        int overruns;
        int drops;
        for (int round = 0; round < rounds; round++) begin

            // Random registers and traffic
            pss_mode  = EXPECT_ANY;
            cand_mode = EXPECT_ANY;
            gain_mode = EXPECT_NONE;
            latency_judged = 1'b0;
            release_enable = $urandom_range(0, 1);
            for (int a = 0; a < REGISTERS; a++)
                if ($urandom_range(0, 1))
                    configure(8'(a), 8'($urandom));
            configure(8'h01, 8'h00);
            configure(8'h02, 8'($urandom_range(0, 2)));
            if ($urandom_range(0, 1))
                commit_registers();
            play_random   = 1'b1;
            play_interval = $urandom_range(40, 70);
            play_next     = 0;
            play_last     = 1 << 20;
            play_wait     = 0;
            playing       = 1'b1;
            settle_clk($urandom_range(50, 3000));

            // Reset at minimum length
            which = $urandom_range(0, 2);
            #($urandom_range(0, 100) * 0.0731);
            if (which != 1)
                rst_n = 1'b0;
            if (which != 0)
                ring_rst_n = 1'b0;
            #100.0;
            rst_n      = 1'b1;
            ring_rst_n = 1'b1;
            playing    = 1'b0;
            release_enable = 1'b1;
            registers_reset();
            settle_ring(6);
            settle_clk(6);

            // Defaults
            u_ring.wait_status_clear(0, 0);
            u_ring.wait_status_clear(0, 1);
            check_registers($sformatf("random reset %0d (%0d)", round, which));
            if (which != 1) begin
                if (dfe_gain !== 6'h20)
                    fail($sformatf("random reset %0d: dfe_gain %h, expected 20", round, dfe_gain));
                wait (!agent_busy);
                read_counters(count, overruns, drops);
                if (count != 0 || overruns != 0 || drops != 0)
                    fail($sformatf("random reset %0d: COUNT %0d, OVERRUNS %0d, CAND_DROPS %0d after rst_n",
                                   round, count, overruns, drops));
            end
            wait (!agent_busy);
        end
        latency_judged = 1'b1;
        play_random = 1'b0;
    endtask

    // ========================================================================
    // Test selection
    // ========================================================================

    initial begin
        real limit_ns;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        u_ring.verbose = $test$plusargs("ring_verbose");
        void'($urandom(seed));
        limit_ns = 30.0e6;
        void'($value$plusargs("limit_ns=%f", limit_ns));
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        verdict();
    end

    task automatic verdict();
        int total;
        $display("%0d ring frames, %0d repeated after REJ", u_ring.frames, u_ring.rejects);
        total = errors + u_ring.errors + u_case.errors;
        if (total == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", total, test_name);
            $fatal(1, "BENCH FAIL");
        end
    endtask

    initial begin
        // Both resets from power-up, at their minimum length
        #1.0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #100.0;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        settle_ring(4);
        settle_clk(4);
        $display("test %s, clk %0.3f ns", test_name, period_ns);

        case (test_name)
            "basic": begin
                u_case.load("basic");
                test_register_map();
                test_pending_rules();
                fetch_repeat = 2;
                run_case_channel(0, 40, 0);
                fetch_repeat = 1;
                fetch_interrupt = 1'b1;
                run_case_channel(1, 40, 0);
                fetch_interrupt = 1'b0;
                run_case_channel(2, 32, 0);
                run_case_channel(3, 32, 0);
            end
            "cosited": begin
                u_case.load("cosited");
                run_case_channel(0, 32, 0);

                // Sites at the reset THRESH and SECTOR_RATIO, whose candidates
                // hold entries that no PSS report listed, and channel 3 with
                // the sector test off. CTRL is written whole first, as older
                // software does, which must leave SECTOR_RATIO as it was.
                u_case.load("site_reset");
                for (int c = 0; c < 4; c++) begin
                    restart();
                    configure(8'h00, 8'h03);
                    commit_registers();
                    replay_case(c, 32, 0);
                end

                // N_ID_2 2 meets 16 M = SECTOR_RATIO x L exactly at the peak and stays out
                u_case.load("sector_edge");
                run_case_channel(0, 32, 0);

                // Sector entries whose own bin and N_ID_2 0's bin differ from the peak entry's
                u_case.load("sector_bins");
                for (int c = 0; c < 2; c++)
                    run_case_channel(c, 32, 0);

                u_case.load("cosited");
                test_snapshot_traffic(20);
                test_mode_resets();
            end
            "offset": begin
                u_case.load("offset380");
                for (int c = 0; c < 4; c++)
                    run_case_channel(c, 32, 0);
            end
            "burst": begin
                u_case.load("burst");
                run_case_channel(0, 32, 0);
                test_burst();
            end
            "noise": begin
                u_case.load("noise");
                for (int c = 0; c < 4; c++)
                    run_case_channel(c, 32, 0);
                u_case.load("basic");
                test_switches();
            end
            "windows": begin
                u_case.load("windows");
                pins_scrambled = 1'b1;
                for (int c = 0; c < 3; c++)
                    run_case_channel(c, 33, 0);
                pins_scrambled = 1'b0;
                test_paired(1);
                u_case.load("late_entries");
                for (int c = 0; c < 4; c++) begin
                    restart();
                    replay_part(c, 460, 32, 0);
                end
            end
            "edges": begin
                u_case.load("agc");
                run_case_channel(0, 32, 0);
                u_case.load("clamp");
                run_case_channel(0, 32, 0);
                u_case.load("dense");
                run_case_channel(3, 32, 0);
            end
            "interval": begin
                u_case.load("basic");
                test_interval();
                test_overrun();
            end
            "fetch": begin
                u_case.load("basic");
                test_fetch_streaming();
            end
            "resets": begin
                u_case.load("basic");
                test_first_access();
                test_ring_release();
                test_write_in_reset();
                test_core_reset_traffic();
                test_ring_reset_traffic();
                restart();
                for (int which = 0; which < 3; which++) begin
                    sweep_handshake(which, 1'b0, 40);
                    sweep_handshake(which, 1'b1, 40);
                end
                test_random_resets(12);
            end
            default:
                fail($sformatf("unknown test %s", test_name));
        endcase

        verdict();
    end

endmodule
