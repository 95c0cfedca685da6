// ============================================================================
// cse_fft.v : radix-2 transform and tone-pair stream
// ============================================================================

module cse_fft (
    input             clk,
    input             rst_n,

    // Operation: 0 PSS transform, 1 SSS transform, 2 search
    input             start,
    input      [1:0]  operation,
    input      [1:0]  bin,
    input      [4:0]  offset,
    input      [1:0]  nid2,
    output reg        done,

    // Tone memory
    output reg        read,
    output reg        read_pair,
    output reg [7:0]  read_point0,
    output reg [7:0]  read_point1,
    input      [31:0] read_data0,
    input      [31:0] read_data1,
    output reg        write,
    output reg        write_pair,
    output reg [7:0]  write_point0,
    output reg [7:0]  write_point1,
    output     [31:0] write_data0,
    output     [31:0] write_data1,

    // Products Y_sss(k) conj(h(k)) of the search
    output            tone_valid,
    output            tone_start,
    output     [3:0]  tone_round,
    output            prime,
    output     [3:0]  prime_round,
    output     [1:0]  prime_nid2,
    output     [22:0] product_real,
    output     [22:0] product_imag
);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // A transform runs 7 stages of 64 butterflies. Each stage waits for the
    // last write of the one before, 6 cycles after its last read. A search
    // runs a priming cycle, 12 rounds of 127 tones and a tail of the first
    // 28 tones again, which completes the lanes' staggered windows.

    localparam [2:0] DRAIN_LAST = 3'd5;

    reg       busy;
    reg       searching;
    reg       draining;
    reg       priming;
    reg       symbol;
    reg [2:0] stage;
    reg [5:0] butterfly;
    reg [2:0] drain_count;
    reg [1:0] quarter;
    reg [1:0] group;
    reg [6:0] tone;
    reg [1:0] rotation_bin;
    reg [4:0] rotation_offset;
    reg [1:0] search_nid2;

    wire transform_issue = busy & ~searching & ~draining;
    wire stage_end       = transform_issue & (butterfly == 6'd63);
    wire drain_end       = busy & draining & (drain_count == DRAIN_LAST);
    wire tone_issue      = busy & searching & ~priming;
    wire tail            = quarter == 2'd3;
    wire round_end       = tone_issue & (tail ? (tone == 7'd27) : (tone == 7'd126));
    wire search_end      = round_end & tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy            <= 1'b0;
            searching       <= 1'b0;
            draining        <= 1'b0;
            priming         <= 1'b0;
            symbol          <= 1'b0;
            stage           <= 3'd0;
            butterfly       <= 6'd0;
            drain_count     <= 3'd0;
            quarter         <= 2'd0;
            group           <= 2'd0;
            tone            <= 7'd0;
            rotation_bin    <= 2'd0;
            rotation_offset <= 5'd0;
            search_nid2     <= 2'd0;
            done            <= 1'b0;
        end else begin
            done <= (drain_end & (stage == 3'd6)) | search_end;

            if (start) begin
                busy            <= 1'b1;
                searching       <= operation[1];
                priming         <= operation[1];
                symbol          <= operation[0];
                draining        <= 1'b0;
                stage           <= 3'd0;
                butterfly       <= 6'd0;
                drain_count     <= 3'd0;
                quarter         <= 2'd0;
                group           <= 2'd0;
                tone            <= 7'd0;
                rotation_bin    <= bin;
                rotation_offset <= offset;
                search_nid2     <= nid2;
            end else begin

                // Transform
                if (transform_issue) begin
                    butterfly <= butterfly + 6'd1;
                end
                if (stage_end) begin
                    draining    <= 1'b1;
                    drain_count <= 3'd0;
                end
                if (busy & draining) begin
                    drain_count <= drain_count + 3'd1;
                end
                if (drain_end) begin
                    draining <= 1'b0;
                    stage    <= stage + 3'd1;
                    if (stage == 3'd6) begin
                        busy <= 1'b0;
                    end
                end

                // Search
                if (priming) begin
                    priming <= 1'b0;
                end
                if (tone_issue) begin
                    tone <= round_end ? 7'd0 : tone + 7'd1;
                end
                if (round_end) begin
                    group <= group + 2'd1;
                    if (group == 2'd3) begin
                        quarter <= quarter + 2'd1;
                    end
                end
                if (search_end) begin
                    busy      <= 1'b0;
                    searching <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    // Decimation in time on bit-reversed input: the partners of butterfly j
    // in stage s are j with a 0 and a 1 inserted at bit s, and the twiddle
    // exponent is the low s bits of j moved to the top of 6 bits.
    reg [6:0] top_index;
    reg [6:0] bottom_index;
    reg [5:0] exponent;

    always @(*) begin
        case (stage)
            3'd0: begin
                top_index = {butterfly, 1'b0};
                exponent  = 6'd0;
            end
            3'd1: begin
                top_index = {butterfly[5:1], 1'b0, butterfly[0]};
                exponent  = {butterfly[0], 5'd0};
            end
            3'd2: begin
                top_index = {butterfly[5:2], 1'b0, butterfly[1:0]};
                exponent  = {butterfly[1:0], 4'd0};
            end
            3'd3: begin
                top_index = {butterfly[5:3], 1'b0, butterfly[2:0]};
                exponent  = {butterfly[2:0], 3'd0};
            end
            3'd4: begin
                top_index = {butterfly[5:4], 1'b0, butterfly[3:0]};
                exponent  = {butterfly[3:0], 2'd0};
            end
            3'd5: begin
                top_index = {butterfly[5], 1'b0, butterfly[4:0]};
                exponent  = {butterfly[4:0], 1'b0};
            end
            default: begin
                top_index = {1'b0, butterfly};
                exponent  = butterfly;
            end
        endcase
        bottom_index = top_index | (7'd1 << stage);
    end

    // For a job t samples after the peak the fetch moved the window's first t
    // samples to its last points. They reach stage 0 as lower inputs of the
    // butterflies whose upper sample n is 64 - t or more, and were taken 128
    // samples before the rotation there assumes.
    wire [5:0] upper_sample = {butterfly[0], butterfly[1], butterfly[2], butterfly[3], butterfly[4], butterfly[5]};
    wire [6:0] moved_sum    = {1'b0, upper_sample} + {3'd0, rotation_offset[3:0]};
    wire       moved        = (stage == 3'd0) & ~rotation_offset[4] & moved_sum[6];

    // Tone n sits on FFT bin (n - 63) mod 128
    wire [6:0] tone_bin = tone + 7'd65;

    reg       issue_butterfly;
    reg       issue_final;
    reg       issue_tone;
    reg       issue_start;
    reg [3:0] issue_round;
    reg       issue_prime;
    reg [3:0] issue_prime_round;
    reg [2:0] issue_stage;
    reg [5:0] issue_exponent;
    reg       issue_moved;

    wire [3:0] next_round = group == 2'd3 ? {quarter + 2'd1, 2'd0} : {quarter, group + 2'd1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read            <= 1'b0;
            read_pair       <= 1'b0;
            issue_butterfly <= 1'b0;
            issue_final     <= 1'b0;
            issue_tone      <= 1'b0;
            issue_prime     <= 1'b0;
        end else begin
            read            <= transform_issue | tone_issue;
            read_pair       <= searching | stage[0];
            issue_butterfly <= transform_issue;
            issue_final     <= transform_issue & (stage == 3'd6) & ~symbol;
            issue_tone      <= tone_issue;
            issue_prime     <= (busy & priming) | (round_end & ~tail);
        end
    end

    always @(posedge clk) begin
        if (searching) begin
            read_point0 <= {1'b0, tone_bin};
            read_point1 <= {1'b1, tone_bin};
        end else begin
            read_point0 <= {symbol, top_index};
            read_point1 <= {symbol, bottom_index};
        end
        issue_stage       <= stage;
        issue_exponent    <= exponent;
        issue_moved       <= moved;
        issue_start       <= tone == 7'd0;
        issue_round       <= {quarter, group};
        issue_prime_round <= priming ? 4'd0 : next_round;
    end

    // ------------------------------------------------------------------------
    // Pipeline tags, issue to sum stage
    // ------------------------------------------------------------------------

    // Cycle 1 after issue: macro access, twiddle phase
    // Cycle 2: read data registered at the macros, twiddle
    // Cycle 3: operands, cycle 4: products, cycle 5: sums
    // Cycle 6: butterfly results on the write port

    reg [4:0]  butterfly_tag;
    reg [4:0]  final_tag;
    reg [4:0]  tone_tag;
    reg [4:0]  prime_tag;
    reg [4:0]  start_tag;
    reg [19:0] round_tag;
    reg [19:0] prime_round_tag;
    reg [9:0]  prime_nid2_tag;
    reg [4:0]  pair_tag;
    reg [39:0] top_tag;
    reg [39:0] bottom_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            butterfly_tag <= 5'd0;
            final_tag     <= 5'd0;
            tone_tag      <= 5'd0;
            prime_tag     <= 5'd0;
        end else begin
            butterfly_tag <= {butterfly_tag[3:0], issue_butterfly};
            final_tag     <= {final_tag[3:0], issue_final};
            tone_tag      <= {tone_tag[3:0], issue_tone};
            prime_tag     <= {prime_tag[3:0], issue_prime};
        end
    end

    always @(posedge clk) begin
        start_tag       <= {start_tag[3:0], issue_start};
        round_tag       <= {round_tag[15:0], issue_round};
        prime_round_tag <= {prime_round_tag[15:0], issue_prime_round};
        prime_nid2_tag  <= {prime_nid2_tag[7:0], search_nid2};
        pair_tag        <= {pair_tag[3:0], ~read_pair};
        top_tag         <= {top_tag[31:0], read_point0};
        bottom_tag      <= {bottom_tag[31:0], read_point1};
    end

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    wire [11:0] twiddle_real;
    wire [11:0] twiddle_imag;

    cse_derotate u_derotate (
        .clk          (clk),
        .stage        (issue_stage),
        .exponent     (issue_exponent),
        .moved        (issue_moved),
        .bin          (rotation_bin),
        .twiddle_real (twiddle_real),
        .twiddle_imag (twiddle_imag)
    );

    wire [11:0] estimate_real;
    wire [11:0] estimate_imag;

    reg signed [15:0] top_real;
    reg signed [15:0] top_imag;
    reg signed [15:0] bottom_real;
    reg signed [15:0] bottom_imag;
    reg signed [11:0] factor_real;
    reg signed [11:0] factor_imag;

    // In a search the channel estimate takes the twiddle's place
    always @(posedge clk) begin
        top_real    <= read_data0[15:0];
        top_imag    <= read_data0[31:16];
        bottom_real <= read_data1[15:0];
        bottom_imag <= read_data1[31:16];
        factor_real <= tone_tag[1] ? estimate_real : twiddle_real;
        factor_imag <= tone_tag[1] ? estimate_imag : twiddle_imag;
    end

    // ------------------------------------------------------------------------
    // Complex product, products then sums
    // ------------------------------------------------------------------------

    reg signed [27:0] rr;
    reg signed [27:0] ii;
    reg signed [27:0] ri;
    reg signed [27:0] ir;
    reg signed [15:0] top_real_product;
    reg signed [15:0] top_imag_product;

    always @(posedge clk) begin
        rr               <= bottom_real * factor_real;
        ii               <= bottom_imag * factor_imag;
        ri               <= bottom_real * factor_imag;
        ir               <= bottom_imag * factor_real;
        top_real_product <= top_real;
        top_imag_product <= top_imag;
    end

    // With a twiddle (re, im) = (rr - ii, ri + ir), with the conjugate of
    // the estimate (rr + ii, ir - ri). Bits 5:0 of the sums serve neither
    // the butterfly nor the equalizer.
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [28:0] sum_real;
    reg signed [28:0] sum_imag;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [15:0] top_real_sum;
    reg signed [15:0] top_imag_sum;

    always @(posedge clk) begin
        if (tone_tag[3]) begin
            sum_real <= rr + ii;
            sum_imag <= ir - ri;
        end else begin
            sum_real <= rr - ii;
            sum_imag <= ri + ir;
        end
        top_real_sum <= top_real_product;
        top_imag_sum <= top_imag_product;
    end

    assign tone_valid   = tone_tag[4];
    assign tone_start   = start_tag[4];
    assign tone_round   = round_tag[19:16];
    assign prime        = prime_tag[4];
    assign prime_round  = prime_round_tag[19:16];
    assign prime_nid2   = prime_nid2_tag[9:8];
    assign product_real = sum_real[28:6];
    assign product_imag = sum_imag[28:6];

    // ------------------------------------------------------------------------
    // Butterfly
    // ------------------------------------------------------------------------

    // The twiddle is scaled by 1024. Both outputs are halved, and the rare
    // overflow of a rotated point saturates.
    wire [19:0] top_real_wide = {{4{top_real_sum[15]}}, top_real_sum};
    wire [19:0] top_imag_wide = {{4{top_imag_sum[15]}}, top_imag_sum};
    wire [19:0] scaled_real   = {sum_real[28], sum_real[28:10]};
    wire [19:0] scaled_imag   = {sum_imag[28], sum_imag[28:10]};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] upper_real = top_real_wide + scaled_real;
    wire [19:0] upper_imag = top_imag_wide + scaled_imag;
    wire [19:0] lower_real = top_real_wide - scaled_real;
    wire [19:0] lower_imag = top_imag_wide - scaled_imag;
    /* verilator lint_on UNUSEDSIGNAL */

    function [15:0] saturate;
        input [18:0] value;
        begin
            if (value[18] & ~(&value[17:15])) begin
                saturate = 16'h8000;
            end else if (~value[18] & (|value[17:15])) begin
                saturate = 16'h7fff;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    reg [15:0] upper_real_out;
    reg [15:0] upper_imag_out;
    reg [15:0] lower_real_out;
    reg [15:0] lower_imag_out;

    reg estimate_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write          <= 1'b0;
            write_pair     <= 1'b0;
            estimate_write <= 1'b0;
        end else begin
            write          <= butterfly_tag[4];
            write_pair     <= pair_tag[4];
            estimate_write <= butterfly_tag[4] & final_tag[4];
        end
    end

    always @(posedge clk) begin
        upper_real_out <= saturate(upper_real[19:1]);
        upper_imag_out <= saturate(upper_imag[19:1]);
        lower_real_out <= saturate(lower_real[19:1]);
        lower_imag_out <= saturate(lower_imag[19:1]);
        write_point0   <= top_tag[39:32];
        write_point1   <= bottom_tag[39:32];
    end

    assign write_data0 = {upper_imag_out, upper_real_out};
    assign write_data1 = {lower_imag_out, lower_real_out};

    // ------------------------------------------------------------------------
    // Channel estimate
    // ------------------------------------------------------------------------

    // The search reads the block of its tone from the address of the SSS
    // point, two cycles ahead of the operands.
    wire estimate_solving;

    cse_estimate u_estimate (
        .clk           (clk),
        .rst_n         (rst_n),
        .tone_write    (estimate_write),
        .tone_index    (write_point0[5:0]),
        .upper_real    (upper_real_out),
        .upper_imag    (upper_imag_out),
        .lower_real    (lower_real_out),
        .lower_imag    (lower_imag_out),
        .select_nid2   (search_nid2),
        .select_block  (read_point1[6:4]),
        .estimate_real (estimate_real),
        .estimate_imag (estimate_imag),
        .solving       (estimate_solving)
    );

    // The separation ends during the SSS transform, long before a search
    always @(posedge clk) begin
        if (rst_n) begin
            a_estimate_ready: assert (~(tone_tag[1] & estimate_solving));
        end
    end

endmodule
