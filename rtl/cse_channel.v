// ============================================================================
// cse_channel.v : one channel of cell search
// ============================================================================

module cse_channel #(
    parameter LANES = 6
) (
    input         clk,
    input         rst_n,
    input         ring_clk,
    input         ring_rst_n,
    input  [7:0]  ring_in_data,
    input         ring_in_frame,
    output [7:0]  ring_out_data,
    output        ring_out_frame,
    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    input  [7:0]  dfe_i,
    input  [7:0]  dfe_q,
    input         dfe_valid,
    output [5:0]  dfe_gain,
    output        pss_valid,
    output [56:0] pss_data,
    output        cand_valid,
    output [47:0] cand_data,
    input         fetch_req,
    output        fetch_valid,
    output [31:0] fetch_data,
    input         cand_release
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    //                                SECTOR_RATIO  GAIN_INIT  AGC_BAND  AGC_TARGET  SSS_OFF_HI  SSS_OFF_LO  THRESH_HI  THRESH_LO  CTRL
    localparam [71:0] CONFIG_RESET = {8'h05,        8'h20,     8'h08,    8'h20,      8'h01,      8'h12,      8'h02,     8'h00,     8'h03};
    localparam [71:0] CONFIG_MASK  = {8'h0F,        8'h3F,     8'hFF,    8'hFF,      8'h01,      8'hFF,      8'hFF,     8'hFF,     8'h03};

    //                               COUNT        OVERRUNS  CAND_DROPS  GAIN
    localparam [47:0] STATUS_MASK = {24'hFFFFFF,  8'hFF,    8'hFF,      8'h3F};

    // Lanes beyond six have no hypothesis
    localparam ACTIVE = LANES > 6 ? 6 : LANES;

    // Chains are stitched in the layout flow
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Reset and configuration
    // ------------------------------------------------------------------------

    wire        core_rst_n;
    wire [71:0] config_q;
    wire        config_load;
    wire [47:0] status;

    cse_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    cse_ring_node #(
        .CFG_COUNT   (9),
        .CFG_RESET   (CONFIG_RESET),
        .CFG_MASK    (CONFIG_MASK),
        .STATUS_MASK (STATUS_MASK)
    ) u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .config_q       (config_q),
        .config_load    (config_load),
        .status_d       (status),
        .core_in_reset  (~core_rst_n)
    );

    wire        search_enable = config_q[0];
    wire        agc_enable    = config_q[1];
    wire [15:0] thresh        = config_q[23:8];
    wire [8:0]  sss_offset    = {config_q[32], config_q[31:24]};
    wire [7:0]  agc_target    = config_q[47:40];
    wire [7:0]  agc_band      = config_q[55:48];
    wire [5:0]  gain_init     = config_q[61:56];
    wire [3:0]  sector_ratio  = config_q[67:64];

    // ------------------------------------------------------------------------
    // Sample capture and gain
    // ------------------------------------------------------------------------

    wire [5:0]  gain;
    wire        line_free;
    wire        shift;
    wire [11:0] shift_sample;
    wire [23:0] shift_index;
    wire        take;
    wire [15:0] take_sample;
    wire [9:0]  take_index;
    wire [23:0] sample_count;
    wire [7:0]  overruns;
    wire [7:0]  cand_drops;

    cse_dfe_port #(
        .GAIN_RESET (CONFIG_RESET[61:56])
    ) u_dfe_port (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .dfe_i        (dfe_i),
        .dfe_q        (dfe_q),
        .dfe_valid    (dfe_valid),
        .dfe_gain     (dfe_gain),
        .gain         (gain),
        .line_free    (line_free),
        .shift        (shift),
        .shift_sample (shift_sample),
        .shift_index  (shift_index),
        .take         (take),
        .take_sample  (take_sample),
        .take_index   (take_index),
        .sample_count (sample_count),
        .overruns     (overruns)
    );

    cse_agc #(
        .GAIN_RESET (CONFIG_RESET[61:56])
    ) u_agc (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .enable      (agc_enable),
        .reload      (config_load),
        .target      (agc_target),
        .band        (agc_band),
        .gain_init   (gain_init),
        .take        (take),
        .take_sample (take_sample),
        .gain        (gain)
    );

    assign status = {sample_count, overruns, cand_drops, 2'b00, dfe_gain};

    // ------------------------------------------------------------------------
    // Delay line and correlator
    // ------------------------------------------------------------------------

    wire        start = shift & search_enable;
    wire [11:0] newest;
    wire [11:0] dropped;
    wire [95:0] taps_a;
    wire [95:0] taps_b;
    wire        issue_valid;
    wire [3:0]  issue_group;
    wire        issue_slot;
    wire [1:0]  issue_pass;
    wire        result_strobe;
    wire        store_strobe;
    wire        store_slot;
    wire [1:0]  store_pass;
    wire        store_final;
    wire [23:0] done_index;

    cse_delay_line u_delay_line (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .shift   (shift),
        .sample  (shift_sample),
        .group   (issue_group),
        .newest  (newest),
        .dropped (dropped),
        .taps_a  (taps_a),
        .taps_b  (taps_b)
    );

    cse_corr_ctrl #(
        .LANES (ACTIVE)
    ) u_corr_ctrl (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .start         (start),
        .start_index   (shift_index),
        .line_free     (line_free),
        .issue_valid   (issue_valid),
        .issue_group   (issue_group),
        .issue_slot    (issue_slot),
        .issue_pass    (issue_pass),
        .result_strobe (result_strobe),
        .store_strobe  (store_strobe),
        .store_slot    (store_slot),
        .store_pass    (store_pass),
        .store_final   (store_final),
        .done_index    (done_index)
    );

    wire [18*ACTIVE-1:0] result_re;
    wire [18*ACTIVE-1:0] result_im;

    genvar l;
    generate
        for (l = 0; l < ACTIVE; l = l + 1) begin : g_lane
            wire [95:0] lane_taps = l < ACTIVE / 2 ? taps_a : taps_b;

            cse_corr_lane #(
                .LANES (ACTIVE),
                .LANE  (l)
            ) u_lane (
                .clk         (clk),
                .rst_n       (core_rst_n),
                .taps        (lane_taps),
                .issue_valid (issue_valid),
                .issue_group (issue_group),
                .issue_slot  (issue_slot),
                .issue_pass  (issue_pass),
                .result_re   (result_re[18*l+17:18*l]),
                .result_im   (result_im[18*l+17:18*l])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Detection and candidates
    // ------------------------------------------------------------------------

    wire        cand_push;
    wire [47:0] cand_push_data;

    cse_peak #(
        .LANES (ACTIVE)
    ) u_peak (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .search_enable     (search_enable),
        .sector_ratio      (sector_ratio),
        .thresh            (thresh),
        .shift             (shift),
        .start             (start),
        .newest            (newest),
        .dropped           (dropped),
        .result_strobe     (result_strobe),
        .result_re         (result_re),
        .result_im         (result_im),
        .store_strobe      (store_strobe),
        .store_slot        (store_slot),
        .store_pass        (store_pass),
        .store_final       (store_final),
        .done_index        (done_index),
        .pss_valid         (pss_valid),
        .pss_data          (pss_data),
        .cand_push         (cand_push),
        .cand_push_data    (cand_push_data)
    );

    // ------------------------------------------------------------------------
    // History and queue
    // ------------------------------------------------------------------------

    wire        history_request;
    wire [7:0]  history_address;
    wire        history_grant;
    wire [31:0] history_data;
    wire        history_data_valid;

    cse_history u_history (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .write_valid     (take),
        .write_index     (take_index[8:0]),
        .write_sample    (take_sample),
        .read_request    (history_request),
        .read_address    (history_address),
        .read_grant      (history_grant),
        .read_data       (history_data),
        .read_data_valid (history_data_valid)
    );

    cse_queue u_queue (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .sss_offset         (sss_offset),
        .cand_push          (cand_push),
        .cand_push_data     (cand_push_data),
        .take               (take),
        .take_index         (take_index),
        .history_request    (history_request),
        .history_address    (history_address),
        .history_grant      (history_grant),
        .history_data       (history_data),
        .history_data_valid (history_data_valid),
        .fetch_req          (fetch_req),
        .cand_release       (cand_release),
        .cand_valid         (cand_valid),
        .cand_data          (cand_data),
        .fetch_valid        (fetch_valid),
        .fetch_data         (fetch_data),
        .drops              (cand_drops)
    );

endmodule
