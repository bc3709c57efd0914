// Test scenarios

localparam int RATIO_COUNT = 3;
localparam int RATIO_N_LIST [RATIO_COUNT] = '{147, 160, 160};
localparam int RATIO_D_LIST [RATIO_COUNT] = '{160, 147, 160};

// Delay constants and tolerance in output bits, Filter and shaper coefficients, section Delay measurement
localparam real DELAY_CONSTANT [3] = '{838.5, 561.0, 422.5};
localparam real DELAY_TOLERANCE = 4.0;

// Rising clk_core edges from a core reset release to the rise of in_ready, with CTRL.run at 1
// The count is two reset synchroniser stages, two run synchroniser stages, ctl_start, 264 cycles to ctl_running and in_ready.
localparam int RELEASE_TO_READY_EDGES = 270;

// Output words compared after each start in the start and reset tests
int compare_words = 24;

function automatic string case_name(int mode, int ratio_n, int ratio_d);
    return $sformatf("m%0d_%0d_%0d", mode, ratio_n, ratio_d);
endfunction

// Directed cases from model/make_directed.py are kept in their own folder
localparam string CASES = "tests/cases";
localparam string DIRECTED_CASES = "tests/cases/directed";

function automatic string stim_path(string name, string folder = CASES);
    return {folder, "/stim_", name, ".hex"};
endfunction

function automatic string exp_path(string name, string folder = CASES);
    return {folder, "/exp_", name, ".hex"};
endfunction

function automatic int decimation(int mode);
    return 4 << mode;
endfunction

// Converter control
task automatic configure(int mode, int ratio_n, int ratio_d);
    reg_write(REG_MODE, 8'(mode));
    reg_write(REG_RATIO_N, 8'(ratio_n));
    reg_write(REG_RATIO_D, 8'(ratio_d));
endtask

task automatic start_converter();
    bit reached;
    output_new_epoch();
    output_closed = 1'b0;
    input_closed = 1'b0;
    reg_write(REG_CTRL, 8'h01);
    status_wait(STATUS_RUNNING, 1'b1, 40, reached);
    check(reached, "STATUS.running does not rise after CTRL.run = 1");
endtask

// Stop, let the offered word go, then expect both links quiet
task automatic stop_converter();
    bit reached;
    int guard;
    reg_write(REG_CTRL, 8'h00);
    status_wait(STATUS_RUNNING, 1'b0, 20, reached);
    check(reached, "STATUS.running does not fall after CTRL.run = 0");
    input_closed = 1'b1;
    guard = 0;
    while (out_valid && guard < 4000) begin
        @(posedge clk_core);
        guard++;
    end
    @(negedge clk_core);
    check(!out_valid, "the offered word is not taken after a stop");
    output_closed = 1'b1;
    macros_idle = 1'b1;
    source_flush();
endtask

task automatic load_mode_tables(int mode);
    bit ok;
    step($sformatf("load tables of mode %0d", mode));
    image_from_files(mode, ok);
    if (ok) begin
        load_all_tables();
    end
endtask

// Bench-made DSD stream, a second-order modulator of a sine
real sdm_phase = 0.0;
real sdm_first = 0.0;
real sdm_second = 0.0;
real sdm_feedback = -1.0;

function automatic logic [31:0] sdm_word(real amplitude, real step_radians);
    logic [31:0] word;
    real sample;
    /* verilator unroll_disable */
    for (int b = 31; b >= 0; b--) begin
        sample = amplitude * $sin(sdm_phase);
        sdm_phase += step_radians;
        sdm_first += sample - sdm_feedback;
        sdm_second += sdm_first - sdm_feedback;
        word[b] = sdm_second >= 0.0;
        sdm_feedback = word[b] ? 1.0 : -1.0;
    end
    return word;
endfunction

// Frames that carry the same word on all eight channels
task automatic source_add_common_frames(int frames, real amplitude);
    logic [31:0] word;
    for (int f = 0; f < frames; f++) begin
        word = sdm_word(amplitude, 0.0011);
        for (int ch = 0; ch < 8; ch++) begin
            source_add_word(ch, word);
        end
    end
endtask

// Smallest expected word count over the channels
function automatic int expected_words();
    int words;
    words = out_expected[0].size();
    for (int ch = 1; ch < 8; ch++) begin
        if (out_expected[ch].size() < words) begin
            words = out_expected[ch].size();
        end
    end
    return words;
endfunction

// Play a case from the model and compare every expected word
task automatic play_case(string name, int mode, int ratio_n, int ratio_d, output bit ok, input string folder = CASES);
    bit stim_ok;
    bit exp_ok;
    int words;
    int errors_before;
    step($sformatf("case %s", name));
    errors_before = out_mismatch_count;
    expected_from_file(exp_path(name, folder), exp_ok);
    source_from_file(stim_path(name, folder), stim_ok);
    ok = stim_ok && exp_ok;
    if (!ok) begin
        source_flush();
        return;
    end
    words = expected_words();
    configure(mode, ratio_n, ratio_d);
    out_compare = 1'b1;
    out_record = 1'b1;
    out_reference_name = {"exp_", name};
    start_converter();
    wait_output(words, 20000, name);
    $display("BENCH %t case %s: %0d words per channel compared, %0d differ",
             $realtime, name, words, out_mismatch_count - errors_before);
endtask

// Step delay on every channel, Filter and shaper coefficients, section Delay measurement
task automatic measure_delay(string name, int mode, int ratio_n, int ratio_d);
    int count;
    int step_frame;
    int crossing [8];
    int sum;
    int bits;
    real delay;
    read_vector_file(stim_path(name), count);
    step_frame = -1;
    for (int i = 0; i < count; i++) begin
        if (vector_buffer[i][34:32] == 3'd0 && vector_buffer[i][31:0] != IDLE_WORD && step_frame < 0) begin
            step_frame = i / 8;
        end
    end
    if (step_frame < 0) begin
        fail($sformatf("%s has no step, so the delay cannot be measured", name));
        return;
    end
    for (int ch = 0; ch < 8; ch++) begin
        crossing[ch] = -1;
        sum = 0;
        bits = 32 * out_recorded[ch].size();
        for (int n = 0; n < bits && crossing[ch] < 0; n++) begin
            sum += out_recorded[ch][n / 32][31 - n % 32] ? 1 : -1;
            if (n >= 256) begin
                sum -= out_recorded[ch][(n - 256) / 32][31 - (n - 256) % 32] ? 1 : -1;
            end
            if (n >= 255 && sum >= 64) begin
                crossing[ch] = n;
            end
        end
        check(crossing[ch] >= 0, $sformatf("%s: channel %0d never crosses the step threshold in %0d bits", name, ch, bits));
        check(crossing[ch] == crossing[0],
              $sformatf("%s: channel %0d crosses at bit %0d, channel 0 at %0d", name, ch, crossing[ch], crossing[0]));
    end
    delay = real'(crossing[0]) - 127.5 - 512.0 * step_frame * ratio_d / (decimation(mode) * ratio_n);
    $display("BENCH %t delay %s: step at word %0d, crossing at bit %0d, %0.2f output bits (constant %0.1f)",
             $realtime, name, step_frame, crossing[0], delay, DELAY_CONSTANT[mode]);
    check(delay >= DELAY_CONSTANT[mode] - DELAY_TOLERANCE && delay <= DELAY_CONSTANT[mode] + DELAY_TOLERANCE,
          $sformatf("%s: delay %0.2f output bits is outside %0.1f +/- %0.1f", name, delay, DELAY_CONSTANT[mode], DELAY_TOLERANCE));
endtask

// Sustained eight-channel DSD256 at 147/160, full rate
task automatic test_workload();
    bit ok;
    string name;
    int fill_words;
    int window_words;
    int first_cycle;
    int first_total;
    int bits_per_kcycle;
    name = case_name(2, 147, 160);
    fill_words = 40;
    window_words = 240;
    load_mode_tables(2);
    step("workload");
    expected_from_file(exp_path(name), ok);
    source_from_file(stim_path(name), ok);
    source_add_common_frames(fill_words + window_words + 16 - source_queue.size() / 8, 0.4);
    configure(2, 147, 160);
    sink_set(SINK_ALWAYS);
    out_compare = 1'b1;
    out_reference_name = {"exp_", name};
    start_converter();
    wait_output(fill_words, 20000, "pipeline fill");
    first_cycle = core_cycle;
    first_total = out_total;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    wait_output(fill_words + window_words, 20000, "throughput window");
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    bits_per_kcycle = (out_total - first_total) * 32 * 1000 / (core_cycle - first_cycle);
    $display("FIGURE out_bits_per_kcycle %0d", bits_per_kcycle);
    check(bits_per_kcycle >= 715, $sformatf("throughput %0d output bits per 1000 cycles is below 715", bits_per_kcycle));
    stop_converter();
    check(out_received[0] >= expected_words(), "fewer output words than the model's");
    check(out_mismatch_count == 0, $sformatf("%0d output words differ from the model", out_mismatch_count));
endtask

// Both links paced at the DSD256 port rates
task automatic test_paced();
    bit ok;
    string name;
    int frames;
    name = case_name(2, 147, 160);
    frames = 120;
    load_mode_tables(2);
    step("paced links");
    expected_from_file(exp_path(name), ok);
    source_from_file(stim_path(name), ok);
    source_add_common_frames(frames - source_queue.size() / 8, 0.4);
    configure(2, 147, 160);

    // Pace both ports in clk_core cycles, a frame of eight words every 32 bits of each port's bit rate
    source_frame_cycles = 32.0e3 / (11.2896 * core_period);
    sink_frame_cycles = 32.0e3 / (12.288 * core_period);
    sink_set(SINK_PORT);
    source_pace = PACE_PORT;
    source_credit = 0;
    source_phase = 0.0;
    out_compare = 1'b1;
    out_reference_name = {"exp_", name};
    start_converter();
    source_overflow_check = 1'b1;
    sink_underrun_check = 1'b1;
    wait (source_queue.size() == 0 || error_count > 20);
    sink_underrun_check = 1'b0;
    source_overflow_check = 1'b0;
    $display("BENCH %t paced: %0d words in, %0d out, longest in_ready wait %0d cycles, %0d underruns, %0d overflows",
             $realtime, source_taken, out_total, source_longest_wait, sink_underrun_count, source_overflow_count);
    check(sink_draining, "the sink never filled, so the underrun check did not run");
    check(out_received[0] >= expected_words(), "fewer output words than the model's");
    sink_set(SINK_ALWAYS);
    source_pace = PACE_FULL;
    stop_converter();
    check(out_mismatch_count == 0, $sformatf("%0d output words differ from the model", out_mismatch_count));
endtask

// Every ratio of one mode against the model, with the step delay
task automatic test_mode_ratios(int mode);
    bit ok;
    string name;
    load_mode_tables(mode);
    for (int r = 0; r < RATIO_COUNT; r++) begin
        name = case_name(mode, RATIO_N_LIST[r], RATIO_D_LIST[r]);
        sink_set(SINK_GAPS, 60);
        sink_gap_count = 0;
        play_case(name, mode, RATIO_N_LIST[r], RATIO_D_LIST[r], ok);
        $display("BENCH %t case %s: out_ready held low %0d times for 100 to 600 cycles", $realtime, name, sink_gap_count);
        sink_set(SINK_ALWAYS);
        stop_converter();
        play_case({"step_", name}, mode, RATIO_N_LIST[r], RATIO_D_LIST[r], ok);
        stop_converter();
        if (ok) begin
            measure_delay({"step_", name}, mode, RATIO_N_LIST[r], RATIO_D_LIST[r]);
        end
    end

    // Each channel's loop-filter sum ends from -4 to -1 at least once, where the decision must be 0
    if (mode == 0) begin
        play_case("quantizer_edge", 0, 147, 160, ok, DIRECTED_CASES);
        stop_converter();
    end
    check(out_mismatch_count == 0, $sformatf("%0d output words differ from the model in mode %0d", out_mismatch_count, mode));
endtask

// Reset pulses
task automatic pulse_core_reset(real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
endtask

task automatic pulse_ring_reset(real length_ns);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
endtask

task automatic pulse_both_resets(real length_ns);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
endtask

// Ring reset of minimum length, then a register write whose hop byte meets the first edge that takes bytes
// The node takes bytes from the third rising edge after the release, and the release is placed 10 ns
// before the first edge so that it meets that edge's setup time.
task automatic ring_reset_then_frame(logic [7:0] address, logic [7:0] data, int early_frame = 0);
    wait (ring_tx_queue.size() == 0);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (3) @(negedge clk_ring);
    @(posedge clk_ring);
    if (early_frame != 0) begin
        ring_push(8'h00, 1'b0, RING_ANY);
        push_register_write(REG_MODE, 8'h03);
    end else begin
        ring_push_idle(2);
        push_register_write(address, data);
    end
    @(negedge clk_ring);
    #(ring_period / 4.0);
    rst_ring_n = 1'b1;
    ring_drain();
endtask

// Random contents for all ten memories
task automatic image_random();
    for (int i = 0; i < 2560; i++) begin
        table_image[i] = random64() & word_mask(i / 256);
    end
endtask

task automatic expect_status(logic [7:0] mask, logic [7:0] expected, string what);
    logic [7:0] status;
    status_read(status);
    check((status & mask) === (expected & mask),
          $sformatf("%s: STATUS is %02h, expected %02h under mask %02h", what, status, expected, mask));
endtask

task automatic clear_refused();
    reg_write(REG_CLEAR, 8'h08);
endtask

`include "bench_ring_cases.svh"
`include "bench_reset_cases.svh"
