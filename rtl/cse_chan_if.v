// ============================================================================
// cse_chan_if.v : registers at one partition's east edge
// ============================================================================

module cse_chan_if (
    input             clk,
    input             rst_n,

    // Partition side
    input             part_pss_valid,
    input      [56:0] part_pss_data,
    input             part_cand_valid,
    input      [47:0] part_cand_data,
    input             part_fetch_valid,
    input      [31:0] part_fetch_data,
    output reg        part_fetch_req,
    output reg        part_cand_release,

    // Top side
    output reg        pss_valid,
    output reg [56:0] pss_data,
    output reg        cand_valid,
    output reg [47:0] cand_data,
    output reg        fetch_valid,
    output reg [31:0] fetch_data,
    input             fetch_req,
    input             cand_release
);

    // ------------------------------------------------------------------------
    // Strobes
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pss_valid         <= 1'b0;
            cand_valid        <= 1'b0;
            fetch_valid       <= 1'b0;
            part_fetch_req    <= 1'b0;
            part_cand_release <= 1'b0;
        end else begin
            pss_valid         <= part_pss_valid;
            cand_valid        <= part_cand_valid;
            fetch_valid       <= part_fetch_valid;
            part_fetch_req    <= fetch_req;
            part_cand_release <= cand_release;
        end
    end

    // ------------------------------------------------------------------------
    // Data
    // ------------------------------------------------------------------------

    // A PSS report stays here until the next one, and the report unit's
    // slot reads it from here.
    always @(posedge clk) begin
        if (part_pss_valid) begin
            pss_data <= part_pss_data;
        end
        cand_data  <= part_cand_data;
        fetch_data <= part_fetch_data;
    end

endmodule
