// CIC interpolator, rate 16, third order

module dsrc_cic (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        ctl_running,
    input  wire        ctl_start,
    input  wire        rs_valid,
    output reg         rs_ready,
    input  wire [2:0]  rs_chan,
    input  wire [23:0] rs_data,
    output wire [7:0]  pair_ready,
    input  wire        load,
    input  wire [2:0]  load_chan,
    input  wire        step,
    input  wire        add_odd,
    input  wire        writeback,
    input  wire [2:0]  writeback_chan,
    output wire [23:0] u
);

    genvar chan;

    // Sample capture
    reg        capture_full;
    reg [2:0]  capture_chan;
    reg [23:0] capture_data;

    wire capture_load;
    wire capture_gclk;
    wire move;
    wire capture_full_next;

    assign capture_load = rs_valid & rs_ready;

    clock_gate u_capture_gate (
        .clock       (clock),
        .enable      (capture_load),
        .test_enable (scan_en),
        .gated_clock (capture_gclk)
    );

    always @(posedge capture_gclk) begin
        capture_chan <= rs_chan;
        capture_data <= rs_data;
    end

    assign capture_full_next = ctl_running & (capture_load | (capture_full & ~move));

    // Fetch the comb state a cycle ahead, since only one sample is in flight
    reg         fetched;
    reg  [23:0] y_old;
    reg  [25:0] history2;
    reg  [26:0] history3;
    wire [74:0] comb_state [0:7];
    wire [74:0] comb_read;
    wire [23:0] y_read;
    wire [24:0] c1_read;
    wire [25:0] c2_read;
    wire        fetch;
    wire        fetch_gclk;

    assign fetch = capture_full & ~fetched;

    clock_gate u_fetch_gate (
        .clock       (clock),
        .enable      (fetch),
        .test_enable (scan_en),
        .gated_clock (fetch_gclk)
    );

    // Sum the history terms of the second and third differences ahead
    assign comb_read = comb_state[capture_chan];
    assign y_read = comb_read[74:51];
    assign c1_read = comb_read[50:26];
    assign c2_read = comb_read[25:0];

    always @(posedge fetch_gclk) begin
        y_old <= y_read;
        history2 <= {{2{y_read[23]}}, y_read} + {c1_read[24], c1_read};
        history3 <= {{3{y_read[23]}}, y_read} + {{2{c1_read[24]}}, c1_read} + {c2_read[25], c2_read};
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fetched <= 1'b0;
        end else begin
            fetched <= ctl_running & capture_full & ~move;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            capture_full <= 1'b0;
            rs_ready <= 1'b0;
        end else begin
            capture_full <= capture_full_next;
            rs_ready <= ctl_running & ~capture_full_next;
        end
    end

    // Comb state and sample slots per channel
    wire [7:0]  parity;
    wire [7:0]  full_even;
    wire [7:0]  full_odd;
    wire [26:0] slot_even [0:7];
    wire [26:0] slot_odd [0:7];

    wire        slot_busy;
    wire        capture_parity;
    wire [24:0] c1_new;
    wire [25:0] c2_new;
    wire [26:0] c3_new;
    wire [74:0] comb_write;

    assign capture_parity = parity[capture_chan];
    assign slot_busy = capture_parity ? full_odd[capture_chan] : full_even[capture_chan];
    assign move = fetched & ~slot_busy;

    // Combs on the captured sample
    assign c1_new = {capture_data[23], capture_data} - {y_old[23], y_old};
    assign c2_new = {{2{capture_data[23]}}, capture_data} - history2;
    assign c3_new = {{3{capture_data[23]}}, capture_data} - history3;

    // Clear the comb state at a start
    assign comb_write = ctl_start ? 75'd0 : {capture_data, c1_new, c2_new};

    generate
        for (chan = 0; chan < 8; chan = chan + 1) begin : channel
            reg [74:0] comb;
            reg [26:0] even;
            reg [26:0] odd;
            wire comb_gclk;
            wire even_gclk;
            wire odd_gclk;
            wire hit;

            assign hit = move & (capture_chan == chan);

            clock_gate u_comb_gate (
                .clock       (clock),
                .enable      (hit | ctl_start),
                .test_enable (scan_en),
                .gated_clock (comb_gclk)
            );

            clock_gate u_even_gate (
                .clock       (clock),
                .enable      (hit & ~capture_parity),
                .test_enable (scan_en),
                .gated_clock (even_gclk)
            );

            clock_gate u_odd_gate (
                .clock       (clock),
                .enable      (hit & capture_parity),
                .test_enable (scan_en),
                .gated_clock (odd_gclk)
            );

            always @(posedge comb_gclk) begin
                comb <= comb_write;
            end

            always @(posedge even_gclk) begin
                even <= c3_new;
            end

            always @(posedge odd_gclk) begin
                odd <= c3_new;
            end

            assign comb_state[chan] = comb;
            assign slot_even[chan] = even;
            assign slot_odd[chan] = odd;

            // Slot flags, emptied when the burst loads the pair
            reg next_odd;
            reg have_even;
            reg have_odd;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    next_odd <= 1'b0;
                    have_even <= 1'b0;
                    have_odd <= 1'b0;
                end else if (ctl_start) begin
                    next_odd <= 1'b0;
                    have_even <= 1'b0;
                    have_odd <= 1'b0;
                end else if (load && load_chan == chan) begin
                    have_even <= 1'b0;
                    have_odd <= 1'b0;
                end else if (hit) begin
                    next_odd <= ~capture_parity;
                    have_even <= have_even | ~capture_parity;
                    have_odd <= have_odd | capture_parity;
                end
            end

            assign parity[chan] = next_odd;
            assign full_even[chan] = have_even;
            assign full_odd[chan] = have_odd;
            assign pair_ready[chan] = full_even[chan] & full_odd[chan];
        end
    endgenerate

    // Integrators of the running channel
    reg [31:0] integ1;
    reg [31:0] integ2;
    reg [31:0] integ3;
    reg [26:0] odd_sample;

    wire [31:0] bank1 [0:7];
    wire [31:0] bank2 [0:7];
    wire [31:0] bank3 [0:7];

    wire        integ_gclk;
    wire        first_gclk;
    wire [26:0] even_sample;
    wire [31:0] first_loaded;
    wire [31:0] first_stepped;

    clock_gate u_integ_gate (
        .clock       (clock),
        .enable      (load | step),
        .test_enable (scan_en),
        .gated_clock (integ_gclk)
    );

    clock_gate u_first_gate (
        .clock       (clock),
        .enable      (load | add_odd),
        .test_enable (scan_en),
        .gated_clock (first_gclk)
    );

    // Add the even sample at the load and the odd one at bit 15, with the load select last
    assign even_sample = slot_even[load_chan];
    assign first_loaded = bank1[load_chan] + {{5{even_sample[26]}}, even_sample};
    assign first_stepped = integ1 + {{5{odd_sample[26]}}, odd_sample};

    always @(posedge first_gclk) begin
        integ1 <= load ? first_loaded : first_stepped;
    end

    always @(posedge integ_gclk) begin
        if (load) begin
            integ2 <= bank2[load_chan];
            integ3 <= bank3[load_chan];
            odd_sample <= slot_odd[load_chan];
        end else begin
            integ2 <= integ2 + integ1;
            integ3 <= integ3 + integ2;
        end
    end

    assign u = integ3[31:8];

    // Integrator banks, written once per word
    wire [95:0] bank_write;

    assign bank_write = ctl_start ? 96'd0 : {integ1, integ2, integ3};

    generate
        for (chan = 0; chan < 8; chan = chan + 1) begin : bank
            reg [95:0] state;
            wire gclk;

            clock_gate u_gate (
                .clock       (clock),
                .enable      ((writeback & (writeback_chan == chan)) | ctl_start),
                .test_enable (scan_en),
                .gated_clock (gclk)
            );

            always @(posedge gclk) begin
                state <= bank_write;
            end

            assign bank1[chan] = state[95:64];
            assign bank2[chan] = state[63:32];
            assign bank3[chan] = state[31:0];
        end
    endgenerate

endmodule
