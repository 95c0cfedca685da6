// ============================================================================
// cse_fetch.v : fetched slot words into tone-memory pair A
// ============================================================================

module cse_fetch (
    input              clk,
    input              rst_n,
    input              start,
    input      [1:0]   channel,
    input      [4:0]   offset,
    input      [3:0]   fetch_valid,
    input      [127:0] fetch_data,
    output reg         write_enable,
    output reg [7:0]   write_point0,
    output reg [7:0]   write_point1,
    output     [31:0]  write_data0,
    output     [31:0]  write_data1,
    output reg         done
);

    // ------------------------------------------------------------------------
    // Word count
    // ------------------------------------------------------------------------

    // The scheduler holds the offset from the fetch's start to its end.
    wire odd = offset[0];

    reg       active;
    reg [6:0] received;
    reg       tail;

    wire accept     = active & fetch_valid[channel];
    wire last_word  = received == 7'd127;
    wire first_word = received[5:0] == 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active   <= 1'b0;
            received <= 7'd0;
            tail     <= 1'b0;
            done     <= 1'b0;
        end else begin
            tail <= accept & last_word & odd;
            done <= (accept & last_word & ~odd) | tail;
            if (start) begin
                active   <= 1'b1;
                received <= 7'd0;
            end else if (accept) begin
                received <= received + 7'd1;
                if (last_word) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample pairs
    // ------------------------------------------------------------------------

    // Word w holds samples 2w and 2w + 1 of its symbol. Sample j goes to
    // point (j - offset) mod 128, bit-reversed, so an even offset keeps the
    // word's two samples together. An odd offset pairs the second sample of
    // one word with the first of the next, and the last sample of a symbol
    // with its first, so that each pair still starts at an even point.
    wire [31:0] word = fetch_data[32 * channel +: 32];

    reg [15:0] held_first;
    reg [15:0] held_second;

    always @(posedge clk) begin
        if (accept) begin
            held_second <= word[31:16];
            if (first_word) begin
                held_first <= word[15:0];
            end
        end
    end

    wire [6:0] even_sample = {received[5:0], 1'b0};

    // Odd offset: in the cycle of the SSS symbol's first word the pair is
    // the PSS symbol's last and first samples, and the SSS symbol's follow
    // in the cycle after its last word.
    wire wrap_pair  = odd & first_word;
    wire pair_write = accept & ~(odd & received == 7'd0) | tail;

    reg  [6:0]  pair_sample0;
    reg  [6:0]  pair_sample1;
    reg  [15:0] pair_value0;
    reg  [15:0] pair_value1;
    reg         symbol;

    always @(*) begin
        if (tail | wrap_pair) begin
            pair_sample0 = 7'd127;
            pair_sample1 = 7'd0;
            pair_value0  = held_second;
            pair_value1  = held_first;
            symbol       = tail;
        end else if (odd) begin
            pair_sample0 = even_sample - 7'd1;
            pair_sample1 = even_sample;
            pair_value0  = held_second;
            pair_value1  = word[15:0];
            symbol       = received[6];
        end else begin
            pair_sample0 = even_sample;
            pair_sample1 = even_sample + 7'd1;
            pair_value0  = word[15:0];
            pair_value1  = word[31:16];
            symbol       = received[6];
        end
    end

    // ------------------------------------------------------------------------
    // Points
    // ------------------------------------------------------------------------

    wire [6:0] place0 = pair_sample0 - {{2{offset[4]}}, offset};
    wire [6:0] place1 = pair_sample1 - {{2{offset[4]}}, offset};

    reg [15:0] sample0;
    reg [15:0] sample1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= pair_write;
        end
    end

    always @(posedge clk) begin
        write_point0 <= {symbol, place0[0], place0[1], place0[2], place0[3], place0[4], place0[5], place0[6]};
        write_point1 <= {symbol, place1[0], place1[1], place1[2], place1[3], place1[4], place1[5], place1[6]};
        sample0      <= pair_value0;
        sample1      <= pair_value1;
    end

    // Scaled by 64 into 16 bits
    assign write_data0 = {{2{sample0[15]}}, sample0[15:8], 6'd0, {2{sample0[7]}}, sample0[7:0], 6'd0};
    assign write_data1 = {{2{sample1[15]}}, sample1[15:8], 6'd0, {2{sample1[7]}}, sample1[7:0], 6'd0};

endmodule
