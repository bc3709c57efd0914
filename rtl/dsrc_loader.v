// Table loader and run control

module dsrc_loader (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        rc_request,
    input  wire [1:0]  rc_kind,
    input  wire [3:0]  rc_memory,
    input  wire [7:0]  rc_address,
    input  wire [63:0] rc_wdata,
    input  wire        rc_run,
    input  wire [1:0]  rc_mode,
    input  wire [7:0]  rc_ratio_n,
    input  wire [7:0]  rc_ratio_d,
    input  wire        rc_ring_alive,
    output reg         rc_acknowledge,
    output reg  [63:0] rc_rdata,
    output reg         rc_overload,
    output reg         rc_frame_error,
    output reg         rc_core_alive,
    output reg         ctl_running,
    output reg         ctl_start,
    output reg  [1:0]  ctl_mode,
    output reg  [7:0]  ctl_ratio_n,
    output reg  [7:0]  ctl_ratio_d,
    output reg         ld_req,
    output reg         ld_write,
    output reg  [3:0]  ld_mem,
    output reg  [7:0]  ld_addr,
    output reg  [63:0] ld_wdata,
    input  wire        ld_ack_fir,
    input  wire [63:0] ld_rdata_fir,
    input  wire        ld_ack_rs,
    input  wire [63:0] ld_rdata_rs,
    input  wire        ev_overload,
    input  wire        ev_frame_error,
    input  wire        out_empty
);

    localparam [1:0] KIND_WRITE = 2'd1;
    localparam [1:0] KIND_CLEAR = 2'd2;

    localparam [1:0] TRANSFER_IDLE = 2'd0;
    localparam [1:0] TRANSFER_HOLD = 2'd1;
    localparam [1:0] TRANSFER_ISSUE = 2'd2;
    localparam [1:0] TRANSFER_DONE = 2'd3;

    localparam [1:0] CONTROL_IDLE = 2'd0;
    localparam [1:0] CONTROL_SETTLE = 2'd1;
    localparam [1:0] CONTROL_RUN = 2'd2;

    // ctl_running rises 264 cycles after ctl_start. The resampler sweeps its
    // sample histories from the next cycle, and its last write is at cycle 260.
    localparam [8:0] SETTLE_LOAD = 9'd263;

    // Synchronise ring levels
    wire request;
    wire run;
    wire ring_alive;

    sync_2ff u_request_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (rc_request),
        .data_out (request)
    );

    sync_2ff u_run_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (rc_run),
        .data_out (run)
    );

    sync_2ff u_ring_alive_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (rc_ring_alive),
        .data_out (ring_alive)
    );

    // Show the ring that the core is out of reset
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rc_core_alive <= 1'b0;
        end else begin
            rc_core_alive <= 1'b1;
        end
    end

    // Transfer and control state
    reg [1:0] transfer_state;
    reg       orphan;
    reg [1:0] control_state;
    reg [8:0] settle;

    wire unit_ack;
    wire take;
    wire take_clear;
    wire take_table;
    wire control_idle;
    wire issue;
    wire finish;
    wire abandon;
    wire bus_idle;
    wire begin_start;

    assign unit_ack = ld_ack_fir | ld_ack_rs;

    // Take a request only while the ring is out of reset
    assign take = (transfer_state == TRANSFER_IDLE) & request & ring_alive;
    assign take_clear = take & (rc_kind == KIND_CLEAR);
    assign take_table = take & (rc_kind != KIND_CLEAR);

    // Table accesses wait until the converter is stopped
    assign control_idle = (control_state == CONTROL_IDLE);
    assign issue = (take_table | (transfer_state == TRANSFER_HOLD)) & control_idle;
    assign finish = (transfer_state == TRANSFER_ISSUE) & unit_ack;

    // A ring reset during an access leaves it without acknowledge
    assign abandon = orphan | ~ring_alive;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            transfer_state <= TRANSFER_IDLE;
        end else begin
            case (transfer_state)
                TRANSFER_IDLE: begin
                    if (take_clear) begin
                        transfer_state <= TRANSFER_DONE;
                    end else if (take_table) begin
                        transfer_state <= issue ? TRANSFER_ISSUE : TRANSFER_HOLD;
                    end
                end
                TRANSFER_HOLD: begin
                    if (issue) begin
                        transfer_state <= TRANSFER_ISSUE;
                    end
                end
                TRANSFER_ISSUE: begin
                    if (finish) begin
                        transfer_state <= abandon ? TRANSFER_IDLE : TRANSFER_DONE;
                    end
                end
                default: begin
                    if (!request) begin
                        transfer_state <= TRANSFER_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            orphan <= 1'b0;
        end else if (transfer_state == TRANSFER_IDLE) begin
            orphan <= 1'b0;
        end else if (!ring_alive) begin
            orphan <= 1'b1;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rc_acknowledge <= 1'b0;
        end else if (take_clear | (finish & ~abandon)) begin
            rc_acknowledge <= 1'b1;
        end else if (!request) begin
            rc_acknowledge <= 1'b0;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ld_req <= 1'b0;
        end else if (issue) begin
            ld_req <= 1'b1;
        end else if (unit_ack) begin
            ld_req <= 1'b0;
        end
    end

    // Held copy of the access, without reset
    wire access_clock;

    clock_gate u_access_gate (
        .clock       (clock),
        .enable      (take_table),
        .test_enable (scan_en),
        .gated_clock (access_clock)
    );

    always @(posedge access_clock) begin
        ld_write <= (rc_kind == KIND_WRITE);
        ld_mem <= rc_memory;
        ld_addr <= rc_address;
        ld_wdata <= rc_wdata;
    end

    // Read word for the ring, held while the acknowledge is up
    wire rdata_clock;

    clock_gate u_rdata_gate (
        .clock       (clock),
        .enable      (finish & ~ld_write),
        .test_enable (scan_en),
        .gated_clock (rdata_clock)
    );

    always @(posedge rdata_clock) begin
        rc_rdata <= ld_mem[3] ? ld_rdata_rs : ld_rdata_fir;
    end

    // Sticky flags, a new event wins over a clear
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rc_overload <= 1'b0;
        end else if (ev_overload) begin
            rc_overload <= 1'b1;
        end else if (take_clear & rc_memory[0]) begin
            rc_overload <= 1'b0;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rc_frame_error <= 1'b0;
        end else if (ev_frame_error) begin
            rc_frame_error <= 1'b1;
        end else if (take_clear & rc_memory[1]) begin
            rc_frame_error <= 1'b0;
        end
    end

    // Start when the output is empty and no table access is in flight
    assign bus_idle = ((transfer_state == TRANSFER_IDLE) & ~(request & ring_alive)) | (transfer_state == TRANSFER_DONE);
    assign begin_start = control_idle & run & out_empty & bus_idle;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            control_state <= CONTROL_IDLE;
            settle <= 9'd0;
            ctl_start <= 1'b0;
            ctl_running <= 1'b0;
        end else if (!run) begin
            control_state <= CONTROL_IDLE;
            settle <= 9'd0;
            ctl_start <= 1'b0;
            ctl_running <= 1'b0;
        end else begin
            ctl_start <= begin_start;
            case (control_state)
                CONTROL_IDLE: begin
                    if (begin_start) begin
                        control_state <= CONTROL_SETTLE;
                        settle <= SETTLE_LOAD;
                    end
                end
                CONTROL_SETTLE: begin
                    if (settle == 9'd0) begin
                        control_state <= CONTROL_RUN;
                        ctl_running <= 1'b1;
                    end else begin
                        settle <= settle - 9'd1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Capture mode and ratio at a start, qualified by the synchronised run.
    // The gate also opens in reset, as in the ring registers.
    wire config_clock;

    clock_gate u_config_gate (
        .clock       (clock),
        .enable      (begin_start | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (config_clock)
    );

    always @(posedge config_clock or negedge reset_n) begin
        if (!reset_n) begin
            ctl_mode <= 2'd0;
            ctl_ratio_n <= 8'd0;
            ctl_ratio_d <= 8'd0;
        end else begin
            ctl_mode <= rc_mode;
            ctl_ratio_n <= rc_ratio_n;
            ctl_ratio_d <= rc_ratio_d;
        end
    end

endmodule
