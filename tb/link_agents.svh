// Link source, sink and monitors

localparam int PACE_FULL   = 0;
localparam int PACE_PORT   = 1;
localparam int PACE_RANDOM = 2;

localparam int SINK_ALWAYS = 0;
localparam int SINK_PORT   = 1;
localparam int SINK_RANDOM = 2;
localparam int SINK_HOLD   = 3;
localparam int SINK_GAPS   = 4;

int core_cycle = 0;

// Core reset seen since the last clk_core edge
bit core_reset_seen = 1'b1;
bit epoch_after_next_accept = 1'b0;

always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
end

// Input source
logic [34:0] source_queue [$];
int  source_pace = PACE_FULL;
int  source_valid_percent = 100;
real source_frame_cycles = 389.7;
real source_phase = 0.0;
int  source_credit = 0;
int  source_credit_limit = 16;
bit  source_overflow_check = 1'b0;
int  source_overflow_count = 0;
int  source_taken = 0;
int  source_wait_cycles = 0;
int  source_longest_wait = 0;
bit  source_word_taken = 1'b0;

initial begin
    in_valid = 1'b0;
    in_data = 32'h0;
    in_chan = 3'h0;
end

// Offer a word at the falling edge and hold it until it is taken
always @(negedge clk_core) begin
    bit offer;
    if (source_pace == PACE_PORT) begin
        source_phase += 1.0;
        if (source_phase >= source_frame_cycles) begin
            source_phase -= source_frame_cycles;
            source_credit += 8;
            if (source_credit > source_credit_limit) begin
                source_credit = source_credit_limit;
                if (source_overflow_check) begin
                    source_overflow_count++;
                    fail($sformatf("input overflow: the source port holds more than %0d words (in_ready low for %0d cycles)",
                                   source_credit_limit, source_wait_cycles));
                end
            end
        end
    end
    if (!in_valid || source_word_taken) begin
        source_word_taken = 1'b0;
        offer = source_queue.size() > 0;
        if (source_pace == PACE_PORT) begin
            offer = offer && source_credit > 0;
        end else if (source_pace == PACE_RANDOM) begin
            offer = offer && random_below(100) < source_valid_percent;
        end
        if (offer) begin
            in_valid = 1'b1;
            in_chan = source_queue[0][34:32];
            in_data = source_queue[0][31:0];
        end else begin
            in_valid = 1'b0;
        end
    end
end

// Withdraw the offered word, used only around resets
task automatic source_flush();
    @(negedge clk_core);
    source_queue.delete();
    in_valid = 1'b0;
    source_word_taken = 1'b0;
    source_credit = 0;
    source_phase = 0.0;
endtask

task automatic source_add_word(int channel, logic [31:0] data);
    source_queue.push_back({3'(channel), data});
endtask

// Output sink
int  sink_mode = SINK_ALWAYS;
int  sink_ready_percent = 100;
real sink_frame_cycles = 358.1;
real sink_phase = 0.0;
int  sink_fill = 0;
int  sink_capacity = 24;
int  sink_start_fill = 16;
bit  sink_draining = 1'b0;
bit  sink_underrun_check = 1'b0;
int  sink_underrun_count = 0;

// Random ready with long stretches held low
int  sink_gap_per_mille = 2;
int  sink_gap_shortest = 100;
int  sink_gap_longest = 600;
int  sink_gap_left = 0;
int  sink_gap_count = 0;

initial begin
    out_ready = 1'b0;
end

always @(negedge clk_core) begin
    if (sink_mode == SINK_PORT) begin
        if (!sink_draining && sink_fill >= sink_start_fill) begin
            sink_draining = 1'b1;
            sink_phase = 0.0;
        end
        if (sink_draining) begin
            sink_phase += 1.0;
            if (sink_phase >= sink_frame_cycles) begin
                sink_phase -= sink_frame_cycles;
                if (sink_fill < 8) begin
                    if (sink_underrun_check) begin
                        sink_underrun_count++;
                        fail($sformatf("output underrun: the sink port holds %0d words when a frame of 8 is due",
                                       sink_fill));
                    end
                    sink_fill = 0;
                end else begin
                    sink_fill -= 8;
                end
            end
        end
        out_ready = sink_fill < sink_capacity;
    end else if (sink_mode == SINK_RANDOM) begin
        out_ready = random_below(100) < sink_ready_percent;
    end else if (sink_mode == SINK_GAPS) begin
        if (sink_gap_left == 0 && random_below(1000) < sink_gap_per_mille) begin
            sink_gap_left = sink_gap_shortest + random_below(sink_gap_longest - sink_gap_shortest + 1);
            sink_gap_count++;
        end
        if (sink_gap_left > 0) begin
            sink_gap_left--;
            out_ready = 1'b0;
        end else begin
            out_ready = random_below(100) < sink_ready_percent;
        end
    end else if (sink_mode == SINK_HOLD) begin
        out_ready = 1'b0;
    end else begin
        out_ready = 1'b1;
    end
end

task automatic sink_set(int mode, int percent = 100);
    sink_mode = mode;
    sink_ready_percent = percent;
    sink_fill = 0;
    sink_draining = 1'b0;
    sink_phase = 0.0;
    sink_gap_left = 0;
endtask

// Output monitor state
int          out_received [8];
int          out_total = 0;
int          out_next_chan = 0;
bit          out_order_check = 1'b1;
bit          out_compare = 1'b0;
bit          out_record = 1'b0;
bit          out_cross_check = 1'b0;
logic [31:0] out_expected [8][$];
logic [31:0] out_recorded [8][$];
int          out_mismatch_count = 0;
int          out_last_accept_cycle = 0;
bit          out_pending = 1'b0;
logic [31:0] out_pending_data;
logic [2:0]  out_pending_chan;
bit          output_closed = 1'b0;
bit          input_closed = 1'b0;
string       out_reference_name = "model";

task automatic output_new_epoch();
    for (int ch = 0; ch < 8; ch++) begin
        out_received[ch] = 0;
        out_recorded[ch].delete();
    end
    out_next_chan = 0;
endtask

function automatic void output_accept(int channel, logic [31:0] data);
    int index;
    if (out_order_check && channel != out_next_chan) begin
        fail($sformatf("output word for channel %0d where channel %0d is due (word %0d of channel %0d)",
                       channel, out_next_chan, out_received[channel], channel));
    end
    out_next_chan = (channel + 1) % 8;
    index = out_received[channel];
    out_received[channel]++;
    out_total++;
    out_last_accept_cycle = core_cycle;
    if (out_record) begin
        out_recorded[channel].push_back(data);
    end
    if (out_compare && index < out_expected[channel].size()) begin
        check_count++;
        if (data !== out_expected[channel][index]) begin
            out_mismatch_count++;
            fail($sformatf("channel %0d word %0d is %08h, %s expects %08h",
                           channel, index, data, out_reference_name, out_expected[channel][index]));
        end
    end
    if (out_cross_check && out_record && channel != 0) begin
        check_count++;
        if (index >= out_recorded[0].size()) begin
            fail($sformatf("channel %0d word %0d arrives before word %0d of channel 0", channel, index, index));
        end else if (data !== out_recorded[0][index]) begin
            out_mismatch_count++;
            fail($sformatf("channel %0d word %0d is %08h, channel 0 gave %08h for the same input",
                           channel, index, data, out_recorded[0][index]));
        end
    end
endfunction

// Monitor both links at the rising edge
always @(posedge clk_core) begin
    bit in_reset;
    core_cycle++;
    in_reset = core_reset_seen;
    if (rst_core_n) begin
        core_reset_seen = 1'b0;
    end

    // Ports quiet in reset
    if (in_reset && reset_checks_enabled) begin
        check(in_ready == 1'b0, "in_ready is high while the core is in reset");
        check(out_valid == 1'b0, "out_valid is high while the core is in reset");
    end

    // Input transfers
    if (in_valid && in_ready && !in_reset) begin
        void'(source_queue.pop_front());
        source_word_taken = 1'b1;
        source_taken++;
        if (source_pace == PACE_PORT) begin
            source_credit--;
        end
        source_wait_cycles = 0;
    end else if (in_valid) begin
        source_wait_cycles++;
        if (source_wait_cycles > source_longest_wait) begin
            source_longest_wait = source_wait_cycles;
        end
    end
    if (input_closed && in_ready) begin
        fail("in_ready is high while the converter is stopped");
    end

    // Offered word must hold until accepted
    if (in_reset) begin
        out_pending = 1'b0;
        output_new_epoch();
    end else begin
        if (out_pending) begin
            if (!out_valid) begin
                fail($sformatf("out_valid fell before the offered word (channel %0d, %08h) was accepted",
                               out_pending_chan, out_pending_data));
            end else if (out_data !== out_pending_data || out_chan !== out_pending_chan) begin
                fail($sformatf("offered word changed from channel %0d %08h to channel %0d %08h before it was accepted",
                               out_pending_chan, out_pending_data, out_chan, out_data));
            end
        end
        if (output_closed && out_valid) begin
            fail($sformatf("out_valid is high (channel %0d, %08h) while the output link should be empty",
                           out_chan, out_data));
        end
        out_pending = out_valid && !out_ready;
        out_pending_data = out_data;
        out_pending_chan = out_chan;
        if (out_valid && out_ready) begin
            output_accept(int'(out_chan), out_data);
            if (epoch_after_next_accept) begin
                epoch_after_next_accept = 1'b0;
                output_new_epoch();
                output_closed = 1'b0;
                input_closed = 1'b0;
            end
            if (sink_mode == SINK_PORT) begin
                sink_fill++;
            end
        end
    end
end

// Expected words per channel from a file of link words
task automatic expected_from_file(string path, output bit ok);
    int count;
    for (int ch = 0; ch < 8; ch++) begin
        out_expected[ch].delete();
    end
    read_vector_file(path, count);
    ok = count > 0;
    for (int i = 0; i < count; i++) begin
        out_expected[int'(vector_buffer[i][34:32])].push_back(vector_buffer[i][31:0]);
    end
endtask

// Source words from a file of link words
task automatic source_from_file(string path, output bit ok);
    int count;
    read_vector_file(path, count);
    ok = count > 0;
    for (int i = 0; i < count; i++) begin
        source_queue.push_back(vector_buffer[i][34:0]);
    end
endtask

// Wait until no word has been taken for a number of cycles
task automatic wait_output_quiet(int quiet_cycles);
    out_last_accept_cycle = core_cycle;
    while (core_cycle - out_last_accept_cycle < quiet_cycles) begin
        @(posedge clk_core);
    end
endtask

// Wait until every channel has received a number of words, or until output stops
task automatic wait_output(int words, int stall_cycles, string what);
    bit done;
    out_last_accept_cycle = core_cycle;
    done = 1'b0;
    while (!done) begin
        @(posedge clk_core);
        done = 1'b1;
        for (int ch = 0; ch < 8; ch++) begin
            if (out_received[ch] < words) begin
                done = 1'b0;
            end
        end
        if (!done && core_cycle - out_last_accept_cycle > stall_cycles) begin
            fail($sformatf("%s: output stalled for %0d cycles, %0d of %0d words received on channel 0 and %0d on channel 7",
                           what, stall_cycles, out_received[0], words, out_received[7]));
            return;
        end
    end
endtask
