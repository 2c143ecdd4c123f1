// Slice clocks stopped while off

// Interface, section "Power, isolation and resets": from the fourth rising
// edge after pwr_iso_en rises until it falls, no slice clock pin sees a rising
// edge outside scan shift. Each slice clock gate passes clk only while its
// latch, open in the low phase, holds the enable or scan_en. The enable must
// therefore be low from the third edge on, so that the latch holds 0 ahead of
// the fourth.

module power_clock_stop (
    input       clk,
    input       reset,
    input       pwr_iso_en,
    input [7:0] slice_ready
);

    wire       iso_sync;
    wire       iso_rise;
    wire       hold;
    wire       clock_enable;
    wire       slice_reset_n;
    wire [7:0] live;

    pbw_power_control u_power_control (
        .clk           (clk),
        .reset         (reset),
        .pwr_iso_en    (pwr_iso_en),
        .slice_ready   (slice_ready),
        .iso_sync      (iso_sync),
        .iso_rise      (iso_rise),
        .hold          (hold),
        .clock_enable  (clock_enable),
        .slice_reset_n (slice_reset_n),
        .live          (live)
    );

    // Count the edges that sampled pwr_iso_en high
    reg [1:0] iso_edges = 2'd0;
    always @(posedge clk) begin
        if (!pwr_iso_en)
            iso_edges <= 2'd0;
        else if (iso_edges != 2'd3)
            iso_edges <= iso_edges + 2'd1;
    end

    // Enable low from the third edge while pwr_iso_en stays high
    always @(*) begin
        if (iso_edges == 2'd3 && pwr_iso_en)
            assert (!clock_enable);
    end

endmodule
