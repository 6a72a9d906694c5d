// ----------------------------------------------------------------------------
// reset_release.sv    Registered reset release for one unit
// ----------------------------------------------------------------------------

module reset_release (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_n
);

    logic release_copy;

    // Asserted with the domain's synchronized reset, released one edge after
    // it, so that every copy of a domain releases on the same edge.
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            release_copy <= 1'b0;
        end else begin
            release_copy <= 1'b1;
        end
    end

    // held inactive in scan shift, where the copy is on a chain
    assign rst_n = release_copy | scan_mode;

endmodule
