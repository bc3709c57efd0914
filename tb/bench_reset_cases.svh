// Start, reset, overload and link fault scenarios

// Reference case for restarts
string reference_case = "";

task automatic reference_load(string name, output bit ok);
    bit exp_ok;
    int count;
    reference_case = name;
    expected_from_file(exp_path(name), exp_ok);
    read_vector_file(stim_path(name), count);
    ok = exp_ok && count > 0;
    out_reference_name = {"exp_", name};
endtask

// Queue the reference stimulus, after stray words for channels first to 7, then bench frames to keep input flowing
task automatic source_reference(int first, int extra_frames);
    int count;
    read_vector_file(stim_path(reference_case), count);
    if (first > 0) begin
        for (int ch = first; ch < 8; ch++) begin
            source_add_word(ch, 32'(random64()));
        end
    end
    for (int i = 0; i < count; i++) begin
        source_queue.push_back(vector_buffer[i][34:0]);
    end
    source_add_common_frames(extra_frames, 0.4);
endtask

// Pulse the core reset and offer the reference from the first cycle after it
task automatic core_reset_restart(real length_ns, int first);
    fork
        pulse_core_reset(length_ns);
    join_none
    @(negedge clk_core);
    source_queue.delete();
    source_word_taken = 1'b1;
    source_reference(first, 32);
    wait (rst_core_n);
endtask

// Core reset of minimum length, released half a clk_core period before an edge, with the reference offered at once
// Returns the rising clk_core edge after the release at which in_ready first rises.
task automatic core_reset_release_at_falling_edge(output int ready_edge);
    int release_cycle;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    source_queue.delete();
    source_word_taken = 1'b1;
    source_reference(0, 32);
    #(RESET_MIN_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_cycle = core_cycle;

    // Sample in_ready at each falling edge, after the rising edge has updated it
    while (!in_ready && core_cycle - release_cycle < 2 * RELEASE_TO_READY_EDGES) begin
        @(negedge clk_core);
    end
    ready_edge = in_ready ? core_cycle - release_cycle : -1;
endtask

function automatic real random_ns(real limit_ns);
    return real'(random_below(int'(limit_ns * 1000.0))) / 1000.0;
endfunction

task automatic test_resets();
    bit ok;
    bit reached;

    load_mode_tables(2);
    reference_load(case_name(2, 147, 160), ok);
    if (!ok) begin
        return;
    end
    configure(2, 147, 160);
    out_compare = 1'b1;
    sink_set(SINK_ALWAYS);

    step("core reset alone in mid-traffic");
    source_reference(0, 32);
    start_converter();
    wait_output(compare_words / 2, 20000, "before the core reset");
    #(random_ns(40.0));
    core_reset_restart(RESET_MIN_NS, 0);
    reg_expect(REG_CTRL, 8'h01, "CTRL after a core reset");
    reg_expect(REG_MODE, 8'h02, "MODE after a core reset");
    reg_expect(REG_RATIO_N, 8'd147, "RATIO_N after a core reset");
    reg_expect(REG_RATIO_D, 8'd160, "RATIO_D after a core reset");
    status_wait(STATUS_RUNNING, 1'b1, 20, reached);
    check(reached, "the converter does not restart after a core reset");
    wait_output(compare_words, 20000, "after the core reset");

    step("long core reset in mid-traffic");
    fork
        pulse_core_reset(1500.0);
    join_none
    @(negedge clk_core);
    source_queue.delete();
    source_word_taken = 1'b1;
    source_reference(3, 32);
    repeat (12) @(posedge clk_ring);
    expect_status(8'h81, 8'h80, "STATUS during a core reset");
    wait (rst_core_n);
    wait_output(compare_words, 20000, "after the long core reset");

    step("core resets at random phases");
    for (int i = 0; i < 4; i++) begin
        #(random_ns(40.0) + 1500.0);
        core_reset_restart(RESET_MIN_NS + random_ns(8.0), 0);
        wait_output(compare_words / 2, 20000, "after a core reset at a random phase");
    end

    step("core reset released at a falling clk_core edge");
    for (int i = 0; i < 2; i++) begin
        int ready_edge;
        #(random_ns(40.0) + 800.0);
        core_reset_release_at_falling_edge(ready_edge);
        $display("BENCH %t in_ready rose at rising edge %0d after the core reset release", $realtime, ready_edge);
        check(ready_edge == RELEASE_TO_READY_EDGES,
              $sformatf("in_ready rises at rising edge %0d of clk_core after the core reset release, expected %0d",
                        ready_edge, RELEASE_TO_READY_EDGES));
        wait_output(compare_words / 2, 20000, "after a core reset released at a falling edge");
    end

    step("ring reset alone in mid-traffic");
    wait_output(compare_words, 20000, "before the ring reset");
    #(random_ns(40.0));
    ring_reset_then_frame(REG_MODE, 8'h02);
    status_wait(STATUS_RUNNING, 1'b0, 20, reached);
    check(reached, "the converter keeps running after a ring reset");
    input_closed = 1'b1;
    repeat (20) @(posedge clk_core);
    output_closed = 1'b1;
    reg_expect(REG_MODE, 8'h02, "MODE written in the first cycle after a ring reset");
    reg_expect(REG_CTRL, 8'h00, "CTRL after a ring reset");
    reg_expect(REG_RATIO_N, 8'h00, "RATIO_N after a ring reset");
    reg_expect(REG_RATIO_D, 8'h00, "RATIO_D after a ring reset");
    expect_status(8'hB9, 8'h00, "STATUS after a ring reset");
    source_flush();
    source_reference(0, 32);
    configure(2, 147, 160);
    start_converter();
    wait_output(compare_words, 20000, "after the ring reset");

    step("both resets together in mid-traffic");
    #(random_ns(40.0));
    fork
        pulse_both_resets(RESET_MIN_NS);
    join_none
    @(negedge clk_core);
    source_queue.delete();
    source_word_taken = 1'b1;
    source_reference(5, 32);
    wait (rst_core_n);
    repeat (4) @(posedge clk_ring);
    expect_status(8'hFF, 8'h00, "STATUS after both resets");
    reg_expect(REG_CTRL, 8'h00, "CTRL after both resets");
    configure(2, 147, 160);
    start_converter();
    wait_output(compare_words, 20000, "after both resets");
    stop_converter();
    check(out_mismatch_count == 0, $sformatf("%0d output words differ from the model across the resets", out_mismatch_count));
endtask

// Stop with out_ready held low and a start written straight behind it
// The start must wait until the held word is taken, and the new run is compared from its first word.
task automatic stop_and_restart_held(int hold_cycles, int first);
    bit reached;
    logic [31:0] held_data;
    logic [2:0] held_chan;

    // Hold the output while the units are busy
    sink_set(SINK_HOLD);
    wait (out_valid);
    repeat (hold_cycles) @(negedge clk_core);
    held_data = out_data;
    held_chan = out_chan;

    // Write the stop and the start in consecutive frames
    push_register_write(REG_CTRL, 8'h00);
    push_register_write(REG_CTRL, 8'h01);
    ring_drain();
    input_closed = 1'b1;
    source_flush();
    source_reference(first, 16);
    expect_status(8'h01, 8'h00, "STATUS.running while a word of the stopped run is held");
    repeat (100) @(posedge clk_core);
    check(out_valid && out_data === held_data && out_chan === held_chan,
          $sformatf("offered word channel %0d %08h is not held through the stop (now valid %0d, channel %0d, %08h)",
                    held_chan, held_data, out_valid, out_chan, out_data));

    // Release the output, after which every word belongs to the new run
    epoch_after_next_accept = 1'b1;
    sink_set(SINK_RANDOM, 50);
    wait (!epoch_after_next_accept);
    status_wait(STATUS_RUNNING, 1'b1, 20, reached);
    check(reached, "the start written behind the stop does not follow once the held word is taken");
    wait_output(compare_words, 20000, "after a stop and restart under back-pressure");
endtask

// Starts at every position of the input frame
task automatic test_align();
    bit ok;

    load_mode_tables(2);
    reference_load(case_name(2, 147, 160), ok);
    if (!ok) begin
        return;
    end
    configure(2, 147, 160);
    out_compare = 1'b1;
    sink_set(SINK_ALWAYS);
    for (int first = 0; first < 8; first++) begin
        if (first % 2 == 0) begin
            step($sformatf("start by CTRL.run with the first word on channel %0d", first));
            source_reference(first, 16);
            start_converter();
            wait_output(compare_words, 20000, "aligned start");
        end else begin
            step($sformatf("start by a core reset with the first word on channel %0d", first));
            source_reference(0, 16);
            start_converter();
            wait_output(4, 20000, "before the core reset");
            core_reset_restart(RESET_MIN_NS, first);
            wait_output(compare_words, 20000, "aligned start after a core reset");
        end
        stop_converter();
    end

    // Short holds stop the units in mid-sample and long ones with the queues full
    step("stops with out_ready held low and a start written at once");
    source_reference(0, 16);
    sink_set(SINK_RANDOM, 50);
    start_converter();
    wait_output(compare_words / 2, 20000, "before the first held stop");
    for (int i = 0; i < 4; i++) begin
        int hold_cycles;
        hold_cycles = i < 2 ? random_below(40) : 200 + random_below(500);
        $display("BENCH %t stop after out_ready held low for %0d cycles", $realtime, hold_cycles);
        stop_and_restart_held(hold_cycles, random_below(8));
    end
    sink_set(SINK_ALWAYS);
    stop_converter();
    check(out_mismatch_count == 0, $sformatf("%0d output words differ from the model across the starts", out_mismatch_count));
endtask

// Clamp events at bit 31 of a burst and the sticky overload flag
task automatic test_overload();
    bit ok;
    bit clean;
    int total_before;
    logic [7:0] status;

    load_mode_tables(2);
    expect_status(8'h02, 8'h00, "STATUS.overload before the overload case");
    sink_set(SINK_ALWAYS);
    step("case overload");
    reference_load("overload", ok);
    if (!ok) begin
        return;
    end
    source_reference(0, 0);
    configure(2, 147, 160);
    out_compare = 1'b1;
    out_record = 1'b1;
    start_converter();

    // The first clamp event is in link word 154, so the flag must stay clear well before it
    clean = 1'b1;
    out_last_accept_cycle = core_cycle;
    while (out_total < 128 && core_cycle - out_last_accept_cycle < 20000) begin
        total_before = out_total;
        status_read(status);
        if (out_total < 136 && status[STATUS_OVERLOAD]) begin
            clean = 1'b0;
        end
    end
    check(clean, $sformatf("STATUS.overload is set before the first clamp event (after %0d link words)", total_before));
    wait_output(expected_words(), 20000, "overload");
    stop_converter();
    check(out_mismatch_count == 0, $sformatf("%0d output words differ from the model in the overload case", out_mismatch_count));
    expect_status(8'h02, 8'h02, "STATUS.overload after the overload case");

    step("overload flag kept through a ring reset and cleared by CLEAR");
    ring_reset_then_frame(REG_CTRL, 8'h00);
    expect_status(8'h02, 8'h02, "STATUS.overload after a ring reset");
    reg_write(REG_CLEAR, 8'h02);
    ring_push_idle(table_frame_gap());
    ring_drain();
    expect_status(8'h0A, 8'h00, "STATUS.overload after CLEAR");
endtask

// Frame errors, back-pressure and a stop with a word on offer
task automatic test_faults();
    bit ok;
    bit reached;
    logic [31:0] held_data;
    logic [2:0] held_chan;

    load_mode_tables(1);
    sink_set(SINK_ALWAYS);

    step("frame error case from the model");
    expect_status(8'h04, 8'h00, "STATUS.frame_error before the frame error case");
    play_case("frame_error", 1, 160, 160, ok);
    stop_converter();
    check(out_mismatch_count == 0, $sformatf("%0d output words differ from the model in the frame error case", out_mismatch_count));
    expect_status(8'h04, 8'h04, "STATUS.frame_error after the frame error case");
    reg_write(REG_CLEAR, 8'h04);
    ring_push_idle(table_frame_gap());
    ring_drain();
    expect_status(8'h0C, 8'h00, "STATUS.frame_error after CLEAR");

    // Every channel carries the same words, so every output channel must match channel 0
    step("long block of one channel and words out of order");
    out_compare = 1'b0;
    out_record = 1'b1;
    out_cross_check = 1'b1;
    configure(2, 160, 147);
    source_add_common_frames(16, 0.4);
    for (int i = 0; i < 128; i++) begin
        source_add_word(0, IDLE_WORD);
    end
    source_add_common_frames(8, 0.4);
    source_add_word(0, IDLE_WORD);
    source_add_word(1, IDLE_WORD);
    source_add_word(2, IDLE_WORD);
    source_add_word(5, 32'h0F0F0F0F);
    source_add_word(6, 32'h33333333);
    source_add_word(7, 32'hFFFFFFFF);
    source_add_common_frames(8, 0.4);
    source_add_word(0, IDLE_WORD);
    source_add_word(1, IDLE_WORD);
    source_add_word(1, 32'h00000000);
    source_add_word(3, 32'hFFFFFFFF);
    source_add_common_frames(8, 0.4);
    source_add_word(0, IDLE_WORD);
    source_add_word(0, IDLE_WORD);
    source_add_common_frames(40, 0.4);
    source_longest_wait = 0;
    start_converter();
    wait (source_queue.size() == 0 || source_wait_cycles > 20000);
    check(source_queue.size() == 0, $sformatf("input link hangs with %0d words left, in_ready low for %0d cycles",
                                              source_queue.size(), source_wait_cycles));
    wait_output_quiet(4000);
    check(out_received[0] >= 150, $sformatf("only %0d words per channel after the frame errors, expected at least 150", out_received[0]));
    expect_status(8'h04, 8'h04, "STATUS.frame_error after out-of-order words");
    $display("BENCH %t %0d words per channel after the frame errors, longest in_ready wait %0d cycles",
             $realtime, out_received[7], source_longest_wait);
    stop_converter();
    reg_write(REG_CLEAR, 8'h04);
    ring_push_idle(table_frame_gap());
    ring_drain();
    out_cross_check = 1'b0;
    out_record = 1'b0;

    step("random valid and ready against the model");
    reference_load("frame_error", ok);
    configure(1, 160, 160);
    out_compare = 1'b1;
    source_pace = PACE_RANDOM;
    source_valid_percent = 60;
    sink_set(SINK_RANDOM, 35);
    source_reference(0, 64);
    start_converter();
    wait_output(compare_words, 40000, "random handshakes");

    step("output ready held low");
    sink_set(SINK_HOLD);
    source_pace = PACE_FULL;
    repeat (6000) @(posedge clk_core);
    check(source_wait_cycles > 1000, "in_ready stays high while the output link is held");
    check(out_valid, "out_valid is low while words are waiting");
    sink_set(SINK_RANDOM, 50);

    step("input valid held low");
    wait_output(2 * compare_words, 40000, "after the held output");
    source_pace = PACE_RANDOM;
    source_valid_percent = 0;
    repeat (6000) @(posedge clk_core);
    source_valid_percent = 60;
    wait_output(3 * compare_words, 40000, "after the held input");

    step("stop with a word on offer");
    sink_set(SINK_HOLD);
    wait (out_valid);
    @(negedge clk_core);
    held_data = out_data;
    held_chan = out_chan;
    reg_write(REG_CTRL, 8'h00);
    status_wait(STATUS_RUNNING, 1'b0, 20, reached);
    check(reached, "STATUS.running does not fall after CTRL.run = 0");
    input_closed = 1'b1;
    source_flush();
    source_pace = PACE_FULL;
    repeat (300) @(posedge clk_core);
    check(out_valid && out_data === held_data && out_chan === held_chan,
          $sformatf("offered word channel %0d %08h is not held through the stop (now valid %0d, channel %0d, %08h)",
                    held_chan, held_data, out_valid, out_chan, out_data));

    // A start written while the word waits must wait for the link to empty
    source_reference(0, 0);
    reg_write(REG_CTRL, 8'h01);
    expect_status(8'h01, 8'h00, "STATUS.running while the stopped run still offers a word");
    repeat (200) @(posedge clk_core);
    epoch_after_next_accept = 1'b1;
    sink_set(SINK_ALWAYS);
    wait (!epoch_after_next_accept);
    status_wait(STATUS_RUNNING, 1'b1, 20, reached);
    check(reached, "the start does not follow once the offered word is taken");
    wait_output(compare_words, 20000, "after the start that waited");
    stop_converter();
    check(out_mismatch_count == 0, $sformatf("%0d output words differ from the model", out_mismatch_count));
endtask
