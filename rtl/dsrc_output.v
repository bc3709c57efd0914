// Output link skid buffer

module dsrc_output (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        ctl_running,
    input  wire        bw_valid,
    output reg         bw_ready,
    input  wire [2:0]  bw_chan,
    input  wire [31:0] bw_data,
    output reg  [31:0] out_data,
    output reg  [2:0]  out_chan,
    output reg         out_valid,
    input  wire        out_ready,
    output wire        out_empty
);

    reg        skid_valid;
    reg [31:0] skid_data;
    reg [2:0]  skid_chan;

    wire accept;
    wire head_free;
    wire head_load;
    wire head_from_skid;
    wire skid_load;
    wire skid_valid_next;

    // Take no word once the converter stops
    assign accept = bw_valid & bw_ready & ctl_running;
    assign head_free = ~out_valid | out_ready;

    // Head takes the skid entry first, then a new word
    assign head_from_skid = head_free & skid_valid & ctl_running;
    assign head_load = head_free & (head_from_skid | accept);
    assign skid_load = accept & ~head_free;

    // Drop the skid entry at a stop
    assign skid_valid_next = ctl_running & (skid_load | (skid_valid & ~head_free));

    // Head entry
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else if (head_free) begin
            out_valid <= head_from_skid | accept;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_data <= 32'd0;
            out_chan <= 3'd0;
        end else if (head_load) begin
            out_data <= head_from_skid ? skid_data : bw_data;
            out_chan <= head_from_skid ? skid_chan : bw_chan;
        end
    end

    // Skid entry
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            skid_data <= 32'd0;
            skid_chan <= 3'd0;
        end else if (skid_load) begin
            skid_data <= bw_data;
            skid_chan <= bw_chan;
        end
    end

    // Ready for the next word
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bw_ready <= 1'b0;
        end else begin
            bw_ready <= ctl_running & ~skid_valid_next;
        end
    end

    assign out_empty = ~out_valid & ~skid_valid;

endmodule
