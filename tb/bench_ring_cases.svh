// Ring and handshake scenarios

// Smallest spacing, last byte to next hop byte, after which a second table frame is never refused
task automatic measure_spacing();
    int refusals;
    int needed;
    int clean_run;
    int worst;
    logic [7:0] status;
    string counts;
    worst = 1;
    table_write(7, 200, table_image[image_index(7, 200)]);
    table_write(7, 201, table_image[image_index(7, 201)]);
    table_write(8, 200, table_image[image_index(8, 200)]);
    for (int kind = 0; kind < 3; kind++) begin
        needed = 1;
        clean_run = 0;
        counts = "";
        for (int spacing = 1; spacing <= 40 && clean_run < 4; spacing++) begin
            refusals = 0;
            for (int trial = 0; trial < 8; trial++) begin
                if (kind == 0) begin
                    push_table_write(7, 200, table_image[image_index(7, 200)]);
                end else if (kind == 1) begin
                    push_table_write(8, 200, table_image[image_index(8, 200)]);
                end else begin
                    push_table_read(7, 200);
                end
                ring_push_idle(spacing - 1);
                push_table_write(7, 201, table_image[image_index(7, 201)]);
                ring_push_idle(table_frame_gap() + 8);
                ring_drain();
                status_read(status);
                if (status[STATUS_REFUSED]) begin
                    refusals++;
                    clear_refused();
                end
            end
            counts = {counts, $sformatf(" %0d:%0d", spacing, refusals)};
            if (refusals > 0) begin
                needed = spacing + 1;
                clean_run = 0;
            end else begin
                clean_run++;
            end
        end
        $display("BENCH %t refusals in 8 trials by spacing after a %s:%s", $realtime,
                 kind == 0 ? "FIR write" : kind == 1 ? "coefficient write" : "table read", counts);
        if (needed > worst) begin
            worst = needed;
        end
    end
    $display("BENCH %t table frames %0d or more cycles apart were never refused; the bench loads at %0d",
             $realtime, worst, table_frame_spacing);
    check(worst <= table_frame_spacing,
          $sformatf("table frames %0d cycles apart can be refused, closer than the %0d cycles the bench takes as the minimum spacing",
                    worst - 1, table_frame_spacing));
endtask

// Ring protocol, registers, refusals and table transfers
task automatic test_ring();
    logic [7:0] value;
    logic [63:0] word;
    logic [63:0] old_word;
    bit valid;
    bit reached;
    int memory;
    int address;

    step("reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 8'h00, "CTRL after reset");
    reg_expect(REG_MODE, 8'h00, "MODE after reset");
    reg_expect(REG_RATIO_N, 8'h00, "RATIO_N after reset");
    reg_expect(REG_RATIO_D, 8'h00, "RATIO_D after reset");
    reg_expect(REG_CLEAR, 8'h00, "CLEAR after reset");
    for (int i = 0; i < 8; i++) begin
        reg_expect(REG_TDATA0 + 8'(i), 8'h00, "TDATA after reset");
    end
    reg_expect(8'h06, 8'h00, "unmapped address 06");
    reg_expect(8'h3F, 8'h00, "unmapped address 3F");
    expect_status(8'hFF, 8'h00, "STATUS after reset");

    step("frames for other nodes");
    push_register_write(REG_MODE, 8'h02, 8'h01);
    push_register_write(REG_RATIO_N, 8'h93, 8'hFF);
    push_register_write(REG_RATIO_D, 8'hA0, 8'h80);
    ring_push(8'h02, 1'b1, RING_NORMAL);
    ring_push(8'h90, 1'b0, RING_NORMAL);
    ring_push(8'h00, 1'b0, RING_NORMAL);
    ring_push(8'h00, 1'b0, RING_NORMAL);
    ring_push(8'h00, 1'b0, RING_NORMAL);
    ring_drain();
    reg_expect(REG_MODE, 8'h00, "MODE after a write for another node");
    reg_expect(REG_RATIO_N, 8'h00, "RATIO_N after a write for another node");
    reg_expect(REG_RATIO_D, 8'h00, "RATIO_D after a write for another node");
    expect_status(8'h08, 8'h00, "frames for other nodes");

    step("register writes and reads");
    configure(1, 160, 147);
    reg_expect(REG_MODE, 8'h01, "MODE");
    reg_expect(REG_RATIO_N, 8'd160, "RATIO_N");
    reg_expect(REG_RATIO_D, 8'd147, "RATIO_D");
    reg_write(REG_MODE, 8'hFE);
    reg_expect(REG_MODE, 8'h02, "MODE after writing FE, whose unused bits are dropped");
    reg_write(REG_CLEAR, 8'h0E);
    reg_expect(REG_CLEAR, 8'h00, "CLEAR after a write");
    expect_status(8'h08, 8'h00, "CLEAR write");

    step("writes to read-only and unmapped registers refused");
    reg_write(REG_STATUS, 8'hFF);
    expect_status(8'h08, 8'h08, "write of STATUS");
    clear_refused();
    reg_write(REG_ID, 8'h00);
    expect_status(8'h08, 8'h08, "write of ID");
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    clear_refused();
    reg_write(REG_TDATA0 + 8'd7, 8'h55);
    expect_status(8'h08, 8'h08, "write of TDATA7");
    clear_refused();
    reg_write(8'h21, 8'h55);
    expect_status(8'h08, 8'h08, "write of unmapped address 21");
    clear_refused();

    step("unknown spaces and memories refused");
    ring_push(8'h00, 1'b1, RING_NORMAL);
    ring_push(8'hB0, 1'b0, RING_NORMAL);
    ring_push(REG_MODE, 1'b0, RING_NORMAL);
    ring_push(8'h01, 1'b0, RING_NORMAL);
    ring_drain();
    expect_status(8'h08, 8'h08, "command with space 3");
    reg_expect(REG_MODE, 8'h02, "MODE after a command with space 3");
    clear_refused();
    ring_push(8'h00, 1'b1, RING_NORMAL);
    ring_push(8'h98, 1'b0, RING_NORMAL);
    ring_push(8'h00, 1'b0, RING_NORMAL);
    ring_push(8'h00, 1'b0, RING_NORMAL);
    ring_push(8'h00, 1'b0, RING_NORMAL);
    ring_drain();
    expect_status(8'h08, 8'h08, "write to FIR table 8");
    clear_refused();
    ring_push(8'h00, 1'b1, RING_NORMAL);
    ring_push(8'h22, 1'b0, RING_NORMAL);
    ring_push(8'h00, 1'b0, RING_NORMAL);
    ring_drain();
    expect_status(8'h18, 8'h08, "read of coefficient memory 2");
    clear_refused();

    step("frame cut by a new hop byte");
    ring_push(8'h00, 1'b1, RING_NORMAL);
    ring_push(8'h80, 1'b0, RING_NORMAL);
    ring_push(REG_MODE, 1'b0, RING_NORMAL);
    push_register_write(REG_RATIO_N, 8'h93);
    ring_drain();
    reg_expect(REG_MODE, 8'h02, "MODE after a cut frame");
    reg_expect(REG_RATIO_N, 8'h93, "RATIO_N written by the frame that cut another");
    expect_status(8'h08, 8'h08, "cut frame");
    clear_refused();

    step("invalid starts refused");
    configure(3, 147, 160);
    reg_write(REG_CTRL, 8'h01);
    expect_status(8'h09, 8'h08, "run with MODE 3");
    reg_expect(REG_CTRL, 8'h00, "CTRL after a refused start with MODE 3");
    clear_refused();
    expect_status(8'h08, 8'h00, "STATUS.refused after CLEAR");
    configure(2, 147, 147);
    reg_write(REG_CTRL, 8'h01);
    expect_status(8'h09, 8'h08, "run with ratio 147/147");
    clear_refused();
    configure(0, 160, 161);
    reg_write(REG_CTRL, 8'h01);
    expect_status(8'h09, 8'h08, "run with ratio 160/161");
    clear_refused();

    step("table writes and reads");
    image_random();
    for (int i = 0; i < 20; i++) begin
        memory = i % 10;
        address = random_below(256);
        table_write(memory, address, table_image[image_index(memory, address)]);
        table_read(memory, address, word, valid);
        check(valid && word === table_image[image_index(memory, address)],
              $sformatf("memory %0d address %0d reads %016h (valid %0d) after writing %016h",
                        memory, address, word, valid, table_image[image_index(memory, address)]));
        expect_status(8'h38, 8'h00, "STATUS after reading TDATA7");
    end
    table_write(9, 7, 64'hFEDC_BA98_7654_3210);
    table_write(1, 7, 64'h0000_0000_0000_8001);
    table_read(9, 7, word, valid);
    table_read(1, 7, word, valid);
    for (int i = 0; i < 6; i++) begin
        reg_expect(REG_TDATA0 + 8'(i), 8'h00, "upper TDATA bytes after a FIR word");
    end
    table_write(3, 11, table_image[image_index(3, 11)]);
    table_write(3, 14, table_image[image_index(3, 14)]);
    table_write(5, 35, table_image[image_index(5, 35)]);
    table_write(6, 42, table_image[image_index(6, 42)]);
    table_write(9, 140, table_image[image_index(9, 140)]);
    table_write(2, 30, table_image[image_index(2, 30)]);

    step("table frame spacing");
    measure_spacing();

    step("table frames closer than the minimum spacing");
    old_word = table_image[image_index(3, 11)];
    push_table_write(3, 10, 64'h1111);
    push_table_write(3, 11, ~old_word & 64'hFFFF);
    ring_push_idle(table_frame_gap());
    ring_drain();
    table_image[image_index(3, 10)] = 64'h1111;
    expect_status(8'h08, 8'h08, "write frame straight after another");
    clear_refused();
    table_read(3, 11, word, valid);
    check(valid && word === old_word, $sformatf("a refused write changed memory 3 address 11 from %04h to %04h", old_word, word));
    table_read(3, 10, word, valid);
    check(valid && word === 64'h1111, $sformatf("memory 3 address 10 reads %016h (valid %0d), expected 1111", word, valid));
    push_table_write(3, 12, 64'h2222);
    push_table_read(3, 10);
    ring_push_idle(table_frame_gap());
    ring_drain();
    table_image[image_index(3, 12)] = 64'h2222;
    expect_status(8'h18, 8'h08, "read frame straight after a write frame");
    clear_refused();
    push_table_write(3, 13, 64'h3333);
    ring_push_idle(table_frame_gap() - 1);
    push_table_write(3, 14, 64'h4444);
    ring_push_idle(table_frame_gap());
    ring_drain();
    status_read(value);
    table_read(3, 14, word, valid);
    check(valid && word === (value[STATUS_REFUSED] ? table_image[image_index(3, 14)] : 64'h4444),
          $sformatf("memory 3 address 14 reads %04h with STATUS.refused %0d after a frame one cycle early",
                    word, value[STATUS_REFUSED]));
    table_image[image_index(3, 13)] = 64'h3333;
    table_image[image_index(3, 14)] = word;
    clear_refused();

    step("back-to-back read frames");
    push_table_read(5, 35);
    push_table_read(6, 42);
    ring_push_idle(table_frame_gap());
    ring_drain();
    expect_status(8'h08, 8'h08, "read frame straight after another");
    tdata_collect(5, word, valid);
    check(valid && word === table_image[image_index(5, 35)],
          $sformatf("first of two read frames returns %016h (valid %0d), expected memory 5 address 35 = %016h",
                    word, valid, table_image[image_index(5, 35)]));
    expect_status(8'h10, 8'h00, "tdata_valid after reading TDATA7");
    clear_refused();
    push_table_read(6, 42);
    status_read(value);
    check(value[STATUS_TDATA_VALID] == 1'b0, "tdata_valid is set straight after a read frame is accepted");
    tdata_collect(6, word, valid);
    check(valid && word === table_image[image_index(6, 42)],
          $sformatf("memory 6 address 42 reads %016h (valid %0d), expected %016h", word, valid, table_image[image_index(6, 42)]));

    step("coefficient read across a core reset");
    push_table_read(9, 140);
    wait (ring_tx_queue.size() == 0);
    pulse_core_reset(RESET_MIN_NS);
    ring_push_idle(table_frame_gap());
    ring_drain();
    tdata_collect(9, word, valid);
    check(valid && word === table_image[image_index(9, 140)],
          $sformatf("read across a core reset returns %016h (valid %0d), expected %016h",
                    word, valid, table_image[image_index(9, 140)]));

    step("table write during a long core reset");
    configure(2, 147, 160);
    fork
        pulse_core_reset(3000.0);
    join_none
    repeat (12) @(posedge clk_ring);
    expect_status(8'h81, 8'h80, "STATUS during a core reset");
    reg_expect(REG_RATIO_D, 8'd160, "RATIO_D during a core reset");
    push_table_write(4, 99, 64'h0BAD);
    ring_push_idle(table_frame_gap());
    ring_drain();
    table_image[image_index(4, 99)] = 64'h0BAD;
    expect_status(8'h28, 8'h20, "table write pending in a core reset");
    check(!rst_core_n, "the long core reset ended before the table write was sent");
    wait (rst_core_n);
    status_wait(STATUS_TABLE_BUSY, 1'b0, 10, reached);
    check(reached, "STATUS.table_busy stays high after a core reset with a table write pending");
    table_read(4, 99, word, valid);
    check(valid && word === 64'h0BAD,
          $sformatf("memory 4 address 99 reads %016h (valid %0d) after a write sent during a core reset, expected 0BAD", word, valid));

    step("start written during a long core reset");
    fork
        pulse_core_reset(3000.0);
    join_none
    repeat (12) @(posedge clk_ring);
    reg_write(REG_CTRL, 8'h01);
    expect_status(8'h89, 8'h80, "start written during a core reset");
    check(!rst_core_n, "the long core reset ended before the start was written");
    wait (rst_core_n);
    status_wait(STATUS_RUNNING, 1'b1, 20, reached);
    check(reached, "a start written during a core reset does not take effect after it");
    expect_status(8'h80, 8'h00, "STATUS after a core reset");

    step("writes refused while running");
    reg_write(REG_CTRL, 8'h01);
    expect_status(8'h09, 8'h01, "second write of CTRL.run = 1");
    reg_write(REG_MODE, 8'h01);
    expect_status(8'h08, 8'h08, "MODE write while running");
    reg_expect(REG_MODE, 8'h02, "MODE after a refused write");
    clear_refused();
    reg_write(REG_RATIO_N, 8'd160);
    expect_status(8'h08, 8'h08, "RATIO_N write while running");
    reg_expect(REG_RATIO_N, 8'd147, "RATIO_N after a refused write");
    clear_refused();
    reg_write(REG_RATIO_D, 8'd147);
    expect_status(8'h08, 8'h08, "RATIO_D write while running");
    reg_expect(REG_RATIO_D, 8'd160, "RATIO_D after a refused write");
    clear_refused();
    push_table_write(2, 30, ~table_image[image_index(2, 30)] & 64'hFFFF);
    ring_push_idle(table_frame_gap());
    ring_drain();
    expect_status(8'h28, 8'h08, "table write while running");
    clear_refused();
    push_table_read(2, 30);
    ring_push_idle(table_frame_gap());
    ring_drain();
    expect_status(8'h38, 8'h08, "table read while running");
    clear_refused();

    // A table frame right behind the stop must be taken, since the core waits for the stop
    push_register_write(REG_CTRL, 8'h00);
    push_table_write(2, 30, 64'hC0DE);
    ring_push_idle(table_frame_gap());
    ring_drain();
    table_image[image_index(2, 30)] = 64'hC0DE;
    expect_status(8'h08, 8'h00, "table write straight after a stop");
    status_wait(STATUS_RUNNING, 1'b0, 20, reached);
    check(reached, "STATUS.running does not fall after CTRL.run = 0");
    output_closed = 1'b1;
    input_closed = 1'b1;
    table_read(2, 30, word, valid);
    check(valid && word === 64'hC0DE, $sformatf("memory 2 address 30 reads %016h (valid %0d) after a write behind the stop, expected C0DE",
                                               word, valid));

    step("start refused while a table transfer is busy");
    push_table_write(6, 6, 64'h6666);
    push_register_write(REG_CTRL, 8'h01);
    ring_push_idle(table_frame_gap());
    ring_drain();
    table_image[image_index(6, 6)] = 64'h6666;
    expect_status(8'h09, 8'h08, "start straight after a table frame");
    reg_expect(REG_CTRL, 8'h00, "CTRL after a start refused for a busy transfer");
    clear_refused();
    table_read(6, 6, word, valid);
    check(valid && word === 64'h6666, $sformatf("memory 6 address 6 reads %016h (valid %0d), expected 6666", word, valid));

    step("coefficient writes at the minimum spacing after a stop inside the start sequence");
    // Stop about 25 clk_core cycles into the 264-cycle start sequence
    reg_write(REG_CTRL, 8'h01);
    reg_write(REG_CTRL, 8'h00);
    table_image[image_index(8, 77)] = random64();
    table_image[image_index(9, 77)] = random64();
    push_table_write(8, 77, table_image[image_index(8, 77)]);
    ring_push_idle(table_frame_gap());
    push_table_write(9, 77, table_image[image_index(9, 77)]);
    ring_push_idle(table_frame_gap());
    ring_drain();
    expect_status(8'h29, 8'h00, "two coefficient writes at the minimum spacing, sent after a stop inside the start sequence");
    clear_refused();
    for (memory = 8; memory < 10; memory++) begin
        table_read(memory, 77, word, valid);
        check(valid && word === table_image[image_index(memory, 77)],
              $sformatf("memory %0d address 77 reads %016h (valid %0d) after a write behind a stop inside the start sequence, expected %016h",
                        memory, word, valid, table_image[image_index(memory, 77)]));
    end

    step("ring reset ending in mid-frame");
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (3) @(negedge clk_ring);
    ring_push(8'h00, 1'b1, RING_ANY);
    ring_push(8'h80, 1'b0, RING_ANY);
    ring_push(REG_MODE, 1'b0, RING_ANY);
    ring_push(8'h03, 1'b0, RING_NORMAL);
    ring_push(8'h00, 1'b0, RING_NORMAL);
    ring_push(8'h80, 1'b0, RING_NORMAL);
    ring_push(REG_RATIO_N, 1'b0, RING_NORMAL);
    ring_push(8'h93, 1'b0, RING_NORMAL);
    wait (ring_tx_queue.size() == 7);
    #(ring_period / 4.0);
    rst_ring_n = 1'b1;
    ring_drain();
    reg_expect(REG_MODE, 8'h00, "MODE after a ring reset that ended inside a frame");
    reg_expect(REG_RATIO_N, 8'h00, "RATIO_N after a ring reset that ended inside a frame");
    expect_status(8'h08, 8'h00, "ring reset ending in mid-frame");

    step("frame one cycle before the node takes bytes");
    ring_reset_then_frame(REG_MODE, 8'h03, 1);
    reg_expect(REG_MODE, 8'h00, "MODE after a frame whose hop byte met the second edge after a ring reset");

    step("frame in the first cycle after a ring reset");
    ring_reset_then_frame(REG_MODE, 8'h02);
    reg_expect(REG_MODE, 8'h02, "MODE written by a frame at the first edge that takes bytes after a ring reset");
    reg_expect(REG_ID, ID_VALUE, "ID after a ring reset");
endtask

// Resets across ring-to-core table transfers
localparam int HANDSHAKE_CORE = 0;
localparam int HANDSHAKE_RING = 1;
localparam int HANDSHAKE_BOTH = 2;

// Step the reset by less than a clk_core period, so that it falls in every core cycle of the transfer
real handshake_step_ns = 7.0;
int  handshake_window_cycles = 10;

function automatic string reset_label(int which);
    return which == HANDSHAKE_CORE ? "core" : which == HANDSHAKE_RING ? "ring" : "both";
endfunction

task automatic handshake_trial(int which, bit write, int memory, int address, real offset_ns, inout int outcome_new);
    logic [63:0] new_word;
    logic [63:0] old_word;
    logic [63:0] word;
    bit valid;
    bit free;
    int length;
    string what;

    what = $sformatf("%s reset %0.1f ns after the hop byte of a table %s of memory %0d address %0d",
                     reset_label(which), offset_ns, write ? "write" : "read", memory, address);
    old_word = table_image[image_index(memory, address)];
    new_word = random64() & word_mask(memory);
    length = write ? 3 + table_bytes(memory) : 3;
    if (write) begin
        push_table_write(memory, address, new_word);
    end else begin
        push_table_read(memory, address);
    end

    // Assert the reset at the chosen time after the hop byte is driven
    wait (ring_tx_queue.size() == length - 1);
    #(offset_ns);
    if (which == HANDSHAKE_CORE) begin
        pulse_core_reset(RESET_MIN_NS);
    end else if (which == HANDSHAKE_RING) begin
        pulse_ring_reset(RESET_MIN_NS);
    end else if (which == HANDSHAKE_BOTH) begin
        pulse_both_resets(RESET_MIN_NS);
    end
    ring_push_idle(table_frame_gap());
    ring_drain();

    // The transfer must finish, with its own contents or not at all
    status_wait(STATUS_TABLE_BUSY, 1'b0, 10, free);
    check(free, {what, ": STATUS.table_busy stays high"});
    if (write) begin
        table_read(memory, address, word, valid);
        if (valid && word === new_word) begin
            table_image[image_index(memory, address)] = new_word;
            outcome_new++;
        end else if (!(valid && word === old_word) || which == HANDSHAKE_CORE) begin
            fail($sformatf("%s: word reads %016h (valid %0d), expected %016h%s", what, word, valid, new_word,
                           which == HANDSHAKE_CORE ? "" : $sformatf(" or the old %016h", old_word)));
            table_image[image_index(memory, address)] = word;
        end
    end else begin
        tdata_collect(memory, word, valid);
        if (valid) begin
            outcome_new++;
            check(word === old_word, $sformatf("%s: TDATA holds %016h with tdata_valid set, expected %016h", what, word, old_word));
        end else begin
            check(which != HANDSHAKE_CORE, {what, ": the read is lost, tdata_valid never rises"});
        end
    end
    clear_refused();
endtask

task automatic test_handshake();
    int steps;
    int outcome_new;
    int memory;
    int trials;
    real offset;

    step("load random tables");
    image_random();
    load_all_tables();

    for (int which = 0; which < 3; which++) begin
        for (int write = 1; write >= 0; write--) begin
            step($sformatf("%s reset across table %s transfers", reset_label(which), write ? "write" : "read"));
            steps = int'((11.0 + real'(handshake_window_cycles)) * ring_period / handshake_step_ns);
            outcome_new = 0;
            trials = 0;
            for (int s = 0; s < steps; s++) begin
                memory = (s * 7 + which) % 10;
                offset = real'(s) * handshake_step_ns + 0.137;
                if (offset <= real'((write ? 3 + table_bytes(memory) : 3) + handshake_window_cycles) * ring_period) begin
                    handshake_trial(which, write[0], memory, random_below(256), offset, outcome_new);
                    trials++;
                end
            end
            $display("BENCH %t %0d trials, %0d completed", $realtime, trials, outcome_new);
        end
    end

    step("readback after the reset trials");
    readback_all_tables("after reset trials");
endtask
