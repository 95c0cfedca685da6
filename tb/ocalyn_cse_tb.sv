// ============================================================================
// ocalyn_cse_tb.sv : self-checking testbench of the four-channel top
// ============================================================================

`timescale 1ns/1ps

module ocalyn_cse_tb;

    localparam int EXPECT_NONE  = 0;
    localparam int EXPECT_CASE  = 1;
    localparam int EXPECT_ANY   = 2;
    localparam int EXPECT_FROM  = 3;
    localparam int HISTORY      = 8192;
    localparam int LATENCY_MAX  = 52;
    localparam int COPY_CYCLES  = 512;
    localparam int SEARCH_CYCLES = 1564;
    localparam int NID2_CYCLES  = 1555;
    localparam int LAST_ROUND   = 127 + 28;
    localparam int TRANSFORM    = 490;
    localparam int SEARCH       = 1553;
    localparam int JOB_SPREAD   = 2;
    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LONG   = 2;
    localparam int READY_LOW    = 3;

    localparam logic [7:0] ADDRESS_COMMIT = 8'h0F;
    localparam logic [7:0] ADDRESS_STATUS = 8'h10;
    localparam logic [7:0] ADDRESS_SNAP   = 8'h11;

    localparam int         REGISTERS     = 9;
    localparam logic [7:0] CHANNEL_RESET [REGISTERS] = '{8'h03, 8'h00, 8'h02, 8'h12, 8'h01, 8'h20, 8'h08, 8'h20, 8'h05};
    localparam logic [7:0] CHANNEL_MASK  [REGISTERS] = '{8'h03, 8'hFF, 8'hFF, 8'hFF, 8'h01, 8'hFF, 8'hFF, 8'h3F, 8'h0F};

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
    logic [7:0]  ring_model [5][REGISTERS];
    logic [7:0]  core_model [5][REGISTERS];

    bit          clk_paused = 1'b0;
    longint      clk_rises  = 0;

    // In the resets run clk starts only after the power-up reset has ended,
    // so that the reset alone, without clock edges, must clear the core.
    initial begin
        string name;
        void'($value$plusargs("period_ns=%f", period_ns));
        if ($value$plusargs("test=%s", name) && name == "resets")
            #150.0;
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
    always @(posedge clk) clk_rises <= clk_rises + 1;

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
    bit ring_settled = 1'b0;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic [7:0]  dfe_i      [4] = '{default: '0};
    logic [7:0]  dfe_q      [4] = '{default: '0};
    logic        dfe_valid  [4] = '{default: 1'b0};
    wire  [5:0]  dfe_gain   [4];
    wire  [63:0] rpt_tdata;
    wire         rpt_tvalid;
    logic        rpt_tready = 1'b1;
    wire  [7:0]  ring_in_data;
    wire         ring_in_frame;
    wire  [7:0]  ring_out_data;
    wire         ring_out_frame;
    logic        scan_en    = 1'b0;
    logic        test_mode  = 1'b0;
    logic [7:0]  scan_in    = '0;
    wire  [7:0]  scan_out;

    ocalyn_cse dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .dfe0_i         (dfe_i[0]),
        .dfe0_q         (dfe_q[0]),
        .dfe0_valid     (dfe_valid[0]),
        .dfe0_gain      (dfe_gain[0]),
        .dfe1_i         (dfe_i[1]),
        .dfe1_q         (dfe_q[1]),
        .dfe1_valid     (dfe_valid[1]),
        .dfe1_gain      (dfe_gain[1]),
        .dfe2_i         (dfe_i[2]),
        .dfe2_q         (dfe_q[2]),
        .dfe2_valid     (dfe_valid[2]),
        .dfe2_gain      (dfe_gain[2]),
        .dfe3_i         (dfe_i[3]),
        .dfe3_q         (dfe_q[3]),
        .dfe3_valid     (dfe_valid[3]),
        .dfe3_gain      (dfe_gain[3]),
        .rpt_tdata      (rpt_tdata),
        .rpt_tvalid     (rpt_tvalid),
        .rpt_tready     (rpt_tready),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    ring_master #(.NODES(5)) u_ring (
        .ring_clk       (ring_clk),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame)
    );

    axis_monitor u_axis (
        .clk    (clk),
        .rst_n  (rst_n),
        .tdata  (rpt_tdata),
        .tvalid (rpt_tvalid),
        .tready (rpt_tready)
    );

    case_loader u_case ();

    task automatic check_outputs();
        for (int c = 0; c < 4; c++)
            if (core_active && $isunknown(dfe_gain[c]))
                fail($sformatf("dfe%0d_gain unknown", c));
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
    // DFE sample players
    // ========================================================================

    int          play_next     [4] = '{default: 0};
    int          play_last     [4] = '{default: -1};
    int          play_wait     [4] = '{default: 0};
    int          play_interval = 40;
    bit          play_random   = 1'b0;
    bit          playing       [4] = '{default: 1'b0};
    bit          player_drives = 1'b1;
    int          taken         [4] = '{default: 0};
    longint      stamp         [4][HISTORY];

    task automatic take_samples();
        for (int c = 0; c < 4; c++) begin
            if (!core_active) begin
                taken[c] = 0;
            end else if (dfe_valid[c] === 1'b1) begin
                if (taken[c] < HISTORY)
                    stamp[c][taken[c]] = cycle;
                gain_sample(c, taken[c]);
                taken[c]++;
            end
        end
    endtask

    always @(negedge clk) begin
        for (int c = 0; c < 4; c++) begin
            if (playing[c] && play_wait[c] == 0) begin
                if (play_random)
                    {dfe_q[c], dfe_i[c]} = 16'($urandom);
                else
                    {dfe_q[c], dfe_i[c]} = u_case.samples[c][play_next[c]];
                dfe_valid[c] = 1'b1;
                play_next[c]++;
                play_wait[c] = play_interval - 1;
                if (play_next[c] > play_last[c])
                    playing[c] = 1'b0;
            end else begin
                if (player_drives)
                    dfe_valid[c] = 1'b0;
                if (play_wait[c] > 0)
                    play_wait[c]--;
            end
        end
    end

    function automatic bit any_playing();
        return playing[0] || playing[1] || playing[2] || playing[3];
    endfunction

    // All four channels from their first sample, offset by a few cycles each
    task automatic play_all(input int last, input bit wait_end);
        for (int c = 0; c < 4; c++) begin
            play_next[c] = 0;
            play_last[c] = last;
            play_wait[c] = c;
            playing[c]   = 1'b1;
        end
        while (wait_end && any_playing())
            @(posedge clk);
    endtask

    // ========================================================================
    // Report stream
    // ========================================================================

    int          pss_mode     [4] = '{default: EXPECT_NONE};
    int          pss_from     [4] = '{default: 0};
    int          pss_pointer  [4] = '{default: 0};
    int          pss_beats    [4] = '{default: 0};
    int          pss_lost     [4] = '{default: 0};
    int          sss_mode     [4] = '{default: EXPECT_NONE};
    int          sss_pointer  [4] = '{default: 0};
    int          sss_beats    [4] = '{default: 0};
    bit          sss_seen     [4][int];
    int          line_cand    [4][512];
    int          sss_dropped  = 0;
    int          drop_flags   = 0;
    int          late_beats   = 0;
    bit          losses_allowed = 1'b0;
    int          worst_latency = 0;
    int          worst_offer   = 0;
    bit          late_due     = 1'b0;
    logic [63:0] late_expected = '0;
    longint      offer_cycle  = -1;
    bit          offer_open   = 1'b0;

    // SSS timing
    int          sss_offset   [4] = '{default: 274};
    longint      last_sss_cycle    = -1;
    logic [25:0] last_sss_candidate = '1;
    int          last_sss_channel  = -1;
    int          last_sss_peak     = -1;
    int          sss_interval_worst = 0;
    int          sss_intervals     = 0;
    int          idle_latency_worst = 0;
    int          idle_starts       = 0;

    // rpt_tready history, one bit a cycle
    bit          ready_low [longint];

    task automatic watch_ready();
        if (core_active && rpt_tready !== 1'b1)
            ready_low[cycle] = 1'b1;
    endtask

    function automatic bit ready_dropped(input longint from, input longint to);
        for (longint t = from; t <= to; t++)
            if (ready_low.exists(t))
                return 1'b1;
        return 1'b0;
    endfunction

    // First cycle of each offered beat
    task automatic offered_beat();
        if (!offer_open) begin
            offer_cycle = cycle;
            offer_open  = 1'b1;
        end
        if (rpt_tready === 1'b1)
            offer_open = 1'b0;
    endtask

    // A reset while clk is stopped is seen here, not at a clock edge
    always @(negedge rst_n) begin
        offer_open = 1'b0;
        late_due   = 1'b0;
        core_edges = 0;
    end

    task automatic report_beat(input logic [63:0] beat);
        int channel;
        channel = beat[61:60];

        // Late notice owed by the previous beat
        if (late_due) begin
            late_due = 1'b0;
            if (beat !== late_expected)
                fail($sformatf("beat %h where the late notice %h was due", beat, late_expected));
            else
                late_beats++;
            return;
        end

        case (beat[63:62])
            2'b01: pss_beat(channel, beat);
            2'b10: sss_beat(channel, beat);
            2'b11: fail($sformatf("late notice %h after no late PSS beat", beat));
            default: fail($sformatf("beat %h of type 00", beat));
        endcase
    endtask

    task automatic pss_beat(input int channel, input logic [63:0] beat);
        int          index;
        int          found;
        int          latency;
        int          offer_age;
        int          discarded;
        logic [56:0] expected;
        longint      sample_cycle;

        index = beat[55:32];
        pss_beats[channel]++;

        // Timing
        if (index >= taken[channel] || index >= HISTORY) begin
            fail($sformatf("PSS beat %h for sample %0d, only %0d samples taken on channel %0d",
                           beat, index, taken[channel], channel));
            return;
        end
        sample_cycle = stamp[channel][index];
        latency      = int'(cycle - sample_cycle);
        offer_age    = int'(offer_cycle - sample_cycle);
        if (offer_age > worst_offer)
            worst_offer = offer_age;
        if (offer_age > LATENCY_MAX)
            fail($sformatf("PSS beat %h first offered %0d cycles after its sample", beat, offer_age));
        if (latency > LATENCY_MAX) begin
            late_due      = 1'b1;
            late_expected = {2'b11, 2'(channel), 4'b0000, 24'(index), 24'd0, 8'(latency > 255 ? 255 : latency)};
            if (!ready_dropped(sample_cycle, cycle))
                fail($sformatf("PSS beat %h taken %0d cycles after its sample with rpt_tready high", beat, latency));
        end else if (latency > worst_latency) begin
            worst_latency = latency;
        end

        // Content
        if (pss_mode[channel] == EXPECT_NONE) begin
            fail($sformatf("unexpected PSS beat %h on channel %0d", beat, channel));
            return;
        end
        if (pss_mode[channel] == EXPECT_ANY || (pss_mode[channel] == EXPECT_FROM && index < pss_from[channel]))
            return;
        found = -1;
        for (int k = pss_pointer[channel]; k < u_case.pss_count[channel] && found < 0; k++)
            if (int'(u_case.pss[channel][k][56:33]) == index)
                found = k;
        if (found < 0) begin
            fail($sformatf("PSS beat %h on channel %0d matches no expected report from %0d on", beat, channel,
                           pss_pointer[channel]));
            return;
        end

        // Reports passed over were discarded
        discard(channel, pss_pointer[channel], found, discarded);
        if (beat[59] !== (discarded > 0))
            fail($sformatf("PSS beat %h: lost flag %b after %0d discarded reports", beat, beat[59], discarded));
        expected = u_case.pss[channel][found];
        if (beat[58:56] !== expected[32:30] || beat[31:30] !== 2'b00 || beat[29:0] !== expected[29:0])
            fail($sformatf("PSS beat %h on channel %0d, expected report %h", beat, channel, expected));
        pss_pointer[channel] = found + 1;
    endtask

    // Expected reports from first up to last, never sent
    task automatic discard(input int channel, input int first, input int last, output int count);
        int     index;
        longint sample_cycle;
        count = 0;
        for (int k = first; k < last; k++) begin
            index = u_case.pss[channel][k][56:33];
            if (pss_mode[channel] == EXPECT_FROM && index < pss_from[channel])
                continue;
            count++;
            pss_lost[channel]++;
            if (!losses_allowed) begin
                fail($sformatf("PSS report %h of channel %0d never sent", u_case.pss[channel][k], channel));
                continue;
            end
            sample_cycle = index < taken[channel] ? stamp[channel][index] : cycle;
            if (!ready_dropped(sample_cycle, sample_cycle + LATENCY_MAX))
                fail($sformatf("PSS report %h of channel %0d discarded with rpt_tready high for 52 cycles",
                               u_case.pss[channel][k], channel));
        end
    endtask

    function automatic bit silent_sss(input int channel, input int peak);
        int start;
        if (sss_mode[channel] != EXPECT_CASE)
            return 1'b0;
        start = peak - 127 + sss_offset[channel];
        if (start < 0 || start + 127 >= u_case.sample_count)
            return 1'b0;
        for (int n = start; n <= start + 127; n++)
            if (u_case.samples[channel][n] !== 16'h0000)
                return 1'b0;
        return 1'b1;
    endfunction

    // The case gives the winner's metric at the scaling, phase and limits
    // of the design, without the transform's own rounding, which has stayed
    // within 0.52%. A metric more than 2% away is not the winner's.
    real metric_worst = 0.0;

    task automatic check_metric(input int channel, input int line, input logic [63:0] beat);
        int  expected;
        int  slack;
        real deviation;
        expected  = u_case.metric[channel][line];
        slack     = expected / 50 + 16;
        deviation = 100.0 * (real'(beat[21:0]) - real'(expected)) / (expected > 0 ? real'(expected) : 1.0);
        if (deviation < 0.0)
            deviation = -deviation;
        if (deviation > metric_worst)
            metric_worst = deviation;
        if (int'(beat[21:0]) > expected + slack || int'(beat[21:0]) < expected - slack)
            fail($sformatf("SSS beat %h on channel %0d: metric %0d, expected %0d within %0d", beat, channel,
                           beat[21:0], expected, slack));
    endtask

    // Expected line equal to a beat, from the channel's pointer on
    function automatic int line_of(input int channel, input logic [35:0] got);
        for (int k = sss_pointer[channel]; k < u_case.sss_count[channel]; k++)
            if (u_case.sss[channel][k] === got)
                return k;
        return -1;
    endfunction

    task automatic sss_beat(input int channel, input logic [63:0] beat);
        logic [35:0] got;
        int          found;
        int          peak;
        longint      ready;

        // Bits [55:32] hold the entry's own sample, so the candidate's peak
        // comes from the case line that the beat matches
        got   = {beat[55:32], beat[31:22], beat[57:56]};
        found = line_of(channel, got);
        peak  = found >= 0 ? int'(u_case.cand[channel][line_cand[channel][found]][32:9]) : int'(beat[55:32]);
        sss_beats[channel]++;
        if (beat[58] !== 1'b0)
            fail($sformatf("SSS beat %h has bit 58 set", beat));
        if (beat[59] === 1'b1) begin
            drop_flags++;
            if (!losses_allowed)
                fail($sformatf("SSS beat %h carries the drop flag", beat));
        end

        // Back-to-back interval and idle-start latency
        if (peak + sss_offset[channel] < taken[channel] && peak + sss_offset[channel] < HISTORY) begin
            ready = stamp[channel][peak + sss_offset[channel]];
            if (channel != last_sss_channel || peak != last_sss_peak) begin
                if (last_sss_cycle >= 0 && ready + COPY_CYCLES <= last_sss_cycle - SEARCH_CYCLES) begin
                    sss_intervals++;
                    if (int'(cycle - last_sss_cycle) > sss_interval_worst)
                        sss_interval_worst = int'(cycle - last_sss_cycle);
                end
                if (last_sss_cycle < 0 || ready > last_sss_cycle) begin
                    idle_starts++;
                    if (int'(cycle - ready) > idle_latency_worst)
                        idle_latency_worst = int'(cycle - ready);
                end
            end
        end
        last_sss_cycle   = cycle;
        last_sss_channel = channel;
        last_sss_peak    = peak;

        // An SSS symbol of zeros gives zero tones, so every accumulator and
        // the winner's metric are zero
        if (silent_sss(channel, peak) && beat[21:0] !== 22'd0)
            fail($sformatf("SSS beat %h on channel %0d: metric %0d from an SSS window of zeros", beat, channel,
                           beat[21:0]));

        // Content
        case (sss_mode[channel])
            EXPECT_NONE:
                fail($sformatf("unexpected SSS beat %h on channel %0d", beat, channel));
            EXPECT_CASE: begin
                if (found < 0 || (found != sss_pointer[channel] && !losses_allowed)) begin
                    fail($sformatf("SSS beat %h on channel %0d (sample %0d, PCI %0d, bin %0d), expected %h", beat,
                                   channel, beat[55:32], beat[31:22], beat[57:56],
                                   sss_pointer[channel] < u_case.sss_count[channel] ? u_case.sss[channel][sss_pointer[channel]] : 'x));
                    if (found < 0)
                        return;
                end
                check_metric(channel, found, beat);
                sss_seen[channel][found] = 1'b1;
                sss_dropped += found - sss_pointer[channel];
                sss_pointer[channel] = found + 1;
            end
            default: ;
        endcase
    endtask

    // ========================================================================
    // rpt_tready
    // ========================================================================

    int ready_mode     = READY_HIGH;
    int ready_percent  = 70;
    int stall_low_min  = 100;
    int stall_low_max  = 2000;
    int stall_high_min = 50;
    int stall_high_max = 3000;

    initial begin
        int length;
        forever begin
            @(negedge clk);
            case (ready_mode)
                READY_RANDOM:
                    rpt_tready = $urandom_range(0, 99) < ready_percent;
                READY_LONG: begin
                    rpt_tready = 1'b0;
                    length = $urandom_range(stall_low_min, stall_low_max);
                    repeat (length) begin
                        @(negedge clk);
                        if (ready_mode != READY_LONG)
                            break;
                    end
                    rpt_tready = 1'b1;
                    length = $urandom_range(stall_high_min, stall_high_max);
                    repeat (length) begin
                        @(negedge clk);
                        if (ready_mode != READY_LONG)
                            break;
                    end
                end
                READY_LOW:
                    rpt_tready = 1'b0;
                default:
                    rpt_tready = 1'b1;
            endcase
        end
    end

    // ========================================================================
    // Gain words
    // ========================================================================

    int         gain_mode     [4] = '{default: EXPECT_NONE};
    logic [5:0] gain_expected [4] = '{default: 6'h20};
    logic [5:0] gain_previous [4] = '{default: 6'h20};
    longint     gain_due      [4] = '{default: -1};
    int         gain_updates  [4] = '{default: 0};

    task automatic gain_sample(input int channel, input int index);
        int block;
        if (gain_mode[channel] != EXPECT_CASE || !core_model[channel + 1][0][1] || index % 256 != 255)
            return;
        block = index / 256;
        if (block >= u_case.gain_count[channel])
            return;
        gain_previous[channel] = gain_expected[channel];
        gain_expected[channel] = u_case.gain[channel][block];
        gain_due[channel]      = cycle + 8;
        gain_updates[channel]++;
    endtask

    task automatic check_gain();
        for (int c = 0; c < 4; c++) begin
            if (!core_active || gain_mode[c] != EXPECT_CASE)
                continue;
            if (cycle >= gain_due[c] && dfe_gain[c] !== gain_expected[c])
                fail($sformatf("dfe%0d_gain %h, expected %h", c, dfe_gain[c], gain_expected[c]));
            else if (cycle < gain_due[c] && dfe_gain[c] !== gain_expected[c] && dfe_gain[c] !== gain_previous[c])
                fail($sformatf("dfe%0d_gain %h, expected %h or %h", c, dfe_gain[c], gain_previous[c], gain_expected[c]));
        end
    endtask

    // Gain word of channel 0 never a mix of old, new and default
    bit         watch_gain       = 1'b0;
    logic [5:0] watch_values [3] = '{6'h15, 6'h0A, 6'h20};

    task automatic check_watched_gain();
        if (watch_gain && rst_n && dfe_gain[0] !== watch_values[0] && dfe_gain[0] !== watch_values[1]
            && dfe_gain[0] !== watch_values[2])
            fail($sformatf("dfe0_gain %h during a reset sweep, expected %h, %h or %h", dfe_gain[0],
                           watch_values[0], watch_values[1], watch_values[2]));
    endtask

    // ========================================================================
    // Rising-edge checks of the clk domain, in order
    // ========================================================================

    always @(posedge clk) begin
        core_active = rst_n && core_edges == 2;
        core_edges  = !rst_n ? 0 : (core_edges < 2 ? core_edges + 1 : 2);
        check_outputs();
        take_samples();
        watch_ready();
        if (core_active && rpt_tvalid === 1'b1)
            offered_beat();
        if (core_active && rpt_tvalid === 1'b1 && rpt_tready === 1'b1)
            report_beat(rpt_tdata);
        check_gain();
        check_watched_gain();
    end

    // ========================================================================
    // Registers
    // ========================================================================

    function automatic logic [7:0] reset_value(input int node, input int address);
        if (node == 0)
            return address == 0 ? 8'h1F : 8'h00;
        return CHANNEL_RESET[address];
    endfunction

    function automatic logic [7:0] width_mask(input int node, input int address);
        if (node == 0)
            return address == 0 ? 8'h1F : 8'h00;
        return CHANNEL_MASK[address];
    endfunction

    task automatic registers_reset();
        for (int n = 0; n < 5; n++)
            for (int a = 0; a < REGISTERS; a++) begin
                ring_model[n][a] = reset_value(n, a);
                core_model[n][a] = reset_value(n, a);
            end
        for (int c = 0; c < 4; c++)
            sss_offset[c] = 274;
    endtask

    task automatic configure(input int node, input logic [7:0] address, input logic [7:0] data);
        u_ring.write(node, address, data);
        if (address < REGISTERS)
            ring_model[node][address] = data & width_mask(node, address);
    endtask

    task automatic commit_registers(input int node);
        int offset;
        u_ring.commit(node);
        core_model[node] = ring_model[node];
        if (node > 0) begin
            offset = {core_model[node][4][0], core_model[node][3]};
            sss_offset[node - 1] = offset < 128 ? 128 : (offset > 380 ? 380 : offset);
        end
    endtask

    task automatic read_expect(input int node, input logic [7:0] address, input logic [7:0] expected, input string what);
        logic [7:0] data;
        u_ring.read(node, address, data);
        if (data !== expected)
            fail($sformatf("%s: node %0d register %h reads %h, expected %h", what, node, address, data, expected));
    endtask

    task automatic check_registers(input int node, input string what);
        for (int a = 0; a < (node == 0 ? 1 : REGISTERS); a++)
            read_expect(node, 8'(a), ring_model[node][a], what);
    endtask

    task automatic apply_case_config();
        logic [23:0] entry;
        for (int k = 0; k < u_case.write_count; k++) begin
            entry = u_case.writes[k];
            if (entry[15:8] == ADDRESS_COMMIT)
                commit_registers(entry[23:16]);
            else
                configure(entry[23:16], entry[15:8], entry[7:0]);
        end
    endtask

    // Partition status after a snapshot
    task automatic check_channel_status(input int channel, input int count, input int drops, input string what);
        logic [7:0] data;
        int value;
        u_ring.snapshot(channel + 1);
        read_expect(channel + 1, 8'h12, {2'b00, dfe_gain[channel]}, {what, ", GAIN"});
        read_expect(channel + 1, 8'h13, 8'(drops > 255 ? 255 : drops), {what, ", CAND_DROPS"});
        read_expect(channel + 1, 8'h14, 8'h00, {what, ", OVERRUNS"});
        value = 0;
        for (int k = 0; k < 3; k++) begin
            u_ring.read(channel + 1, 8'h15 + 8'(k), data);
            value = value | (int'(data) << (8 * k));
        end
        if (value != count)
            fail($sformatf("%s: COUNT of channel %0d reads %0d, expected %0d", what, channel, value, count));
    endtask

    // Top status after a snapshot
    task automatic check_top_status(input string what);
        u_ring.snapshot(0);
        for (int c = 0; c < 4; c++)
            read_expect(0, 8'h12 + 8'(c), 8'(pss_lost[c] > 255 ? 255 : pss_lost[c]), $sformatf("%s, PSS_LOST%0d", what, c));
        read_expect(0, 8'h16, 8'(sss_dropped > 255 ? 255 : sss_dropped), {what, ", SSS_DROPS"});
        read_expect(0, 8'h17, 8'(late_beats > 255 ? 255 : late_beats), {what, ", LATE"});
    endtask

    // ========================================================================
    // Resets and case playback
    // ========================================================================

    task automatic settle_clk(input int edges);
        repeat (edges) @(posedge clk);
    endtask

    task automatic settle_ring(input int edges);
        repeat (edges) @(posedge ring_clk);
    endtask

    task automatic stop_players();
        for (int c = 0; c < 4; c++)
            playing[c] = 1'b0;
    endtask

    task automatic quiet_checkers();
        for (int c = 0; c < 4; c++) begin
            pss_mode[c]  = EXPECT_NONE;
            sss_mode[c]  = EXPECT_NONE;
            gain_mode[c] = EXPECT_NONE;
        end
    endtask

    task automatic clear_checkers();
        for (int c = 0; c < 4; c++) begin
            pss_pointer[c]  = 0;
            pss_beats[c]    = 0;
            pss_lost[c]     = 0;
            sss_pointer[c]  = 0;
            sss_beats[c]    = 0;
            sss_seen[c].delete();
            gain_updates[c] = 0;
            gain_previous[c] = core_model[c + 1][7][5:0];
            gain_expected[c] = core_model[c + 1][7][5:0];
            gain_due[c]      = -1;
        end
        sss_dropped      = 0;
        drop_flags       = 0;
        late_beats       = 0;
        worst_latency    = 0;
        worst_offer      = 0;
        metric_worst     = 0.0;
        last_sss_cycle   = -1;
        last_sss_channel = -1;
        last_sss_peak    = -1;
        ready_low.delete();
    endtask

    task automatic reset_both(input real length_ns);
        stop_players();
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

    task automatic restart();
        quiet_checkers();
        reset_both(200.0);
        clear_checkers();
    endtask

    // Wait until the engine has sent every SSS report it owes
    task automatic drain(input int quiet_cycles);
        int quiet;
        int cycles;
        quiet  = 0;
        cycles = 0;
        while (quiet < quiet_cycles && cycles < 200000) begin
            @(posedge clk);
            cycles++;
            quiet = rpt_tvalid === 1'b1 ? 0 : quiet + 1;
        end
        if (cycles >= 200000)
            fail("reports still flowing 200,000 cycles after the last sample");
    endtask

    // Every expected report and result seen, and the counters that match
    task automatic complete_case(input string what);
        int discarded;
        for (int c = 0; c < 4; c++) begin
            if (pss_mode[c] == EXPECT_CASE || pss_mode[c] == EXPECT_FROM)
                discard(c, pss_pointer[c], u_case.pss_count[c], discarded);
            if (sss_mode[c] == EXPECT_CASE && sss_pointer[c] != u_case.sss_count[c]) begin
                if (!losses_allowed)
                    fail($sformatf("%s: %0d of %0d SSS results on channel %0d", what, sss_pointer[c],
                                   u_case.sss_count[c], c));
                sss_dropped += u_case.sss_count[c] - sss_pointer[c];
            end
        end
        if (late_due)
            fail("late notice never sent");
        if (drop_flags > sss_dropped)
            fail($sformatf("%s: %0d SSS beats carry the drop flag after %0d drops", what, drop_flags, sss_dropped));
        check_top_status(what);
    endtask

    // A whole case on all four channels, from reset
    task automatic run_case(input string what, input bit check_counts);
        restart();
        apply_case_config();
        for (int c = 0; c < 4; c++) begin
            pss_mode[c]  = EXPECT_CASE;
            sss_mode[c]  = EXPECT_CASE;
            gain_mode[c] = EXPECT_CASE;
            gain_previous[c] = core_model[c + 1][7][5:0];
            gain_expected[c] = core_model[c + 1][7][5:0];
            if (core_model[c + 1][0][1] && u_case.gain_count[c] != u_case.sample_count / 256)
                fail($sformatf("case %s channel %0d: %0d gain words for %0d samples with AGC on",
                               u_case.loaded, c, u_case.gain_count[c], u_case.sample_count));
        end
        play_all(u_case.sample_count - 1, 1'b1);
        ready_mode = READY_HIGH;
        drain(6000);
        complete_case(what);
        if (check_counts)
            for (int c = 0; c < 4; c++)
                check_channel_status(c, u_case.sample_count, u_case.candidate_drops(c, sss_offset[c]),
                                     $sformatf("%s channel %0d", what, c));
        for (int c = 0; c < 4; c++)
            $display("%s channel %0d: %0d PSS beats, %0d lost, %0d SSS beats, %0d gain updates", what, c,
                     pss_beats[c], pss_lost[c], sss_beats[c], gain_updates[c]);
        $display("%s: worst PSS latency %0d cycles, first offered within %0d, %0d late notices, %0d SSS drops",
                 what, worst_latency, worst_offer, late_beats, sss_dropped);
        $display("%s: SSS metrics within %0.2f%% of the case", what, metric_worst);
        quiet_checkers();
    endtask

    // Lead of the job that serves nid2 in one candidate. Offsets within
    // JOB_SPREAD samples of the lead's, in the lead's bin, join its job.
    function automatic int job_lead(input logic [47:0] candidate, input int nid2);
        bit                served [3];
        logic signed [4:0] lead_offset;
        logic signed [4:0] offset;
        int                distance;
        served = '{default: 1'b0};
        for (int lead = 0; lead < 3; lead++) begin
            if (candidate[6 + lead] !== 1'b1 || served[lead])
                continue;
            lead_offset = candidate[33 + 5 * lead +: 5];
            for (int member = lead; member < 3; member++) begin
                offset   = candidate[33 + 5 * member +: 5];
                distance = int'(offset) - int'(lead_offset);
                if (candidate[6 + member] === 1'b1 && !served[member]
                    && candidate[2 * member +: 2] == candidate[2 * lead +: 2]
                    && distance <= JOB_SPREAD && distance >= -JOB_SPREAD) begin
                    served[member] = 1'b1;
                    if (member == nid2)
                        return lead;
                end
            end
        end
        return nid2;
    endfunction

    // The case gives one SSS line for each N_ID_2 of each candidate, in
    // candidate order and by N_ID_2, and each line holds its entry's own
    // sample, the peak plus the entry's offset.
    task automatic map_lines(input int channel);
        int                line;
        int                peak;
        logic signed [4:0] offset;
        line = 0;
        for (int j = 0; j < u_case.cand_count[channel] && u_case.sss_count[channel] > 0; j++)
            for (int nid2 = 0; nid2 < 3; nid2++) begin
                if (u_case.cand[channel][j][6 + nid2] !== 1'b1)
                    continue;
                peak   = u_case.cand[channel][j][32:9];
                offset = u_case.cand[channel][j][33 + 5 * nid2 +: 5];
                if (line >= u_case.sss_count[channel]) begin
                    fail($sformatf("case %s channel %0d: no SSS line for N_ID_2 %0d of the candidate at %0d",
                                   u_case.loaded, channel, nid2, peak));
                    return;
                end
                if (int'(u_case.sss[channel][line][11:2]) % 3 != nid2
                    || u_case.sss[channel][line][35:12] !== 24'(peak + int'(offset)))
                    fail($sformatf("case %s channel %0d: SSS line %0d (%h) is not N_ID_2 %0d at sample %0d of the candidate at %0d",
                                   u_case.loaded, channel, line, u_case.sss[channel][line], nid2, peak + int'(offset), peak));
                line_cand[channel][line] = j;
                line++;
            end
        if (u_case.sss_count[channel] > 0 && line != u_case.sss_count[channel])
            fail($sformatf("case %s channel %0d: %0d SSS lines for %0d entries of candidates", u_case.loaded, channel,
                           u_case.sss_count[channel], line));
    endtask

    // The case lists a candidate's results by N_ID_2. The top sends them by
    // job, in the order of the jobs' leads, and by N_ID_2 within one job.
    function automatic int job_key(input int channel, input int k);
        int nid2;
        nid2 = int'(u_case.sss[channel][k][11:2]) % 3;
        return 4 * job_lead(u_case.cand[channel][line_cand[channel][k]], nid2) + nid2;
    endfunction

    task automatic load_case(input string name);
        int first;
        int last;
        logic [35:0] line;
        logic [21:0] metric;
        u_case.load(name);
        for (int c = 0; c < 4; c++) begin
            map_lines(c);
            first = 0;
            while (first < u_case.sss_count[c]) begin
                last = first;
                while (last + 1 < u_case.sss_count[c] && line_cand[c][last + 1] == line_cand[c][first])
                    last++;
                for (int k = first + 1; k <= last; k++)
                    for (int j = k; j > first && job_key(c, j - 1) > job_key(c, j); j--) begin
                        line = u_case.sss[c][j];
                        u_case.sss[c][j] = u_case.sss[c][j - 1];
                        u_case.sss[c][j - 1] = line;
                        metric = u_case.metric[c][j];
                        u_case.metric[c][j] = u_case.metric[c][j - 1];
                        u_case.metric[c][j - 1] = metric;
                    end
                first = last + 1;
            end
        end
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // Ring through five nodes and the top's registers
    task automatic test_ring();
        logic [7:0] command_back;
        logic [7:0] data;
        bit came_back;

        for (int n = 0; n < 5; n++)
            check_registers(n, "after reset");
        read_expect(0, ADDRESS_STATUS, 8'h00, "top STATUS after reset");
        for (int a = 8'h12; a <= 8'h17; a++)
            read_expect(0, 8'(a), 8'h00, "top status before any snapshot");

        // Each node keeps its own registers
        for (int n = 1; n < 5; n++)
            configure(n, 8'h07, 8'(8'h10 + n));
        configure(0, 8'h00, 8'hFF);
        for (int n = 0; n < 5; n++)
            check_registers(n, "after writing each node");

        // Writes other than SNAP take no snapshot, so GAIN still reads zero
        for (int n = 1; n < 5; n++)
            read_expect(n, 8'h12, 8'h00, "GAIN after writes, before any snapshot");

        u_ring.write(0, 8'h05, 8'h77);
        read_expect(0, 8'h05, 8'h00, "top unlisted address");

        // Frames beyond the last node come back unserved
        for (int hop = 5; hop < 8; hop++) begin
            u_ring.transfer({1'b1, 3'(hop), 4'b0000}, 8'h07, 8'h00, command_back, data, came_back);
            if (!came_back || command_back !== {1'b1, 3'(hop - 5), 4'b0000} || data !== 8'h00)
                fail($sformatf("read for node %0d returned %b, command %h, data %h", hop, came_back, command_back, data));
        end

        // Gain words follow their commits
        for (int n = 1; n < 5; n++)
            commit_registers(n);
        settle_clk(4);
        for (int c = 0; c < 4; c++)
            if (dfe_gain[c] !== 6'(8'h11 + c))
                fail($sformatf("dfe%0d_gain %h after committing GAIN_INIT %h", c, dfe_gain[c], 8'h11 + c));
        configure(0, 8'h00, 8'h1F);
        for (int n = 1; n < 5; n++) begin
            configure(n, 8'h07, 8'h20);
            commit_registers(n);
        end
        commit_registers(0);
    endtask

    // Channel and SSS enables of the top
    task automatic test_enables();
        int discarded;
        restart();
        apply_case_config();
        configure(0, 8'h00, 8'h1A);
        commit_registers(0);
        for (int c = 0; c < 4; c++) begin
            pss_mode[c] = c == 0 || c == 2 ? EXPECT_NONE : EXPECT_CASE;
            sss_mode[c] = c == 0 || c == 2 ? EXPECT_ANY : EXPECT_CASE;
        end
        play_all(u_case.sample_count - 1, 1'b1);
        drain(6000);
        for (int c = 1; c < 4; c += 2)
            if (pss_pointer[c] != u_case.pss_count[c])
                fail($sformatf("channel %0d: %0d of %0d PSS reports with channels 0 and 2 off", c,
                               pss_pointer[c], u_case.pss_count[c]));

        restart();
        apply_case_config();
        configure(0, 8'h00, 8'h0F);
        commit_registers(0);
        for (int c = 0; c < 4; c++) begin
            pss_mode[c] = EXPECT_CASE;
            sss_mode[c] = EXPECT_NONE;
        end
        play_all(u_case.sample_count - 1, 1'b1);
        drain(6000);
        for (int c = 0; c < 4; c++)
            discard(c, pss_pointer[c], u_case.pss_count[c], discarded);
        quiet_checkers();
    endtask

    // Random or long rpt_tready stalls
    task automatic run_stalls(input int mode, input string what);
        losses_allowed = 1'b1;
        restart();
        apply_case_config();
        for (int c = 0; c < 4; c++) begin
            pss_mode[c] = EXPECT_CASE;
            sss_mode[c] = EXPECT_CASE;
        end
        ready_mode = mode;
        play_all(u_case.sample_count - 1, 1'b0);

        // One stall from an offered PSS beat over two groups of candidates
        if (mode == READY_LONG) begin
            while (taken[0] < u_case.sample_count / 3)
                @(posedge clk);
            ready_mode = READY_HIGH;
            @(negedge clk);
            while (!(rpt_tvalid === 1'b1 && rpt_tdata[63:62] == 2'b01) && any_playing())
                @(negedge clk);
            ready_mode = READY_LOW;
            rpt_tready = 1'b0;
            settle_clk(40000);
            ready_mode = READY_LONG;
        end
        while (any_playing())
            @(posedge clk);
        settle_clk(2000);
        ready_mode = READY_HIGH;
        drain(6000);
        complete_case(what);
        for (int c = 0; c < 4; c++)
            $display("%s channel %0d: %0d PSS beats, %0d discarded, %0d SSS beats", what, c,
                     pss_beats[c], pss_lost[c], sss_beats[c]);
        $display("%s: %0d late notices, %0d SSS drops, %0d flagged, %0d beats held by the sink", what,
                 late_beats, sss_dropped, drop_flags, u_axis.stalls);
        if (mode == READY_LONG && (late_beats == 0 || sss_dropped == 0 || drop_flags == 0
                                   || pss_lost[0] + pss_lost[1] + pss_lost[2] + pss_lost[3] == 0))
            fail($sformatf("%s: %0d late notices, %0d SSS drops flagged in %0d beats, and %0d discarded reports",
                           what, late_beats, sss_dropped, drop_flags, pss_lost[0] + pss_lost[1] + pss_lost[2] + pss_lost[3]));
        quiet_checkers();
        losses_allowed = 1'b0;
    endtask

    // Sustained load on four channels
    task automatic test_workload();
        run_case("workload", 1'b1);
        if (sss_intervals == 0)
            fail("workload: no candidate waited behind another");
        $display("workload: %0d back-to-back SSS intervals, %0d idle starts", sss_intervals, idle_starts);
        $display("FIGURE pss_latency_cycles %0d", worst_latency);
        $display("FIGURE sss_cycles %0d", sss_interval_worst);
        if (idle_starts > 0)
            $display("FIGURE sss_idle_latency_cycles %0d", idle_latency_worst);
    endtask

    // Every sector of each co-sited candidate reported with its own PCI
    task automatic check_sites(input string what, input int least);
        int    peak;
        int    found;
        int    sectors;
        int    sites;
        string names;
        sites = 0;
        for (int c = 0; c < 4; c++)
            for (int k = 0; k < u_case.cand_count[c]; k++) begin
                peak    = u_case.cand[c][k][32:9];
                sectors = 0;
                names   = "";
                for (int nid2 = 0; nid2 < 3; nid2++) begin
                    if (u_case.cand[c][k][6 + nid2] !== 1'b1)
                        continue;
                    sectors++;
                    found = -1;
                    for (int j = 0; j < u_case.sss_count[c]; j++)
                        if (line_cand[c][j] == k && int'(u_case.sss[c][j][11:2]) % 3 == nid2)
                            found = j;
                    if (found < 0)
                        fail($sformatf("%s: the case gives no result for N_ID_2 %0d of the candidate at %0d on channel %0d",
                                       what, nid2, peak, c));
                    else if (!sss_seen[c].exists(found))
                        fail($sformatf("%s: PCI %0d of the site at sample %0d on channel %0d never reported", what,
                                       u_case.sss[c][found][11:2], peak, c));
                    else
                        names = {names, $sformatf(" %0d", u_case.sss[c][found][11:2])};
                end
                if (sectors == 3)
                    sites++;
                if (sectors > 1)
                    $display("%s channel %0d: site at sample %0d, PCI%s reported", what, c, peak, names);
            end
        if (sites < least)
            fail($sformatf("%s: %0d candidates with three sectors, expected at least %0d", what, sites, least));
    endtask

    // Every entry of a candidate away from its peak reported with its own PCI
    task automatic check_entries(input string what, input int least, output int entries);
        int          peak;
        int          found;
        logic signed [4:0] offset;
        entries = 0;
        for (int c = 0; c < 4; c++)
            for (int k = 0; k < u_case.cand_count[c]; k++) begin
                peak = u_case.cand[c][k][32:9];
                for (int nid2 = 0; nid2 < 3; nid2++) begin
                    offset = u_case.cand[c][k][33 + 5 * nid2 +: 5];
                    if (u_case.cand[c][k][6 + nid2] !== 1'b1 || offset == 0)
                        continue;
                    found = -1;
                    for (int j = 0; j < u_case.sss_count[c]; j++)
                        if (line_cand[c][j] == k && int'(u_case.sss[c][j][11:2]) % 3 == nid2)
                            found = j;
                    if (found < 0) begin
                        fail($sformatf("%s: the case gives no result for N_ID_2 %0d of the candidate at %0d on channel %0d",
                                       what, nid2, peak, c));
                        continue;
                    end
                    if (!sss_seen[c].exists(found)) begin
                        fail($sformatf("%s: PCI %0d at sample %0d, offset %0d from the candidate at %0d on channel %0d, never reported",
                                       what, u_case.sss[c][found][11:2], u_case.sss[c][found][35:12], offset, peak, c));
                        continue;
                    end
                    entries++;
                    $display("%s channel %0d: PCI %0d at sample %0d, offset %0d and bin %0d from the candidate at %0d",
                             what, c, u_case.sss[c][found][11:2], u_case.sss[c][found][35:12], offset,
                             u_case.sss[c][found][1:0], peak);
                end
            end
        if (entries < least)
            fail($sformatf("%s: %0d entries away from their candidate's peak reported, expected at least %0d", what,
                           entries, least));
    endtask

    // ========================================================================
    // Reset tests
    // ========================================================================

    task automatic test_first_access();
        logic [7:0] command_back;
        bit came_back;
        logic [7:0] data;
        int value;

        restart();
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        settle_clk(20);
        #(period_ns / 4.0);
        player_drives = 1'b0;
        rst_n = 1'b1;
        @(posedge clk);
        @(negedge clk);
        for (int c = 0; c < 4; c++)
            dfe_valid[c] = 1'b1;
        @(negedge clk);
        @(negedge clk);
        for (int c = 0; c < 4; c++)
            dfe_valid[c] = 1'b0;
        player_drives = 1'b1;
        settle_clk(100);
        for (int c = 0; c < 4; c++) begin
            u_ring.snapshot(c + 1);
            value = 0;
            for (int k = 0; k < 3; k++) begin
                u_ring.read(c + 1, 8'h15 + 8'(k), data);
                value = value | (int'(data) << (8 * k));
            end
            read_expect(c + 1, 8'h14, 8'h00, "OVERRUNS after the first samples");
            if (value != 1)
                fail($sformatf("channel %0d: samples at the second and third edges after rst_n gave COUNT %0d, expected 1",
                               c, value));
        end

        // Frame entering at the third ring edge after ring_rst_n rises
        @(posedge ring_clk);
        #5.0;
        ring_rst_n = 1'b0;
        settle_ring(6);
        #5.0;
        ring_rst_n = 1'b1;
        registers_reset();
        @(posedge ring_clk);
        @(posedge ring_clk);
        u_ring.write_once(4, 8'h07, 8'h19, command_back, came_back);
        if (!came_back || command_back !== 8'h08)
            fail($sformatf("write to node 4 at the third ring edge after ring_rst_n returned %b, command %h",
                           came_back, command_back));
        else
            ring_model[4][7] = 8'h19;
        check_registers(4, "after the first frame after ring_rst_n");
        configure(4, 8'h07, 8'h20);
    endtask

    // First frame for node 0 after ring_rst_n rises, its command byte at the
    // ring edge given, with rst_n held low from the same reset or high
    // throughout. With rst_n held the core is still in reset when the frame
    // arrives, so a write comes back rejected with RST and a STATUS read
    // shows bit 2.
    task automatic ring_first_frame(input bit core_held, input bit status_read, input int ring_edge);
        logic [7:0] command_back;
        logic [7:0] data;
        logic [7:0] command_expected;
        logic [7:0] status_expected;
        bit came_back;
        string what;

        what = $sformatf("node 0 CTRL write at ring edge %0d after ring_rst_n", ring_edge);
        if (status_read)
            what = $sformatf("node 0 STATUS read at ring edge %0d after ring_rst_n", ring_edge);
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
            u_ring.write_once(0, 8'h00, 8'h05, command_back, came_back);
            if (!came_back || command_back !== command_expected)
                fail($sformatf("%s: returned %b, command %h, expected %h", what, came_back, command_back,
                               command_expected));
            else if (!core_held)
                ring_model[0][0] = 8'h05;
        end

        // CTRL a few ring cycles later, and again once rst_n has risen
        settle_ring(3);
        check_registers(0, what);
        read_expect(0, ADDRESS_STATUS, status_expected, {what, ", STATUS after the frame"});
        if (core_held) begin
            #0.41;
            rst_n = 1'b1;
            settle_ring(4);
            settle_clk(4);
            check_registers(0, {what, ", after rst_n"});
            read_expect(0, ADDRESS_STATUS, 8'h00, {what, ", STATUS after rst_n"});
        end
    endtask

    // Ring released first with rst_n held, and ring_rst_n alone
    task automatic test_ring_release();
        for (int held = 1; held >= 0; held--)
            for (int status_read = 0; status_read < 2; status_read++)
                for (int ring_edge = 3; ring_edge <= 5; ring_edge++)
                    ring_first_frame(held, status_read, ring_edge);
        $display("first frames for node 0 at ring edges 3 to 5 after ring_rst_n, with rst_n held and high");
    endtask

    // Writes during and right after rst_n
    task automatic test_write_in_reset();
        logic [7:0] command_back;
        logic [7:0] data;
        bit came_back;
        bit accepted;

        restart();
        #0.41;
        rst_n = 1'b0;
        settle_ring(4);
        for (int n = 0; n < 5; n++) begin
            u_ring.write_once(n, n == 0 ? 8'h00 : 8'h07, 8'h0D, command_back, came_back);
            if (!came_back || command_back !== 8'h0E)
                fail($sformatf("write to node %0d during rst_n returned %b, command %h, expected ACK, REJ and RST",
                               n, came_back, command_back));
            u_ring.read_once(n, ADDRESS_STATUS, data, command_back, came_back);
            if (!came_back || command_back[3] !== 1'b1 || command_back[1] !== 1'b1 || data !== 8'h04)
                fail($sformatf("STATUS of node %0d during rst_n returned command %h, data %h", n, command_back, data));
        end
        if (rpt_tvalid !== 1'b0)
            fail("rpt_tvalid high during rst_n");

        // Right after release, either rejected and unchanged or accepted
        #0.41;
        rst_n = 1'b1;
        accepted = 1'b0;
        for (int attempt = 0; attempt < 32 && !accepted; attempt++) begin
            u_ring.write_once(2, 8'h07, 8'h0D, command_back, came_back);
            if (!came_back || command_back[3] !== 1'b1) begin
                fail($sformatf("write after rst_n returned %b, command %h", came_back, command_back));
                break;
            end
            accepted = command_back[2] !== 1'b1;
            if (!accepted) begin
                u_ring.read(2, 8'h07, data);
                if (data !== 8'h20)
                    fail($sformatf("rejected write changed GAIN_INIT of node 2 to %h", data));
            end
        end
        if (!accepted)
            fail("writes still rejected 32 frames after rst_n");
        ring_model[2][7] = 8'h0D;
        commit_registers(2);
        settle_clk(4);
        if (dfe_gain[1] !== 6'h0D)
            fail($sformatf("dfe1_gain %h after committing GAIN_INIT 0D following rst_n", dfe_gain[1]));
        configure(2, 8'h07, 8'h20);
        commit_registers(2);
    endtask

    // Main reset in mid-traffic, then the whole case again
    task automatic test_core_reset_traffic();
        restart();
        apply_case_config();
        for (int c = 0; c < 4; c++) begin
            pss_mode[c] = EXPECT_ANY;
            sss_mode[c] = EXPECT_ANY;
        end
        play_all(u_case.sample_count - 1, 1'b0);
        settle_clk(u_case.sample_count * 20 + $urandom_range(0, 4000));
        #($urandom_range(0, 60) * 0.1);
        stop_players();
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        registers_reset();
        settle_ring(4);
        settle_clk(4);
        for (int n = 0; n < 5; n++)
            check_registers(n, "after rst_n in mid-traffic");
        for (int c = 0; c < 4; c++)
            if (dfe_gain[c] !== 6'h20)
                fail($sformatf("dfe%0d_gain %h after rst_n in mid-traffic, expected 20", c, dfe_gain[c]));
        quiet_checkers();
        clear_checkers();
        apply_case_config();
        for (int c = 0; c < 4; c++) begin
            pss_mode[c] = EXPECT_CASE;
            sss_mode[c] = EXPECT_CASE;
        end
        play_all(u_case.sample_count - 1, 1'b1);
        drain(6000);
        complete_case("replay after rst_n");
        quiet_checkers();
    endtask

    // Ring reset in mid-traffic, with reports going on
    task automatic test_ring_reset_traffic();
        // Two commits leave both ends of the commit handshake as after reset
        restart();
        apply_case_config();
        configure(0, 8'h00, 8'h1E);
        commit_registers(0);
        commit_registers(0);
        pss_mode[0] = EXPECT_NONE;
        sss_mode[0] = EXPECT_ANY;
        for (int c = 1; c < 4; c++) begin
            pss_mode[c] = EXPECT_CASE;
            sss_mode[c] = EXPECT_CASE;
        end
        play_all(u_case.sample_count - 1, 1'b0);
        settle_clk(u_case.sample_count * 20);
        #0.53;
        ring_rst_n = 1'b0;
        #100.0;
        ring_rst_n = 1'b1;
        for (int n = 1; n < 5; n++)
            ring_model[n] = CHANNEL_RESET;
        ring_model[0][0] = 8'h1F;
        settle_ring(4);
        pss_from[0] = taken[0] + 2;
        pss_mode[0] = EXPECT_FROM;
        for (int n = 0; n < 5; n++)
            check_registers(n, "after ring_rst_n in mid-traffic");
        while (any_playing())
            @(posedge clk);
        drain(6000);
        complete_case("ring_rst_n in mid-traffic");
        quiet_checkers();
    endtask

    // Reset of either domain swept across a commit or a snapshot of node 1
    task automatic sweep_handshake(input int which, input bit snapshot, input int steps);
        logic [7:0] command_back;
        logic [2:0] status;
        bit came_back;
        bit released;
        string name;

        if (which == 0)
            name = "rst_n";
        else if (which == 1)
            name = "ring_rst_n";
        else
            name = "both resets";
        for (int step = 0; step < steps; step++) begin
            configure(1, 8'h00, 8'h01);
            configure(1, 8'h07, 8'h15);
            commit_registers(1);
            settle_clk(4);
            if (dfe_gain[0] !== 6'h15)
                fail($sformatf("%s step %0d: dfe0_gain %h before the sweep, expected 15", name, step, dfe_gain[0]));
            configure(1, 8'h07, 8'h0A);
            watch_gain = 1'b1;

            released = 1'b0;
            fork
                begin
                    #(60.3 + step * 9.7);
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
            u_ring.write_once(1, snapshot ? ADDRESS_SNAP : ADDRESS_COMMIT, 8'h00, command_back, came_back);
            wait (released);
            u_ring.judged = 1'b1;
            registers_reset();
            settle_ring(6);
            settle_clk(6);

            for (int n = 0; n < 2; n++) begin
                u_ring.read_status(n, status);
                if (status !== 3'b000)
                    fail($sformatf("%s step %0d: STATUS of node %0d %b after the reset", name, step, n, status));
                check_registers(n, $sformatf("%s step %0d", name, step));
            end
            if (which != 1 && dfe_gain[0] !== 6'h20)
                fail($sformatf("%s step %0d: dfe0_gain %h after the reset, expected 20", name, step, dfe_gain[0]));
            watch_gain = 1'b0;
            configure(1, 8'h00, 8'h01);
            configure(1, 8'h07, 8'h2E);
            commit_registers(1);
            u_ring.snapshot(0);
            u_ring.snapshot(1);
            settle_clk(4);
            if (dfe_gain[0] !== 6'h2E)
                fail($sformatf("%s step %0d: dfe0_gain %h after a commit following the reset", name, step, dfe_gain[0]));
        end
    endtask

    // rst_n with clk stopped, from a falling clk edge. The reset alone must
    // clear the core, and a beat after it fails the quiet checkers.
    task automatic stopped_reset(input string what);
        longint rises;
        stop_players();
        quiet_checkers();
        dfe_valid[0] = 1'b0;
        clk_paused   = 1'b1;
        #(period_ns);
        rises = clk_rises;
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        #(period_ns / 3.0);
        if (clk_rises != rises || clk !== 1'b0)
            fail($sformatf("%s: %0d clk edges while rst_n was low", what, clk_rises - rises));
        clk_paused = 1'b0;
        registers_reset();
        settle_clk(400);
    endtask

    int first_latency = 0;

    task automatic play_channel0();
        restart();
        apply_case_config();
        pss_mode[0]  = EXPECT_ANY;
        sss_mode[0]  = EXPECT_ANY;
        play_next[0] = 0;
        play_last[0] = u_case.sample_count - 1;
        play_wait[0] = 0;
        playing[0]   = 1'b1;
    endtask

    // rst_n with clk stopped in the last round of the second search of a
    // co-sited candidate. A tag of the search pipeline that the reset left
    // set would start that round's maximum search again after the reset and
    // send an SSS beat. The stops are counted back from the second beat, due
    // 1,555 cycles after the first. The last round's 127 tones and the tail
    // of 28 end before that beat, so a stop fewer than 155 cycles before it
    // falls after the round has started. The design's own delay from the
    // round to the beat, 44 cycles, puts the default stops 1 and 3 cycles
    // into the round's maximum search.
    task automatic test_stopped_clock(input int ahead, input int steps, input int stride);
        longint first_beat;
        longint due;
        int     peak;
        void'($value$plusargs("stop_ahead=%d", ahead));
        play_interval = 32;
        peak          = u_case.cand[0][0][32:9];

        // First and second beats of the candidate without a reset
        play_channel0();
        wait (sss_beats[0] > 0);
        first_beat    = cycle;
        first_latency = int'(first_beat - stamp[0][peak + sss_offset[0]]);
        if (last_sss_peak != peak)
            fail($sformatf("stopped clk: first SSS beat for peak %0d, expected %0d", last_sss_peak, peak));
        wait (sss_beats[0] > 1);
        if (last_sss_peak != peak || cycle - first_beat != NID2_CYCLES)
            fail($sformatf("stopped clk: second SSS beat (peak %0d) %0d cycles after the first, expected %0d",
                           last_sss_peak, cycle - first_beat, NID2_CYCLES));

        for (int step = 0; step < steps; step++) begin
            play_channel0();
            wait (sss_beats[0] > 0);
            due = cycle + NID2_CYCLES;
            while (cycle < due - ahead + stride * step)
                @(negedge clk);

            // The search must still be in its last round
            if (sss_beats[0] != 1)
                fail($sformatf("stopped clk step %0d: %0d SSS beats taken when clk stopped, %0d cycles before the second was due",
                               step, sss_beats[0], due - cycle));
            if (due - cycle > LAST_ROUND || due <= cycle)
                fail($sformatf("stopped clk step %0d: clk stopped %0d cycles before the second SSS beat, outside the last round (1 to %0d)",
                               step, due - cycle, LAST_ROUND));
            stopped_reset($sformatf("stopped clk step %0d", step));
        end
        play_interval = 40;
    endtask

    // rst_n with clk stopped while the SSS symbol of a lone candidate is
    // transformed, which is when the channel estimate's separation pass
    // runs. The first beat is due as many cycles after sample p + D as in
    // the run above without a reset. The search and its hand-over take the
    // last 1,553 cycles or more before it, and the SSS transform the 490
    // before those, so a stop that far ahead of the beat, and then some way
    // into the transform, lands in it. The candidate is then played again
    // from reset and must give the case's results.
    task automatic test_stopped_estimate(input int into);
        longint due;
        int     peak;
        int     results;
        void'($value$plusargs("stop_into=%d", into));
        play_interval = 32;
        peak          = u_case.cand[0][0][32:9];
        results       = $countones(u_case.cand[0][0][8:6]);

        play_channel0();
        wait (taken[0] > peak + sss_offset[0]);
        due = stamp[0][peak + sss_offset[0]] + first_latency;
        while (cycle < due - SEARCH - TRANSFORM + into)
            @(negedge clk);
        if (first_latency < SEARCH + TRANSFORM || sss_beats[0] != 0 || into < 0 || into >= TRANSFORM)
            fail($sformatf("stopped estimate: clk stopped %0d cycles into the SSS transform, after %0d SSS beats",
                           into, sss_beats[0]));
        stopped_reset("stopped estimate");

        // The same candidate from reset
        play_channel0();
        sss_mode[0] = EXPECT_CASE;
        wait (sss_beats[0] >= results);
        if (sss_pointer[0] != results)
            fail($sformatf("stopped estimate: %0d of the first candidate's %0d results after the reset",
                           sss_pointer[0], results));
        stop_players();
        quiet_checkers();
        play_interval = 40;
    endtask

    // Minimum-length resets from random states, with random traffic and stalls
    task automatic test_random_resets(input int rounds);
        int which;
        for (int round = 0; round < rounds; round++) begin
            quiet_checkers();
            for (int c = 0; c < 4; c++) begin
                pss_mode[c] = EXPECT_ANY;
                sss_mode[c] = EXPECT_ANY;
            end
            losses_allowed = 1'b1;
            for (int n = 1; n < 5; n++) begin
                configure(n, 8'h01, 8'h00);
                configure(n, 8'h02, 8'($urandom_range(0, 2)));
                if ($urandom_range(0, 1) == 1)
                    commit_registers(n);
            end
            ready_mode    = $urandom_range(0, 2);
            play_random   = 1'b1;
            play_interval = $urandom_range(40, 70);
            for (int c = 0; c < 4; c++) begin
                play_next[c] = 0;
                play_last[c] = 1 << 20;
                play_wait[c] = c;
                playing[c]   = 1'b1;
            end
            settle_clk($urandom_range(50, 6000));

            which = $urandom_range(0, 2);
            #($urandom_range(0, 100) * 0.0731);
            if (which != 1)
                rst_n = 1'b0;
            if (which != 0)
                ring_rst_n = 1'b0;
            #100.0;
            stop_players();
            rst_n      = 1'b1;
            ring_rst_n = 1'b1;
            registers_reset();
            settle_ring(6);
            settle_clk(6);
            for (int n = 0; n < 5; n++) begin
                u_ring.wait_status_clear(n, 0);
                check_registers(n, $sformatf("random reset %0d (%0d)", round, which));
            end
            if (which != 1)
                for (int c = 0; c < 4; c++)
                    if (dfe_gain[c] !== 6'h20)
                        fail($sformatf("random reset %0d: dfe%0d_gain %h, expected 20", round, c, dfe_gain[c]));
            ready_mode = READY_HIGH;
        end
        play_random    = 1'b0;
        play_interval  = 40;
        losses_allowed = 1'b0;
        quiet_checkers();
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
        limit_ns = 20.0e6;
        void'($value$plusargs("limit_ns=%f", limit_ns));
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        verdict();
    end

    task automatic verdict();
        int total;
        $display("%0d ring frames, %0d repeated after REJ", u_ring.frames, u_ring.rejects);
        total = errors + u_ring.errors + u_case.errors + u_axis.errors;
        if (total == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", total, test_name);
            $fatal(1, "BENCH FAIL");
        end
    endtask

    initial begin
        int entries_found;
        registers_reset();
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
                load_case("basic");
                test_ring();
                run_case("basic", 1'b1);
                $display("idle-start SSS latency %0d cycles over %0d candidates", idle_latency_worst, idle_starts);
            end
            // The co-sited sites follow in the same run, so that the
            // design's own bench judges them
            "cosited": begin
                load_case("cosited");
                run_case("cosited", 1'b1);
                load_case("site_flat");
                run_case("site_flat", 1'b1);
                check_sites("site_flat", 3);
                load_case("site_paths");
                run_case("site_paths", 1'b1);
                check_sites("site_paths", 3);
                load_case("site_reset");
                run_case("site_reset", 1'b1);
                check_sites("site_reset", 6);
                load_case("sector_edge");
                run_case("sector_edge", 1'b1);
            end
            "site_flat": begin
                load_case("site_flat");
                run_case("site_flat", 1'b1);
                check_sites("site_flat", 3);
            end
            "site_paths": begin
                load_case("site_paths");
                run_case("site_paths", 1'b1);
                check_sites("site_paths", 3);
            end
            "site_reset": begin
                load_case("site_reset");
                run_case("site_reset", 1'b1);
                check_sites("site_reset", 6);
            end
            "offset": begin
                load_case("offset380");
                run_case("offset380", 1'b1);
                load_case("queue");
                run_case("queue", 1'b1);
            end
            "burst": begin
                load_case("burst");
                run_case("burst", 1'b1);
            end
            // An odd sample interval also shows a state that flips in every
            // cycle between samples
            "windows": begin
                load_case("windows");
                play_interval = 41;
                run_case("windows", 1'b1);
                check_entries("windows", 1, entries_found);
                load_case("late_entries");
                run_case("late_entries", 1'b1);
                check_entries("late_entries", 9, entries_found);
                $display("FIGURE late_entries_found %0d", entries_found);
            end
            "clamp": begin
                load_case("clamp");
                play_interval = 41;
                run_case("clamp", 1'b1);
            end
            "dense": begin
                load_case("dense");
                play_interval = 41;
                run_case("dense", 1'b1);
                load_case("agc");
                run_case("agc", 1'b1);
            end
            "enables": begin
                load_case("basic");
                test_enables();
            end
            "workload": begin
                load_case("workload");
                test_workload();
            end
            "stalls": begin
                load_case("workload");
                ready_percent = 30;
                run_stalls(READY_RANDOM, "random stalls");
            end
            "long_stalls": begin
                load_case("workload");
                run_stalls(READY_LONG, "long stalls");
            end
            "resets": begin
                load_case("basic");
                test_first_access();
                test_ring_release();
                test_write_in_reset();
                test_core_reset_traffic();
                test_ring_reset_traffic();
                restart();
                for (int which = 0; which < 3; which++) begin
                    sweep_handshake(which, 1'b0, 24);
                    sweep_handshake(which, 1'b1, 24);
                end
                test_random_resets(8);
                load_case("cosited");
                test_stopped_clock(43, 2, 2);
                test_stopped_estimate(20);
            end
            default:
                fail($sformatf("unknown test %s", test_name));
        endcase

        verdict();
    end

endmodule
