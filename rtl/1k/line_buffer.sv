// ----------------------------------------------------------------------------
// line_buffer.sv    Both banks in three 1024x32 SRAMs, one capture set
// ----------------------------------------------------------------------------

module line_buffer (
    input  logic        write_clk,
    input  logic [1:0]  write_enable,
    input  logic [8:0]  write_address,
    input  logic [95:0] write_data,
    input  logic        read_clk,
    input  logic [1:0]  read_enable,
    input  logic [8:0]  read_address,
    output logic [95:0] capture_bank0,
    output logic [95:0] capture_bank1
);

    // ------------------------------------------------------------------------
    // Bank as the top address bit
    // ------------------------------------------------------------------------

    // The write and read controllers enable one bank at a time, so the
    // enable of bank 1 is the bank bit of the address.
    logic       write_any;
    logic [9:0] write_word;
    logic       read_any;
    logic [9:0] read_word;

    assign write_any  = |write_enable;
    assign write_word = {write_enable[1], write_address};
    assign read_any   = |read_enable;
    assign read_word  = {read_enable[1], read_address};

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    logic [31:0] dout_slice0;
    logic [31:0] dout_slice1;
    logic [31:0] dout_slice2;

    sram_2p_1024x32 u_slice0 (
        .write_clk     (write_clk),
        .write_enable  (write_any),
        .write_address (write_word),
        .write_data    (write_data[31:0]),
        .read_clk      (read_clk),
        .read_enable   (read_any),
        .read_address  (read_word),
        .read_data     (dout_slice0)
    );

    sram_2p_1024x32 u_slice1 (
        .write_clk     (write_clk),
        .write_enable  (write_any),
        .write_address (write_word),
        .write_data    (write_data[63:32]),
        .read_clk      (read_clk),
        .read_enable   (read_any),
        .read_address  (read_word),
        .read_data     (dout_slice1)
    );

    sram_2p_1024x32 u_slice2 (
        .write_clk     (write_clk),
        .write_enable  (write_any),
        .write_address (write_word),
        .write_data    (write_data[95:64]),
        .read_clk      (read_clk),
        .read_enable   (read_any),
        .read_address  (read_word),
        .read_data     (dout_slice2)
    );

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------

    // B_DOUT settles up to 7.71 ns after the read clock at the slow corner,
    // so each output goes straight into its own register with no gate in
    // between. One register set serves both banks, and the packer's bank
    // select then picks the same word from either output.
    logic [31:0] capture_slice0;
    logic [31:0] capture_slice1;
    logic [31:0] capture_slice2;

    always_ff @(posedge read_clk) begin
        capture_slice0 <= dout_slice0;
        capture_slice1 <= dout_slice1;
        capture_slice2 <= dout_slice2;
    end

    assign capture_bank0 = {capture_slice2, capture_slice1, capture_slice0};
    assign capture_bank1 = {capture_slice2, capture_slice1, capture_slice0};

endmodule
