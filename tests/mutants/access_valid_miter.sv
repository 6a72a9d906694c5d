// ----------------------------------------------------------------------------
// access_valid_miter.sv    Read tags against an unreset access_valid
// ----------------------------------------------------------------------------

module access_valid_miter (
    input logic       clk,
    input logic       rst_in_n,
    input logic       scan_input,
    input logic       line_ready,
    input logic       rd_bank,
    input logic       hold_start,
    input logic       pkt_done,
    input logic [7:0] lane_room
);
    logic scan_mode;
`ifdef FREE_SCAN
    assign scan_mode = scan_input;
`else
    assign scan_mode = 1'b0;
`endif

    logic       rst_n;
    logic       rst_sampled;
    logic       start;
    logic       header_load;
    logic       lane_start;
    logic       in_flight;
    logic       packet_bank;
    logic [1:0] sram_read;
    logic [8:0] sram_addr;

    reset_sync u_sync (
        .clk (clk), .rst_in_n (rst_in_n), .scan_mode (scan_mode),
        .rst_n (rst_n), .rst_sampled (rst_sampled)
    );

    read_controller #(.LANES (8)) u_read (
        .clk (clk), .rst_n (rst_n), .line_ready (line_ready), .rd_bank (rd_bank),
        .hold_start (hold_start), .pkt_done (pkt_done), .lane_room (lane_room),
        .start (start), .header_load (header_load), .lane_start (lane_start),
        .in_flight (in_flight), .packet_bank (packet_bank),
        .sram_read (sram_read), .sram_addr (sram_addr)
    );

    // as in lnk_datapath
    logic       access_valid;
    logic [1:0] access_final;
    logic       capture_valid;
    logic [1:0] capture_final;

`include "clean_tags.svh"

    // mutant 8, the reset pin of access_valid tied inactive
    logic       mutant_access_valid;
    logic [1:0] mutant_access_final;
    logic       mutant_capture_valid;
    logic [1:0] mutant_capture_final;

    always_ff @(posedge clk) begin
        mutant_access_valid <= |sram_read;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mutant_access_final  <= '0;
            mutant_capture_valid <= 1'b0;
            mutant_capture_final <= '0;
        end else begin
            mutant_access_final  <= {sram_addr == 9'd511, sram_addr == 9'd510} & {2{|sram_read}};
            mutant_capture_valid <= mutant_access_valid;
            mutant_capture_final <= mutant_access_final;
        end
    end

    // judged once the synchronized reset has acted, from any start state
    logic reset_seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    always_comb begin
        if (reset_seen) assert (capture_valid == mutant_capture_valid && capture_final == mutant_capture_final);
    end
endmodule
