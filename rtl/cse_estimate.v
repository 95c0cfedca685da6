// ============================================================================
// cse_estimate.v : channel estimate of each N_ID_2 over 16-tone blocks
// ============================================================================

module cse_estimate (
    input             clk,
    input             rst_n,

    // Last stage of a PSS transform, bins j and j + 64 of butterfly j
    input             tone_write,
    input      [5:0]  tone_index,
    input      [15:0] upper_real,
    input      [15:0] upper_imag,
    input      [15:0] lower_real,
    input      [15:0] lower_imag,

    // Estimate of a search tone, two cycles after its block is given
    input      [1:0]  select_nid2,
    input      [2:0]  select_block,
    output reg [11:0] estimate_real,
    output reg [11:0] estimate_imag,
    output reg        solving
);

    // A block is 16 FFT bins, bin / 16, so the upper outputs of the last
    // stage fill blocks 0 to 3 and the lower ones blocks 4 to 7. Block 4
    // holds bin 64, which carries no tone and is left out.
    //
    // Each block's sums R_i of Y(k) d_i(k) / 16 for the three N_ID_2 are
    // held, and once the transform ends they are replaced by W R / 64, W
    // being 16 G^-1 scaled by 64, G the Gram matrix of the three PSS over
    // the block. This separates the N_ID_2 of a co-sited site wherever the
    // channel is flat over a block. The search then reads the value of its
    // N_ID_2 and block for each tone.

    // ------------------------------------------------------------------------
    // Sequences d_i(n)
    // ------------------------------------------------------------------------

    // State bit k holds x(n + k + 43 i), and d_i(n) is negative when bit 0 is
    // set. The upper outputs start at tone 63, the lower ones at tone -1,
    // which is tone 126 of the cyclic sequence.
    function [6:0] pss_state;
        input integer shift;
        integer s;
        reg [6:0] state;
        begin
            state = 7'b1110110;
            for (s = 0; s < shift; s = s + 1) begin
                state = {state[4] ^ state[0], state[6:1]};
            end
            pss_state = state;
        end
    endfunction

    localparam [6:0] UPPER_0 = pss_state(63);
    localparam [6:0] UPPER_1 = pss_state(106);
    localparam [6:0] UPPER_2 = pss_state(22);
    localparam [6:0] LOWER_0 = pss_state(126);
    localparam [6:0] LOWER_1 = pss_state(42);
    localparam [6:0] LOWER_2 = pss_state(85);

    reg [20:0] upper_states;
    reg [20:0] lower_states;

    // The 64 writes of the last stage come in consecutive cycles
    always @(posedge clk) begin
        if (tone_write) begin
            upper_states <= {upper_states[18] ^ upper_states[14], upper_states[20:15],
                             upper_states[11] ^ upper_states[7], upper_states[13:8],
                             upper_states[4] ^ upper_states[0], upper_states[6:1]};
            lower_states <= {lower_states[18] ^ lower_states[14], lower_states[20:15],
                             lower_states[11] ^ lower_states[7], lower_states[13:8],
                             lower_states[4] ^ lower_states[0], lower_states[6:1]};
        end else begin
            upper_states <= {UPPER_2, UPPER_1, UPPER_0};
            lower_states <= {LOWER_2, LOWER_1, LOWER_0};
        end
    end

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */

    // A block sum over 16, floor, to 12 bits
    function [11:0] sum_limit;
        input [19:0] value;
        begin
            if (value[19] & ~(&value[18:15])) begin
                sum_limit = 12'h800;
            end else if (~value[19] & (|value[18:15])) begin
                sum_limit = 12'h7ff;
            end else begin
                sum_limit = value[15:4];
            end
        end
    endfunction

    // A weighted sum over 64, the rounding added ahead, to 12 bits
    function [11:0] result_limit;
        input [21:0] value;
        begin
            if (value[21] & ~(&value[20:17])) begin
                result_limit = 12'h800;
            end else if (~value[21] & (|value[20:17])) begin
                result_limit = 12'h7ff;
            end else begin
                result_limit = value[17:6];
            end
        end
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Block sums
    // ------------------------------------------------------------------------

    // The writes of a transform's last stage run from butterfly 0 to 63
    // without a gap, so the marks of the next write are known a cycle
    // ahead and leave the adders' fan-out a cycle of its own.
    reg block_first;
    reg lower_tone;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_first <= 1'b1;
            lower_tone  <= 1'b0;
        end else begin
            block_first <= ~tone_write | (tone_index[3:0] == 4'd15);
            lower_tone  <= tone_write;
        end
    end

    reg  [119:0] upper_sums;
    reg  [119:0] lower_sums;
    wire [71:0]  upper_limited;
    wire [71:0]  lower_limited;

    genvar n;
    generate
        for (n = 0; n < 3; n = n + 1) begin : g_sum

            // The sign steers the adder's inversion and carry
            wire        upper_negate      = upper_states[7 * n];
            wire        lower_negate      = lower_states[7 * n] & lower_tone;
            wire [19:0] upper_real_addend = {{4{upper_real[15]}}, upper_real} ^ {20{upper_negate}};
            wire [19:0] upper_imag_addend = {{4{upper_imag[15]}}, upper_imag} ^ {20{upper_negate}};
            wire [19:0] lower_real_addend = lower_tone ? {{4{lower_real[15]}}, lower_real} ^ {20{lower_negate}} : 20'd0;
            wire [19:0] lower_imag_addend = lower_tone ? {{4{lower_imag[15]}}, lower_imag} ^ {20{lower_negate}} : 20'd0;

            wire [19:0] upper_real_base = block_first ? 20'd0 : upper_sums[40 * n + 20 +: 20];
            wire [19:0] upper_imag_base = block_first ? 20'd0 : upper_sums[40 * n +: 20];
            wire [19:0] lower_real_base = block_first ? 20'd0 : lower_sums[40 * n + 20 +: 20];
            wire [19:0] lower_imag_base = block_first ? 20'd0 : lower_sums[40 * n +: 20];

            always @(posedge clk) begin
                if (tone_write) begin
                    upper_sums[40 * n + 20 +: 20] <= upper_real_base + upper_real_addend + {19'd0, upper_negate};
                    upper_sums[40 * n +: 20]      <= upper_imag_base + upper_imag_addend + {19'd0, upper_negate};
                    lower_sums[40 * n + 20 +: 20] <= lower_real_base + lower_real_addend + {19'd0, lower_negate};
                    lower_sums[40 * n +: 20]      <= lower_imag_base + lower_imag_addend + {19'd0, lower_negate};
                end
            end

            assign upper_limited[24 * n +: 24] = {sum_limit(upper_sums[40 * n + 20 +: 20]), sum_limit(upper_sums[40 * n +: 20])};
            assign lower_limited[24 * n +: 24] = {sum_limit(lower_sums[40 * n + 20 +: 20]), sum_limit(lower_sums[40 * n +: 20])};
        end
    endgenerate

    // A block's sums are held in the cycle after its last tone
    reg       store;
    reg [1:0] store_block;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store <= 1'b0;
        end else begin
            store <= tone_write & (tone_index[3:0] == 4'd15);
        end
    end

    always @(posedge clk) begin
        store_block <= tone_index[5:4];
    end

    // ------------------------------------------------------------------------
    // Separation pass
    // ------------------------------------------------------------------------

    // Per block and part (real, then imaginary), rows 0 to 2 of W R, three
    // products each, one product a cycle. The pass takes 16 x 9 cycles and
    // runs during the SSS transform.
    reg [2:0] pass_block;
    reg       pass_imag;
    reg [1:0] pass_row;
    reg [1:0] pass_term;

    wire pass_last = (pass_block == 3'd7) & pass_imag & (pass_row == 2'd2) & (pass_term == 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solving    <= 1'b0;
            pass_block <= 3'd0;
            pass_imag  <= 1'b0;
            pass_row   <= 2'd0;
            pass_term  <= 2'd0;
        end else if (store & (store_block == 2'd3)) begin
            solving    <= 1'b1;
            pass_block <= 3'd0;
            pass_imag  <= 1'b0;
            pass_row   <= 2'd0;
            pass_term  <= 2'd0;
        end else if (solving) begin
            pass_term <= pass_term == 2'd2 ? 2'd0 : pass_term + 2'd1;
            if (pass_term == 2'd2) begin
                pass_row <= pass_row == 2'd2 ? 2'd0 : pass_row + 2'd1;
                if (pass_row == 2'd2) begin
                    pass_imag <= ~pass_imag;
                    if (pass_imag) begin
                        pass_block <= pass_block + 3'd1;
                    end
                end
            end
            if (pass_last) begin
                solving <= 1'b0;
            end
        end
    end

    // Row N_ID_2 of a block's weights, one per term
    reg [23:0] weight_row;

    always @(*) begin
        case ({pass_block, pass_row})
            {3'd0, 2'd0}: weight_row = {8'd73, 8'd18, 8'd25};
            {3'd0, 2'd1}: weight_row = {8'd18, 8'd79, 8'd34};
            {3'd0, 2'd2}: weight_row = {8'd25, 8'd34, 8'd83};
            {3'd1, 2'd0}: weight_row = {8'd83, -8'sd34, -8'sd25};
            {3'd1, 2'd1}: weight_row = {-8'sd34, 8'd79, 8'd18};
            {3'd1, 2'd2}: weight_row = {-8'sd25, 8'd18, 8'd73};
            {3'd2, 2'd0}: weight_row = {8'd65, 8'd1, 8'd8};
            {3'd2, 2'd1}: weight_row = {8'd1, 8'd65, 8'd8};
            {3'd2, 2'd2}: weight_row = {8'd8, 8'd8, 8'd66};
            {3'd3, 2'd0}: weight_row = {8'd93, 8'd23, -8'sd47};
            {3'd3, 2'd1}: weight_row = {8'd23, 8'd70, -8'sd12};
            {3'd3, 2'd2}: weight_row = {-8'sd47, -8'sd12, 8'd87};
            {3'd4, 2'd0}: weight_row = {8'd69, -8'sd4, 8'd4};
            {3'd4, 2'd1}: weight_row = {-8'sd4, 8'd71, 8'd14};
            {3'd4, 2'd2}: weight_row = {8'd4, 8'd14, 8'd71};
            {3'd5, 2'd0}: weight_row = {8'd76, 8'd9, 8'd28};
            {3'd5, 2'd1}: weight_row = {8'd9, 8'd65, 8'd4};
            {3'd5, 2'd2}: weight_row = {8'd28, 8'd4, 8'd75};
            {3'd6, 2'd0}: weight_row = {8'd73, 8'd25, -8'sd18};
            {3'd6, 2'd1}: weight_row = {8'd25, 8'd83, -8'sd34};
            {3'd6, 2'd2}: weight_row = {-8'sd18, -8'sd34, 8'd79};
            {3'd7, 2'd0}: weight_row = {8'd73, -8'sd25, 8'd18};
            {3'd7, 2'd1}: weight_row = {-8'sd25, 8'd83, -8'sd34};
            default:      weight_row = {8'd18, -8'sd34, 8'd79};
        endcase
    end

    // ------------------------------------------------------------------------
    // Held values
    // ------------------------------------------------------------------------

    // Entry 8 N_ID_2 + block, real part above imaginary. The pass and the
    // search share one read port, since a search never starts before the
    // pass has ended.
    wire [575:0] held;
    reg  [4:0]   select;
    reg  [23:0]  read_value;
    integer      entry;

    wire [4:0] read_index = solving ? {pass_term, pass_block} : select;

    always @(*) begin
        read_value = 24'd0;
        for (entry = 0; entry < 24; entry = entry + 1) begin
            if (read_index == entry[4:0]) begin
                read_value = held[24 * entry +: 24];
            end
        end
    end

    // Operands, partial products, product, then sum
    reg               operand_valid;
    reg               operand_first;
    reg               operand_last;
    reg [1:0]         operand_row;
    reg [2:0]         operand_block;
    reg               operand_imag;
    reg signed [11:0] operand;
    reg signed [7:0]  weight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= solving;
        end
    end

    always @(posedge clk) begin
        operand_first <= pass_term == 2'd0;
        operand_last  <= pass_term == 2'd2;
        operand_row   <= pass_row;
        operand_block <= pass_block;
        operand_imag  <= pass_imag;
        operand       <= pass_imag ? read_value[11:0] : read_value[23:12];
        weight        <= pass_term == 2'd0 ? weight_row[23:16] : (pass_term == 2'd1 ? weight_row[15:8] : weight_row[7:0]);
    end

    // The product is formed from two partial products over two cycles, so
    // that no stage holds more than a short multiplier or one adder.
    reg               part_valid;
    reg               part_first;
    reg               part_last;
    reg [1:0]         part_row;
    reg [2:0]         part_block;
    reg               part_imag;
    reg signed [16:0] part_low;
    reg signed [15:0] part_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= operand_valid;
        end
    end

    always @(posedge clk) begin
        part_first <= operand_first;
        part_last  <= operand_last;
        part_row   <= operand_row;
        part_block <= operand_block;
        part_imag  <= operand_imag;
        part_low   <= operand * $signed({1'b0, weight[3:0]});
        part_high  <= operand * $signed(weight[7:4]);
    end

    reg               product_valid;
    reg               product_first;
    reg               product_last;
    reg [1:0]         product_row;
    reg [2:0]         product_block;
    reg               product_imag;
    reg signed [19:0] product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= part_valid;
        end
    end

    always @(posedge clk) begin
        product_first <= part_first;
        product_last  <= part_last;
        product_row   <= part_row;
        product_block <= part_block;
        product_imag  <= part_imag;
        product       <= {part_high, 4'd0} + {{3{part_low[16]}}, part_low};
    end

    reg        result_valid;
    reg [1:0]  result_row;
    reg [2:0]  result_block;
    reg        result_imag;
    reg [21:0] result_sum;

    wire [21:0] result_base = product_first ? 22'd32 : result_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= product_valid & product_last;
        end
    end

    always @(posedge clk) begin
        result_row   <= product_row;
        result_block <= product_block;
        result_imag  <= product_imag;
        if (product_valid) begin
            result_sum <= result_base + {{2{product[19]}}, product};
        end
    end

    // Rows 0 and 1 wait until row 2 is done, since each row reads all
    // three sums of its block and part.
    wire [11:0] result       = result_limit(result_sum);
    wire        result_store = result_valid & (result_row == 2'd2);
    reg  [11:0] row0_value;
    reg  [11:0] row1_value;

    always @(posedge clk) begin
        if (result_valid & (result_row == 2'd0)) begin
            row0_value <= result;
        end
        if (result_valid & (result_row == 2'd1)) begin
            row1_value <= result;
        end
    end

    genvar b;
    generate
        for (n = 0; n < 3; n = n + 1) begin : g_nid2
            for (b = 0; b < 8; b = b + 1) begin : g_block
                localparam [2:0] BLOCK = b;

                wire [11:0] solved = n == 0 ? row0_value : (n == 1 ? row1_value : result);
                wire [23:0] sums   = BLOCK[2] ? lower_limited[24 * n +: 24] : upper_limited[24 * n +: 24];
                wire        stored = store & (store_block == BLOCK[1:0]);
                wire        taken  = result_store & (result_block == BLOCK);

                reg [23:0] value;

                always @(posedge clk) begin
                    if (stored) begin
                        value <= sums;
                    end else if (taken & ~result_imag) begin
                        value[23:12] <= solved;
                    end else if (taken & result_imag) begin
                        value[11:0] <= solved;
                    end
                end

                assign held[24 * (8 * n + b) +: 24] = value;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Search read
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        select        <= {select_nid2, select_block};
        estimate_real <= read_value[23:12];
        estimate_imag <= read_value[11:0];
    end

    // A transform's last stage never meets a pass still running, and its
    // writes come in order
    always @(posedge clk) begin
        if (rst_n) begin
            a_pass_done: assert (~(tone_write & solving));
            a_block_first: assert (~tone_write | (block_first == (tone_index[3:0] == 4'd0)));
            a_lower_tone: assert (~tone_write | (lower_tone == (tone_index != 6'd0)));
        end
    end

endmodule
