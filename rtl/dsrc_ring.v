// Register ring node

module dsrc_ring (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_frame,
    output reg         rc_request,
    output reg  [1:0]  rc_kind,
    output reg  [3:0]  rc_memory,
    output reg  [7:0]  rc_address,
    output reg  [63:0] rc_wdata,
    output reg         rc_run,
    output reg  [1:0]  rc_mode,
    output reg  [7:0]  rc_ratio_n,
    output reg  [7:0]  rc_ratio_d,
    output reg         rc_ring_alive,
    input  wire        rc_acknowledge,
    input  wire [63:0] rc_rdata,
    input  wire        rc_running,
    input  wire        rc_overload,
    input  wire        rc_frame_error,
    input  wire        rc_core_alive
);

    localparam [1:0] KIND_READ = 2'd0;
    localparam [1:0] KIND_WRITE = 2'd1;
    localparam [1:0] KIND_CLEAR = 2'd2;

    localparam [7:0] ADDRESS_CTRL = 8'h00;
    localparam [7:0] ADDRESS_MODE = 8'h01;
    localparam [7:0] ADDRESS_RATIO_N = 8'h02;
    localparam [7:0] ADDRESS_RATIO_D = 8'h03;
    localparam [7:0] ADDRESS_STATUS = 8'h04;
    localparam [7:0] ADDRESS_CLEAR = 8'h05;
    localparam [7:0] ADDRESS_TDATA7 = 8'h0F;
    localparam [7:0] ADDRESS_ID = 8'h10;
    localparam [7:0] ID_VALUE = 8'hD5;

    // Synchronise core levels
    wire acknowledge;
    wire running;
    wire overload;
    wire frame_error;
    wire core_alive;

    sync_2ff u_acknowledge_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (rc_acknowledge),
        .data_out (acknowledge)
    );

    sync_2ff u_running_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (rc_running),
        .data_out (running)
    );

    sync_2ff u_overload_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (rc_overload),
        .data_out (overload)
    );

    sync_2ff u_frame_error_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (rc_frame_error),
        .data_out (frame_error)
    );

    sync_2ff u_core_alive_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (rc_core_alive),
        .data_out (core_alive)
    );

    // Show the core that the ring is out of reset
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rc_ring_alive <= 1'b0;
        end else begin
            rc_ring_alive <= 1'b1;
        end
    end

    // Frame state
    reg        active;
    reg [3:0]  position;
    reg        frame_register;
    reg        frame_write;
    reg        frame_wide;
    reg        frame_table;
    reg [7:0]  frame_address;
    reg        refused;
    reg        tdata_valid;
    reg [63:0] tdata;

    wire       byte_command;
    wire       byte_address;
    wire       byte_data;
    wire [2:0] space;
    wire [3:0] macro;
    wire       command_register;
    wire       command_fir;
    wire       command_coef;
    wire       command_table;
    wire       table_busy;
    wire       table_accept;
    wire       table_refuse;
    wire       command_refuse;
    wire       truncated;
    wire       table_last;
    wire       table_read_launch;
    wire       launch_table;
    wire       launch_clear;
    wire       register_write;
    wire       register_read;
    wire       frame_end;

    assign byte_command = active & ~ring_in_frame & (position == 4'd1);
    assign byte_address = active & ~ring_in_frame & (position == 4'd2);
    assign byte_data = active & ~ring_in_frame & (position >= 4'd3);

    // Decode the command byte
    assign space = ring_in_data[6:4];
    assign macro = ring_in_data[3:0];
    assign command_register = (space == 3'd0) & (macro == 4'd0);
    assign command_fir = (space == 3'd1) & ~macro[3];
    assign command_coef = (space == 3'd2) & (macro[3:1] == 3'd0);
    assign command_table = command_fir | command_coef;

    // Accept a table frame only when the handshake is free
    assign table_busy = rc_request | acknowledge;
    assign table_accept = byte_command & command_table & ~rc_run & ~table_busy;
    assign table_refuse = byte_command & command_table & (rc_run | table_busy);
    assign command_refuse = byte_command & ~command_register & ~command_table;

    // A new hop byte cuts short the unfinished frame
    assign truncated = ring_in_frame & active;

    assign table_last = byte_data & frame_table & (position == (frame_wide ? 4'd10 : 4'd4));
    assign table_read_launch = byte_address & frame_table & ~frame_write;
    assign launch_table = table_last | table_read_launch;
    assign register_write = byte_data & frame_register & frame_write;
    assign register_read = byte_data & frame_register & ~frame_write;

    assign frame_end = (byte_command & ~command_register & ~table_accept) | (byte_data & frame_register) | launch_table;

    // Track the frame addressed to this node
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            active <= 1'b0;
            position <= 4'd0;
            frame_table <= 1'b0;
        end else if (ring_in_frame) begin
            active <= (ring_in_data == 8'h00);
            position <= 4'd1;
            frame_table <= 1'b0;
        end else if (active) begin
            active <= ~frame_end;
            position <= position + 4'd1;
            if (byte_command) begin
                frame_table <= table_accept;
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_register <= 1'b0;
            frame_write <= 1'b0;
            frame_wide <= 1'b0;
        end else if (byte_command) begin
            frame_register <= command_register;
            frame_write <= ring_in_data[7];
            frame_wide <= command_coef;
        end
    end

    // Register address of the frame
    wire frame_address_clock;

    clock_gate u_frame_address_gate (
        .clock       (clock),
        .enable      (byte_address & frame_register),
        .test_enable (scan_en),
        .gated_clock (frame_address_clock)
    );

    always @(posedge frame_address_clock) begin
        frame_address <= ring_in_data;
    end

    // Register writes
    wire ratio_valid;
    wire config_valid;
    wire write_ctrl;
    wire write_config;
    wire write_mode;
    wire write_ratio_n;
    wire write_ratio_d;
    wire write_clear;
    wire write_readonly;
    wire clear_flags;
    wire run_refuse;
    wire config_refuse;
    wire clear_refuse;

    assign ratio_valid = ((rc_ratio_n == 8'd147) & (rc_ratio_d == 8'd160)) | ((rc_ratio_n == 8'd160) & (rc_ratio_d == 8'd147)) | ((rc_ratio_n == 8'd160) & (rc_ratio_d == 8'd160));
    assign config_valid = (rc_mode != 2'd3) & ratio_valid;

    assign write_ctrl = register_write & (frame_address == ADDRESS_CTRL);
    assign write_config = register_write & ((frame_address == ADDRESS_MODE) | (frame_address == ADDRESS_RATIO_N) | (frame_address == ADDRESS_RATIO_D));
    assign write_mode = register_write & ~rc_run & (frame_address == ADDRESS_MODE);
    assign write_ratio_n = register_write & ~rc_run & (frame_address == ADDRESS_RATIO_N);
    assign write_ratio_d = register_write & ~rc_run & (frame_address == ADDRESS_RATIO_D);
    assign write_clear = register_write & (frame_address == ADDRESS_CLEAR);
    assign write_readonly = register_write & (frame_address != ADDRESS_CTRL) & ~write_config & (frame_address != ADDRESS_CLEAR);
    assign clear_flags = write_clear & (ring_in_data[1] | ring_in_data[2]);

    // A start may not overtake a table transfer
    assign run_refuse = write_ctrl & ring_in_data[0] & ~rc_run & (~config_valid | table_busy);
    assign config_refuse = write_config & rc_run;
    assign clear_refuse = clear_flags & table_busy;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rc_run <= 1'b0;
        end else if (write_ctrl & ~run_refuse) begin
            rc_run <= ring_in_data[0];
        end
    end

    // These gates also open in reset, so that a simulation that starts with
    // the reset already low still clears the flops behind them.
    wire mode_clock;
    wire ratio_n_clock;
    wire ratio_d_clock;

    clock_gate u_mode_gate (
        .clock       (clock),
        .enable      (write_mode | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (mode_clock)
    );

    clock_gate u_ratio_n_gate (
        .clock       (clock),
        .enable      (write_ratio_n | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (ratio_n_clock)
    );

    clock_gate u_ratio_d_gate (
        .clock       (clock),
        .enable      (write_ratio_d | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (ratio_d_clock)
    );

    always @(posedge mode_clock or negedge reset_n) begin
        if (!reset_n) begin
            rc_mode <= 2'd0;
        end else begin
            rc_mode <= ring_in_data[1:0];
        end
    end

    always @(posedge ratio_n_clock or negedge reset_n) begin
        if (!reset_n) begin
            rc_ratio_n <= 8'd0;
        end else begin
            rc_ratio_n <= ring_in_data;
        end
    end

    always @(posedge ratio_d_clock or negedge reset_n) begin
        if (!reset_n) begin
            rc_ratio_d <= 8'd0;
        end else begin
            rc_ratio_d <= ring_in_data;
        end
    end

    // Sticky refusal
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            refused <= 1'b0;
        end else if (table_refuse | command_refuse | truncated | run_refuse | config_refuse | clear_refuse | write_readonly) begin
            refused <= 1'b1;
        end else if (write_clear & ring_in_data[3]) begin
            refused <= 1'b0;
        end
    end

    // Overload and frame error are cleared in the core, through the handshake
    assign launch_clear = clear_flags & ~table_busy;

    // Four-phase request to the core. It stays up while the core is in reset,
    // so that the transfer completes after the reset.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rc_request <= 1'b0;
        end else if (launch_table | launch_clear) begin
            rc_request <= 1'b1;
        end else if (acknowledge) begin
            rc_request <= 1'b0;
        end
    end

    // Held transfer registers, without reset
    wire command_clock;
    wire address_clock;
    wire wdata_clock;

    clock_gate u_command_gate (
        .clock       (clock),
        .enable      (table_accept | launch_clear),
        .test_enable (scan_en),
        .gated_clock (command_clock)
    );

    clock_gate u_address_gate (
        .clock       (clock),
        .enable      (byte_address & frame_table),
        .test_enable (scan_en),
        .gated_clock (address_clock)
    );

    clock_gate u_wdata_gate (
        .clock       (clock),
        .enable      (byte_data & frame_table),
        .test_enable (scan_en),
        .gated_clock (wdata_clock)
    );

    always @(posedge command_clock) begin
        if (launch_clear) begin
            rc_kind <= KIND_CLEAR;
            rc_memory <= {2'b00, ring_in_data[2:1]};
        end else begin
            rc_kind <= ring_in_data[7] ? KIND_WRITE : KIND_READ;
            rc_memory <= command_coef ? {3'b100, macro[0]} : {1'b0, macro[2:0]};
        end
    end

    always @(posedge address_clock) begin
        rc_address <= ring_in_data;
    end

    // Data bytes arrive most significant first
    always @(posedge wdata_clock) begin
        rc_wdata <= {rc_wdata[55:0], ring_in_data};
    end

    // Table read word from the core
    wire tdata_capture;
    wire tdata_clock;

    assign tdata_capture = rc_request & acknowledge & (rc_kind == KIND_READ);

    // Opens in reset like the register gates
    clock_gate u_tdata_gate (
        .clock       (clock),
        .enable      (tdata_capture | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (tdata_clock)
    );

    always @(posedge tdata_clock or negedge reset_n) begin
        if (!reset_n) begin
            tdata <= 64'd0;
        end else begin
            tdata <= rc_rdata;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            tdata_valid <= 1'b0;
        end else if (tdata_capture) begin
            tdata_valid <= 1'b1;
        end else if ((table_accept & ~ring_in_data[7]) | (register_read & (frame_address == ADDRESS_TDATA7))) begin
            tdata_valid <= 1'b0;
        end
    end

    // Register read data
    reg  [7:0] tdata_byte;
    reg  [7:0] register_value;
    wire [7:0] status;

    assign status = {~core_alive, 1'b0, table_busy, tdata_valid, refused, frame_error, overload, running};

    always @(*) begin
        case (frame_address[2:0])
            3'd0: tdata_byte = tdata[63:56];
            3'd1: tdata_byte = tdata[55:48];
            3'd2: tdata_byte = tdata[47:40];
            3'd3: tdata_byte = tdata[39:32];
            3'd4: tdata_byte = tdata[31:24];
            3'd5: tdata_byte = tdata[23:16];
            3'd6: tdata_byte = tdata[15:8];
            default: tdata_byte = tdata[7:0];
        endcase
    end

    always @(*) begin
        case (frame_address)
            ADDRESS_CTRL: register_value = {7'd0, rc_run};
            ADDRESS_MODE: register_value = {6'd0, rc_mode};
            ADDRESS_RATIO_N: register_value = rc_ratio_n;
            ADDRESS_RATIO_D: register_value = rc_ratio_d;
            ADDRESS_STATUS: register_value = status;
            ADDRESS_ID: register_value = ID_VALUE;
            8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F: register_value = tdata_byte;
            default: register_value = 8'h00;
        endcase
    end

    // Forward every byte one cycle later
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ring_out_data <= 8'h00;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_frame <= ring_in_frame;
            if (ring_in_frame) begin
                ring_out_data <= ring_in_data - 8'd1;
            end else if (register_read) begin
                ring_out_data <= register_value;
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

endmodule
