// Behavioral DELAYG for simulation
`timescale 1ns / 1ps
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output reg  Z
);

    // The centered modes move edge-aligned data by a quarter of the 250 MHz
    // clock, half a 500 Mb/s bit. User taps are taken as 25 ps each, a
    // nominal figure and not the device's. Keep the delay under one bit,
    // because Verilator holds only the last pending intra-assignment delay.
    localparam real DELAY = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * 0.025 : 1.0;

    initial Z = 1'b0;

    always @(A)
        Z <= #(DELAY) A;

endmodule
