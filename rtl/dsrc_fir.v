// Lookup FIR decimator

module dsrc_fir (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        ctl_running,
    input  wire        ctl_start,
    input  wire [1:0]  ctl_mode,
    input  wire        ld_req,
    input  wire        ld_write,
    input  wire [3:0]  ld_mem,
    input  wire [7:0]  ld_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] ld_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         ld_ack_fir,
    output wire [63:0] ld_rdata_fir,
    output wire        fs_valid,
    input  wire        fs_ready,
    output wire [2:0]  fs_chan,
    output wire [23:0] fs_data,
    output reg         hs_read,
    output reg  [7:0]  hs_read_address_even,
    output reg  [7:0]  hs_read_address_odd,
    output reg  [6:0]  hs_base,
    input  wire [31:0] hs_read_data_even,
    input  wire [31:0] hs_read_data_odd,
    input  wire [6:0]  hs_frames,
    input  wire        hs_write_pending
);

    localparam OUTPUT_DEPTH = 4;

    wire active = ctl_running & ~ctl_start;

    // Decimation rate in bits
    reg [4:0] rate;

    always @(*) begin
        case (ctl_mode)
            2'd0:    rate = 5'd4;
            2'd1:    rate = 5'd8;
            default: rate = 5'd16;
        endcase
    end

    // Loader request stage
    reg        load_request;
    reg        load_write;
    reg [3:0]  load_mem;
    reg [7:0]  load_address;
    reg [15:0] load_data;
    reg [2:0]  load_state;
    reg [15:0] load_read_data;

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
        load_data    <= ld_wdata[15:0];
    end

    // Load sequence: issue, macro cycle, capture, acknowledge, then one
    // cycle that ignores the request stage, which still shows the old level.
    wire load_start = (load_state == 3'd0) & load_request & ~load_mem[3] & ~ctl_running;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            load_state <= 3'd0;
            ld_ack_fir <= 1'b0;
        end else begin
            ld_ack_fir <= load_state == 3'd3;
            if (load_start || load_state != 3'd0) begin
                load_state <= (load_state == 3'd5) ? 3'd0 : load_state + 3'd1;
            end
        end
    end

    assign ld_rdata_fir = {48'd0, load_read_data};

    // Sample sequencer
    reg [11:0] position;
    reg        warm;
    reg [2:0]  channel;
    reg [2:0]  step;
    reg        busy;
    reg        yielded;
    reg [2:0]  credit;

    wire [11:0] window_end  = position + {7'd0, rate};
    wire [6:0]  window_word = window_end[11:5] - 7'd8;
    wire [6:0]  need_word   = window_end[11:5] - {6'd0, window_end[4:0] == 5'd0};
    wire [6:0]  frames_over = hs_frames - need_word;
    wire        frames_ready = (frames_over != 7'd0) & ~frames_over[6];

    // Window bits from before the start, in groups of four
    wire [6:0] early_end  = {1'b0, position[7:2]} + {4'd0, rate[4:2]};
    wire [5:0] idle_count = (warm | early_end[6]) ? 6'd0 : 6'd0 - early_end[5:0];

    wire       fifo_pop;
    wire       start_ok = active & ~busy & (load_state == 3'd0) & frames_ready
                          & (credit != OUTPUT_DEPTH[2:0]);
    wire       yield_now = hs_write_pending & ~yielded;
    wire       issue_first = start_ok & ~yield_now;
    wire       issue = busy | issue_first;
    wire [2:0] issue_step = busy ? step : 3'd0;

    // Chunk idle count for the step, 0 to 16 groups
    wire [1:0] issue_chunk = issue_step[1:0] - 2'd1;
    wire [6:0] idle_rest   = {1'b0, idle_count} - {1'b0, issue_chunk, 4'd0};
    wire [4:0] issue_idle  = (issue_step == 3'd0 || idle_rest[6]) ? 5'd0 :
                             (idle_rest[5:4] != 2'd0) ? 5'd16 : idle_rest[4:0];

    // Pair of words for the step
    wire [4:0] pair_half = window_word[5:1] + {2'd0, issue_step};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            position <= 12'd0;
            warm     <= 1'b0;
            channel  <= 3'd0;
            step     <= 3'd0;
            busy     <= 1'b0;
            yielded  <= 1'b0;
            credit   <= 3'd0;
            hs_base  <= 7'd0;
        end else if (!active) begin
            position <= 12'd0;
            warm     <= 1'b0;
            channel  <= 3'd0;
            step     <= 3'd0;
            busy     <= 1'b0;
            yielded  <= 1'b0;
            credit   <= 3'd0;
            hs_base  <= 7'd0;
        end else begin
            hs_base <= window_word;
            credit  <= credit + {2'd0, issue_first} - {2'd0, fifo_pop};
            if (busy) begin
                step <= step + 3'd1;
                if (step == 3'd4) begin
                    busy    <= 1'b0;
                    channel <= channel + 3'd1;
                    if (channel == 3'd7) begin
                        position <= window_end;
                        if (window_end[11:8] != 4'd0) begin
                            warm <= 1'b1;
                        end
                    end
                end
            end else if (issue_first) begin
                busy    <= 1'b1;
                step    <= 3'd1;
                yielded <= 1'b0;
            end else if (start_ok) begin
                yielded <= 1'b1;
            end
        end
    end

    // History read, first stage of the token
    reg       token0_valid;
    reg [2:0] token0_step;
    reg [2:0] token0_chan;
    reg       token0_swap;
    reg [2:0] token0_offset;
    reg [4:0] token0_idle;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            hs_read      <= 1'b0;
            token0_valid <= 1'b0;
        end else begin
            hs_read      <= issue & active;
            token0_valid <= issue & active;
        end
    end

    always @(posedge clock) begin
        if (issue) begin
            hs_read_address_odd  <= {channel, pair_half};
            hs_read_address_even <= {channel, pair_half + {4'd0, window_word[0]}};
            token0_step          <= issue_step;
            token0_chan          <= channel;
            token0_swap          <= window_word[0];
            token0_offset        <= window_end[4:2];
            token0_idle          <= issue_idle;
        end
    end

    // Token delay to the captured history data
    reg        token1_valid;
    reg        token2_valid;
    reg [2:0]  token1_step;
    reg [2:0]  token2_step;
    reg [2:0]  token1_chan;
    reg [2:0]  token2_chan;
    reg        token1_swap;
    reg        token2_swap;
    reg [2:0]  token1_offset;
    reg [2:0]  token2_offset;
    reg [15:0] token1_mask;
    reg [15:0] token2_mask;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token1_valid <= 1'b0;
            token2_valid <= 1'b0;
        end else begin
            token1_valid <= token0_valid & active;
            token2_valid <= token1_valid & active;
        end
    end

    always @(posedge clock) begin
        token1_step   <= token0_step;
        token1_chan   <= token0_chan;
        token1_swap   <= token0_swap;
        token1_offset <= token0_offset;
        token1_mask   <= ~(16'hffff >> token0_idle);
        token2_step   <= token1_step;
        token2_chan   <= token1_chan;
        token2_swap   <= token1_swap;
        token2_offset <= token1_offset;
        token2_mask   <= token1_mask;
    end

    // Chunk formation from the previous and current word pairs
    wire        form_valid = token2_valid & active;
    wire [63:0] pair_now   = token2_swap ? {hs_read_data_odd, hs_read_data_even}
                                         : {hs_read_data_even, hs_read_data_odd};
    reg  [63:0] pair_previous;
    wire        pair_clock;

    clock_gate u_pair_gate (
        .clock       (clock),
        .enable      (form_valid),
        .test_enable (scan_en),
        .gated_clock (pair_clock)
    );

    always @(posedge pair_clock) begin
        pair_previous <= pair_now;
    end

    wire [127:0] span  = {pair_previous, pair_now};
    wire [6:0]   chunk_top = 7'd127 - {2'b00, token2_offset, 2'b00};
    wire [63:0]  chunk     = span[chunk_top -: 64];

    // Force window bits from before the start to the idle pattern.
    // The pattern shifted by four bits is its complement.
    wire [63:0] idle_pattern = token2_offset[0] ? {8{8'h96}} : {8{8'h69}};
    wire [63:0] idle_mask;
    wire [63:0] chunk_clean;
    wire [63:0] chunk_reversed;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_chunk_bit
            assign idle_mask[bit_index]      = token2_mask[bit_index / 4];
            assign chunk_reversed[bit_index] = chunk_clean[63 - bit_index];
        end
    endgenerate

    assign chunk_clean = (chunk & ~idle_mask) | (idle_pattern & idle_mask);

    // Mirror slices of chunks 2 and 3 by reversing the whole chunk
    wire [1:0]  chunk_index = token2_step[1:0] - 2'd1;
    wire        mirror      = chunk_index[1];
    wire        table_half  = chunk_index[1] ^ chunk_index[0];
    wire [63:0] slices      = mirror ? chunk_reversed : chunk_clean;
    wire        table_issue = form_valid & (token2_step != 3'd0);

    // Table addresses, complement symmetry folded into the lower 7 bits
    reg  [63:0] table_address;
    reg  [15:0] table_write_data;
    reg  [7:0]  table_enable;
    reg  [7:0]  table_write;
    reg  [7:0]  token3_negate;
    reg         token3_valid;
    reg         token3_first;
    reg         token3_last;
    reg  [2:0]  token3_chan;
    wire [63:0] slice_address;
    wire [7:0]  slice_negate;
    wire        address_clock;
    wire        load_issue = load_start;

    genvar macro;
    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : g_slice
            wire [7:0] slice = slices[63 - 8 * macro -: 8];
            assign slice_negate[macro] = slice[7];
            assign slice_address[8 * macro +: 8] = {table_half, slice[7] ? ~slice[6:0] : slice[6:0]};
        end
    endgenerate

    clock_gate u_address_gate (
        .clock       (clock),
        .enable      (table_issue | load_issue),
        .test_enable (scan_en),
        .gated_clock (address_clock)
    );

    always @(posedge address_clock) begin
        table_address    <= load_issue ? {8{load_address}} : slice_address;
        table_write_data <= load_data;
        token3_negate    <= slice_negate;
        token3_first     <= chunk_index == 2'd0;
        token3_last      <= chunk_index == 2'd3;
        token3_chan      <= token2_chan;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            table_enable <= 8'd0;
            table_write  <= 8'd0;
            token3_valid <= 1'b0;
        end else begin
            token3_valid <= table_issue;
            if (load_issue) begin
                table_enable <= 8'd1 << load_mem[2:0];
                table_write  <= {8{load_write}} & (8'd1 << load_mem[2:0]);
            end else begin
                table_enable <= {8{table_issue}};
                table_write  <= 8'd0;
            end
        end
    end

    // Table macros
    wire [127:0] table_read_data;

    sram_256x16 u_table0 (
        .clock      (clock),
        .enable     (table_enable[0]),
        .write      (table_write[0]),
        .address    (table_address[7:0]),
        .write_data (table_write_data),
        .read_data  (table_read_data[15:0])
    );

    sram_256x16 u_table1 (
        .clock      (clock),
        .enable     (table_enable[1]),
        .write      (table_write[1]),
        .address    (table_address[15:8]),
        .write_data (table_write_data),
        .read_data  (table_read_data[31:16])
    );

    sram_256x16 u_table2 (
        .clock      (clock),
        .enable     (table_enable[2]),
        .write      (table_write[2]),
        .address    (table_address[23:16]),
        .write_data (table_write_data),
        .read_data  (table_read_data[47:32])
    );

    sram_256x16 u_table3 (
        .clock      (clock),
        .enable     (table_enable[3]),
        .write      (table_write[3]),
        .address    (table_address[31:24]),
        .write_data (table_write_data),
        .read_data  (table_read_data[63:48])
    );

    sram_256x16 u_table4 (
        .clock      (clock),
        .enable     (table_enable[4]),
        .write      (table_write[4]),
        .address    (table_address[39:32]),
        .write_data (table_write_data),
        .read_data  (table_read_data[79:64])
    );

    sram_256x16 u_table5 (
        .clock      (clock),
        .enable     (table_enable[5]),
        .write      (table_write[5]),
        .address    (table_address[47:40]),
        .write_data (table_write_data),
        .read_data  (table_read_data[95:80])
    );

    sram_256x16 u_table6 (
        .clock      (clock),
        .enable     (table_enable[6]),
        .write      (table_write[6]),
        .address    (table_address[55:48]),
        .write_data (table_write_data),
        .read_data  (table_read_data[111:96])
    );

    sram_256x16 u_table7 (
        .clock      (clock),
        .enable     (table_enable[7]),
        .write      (table_write[7]),
        .address    (table_address[63:56]),
        .write_data (table_write_data),
        .read_data  (table_read_data[127:112])
    );

    // Macro cycle
    reg       token4_valid;
    reg       token4_first;
    reg       token4_last;
    reg [2:0] token4_chan;
    reg [7:0] token4_negate;
    reg       load_capture;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token4_valid <= 1'b0;
            load_capture <= 1'b0;
        end else begin
            token4_valid <= token3_valid & active;
            load_capture <= load_state == 3'd1;
        end
    end

    always @(posedge clock) begin
        token4_first  <= token3_first;
        token4_last   <= token3_last;
        token4_chan   <= token3_chan;
        token4_negate <= token3_negate;
    end

    // Table output capture at the macro pins
    reg  [127:0] table_out;
    reg          token5_valid;
    reg          token5_first;
    reg          token5_last;
    reg  [2:0]   token5_chan;
    reg  [7:0]   token5_negate;
    wire         table_out_clock;

    clock_gate u_table_out_gate (
        .clock       (clock),
        .enable      (token4_valid | load_capture),
        .test_enable (scan_en),
        .gated_clock (table_out_clock)
    );

    always @(posedge table_out_clock) begin
        table_out     <= table_read_data;
        token5_first  <= token4_first;
        token5_last   <= token4_last;
        token5_chan   <= token4_chan;
        token5_negate <= token4_negate;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token5_valid <= 1'b0;
        end else begin
            token5_valid <= token4_valid & active;
        end
    end

    // Return the loaded word
    always @(posedge clock) begin
        if (load_state == 3'd3) begin
            load_read_data <= table_out[16 * load_mem[2:0] +: 16];
        end
    end

    // Negate and add pairs
    wire [71:0] pair_sum;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            wire [15:0] entry_low  = table_out[32 * pair +: 16];
            wire [15:0] entry_high = table_out[32 * pair + 16 +: 16];
            wire [16:0] term_low   = token5_negate[2 * pair] ? -{entry_low[15], entry_low}
                                                             : {entry_low[15], entry_low};
            wire [16:0] term_high  = token5_negate[2 * pair + 1] ? -{entry_high[15], entry_high}
                                                                 : {entry_high[15], entry_high};
            assign pair_sum[18 * pair +: 18] = {term_low[16], term_low} + {term_high[16], term_high};
        end
    endgenerate

    reg  [71:0] token6_sum;
    reg         token6_valid;
    reg         token6_first;
    reg         token6_last;
    reg  [2:0]  token6_chan;
    wire        sum_clock;

    clock_gate u_sum_gate (
        .clock       (clock),
        .enable      (token5_valid),
        .test_enable (scan_en),
        .gated_clock (sum_clock)
    );

    always @(posedge sum_clock) begin
        token6_sum   <= pair_sum;
        token6_first <= token5_first;
        token6_last  <= token5_last;
        token6_chan  <= token5_chan;
    end

    // Add the four pair sums
    wire [19:0] sum_a = {{2{token6_sum[17]}}, token6_sum[17:0]};
    wire [19:0] sum_b = {{2{token6_sum[35]}}, token6_sum[35:18]};
    wire [19:0] sum_c = {{2{token6_sum[53]}}, token6_sum[53:36]};
    wire [19:0] sum_d = {{2{token6_sum[71]}}, token6_sum[71:54]};

    reg  [19:0] token7_total;
    reg         token7_valid;
    reg         token7_first;
    reg         token7_last;
    reg  [2:0]  token7_chan;
    wire        total_clock;

    clock_gate u_total_gate (
        .clock       (clock),
        .enable      (token6_valid),
        .test_enable (scan_en),
        .gated_clock (total_clock)
    );

    always @(posedge total_clock) begin
        token7_total <= (sum_a + sum_b) + (sum_c + sum_d);
        token7_first <= token6_first;
        token7_last  <= token6_last;
        token7_chan  <= token6_chan;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            token6_valid <= 1'b0;
            token7_valid <= 1'b0;
        end else begin
            token6_valid <= token5_valid & active;
            token7_valid <= token6_valid & active;
        end
    end

    // Accumulate four chunks
    reg  [21:0] accumulator;
    wire [21:0] sample = (token7_first ? 22'd0 : accumulator) + {{2{token7_total[19]}}, token7_total};
    wire        accumulator_clock;

    clock_gate u_accumulator_gate (
        .clock       (clock),
        .enable      (token7_valid),
        .test_enable (scan_en),
        .gated_clock (accumulator_clock)
    );

    always @(posedge accumulator_clock) begin
        accumulator <= sample;
    end

    // Output queue, head entry drives the link
    wire        fifo_push = token7_valid & token7_last & active;
    wire [26:0] push_entry = {token7_chan, {2{sample[21]}}, sample};
    reg  [2:0]  fifo_count;
    reg  [26:0] fifo_entry [0:OUTPUT_DEPTH-1];
    wire        fifo_clock;

    assign fs_valid = fifo_count != 3'd0;
    assign fs_chan  = fifo_entry[0][26:24];
    assign fs_data  = fifo_entry[0][23:0];
    assign fifo_pop = fs_valid & fs_ready;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fifo_count <= 3'd0;
        end else if (!active) begin
            fifo_count <= 3'd0;
        end else begin
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
        end
    end

    clock_gate u_fifo_gate (
        .clock       (clock),
        .enable      (fifo_push | fifo_pop),
        .test_enable (scan_en),
        .gated_clock (fifo_clock)
    );

    wire [2:0] push_slot = fifo_count - {2'd0, fifo_pop};

    genvar slot;
    generate
        for (slot = 0; slot < OUTPUT_DEPTH; slot = slot + 1) begin : g_fifo_slot
            always @(posedge fifo_clock) begin
                if (fifo_push && push_slot == slot) begin
                    fifo_entry[slot] <= push_entry;
                end else if (fifo_pop && slot < OUTPUT_DEPTH - 1) begin
                    fifo_entry[slot] <= fifo_entry[(slot + 1) % OUTPUT_DEPTH];
                end
            end
        end
    endgenerate

endmodule
