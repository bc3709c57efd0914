// Polyphase resampler

module dsrc_resampler (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        ctl_running,
    input  wire        ctl_start,
    input  wire [1:0]  ctl_mode,
    input  wire [7:0]  ctl_ratio_n,
    input  wire [7:0]  ctl_ratio_d,
    input  wire        ld_req,
    input  wire        ld_write,
    input  wire [3:0]  ld_mem,
    input  wire [7:0]  ld_addr,
    input  wire [63:0] ld_wdata,
    output reg         ld_ack_rs,
    output wire [63:0] ld_rdata_rs,
    input  wire        fs_valid,
    output reg         fs_ready,
    input  wire [2:0]  fs_chan,
    input  wire [23:0] fs_data,
    output wire        rs_valid,
    input  wire        rs_ready,
    output wire [2:0]  rs_chan,
    output wire [23:0] rs_data
);

    localparam OUTPUT_DEPTH = 2;

    // A sample may be written this far ahead of the newest one an output
    // still reads. The history holds 128 samples a channel and a window 32.
    localparam [11:0] WRITE_LEAD = 12'd96;

    // Start positions {index, remainder} by mode and ratio
    localparam [19:0] START_DSD64_147_160  = {12'd0, 8'd0};
    localparam [19:0] START_DSD64_160_147  = {-12'd9, 8'd44};
    localparam [19:0] START_DSD64_160_160  = {-12'd5, 8'd133};
    localparam [19:0] START_DSD128_147_160 = {12'd0, 8'd0};
    localparam [19:0] START_DSD128_160_147 = {-12'd6, 8'd39};
    localparam [19:0] START_DSD128_160_160 = {-12'd3, 8'd41};
    localparam [19:0] START_DSD256_147_160 = {12'd0, 8'd0};
    localparam [19:0] START_DSD256_160_147 = {-12'd5, 8'd110};
    localparam [19:0] START_DSD256_160_160 = {-12'd3, 8'd154};

    // Start sweep and run state
    reg       sweeping;
    reg [7:0] sweep_address;
    reg       swept;
    reg       fresh;

    wire active = swept & ctl_running & ~ctl_start;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sweeping      <= 1'b0;
            sweep_address <= 8'd0;
            swept         <= 1'b0;
        end else if (ctl_start) begin
            sweeping      <= 1'b1;
            sweep_address <= 8'd0;
            swept         <= 1'b0;
        end else if (sweeping) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'd255) begin
                sweeping <= 1'b0;
                swept    <= 1'b1;
            end
        end
    end

    // Start position
    reg [19:0] start_position;
    wire       ratio_down = ctl_ratio_d == 8'd147;
    wire       ratio_up   = ctl_ratio_n == 8'd147;

    always @(*) begin
        case (ctl_mode)
            2'd0:    start_position = ratio_up ? START_DSD64_147_160 :
                                      ratio_down ? START_DSD64_160_147 : START_DSD64_160_160;
            2'd1:    start_position = ratio_up ? START_DSD128_147_160 :
                                      ratio_down ? START_DSD128_160_147 : START_DSD128_160_160;
            default: start_position = ratio_up ? START_DSD256_147_160 :
                                      ratio_down ? START_DSD256_160_147 : START_DSD256_160_160;
        endcase
    end

    // Loader request stage
    reg        load_request;
    reg        load_write;
    reg [3:0]  load_mem;
    reg [7:0]  load_address;
    reg [63:0] load_data;
    reg [2:0]  load_state;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            load_request <= 1'b0;
        end else begin
            load_request <= ld_req;
        end
    end

    always @(posedge clock) begin
        load_write   <= ld_write;
        load_mem     <= ld_mem;
        load_address <= ld_addr;
        load_data    <= ld_wdata;
    end

    // Load sequence as in the FIR: issue, macro cycle, capture, acknowledge, skip
    // A load may run beside the start sweep, which writes only the sample
    // memories. A stop inside the start sequence leaves the sweep running to
    // its end, and a load must not wait for it.
    wire load_mine  = load_mem[3] & (load_mem[2:1] == 2'd0);
    wire load_start = (load_state == 3'd0) & load_request & load_mine & ~ctl_running;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            load_state <= 3'd0;
            ld_ack_rs  <= 1'b0;
        end else begin
            ld_ack_rs <= load_state == 3'd3;
            if (load_start || load_state != 3'd0) begin
                load_state <= (load_state == 3'd5) ? 3'd0 : load_state + 3'd1;
            end
        end
    end

    // Input buffer for FIR samples
    reg  [1:0]  buffer_count;
    reg  [26:0] buffer_head;
    reg  [26:0] buffer_tail;
    wire        buffer_push = fs_valid & fs_ready;
    wire        buffer_pop;
    wire [2:0]  head_chan = buffer_head[26:24];
    wire [23:0] head_data = buffer_head[23:0];
    wire [1:0]  buffer_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    wire        buffer_clock;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            buffer_count <= 2'd0;
            fs_ready     <= 1'b0;
        end else if (!active) begin
            buffer_count <= 2'd0;
            fs_ready     <= 1'b0;
        end else begin
            buffer_count <= buffer_next;
            fs_ready     <= buffer_next != 2'd2;
        end
    end

    clock_gate u_buffer_gate (
        .clock       (clock),
        .enable      (buffer_push | buffer_pop),
        .test_enable (scan_en),
        .gated_clock (buffer_clock)
    );

    always @(posedge buffer_clock) begin
        if (buffer_count == 2'd0 || (buffer_count == 2'd1 && buffer_pop)) begin
            buffer_head <= {fs_chan, fs_data};
        end else if (buffer_pop) begin
            buffer_head <= buffer_tail;
        end
        if ((buffer_count == 2'd1 && !buffer_pop) || (buffer_count == 2'd2 && buffer_pop)) begin
            buffer_tail <= {fs_chan, fs_data};
        end
    end

    // Output position: index and remainder, then phase and fraction
    reg  [11:0] index;
    reg  [7:0]  remainder;
    reg  [1:0]  position_wait;
    reg  [18:0] product_low;
    reg  [17:0] product_high;
    reg  [5:0]  phase;
    reg  [7:0]  fraction;
    wire        position_clock;

    wire [14:0] k_value      = ratio_down ? 15'd28533 : 15'd26214;
    wire [8:0]  step_sum     = {1'b0, remainder} + {1'b0, ctl_ratio_n};
    wire [9:0]  twice_d      = {1'b0, ctl_ratio_d, 1'b0};
    wire        carry_two    = {1'b0, step_sum} >= twice_d;
    wire        carry_one    = step_sum >= {1'b0, ctl_ratio_d};
    wire [7:0]  step_less_d  = step_sum[7:0] - ctl_ratio_d;
    wire [7:0]  step_less_2d = step_sum[7:0] - twice_d[7:0];

    clock_gate u_position_gate (
        .clock       (clock),
        .enable      (position_wait != 2'd0),
        .test_enable (scan_en),
        .gated_clock (position_clock)
    );

    // The remainder stays below 160, so the product fits 22 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] product = {product_high, 4'd0} + {3'd0, product_low};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge position_clock) begin
        product_low  <= {15'd0, remainder[3:0]} * {4'd0, k_value};
        product_high <= {14'd0, remainder[7:4]} * {3'd0, k_value};
        phase        <= product[21:16];
        fraction     <= product[15:8];
    end

    // Sequencer
    reg       busy;
    reg [3:0] step;
    reg [2:0] channel;
    reg [2:0] credit;
    reg [11:0] written;
    reg [1:0] write_gap;

    wire [11:0] lead      = written - index;
    wire        index_ready = ~lead[11] & (lead != 12'd0);
    wire        write_room  = lead[11] | (lead < WRITE_LEAD);
    wire        position_ready = (position_wait == 2'd0) & ~fresh;

    wire issue_write = active & ~busy & (buffer_count != 2'd0) & (write_gap == 2'd0) & write_room;
    wire issue_lead  = active & ~busy & ~issue_write & position_ready & index_ready
                       & (credit != OUTPUT_DEPTH[2:0]);
    wire issue_read  = issue_lead | (busy & active);
    wire [3:0] issue_step = busy ? step : 4'd0;
    wire       rs_pop;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fresh         <= 1'b0;
            busy          <= 1'b0;
            step          <= 4'd0;
            channel       <= 3'd0;
            credit        <= 3'd0;
            written       <= 12'd0;
            write_gap     <= 2'd0;
            index         <= 12'd0;
            remainder     <= 8'd0;
            position_wait <= 2'd0;
        end else if (ctl_start) begin
            fresh <= 1'b1;
        end else if (!active) begin
            busy      <= 1'b0;
            step      <= 4'd0;
            channel   <= 3'd0;
            credit    <= 3'd0;
            written   <= 12'd0;
            write_gap <= 2'd0;
        end else if (fresh) begin
            fresh         <= 1'b0;
            index         <= start_position[19:8];
            remainder     <= start_position[7:0];
            position_wait <= 2'd2;
        end else begin
            credit <= credit + {2'd0, issue_lead} - {2'd0, rs_pop};
            if (position_wait != 2'd0) begin
                position_wait <= position_wait - 2'd1;
            end
            if (issue_write) begin
                write_gap <= 2'd2;
            end else if (write_gap != 2'd0) begin
                write_gap <= write_gap - 2'd1;
            end
            if (buffer_pop && head_chan == 3'd7) begin
                written <= written + 12'd1;
            end
            if (issue_lead) begin
                busy <= 1'b1;
                step <= 4'd1;
            end else if (busy) begin
                step <= step + 4'd1;
                if (step == 4'd8) begin
                    busy    <= 1'b0;
                    channel <= channel + 3'd1;
                end
                if (step == 4'd8 && channel == 3'd7) begin
                    position_wait <= 2'd2;
                    if (carry_two) begin
                        index     <= index + 12'd2;
                        remainder <= step_less_2d;
                    end else if (carry_one) begin
                        index     <= index + 12'd1;
                        remainder <= step_less_d;
                    end else begin
                        remainder <= step_sum[7:0];
                    end
                end
            end
        end
    end

    // Sample pair addresses: the lead step reads the pair above the first
    // group of four, and each tap group then moves down two pairs
    wire [6:0]  index_less_three = index[6:0] - 7'd3;
    wire [5:0]  low_base  = index_less_three[6:1];
    wire [4:0]  low_half  = low_base[5:1] + 5'd1 - {1'b0, issue_step};
    wire [2:0]  tap_group = issue_step[2:0] - 3'd1;
    wire        phase_odd  = phase[0];
    wire        phase_last = phase == 6'd63;

    // Coefficient addresses. For phase 63 the even memory holds phase 0 of
    // the next tap, read one word ahead of the tap group.
    wire [7:0] coef_odd_next  = {phase[5:1], tap_group};
    wire [7:0] coef_even_next = phase_last ? {4'd0, issue_step} :
                                phase_odd ? {phase[5:1] + 5'd1, tap_group} : {phase[5:1], tap_group};

    // Token, first stage
    reg        token0_read;
    reg        token0_compute;
    reg        token0_write;
    reg        token0_sweep;
    reg        token0_first;
    reg        token0_last;
    reg [7:0]  token0_samp_even;
    reg [7:0]  token0_samp_odd;
    reg        token0_low_odd;
    reg        token0_offset;
    reg        token0_phase_odd;
    reg        token0_phase_last;
    reg        token0_zero;
    reg [7:0]  token0_fraction;
    reg        coef_enable_even;
    reg        coef_enable_odd;
    reg        coef_write_even;
    reg        coef_write_odd;
    reg [7:0]  coef_address_even;
    reg [7:0]  coef_address_odd;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token0_read      <= 1'b0;
            token0_compute   <= 1'b0;
            token0_write     <= 1'b0;
            token0_sweep     <= 1'b0;
            coef_enable_even <= 1'b0;
            coef_enable_odd  <= 1'b0;
            coef_write_even  <= 1'b0;
            coef_write_odd   <= 1'b0;
        end else begin
            token0_read    <= issue_read;
            token0_compute <= issue_read & busy;
            token0_write   <= issue_write;
            token0_sweep   <= sweeping & ~ctl_start;
            if (load_start) begin
                coef_enable_even <= ~load_mem[0];
                coef_enable_odd  <= load_mem[0];
                coef_write_even  <= load_write & ~load_mem[0];
                coef_write_odd   <= load_write & load_mem[0];
            end else begin
                coef_enable_even <= issue_read & (busy | phase_last);
                coef_enable_odd  <= issue_read & busy;
                coef_write_even  <= 1'b0;
                coef_write_odd   <= 1'b0;
            end
        end
    end

    wire issue_clock;

    clock_gate u_issue_gate (
        .clock       (clock),
        .enable      (load_start | issue_read | sweeping),
        .test_enable (scan_en),
        .gated_clock (issue_clock)
    );

    always @(posedge issue_clock) begin
        coef_address_even <= load_start ? load_address : coef_even_next;
        coef_address_odd  <= load_start ? load_address : coef_odd_next;
        token0_samp_even  <= sweeping ? sweep_address : {channel, low_half + {4'd0, low_base[0]}};
        token0_samp_odd   <= sweeping ? sweep_address : {channel, low_half};
        token0_first      <= issue_step == 4'd1;
        token0_last       <= issue_step == 4'd8;
        token0_low_odd    <= low_base[0];
        token0_offset     <= index_less_three[0];
        token0_phase_odd  <= phase_odd;
        token0_phase_last <= phase_last;
        token0_zero       <= phase_last & (issue_step == 4'd8);
        token0_fraction   <= fraction;
    end

    // Token, second stage
    reg       token1_read;
    reg       token1_compute;
    reg       token1_write;
    reg       token1_sweep;
    reg       token1_coef_read;
    reg       token1_first;
    reg       token1_last;
    reg [7:0] token1_samp_even;
    reg [7:0] token1_samp_odd;
    reg       token1_low_odd;
    reg       token1_offset;
    reg       token1_phase_odd;
    reg       token1_phase_last;
    reg       token1_zero;
    reg [7:0] token1_fraction;
    reg       load_capture;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token1_read      <= 1'b0;
            token1_compute   <= 1'b0;
            token1_write     <= 1'b0;
            token1_sweep     <= 1'b0;
            token1_coef_read <= 1'b0;
            load_capture     <= 1'b0;
        end else begin
            token1_read      <= token0_read & active;
            token1_compute   <= token0_compute & active;
            token1_write     <= token0_write & active;
            token1_sweep     <= token0_sweep;
            token1_coef_read <= (coef_enable_even | coef_enable_odd) & ~coef_write_even & ~coef_write_odd;
            load_capture     <= load_state == 3'd1;
        end
    end

    always @(posedge clock) begin
        token1_first      <= token0_first;
        token1_last       <= token0_last;
        token1_samp_even  <= token0_samp_even;
        token1_samp_odd   <= token0_samp_odd;
        token1_low_odd    <= token0_low_odd;
        token1_offset     <= token0_offset;
        token1_phase_odd  <= token0_phase_odd;
        token1_phase_last <= token0_phase_last;
        token1_zero       <= token0_zero;
        token1_fraction   <= token0_fraction;
    end

    // Sample memory access two cycles behind the coefficients, so that the
    // samples arrive with the interpolated coefficients
    reg         samp_enable_even;
    reg         samp_enable_odd;
    reg         samp_write_even;
    reg         samp_write_odd;
    reg  [7:0]  samp_address_even;
    reg  [7:0]  samp_address_odd;
    reg  [23:0] samp_write_sample;
    reg         samp_write_low;
    reg         samp_write_high;
    wire        write_to_odd = written[1];

    assign buffer_pop = token1_write & active;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            samp_enable_even <= 1'b0;
            samp_enable_odd  <= 1'b0;
            samp_write_even  <= 1'b0;
            samp_write_odd   <= 1'b0;
        end else begin
            samp_enable_even <= token1_read | token1_sweep | (buffer_pop & ~write_to_odd);
            samp_enable_odd  <= token1_read | token1_sweep | (buffer_pop & write_to_odd);
            samp_write_even  <= token1_sweep | (buffer_pop & ~write_to_odd);
            samp_write_odd   <= token1_sweep | (buffer_pop & write_to_odd);
        end
    end

    always @(posedge clock) begin
        if (buffer_pop) begin
            samp_address_even <= {head_chan, written[6:2]};
            samp_address_odd  <= {head_chan, written[6:2]};
            samp_write_sample <= head_data;
            samp_write_low    <= ~written[0];
            samp_write_high   <= written[0];
        end else begin
            samp_address_even <= token1_samp_even;
            samp_address_odd  <= token1_samp_odd;
            samp_write_sample <= 24'd0;
            samp_write_low    <= 1'b1;
            samp_write_high   <= 1'b1;
        end
    end

    // Memories
    wire [63:0] coef_even_data;
    wire [63:0] coef_odd_data;
    wire [47:0] samp_even_data;
    wire [47:0] samp_odd_data;

    sram_256x64 u_coef_even (
        .clock      (clock),
        .enable     (coef_enable_even),
        .write      (coef_write_even),
        .address    (coef_address_even),
        .write_data (load_data),
        .read_data  (coef_even_data)
    );

    sram_256x64 u_coef_odd (
        .clock      (clock),
        .enable     (coef_enable_odd),
        .write      (coef_write_odd),
        .address    (coef_address_odd),
        .write_data (load_data),
        .read_data  (coef_odd_data)
    );

    sram_256x48 u_samp_even (
        .clock      (clock),
        .enable     (samp_enable_even),
        .write      (samp_write_even),
        .address    (samp_address_even),
        .write_data ({samp_write_sample, samp_write_sample}),
        .write_mask ({{24{samp_write_high}}, {24{samp_write_low}}}),
        .read_data  (samp_even_data)
    );

    sram_256x48 u_samp_odd (
        .clock      (clock),
        .enable     (samp_enable_odd),
        .write      (samp_write_odd),
        .address    (samp_address_odd),
        .write_data ({samp_write_sample, samp_write_sample}),
        .write_mask ({{24{samp_write_high}}, {24{samp_write_low}}}),
        .read_data  (samp_odd_data)
    );

    // Coefficient capture at the macro pins
    reg  [63:0] coef_even_word;
    reg  [63:0] coef_odd_word;
    wire        coef_capture_clock;

    clock_gate u_coef_capture_gate (
        .clock       (clock),
        .enable      (token1_coef_read | load_capture),
        .test_enable (scan_en),
        .gated_clock (coef_capture_clock)
    );

    always @(posedge coef_capture_clock) begin
        coef_even_word <= coef_even_data;
        coef_odd_word  <= coef_odd_data;
    end

    // The capture registers hold the loaded word until the next access
    assign ld_rdata_rs = load_mem[0] ? coef_odd_word : coef_even_word;

    // Token, third stage: coefficient pairs
    reg       token2_read;
    reg       token2_compute;
    reg       token2_first;
    reg       token2_last;
    reg       token2_low_odd;
    reg       token2_offset;
    reg       token2_phase_odd;
    reg       token2_phase_last;
    reg       token2_zero;
    reg [7:0] token2_fraction;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token2_read    <= 1'b0;
            token2_compute <= 1'b0;
        end else begin
            token2_read    <= token1_read & active;
            token2_compute <= token1_compute & active;
        end
    end

    always @(posedge clock) begin
        token2_first      <= token1_first;
        token2_last       <= token1_last;
        token2_low_odd    <= token1_low_odd;
        token2_offset     <= token1_offset;
        token2_phase_odd  <= token1_phase_odd;
        token2_phase_last <= token1_phase_last;
        token2_zero       <= token1_zero;
        token2_fraction   <= token1_fraction;
    end

    // Keep the previous even word for phase 63
    reg  [63:16] coef_lead;
    wire        coef_lead_clock;

    clock_gate u_coef_lead_gate (
        .clock       (clock),
        .enable      (token2_read),
        .test_enable (scan_en),
        .gated_clock (coef_lead_clock)
    );

    always @(posedge coef_lead_clock) begin
        coef_lead <= coef_even_word[63:16];
    end

    // Select g0 and g1, and take their difference
    wire [63:0] tap_base;
    wire [67:0] tap_slope;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_coef_lane
            wire [15:0] even_tap = coef_even_word[16 * lane +: 16];
            wire [15:0] odd_tap  = coef_odd_word[16 * lane +: 16];
            wire [15:0] next_tap;
            if (lane < 3) begin : g_from_lead
                assign next_tap = coef_lead[16 * lane + 16 +: 16];
            end else begin : g_from_word
                assign next_tap = token2_zero ? 16'd0 : coef_even_word[15:0];
            end
            wire [15:0] g0 = token2_phase_odd ? odd_tap : even_tap;
            wire [15:0] g1 = ~token2_phase_odd ? odd_tap : (token2_phase_last ? next_tap : even_tap);
            assign tap_base[16 * lane +: 16]  = g0;
            assign tap_slope[17 * lane +: 17] = {g1[15], g1} - {g0[15], g0};
        end
    endgenerate

    reg  [63:0] token3_base;
    reg  [67:0] token3_slope;
    reg         token3_read;
    reg         token3_compute;
    reg         token3_first;
    reg         token3_last;
    reg         token3_low_odd;
    reg         token3_offset;
    reg  [7:0]  token3_fraction;
    wire        stage3_clock;

    clock_gate u_stage3_gate (
        .clock       (clock),
        .enable      (token2_read),
        .test_enable (scan_en),
        .gated_clock (stage3_clock)
    );

    always @(posedge stage3_clock) begin
        token3_base     <= tap_base;
        token3_slope    <= tap_slope;
        token3_first    <= token2_first;
        token3_last     <= token2_last;
        token3_low_odd  <= token2_low_odd;
        token3_offset   <= token2_offset;
        token3_fraction <= token2_fraction;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token3_read    <= 1'b0;
            token3_compute <= 1'b0;
        end else begin
            token3_read    <= token2_read & active;
            token3_compute <= token2_compute & active;
        end
    end

    // Interpolation, first stage: (g1 - g0) * f >>> 8
    wire [67:0] slope_scaled;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_slope_lane
            wire signed [16:0] slope = token3_slope[17 * lane +: 17];
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [24:0] product_fraction = slope * $signed({1'b0, token3_fraction});
            /* verilator lint_on UNUSEDSIGNAL */
            assign slope_scaled[17 * lane +: 17] = product_fraction[24:8];
        end
    endgenerate

    reg  [63:0] token4_base;
    reg  [67:0] token4_scaled;
    reg         token4_read;
    reg         token4_compute;
    reg         token4_first;
    reg         token4_last;
    reg         token4_low_odd;
    reg         token4_offset;
    wire        stage4_clock;

    clock_gate u_stage4_gate (
        .clock       (clock),
        .enable      (token3_read),
        .test_enable (scan_en),
        .gated_clock (stage4_clock)
    );

    always @(posedge stage4_clock) begin
        token4_base       <= token3_base;
        token4_scaled     <= slope_scaled;
        token4_first      <= token3_first;
        token4_last       <= token3_last;
        token4_low_odd    <= token3_low_odd;
        token4_offset     <= token3_offset;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token4_read    <= 1'b0;
            token4_compute <= 1'b0;
        end else begin
            token4_read    <= token3_read & active;
            token4_compute <= token3_compute & active;
        end
    end

    // Interpolation, second stage: c = g0 + scaled slope, which stays within 16 bits
    wire [63:0] tap_coef;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_interpolate_lane
            /* verilator lint_off UNUSEDSIGNAL */
            wire [16:0] scaled = token4_scaled[17 * lane +: 17];
            /* verilator lint_on UNUSEDSIGNAL */
            assign tap_coef[16 * lane +: 16] = token4_base[16 * lane +: 16] + scaled[15:0];
        end
    endgenerate

    // Sample capture at the macro pins
    reg  [47:0] samp_even_word;
    reg  [47:0] samp_odd_word;
    reg         samp_read_issued;
    wire        samp_capture_clock;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            samp_read_issued <= 1'b0;
        end else begin
            samp_read_issued <= (samp_enable_even & ~samp_write_even) | (samp_enable_odd & ~samp_write_odd);
        end
    end

    clock_gate u_samp_capture_gate (
        .clock       (clock),
        .enable      (samp_read_issued),
        .test_enable (scan_en),
        .gated_clock (samp_capture_clock)
    );

    always @(posedge samp_capture_clock) begin
        samp_even_word <= samp_even_data;
        samp_odd_word  <= samp_odd_data;
    end

    // Pick four samples from the lead pair and the two new pairs
    reg  [23:0]  samp_lead;
    wire [47:0]  low_pair  = token4_low_odd ? samp_odd_word : samp_even_word;
    wire [47:0]  high_pair = token4_low_odd ? samp_even_word : samp_odd_word;
    wire [119:0] six_samples = {samp_lead[23:0], high_pair, low_pair};
    wire [95:0]  tap_samples;
    wire         samp_lead_clock;

    clock_gate u_samp_lead_gate (
        .clock       (clock),
        .enable      (token4_read),
        .test_enable (scan_en),
        .gated_clock (samp_lead_clock)
    );

    always @(posedge samp_lead_clock) begin
        samp_lead <= low_pair[23:0];
    end

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_sample_lane
            assign tap_samples[24 * lane +: 24] = token4_offset ? six_samples[24 * (4 - lane) +: 24]
                                                                : six_samples[24 * (3 - lane) +: 24];
        end
    endgenerate

    reg  [63:0] token5_coef;
    reg  [95:0] token5_samples;
    reg         token5_compute;
    reg         token5_first;
    reg         token5_last;
    wire        stage5_clock;

    clock_gate u_stage5_gate (
        .clock       (clock),
        .enable      (token4_compute),
        .test_enable (scan_en),
        .gated_clock (stage5_clock)
    );

    always @(posedge stage5_clock) begin
        token5_coef    <= tap_coef;
        token5_samples <= tap_samples;
        token5_first   <= token4_first;
        token5_last    <= token4_last;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token5_compute <= 1'b0;
        end else begin
            token5_compute <= token4_compute & active;
        end
    end

    // Tap multiply, first stage: sample times each coefficient byte
    wire [131:0] product_byte_low;
    wire [127:0] product_byte_high;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_multiply_lane
            wire signed [23:0] sample = token5_samples[24 * lane +: 24];
            wire signed [32:0] low    = sample * $signed({1'b0, token5_coef[16 * lane +: 8]});
            wire signed [31:0] high   = sample * $signed(token5_coef[16 * lane + 8 +: 8]);
            assign product_byte_low[33 * lane +: 33]  = low;
            assign product_byte_high[32 * lane +: 32] = high;
        end
    endgenerate

    reg  [131:0] token6_low;
    reg  [127:0] token6_high;
    reg          token6_compute;
    reg          token6_first;
    reg          token6_last;
    wire         stage6_clock;

    clock_gate u_stage6_gate (
        .clock       (clock),
        .enable      (token5_compute),
        .test_enable (scan_en),
        .gated_clock (stage6_clock)
    );

    always @(posedge stage6_clock) begin
        token6_low   <= product_byte_low;
        token6_high  <= product_byte_high;
        token6_first <= token5_first;
        token6_last  <= token5_last;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token6_compute <= 1'b0;
        end else begin
            token6_compute <= token5_compute & active;
        end
    end

    // Tap multiply, second stage: byte products of two lanes in one sum
    wire [40:0] lane_low  [0:3];
    wire [40:0] lane_high [0:3];

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_product_lane
            wire [32:0] low  = token6_low[33 * lane +: 33];
            wire [31:0] high = token6_high[32 * lane +: 32];
            assign lane_low[lane]  = {{8{low[32]}}, low};
            assign lane_high[lane] = {high[31], high, 8'd0};
        end
    endgenerate

    wire [40:0] pair_sum_low  = lane_high[0] + lane_low[0] + lane_high[1] + lane_low[1];
    wire [40:0] pair_sum_high = lane_high[2] + lane_low[2] + lane_high[3] + lane_low[3];

    reg  [40:0] token7_low;
    reg  [40:0] token7_high;
    reg         token7_compute;
    reg         token7_first;
    reg         token7_last;
    wire        stage7_clock;

    clock_gate u_stage7_gate (
        .clock       (clock),
        .enable      (token6_compute),
        .test_enable (scan_en),
        .gated_clock (stage7_clock)
    );

    always @(posedge stage7_clock) begin
        token7_low   <= pair_sum_low;
        token7_high  <= pair_sum_high;
        token7_first <= token6_first;
        token7_last  <= token6_last;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token7_compute <= 1'b0;
        end else begin
            token7_compute <= token6_compute & active;
        end
    end

    // Accumulate eight tap groups
    reg  [45:0] accumulator;
    reg         result_valid;
    reg  [2:0]  result_chan;
    wire        accumulator_clock;
    wire [45:0] accumulator_next = (token7_first ? 46'd0 : accumulator)
                                   + {{5{token7_low[40]}}, token7_low}
                                   + {{5{token7_high[40]}}, token7_high};

    clock_gate u_accumulator_gate (
        .clock       (clock),
        .enable      (token7_compute),
        .test_enable (scan_en),
        .gated_clock (accumulator_clock)
    );

    always @(posedge accumulator_clock) begin
        accumulator <= accumulator_next;
    end

    // Results leave in channel order, so a counter names the channel
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
            result_chan  <= 3'd0;
        end else begin
            result_valid <= token7_compute & token7_last & active;
            if (!active) begin
                result_chan <= 3'd0;
            end else if (result_valid) begin
                result_chan <= result_chan + 3'd1;
            end
        end
    end

    // Scale by 2^-8 in DSD64 and by 2^-9 otherwise, so that a 50% stream
    // gives 2^22 whatever the FIR gain of the mode, and saturate to 24 bits
    wire [37:0] result_wide = (ctl_mode == 2'd0) ? accumulator[45:8] : {accumulator[45], accumulator[45:9]};
    wire        result_over = result_wide[37:23] != {15{result_wide[23]}};
    wire [23:0] result = result_over ? {result_wide[37], {23{~result_wide[37]}}} : result_wide[23:0];

    // Output queue, head entry drives the link
    wire        fifo_push  = result_valid & active;
    wire [26:0] push_entry = {result_chan, result};
    reg  [2:0]  fifo_count;
    reg  [26:0] fifo_entry [0:OUTPUT_DEPTH-1];
    wire        fifo_clock;
    wire [2:0]  push_slot = fifo_count - {2'd0, rs_pop};

    assign rs_valid = fifo_count != 3'd0;
    assign rs_chan  = fifo_entry[0][26:24];
    assign rs_data  = fifo_entry[0][23:0];
    assign rs_pop   = rs_valid & rs_ready;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fifo_count <= 3'd0;
        end else if (!active) begin
            fifo_count <= 3'd0;
        end else begin
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, rs_pop};
        end
    end

    clock_gate u_fifo_gate (
        .clock       (clock),
        .enable      (fifo_push | rs_pop),
        .test_enable (scan_en),
        .gated_clock (fifo_clock)
    );

    genvar slot;
    generate
        for (slot = 0; slot < OUTPUT_DEPTH; slot = slot + 1) begin : g_fifo_slot
            always @(posedge fifo_clock) begin
                if (fifo_push && push_slot == slot) begin
                    fifo_entry[slot] <= push_entry;
                end else if (rs_pop && slot < OUTPUT_DEPTH - 1) begin
                    fifo_entry[slot] <= fifo_entry[(slot + 1) % OUTPUT_DEPTH];
                end
            end
        end
    endgenerate

endmodule
