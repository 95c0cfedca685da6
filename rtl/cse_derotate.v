// ============================================================================
// cse_derotate.v : FFT twiddles with the bin rotation folded in
// ============================================================================

module cse_derotate (
    input             clk,
    input      [2:0]  stage,
    input      [5:0]  exponent,
    input             moved,
    input      [1:0]  bin,
    output reg [11:0] twiddle_real,
    output reg [11:0] twiddle_imag
);

    // The samples must be multiplied by E^n, E = exp(-j 2 pi f_b / 3.84 MHz),
    // n counted from the first sample of each symbol. In a transform on
    // bit-reversed input the lower input of stage s comes from samples
    // 64 >> s later than the upper one, so that stage's twiddle W^e is
    // multiplied by E^(64 >> s). Every output then carries E^0, and the
    // transform equals that of the rotated samples.
    //
    // Angles are counted in steps of 2 pi / 768, W^e being 6e steps and E
    // being -3, -1, 1 or 3 steps for -15, -5, +5 and +15 kHz. A phase is kept
    // as quadrant and step, 192 quadrant + step.
    //
    // A lower input of stage 0 that the fetch moved across the window's end
    // was taken 128 samples earlier, so it takes E^(64 - 128) = E^-64.

    // ------------------------------------------------------------------------
    // Phase of the twiddle
    // ------------------------------------------------------------------------

    reg [1:0] offset_quadrant;
    reg [7:0] offset_step;

    always @(*) begin
        case ({moved, bin, stage})
            {1'b0, 2'd0, 3'd0}: {offset_quadrant, offset_step} = {2'd3, 8'd0};
            {1'b0, 2'd0, 3'd1}: {offset_quadrant, offset_step} = {2'd3, 8'd96};
            {1'b0, 2'd0, 3'd2}: {offset_quadrant, offset_step} = {2'd3, 8'd144};
            {1'b0, 2'd0, 3'd3}: {offset_quadrant, offset_step} = {2'd3, 8'd168};
            {1'b0, 2'd0, 3'd4}: {offset_quadrant, offset_step} = {2'd3, 8'd180};
            {1'b0, 2'd0, 3'd5}: {offset_quadrant, offset_step} = {2'd3, 8'd186};
            {1'b0, 2'd0, 3'd6}: {offset_quadrant, offset_step} = {2'd3, 8'd189};
            {1'b0, 2'd1, 3'd0}: {offset_quadrant, offset_step} = {2'd3, 8'd128};
            {1'b0, 2'd1, 3'd1}: {offset_quadrant, offset_step} = {2'd3, 8'd160};
            {1'b0, 2'd1, 3'd2}: {offset_quadrant, offset_step} = {2'd3, 8'd176};
            {1'b0, 2'd1, 3'd3}: {offset_quadrant, offset_step} = {2'd3, 8'd184};
            {1'b0, 2'd1, 3'd4}: {offset_quadrant, offset_step} = {2'd3, 8'd188};
            {1'b0, 2'd1, 3'd5}: {offset_quadrant, offset_step} = {2'd3, 8'd190};
            {1'b0, 2'd1, 3'd6}: {offset_quadrant, offset_step} = {2'd3, 8'd191};
            {1'b0, 2'd2, 3'd0}: {offset_quadrant, offset_step} = {2'd0, 8'd64};
            {1'b0, 2'd2, 3'd1}: {offset_quadrant, offset_step} = {2'd0, 8'd32};
            {1'b0, 2'd2, 3'd2}: {offset_quadrant, offset_step} = {2'd0, 8'd16};
            {1'b0, 2'd2, 3'd3}: {offset_quadrant, offset_step} = {2'd0, 8'd8};
            {1'b0, 2'd2, 3'd4}: {offset_quadrant, offset_step} = {2'd0, 8'd4};
            {1'b0, 2'd2, 3'd5}: {offset_quadrant, offset_step} = {2'd0, 8'd2};
            {1'b0, 2'd2, 3'd6}: {offset_quadrant, offset_step} = {2'd0, 8'd1};
            {1'b0, 2'd3, 3'd0}: {offset_quadrant, offset_step} = {2'd1, 8'd0};
            {1'b0, 2'd3, 3'd1}: {offset_quadrant, offset_step} = {2'd0, 8'd96};
            {1'b0, 2'd3, 3'd2}: {offset_quadrant, offset_step} = {2'd0, 8'd48};
            {1'b0, 2'd3, 3'd3}: {offset_quadrant, offset_step} = {2'd0, 8'd24};
            {1'b0, 2'd3, 3'd4}: {offset_quadrant, offset_step} = {2'd0, 8'd12};
            {1'b0, 2'd3, 3'd5}: {offset_quadrant, offset_step} = {2'd0, 8'd6};
            {1'b0, 2'd3, 3'd6}: {offset_quadrant, offset_step} = {2'd0, 8'd3};
            {1'b1, 2'd0, 3'd0}: {offset_quadrant, offset_step} = {2'd1, 8'd0};
            {1'b1, 2'd1, 3'd0}: {offset_quadrant, offset_step} = {2'd0, 8'd64};
            {1'b1, 2'd2, 3'd0}: {offset_quadrant, offset_step} = {2'd3, 8'd128};
            {1'b1, 2'd3, 3'd0}: {offset_quadrant, offset_step} = {2'd3, 8'd0};
            default:            {offset_quadrant, offset_step} = {2'd0, 8'd0};
        endcase
    end

    // 6e = 192 e[5] + 6 e[4:0]
    wire [7:0] exponent_step = {1'b0, exponent[4:0], 2'b00} + {2'b00, exponent[4:0], 1'b0};
    wire [8:0] step_sum      = {1'b0, exponent_step} + {1'b0, offset_step};
    wire       step_carry    = step_sum > 9'd191;
    wire [7:0] step_wrapped  = step_sum[7:0] - 8'd192;

    reg [1:0] quadrant;
    reg [7:0] step;

    always @(posedge clk) begin
        quadrant <= {1'b0, exponent[5]} + offset_quadrant + {1'b0, step_carry};
        step     <= step_carry ? step_wrapped : step_sum[7:0];
    end

    // ------------------------------------------------------------------------
    // Coefficient
    // ------------------------------------------------------------------------

    wire [10:0] cosine;
    wire [10:0] sine;

    cse_derotate_rom u_rom (
        .step   (step),
        .cosine (cosine),
        .sine   (sine)
    );

    // A code k stands for the odd integer 2k + 1, so its negation is ~k, and
    // exp(-j 2 pi i / 768) turns by -j from one quadrant to the next.
    reg [10:0] real_code;
    reg [10:0] imag_code;

    always @(*) begin
        case (quadrant)
            2'd0: begin
                real_code = cosine;
                imag_code = ~sine;
            end
            2'd1: begin
                real_code = ~sine;
                imag_code = ~cosine;
            end
            2'd2: begin
                real_code = ~cosine;
                imag_code = sine;
            end
            default: begin
                real_code = sine;
                imag_code = cosine;
            end
        endcase
    end

    always @(posedge clk) begin
        twiddle_real <= {real_code, 1'b1};
        twiddle_imag <= {imag_code, 1'b1};
    end

endmodule
