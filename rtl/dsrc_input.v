// Input link and bitstream history

module dsrc_input (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire [31:0] in_data,
    input  wire [2:0]  in_chan,
    input  wire        in_valid,
    output reg         in_ready,
    input  wire        ctl_running,
    input  wire        ctl_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  ctl_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         ev_frame_error,
    input  wire        hs_read,
    input  wire [7:0]  hs_read_address_even,
    input  wire [7:0]  hs_read_address_odd,
    input  wire [6:0]  hs_base,
    output reg  [31:0] hs_read_data_even,
    output reg  [31:0] hs_read_data_odd,
    output reg  [6:0]  hs_frames,
    output wire        hs_write_pending
);

    localparam [31:0] IDLE_WORD = 32'h6969_6969;

    // Frames may run this far ahead of the oldest word the FIR still reads.
    // The buffer holds 64 words a channel, and the rest covers words in flight.
    localparam [6:0] FRAME_LEAD = 7'd56;

    wire active = ctl_running & ~ctl_start;

    // Link capture
    reg        link_take;
    reg [31:0] link_data;
    reg [2:0]  link_chan;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            link_take <= 1'b0;
        end else begin
            link_take <= in_valid & in_ready;
        end
    end

    always @(posedge clock) begin
        link_data <= in_data;
        link_chan <= in_chan;
    end

    // Frame order check
    reg       hunting;
    reg [2:0] expect_chan;
    reg [6:0] frame_count;

    wire chan_zero   = link_chan == 3'd0;
    wire word_accept = link_take & active & (hunting ? chan_zero : (link_chan == expect_chan));
    wire word_error  = link_take & active & ~hunting & (link_chan != expect_chan);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            hunting        <= 1'b1;
            expect_chan    <= 3'd0;
            frame_count    <= 7'd0;
            ev_frame_error <= 1'b0;
        end else begin
            ev_frame_error <= word_error;
            if (!active) begin
                hunting     <= 1'b1;
                expect_chan <= 3'd0;
                frame_count <= 7'd0;
            end else if (word_accept) begin
                hunting     <= 1'b0;
                expect_chan <= link_chan + 3'd1;
                if (link_chan == 3'd7) begin
                    frame_count <= frame_count + 7'd1;
                end
            end else if (word_error) begin
                // A channel-0 word that breaks a frame opens the next one
                hunting     <= ~chan_zero;
                expect_chan <= chan_zero ? 3'd1 : 3'd0;
                frame_count <= frame_count + 7'd1;
            end
        end
    end

    // Write queue entries: fill flag, word flag, channel, frame, data.
    // A fill entry writes idle words for its channel up to channel 7 and,
    // with the word flag, then the channel-0 word of the next frame.
    wire        push = word_accept | word_error;
    wire [42:0] push_entry = {word_error, ~word_error | chan_zero,
                              word_error ? expect_chan : link_chan,
                              frame_count[5:0], link_data};

    reg  [1:0]  queue_count;
    reg  [42:0] queue_head;
    reg  [42:0] queue_tail;

    wire        head_valid = queue_count != 2'd0;
    wire        head_fill  = queue_head[42];
    wire        head_word  = queue_head[41];
    wire [2:0]  head_chan  = queue_head[40:38];
    wire [5:0]  head_frame = queue_head[37:32];
    wire [31:0] head_data  = queue_head[31:0];

    assign hs_write_pending = head_valid;

    // Writer
    reg       fill_started;
    reg       fill_done;
    reg [2:0] fill_chan;

    wire [2:0]  fill_chan_now = fill_started ? fill_chan : head_chan;
    wire        writing_fill  = head_fill & ~fill_done;
    wire [2:0]  write_chan    = writing_fill ? fill_chan_now : (head_fill ? 3'd0 : head_chan);
    wire [5:0]  write_frame   = (head_fill & fill_done) ? head_frame + 6'd1 : head_frame;
    wire [31:0] write_data    = writing_fill ? IDLE_WORD : head_data;
    wire        write_now     = head_valid & ~hs_read & active;
    wire        entry_done    = ~writing_fill | ((fill_chan_now == 3'd7) & ~head_word);
    wire        pop           = write_now & entry_done;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fill_started <= 1'b0;
            fill_done    <= 1'b0;
            fill_chan    <= 3'd0;
            hs_frames    <= 7'd0;
        end else if (!active) begin
            fill_started <= 1'b0;
            fill_done    <= 1'b0;
            hs_frames    <= 7'd0;
        end else if (write_now) begin
            if (writing_fill && fill_chan_now != 3'd7) begin
                fill_started <= 1'b1;
                fill_chan    <= fill_chan_now + 3'd1;
            end else if (writing_fill) begin
                fill_started <= 1'b0;
                fill_done    <= head_word;
            end else begin
                fill_started <= 1'b0;
                fill_done    <= 1'b0;
            end
            if (write_chan == 3'd7) begin
                hs_frames <= hs_frames + 7'd1;
            end
        end
    end

    // Write queue
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_count <= 2'd0;
        end else if (!active) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
        end
    end

    wire queue_clock;

    clock_gate u_queue_gate (
        .clock       (clock),
        .enable      (push | pop),
        .test_enable (scan_en),
        .gated_clock (queue_clock)
    );

    always @(posedge queue_clock) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
            queue_head <= push_entry;
        end else if (pop) begin
            queue_head <= queue_tail;
        end
        if ((queue_count == 2'd1 && !pop) || (queue_count == 2'd2 && pop)) begin
            queue_tail <= push_entry;
        end
    end

    // Ready for the next cycle.
    // Count the word in the capture stage and the one on the link now.
    wire [6:0] frame_lead = frame_count - hs_base;
    wire [1:0] in_flight  = {1'b0, link_take} + {1'b0, in_valid & in_ready};
    wire [2:0] occupancy  = {1'b0, queue_count} + {1'b0, in_flight};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= active & (frame_lead < FRAME_LEAD) & (occupancy <= 3'd1);
        end
    end

    // History memories
    wire        write_even   = write_now & ~write_frame[0];
    wire        write_odd    = write_now & write_frame[0];
    wire [7:0]  write_address = {write_chan, write_frame[5:1]};
    wire [31:0] even_read_data;
    wire [31:0] odd_read_data;

    sram_256x32 u_hist_even (
        .clock      (clock),
        .enable     (hs_read | write_even),
        .write      (write_even),
        .address    (hs_read ? hs_read_address_even : write_address),
        .write_data (write_data),
        .read_data  (even_read_data)
    );

    sram_256x32 u_hist_odd (
        .clock      (clock),
        .enable     (hs_read | write_odd),
        .write      (write_odd),
        .address    (hs_read ? hs_read_address_odd : write_address),
        .write_data (write_data),
        .read_data  (odd_read_data)
    );

    // Read data capture at the macro pins
    reg  read_issued;
    wire capture_clock;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= hs_read;
        end
    end

    clock_gate u_capture_gate (
        .clock       (clock),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    always @(posedge capture_clock) begin
        hs_read_data_even <= even_read_data;
        hs_read_data_odd  <= odd_read_data;
    end

endmodule
