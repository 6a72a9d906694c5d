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

// Each lane's working copy may change only by a load, to the value offered,
// and only on an edge before which the lane was quiet. Nothing else, the
// buffer clear included, touches it. The values are read at the edge, ahead
// of the lane's own registers, so a difference from the edge before is a
// change on that edge.
module lane_polarity_check (
    input logic clk,
    input logic quiet,
    input logic invert_load,
    input logic cfg_invert,
    input logic invert
);

    logic quiet_before  = 1'b1;
    logic load_before   = 1'b0;
    logic offer_before  = 1'b0;
    logic invert_before = 1'b0;
    bit   armed         = 1'b0;

    always @(posedge clk) begin
        if (armed && invert !== invert_before) begin
            if (slvsec_tx_tb.receive_enable) slvsec_tx_tb.polarity_copy_changes++;
            if (load_before !== 1'b1 || invert !== offer_before) begin
                slvsec_tx_tb.fail($sformatf("%m: polarity copy changed to %b with no load of it", invert));
            end else if (slvsec_tx_tb.receive_enable && quiet_before !== 1'b1) begin
                slvsec_tx_tb.fail($sformatf("%m: polarity copy changed to %b on an edge with the lane not quiet",
                                            invert));
            end
        end
        quiet_before  = quiet;
        load_before   = invert_load;
        offer_before  = cfg_invert;
        invert_before = invert;
        armed         = 1'b1;
    end

endmodule

// ----------------------------------------------------------------------------
// lane_invert through the buffer clear
// ----------------------------------------------------------------------------

// On every edge with the clear high, the lane_invert bits of the link
// domain's shadow keep their value or take a push that loads on that edge,
// and every lane's working copy keeps its value or takes the shadow on its
// own load. The check also counts the clears that met a push in flight.
module clear_keep_check (
    input logic clk,
    input logic clear,
    input logic copy_load
);

    import slvsec_tb_pkg::LANES;

    logic [LANES-1:0] shadow;
    logic [LANES-1:0] offer;
    logic             load;
    logic             request;
    logic [LANES-1:0] copies;

    logic [LANES-1:0] shadow_before    = '0;
    logic [LANES-1:0] offer_before     = '0;
    logic             load_before      = 1'b0;
    logic [LANES-1:0] copies_before    = '0;
    logic             copy_load_before = 1'b0;
    logic             clear_before     = 1'b0;
    logic [LANES-1:0] expected;
    bit               armed            = 1'b0;

    assign shadow  = slvsec_tx_tb.dut.u_lnk_config.shadow[2*LANES:LANES+1];
    assign offer   = slvsec_tx_tb.dut.u_lnk_config.data[2*LANES:LANES+1];
    assign load    = slvsec_tx_tb.dut.u_lnk_config.load;
    assign request = slvsec_tx_tb.dut.u_lnk_config.req_sync;

    for (genvar n = 0; n < LANES; n++) begin : g_lane
        assign copies[n] = slvsec_tx_tb.dut.u_lnk_datapath.g_lane[n].u_lane.invert;
    end

    always @(posedge clk) begin
        if (armed && clear_before === 1'b1) begin
            expected = load_before === 1'b1 ? offer_before : shadow_before;
            if (shadow !== expected) begin
                slvsec_tx_tb.fail($sformatf("lane_invert shadow %b after a buffer clear edge, expected %b",
                                            shadow, expected));
            end
            expected = copy_load_before === 1'b1 ? shadow_before : copies_before;
            if (copies !== expected) begin
                slvsec_tx_tb.fail($sformatf("lane polarity copies %b after a buffer clear edge, expected %b",
                                            copies, expected));
            end
            slvsec_tx_tb.clear_edges++;
        end
        // the pushes of the power-up order's clears are left out of the count
        if (armed && clear === 1'b1 && request === 1'b1 && slvsec_tx_tb.receive_enable) begin
            slvsec_tx_tb.clear_pushes++;
        end
        shadow_before    = shadow;
        offer_before     = offer;
        load_before      = load;
        copies_before    = copies;
        copy_load_before = copy_load;
        clear_before     = clear;
        armed            = 1'b1;
    end

endmodule

bind lane lane_polarity_check u_polarity_check (
    .clk         (clk),
    .quiet       (quiet),
    .invert_load (invert_load),
    .cfg_invert  (cfg_invert),
    .invert      (invert)
);

bind lnk_datapath clear_keep_check u_clear_check (
    .clk       (clk),
    .clear     (cfg_clear),
    .copy_load (invert_load)
);

// ----------------------------------------------------------------------------
// Status snapshot loop
// ----------------------------------------------------------------------------

// The toggle loop runs req, the source's request synchronizer, ack, the
// ring's acknowledge synchronizer and back to req, which takes the inverse of
// the second acknowledge stage. With the ring and the source out of reset it
// holds one level change, a req equal to that stage counting as one, and a
// copy never follows a capture by less than one ring_clk period, counted back
// to the ring_clk edge before the copy. The loop spans two instances, so the
// bench instantiates this check with their names.
module snapshot_loop_check #(
    parameter string NAME = "pix"
) (
    input logic ring_clk,
    input logic source_clk,
    input logic ring_rst_n,
    input logic source_rst_n,
    input logic req,
    input logic req_stage1,
    input logic req_stage2,
    input logic ack,
    input logic ack_stage1,
    input logic ack_stage2,
    input logic capture,
    input logic load
);

    int      copies         = 0;
    int      near_copies    = 0;
    int      loop_faults    = 0;
    int      most_changes   = 0;
    realtime last_capture   = -1.0;
    realtime last_copy      = -1.0;
    realtime last_ring_edge = -1.0;

    function automatic int changes();
        return int'(req != req_stage1) + int'(req_stage1 != req_stage2) + int'(req_stage2 != ack) +
               int'(ack != ack_stage1) + int'(ack_stage1 != ack_stage2) + int'(ack_stage2 == req);
    endfunction

    // judged a little after each edge, once the edge's registers have moved
    task automatic judge(string clock);
        int count;

        #(10ps);
        if (ring_rst_n !== 1'b1 || source_rst_n !== 1'b1) return;
        if ($isunknown({req, req_stage1, req_stage2, ack, ack_stage1, ack_stage2})) return;
        count = changes();
        if (count > most_changes) most_changes = count;
        if (count > 1) begin
            loop_faults++;
            slvsec_tx_tb.fail($sformatf("%s snapshot loop holds %0d level changes after a %s edge", NAME, count,
                                        clock));
        end
    endtask

    always @(posedge source_clk) begin
        if (capture === 1'b1) begin
            last_capture = $realtime;
            if (last_copy == $realtime) begin
                near_copies++;
                slvsec_tx_tb.fail($sformatf("%s snapshot capture on the ring_clk edge of a copy", NAME));
            end
        end
        judge("source");
    end

    always @(posedge ring_clk) begin
        if (load === 1'b1 && ring_rst_n === 1'b1) begin
            copies++;
            last_copy = $realtime;
            if (last_capture > last_ring_edge) begin
                near_copies++;
                slvsec_tx_tb.fail($sformatf("%s snapshot copy %0.2f ns after a capture, within one ring_clk period",
                                            NAME, ($realtime - last_capture) / 1ns));
            end
        end
        last_ring_edge = $realtime;
        judge("ring_clk");
    end

endmodule

// ----------------------------------------------------------------------------
// Status copy in the ring
// ----------------------------------------------------------------------------

// A status copy takes the hold register only on an edge before which the
// handshake's load term was high, never between two loads, where the hold
// register can change under it. Scan opens the copy's gate and is left out.
module status_copy_check #(
    parameter int WIDTH = 32
) (
    input logic             clk,
    input logic             rst_n,
    input logic             scan_en,
    input logic             load,
    input logic [WIDTH-1:0] copy
);

    logic [WIDTH-1:0] copy_before;
    logic             load_before = 1'b0;
    bit               running     = 1'b0;

    always @(posedge clk) begin
        if (running && rst_n === 1'b1 && copy !== copy_before && load_before !== 1'b1) begin
            slvsec_tx_tb.fail($sformatf("%m: status copy changed to 0x%h with no load of it", copy));
        end
        copy_before = copy;
        load_before = load;
        running     = rst_n === 1'b1 && scan_en === 1'b0;
    end

endmodule

bind status_snapshot_rx status_copy_check #(
    .WIDTH (WIDTH)
) u_copy_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load),
    .copy    (copy)
);

// ----------------------------------------------------------------------------
// Buffer read edges
// ----------------------------------------------------------------------------

// Each read of the line buffer is filed for the bench's latency under the
// edge at which the PHY takes the packet's start code. The values sampled
// between edges go into the SRAMs on the next edge, and the bench counts
// edges as the PHY takes lane words, one past their register edge, so a
// read is filed one edge past its own. Word 0 is read two edges before the
// PHY takes the start code.
module read_edge_record (
    input logic       clk,
    input logic       rst_n,
    input logic [1:0] sram_read,
    input logic [8:0] sram_addr
);

    longint start_edge = -1;

    always @(negedge clk) begin
        if (rst_n === 1'b1 && sram_read !== 2'b00 && !slvsec_tx_tb.capture) begin
            if (sram_addr === 9'd0) begin
                start_edge = slvsec_tx_tb.lnk_edges + 3;
                slvsec_tx_tb.read_edges_of[start_edge] = new[512];
            end
            if (start_edge >= 0 && !$isunknown(sram_addr)) begin
                slvsec_tx_tb.read_edges_of[start_edge][sram_addr] = slvsec_tx_tb.lnk_edges + 2;
            end
        end
    end

endmodule

bind lnk_datapath read_edge_record u_read_edges (
    .clk       (clk),
    .rst_n     (rst_n),
    .sram_read (sram_read),
    .sram_addr (sram_addr)
);
