// Common testbench tasks

// Register map
localparam logic [7:0] REG_CTRL    = 8'h00;
localparam logic [7:0] REG_MODE    = 8'h01;
localparam logic [7:0] REG_RATIO_N = 8'h02;
localparam logic [7:0] REG_RATIO_D = 8'h03;
localparam logic [7:0] REG_STATUS  = 8'h04;
localparam logic [7:0] REG_CLEAR   = 8'h05;
localparam logic [7:0] REG_TDATA0  = 8'h08;
localparam logic [7:0] REG_ID      = 8'h10;

localparam int STATUS_RUNNING       = 0;
localparam int STATUS_OVERLOAD      = 1;
localparam int STATUS_REFUSED       = 3;
localparam int STATUS_TDATA_VALID   = 4;
localparam int STATUS_TABLE_BUSY    = 5;

localparam logic [7:0] ID_VALUE = 8'hD5;

// Idle pattern byte, sent MSB first
localparam logic [31:0] IDLE_WORD = 32'h69696969;

// Reset length
localparam real RESET_MIN_NS = 160.0;

// Errors and progress
int    error_count = 0;
int    check_count = 0;
string step_name = "power-up";
bit    bench_done = 1'b0;

// Monitors start checking once the power-up reset has acted
bit ring_check_enable = 1'b0;
bit reset_checks_enabled = 1'b0;

// Set while the converter is known to be stopped and no table frame or CTRL write has been sent since.
// No macro may be enabled then. Only the internal checks read it.
bit macros_idle = 1'b0;

function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
        $display("BENCH FAIL %t [%s] %s", $realtime, step_name, message);
    end else if (error_count == 61) begin
        $display("BENCH FAIL %t further failures not printed", $realtime);
    end
endfunction

function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) begin
        fail(message);
    end
endfunction

function automatic void step(string name);
    step_name = name;
    $display("BENCH %t step %s", $realtime, name);
endfunction

task automatic finish_bench();
    if (!bench_done) begin
        bench_done = 1'b1;
        $display("BENCH %t %0d checks, %0d failures", $realtime, check_count, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d failures in test %s", error_count, test_name);
        end
        $finish;
    end
endtask

// Pseudo-random numbers
// The bench keeps its own generator so that RTL and netlist runs of one seed see the same stimulus.
longint unsigned random_state = 64'h9E3779B97F4A7C15;
int unsigned     bench_seed = 1;

function automatic void bench_seed_from_plusargs();
    if (!$value$plusargs("seed=%d", bench_seed)) begin
        bench_seed = 1;
    end
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(bench_seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0) begin
        random_state = 64'h1;
    end
endfunction

function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
endfunction

function automatic int unsigned random_below(int unsigned limit);
    return int'(random64() % 64'(limit));
endfunction

// Vector files
localparam int VECTOR_LIMIT = 1 << 14;

logic [35:0] vector_buffer [0:VECTOR_LIMIT-1];

function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
        return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
endfunction

// Mark every entry absent first, since $readmemh leaves unlisted lines untouched
task automatic read_vector_file(string path, output int count);
    count = 0;
    if (!file_exists(path)) begin
        fail($sformatf("vector file %s is missing, so its checks cannot run", path));
        return;
    end
    for (int i = 0; i < VECTOR_LIMIT; i++) begin
        vector_buffer[i] = {1'b1, 35'h0};
    end
    $readmemh(path, vector_buffer);
    while (count < VECTOR_LIMIT && !vector_buffer[count][35]) begin
        count++;
    end
    $display("BENCH %t read %0d lines from %s", $realtime, count, path);
endtask

// Table files hold up to 64 bits a line
logic [64:0] table_buffer [0:4095];

task automatic read_table_file(string path, output int count);
    count = 0;
    if (!file_exists(path)) begin
        fail($sformatf("table file %s is missing, so the tables cannot be loaded", path));
        return;
    end
    for (int i = 0; i < 4096; i++) begin
        table_buffer[i] = {1'b1, 64'h0};
    end
    $readmemh(path, table_buffer);
    while (count < 4096 && !table_buffer[count][64]) begin
        count++;
    end
    $display("BENCH %t read %0d lines from %s", $realtime, count, path);
endtask

// Power-up reset
task automatic reset_both_at_power_up();
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(5.0 * ring_period);
    ring_check_enable = 1'b1;
    reset_checks_enabled = 1'b1;
    #(5.0 * ring_period);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    macros_idle = 1'b1;
    repeat (4) @(posedge clk_ring);
endtask
