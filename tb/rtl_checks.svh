// ----------------------------------------------------------------------------
// rtl_checks.svh    Checks bound into the RTL's lanes and read pipeline
// ----------------------------------------------------------------------------

// The checks read internal names of the RTL, which a netlist does not have
// and the sign-off bench may not reach, so the bench includes this file only
// where RTL_CHECKS is defined. They are bound to RTL modules, so a netlist
// that leaves those modules uninstantiated compiles without them, and they
// report through the bench's own fail().

// ----------------------------------------------------------------------------
// Lane polarity working copy
// ----------------------------------------------------------------------------

// Each lane's working copy may change only on an edge before which the lane
// was quiet. The values are read at the edge, ahead of the lane's own
// registers, so a difference from the edge before is a load on that edge.
module lane_polarity_check (
    input logic clk,
    input logic quiet,
    input logic invert
);

    logic quiet_before  = 1'b1;
    logic invert_before = 1'b0;

    always @(posedge clk) begin
        if (slvsec_tx_tb.receive_enable && invert !== invert_before) begin
            slvsec_tx_tb.polarity_copy_changes++;
            if (quiet_before !== 1'b1) begin
                slvsec_tx_tb.fail($sformatf("%m: polarity copy changed to %b on an edge with the lane not quiet",
                                            invert));
            end
        end
        quiet_before  = quiet;
        invert_before = invert;
    end

endmodule

// ----------------------------------------------------------------------------
// Link reset release copies
// ----------------------------------------------------------------------------

// Every lane, the read pipeline and the status snapshot hold a copy of the
// link reset. All copies must release on the same edge, exactly one edge
// after the synchronizer's output, which scan_mode holds released as it does
// the copies' clear.
module release_copy_check (
    input logic clk,
    input logic scan_mode
);

    import slvsec_tb_pkg::LANES;

    localparam int COPIES = LANES + 2;

    logic              stage;
    logic              stage_before = 1'b0;
    logic [COPIES-1:0] copies;
    logic [COPIES-1:0] copies_before = '0;
    logic              expected;
    bit                armed = 1'b0;

    assign stage = slvsec_tx_tb.dut.u_lnk_reset_sync.release_stage[1] | scan_mode;

    for (genvar n = 0; n < LANES; n++) begin : g_lane
        assign copies[n] = slvsec_tx_tb.dut.u_lnk_datapath.g_lane[n].u_lane.u_release.release_copy;
    end
    assign copies[LANES]     = slvsec_tx_tb.dut.u_lnk_datapath.u_release.release_copy;
    assign copies[LANES + 1] = slvsec_tx_tb.dut.u_lnk_status_release.release_copy;

    // armed once the synchronizer has been seen in reset
    always @(posedge clk) begin
        expected = stage_before & stage;
        if (armed) begin
            if (copies !== {COPIES{copies[0]}}) begin
                slvsec_tx_tb.fail($sformatf("link reset release copies differ: %b (status, read, lanes %0d to 0)",
                                            copies, LANES - 1));
            end else if (copies[0] !== expected) begin
                slvsec_tx_tb.fail($sformatf("link reset release copies read %b, synchronizer output %b then %b",
                                            copies[0], stage_before, stage));
            end
            if (copies_before === '0 && copies === '1) slvsec_tx_tb.release_edges++;
        end
        armed         = armed || stage === 1'b0;
        stage_before  = stage;
        copies_before = copies;
    end

endmodule

bind lane lane_polarity_check u_polarity_check (
    .clk    (clk),
    .quiet  (quiet),
    .invert (invert)
);

bind lnk_datapath release_copy_check u_release_check (
    .clk       (clk),
    .scan_mode (scan_mode)
);
