// Configuration ring node

module pbw_ring_node (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,

    input  wire [5:0]  status,
    input  wire [19:0] pass_base,
    input  wire [19:0] last_pass_base,
    input  wire [19:0] last_pass_end,
    input  wire [15:0] pass_count,

    output reg  [1:0]  ctrl,
    output reg  [25:0] pb_base_low,
    output reg  [7:0]  pb_base_high,
    output reg  [19:0] pb_size,
    output reg  [19:0] free_index,
    output wire        commit
);

    localparam [3:0] NODE_ID = 4'd2;

    localparam [7:0] REG_CTRL           = 8'd0;
    localparam [7:0] REG_PB_BASE_LO     = 8'd1;
    localparam [7:0] REG_PB_BASE_HI     = 8'd2;
    localparam [7:0] REG_PB_SIZE        = 8'd3;
    localparam [7:0] REG_FREE_INDEX     = 8'd4;
    localparam [7:0] REG_COMMIT         = 8'd5;
    localparam [7:0] REG_STATUS         = 8'd8;
    localparam [7:0] REG_PASS_BASE      = 8'd9;
    localparam [7:0] REG_LAST_PASS_BASE = 8'd10;
    localparam [7:0] REG_LAST_PASS_END  = 8'd11;
    localparam [7:0] REG_PASS_COUNT     = 8'd12;

    reg  [2:0]  position;
    reg  [4:0]  header;
    reg  [7:0]  register_number;
    reg  [31:0] write_data;
    reg         write_now;

    wire addressed = (header[3:0] == NODE_ID);
    wire is_write  = header[4];

    // Select the read value
    reg [31:0] read_value;

    always @(*) begin
        case (register_number)
            REG_CTRL:           read_value = {30'd0, ctrl};
            REG_PB_BASE_LO:     read_value = {pb_base_low, 6'd0};
            REG_PB_BASE_HI:     read_value = {24'd0, pb_base_high};
            REG_PB_SIZE:        read_value = {12'd0, pb_size};
            REG_FREE_INDEX:     read_value = {12'd0, free_index};
            REG_STATUS:         read_value = {26'd0, status};
            REG_PASS_BASE:      read_value = {12'd0, pass_base};
            REG_LAST_PASS_BASE: read_value = {12'd0, last_pass_base};
            REG_LAST_PASS_END:  read_value = {12'd0, last_pass_end};
            REG_PASS_COUNT:     read_value = {16'd0, pass_count};
            default:            read_value = 32'd0;
        endcase
    end

    // Hold the upper bytes from the first data byte, so that a read never mixes two values
    wire        hold_clk;
    reg  [23:0] read_hold;

    pbw_clock_gate u_read_hold_gate (
        .clk       (ring_clk),
        .enable    ((position == 3'd2) & addressed & ~is_write),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        read_hold <= read_value[31:8];
    end

    reg [7:0] read_byte;

    always @(*) begin
        case (position)
            3'd2:    read_byte = read_value[7:0];
            3'd3:    read_byte = read_hold[7:0];
            3'd4:    read_byte = read_hold[15:8];
            default: read_byte = read_hold[23:16];
        endcase
    end

    // Use the ring inputs only inside the clocked block, because Verilator with timing can give
    // combinational logic a stale view of an input that a bench drives from a task
    wire header_byte = (position == 3'd0);
    wire data_byte   = (position >= 3'd2) & (position <= 3'd5);
    wire read_frame  = addressed & ~is_write;
    wire frame_end   = (position == 3'd6);

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid  <= 1'b0;
            ring_out_data   <= 8'd0;
            position        <= 3'd0;
            header          <= 5'd0;
            register_number <= 8'd0;
            write_data      <= 32'd0;
            write_now       <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;

            // Mark and fill frames addressed to this node as they pass
            if (~ring_in_valid) begin
                ring_out_data <= 8'd0;
            end else if (header_byte) begin
                ring_out_data <= ring_in_data | ((ring_in_data[3:0] == NODE_ID) ? 8'h40 : 8'h00);
            end else if (data_byte & read_frame) begin
                ring_out_data <= read_byte;
            end else begin
                ring_out_data <= ring_in_data;
            end

            // Capture the frame
            if (ring_in_valid) begin
                position <= (position == 3'd7) ? 3'd7 : position + 3'd1;
                case (position)
                    3'd0:    header <= ring_in_data[4:0];
                    3'd1:    register_number <= ring_in_data;
                    3'd2, 3'd3, 3'd4, 3'd5: write_data <= {ring_in_data, write_data[31:8]};
                    default: ;
                endcase
            end else begin
                position <= 3'd0;
            end

            // Write once the idle cycle after the sixth byte shows that the frame was exactly six long
            write_now <= ~ring_in_valid & frame_end & addressed & is_write;
        end
    end

    assign commit = write_now & (register_number == REG_COMMIT);

    // Write the working registers
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ctrl <= 2'b10;
        end else if (write_now & (register_number == REG_CTRL)) begin
            ctrl <= write_data[1:0];
        end
    end

    // Clock each wide register only when it is written or reset
    wire base_low_clk;
    wire base_high_clk;
    wire size_clk;
    wire free_index_clk;

    pbw_clock_gate u_base_low_gate (
        .clk       (ring_clk),
        .enable    (ring_reset | (write_now & (register_number == REG_PB_BASE_LO))),
        .scan_en   (scan_en),
        .gated_clk (base_low_clk)
    );

    pbw_clock_gate u_base_high_gate (
        .clk       (ring_clk),
        .enable    (ring_reset | (write_now & (register_number == REG_PB_BASE_HI))),
        .scan_en   (scan_en),
        .gated_clk (base_high_clk)
    );

    pbw_clock_gate u_size_gate (
        .clk       (ring_clk),
        .enable    (ring_reset | (write_now & (register_number == REG_PB_SIZE))),
        .scan_en   (scan_en),
        .gated_clk (size_clk)
    );

    pbw_clock_gate u_free_index_gate (
        .clk       (ring_clk),
        .enable    (ring_reset | (write_now & (register_number == REG_FREE_INDEX))),
        .scan_en   (scan_en),
        .gated_clk (free_index_clk)
    );

    always @(posedge base_low_clk) begin
        if (ring_reset) begin
            pb_base_low <= 26'd0;
        end else begin
            pb_base_low <= write_data[31:6];
        end
    end

    always @(posedge base_high_clk) begin
        if (ring_reset) begin
            pb_base_high <= 8'd0;
        end else begin
            pb_base_high <= write_data[7:0];
        end
    end

    always @(posedge size_clk) begin
        if (ring_reset) begin
            pb_size <= 20'd0;
        end else begin
            pb_size <= write_data[19:0];
        end
    end

    always @(posedge free_index_clk) begin
        if (ring_reset) begin
            free_index <= 20'd0;
        end else begin
            free_index <= write_data[19:0];
        end
    end

endmodule
