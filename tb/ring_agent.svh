// Register ring master and monitor

localparam int RING_NORMAL = 0;
localparam int RING_READ   = 1;
localparam int RING_ANY    = 2;

// Minimum spacing of table frames in clk_ring cycles, from the last byte of one to the hop byte of the next
int table_frame_spacing = 6;

// Idle cycles between two table frames at the minimum spacing
function automatic int table_frame_gap();
    return table_frame_spacing - 1;
endfunction

// Cycles after a ring reset release in which the forwarded bytes are not compared
int ring_release_cycles = 2;

typedef struct packed {
    logic [7:0] data;
    logic       frame;
    logic [1:0] kind;
} ring_entry_t;

ring_entry_t ring_tx_queue [$];

// Expected contents of every macro
logic [63:0] table_image [0:2559];

logic [1:0]  ring_in_kind;
int          ring_capture_count = 0;
logic [7:0]  ring_last_capture = 8'h00;

// Drive one entry per clk_ring cycle, idle bytes when the queue is empty
always @(negedge clk_ring) begin
    ring_entry_t entry;
    if (ring_tx_queue.size() > 0) begin
        entry = ring_tx_queue.pop_front();
        ring_in_data = entry.data;
        ring_in_frame = entry.frame;
        ring_in_kind = entry.kind;
    end else begin
        ring_in_data = 8'(random64());
        ring_in_frame = 1'b0;
        ring_in_kind = 2'(RING_NORMAL);
    end
end

initial begin
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    ring_in_kind = 2'(RING_ANY);
end

// Compare every forwarded byte with the byte sent one cycle earlier
logic [7:0] ring_previous_data = 8'h00;
logic       ring_previous_frame = 1'b0;
logic [1:0] ring_previous_kind = 2'(RING_ANY);
bit         ring_reset_seen = 1'b1;
int         ring_release_left = 0;

always @(negedge rst_ring_n) begin
    ring_reset_seen = 1'b1;
end

always @(posedge clk_ring) begin
    logic [7:0] expected;
    if (ring_reset_seen) begin
        if (ring_check_enable) begin
            check(ring_out_data == 8'h00 && ring_out_frame == 1'b0,
                  $sformatf("ring_out is %02h/%0d while rst_ring_n is low, expected 00/0",
                            ring_out_data, ring_out_frame));
        end
        if (rst_ring_n) begin
            ring_reset_seen = 1'b0;
            ring_release_left = ring_release_cycles;
        end
    end else if (ring_release_left > 0) begin
        ring_release_left--;
    end else if (ring_check_enable) begin
        case (int'(ring_previous_kind))
            RING_NORMAL: begin
                expected = ring_previous_frame ? ring_previous_data - 8'd1 : ring_previous_data;
                if (ring_out_data !== expected || ring_out_frame !== ring_previous_frame) begin
                    fail($sformatf("ring_out is %02h/%0d, expected %02h/%0d (byte %02h/%0d sent one cycle earlier)",
                                   ring_out_data, ring_out_frame, expected, ring_previous_frame,
                                   ring_previous_data, ring_previous_frame));
                end
            end
            RING_READ: begin
                check(ring_out_frame == 1'b0, "ring_out_frame is high with a read data byte");
                ring_last_capture = ring_out_data;
                ring_capture_count++;
            end
            default: begin
            end
        endcase
    end
    ring_previous_data = ring_in_data;
    ring_previous_frame = ring_in_frame;
    ring_previous_kind = ring_in_kind;
end

// Queue access
task automatic ring_push(logic [7:0] data, bit frame, int kind);
    ring_entry_t entry;
    entry.data = data;
    entry.frame = frame;
    entry.kind = 2'(kind);
    ring_tx_queue.push_back(entry);
endtask

task automatic ring_push_idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
        ring_push(8'(random64()), 1'b0, RING_NORMAL);
    end
endtask

// Wait until the queue is sent and its last byte has come back
task automatic ring_drain();
    int guard;
    guard = 0;
    while (ring_tx_queue.size() > 0) begin
        @(posedge clk_ring);
        guard++;
        if (guard > 400000) begin
            fail("ring queue does not drain");
            return;
        end
    end
    // The monitor takes a read's byte at the next edge, so step just past it
    @(posedge clk_ring);
    #1;
endtask

// Requests to the ring master, one at a time
bit          request_pending = 1'b0;
logic [7:0]  request_hop;
logic [7:0]  request_command;
logic [7:0]  request_address;
logic [63:0] request_data;
int          request_bytes;
bit          request_capture;
bit          request_drain;
logic [7:0]  request_result;

// Build each frame here, once, so that the many register accesses of the tests stay small
always begin
    ring_entry_t entry;
    int captures_before;
    wait (request_pending);
    captures_before = ring_capture_count;
    /* verilator unroll_disable */
    for (int i = 0; i < 3 + request_bytes; i++) begin
        entry.frame = i == 0;
        entry.kind = 2'(RING_NORMAL);
        if (i == 0) begin
            entry.data = request_hop;
        end else if (i == 1) begin
            entry.data = request_command;
        end else if (i == 2) begin
            entry.data = request_address;
        end else begin
            entry.data = request_data[8 * (request_bytes + 2 - i) +: 8];
            if (request_capture) begin
                entry.kind = 2'(RING_READ);
            end
        end
        ring_tx_queue.push_back(entry);
    end
    if (request_drain) begin
        ring_drain();
    end
    if (request_capture) begin
        if (ring_capture_count == captures_before) begin
            fail($sformatf("no data byte captured for a read of register %02h", request_address));
            request_result = 8'hxx;
        end else begin
            request_result = ring_last_capture;
        end
    end
    request_pending = 1'b0;
end

task automatic ring_request(logic [7:0] hop, logic [7:0] command, logic [7:0] address, logic [63:0] data,
                            int bytes, bit capture, bit drain);
    // Table frames and CTRL writes may wake the macros
    if (command[6:4] != 3'd0 || (command[7] && address == REG_CTRL)) begin
        macros_idle = 1'b0;
    end
    request_hop = hop;
    request_command = command;
    request_address = address;
    request_data = data;
    request_bytes = bytes;
    request_capture = capture;
    request_drain = drain;
    request_pending = 1'b1;
    wait (!request_pending);
endtask

// Register frames
task automatic push_register_write(logic [7:0] address, logic [7:0] data, logic [7:0] hop = 8'h00);
    ring_request(hop, 8'h80, address, 64'(data), 1, 1'b0, 1'b0);
endtask

task automatic reg_write(logic [7:0] address, logic [7:0] data);
    ring_request(8'h00, 8'h80, address, 64'(data), 1, 1'b0, 1'b1);
endtask

task automatic reg_read(logic [7:0] address, output logic [7:0] data);
    ring_request(8'h00, 8'h00, address, random64(), 1, 1'b1, 1'b1);
    data = request_result;
endtask

task automatic reg_expect(logic [7:0] address, logic [7:0] expected, string what);
    logic [7:0] value;
    reg_read(address, value);
    check(value === expected, $sformatf("%s: register %02h reads %02h, expected %02h", what, address, value, expected));
endtask

task automatic status_read(output logic [7:0] status);
    reg_read(REG_STATUS, status);
endtask

// Poll STATUS until a bit reaches a level, for at most a number of reads
task automatic status_wait(int bit_index, bit level, int reads, output bit reached);
    logic [7:0] status;
    reached = 1'b0;
    for (int i = 0; i < reads; i++) begin
        status_read(status);
        if (status[bit_index] == level) begin
            reached = 1'b1;
            return;
        end
    end
endtask

// Table frames
function automatic logic [7:0] table_command(bit write, int memory);
    if (memory < 8) begin
        return {write, 3'd1, 4'(memory)};
    end
    return {write, 3'd2, 4'(memory - 8)};
endfunction

function automatic int table_bytes(int memory);
    return memory < 8 ? 2 : 8;
endfunction

task automatic push_table_write(int memory, int address, logic [63:0] data);
    ring_request(8'h00, table_command(1'b1, memory), 8'(address), data, table_bytes(memory), 1'b0, 1'b0);
endtask

task automatic push_table_read(int memory, int address);
    ring_request(8'h00, table_command(1'b0, memory), 8'(address), 64'h0, 0, 1'b0, 1'b0);
endtask

// Read the posted word back from TDATA once tdata_valid is set
task automatic tdata_collect(int memory, output logic [63:0] value, output bit valid);
    logic [7:0] part;
    int first;
    status_wait(STATUS_TDATA_VALID, 1'b1, 6, valid);
    value = 64'h0;
    if (!valid) begin
        return;
    end
    first = memory < 8 ? 6 : 0;
    for (int i = first; i < 8; i++) begin
        reg_read(REG_TDATA0 + 8'(i), part);
        value[8*(7-i) +: 8] = part;
    end
endtask

task automatic table_write(int memory, int address, logic [63:0] data);
    push_table_write(memory, address, data);
    ring_push_idle(table_frame_gap());
    ring_drain();
    table_image[image_index(memory, address)] = data;
endtask

task automatic table_read(int memory, int address, output logic [63:0] value, output bit valid);
    push_table_read(memory, address);
    ring_push_idle(table_frame_gap());
    ring_drain();
    tdata_collect(memory, value, valid);
endtask

function automatic int image_index(int memory, int address);
    return memory * 256 + address;
endfunction

function automatic logic [63:0] word_mask(int memory);
    return memory < 8 ? 64'hFFFF : 64'hFFFF_FFFF_FFFF_FFFF;
endfunction

// Load all ten memories from the image, frames spaced by the minimum gap
task automatic load_all_tables();
    logic [7:0] status;
    // Let a ring cycle pass now and then, since the simulator limits the requests handled in one time step
    for (int memory = 0; memory < 10; memory++) begin
        for (int address = 0; address < 256; address++) begin
            push_table_write(memory, address, table_image[image_index(memory, address)]);
            ring_push_idle(table_frame_gap());
            if (address % 8 == 7) begin
                @(posedge clk_ring);
            end
        end
    end
    ring_drain();
    status_read(status);
    check(status[STATUS_REFUSED] == 1'b0, "a table write of the full load was refused");
endtask

// Read every word back and compare with the image
// TDATA is read without polling STATUS, because a read frame has finished at the minimum spacing.
task automatic readback_all_tables(string what);
    logic [63:0] value;
    logic [7:0] part;
    int misses;
    misses = 0;
    for (int memory = 0; memory < 10; memory++) begin
        for (int address = 0; address < 256; address++) begin
            push_table_read(memory, address);
            ring_push_idle(table_frame_gap());
            value = 64'h0;
            for (int i = (memory < 8 ? 6 : 0); i < 8; i++) begin
                reg_read(REG_TDATA0 + 8'(i), part);
                value[8*(7-i) +: 8] = part;
            end
            if (value !== table_image[image_index(memory, address)]) begin
                misses++;
                fail($sformatf("%s: memory %0d address %0d reads %016h, expected %016h",
                               what, memory, address, value, table_image[image_index(memory, address)]));
            end
        end
    end
    check(misses == 0, $sformatf("%s: %0d words differ", what, misses));
    $display("BENCH %t readback of all tables done, %0d words differ", $realtime, misses);
endtask

// Fill the image from the model's tables, or with random words
task automatic image_from_files(int mode, output bit ok);
    int count;
    ok = 1'b1;
    read_table_file($sformatf("tests/cases/tables_mode%0d.hex", mode), count);
    if (count != 2048) begin
        fail($sformatf("tables_mode%0d.hex has %0d lines, expected 2048", mode, count));
        ok = 1'b0;
    end
    for (int i = 0; i < 2048; i++) begin
        table_image[i] = {48'h0, table_buffer[i][15:0]};
    end
    read_table_file("tests/cases/coef.hex", count);
    if (count != 512) begin
        fail($sformatf("coef.hex has %0d lines, expected 512", count));
        ok = 1'b0;
    end
    for (int i = 0; i < 512; i++) begin
        table_image[2048 + i] = table_buffer[i][63:0];
    end
endtask
