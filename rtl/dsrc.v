// Gloxinia-DSRC top level

module dsrc #(
    parameter integer SHAPER_ORDER = 7
) (
    input  wire        clk_core,
    input  wire        clk_ring,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,

    input  wire [31:0] in_data,
    input  wire [2:0]  in_chan,
    input  wire        in_valid,
    output wire        in_ready,

    output wire [31:0] out_data,
    output wire [2:0]  out_chan,
    output wire        out_valid,
    input  wire        out_ready,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Reset synchronizers
    wire core_reset_n;
    wire ring_reset_n;

    reset_sync u_reset_sync_core (
        .clock       (clk_core),
        .reset_in_n  (rst_core_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    reset_sync u_reset_sync_ring (
        .clock       (clk_ring),
        .reset_in_n  (rst_ring_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_reset_n)
    );

    // Ring to core crossing
    wire        rc_request;
    wire [1:0]  rc_kind;
    wire [3:0]  rc_memory;
    wire [7:0]  rc_address;
    wire [63:0] rc_wdata;
    wire        rc_run;
    wire [1:0]  rc_mode;
    wire [7:0]  rc_ratio_n;
    wire [7:0]  rc_ratio_d;
    wire        rc_ring_alive;
    wire        rc_acknowledge;
    wire [63:0] rc_rdata;
    wire        rc_running;
    wire        rc_overload;
    wire        rc_frame_error;
    wire        rc_core_alive;

    // Core control
    wire        ctl_running;
    wire        ctl_start;
    wire [1:0]  ctl_mode;
    wire [7:0]  ctl_ratio_n;
    wire [7:0]  ctl_ratio_d;

    // Loader bus
    wire        ld_req;
    wire        ld_write;
    wire [3:0]  ld_mem;
    wire [7:0]  ld_addr;
    wire [63:0] ld_wdata;
    wire        ld_ack_fir;
    wire [63:0] ld_rdata_fir;
    wire        ld_ack_rs;
    wire [63:0] ld_rdata_rs;

    // Events and output state
    wire        ev_overload;
    wire        ev_frame_error;
    wire        out_empty;

    // History port between input and FIR
    wire        hs_read;
    wire [7:0]  hs_read_address_even;
    wire [7:0]  hs_read_address_odd;
    wire [6:0]  hs_base;
    wire [31:0] hs_read_data_even;
    wire [31:0] hs_read_data_odd;
    wire [6:0]  hs_frames;
    wire        hs_write_pending;

    // Datapath streams
    wire        fs_valid;
    wire        fs_ready;
    wire [2:0]  fs_chan;
    wire [23:0] fs_data;
    wire        rs_valid;
    wire        rs_ready;
    wire [2:0]  rs_chan;
    wire [23:0] rs_data;
    wire        bw_valid;
    wire        bw_ready;
    wire [2:0]  bw_chan;
    wire [31:0] bw_data;

    // The ring reports the core's running state from the loader
    assign rc_running = ctl_running;

    // Register ring node
    dsrc_ring u_ring (
        .clock          (clk_ring),
        .reset_n        (ring_reset_n),
        .scan_en        (scan_en),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .rc_request     (rc_request),
        .rc_kind        (rc_kind),
        .rc_memory      (rc_memory),
        .rc_address     (rc_address),
        .rc_wdata       (rc_wdata),
        .rc_run         (rc_run),
        .rc_mode        (rc_mode),
        .rc_ratio_n     (rc_ratio_n),
        .rc_ratio_d     (rc_ratio_d),
        .rc_ring_alive  (rc_ring_alive),
        .rc_acknowledge (rc_acknowledge),
        .rc_rdata       (rc_rdata),
        .rc_running     (rc_running),
        .rc_overload    (rc_overload),
        .rc_frame_error (rc_frame_error),
        .rc_core_alive  (rc_core_alive)
    );

    // Core control and table loader
    dsrc_loader u_loader (
        .clock          (clk_core),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .rc_request     (rc_request),
        .rc_kind        (rc_kind),
        .rc_memory      (rc_memory),
        .rc_address     (rc_address),
        .rc_wdata       (rc_wdata),
        .rc_run         (rc_run),
        .rc_mode        (rc_mode),
        .rc_ratio_n     (rc_ratio_n),
        .rc_ratio_d     (rc_ratio_d),
        .rc_ring_alive  (rc_ring_alive),
        .rc_acknowledge (rc_acknowledge),
        .rc_rdata       (rc_rdata),
        .rc_overload    (rc_overload),
        .rc_frame_error (rc_frame_error),
        .rc_core_alive  (rc_core_alive),
        .ctl_running    (ctl_running),
        .ctl_start      (ctl_start),
        .ctl_mode       (ctl_mode),
        .ctl_ratio_n    (ctl_ratio_n),
        .ctl_ratio_d    (ctl_ratio_d),
        .ld_req         (ld_req),
        .ld_write       (ld_write),
        .ld_mem         (ld_mem),
        .ld_addr        (ld_addr),
        .ld_wdata       (ld_wdata),
        .ld_ack_fir     (ld_ack_fir),
        .ld_rdata_fir   (ld_rdata_fir),
        .ld_ack_rs      (ld_ack_rs),
        .ld_rdata_rs    (ld_rdata_rs),
        .ev_overload    (ev_overload),
        .ev_frame_error (ev_frame_error),
        .out_empty      (out_empty)
    );

    // West link and channel histories
    dsrc_input u_input (
        .clock                (clk_core),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .in_data              (in_data),
        .in_chan              (in_chan),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .ctl_running          (ctl_running),
        .ctl_start            (ctl_start),
        .ctl_mode             (ctl_mode),
        .ev_frame_error       (ev_frame_error),
        .hs_read              (hs_read),
        .hs_read_address_even (hs_read_address_even),
        .hs_read_address_odd  (hs_read_address_odd),
        .hs_base              (hs_base),
        .hs_read_data_even    (hs_read_data_even),
        .hs_read_data_odd     (hs_read_data_odd),
        .hs_frames            (hs_frames),
        .hs_write_pending     (hs_write_pending)
    );

    // FIR decimator
    dsrc_fir u_fir (
        .clock                (clk_core),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .ctl_running          (ctl_running),
        .ctl_start            (ctl_start),
        .ctl_mode             (ctl_mode),
        .ld_req               (ld_req),
        .ld_write             (ld_write),
        .ld_mem               (ld_mem),
        .ld_addr              (ld_addr),
        .ld_wdata             (ld_wdata),
        .ld_ack_fir           (ld_ack_fir),
        .ld_rdata_fir         (ld_rdata_fir),
        .fs_valid             (fs_valid),
        .fs_ready             (fs_ready),
        .fs_chan              (fs_chan),
        .fs_data              (fs_data),
        .hs_read              (hs_read),
        .hs_read_address_even (hs_read_address_even),
        .hs_read_address_odd  (hs_read_address_odd),
        .hs_base              (hs_base),
        .hs_read_data_even    (hs_read_data_even),
        .hs_read_data_odd     (hs_read_data_odd),
        .hs_frames            (hs_frames),
        .hs_write_pending     (hs_write_pending)
    );

    // Polyphase resampler
    dsrc_resampler u_resampler (
        .clock        (clk_core),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .ctl_running  (ctl_running),
        .ctl_start    (ctl_start),
        .ctl_mode     (ctl_mode),
        .ctl_ratio_n  (ctl_ratio_n),
        .ctl_ratio_d  (ctl_ratio_d),
        .ld_req       (ld_req),
        .ld_write     (ld_write),
        .ld_mem       (ld_mem),
        .ld_addr      (ld_addr),
        .ld_wdata     (ld_wdata),
        .ld_ack_rs    (ld_ack_rs),
        .ld_rdata_rs  (ld_rdata_rs),
        .fs_valid     (fs_valid),
        .fs_ready     (fs_ready),
        .fs_chan      (fs_chan),
        .fs_data      (fs_data),
        .rs_valid     (rs_valid),
        .rs_ready     (rs_ready),
        .rs_chan      (rs_chan),
        .rs_data      (rs_data)
    );

    // Burst engine: CIC interpolator and noise shaper
    dsrc_burst #(
        .SHAPER_ORDER (SHAPER_ORDER)
    ) u_burst (
        .clock       (clk_core),
        .reset_n     (core_reset_n),
        .scan_en     (scan_en),
        .ctl_running (ctl_running),
        .ctl_start   (ctl_start),
        .rs_valid    (rs_valid),
        .rs_ready    (rs_ready),
        .rs_chan     (rs_chan),
        .rs_data     (rs_data),
        .bw_valid    (bw_valid),
        .bw_ready    (bw_ready),
        .bw_chan     (bw_chan),
        .bw_data     (bw_data),
        .ev_overload (ev_overload)
    );

    // East link
    dsrc_output u_output (
        .clock       (clk_core),
        .reset_n     (core_reset_n),
        .ctl_running (ctl_running),
        .bw_valid    (bw_valid),
        .bw_ready    (bw_ready),
        .bw_chan     (bw_chan),
        .bw_data     (bw_data),
        .out_data    (out_data),
        .out_chan    (out_chan),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_empty   (out_empty)
    );

    // Scan chains are stitched in the layout, so the RTL ties their outputs low
    assign scan_out = 8'd0;

endmodule
