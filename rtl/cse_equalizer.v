// ============================================================================
// cse_equalizer.v : SSS tone equalization and lane fan-out
// ============================================================================

module cse_equalizer (
    input              clk,
    input              rst_n,

    // Y_sss(k) conj(h(k)) from the transform datapath
    input              tone_valid,
    input              tone_start,
    input       [3:0]  tone_round,
    input              prime,
    input       [3:0]  prime_round,
    input       [1:0]  prime_nid2,
    input       [22:0] product_real,
    input       [22:0] product_imag,

    // Four copies, each loading seven lanes
    output reg  [55:0] lane_real,
    output reg  [55:0] lane_imag,
    output reg         lane_start,
    output reg  [3:0]  lane_prime,
    output reg  [7:0]  lane_group,
    output reg  [3:0]  lane_x0_now,
    output reg  [3:0]  lane_x0_before,

    // Round starts for the maximum search
    output reg         scan_start,
    output reg  [3:0]  scan_round
);

    // ------------------------------------------------------------------------
    // Sequence start states
    // ------------------------------------------------------------------------

    // State bit k holds x(i + k), so bit 0 is the current element.
    function [6:0] x0_state;
        input integer shift;
        integer i;
        reg [6:0] state;
        begin
            state = 7'b0000001;
            for (i = 0; i < shift; i = i + 1) begin
                state = {state[4] ^ state[0], state[6:1]};
            end
            x0_state = state;
        end
    endfunction

    // x0 at m0 = 15 quarter + 5 N_ID_2, the quarter of a round being
    // floor(N_ID_1 / 112)
    function [6:0] x0_start;
        input [1:0] quarter;
        input [1:0] nid2;
        begin
            case ({quarter, nid2})
                4'b00_00: x0_start = x0_state(0);
                4'b00_01: x0_start = x0_state(5);
                4'b00_10: x0_start = x0_state(10);
                4'b01_00: x0_start = x0_state(15);
                4'b01_01: x0_start = x0_state(20);
                4'b01_10: x0_start = x0_state(25);
                4'b10_00: x0_start = x0_state(30);
                4'b10_01: x0_start = x0_state(35);
                default:  x0_start = x0_state(40);
            endcase
        end
    endfunction

    wire [1:0] quarter_now    = prime_round[3:2];
    wire [1:0] quarter_before = prime_round[1:0] == 2'd0 ? quarter_now - 2'd1 : quarter_now;

    // ------------------------------------------------------------------------
    // Sequences x0(n + m0)
    // ------------------------------------------------------------------------

    // A lane's window runs past the end of its round into the next one, so
    // the lanes get x0 of the round now streaming and of the one before.
    reg [6:0] x0_now;
    reg [6:0] x0_before;

    always @(posedge clk) begin
        if (prime) begin
            x0_now    <= x0_start(quarter_now, prime_nid2);
            x0_before <= x0_start(quarter_before, prime_nid2);
        end else begin
            x0_now    <= {x0_now[4] ^ x0_now[0], x0_now[6:1]};
            x0_before <= {x0_before[4] ^ x0_before[0], x0_before[6:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Scaling
    // ------------------------------------------------------------------------

    // Z keeps the product over 64, limited to +/-8191 so that its negation
    // fits. At the AGC's target level a tone pair gives about 1,000.
    wire signed [22:0] real_scaled = product_real;
    wire signed [22:0] imag_scaled = product_imag;

    function [13:0] limit;
        input signed [22:0] value;
        begin
            if (value > 23'sd8191) begin
                limit = 14'h1fff;
            end else if (value < -23'sd8191) begin
                limit = 14'h2001;
            end else begin
                limit = value[13:0];
            end
        end
    endfunction

    reg        limited_start;
    reg        limited_prime;
    reg [3:0]  limited_round;
    reg        limited_x0_now;
    reg        limited_x0_before;
    reg [13:0] limited_real;
    reg [13:0] limited_imag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limited_start <= 1'b0;
            limited_prime <= 1'b0;
        end else begin
            limited_start <= tone_valid & tone_start;
            limited_prime <= prime;
        end
    end

    always @(posedge clk) begin
        limited_round     <= tone_round;
        limited_x0_now    <= x0_now[0];
        limited_x0_before <= x0_before[0];
        limited_real      <= limit(real_scaled);
        limited_imag      <= limit(imag_scaled);
    end

    // One more register ahead of the fan-out keeps a search at its
    // specified latency.
    reg        fanout_start;
    reg        fanout_prime;
    reg [3:0]  fanout_round;
    reg        fanout_x0_now;
    reg        fanout_x0_before;
    reg [13:0] fanout_real;
    reg [13:0] fanout_imag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fanout_start <= 1'b0;
            fanout_prime <= 1'b0;
        end else begin
            fanout_start <= limited_start;
            fanout_prime <= limited_prime;
        end
    end

    always @(posedge clk) begin
        fanout_round     <= limited_round;
        fanout_x0_now    <= limited_x0_now;
        fanout_x0_before <= limited_x0_before;
        fanout_real      <= limited_real;
        fanout_imag      <= limited_imag;
    end

    // ------------------------------------------------------------------------
    // Fan-out copies
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_start <= 1'b0;
            lane_prime <= 4'd0;
            scan_start <= 1'b0;
        end else begin
            lane_start <= fanout_start;
            lane_prime <= {4{fanout_prime}};
            scan_start <= fanout_start;
        end
    end

    always @(posedge clk) begin
        lane_real      <= {4{fanout_real}};
        lane_imag      <= {4{fanout_imag}};
        lane_group     <= {4{fanout_round[1:0]}};
        lane_x0_now    <= {4{fanout_x0_now}};
        lane_x0_before <= {4{fanout_x0_before}};
        scan_round     <= fanout_round;
    end

endmodule
