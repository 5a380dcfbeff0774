// SPI slave for the register port, mode 0, oversampled in clk_ctrl.
// SCK, CS_N and MOSI pass through two-flop synchronizers and every field is
// taken on the rising SCK edge as seen after them. A transfer is a command
// byte and a word address, then 32-bit words whose address rises by one per
// word, so reads fetch the next word while the current one is shifted out.
module spi_slave (
    input  wire        clk,
    input  wire        rst,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_enable,

    output reg         write_strobe,
    output reg  [15:0] write_address,
    output reg  [31:0] write_data,
    output wire [15:0] read_address,
    input  wire [31:0] read_data
);

    localparam COMMAND_WRITE = 8'h02;
    localparam COMMAND_READ  = 8'h03;

    localparam PHASE_COMMAND    = 3'd0;
    localparam PHASE_ADDRESS    = 3'd1;
    localparam PHASE_TURNAROUND = 3'd2;
    localparam PHASE_WRITE      = 3'd3;
    localparam PHASE_READ       = 3'd4;
    localparam PHASE_IGNORE     = 3'd5;

    // pin synchronizers
    wire sck_seen;
    wire cs_n_seen;
    wire mosi_seen;

    sync_bit sck_sync (.clk(clk), .rst(rst), .d(spi_sck), .q(sck_seen));
    sync_bit #(.RESET_VALUE(1'b1)) cs_n_sync (.clk(clk), .rst(rst), .d(spi_cs_n), .q(cs_n_seen));
    sync_bit mosi_sync (.clk(clk), .rst(rst), .d(spi_mosi), .q(mosi_seen));

    reg sck_last;

    always @(posedge clk or posedge rst)
        if (rst)
            sck_last <= 1'b0;
        else
            sck_last <= sck_seen;

    wire sck_rise = sck_seen && !sck_last && !cs_n_seen;

    // transfer state
    reg  [2:0]  phase;
    reg  [4:0]  bit_count;
    reg  [30:0] shift_in;
    reg  [31:0] shift_out;
    reg  [15:0] address;
    reg         reading;
    wire [31:0] shifted = {shift_in[30:0], mosi_seen};

    assign read_address = address;

    always @(posedge clk or posedge rst)
        if (rst) begin
            phase         <= PHASE_COMMAND;
            bit_count     <= 5'd0;
            shift_in      <= 31'd0;
            shift_out     <= 32'd0;
            address       <= 16'd0;
            reading       <= 1'b0;
            write_strobe  <= 1'b0;
            write_address <= 16'd0;
            write_data    <= 32'd0;
        end else begin
            write_strobe <= 1'b0;

            if (cs_n_seen) begin
                phase     <= PHASE_COMMAND;
                bit_count <= 5'd0;
                shift_out <= 32'd0;
            end else if (sck_rise) begin
                shift_in  <= shifted[30:0];
                bit_count <= bit_count + 5'd1;

                case (phase)
                    PHASE_COMMAND:
                        if (bit_count == 5'd7) begin
                            bit_count <= 5'd0;
                            reading   <= shifted[7:0] == COMMAND_READ;
                            if (shifted[7:0] == COMMAND_WRITE || shifted[7:0] == COMMAND_READ)
                                phase <= PHASE_ADDRESS;
                            else
                                phase <= PHASE_IGNORE;
                        end

                    PHASE_ADDRESS:
                        if (bit_count == 5'd15) begin
                            bit_count <= 5'd0;
                            address   <= shifted[15:0];
                            phase     <= reading ? PHASE_TURNAROUND : PHASE_WRITE;
                        end

                    PHASE_TURNAROUND:
                        if (bit_count == 5'd7) begin
                            bit_count <= 5'd0;
                            shift_out <= read_data;
                            address   <= address + 16'd1;
                            phase     <= PHASE_READ;
                        end

                    PHASE_WRITE:
                        if (bit_count == 5'd31) begin
                            write_strobe  <= 1'b1;
                            write_address <= address;
                            write_data    <= shifted;
                            address       <= address + 16'd1;
                        end

                    PHASE_READ:
                        if (bit_count == 5'd31) begin
                            shift_out <= read_data;
                            address   <= address + 16'd1;
                        end else begin
                            shift_out <= {shift_out[30:0], 1'b0};
                        end

                    default: ;
                endcase
            end
        end

    // We change MISO just after the rising edge that ends the previous bit,
    // not on the falling edge. Through the synchronizers the change comes 40
    // to 80 ns after the pin edge, which would eat most of a 100 ns low phase
    // but leaves at least 120 ns, less the pad delays, before the next rising
    // edge at 5 MHz. The 40 ns minimum is far beyond any master hold time.
    assign spi_miso        = shift_out[31];
    assign spi_miso_enable = !spi_cs_n;

endmodule
