// Burst engine sequencer, instantiated by the top as u_burst

module dsrc_burst #(
    parameter integer SHAPER_ORDER = 7
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        ctl_running,
    input  wire        ctl_start,
    input  wire        rs_valid,
    output wire        rs_ready,
    input  wire [2:0]  rs_chan,
    input  wire [23:0] rs_data,
    output wire        bw_valid,
    input  wire        bw_ready,
    output wire [2:0]  bw_chan,
    output wire [31:0] bw_data,
    output reg         ev_overload
);

    reg        active;
    reg [4:0]  bit_index;
    reg [2:0]  burst_chan;
    reg [2:0]  load_chan;
    reg        writeback;
    reg        word_valid;
    reg [31:0] word;

    wire [7:0]  pair_ready;
    wire [23:0] u;
    wire        bit_out;
    wire        clamp;
    wire        load;
    wire        step;
    wire        add_odd;
    wire        last_bit;
    wire        store;
    wire        word_gclk;

    // Start a burst when both samples are buffered and the last word is taken
    assign load = ctl_running & ~active & pair_ready[load_chan] & (~word_valid | bw_ready);
    assign step = ctl_running & active;
    assign add_odd = step & (bit_index == 5'd15);
    assign last_bit = step & (bit_index == 5'd31);
    assign store = ctl_running & writeback;

    // Sequencer
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            active <= 1'b0;
            bit_index <= 5'd0;
            burst_chan <= 3'd0;
            load_chan <= 3'd0;
            writeback <= 1'b0;
        end else if (ctl_start || !ctl_running) begin
            active <= 1'b0;
            bit_index <= 5'd0;
            burst_chan <= 3'd0;
            load_chan <= 3'd0;
            writeback <= 1'b0;
        end else begin
            writeback <= last_bit;
            if (load) begin
                active <= 1'b1;
                bit_index <= 5'd0;
                burst_chan <= load_chan;
                load_chan <= load_chan + 3'd1;
            end else if (step) begin
                active <= ~last_bit;
                bit_index <= bit_index + 5'd1;
            end
        end
    end

    // Output word, offered from the cycle after bit 31 until taken
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
        end else if (!ctl_running) begin
            word_valid <= 1'b0;
        end else if (last_bit) begin
            word_valid <= 1'b1;
        end else if (bw_ready) begin
            word_valid <= 1'b0;
        end
    end

    clock_gate u_word_gate (
        .clock       (clock),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clock (word_gclk)
    );

    always @(posedge word_gclk) begin
        word <= {word[30:0], bit_out};
    end

    assign bw_valid = word_valid;
    assign bw_chan = burst_chan;
    assign bw_data = word;

    // One overload pulse per cycle with a clamp
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ev_overload <= 1'b0;
        end else begin
            ev_overload <= step & clamp;
        end
    end

    dsrc_cic u_cic (
        .clock          (clock),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .ctl_running    (ctl_running),
        .ctl_start      (ctl_start),
        .rs_valid       (rs_valid),
        .rs_ready       (rs_ready),
        .rs_chan        (rs_chan),
        .rs_data        (rs_data),
        .pair_ready     (pair_ready),
        .load           (load),
        .load_chan      (load_chan),
        .step           (step),
        .add_odd        (add_odd),
        .writeback      (store),
        .writeback_chan (burst_chan),
        .u              (u)
    );

    dsrc_shaper #(
        .SHAPER_ORDER (SHAPER_ORDER)
    ) u_shaper (
        .clock          (clock),
        .scan_en        (scan_en),
        .ctl_start      (ctl_start),
        .u              (u),
        .load           (load),
        .load_chan      (load_chan),
        .step           (step),
        .writeback      (store),
        .writeback_chan (burst_chan),
        .bit_out        (bit_out),
        .clamp          (clamp)
    );

endmodule
