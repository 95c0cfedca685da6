// ============================================================================
// ocalyn_cse.v : four-channel cell search, top level
// ============================================================================

module ocalyn_cse #(
    parameter PARTITION_PSS_LATENCY = 40
) (
    input         clk,
    input         rst_n,
    input         ring_clk,
    input         ring_rst_n,

    // DFE, channels 0 to 3
    input  [7:0]  dfe0_i,
    input  [7:0]  dfe0_q,
    input         dfe0_valid,
    output [5:0]  dfe0_gain,
    input  [7:0]  dfe1_i,
    input  [7:0]  dfe1_q,
    input         dfe1_valid,
    output [5:0]  dfe1_gain,
    input  [7:0]  dfe2_i,
    input  [7:0]  dfe2_q,
    input         dfe2_valid,
    output [5:0]  dfe2_gain,
    input  [7:0]  dfe3_i,
    input  [7:0]  dfe3_q,
    input         dfe3_valid,
    output [5:0]  dfe3_gain,

    // Report stream
    output [63:0] rpt_tdata,
    output        rpt_tvalid,
    input         rpt_tready,

    // Configuration ring
    input  [7:0]  ring_in_data,
    input         ring_in_frame,
    output [7:0]  ring_out_data,
    output        ring_out_frame,

    // Scan
    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The top ring node reads the core's reset state as STATUS[2] through its
    // own synchronizer.
    /* verilator lint_off SYNCASYNCNET */
    wire core_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    cse_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Partitions and their interface registers
    // ------------------------------------------------------------------------

    // The ring runs from the top node through u_chan0 to u_chan3, and each
    // scan chain from scan_in through u_chan0 to u_chan3.
    wire [39:0]  ring_data;
    wire [4:0]   ring_frame;
    wire [39:0]  scan_chain;

    wire [3:0]   part_pss_valid;
    wire [227:0] part_pss_data;
    wire [3:0]   part_cand_valid;
    wire [191:0] part_cand_data;
    wire [3:0]   part_fetch_valid;
    wire [127:0] part_fetch_data;
    wire [3:0]   part_fetch_req;
    wire [3:0]   part_cand_release;

    wire [3:0]   pss_valid;
    wire [227:0] pss_data;
    wire [3:0]   cand_valid;
    wire [191:0] cand_data;
    wire [3:0]   fetch_valid;
    wire [127:0] fetch_data;
    wire [3:0]   fetch_req;
    wire [3:0]   cand_release;

    assign scan_chain[7:0] = scan_in;

    cse_channel u_chan0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_data[7:0]),
        .ring_in_frame  (ring_frame[0]),
        .ring_out_data  (ring_data[15:8]),
        .ring_out_frame (ring_frame[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain[7:0]),
        .scan_out       (scan_chain[15:8]),
        .dfe_i          (dfe0_i),
        .dfe_q          (dfe0_q),
        .dfe_valid      (dfe0_valid),
        .dfe_gain       (dfe0_gain),
        .pss_valid      (part_pss_valid[0]),
        .pss_data       (part_pss_data[56:0]),
        .cand_valid     (part_cand_valid[0]),
        .cand_data      (part_cand_data[47:0]),
        .fetch_req      (part_fetch_req[0]),
        .fetch_valid    (part_fetch_valid[0]),
        .fetch_data     (part_fetch_data[31:0]),
        .cand_release   (part_cand_release[0])
    );

    cse_chan_if u_chan_if0 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .part_pss_valid    (part_pss_valid[0]),
        .part_pss_data     (part_pss_data[56:0]),
        .part_cand_valid   (part_cand_valid[0]),
        .part_cand_data    (part_cand_data[47:0]),
        .part_fetch_valid  (part_fetch_valid[0]),
        .part_fetch_data   (part_fetch_data[31:0]),
        .part_fetch_req    (part_fetch_req[0]),
        .part_cand_release (part_cand_release[0]),
        .pss_valid         (pss_valid[0]),
        .pss_data          (pss_data[56:0]),
        .cand_valid        (cand_valid[0]),
        .cand_data         (cand_data[47:0]),
        .fetch_valid       (fetch_valid[0]),
        .fetch_data        (fetch_data[31:0]),
        .fetch_req         (fetch_req[0]),
        .cand_release      (cand_release[0])
    );

    cse_channel u_chan1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_data[15:8]),
        .ring_in_frame  (ring_frame[1]),
        .ring_out_data  (ring_data[23:16]),
        .ring_out_frame (ring_frame[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain[15:8]),
        .scan_out       (scan_chain[23:16]),
        .dfe_i          (dfe1_i),
        .dfe_q          (dfe1_q),
        .dfe_valid      (dfe1_valid),
        .dfe_gain       (dfe1_gain),
        .pss_valid      (part_pss_valid[1]),
        .pss_data       (part_pss_data[113:57]),
        .cand_valid     (part_cand_valid[1]),
        .cand_data      (part_cand_data[95:48]),
        .fetch_req      (part_fetch_req[1]),
        .fetch_valid    (part_fetch_valid[1]),
        .fetch_data     (part_fetch_data[63:32]),
        .cand_release   (part_cand_release[1])
    );

    cse_chan_if u_chan_if1 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .part_pss_valid    (part_pss_valid[1]),
        .part_pss_data     (part_pss_data[113:57]),
        .part_cand_valid   (part_cand_valid[1]),
        .part_cand_data    (part_cand_data[95:48]),
        .part_fetch_valid  (part_fetch_valid[1]),
        .part_fetch_data   (part_fetch_data[63:32]),
        .part_fetch_req    (part_fetch_req[1]),
        .part_cand_release (part_cand_release[1]),
        .pss_valid         (pss_valid[1]),
        .pss_data          (pss_data[113:57]),
        .cand_valid        (cand_valid[1]),
        .cand_data         (cand_data[95:48]),
        .fetch_valid       (fetch_valid[1]),
        .fetch_data        (fetch_data[63:32]),
        .fetch_req         (fetch_req[1]),
        .cand_release      (cand_release[1])
    );

    cse_channel u_chan2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_data[23:16]),
        .ring_in_frame  (ring_frame[2]),
        .ring_out_data  (ring_data[31:24]),
        .ring_out_frame (ring_frame[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain[23:16]),
        .scan_out       (scan_chain[31:24]),
        .dfe_i          (dfe2_i),
        .dfe_q          (dfe2_q),
        .dfe_valid      (dfe2_valid),
        .dfe_gain       (dfe2_gain),
        .pss_valid      (part_pss_valid[2]),
        .pss_data       (part_pss_data[170:114]),
        .cand_valid     (part_cand_valid[2]),
        .cand_data      (part_cand_data[143:96]),
        .fetch_req      (part_fetch_req[2]),
        .fetch_valid    (part_fetch_valid[2]),
        .fetch_data     (part_fetch_data[95:64]),
        .cand_release   (part_cand_release[2])
    );

    cse_chan_if u_chan_if2 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .part_pss_valid    (part_pss_valid[2]),
        .part_pss_data     (part_pss_data[170:114]),
        .part_cand_valid   (part_cand_valid[2]),
        .part_cand_data    (part_cand_data[143:96]),
        .part_fetch_valid  (part_fetch_valid[2]),
        .part_fetch_data   (part_fetch_data[95:64]),
        .part_fetch_req    (part_fetch_req[2]),
        .part_cand_release (part_cand_release[2]),
        .pss_valid         (pss_valid[2]),
        .pss_data          (pss_data[170:114]),
        .cand_valid        (cand_valid[2]),
        .cand_data         (cand_data[143:96]),
        .fetch_valid       (fetch_valid[2]),
        .fetch_data        (fetch_data[95:64]),
        .fetch_req         (fetch_req[2]),
        .cand_release      (cand_release[2])
    );

    cse_channel u_chan3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_data[31:24]),
        .ring_in_frame  (ring_frame[3]),
        .ring_out_data  (ring_data[39:32]),
        .ring_out_frame (ring_frame[4]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain[31:24]),
        .scan_out       (scan_chain[39:32]),
        .dfe_i          (dfe3_i),
        .dfe_q          (dfe3_q),
        .dfe_valid      (dfe3_valid),
        .dfe_gain       (dfe3_gain),
        .pss_valid      (part_pss_valid[3]),
        .pss_data       (part_pss_data[227:171]),
        .cand_valid     (part_cand_valid[3]),
        .cand_data      (part_cand_data[191:144]),
        .fetch_req      (part_fetch_req[3]),
        .fetch_valid    (part_fetch_valid[3]),
        .fetch_data     (part_fetch_data[127:96]),
        .cand_release   (part_cand_release[3])
    );

    cse_chan_if u_chan_if3 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .part_pss_valid    (part_pss_valid[3]),
        .part_pss_data     (part_pss_data[227:171]),
        .part_cand_valid   (part_cand_valid[3]),
        .part_cand_data    (part_cand_data[191:144]),
        .part_fetch_valid  (part_fetch_valid[3]),
        .part_fetch_data   (part_fetch_data[127:96]),
        .part_fetch_req    (part_fetch_req[3]),
        .part_cand_release (part_cand_release[3]),
        .pss_valid         (pss_valid[3]),
        .pss_data          (pss_data[227:171]),
        .cand_valid        (cand_valid[3]),
        .cand_data         (cand_data[191:144]),
        .fetch_valid       (fetch_valid[3]),
        .fetch_data        (fetch_data[127:96]),
        .fetch_req         (fetch_req[3]),
        .cand_release      (cand_release[3])
    );

    assign ring_out_data  = ring_data[39:32];
    assign ring_out_frame = ring_frame[4];
    assign scan_out       = scan_chain[39:32];

    // ------------------------------------------------------------------------
    // Top ring node
    // ------------------------------------------------------------------------

    wire [3:0]  channel_enable;
    wire        sss_enable;
    wire [2:0]  control_unused;
    wire        control_load_unused;
    wire [47:0] status;

    cse_ring_node #(
        .CFG_COUNT (1),
        .CFG_RESET (8'h1f),
        .CFG_MASK  (8'h1f)
    ) u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_data[7:0]),
        .ring_out_frame (ring_frame[0]),
        .config_q       ({control_unused, sss_enable, channel_enable}),
        .config_load    (control_load_unused),
        .status_d       (status),
        .core_in_reset  (~core_rst_n)
    );

    // ------------------------------------------------------------------------
    // SSS engine
    // ------------------------------------------------------------------------

    wire         fetch_start;
    wire [1:0]   fetch_channel;
    wire [4:0]   fetch_offset;
    wire         fetch_done;
    wire         fetch_write;
    wire [7:0]   fetch_point0;
    wire [7:0]   fetch_point1;
    wire [31:0]  fetch_data0;
    wire [31:0]  fetch_data1;

    wire         fft_start;
    wire [1:0]   fft_operation;
    wire         fft_done;

    wire [1:0]   search_channel;
    wire [1:0]   search_bin;
    wire [4:0]   search_offset;
    wire [23:0]  search_peak;
    wire [1:0]   search_nid2;

    cse_sss_sched u_sched (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .channel_enable (channel_enable),
        .sss_enable     (sss_enable),
        .cand_valid     (cand_valid),
        .cand_data      (cand_data),
        .fetch_req      (fetch_req),
        .cand_release   (cand_release),
        .fetch_start    (fetch_start),
        .fetch_channel  (fetch_channel),
        .fetch_offset   (fetch_offset),
        .fetch_done     (fetch_done),
        .fft_start      (fft_start),
        .fft_operation  (fft_operation),
        .fft_done       (fft_done),
        .search_channel (search_channel),
        .search_bin     (search_bin),
        .search_offset  (search_offset),
        .search_peak    (search_peak),
        .search_nid2    (search_nid2)
    );

    cse_fetch u_fetch (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .start        (fetch_start),
        .channel      (fetch_channel),
        .offset       (fetch_offset),
        .fetch_valid  (fetch_valid),
        .fetch_data   (fetch_data),
        .write_enable (fetch_write),
        .write_point0 (fetch_point0),
        .write_point1 (fetch_point1),
        .write_data0  (fetch_data0),
        .write_data1  (fetch_data1),
        .done         (fetch_done)
    );

    wire         tone_read;
    wire         tone_read_pair;
    wire [7:0]   tone_read_point0;
    wire [7:0]   tone_read_point1;
    wire [31:0]  tone_read_data0;
    wire [31:0]  tone_read_data1;
    wire         tone_write;
    wire         tone_write_pair;
    wire [7:0]   tone_write_point0;
    wire [7:0]   tone_write_point1;
    wire [31:0]  tone_write_data0;
    wire [31:0]  tone_write_data1;

    cse_tone_mem u_tone_mem (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .fetch_write  (fetch_write),
        .fetch_point0 (fetch_point0),
        .fetch_point1 (fetch_point1),
        .fetch_data0  (fetch_data0),
        .fetch_data1  (fetch_data1),
        .read         (tone_read),
        .read_pair    (tone_read_pair),
        .read_point0  (tone_read_point0),
        .read_point1  (tone_read_point1),
        .read_data0   (tone_read_data0),
        .read_data1   (tone_read_data1),
        .write        (tone_write),
        .write_pair   (tone_write_pair),
        .write_point0 (tone_write_point0),
        .write_point1 (tone_write_point1),
        .write_data0  (tone_write_data0),
        .write_data1  (tone_write_data1)
    );

    wire         tone_valid;
    wire         tone_start;
    wire [3:0]   tone_round;
    wire         prime;
    wire [3:0]   prime_round;
    wire [1:0]   prime_nid2;
    wire [22:0]  product_real;
    wire [22:0]  product_imag;

    cse_fft u_fft (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .start        (fft_start),
        .operation    (fft_operation),
        .bin          (search_bin),
        .offset       (search_offset),
        .nid2         (search_nid2),
        .done         (fft_done),
        .read         (tone_read),
        .read_pair    (tone_read_pair),
        .read_point0  (tone_read_point0),
        .read_point1  (tone_read_point1),
        .read_data0   (tone_read_data0),
        .read_data1   (tone_read_data1),
        .write        (tone_write),
        .write_pair   (tone_write_pair),
        .write_point0 (tone_write_point0),
        .write_point1 (tone_write_point1),
        .write_data0  (tone_write_data0),
        .write_data1  (tone_write_data1),
        .tone_valid   (tone_valid),
        .tone_start   (tone_start),
        .tone_round   (tone_round),
        .prime        (prime),
        .prime_round  (prime_round),
        .prime_nid2   (prime_nid2),
        .product_real (product_real),
        .product_imag (product_imag)
    );

    wire [55:0]  lane_real;
    wire [55:0]  lane_imag;
    wire         lane_start;
    wire [3:0]   lane_prime;
    wire [7:0]   lane_group;
    wire [3:0]   lane_x0_now;
    wire [3:0]   lane_x0_before;
    wire         scan_start;
    wire [3:0]   scan_round;

    cse_equalizer u_equalizer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .tone_valid     (tone_valid),
        .tone_start     (tone_start),
        .tone_round     (tone_round),
        .prime          (prime),
        .prime_round    (prime_round),
        .prime_nid2     (prime_nid2),
        .product_real   (product_real),
        .product_imag   (product_imag),
        .lane_real      (lane_real),
        .lane_imag      (lane_imag),
        .lane_start     (lane_start),
        .lane_prime     (lane_prime),
        .lane_group     (lane_group),
        .lane_x0_now    (lane_x0_now),
        .lane_x0_before (lane_x0_before),
        .scan_start     (scan_start),
        .scan_round     (scan_round)
    );

    // Lane l takes fan-out copy l / 7. Its window follows lane l - 1's by a
    // tone, and lane 0's starts with the round.
    wire [28:0]   window_chain;
    wire [1175:0] lane_sums;

    assign window_chain[0] = lane_start;

    genvar l;
    generate
        for (l = 0; l < 28; l = l + 1) begin : g_lane
            cse_sss_lane #(
                .LANE (l)
            ) u_lane (
                .clk        (clk),
                .tone_real  (lane_real[14 * (l / 7) +: 14]),
                .tone_imag  (lane_imag[14 * (l / 7) +: 14]),
                .prime      (lane_prime[l / 7]),
                .group      (lane_group[2 * (l / 7) +: 2]),
                .x0_now     (lane_x0_now[l / 7]),
                .x0_before  (lane_x0_before[l / 7]),
                .window_in  (window_chain[l]),
                .window_out (window_chain[l + 1]),
                .sums       (lane_sums[42 * l +: 42])
            );
        end
    endgenerate

    wire         sss_valid;
    wire [1:0]   sss_channel;
    wire [1:0]   sss_bin;
    wire [23:0]  sss_peak;
    wire [9:0]   sss_pci;
    wire [21:0]  sss_metric;

    cse_sss_max u_sss_max (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_start     (scan_start),
        .scan_round     (scan_round),
        .scan_end       (window_chain[28]),
        .lane_sums      (lane_sums),
        .search_channel (search_channel),
        .search_bin     (search_bin),
        .search_peak    (search_peak),
        .search_nid2    (search_nid2),
        .result_valid   (sss_valid),
        .result_channel (sss_channel),
        .result_bin     (sss_bin),
        .result_peak    (sss_peak),
        .result_pci     (sss_pci),
        .result_metric  (sss_metric)
    );

    // ------------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------------

    cse_report #(
        .PARTITION_LATENCY (PARTITION_PSS_LATENCY)
    ) u_report (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .channel_enable (channel_enable),
        .pss_valid      (pss_valid),
        .pss_data       (pss_data),
        .sss_valid      (sss_valid),
        .sss_channel    (sss_channel),
        .sss_bin        (sss_bin),
        .sss_peak       (sss_peak),
        .sss_pci        (sss_pci),
        .sss_metric     (sss_metric),
        .rpt_tvalid     (rpt_tvalid),
        .rpt_tdata      (rpt_tdata),
        .rpt_tready     (rpt_tready),
        .status         (status)
    );

endmodule
